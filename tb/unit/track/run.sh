#!/bin/sh
# ============================================================================
# run.sh
# Track manager and packer against the model
# ============================================================================
# Usage: run.sh [BUILD_DIR]. Exits non-zero on any mismatch or missing input.
# SEED sets the seed of the random register start.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/tracktest}
MODEL=$OUT/model
SCENES=$OUT/scenes
mkdir -p "$OUT" "$SCENES"

die() {
    echo "track test: $*"
    echo "0 passed, 1 failed"
    exit 1
}

# model, vector tool and simulator
make -C "$ROOT/model" BUILD="$MODEL" -j3 > "$OUT/model_build.log" 2>&1 ||
    die "model build failed, see $OUT/model_build.log"
g++ -std=c++17 -O2 -Wall -Wextra -I"$ROOT/model/include" "$HERE/track_vectors.cpp" "$MODEL/libpv.a" \
    -pthread -o "$OUT/track_vectors" || die "track_vectors build failed"

RTL="$ROOT/rtl/track/track_manager.v $ROOT/rtl/track/track_packer.v $ROOT/rtl/common/async_fifo.v"
for file in $RTL; do
    [ -f "$file" ] || die "missing $file"
done
verilator --cc --exe --build -j 3 -Wno-fatal --top-module track_unit_top \
    --x-initial unique --x-assign unique \
    -CFLAGS "-std=c++17 -O2" -Mdir "$OUT/obj" -o track_tb \
    "$HERE/track_unit_top.v" $RTL "$HERE/track_tb.cpp" > "$OUT/verilator.log" 2>&1 ||
    die "verilator build failed, see $OUT/verilator.log"

# scenes and model vectors
render() {
    name=$1
    shift
    [ -f "$ROOT/tests/cases/$name.scene" ] || die "missing tests/cases/$name.scene"
    "$MODEL/pv_scene" "$ROOT/tests/cases/$name.scene" "$SCENES/$name" -j 3 "$@" > "$OUT/$name.render.log" 2>&1 ||
        die "pv_scene $name failed"
    "$OUT/track_vectors" "$SCENES/$name" "$OUT/$name.vec" || die "track_vectors $name failed"
}
render ci_short
render translation --frames 10
render lost_camera

# the same camera lost before a trigger instead of inside a frame
sed 's/^event = lost camera=2 frame=3 rows=200 until=5$/event = lost camera=2 frame=3 rows=0 until=5/' \
    "$ROOT/tests/cases/lost_camera.scene" > "$OUT/lost_at_trigger.scene"
grep -q "^event = lost camera=2 frame=3 rows=0 until=5$" "$OUT/lost_at_trigger.scene" ||
    die "lost_camera.scene no longer holds the loss of camera 2 in frame 3"
"$MODEL/pv_scene" "$OUT/lost_at_trigger.scene" "$SCENES/lost_at_trigger" -j 3 --frames 6 \
    > "$OUT/lost_at_trigger.render.log" 2>&1 || die "pv_scene lost_at_trigger failed"
"$OUT/track_vectors" "$SCENES/lost_at_trigger" "$OUT/lost_at_trigger.vec" || die "track_vectors lost_at_trigger failed"

# the same camera back at the next frame, so the masks of that frame
# already sent must be replaced
sed 's/^event = lost camera=2 frame=3 rows=200 until=5$/event = lost camera=2 frame=3 rows=440 until=4/' \
    "$ROOT/tests/cases/lost_camera.scene" > "$OUT/lost_rejoin.scene"
grep -q "^event = lost camera=2 frame=3 rows=440 until=4$" "$OUT/lost_rejoin.scene" ||
    die "lost_camera.scene no longer holds the loss of camera 2 in frame 3"
"$MODEL/pv_scene" "$OUT/lost_rejoin.scene" "$SCENES/lost_rejoin" -j 3 --frames 6 \
    > "$OUT/lost_rejoin.render.log" 2>&1 || die "pv_scene lost_rejoin failed"
"$OUT/track_vectors" "$SCENES/lost_rejoin" "$OUT/lost_rejoin.vec" || die "track_vectors lost_rejoin failed"

# cases, every register starting from a random value
SEED=${SEED:-11}
RANDOM_START="+verilator+rand+reset+2 +verilator+seed+$SEED"
echo "random start seed $SEED"
passed=0
failed=0
run_case() {
    name=$1
    shift
    if "$OUT/obj/track_tb" --name "$name" "$@" $RANDOM_START > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name: $(tail -n 1 "$OUT/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(tail -n 1 "$OUT/$name.log"), see $OUT/$name.log"
        grep -m 10 "MISMATCH\|ERROR" "$OUT/$name.log" | sed 's/^/    /'
    fi
}
run_case ci_short         --vectors "$OUT/ci_short.vec" --seed 1
run_case translation      --vectors "$OUT/translation.vec" --seed 2
run_case lost_camera      --vectors "$OUT/lost_camera.vec" --seed 3
run_case lost_at_trigger  --vectors "$OUT/lost_at_trigger.vec" --seed 1
run_case lost_rejoin      --vectors "$OUT/lost_rejoin.vec" --seed 9
run_case translation_busy --vectors "$OUT/translation.vec" --seed 6 --period 80000
run_case stall            --vectors "$OUT/ci_short.vec" --seed 4 --stall 1:2
run_case faults           --vectors "$OUT/translation.vec" --seed 7 --faults 40
run_case faults_stall     --vectors "$OUT/ci_short.vec" --seed 8 --faults 20 --stall 1:2

# a spoiled LK result must be caught
if "$OUT/obj/track_tb" --name spoiled --vectors "$OUT/ci_short.vec" --seed 5 --spoil $RANDOM_START \
    > "$OUT/spoiled.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL spoiled: a result with x changed by 1 was accepted"
elif grep -q "^MISMATCH record" "$OUT/spoiled.log"; then
    passed=$((passed + 1))
    echo "PASS spoiled: rejected ($(grep -m 1 '^spoiled' "$OUT/spoiled.log"))"
else
    failed=$((failed + 1))
    echo "FAIL spoiled: failed without a record mismatch, see $OUT/spoiled.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
