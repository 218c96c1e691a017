#!/usr/bin/env bash
# ============================================================================
# fault_negative.sh
# Fault flag scenario against broken benches, packers and detectors
# ============================================================================
#
# usage: [BUILD=DIR] [SCENARIO=fault_smoke] tb/top/fault_negative.sh
#
# Each bad input must make the scenario fail with the mismatches of its
# check: a bench that forces nothing, a packer whose flags are never cleared,
# a packer whose flags are never set, a detector that raises LATE_MASK for a
# late mask that drops nothing and a detector that never raises it.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$(mkdir -p "${BUILD:-build/fault_negative}" && cd "${BUILD:-build/fault_negative}" && pwd)
scenario=${SCENARIO:-fault_smoke}
passed=0
failed=0

# NAME MESSAGE... -- VARIABLE=VALUE...
expect_failure() {
    local name=$1 messages=() message missing=
    shift
    while [ "$1" != -- ]; do
        messages+=("$1")
        shift
    done
    shift
    local log=$build/$name.log
    if env "$@" tb/top/run.sh "$scenario" > "$log" 2>&1; then
        echo "FAIL  $name: the scenario passes"
        failed=$((failed + 1))
        return
    fi
    for message in "${messages[@]}"; do
        grep -q -- "$message" "$log" || missing=$message
    done
    if [ -n "$missing" ]; then
        echo "FAIL  $name: the scenario fails without '$missing' (see $log)"
        failed=$((failed + 1))
    else
        echo "ok    $name: $(grep -m 1 -- "${messages[0]}" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    fi
}

# copy of one RTL file with one line changed, and a file list that names it
plant() {
    local name=$1 file=$2 pattern=$3 replacement=$4
    local folder=$build/$name
    local copy=$folder/$(basename "$file")
    mkdir -p "$folder"
    sed "s/$pattern/$replacement/" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL  $name: pattern not found in $file"
        return 1
    fi
    sed "s|^$file\$|$copy|" flow/rtl.f > "$folder/rtl.f"
    if ! grep -q "^$copy\$" "$folder/rtl.f"; then
        echo "FAIL  $name: flow/rtl.f does not name $file"
        return 1
    fi
}

expect_failure forces_nothing "fault flags 0x00, expected 0x05" "fault flags 0x00, expected 0x01" -- \
    BUILD="$build/bench" TB_PLUSARGS=+fault_off

packer=rtl/track/track_packer.v
if plant never_cleared $packer '(fault_flags\[f\] & ~([^;]*)) |' '(fault_flags[f]) |'; then
    expect_failure never_cleared "cam=0 frame=2: fault flags 0x05, expected 0x00" \
        "cam=2 frame=2: fault flags 0x01, expected 0x00" -- \
        BUILD="$build/never_cleared" RTL_LIST="$build/never_cleared/rtl.f"
else
    failed=$((failed + 1))
fi

if plant never_set $packer 'fault_set\[3\*f +: 3\];' "3'd0;"; then
    expect_failure never_set "cam=0 frame=1: fault flags 0x00, expected 0x05" \
        "cam=3 frame=1: fault flags 0x00, expected 0x02" -- \
        BUILD="$build/never_set" RTL_LIST="$build/never_set/rtl.f"
else
    failed=$((failed + 1))
fi

# the earlier rule, a settled mask query that finds its row absent
cells=rtl/harris/harris_cells.v
if plant late_on_absent_mask $cells 'mask_late    <= dropped_done;' \
        'mask_late    <= (rep_state == REP_MASK) \&\& query_settled \&\& !mask_query_ready;'; then
    expect_failure late_on_absent_mask "cam=1 frame=1: fault flags 0x04, expected 0x00" -- \
        BUILD="$build/late_on_absent_mask" RTL_LIST="$build/late_on_absent_mask/rtl.f"
else
    failed=$((failed + 1))
fi

if plant late_never_raised $cells 'mask_late    <= dropped_done;' "mask_late    <= 1'b0;"; then
    expect_failure late_never_raised "cam=0 frame=1: fault flags 0x01, expected 0x05" -- \
        BUILD="$build/late_never_raised" RTL_LIST="$build/late_never_raised/rtl.f"
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
