#!/bin/sh
# ============================================================================
# run.sh
# Lucas-Kanade engine unit test against the model
# ============================================================================
# Usage: run.sh [--all]. With --all every track of the model's dump runs
# instead of the subset that the case file limits. Every register starts
# from a random value drawn with seed SEED (default 1), so that a register
# read before its first write shows up as a mismatch.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unittest/lk}
MODEL=${MODEL:-$ROOT/build/unittest/model}
SEED=${SEED:-1}
ALL=""
[ "${1:-}" = "--all" ] && ALL="--all"
mkdir -p "$OUT"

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

[ -f "$ROOT/rtl/lk/lk_engine.v" ] || abort "rtl/lk/lk_engine.v is missing"

# model, frames and vectors
flock "$ROOT/build/unittest/.model.lock" make -s -C "$ROOT/model" BUILD="$MODEL" -j 3 all \
    > "$OUT/model_build.log" 2>&1 || abort "model build failed, see $OUT/model_build.log"
rm -rf "$OUT/frames" "$OUT/vectors"
"$MODEL/pv_scene" "$ROOT/tests/cases/unit_frames.txt" "$OUT/frames" -j 3 > "$OUT/scene.log" \
    || abort "pv_scene failed"
"$MODEL/pv_model" "$OUT/frames" --out "$OUT/model" --dump "$OUT/vectors" --dump-frames 0:5 --dump-pyramid \
    --dump-lk > "$OUT/pv_model.log" || abort "pv_model failed"

# bench
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module lk_engine -Mdir "$OUT/obj" \
    -CFLAGS "-O2 -std=c++17 -I$ROOT/model/include" \
    $(ls "$ROOT"/rtl/lk/*.v) "$HERE/lk_tb.cpp" "$MODEL/libpv.a" > "$OUT/verilator.log" 2>&1 \
    || abort "verilator build failed, see $OUT/verilator.log"

echo "random initial values, seed $SEED"
RANDOM_START="+verilator+rand+reset+2 +verilator+seed+$SEED"
"$OUT/obj/Vlk_engine" --case "$ROOT/tests/cases/unit_lk.txt" --vectors "$OUT/vectors" --listing "$OUT/model.txt" \
    $ALL $RANDOM_START > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
tally "$OUT/run.log"
[ $status -ne 0 ] && [ "$failed" -eq 0 ] && failed=1

# random start applied, and not claimed by a bench started without it
random_start() {
    grep -q "^initial values: rand reset 2, seed $SEED\$" "$1"
}
if random_start "$OUT/run.log"; then
    echo "PASS random initial values"
    passed=$((passed + 1))
else
    echo "FAIL random initial values were not applied"
    failed=$((failed + 1))
fi
"$OUT/obj/Vlk_engine" > "$OUT/zero_start.log" 2>&1
if grep -q "^initial values: " "$OUT/zero_start.log" && ! random_start "$OUT/zero_start.log"; then
    echo "PASS negative: a start without random values is told apart"
    passed=$((passed + 1))
else
    echo "FAIL negative: a start without random values is not told apart"
    failed=$((failed + 1))
fi

# negative check: one model result changed in a copy of the vectors
rm -rf "$OUT/bad"
mkdir -p "$OUT/bad"
ln -s "$OUT"/vectors/pyramid_c0_* "$OUT/bad/"
python3 - "$OUT/vectors/lk_c0.txt" "$OUT/bad/lk_c0.txt" <<'PY' || abort "cannot plant the bad vector"
import sys
lines = open(sys.argv[1]).read().split("\n")
for i, line in enumerate(lines):
    if line.startswith("result status=converged"):
        fields = line.split(" ")
        for k, field in enumerate(fields):
            if field.startswith("y="):
                fields[k] = "y=%d" % (int(field[2:]) + 1)
        lines[i] = " ".join(fields)
        break
open(sys.argv[2], "w").write("\n".join(lines))
PY
printf 'tracks camera=0 frame=1 limit=4\n' > "$OUT/negative_case.txt"
"$OUT/obj/Vlk_engine" --case "$OUT/negative_case.txt" --vectors "$OUT/bad" --listing "$OUT/model.txt" \
    $RANDOM_START > "$OUT/negative.log" 2>&1
if [ $? -ne 0 ] && grep -q "^mixed: model camera 0 frame 1 .* got .* model" "$OUT/negative.log"; then
    echo "PASS negative: changed model result is caught"
    passed=$((passed + 1))
else
    echo "FAIL negative: changed model result went unnoticed"
    failed=$((failed + 1))
fi

# negative check: a copy of the lane that loads level_ahead from the live
# level, so the values of L_PREP1 are a level late, must stop the bench
rm -rf "$OUT/late"
mkdir -p "$OUT/late"
python3 - "$ROOT/rtl/lk/lk_lane.v" "$OUT/late/lk_lane.v" <<'PY' || abort "cannot plant the late level"
import re, sys
text = open(sys.argv[1]).read()
late, count = re.subn(r"level_ahead <= [^;]*;", "level_ahead <= level;", text)
if count != 1:
    sys.exit("level_ahead not found")
open(sys.argv[2], "w").write(late)
PY
verilator --cc --exe --build -j 3 -O2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module lk_engine -Mdir "$OUT/late/obj" \
    -CFLAGS "-O2 -std=c++17 -I$ROOT/model/include" \
    $(ls "$ROOT"/rtl/lk/*.v | grep -v '/lk_lane\.v$') "$OUT/late/lk_lane.v" "$HERE/lk_tb.cpp" \
    "$MODEL/libpv.a" > "$OUT/late/verilator.log" 2>&1 || abort "verilator build of the late copy failed"
"$OUT/late/obj/Vlk_engine" --case "$ROOT/tests/cases/unit_lk.txt" --vectors "$OUT/vectors" \
    --listing "$OUT/model.txt" $RANDOM_START > "$OUT/late/run.log" 2>&1
if [ $? -ne 0 ] && grep -q "lk_lane: level [0-9] constants of L_PREP1 are stale" "$OUT/late/run.log"; then
    echo "PASS negative: level constants one cycle late are caught"
    passed=$((passed + 1))
else
    echo "FAIL negative: level constants one cycle late went unnoticed"
    failed=$((failed + 1))
fi

# Proof of the fetch head flag: k-induction on lk_fetch, and bounded model
# check of a copy whose head flag ignores the other entries, which must fail
rm -rf "$OUT/proof"
mkdir -p "$OUT/proof/good" "$OUT/proof/bad"
cp "$ROOT/rtl/lk/lk_fetch.v" "$OUT/proof/good/lk_fetch.v"
python3 - "$ROOT/rtl/lk/lk_fetch.v" "$OUT/proof/bad/lk_fetch.v" <<'PY' || abort "cannot plant the head flag"
import sys
text = open(sys.argv[1]).read()
good = "head_err  = error_held & single;"
if text.count(good) != 1:
    sys.exit("head flag not found")
open(sys.argv[2], "w").write(text.replace(good, "head_err  = error_held & ~empty;"))
PY
for variant in good bad; do
    mode=prove
    [ "$variant" = bad ] && mode=bmc
    cat > "$OUT/proof/$variant/fetch.sby" <<SBY
[options]
mode $mode
depth 12

[engines]
smtbmc yices

[script]
read_verilog -DSYNTHESIS -formal lk_fetch.v
prep -top lk_fetch
async2sync

[files]
lk_fetch.v
SBY
    (cd "$OUT/proof/$variant" && timeout 600 sby -f fetch.sby > sby.log 2>&1)
    echo $? > "$OUT/proof/$variant/status"
done
if [ "$(cat "$OUT/proof/good/status")" = 0 ] && grep -q "DONE (PASS" "$OUT/proof/good/sby.log"; then
    echo "PASS fetch head flag proved"
    passed=$((passed + 1))
else
    echo "FAIL fetch head flag not proved, see $OUT/proof/good/sby.log"
    failed=$((failed + 1))
fi
if grep -q "DONE (FAIL" "$OUT/proof/bad/sby.log" && grep -q "Assert failed" "$OUT/proof/bad/sby.log"; then
    echo "PASS negative: a head flag that ignores the other entries fails the proof"
    passed=$((passed + 1))
else
    echo "FAIL negative: a head flag that ignores the other entries is not refuted"
    failed=$((failed + 1))
fi

# negative check: a directed track that does not show the outcome it names
cat > "$OUT/intent_case.txt" <<'EOF'
draw picture=flat frame=both shape=fill value=128
draw picture=flat frame=both shape=spot x=320 y=240 sigma=2 value=228
directed name=not-covered picture=flat p=320,240 q=320,240 reject=24 expect=rejected base=converged
EOF
"$OUT/obj/Vlk_engine" --case "$OUT/intent_case.txt" --vectors "$OUT/vectors" --listing "$OUT/model.txt" \
    $RANDOM_START > "$OUT/intent.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL intent not-covered: .*status converged, not rejected" "$OUT/intent.log"; then
    echo "PASS negative: a directed track without its outcome is caught"
    passed=$((passed + 1))
else
    echo "FAIL negative: a directed track without its outcome went unnoticed"
    failed=$((failed + 1))
fi

finish
