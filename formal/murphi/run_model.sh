#!/bin/sh
# ============================================================================
# run_model.sh
# Generate, compile and check one Murphi model
# ============================================================================

# usage: run_model.sh name model sed-edit expected build-dir
# expected is "pass" or the assertion text the run must stop on
name=$1
model=$2
edit=$3
expected=$4
build=$5

mkdir -p "$build"
sed "$edit" "$model" > "$build/$name.m"
if [ -n "$edit" ] && cmp -s "$model" "$build/$name.m"; then
    echo "$name: FAIL (variant edit did not apply)"
    exit 1
fi

# generate and compile
if ! rumur --pack-state off --threads 3 --deadlock-detection stuck \
        --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen.log" 2>&1; then
    echo "$name: FAIL (rumur could not generate the verifier)"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL (verifier did not compile)"
    exit 1
fi

# check
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
[ -n "$states" ] || states="no-count"

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (time-out after ${seconds} s)"
    exit 1
fi

if [ "$expected" = "pass" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: PASS, $states, ${seconds} s"
        exit 0
    fi
    reason=$(grep -E "failed|[Dd]eadlock|[Ll]iveness" "$build/$name.log" | head -n 1 | sed "s/^[[:space:]]*//")
    echo "$name: FAIL ($reason), $states, ${seconds} s, trace in $build/$name.log"
    exit 1
fi

if [ "$status" -ne 0 ] && grep -q "$expected" "$build/$name.log"; then
    echo "$name: PASS (counterexample found: $expected), $states, ${seconds} s"
    exit 0
fi
echo "$name: FAIL (expected counterexample \"$expected\" not found), $states, ${seconds} s"
exit 1
