#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lint and random handshake test of bus_slice
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/bus_slice
out=${1:-$root/build/unit/bus_slice}
mkdir -p "$out"
failures=0

for tool in verilator iverilog vvp sed cmp; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL setup: $tool not found"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Lint at the widths of the top level
# ----------------------------------------------------------------------------

for width in 1 39 88 148; do
    if verilator --lint-only -Wall -GWIDTH=$width --top-module bus_slice "$root/rtl/common/bus_slice.v" \
        > "$out/lint_$width.log" 2>&1; then
        echo "PASS lint WIDTH=$width"
    else
        echo "FAIL lint WIDTH=$width"; cat "$out/lint_$width.log"; failures=$((failures + 1))
    fi
done

# ----------------------------------------------------------------------------
# Broken copies for the negative runs
# ----------------------------------------------------------------------------

# overwrite: a word is taken while the slice is full, and the held one is lost
# early_ready: ready stays high after a take, so the next word replaces it
# hold: the slice never empties, so its word is delivered again
mutate() {
    local name=$1 pattern=$2
    sed "$pattern" "$root/rtl/common/bus_slice.v" > "$out/bus_slice_$name.v"
    if cmp -s "$root/rtl/common/bus_slice.v" "$out/bus_slice_$name.v"; then
        echo "FAIL mutant $name: the pattern did not change bus_slice.v"
        failures=$((failures + 1))
        return 1
    fi
}

mutate overwrite   's/wire take = in_valid & ready;/wire take = in_valid;/'
mutate early_ready 's/ready <= ~take \& (~full | give);/ready <= ~full | give;/'
mutate hold        's/full  <= take | (full \& ~give);/full  <= take | full;/'

# ----------------------------------------------------------------------------
# Simulations: each must end with the verdict it expects
# ----------------------------------------------------------------------------

build() {
    local name=$1 source=$2
    if ! iverilog -g2005 -Wall -Wno-timescale -o "$out/$name.vvp" "$source" "$here/tb_bus_slice.v" \
        > "$out/$name.build.log" 2>&1; then
        echo "FAIL build $name"; cat "$out/$name.build.log"; failures=$((failures + 1))
    fi
}

expect() {
    local want=$1 name=$2 label=$3; shift 3
    local log="$out/$label.log"
    timeout 300 vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
    local last
    last=$(grep -E '^(PASS|FAIL) bus_slice' "$log" | tail -n 1)
    if [[ "$last" == "$want "* ]]; then
        echo "PASS $label (${last%%:*} as expected)"
    else
        echo "FAIL $label: expected $want, got '${last:-no verdict}', see $log"; failures=$((failures + 1))
    fi
}

build slice       "$root/rtl/common/bus_slice.v"
build overwrite   "$out/bus_slice_overwrite.v"
build early_ready "$out/bus_slice_early_ready.v"
build hold        "$out/bus_slice_hold.v"

expect PASS slice       bus_slice_seed1       +seed=1
expect PASS slice       bus_slice_seed2       +seed=2
expect PASS slice       bus_slice_seed3       +seed=3
expect FAIL overwrite   bus_slice_overwrite   +seed=1
expect FAIL early_ready bus_slice_early_ready +seed=1
expect FAIL hold        bus_slice_hold        +seed=1

if [ "$failures" -eq 0 ]; then
    echo "bus_slice: all checks passed"
else
    echo "bus_slice: $failures failures"
    exit 1
fi
