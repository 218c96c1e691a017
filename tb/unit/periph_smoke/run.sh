#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lint and smoke tests of the periphery units
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/periph_smoke
out=${1:-$root/build/periph/smoke}
mkdir -p "$out"
failures=0

common="$root/rtl/common/async_fifo.v $root/rtl/common/toggle_xfer.v $root/rtl/common/joint_reset.v"
common="$common $root/rtl/common/reset_sync.v $root/rtl/common/sync_bit.v $root/rtl/cam/event_buffer.v"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint() {
    local top=$1; shift
    if verilator --lint-only -Wall --top-module "$top" $common "$@" > "$out/lint_$top.log" 2>&1; then
        echo "PASS lint $top"
    else
        echo "FAIL lint $top"; cat "$out/lint_$top.log"; failures=$((failures + 1))
    fi
}

lint async_fifo
lint toggle_xfer
lint fault_xfer  "$root/rtl/top/fault_xfer.v"
lint cam_capture "$root/rtl/cam/cam_capture.v"
lint event_mux   "$root/rtl/cam/event_mux.v"
lint timebase    "$root/rtl/imu/timebase.v"
lint imu_port    "$root/rtl/imu/imu_port.v"
lint reg_bus     "$root/rtl/host/reg_bus.v"
lint host_bridge "$root/rtl/host/host_bridge.v" "$root/rtl/host/usb_io.v"

# ----------------------------------------------------------------------------
# Simulations: each must print PASS, and each negative run must print FAIL
# ----------------------------------------------------------------------------

build() {
    local name=$1; shift
    iverilog -g2005-sv -o "$out/$name.vvp" "$@" $common > "$out/$name.build.log" 2>&1
}

expect() {
    local want=$1 name=$2 label=$3; shift 3
    local log="$out/$label.log"
    vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
    local last
    last=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
    if [[ "$last" == "$want "* ]]; then
        echo "PASS $label (${last%% *} as expected)"
    else
        echo "FAIL $label: expected $want, got '${last:-no verdict}'"; failures=$((failures + 1))
    fi
}

build fifo4  -Ptb_async_fifo.DEPTH_LOG2=4 "$here/tb_async_fifo.v" || failures=$((failures + 1))
build fifo9  -Ptb_async_fifo.DEPTH_LOG2=9 "$here/tb_async_fifo.v" || failures=$((failures + 1))
build toggle "$here/tb_toggle_xfer.v" || failures=$((failures + 1))
build faults "$here/tb_fault_xfer.v" "$root/rtl/top/fault_xfer.v" || failures=$((failures + 1))
build events "$here/tb_events.v" "$root/rtl/imu/timebase.v" "$root/rtl/cam/event_mux.v" || failures=$((failures + 1))
build host   "$here/tb_host.v" "$here/ft601_model.v" "$root/rtl/host/reg_bus.v" "$root/rtl/host/host_bridge.v" \
             "$root/rtl/host/usb_io.v" "$root/rtl/imu/imu_port.v" "$root/rtl/imu/timebase.v" || failures=$((failures + 1))
build capture "$here/tb_cam_capture.v" "$root/rtl/cam/cam_capture.v" || failures=$((failures + 1))

expect PASS fifo4   async_fifo_16
expect PASS fifo4   async_fifo_16_seed5 +seed=5
expect PASS fifo9   async_fifo_512 +seed=7
expect FAIL fifo4   async_fifo_write_when_full +break_full=1
expect PASS toggle  toggle_xfer
expect FAIL toggle  toggle_xfer_skipped_word +extra=1
expect PASS faults  fault_xfer
expect FAIL faults  fault_xfer_unrecorded_bit +bad=1
expect PASS events  events
expect FAIL events  events_wrong_kind +bad=1
expect PASS host    host
expect FAIL host    host_wrong_reply +bad_model=1
expect PASS capture cam_capture
expect FAIL capture cam_capture_corrupt_pixel +corrupt=1
expect FAIL capture cam_capture_release_count +release_edges=15

echo "periph smoke: $failures failure(s)"
exit $(( failures > 0 ))
