#!/bin/sh
# ============================================================================
# run.sh
# Harris detector unit test against the model
# ============================================================================
# Usage: run.sh [--all]. With --all every frame of the scene streams through
# the detector instead of the cases of the short case file.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unittest/harris}
MODEL=${MODEL:-$ROOT/build/unittest/model}
CASE=$ROOT/tests/cases/unit_harris.txt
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
"$MODEL/pv_model" "$OUT/frames" --out "$OUT/model" --dump "$OUT/vectors" --dump-frames 0:5 --dump-harris 100 \
    > "$OUT/pv_model.log" || abort "pv_model failed"

# bench
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --x-assign unique --x-initial unique --top-module harris_detector -Mdir "$OUT/obj" \
    -CFLAGS "-O2 -std=c++17 -I$ROOT/tb/unit/pyramid" \
    $(ls "$ROOT"/rtl/harris/*.v) "$HERE/harris_tb.cpp" > "$OUT/verilator.log" 2>&1 \
    || abort "verilator build failed, see $OUT/verilator.log"

# frames of the case file
"$OUT/obj/Vharris_detector" --case "$CASE" --frames "$OUT/frames" \
    --vectors "$OUT/vectors" $RANDOM_START > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
tally "$OUT/run.log"
[ $status -ne 0 ] && [ "$failed" -eq 0 ] && failed=1

# drawn frames
rm -rf "$OUT/pattern"
python3 "$ROOT/tb/unit/harris/pattern.py" "$OUT/pattern" || abort "pattern.py failed"
"$MODEL/pv_model" "$OUT/pattern" --out "$OUT/pattern/model" --dump "$OUT/pattern/vectors" --dump-harris 100 \
    > "$OUT/pattern_model.log" || abort "pv_model failed on the drawn frames"
"$OUT/obj/Vharris_detector" --case "$ROOT/tests/cases/unit_pattern.txt" --frames "$OUT/pattern" \
    --vectors "$OUT/pattern/vectors" $RANDOM_START > "$OUT/pattern.log" 2>&1
status=$?
cat "$OUT/pattern.log"
before=$failed
tally "$OUT/pattern.log"
[ $status -ne 0 ] && [ "$failed" -eq "$before" ] && failed=$((failed + 1))

# negative check: one winner's strength changed in a copy of the vectors
rm -rf "$OUT/bad"
mkdir -p "$OUT/bad"
cp "$OUT/vectors"/harris_c3_f000[23].txt "$OUT/bad/"
grid=$(python3 - "$OUT/bad/harris_c3_f0002.txt" <<'PY'
import re, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
for i, line in enumerate(lines):
    if line.startswith("winner ") and line.endswith(" reported"):
        cell = int(re.search(r"cell=(\d+)", line).group(1))
        strength = int(re.search(r"strength=(\d+)", line).group(1))
        lines[i] = line.replace("strength=%d" % strength, "strength=%d" % (strength ^ 1))
        break
else:
    sys.exit("no reported winner")
open(path, "w").write("\n".join(lines))
print(cell // 16)
PY
) || abort "cannot plant the bad vector"
grep -v -e '^stream camera=[012]' "$ROOT/tests/cases/unit_harris.txt" | awk '
    /^stream/ { keep = 1 } /^$/ { keep = 0 } keep' > "$OUT/negative_case.txt"
"$OUT/obj/Vharris_detector" --case "$OUT/negative_case.txt" --frames "$OUT/frames" --vectors "$OUT/bad" \
    $RANDOM_START > "$OUT/negative.log" 2>&1
if [ $? -ne 0 ] && grep -q "frame 2 grid row $grid detection" "$OUT/negative.log"; then
    echo "PASS negative: changed strength in grid row $grid is caught"
    passed=$((passed + 1))
else
    echo "FAIL negative: changed strength in grid row $grid went unnoticed"
    failed=$((failed + 1))
fi

finish
