#!/bin/sh
# ============================================================================
# test_known_misses.sh
# Known misses counted only for their listed cause
# ============================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "ok    $1"; }
fail() { failed=$((failed + 1)); echo "FAIL  $1"; }

# suite of five tests, four listed as misses
cat > "$work/suite.txt" <<'SUITE'
as_listed      30  echo "stage one passed"; echo "FAIL: bar missed as listed"; exit 1
other_cause    30  echo "FAIL: another bar"; exit 1
both_causes    30  echo "FAIL: bar missed as listed"; echo "FAIL: another bar"; exit 1
no_cause       30  echo "crashed"; exit 3
unlisted       30  exit 0
SUITE
cat > "$work/misses.txt" <<'MISSES'
# name | cause | reason
as_listed | FAIL: bar missed as listed | a listed reason
other_cause | FAIL: bar missed as listed | a listed reason
both_causes | FAIL: bar missed as listed | a listed reason
no_cause | FAIL: bar missed as listed | a listed reason
MISSES

python3 "$root/tools/run_tests.py" "$work/suite.txt" --jobs 2 --logs "$work/logs" \
    --misses "$work/misses.txt" > "$work/out.txt" 2>&1
status=$?

[ $status -ne 0 ] && pass "suite fails when a listed test fails for another cause" \
                  || fail "suite passed with listed tests failing for other causes"
grep -q "^known miss: as_listed: a listed reason" "$work/out.txt" \
    && pass "listed cause counted as a known miss" || fail "listed cause not counted as a known miss"
for name in other_cause both_causes no_cause; do
    grep -q "^listed miss $name failed for another cause" "$work/out.txt" \
        && pass "$name counted as a failure" || fail "$name not counted as a failure"
done
grep -q "^1 passed, 3 failed" "$work/out.txt" && pass "tally" || fail "tally"

# a list line without its cause is refused
printf 'as_listed a reason without cause\n' > "$work/bad.txt"
if python3 "$root/tools/run_tests.py" "$work/suite.txt" --only unlisted --logs "$work/logs" \
        --misses "$work/bad.txt" > "$work/bad_out.txt" 2>&1; then
    fail "a list line without its cause was taken"
else
    grep -q "cannot parse" "$work/bad_out.txt" && pass "a list line without its cause is refused" \
                                              || fail "no parse error for a line without its cause"
fi

[ $failed -eq 0 ] || cat "$work/out.txt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
