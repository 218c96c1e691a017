#!/usr/bin/env bash
# ============================================================================
# coverage.sh
# Line coverage of the RTL over top-level scenarios
# ============================================================================
#
# usage: [BUILD=DIR] [JOBS=N] [LIMIT=90] tb/top/coverage.sh [--reuse] [SCENARIO...]
#
# Scenarios default to ci_short and reset_each. With --reuse, a scenario
# that passed with coverage in BUILD before is not run again.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$(mkdir -p "${BUILD:-build/toptb}" && cd "${BUILD:-build/toptb}" && pwd)
jobs=${JOBS:-1}
limit=${LIMIT:-90}
reuse=0
if [ "${1:-}" = --reuse ]; then
    reuse=1
    shift
fi
scenarios=("$@")
[ ${#scenarios[@]} -gt 0 ] || scenarios=(ci_short reset_each)

fail() {
    echo "coverage.sh: $*" >&2
    exit 1
}

for tool in verilator verilator_coverage python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
out=$build/coverage
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

run_one() {
    local scenario=$1 run=$build/run/$1
    if [ $reuse = 1 ] && [ "$(cat "$out/$scenario.status" 2>/dev/null)" = passed ] && [ -f "$run/coverage.dat" ]; then
        echo "coverage.sh: $scenario reused from an earlier passing run"
        return 0
    fi
    rm -f "$out/$scenario.status"
    local start=$SECONDS
    if COVERAGE=1 BUILD="$build" tb/top/run.sh "$scenario" > "$out/$scenario.log" 2>&1 \
        && [ -f "$run/coverage.dat" ]; then
        echo passed > "$out/$scenario.status"
        echo "coverage.sh: $scenario passed in $((SECONDS - start)) s"
    else
        echo failed > "$out/$scenario.status"
        echo "coverage.sh: $scenario failed after $((SECONDS - start)) s (see $out/$scenario.log)"
    fi
}

# the first run builds the bench, the others wait for it on its lock
for scenario in "${scenarios[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$scenario" &
done
wait

failed=0
dat_files=()
for scenario in "${scenarios[@]}"; do
    if [ "$(cat "$out/$scenario.status" 2>/dev/null)" = passed ]; then
        dat_files+=("$build/run/$scenario/coverage.dat")
    else
        echo "coverage.sh: scenario $scenario did not pass" >&2
        failed=1
    fi
done
[ $failed = 0 ] || fail "a scenario failed, no coverage is reported"

# ----------------------------------------------------------------------------
# Merge, annotate and report
# ----------------------------------------------------------------------------

verilator_coverage --write "$out/merged.dat" "${dat_files[@]}" || fail "merge failed"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-min 1 "$out/merged.dat" \
    > "$out/annotate.log" || fail "annotation failed"
cat "$out/annotate.log"

echo "coverage.sh: scenarios ${scenarios[*]}"
python3 tb/top/coverage_report.py flow/rtl.f "$out/annotated" --data "$out/merged.dat" --limit "$limit" \
    --uncovered "$out/uncovered.txt" | tee "$out/report.txt"
status=${PIPESTATUS[0]}
echo "coverage.sh: uncovered lines in $out/uncovered.txt"
[ "$status" -eq 0 ] || fail "coverage check failed"
