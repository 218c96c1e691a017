#!/bin/sh
# ============================================================================
# run.sh
# Track manager and packer against the model
# ============================================================================
# Usage: run.sh [BUILD_DIR]. Exits non-zero on any mismatch or missing input.
# SEED sets the seed of the random register start, MANAGER a copy of
# track_manager.v to test instead, CASES the names of the cases to run and
# MODEL_BUILD a model build folder to share.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/tracktest}
MODEL=${MODEL_BUILD:-$OUT/model}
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

RTL="${MANAGER:-$ROOT/rtl/track/track_manager.v} $ROOT/rtl/track/track_packer.v $ROOT/rtl/common/async_fifo.v"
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
}

# vectors NAME SCENE [track_vectors options]: the model's run of a rendered
# scene, failing unless it meets every case named by --require
vectors() {
    name=$1
    scene=$2
    shift 2
    "$OUT/track_vectors" "$SCENES/$scene" "$OUT/$name.vec" "$@" > "$OUT/$name.vectors.log" 2>&1 ||
        { cat "$OUT/$name.vectors.log"; die "track_vectors $name failed"; }
    grep '^track_vectors: cases' "$OUT/$name.vectors.log" | sed "s/^track_vectors: cases/$name:/"
}
render ci_short
render translation --frames 10
render lost_camera
render spot_grid
vectors ci_short ci_short --require detection_merge --require toward_zero --require idle_row
vectors translation translation --require detection_merge --require left_image --require moved_cell
vectors lost_camera lost_camera

# Engine results that no scene yields: full tables at the 48 px clamp in
# both directions, a single contributing track, grid rows with none
vectors extremes spot_grid --adjust extremes --require count_full --require sum_extreme --require clamp \
    --require count_one --require idle_row --require left_image --require moved_cell

# the camera lost in frame 3 after a frame of large motion, so its
# detections would have landed in other cells
vectors lost_motion lost_camera --adjust lost_motion --require lost_moved

# PREDICTOR cleared for frames 3, 6 and 7, so neighbouring frames differ
{ cat "$ROOT/tests/cases/translation.scene"
  printf 'write = frame=%d register=PREDICTOR value=%d\n' 3 0 4 1 6 0 8 1
} > "$OUT/predictor_bank.scene"
"$MODEL/pv_scene" "$OUT/predictor_bank.scene" "$SCENES/predictor_bank" -j 3 --frames 10 \
    > "$OUT/predictor_bank.render.log" 2>&1 || die "pv_scene predictor_bank failed"
vectors predictor_bank predictor_bank --require bank_own

# the same camera lost before a trigger instead of inside a frame
sed 's/^event = lost camera=2 frame=3 rows=200 until=5$/event = lost camera=2 frame=3 rows=0 until=5/' \
    "$ROOT/tests/cases/lost_camera.scene" > "$OUT/lost_at_trigger.scene"
grep -q "^event = lost camera=2 frame=3 rows=0 until=5$" "$OUT/lost_at_trigger.scene" ||
    die "lost_camera.scene no longer holds the loss of camera 2 in frame 3"
"$MODEL/pv_scene" "$OUT/lost_at_trigger.scene" "$SCENES/lost_at_trigger" -j 3 --frames 6 \
    > "$OUT/lost_at_trigger.render.log" 2>&1 || die "pv_scene lost_at_trigger failed"
vectors lost_at_trigger lost_at_trigger

# the same camera back at the next frame, so the masks of that frame
# already sent must be replaced
sed 's/^event = lost camera=2 frame=3 rows=200 until=5$/event = lost camera=2 frame=3 rows=440 until=4/' \
    "$ROOT/tests/cases/lost_camera.scene" > "$OUT/lost_rejoin.scene"
grep -q "^event = lost camera=2 frame=3 rows=440 until=4$" "$OUT/lost_rejoin.scene" ||
    die "lost_camera.scene no longer holds the loss of camera 2 in frame 3"
"$MODEL/pv_scene" "$OUT/lost_rejoin.scene" "$SCENES/lost_rejoin" -j 3 --frames 6 \
    > "$OUT/lost_rejoin.render.log" 2>&1 || die "pv_scene lost_rejoin failed"
vectors lost_rejoin lost_rejoin

# cases, every register starting from a random value
SEED=${SEED:-11}
RANDOM_START="+verilator+rand+reset+2 +verilator+seed+$SEED"
echo "random start seed $SEED"
passed=0
failed=0
ran=
selected() {
    [ -z "${CASES:-}" ] || echo " $CASES " | grep -q " $1 "
}
run_case() {
    name=$1
    shift
    selected "$name" || return 0
    ran="$ran $name"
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
run_case extremes         --vectors "$OUT/extremes.vec" --seed 12
run_case extremes_busy    --vectors "$OUT/extremes.vec" --seed 13 --period 80000
run_case lost_motion      --vectors "$OUT/lost_motion.vec" --seed 14
# every detection of frames 3 and 5 reported after the next trigger, whose bank has the other bit
run_case predictor_bank   --vectors "$OUT/predictor_bank.vec" --seed 15 --period 80000 \
    --late-detections 3,5 --late-bank 100

# a spoiled LK result must be caught
if selected spoiled; then
    ran="$ran spoiled"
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
fi

for name in ${CASES:-}; do
    echo " $ran " | grep -q " $name " || { failed=$((failed + 1)); echo "FAIL $name: no such case"; }
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
