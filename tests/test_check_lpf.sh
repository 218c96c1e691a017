#!/bin/sh
# ============================================================================
# test_check_lpf.sh
# Pin plan checker on the real and broken LPFs
# ============================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
checker="$root/tools/check_lpf.py"
lpf="$root/constraints/pipers_vio.lpf"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect_pass NAME LPF
expect_pass() {
    if python3 "$checker" --lpf "$2" > "$work/$1.out" 2>&1; then
        passed=$((passed + 1)); echo "PASS $1"
    else
        failed=$((failed + 1)); echo "FAIL $1 (checker rejected the real plan)"; cat "$work/$1.out"
    fi
}

# expect_fault NAME LPF PATTERN [checker options]
expect_fault() {
    name=$1; file=$2; pattern=$3; shift 3
    python3 "$checker" --lpf "$file" "$@" > "$work/$name.out" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$work/$name.out"; then
        passed=$((passed + 1)); echo "PASS $name"
    else
        failed=$((failed + 1)); echo "FAIL $name (status $status, expected '$pattern')"; cat "$work/$name.out"
    fi
}

# mutate NAME SED-SCRIPT
mutate() {
    sed -e "$2" "$lpf" > "$work/$1.lpf"
    if cmp -s "$lpf" "$work/$1.lpf"; then
        echo "mutation $1 changed nothing" >> "$work/$1.lpf.note"
    fi
}

expect_pass real "$lpf"

# pixel clock off its PCLKT pin
mutate pclk_moved 's/^\(LOCATE COMP "cam0_pclk" *SITE\) "A12";/\1 "B4";/'
expect_fault pclk_moved "$work/pclk_moved.lpf" 'port cam0_pclk on B4'

# 1.8 V port in a 3.3 V bank
mutate imu_in_bank6 's/^\(LOCATE COMP "imu_int" *SITE\) "D21";/\1 "P2";/'
expect_fault imu_in_bank6 "$work/imu_in_bank6.lpf" 'bank 6 budget is 3.3 V'

# configuration flash pin used
mutate flash_pin 's/^\(LOCATE COMP "led\[1\]" *SITE\) "AC2";/\1 "AA2";/'
expect_fault flash_pin "$work/flash_pin.lpf" 'configuration pin AA2 (CSSPIN)'

# flash data line D1 used
mutate flash_d1 's/^\(LOCATE COMP "usb_siwu_n" *SITE\) "AC1";/\1 "AD2";/'
expect_fault flash_d1 "$work/flash_d1.lpf" 'D1/MISO'

# missing port
mutate missing_port '/"sdb_a\[3\]"/d'
expect_fault missing_port "$work/missing_port.lpf" 'port sdb_a\[3\] has no LOCATE'

# unparsable line
mutate bad_line '$a\
LOCATE COMP "sda_cke" SITE;'
expect_fault bad_line "$work/bad_line.lpf" 'cannot parse'

# unknown statement
mutate unknown_statement '$a\
MAXDELAY NET "clk_core" 2 NS;'
expect_fault unknown_statement "$work/unknown_statement.lpf" 'cannot parse'

# pin used twice
mutate pin_twice 's/^\(LOCATE COMP "sdb_dq\[1\]" *SITE\) "C26";/\1 "C25";/'
expect_fault pin_twice "$work/pin_twice.lpf" 'pin C25 used by'

# usb clock off the PLL input
mutate usb_clock 's/^\(LOCATE COMP "usb_clk" *SITE\) "W25";/\1 "W24";/; s/^\(LOCATE COMP "usb_rxf_n" *SITE\) "W24";/\1 "W25";/'
expect_fault usb_clock "$work/usb_clock.lpf" 'port usb_clk on W24'

# SDRAM pin on the wrong side
mutate sdram_side 's/^\(LOCATE COMP "sda_a\[0\]" *SITE\) "[A-Z0-9]*";/\1 "D22";/'
expect_fault sdram_side "$work/sdram_side.lpf" 'port sda_a\[0\] of SDRAM A in bank 1'

# I/O standard changed
mutate io_type 's/^\(IOBUF PORT  "usb_wr_n" *IO_TYPE=\)LVCMOS33/\1LVCMOS18/'
expect_fault io_type "$work/io_type.lpf" 'port usb_wr_n is LVCMOS18'

# pixel clock constraint missing
mutate no_frequency '/FREQUENCY PORT "cam2_pclk"/d'
expect_fault no_frequency "$work/no_frequency.lpf" 'no FREQUENCY PORT for cam2_pclk'

# database missing, so the check cannot run
expect_fault no_database "$lpf" 'cannot run' --iodb "$work/absent.json"

for note in "$work"/*.note; do
    [ -e "$note" ] || continue
    failed=$((failed + 1)); cat "$note"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
