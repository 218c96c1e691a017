#!/bin/sh
# ============================================================================
# run.sh
# Track manager smoke tests
# ============================================================================
# Usage: run.sh [BUILD_DIR]. Exits non-zero on the first failing check.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/track/smoke}
RTL="$ROOT/rtl/track/track_manager.v $ROOT/rtl/track/track_packer.v $ROOT/rtl/track/mask_xfer.v
     $ROOT/rtl/common/async_fifo.v $ROOT/rtl/common/sync_bit.v $ROOT/rtl/common/reset_sync.v
     $ROOT/rtl/common/joint_reset.v"
mkdir -p "$OUT/stall" "$OUT/drain"

# lint
for top in track_manager track_packer mask_xfer; do
    verilator --lint-only -Wall --top-module "$top" $RTL
done

# mask crossing alone
iverilog -g2005 -o "$OUT/mask_xfer.vvp" "$HERE/mask_xfer_tb.v" "$ROOT/rtl/track/mask_xfer.v" "$ROOT/rtl/common/sync_bit.v"
vvp -n "$OUT/mask_xfer.vvp" | tee "$OUT/mask_xfer.log"
grep -q "mask_xfer errors: 0" "$OUT/mask_xfer.log"

# scene with the host draining, then with the host stalled over two triggers
iverilog -g2005 -o "$OUT/track_smoke.vvp" "$HERE/track_smoke_tb.v" $RTL
for run in drain stall; do
    python3 "$HERE/track_scene.py" gen "$OUT/$run"
    flag=""
    [ "$run" = drain ] && flag="+nostall"
    (cd "$OUT/$run" && vvp -n "$OUT/track_smoke.vvp" $flag > sim.log)
    python3 "$HERE/track_scene.py" check "$OUT/$run"
done

# the check must reject a spoiled stream
python3 "$HERE/track_scene.py" spoil "$OUT/drain" "$OUT/spoiled"
if python3 "$HERE/track_scene.py" check "$OUT/spoiled"; then
    echo "spoiled stream accepted"
    exit 1
fi
echo "track smoke: all checks passed"
