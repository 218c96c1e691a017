#!/bin/sh
# ============================================================================
# run.sh
# Image chains and host bridge against the interface rules
# ============================================================================
# Usage: run.sh [BUILD_DIR]. Exits non-zero on any mismatch or missing input.
# SEED sets the seed of the random register start, CASES the names of the
# cases to run, and STATS, WRITER, FIFO and BRIDGE copies of frame_stats.v,
# image_writer.v, image_fifo.v and host_bridge.v to test instead.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/unittest/image_path}
MODEL=${MODEL:-$ROOT/build/unittest/model}
mkdir -p "$OUT" "$ROOT/build/unittest"

die() {
    echo "image_path test: $*"
    echo "0 passed, 1 failed"
    exit 1
}

# model and simulator
flock "$ROOT/build/unittest/.model.lock" make -s -C "$ROOT/model" BUILD="$MODEL" -j 3 "$MODEL/libpv.a" > "$OUT/model_build.log" 2>&1 ||
    die "model build failed, see $OUT/model_build.log"
RTL="${STATS:-$ROOT/rtl/image/frame_stats.v} ${WRITER:-$ROOT/rtl/image/image_writer.v}
     ${FIFO:-$ROOT/rtl/image/image_fifo.v} ${BRIDGE:-$ROOT/rtl/host/host_bridge.v} $ROOT/rtl/host/usb_io.v
     $ROOT/rtl/cam/event_buffer.v $ROOT/rtl/common/async_fifo.v $ROOT/rtl/common/joint_reset.v
     $ROOT/rtl/common/reset_sync.v $ROOT/rtl/common/reset_stage.v $ROOT/rtl/common/sync_bit.v
     $ROOT/rtl/common/toggle_xfer.v"
for file in $RTL; do
    [ -f "$file" ] || die "missing $file"
done
verilator --cc --exe --build -j 3 -Wno-fatal --top-module image_path_top \
    --x-initial unique --x-assign unique \
    -CFLAGS "-std=c++17 -O2 -Wall -I$ROOT/model/include" -LDFLAGS "$MODEL/libpv.a" \
    -Mdir "$OUT/obj" -o image_path_tb \
    "$HERE/image_path_top.v" $RTL "$HERE/image_path_tb.cpp" > "$OUT/verilator.log" 2>&1 ||
    die "verilator build failed, see $OUT/verilator.log"

# cases, every register starting from a random value, three at a time
SEED=${SEED:-5}
RANDOM_START="+verilator+rand+reset+2 +verilator+seed+$SEED"
echo "random start seed $SEED"
ALL="row_rate priority full_fifo admission selection frame_wrap usb_reset_row usb_reset_stats pix_reset three_cameras
     four_cameras"
for name in ${CASES:-}; do
    echo " $(echo $ALL) " | grep -q " $name " || die "no such case: $name"
done
index=0
running=0
for name in ${CASES:-$ALL}; do
    index=$((index + 1))
    ( "$OUT/obj/image_path_tb" --case "$name" --seed "$index" $RANDOM_START > "$OUT/$name.log" 2>&1
      echo $? > "$OUT/$name.status" ) &
    running=$((running + 1))
    if [ "$running" -ge 3 ]; then
        wait -n 2> /dev/null || wait
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for name in ${CASES:-$ALL}; do
    if [ "$(cat "$OUT/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name: $(tail -n 1 "$OUT/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(tail -n 1 "$OUT/$name.log"), see $OUT/$name.log"
        grep -m 10 "MISMATCH\|ERROR" "$OUT/$name.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
