#!/usr/bin/env bash
# ============================================================================
# fault_negative.sh
# Fault flag scenario against broken benches and packers
# ============================================================================
#
# usage: [BUILD=DIR] [SCENARIO=fault_smoke] tb/top/fault_negative.sh
#
# Each bad input must make the scenario fail with the mismatch of its check:
# a bench that forces nothing, a packer whose flags are never cleared and a
# packer whose flags are never set.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$(mkdir -p "${BUILD:-build/fault_negative}" && cd "${BUILD:-build/fault_negative}" && pwd)
scenario=${SCENARIO:-fault_smoke}
passed=0
failed=0

expect_failure() {
    local name=$1 message=$2
    shift 2
    local log=$build/$name.log
    if env "$@" tb/top/run.sh "$scenario" > "$log" 2>&1; then
        echo "FAIL  $name: the scenario passes"
        failed=$((failed + 1))
    elif grep -q -- "$message" "$log"; then
        echo "ok    $name: $(grep -m 1 -- "$message" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: the scenario fails without '$message' (see $log)"
        failed=$((failed + 1))
    fi
}

# packer copy with one line changed, and a file list that names it
plant() {
    local name=$1 pattern=$2 replacement=$3
    local folder=$build/$name
    mkdir -p "$folder"
    sed "s/$pattern/$replacement/" rtl/track/track_packer.v > "$folder/track_packer.v"
    if cmp -s rtl/track/track_packer.v "$folder/track_packer.v"; then
        echo "FAIL  $name: pattern not found in rtl/track/track_packer.v"
        return 1
    fi
    sed "s|^rtl/track/track_packer.v$|$folder/track_packer.v|" flow/rtl.f > "$folder/rtl.f"
    if ! grep -q "^$folder/track_packer.v$" "$folder/rtl.f"; then
        echo "FAIL  $name: flow/rtl.f does not name rtl/track/track_packer.v"
        return 1
    fi
}

expect_failure forces_nothing "fault flags 0x00, expected 0x04" \
    BUILD="$build/bench" TB_PLUSARGS=+fault_off

if plant never_cleared '(fault_flags\[f\] & ~([^;]*)) |' '(fault_flags[f]) |'; then
    expect_failure never_cleared "fault flags 0x01, expected 0x00" \
        BUILD="$build/never_cleared" RTL_LIST="$build/never_cleared/rtl.f"
else
    failed=$((failed + 1))
fi

if plant never_set 'fault_set\[3\*f +: 3\];' "3'd0;"; then
    expect_failure never_set "fault flags 0x00, expected 0x02" \
        BUILD="$build/never_set" RTL_LIST="$build/never_set/rtl.f"
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
