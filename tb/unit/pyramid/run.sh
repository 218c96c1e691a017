#!/bin/sh
# ============================================================================
# run.sh
# Pyramid builder unit test against the model
# ============================================================================
# Usage: run.sh [--all]. With --all every frame of the scene streams through
# the builder instead of the cases of the short case file.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unittest/pyramid}
MODEL=${MODEL:-$ROOT/build/unittest/model}
CASE=$ROOT/tests/cases/unit_pyramid.txt
FRAMES="--frames 5"
if [ "${1:-}" = "--all" ]; then
    CASE=$ROOT/tests/cases/unit_frames_long.txt
    FRAMES=""
fi
mkdir -p "$OUT"

# every register starts from a random value, so a missing reset shows up
SEED=${SEED:-20261}
RANDOM_START="+verilator+rand+reset+2 +verilator+seed+$SEED"
echo "random register start, seed $SEED"

passed=0
failed=0
finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}
abort() {
    echo "ERROR: $1"
    failed=$((failed + 1))
    finish
}
tally() {
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
    [ -n "$line" ] || { failed=$((failed + 1)); return; }
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# model, frames and vectors
flock "$ROOT/build/unittest/.model.lock" make -s -C "$ROOT/model" BUILD="$MODEL" -j 3 all \
    > "$OUT/model_build.log" 2>&1 || abort "model build failed, see $OUT/model_build.log"
rm -rf "$OUT/frames" "$OUT/vectors"
"$MODEL/pv_scene" "$ROOT/tests/cases/unit_frames.txt" "$OUT/frames" $FRAMES -j 3 > "$OUT/scene.log" \
    || abort "pv_scene failed"
"$MODEL/pv_model" "$OUT/frames" --out "$OUT/model" --dump "$OUT/vectors" --dump-frames 0:5 --dump-pyramid \
    > "$OUT/pv_model.log" || abort "pv_model failed"

# bench
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --x-assign unique --x-initial unique --top-module pyramid_builder -Mdir "$OUT/obj" \
    -CFLAGS "-O2 -std=c++17" $(ls "$ROOT"/rtl/pyramid/*.v) "$HERE/pyramid_tb.cpp" > "$OUT/verilator.log" 2>&1 \
    || abort "verilator build failed, see $OUT/verilator.log"

# frames of the case file
"$OUT/obj/Vpyramid_builder" --case "$CASE" --frames "$OUT/frames" \
    --vectors "$OUT/vectors" --listing "$OUT/model.txt" $RANDOM_START > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
tally "$OUT/run.log"
[ $status -ne 0 ] && [ "$failed" -eq 0 ] && failed=1

# drawn frames
rm -rf "$OUT/pattern"
python3 "$ROOT/tb/unit/harris/pattern.py" "$OUT/pattern" || abort "pattern.py failed"
"$MODEL/pv_model" "$OUT/pattern" --out "$OUT/pattern/model" --dump "$OUT/pattern/vectors" --dump-pyramid \
    > "$OUT/pattern_model.log" || abort "pv_model failed on the drawn frames"
"$OUT/obj/Vpyramid_builder" --case "$ROOT/tests/cases/unit_pattern.txt" --frames "$OUT/pattern" \
    --vectors "$OUT/pattern/vectors" --listing "$OUT/pattern/model.txt" $RANDOM_START > "$OUT/pattern.log" 2>&1
status=$?
cat "$OUT/pattern.log"
before=$failed
tally "$OUT/pattern.log"
[ $status -ne 0 ] && [ "$failed" -eq "$before" ] && failed=$((failed + 1))

# negative check: one level-1 pixel of the short frame flipped in a copy of the vectors
rm -rf "$OUT/bad"
cp -r "$OUT/vectors" "$OUT/bad"
python3 - "$OUT/bad/pyramid_c1_f0002_l1.hex" <<'EOF' || abort "cannot plant the bad vector"
import sys
path = sys.argv[1]
rows = open(path).read().split("\n")
cells = rows[100].split(" ")
cells[37] = "%02x" % (int(cells[37], 16) ^ 0x10)
rows[100] = " ".join(cells)
open(path, "w").write("\n".join(rows))
EOF
"$OUT/obj/Vpyramid_builder" --case "$ROOT/tests/cases/unit_pyramid.txt" --frames "$OUT/frames" \
    --vectors "$OUT/bad" $RANDOM_START > "$OUT/negative.log" 2>&1
if [ $? -ne 0 ] && grep -q "level 1 row 100 x 37" "$OUT/negative.log"; then
    echo "PASS negative: flipped level-1 pixel is caught"
    passed=$((passed + 1))
else
    echo "FAIL negative: flipped level-1 pixel went unnoticed"
    failed=$((failed + 1))
fi

finish
