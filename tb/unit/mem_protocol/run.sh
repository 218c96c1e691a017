#!/bin/bash
# ============================================================================
# run.sh
# Commit protocol directed cases under Icarus
# ============================================================================
# Usage: run.sh [CASE...]. Every case is one simulation of the same build,
# three at a time. The negative cases must end with a failure verdict.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${OUT:-$ROOT/build/prototest}
mkdir -p "$OUT"

passed=0
failed=0
finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL setup: $tool not found"
        failed=$((failed + 1))
        finish
    fi
done

# Broken copies of the arbiter for the negative cases: a closed frame that
# never refuses a row (rows past the delivered ones wait, as they would with
# the close-entry counts), and no row order check.
broken_arbiter() {
    case $1 in
        wait_on_close) sed "s/& s3_closed) |/\\& s3_closed \\& 1'b0) |/" ;;
        no_row_order)  sed 's/ | ~row_next\[c\];/;/' ;;
        *)             return 1 ;;
    esac < "$ROOT/rtl/mem/mem_arbiter.v"
}

# build, once with the arbiter as it is and once per broken copy
build() {
    variant=$1
    arbiter=$ROOT/rtl/mem/mem_arbiter.v
    if [ -n "$variant" ]; then
        mkdir -p "$OUT/$variant"
        arbiter=$OUT/$variant/mem_arbiter.v
        if ! broken_arbiter "$variant" > "$arbiter" || cmp -s "$arbiter" "$ROOT/rtl/mem/mem_arbiter.v"; then
            echo "FAIL build: broken copy $variant not made"
            return 1
        fi
    fi
    iverilog -g2012 -Wall -Wno-timescale -s tb_mem_protocol -o "$OUT/tb_mem_protocol$variant.vvp" \
        "$ROOT/rtl/mem/stage_ram.v" \
        "$arbiter" \
        "$ROOT/rtl/mem/sdram_ctrl.v" \
        "$ROOT/rtl/common/reset_stage.v" \
        "$ROOT/rtl/mem/sdram_io.v" \
        "$ROOT/rtl/mem/mem_channel.v" \
        "$ROOT/tb/models/ecp5_stubs.v" \
        "$ROOT/tb/unit/mem_smoke/smoke_sdram.v" \
        "$HERE/tb_mem_protocol.v" > "$OUT/build$variant.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -n 20 "$OUT/build$variant.log"
        echo "FAIL build: see $OUT/build$variant.log"
        return 1
    fi
}

for variant in "" wait_on_close no_row_order; do
    if ! build "$variant"; then
        failed=$((failed + 1))
        finish
    fi
done

# Name, plusargs, expected verdict and, for a negative case, the only check
# that may fail and the broken copy it runs on, if any. Frames are 480 rows except in the tail case, whose two
# cameras write four frames, and in the negative cases. The longest cases
# start first.
CASES="overwrite_boundary:case=overwrite_boundary+rows=480:PASS
tail_template:case=tail_template+rows=240:PASS
short_frame_template:case=short_frame_template+rows=480:PASS
early_template:case=early_template+rows=480:PASS
close_commit:case=close_commit:PASS
short_delivery:case=short_delivery:PASS
negative_started_row:case=overwrite_boundary+rows=64+negative=1:FAIL:read outcome
negative_corrupt_word:case=early_template+rows=32+negative=2:FAIL:early template outcome
negative_wait_on_close:case=short_delivery:FAIL:read not answered:wait_on_close
negative_no_row_order:case=short_delivery:FAIL:read outcome:no_row_order"

if [ $# -gt 0 ]; then
    selected="$*"
else
    selected=$(echo "$CASES" | cut -d: -f1)
fi

# prints the verdict lines of one case, the first word PASS or FAIL
run_case() {
    name=$1
    entry=$(echo "$CASES" | grep "^$name:")
    if [ -z "$entry" ]; then
        echo "FAIL $name: unknown case"
        return
    fi
    args=$(echo "$entry" | cut -d: -f2 | tr '+' ' ')
    want=$(echo "$entry" | cut -d: -f3)
    only=$(echo "$entry" | cut -d: -f4)
    variant=$(echo "$entry" | cut -d: -f5)
    log="$OUT/$name.log"
    plusargs=""
    for a in $args; do plusargs="$plusargs +$a"; done
    # shellcheck disable=SC2086
    timeout 150 vvp -n "$OUT/tb_mem_protocol$variant.vvp" $plusargs > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^VERDICT (PASS|FAIL)' "$log" | tail -n 1 | cut -d' ' -f2)
    if [ $status -eq 124 ]; then
        echo "FAIL $name: wall-clock time-out, see $log"
    elif [ -z "$verdict" ]; then
        echo "FAIL $name: no verdict (exit $status), see $log"
    elif [ "$verdict" = "$want" ]; then
        if [ "$want" = "PASS" ]; then
            echo "PASS $name: $(grep '^RESULT' "$log" | tail -n 1 | cut -d' ' -f3-)"
        elif grep ' FAIL: ' "$log" | grep -v -q "FAIL: $only\$"; then
            echo "FAIL $name: failed, but not only on '$only', see $log"
        else
            echo "PASS $name: failed as it must ($(grep -c ' FAIL: ' "$log") failures of '$only')"
        fi
    else
        if [ "$want" = "PASS" ]; then
            echo "FAIL $name: see $log"
            grep -E ' FAIL: |expected|SWEEP .*(wrong|lost at)' "$log" | head -n 12 | sed 's/^/    /'
        else
            echo "FAIL $name: passed but must fail"
        fi
    fi
}

running=0
for name in $selected; do
    rm -f "$OUT/$name.result"
    run_case "$name" > "$OUT/$name.result" &
    running=$((running + 1))
    if [ $running -ge 3 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

for name in $selected; do
    if [ -s "$OUT/$name.result" ]; then
        cat "$OUT/$name.result"
        if head -n 1 "$OUT/$name.result" | grep -q '^PASS '; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    else
        echo "FAIL $name: no result"
        failed=$((failed + 1))
    fi
done
finish
