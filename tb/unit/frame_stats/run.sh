#!/bin/sh
# ============================================================================
# run.sh
# Frame statistics unit against the model
# ============================================================================
# Usage: run.sh [BUILD_DIR]. Exits non-zero on any mismatch or missing input.
# SEED sets the seed of the random register and memory start, STATS a copy
# of frame_stats.v to test instead and CASES the names of the cases to run.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/unittest/frame_stats}
MODEL=${MODEL:-$ROOT/build/unittest/model}
mkdir -p "$OUT" "$ROOT/build/unittest"

die() {
    echo "frame_stats test: $*"
    echo "0 passed, 1 failed"
    exit 1
}

# model and simulator
flock "$ROOT/build/unittest/.model.lock" make -s -C "$ROOT/model" BUILD="$MODEL" -j 3 "$MODEL/libpv.a" > "$OUT/model_build.log" 2>&1 ||
    die "model build failed, see $OUT/model_build.log"
RTL=${STATS:-$ROOT/rtl/image/frame_stats.v}
[ -f "$RTL" ] || die "missing $RTL"
verilator --cc --exe --build -j 3 -Wno-fatal --top-module frame_stats \
    --x-initial unique --x-assign unique \
    -CFLAGS "-std=c++17 -O2 -Wall -I$ROOT/model/include" -LDFLAGS "$MODEL/libpv.a" \
    -Mdir "$OUT/obj" -o frame_stats_tb \
    "$RTL" "$HERE/frame_stats_tb.cpp" > "$OUT/verilator.log" 2>&1 ||
    die "verilator build failed, see $OUT/verilator.log"

# cases, every register and the count memory starting from random values
SEED=${SEED:-7}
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
    if "$OUT/obj/frame_stats_tb" --case "$name" "$@" $RANDOM_START > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name: $(tail -n 1 "$OUT/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(tail -n 1 "$OUT/$name.log"), see $OUT/$name.log"
        grep -m 10 "MISMATCH\|ERROR" "$OUT/$name.log" | sed 's/^/    /'
    fi
}
run_case flat         --seed 1
run_case alternation  --seed 2
run_case random       --seed 3
run_case back_to_back --seed 4
run_case zero_rows    --seed 5
run_case cut_short    --seed 6
run_case lost_at_trigger --seed 8
run_case reset        --seed 7
run_case first_cycle  --seed 9

for name in ${CASES:-}; do
    echo " $ran " | grep -q " $name " || { failed=$((failed + 1)); echo "FAIL $name: no such case"; }
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
