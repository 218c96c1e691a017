#!/bin/sh
# ============================================================================
# test_hold_check.sh
# nextpnr hold analysis on designs with known hold
# ============================================================================

# With --result FILE the script writes the nextpnr version to FILE when every
# case passes, and make pnr takes that file as the evidence that nextpnr's
# hold count can be trusted.

root=$(cd "$(dirname "$0")/.." && pwd)
cases="$root/tests/cases"
report="$root/tools/pnr_report.py"
result=""
[ "${1:-}" = "--result" ] && result=$2
[ -n "$result" ] && rm -f "$result"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1 ($2)"; [ -f "$work/$1.out" ] && tail -40 "$work/$1.out"; }

# place_route NAME NETLIST OPTIONS...: seed folder as flow/pnr.sh leaves it
place_route() {
    name=$1 netlist=$2
    shift 2
    folder="$work/$name/seed1"
    mkdir -p "$folder"
    set -- nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
        --lpf "$cases/hold_shift.lpf" --placer static --router router2 --seed 1 --threads 1 "$@" \
        --report "$folder/report.json" --detailed-timing-report --write "$folder/routed.json" \
        --log "$folder/pnr.log"
    echo "$*" > "$folder/command"
    {
        echo "$(md5sum < "$netlist" | cut -d' ' -f1) netlist"
        echo "$(python3 "$root/tools/netlist_hash.py" "$netlist") stripped"
    } > "$folder/inputs"
    nextpnr-ecp5 --version > "$folder/nextpnr_version" 2>&1
    "$@" > "$work/$name.out" 2>&1
    echo $? > "$folder/exit_status"
}

# summarize NAME: pnr_report.py on the seed folder
summarize() {
    python3 "$report" --mode release --design-seed 1 "$work/$1/seed1" > "$work/$1.report" 2>&1
    cat "$work/$1.report" >> "$work/$1.out"
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if ! yosys -q -l "$work/synth.log" -p "read_verilog $cases/hold_shift.v; synth_ecp5 -top hold_shift -json $work/shift.json; \
        design -reset; read_verilog $cases/hold_derived_clock.v; synth_ecp5 -top hold_derived_clock -json $work/derived.json" \
        > "$work/synth.out" 2>&1; then
    cat "$work/synth.out"
    echo "FAIL synthesis of the hold test designs"
    exit 1
fi

# ----------------------------------------------------------------------------
# Shift register on the global clock network
# ----------------------------------------------------------------------------

place_route global_clock "$work/shift.json"
summarize global_clock
log="$work/global_clock/seed1/pnr.log"
if [ "$(cat "$work/global_clock/seed1/exit_status")" = 0 ] \
   && grep -q "^Info: Routing complete\.$" "$log" && grep -q "^Info: Program finished normally\.$" "$log" \
   && grep -q "^Info: Max frequency for clock '\$glbnet\$clk\$TRELLIS_IO_IN': .* (PASS at 40.00 MHz)$" "$log" \
   && ! grep -q -i "hold/min" "$log" \
   && grep -q "^  seed1: exit 0, hold 0" "$work/global_clock.report" \
   && ! grep -q "not read" "$work/global_clock.report"; then
    pass global_clock
else
    fail global_clock "expected exit 0 and no hold violation"
fi

# ----------------------------------------------------------------------------
# Same shift register with its clock on fabric routing
# ----------------------------------------------------------------------------

# Without global promotion the clock of a stage can arrive more than
# clock-to-output plus the data route after that of the stage before it.
place_route fabric_clock "$work/shift.json" --no-promote-globals
summarize fabric_clock
log="$work/fabric_clock/seed1/pnr.log"
count=$(sed -n 's/^Info: \([0-9][0-9]*\) Hold\/min time violations (showing [0-9]* worst paths):$/\1/p' "$log")
if [ "$(cat "$work/fabric_clock/seed1/exit_status")" = 1 ] && [ "${count:-0}" -gt 0 ] \
   && grep -q "^ERROR: Hold/min time violation for clock 'posedge clk\$TRELLIS_IO_IN':$" "$log" \
   && grep -q "^Info:   clk-skew -" "$log" \
   && grep -q "^  seed1: exit 1, hold $count violations, FAILS" "$work/fabric_clock.report"; then
    pass "fabric_clock ($count hold violations)"
else
    fail fabric_clock "expected a reported hold violation and exit 1"
fi

# ----------------------------------------------------------------------------
# Clock derived through LUT buffers
# ----------------------------------------------------------------------------

# nextpnr 0.11.1 applies the delay between two clocks of one source with the
# wrong sign: it reports the late-launch path, which has margin, and misses
# the late-capture path, which is the real hold risk. The case fails when a
# nextpnr release changes this, so that the caveat can be taken out.
place_route derived_clock "$work/derived.json"
log="$work/derived_clock/seed1/pnr.log"
if grep -q "^Info: 1 Hold/min time violations (showing [0-9]* worst paths):$" "$log" \
   && grep -q "^ERROR: Hold/min time violation for path 'posedge chain\[4\]' -> 'posedge clk\$TRELLIS_IO_IN':$" "$log" \
   && ! grep -q "^ERROR: Hold/min time violation for path 'posedge clk\$TRELLIS_IO_IN' -> 'posedge chain\[4\]':$" "$log"; then
    pass derived_clock_sign
else
    cp "$log" "$work/derived_clock_sign.out" 2>/dev/null
    fail derived_clock_sign "nextpnr no longer reports the derived clock as 0.11.1 does"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
if [ -n "$result" ]; then
    mkdir -p "$(dirname "$result")"
    printf 'hold check: passed\nnextpnr: %s\n' "$(nextpnr-ecp5 --version 2>&1)" > "$result"
fi
