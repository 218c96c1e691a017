#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and timing of the periphery units
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/periph/ooc}
mkdir -p "$out"

common="$root/rtl/common/async_fifo.v $root/rtl/common/toggle_xfer.v $root/rtl/common/joint_reset.v"
common="$common $root/rtl/common/reset_sync.v $root/rtl/common/sync_bit.v $root/rtl/cam/event_buffer.v"

# The bus tristates become plain logic here, because an out-of-context
# netlist has no I/O cells to hold them.
run_unit() {
    local top=$1 freq=$2; shift 2
    yosys -q -l "$out/$top.synth.log" -p "
        read_verilog $common $*
        hierarchy -top $top
        proc
        tribuf -formal
        synth_ecp5 -nowidelut -top $top -json $out/$top.json
        tee -q -o $out/$top.stat stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" \
        --out-of-context --freq "$freq" --placer static --seed 1 \
        -l "$out/$top.pnr.log" > /dev/null 2>&1
}

run_unit cam_capture 67 "$root/rtl/cam/cam_capture.v" &
run_unit event_mux   67 "$root/rtl/cam/event_mux.v" &
run_unit timebase    67 "$root/rtl/imu/timebase.v" &
wait
run_unit imu_port    67 "$root/rtl/imu/imu_port.v" &
run_unit reg_bus     67 "$root/rtl/host/reg_bus.v" &
run_unit host_bridge 133 "$root/rtl/host/host_bridge.v $root/rtl/host/usb_io.v" &
wait

for top in cam_capture event_mux timebase imu_port reg_bus host_bridge; do
    echo "== $top"
    grep -E "Max frequency for clock" "$out/$top.pnr.log" | tail -n 4
    grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|PDPW16KD|TRELLIS_DPR16X4|MULT18X18D)$" "$out/$top.stat"
done
