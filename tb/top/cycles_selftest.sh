#!/usr/bin/env bash
# ============================================================================
# cycles_selftest.sh
# Cycle breakdown tool on written logs, good and broken
# ============================================================================
#
# usage: [BUILD=DIR] tb/top/cycles_selftest.sh

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$(mkdir -p "${BUILD:-build/toptb}" && cd "${BUILD:-build/toptb}" && pwd)
work=$build/cycles_check
rm -rf "$work"
mkdir -p "$work/good"

# ----------------------------------------------------------------------------
# A written run: two tail tracks per camera, every level at the cap of 10
# ----------------------------------------------------------------------------

python3 - "$work/good" <<'EOF'
import os
import sys

folder = sys.argv[1]
last_row = 1_000_000.0
for camera in range(4):
    with open(os.path.join(folder, f"cam{camera}.log"), "w") as handle:
        handle.write(f"frame 1 trigger 0.0 start 100.0 rows 480 last_row {last_row}\n")
        handle.write(f"frame 2 trigger 1100000.0 start 1100100.0 rows 480 last_row 2000000.0\n")

lines = ["cycle_probe 1 period_ns 8"]
for camera in range(4):
    for lane in range(2):
        start = last_row + 8.0 * 100 * lane
        for track in range(2):
            levels = {2: [10, 3, 289, 0, 0, 2470, 3], 1: [10, 3, 289, 400, 0, 2470, 3],
                      0: [10, 3, 289, 400, 0, 2470, 3]}
            active = 2 + 1 + sum(sum(v[1:]) for v in levels.values())
            now = start + 8.0 * 1
            # late search rows of levels 1 and 0, 27 cycles each
            for level in (1, 0):
                for row in range(25):
                    counts = [1, 2, 6, 0, 0, 4, 1, 0, 0, 2, 0, 10, 2]
                    length = sum(counts[1:])
                    issue = now
                    now += 8.0 * (length + 1)
                    port = 4 * camera + 2 * lane + 1
                    lines.append(f"request {now - 8.0:.1f} {port} 1 0 {level} {100 + row} {issue:.1f} "
                                 + " ".join(str(c) for c in counts) + f" {length}")
            end = start + 8.0 * active
            fields = [2, 1, 0]
            text = f"track {end:.1f} {camera} {lane} 1 {160 + 2 * track + lane} 2 {start:.1f} 1 2 1"
            for level in fields:
                text += " " + " ".join(str(v) for v in levels[level])
            lines.append(text)
            start = end + 8.0
lines.append("end 2000000.0")
with open(os.path.join(folder, "cycles.log"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
EOF

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

status=0
check() {
    local name=$1 expect=$2 folder=$3
    shift 3
    local outcome=fail
    python3 tools/cycle_breakdown.py "$folder" --frame 1 "$@" > "$work/${name// /_}.txt" 2>&1 && outcome=pass
    if [ "$outcome" = "$expect" ]; then
        echo "ok    cycle breakdown: $name gives $expect"
    else
        echo "FAIL  cycle breakdown: $name gives $outcome, expected $expect"
        sed 's/^/      /' "$work/${name// /_}.txt"
        status=1
    fi
}

broken() {
    local name=$1
    rm -rf "$work/$name"
    cp -r "$work/good" "$work/$name"
    echo "$work/$name"
}

check "clean log" pass "$work/good" --cap 10

folder=$(broken truncated)
head -c -200 "$work/good/cycles.log" > "$folder/cycles.log"
check "truncated log" fail "$folder" --cap 10

folder=$(broken malformed)
sed -i '5s/ 2 6 / 2 x /' "$folder/cycles.log"
check "malformed request" fail "$folder" --cap 10

folder=$(broken sum)
sed -i '7s/ 10 2 / 11 2 /' "$folder/cycles.log"
check "request classes not adding up" fail "$folder" --cap 10

folder=$(broken span)
sed -i '0,/^track/s/ 2470 3 / 2400 3 /' "$folder/cycles.log"
check "track classes not adding up" fail "$folder" --cap 10

folder=$(broken below_cap)
sed -i '0,/^track/s/ 1 10 3 289 0 0 2470 3 / 1 9 3 289 0 0 2470 3 /' "$folder/cycles.log"
check "track below the cap" fail "$folder" --cap 10

folder=$(broken rejected)
sed -i '0,/^track/s/^\(track [^ ]* [^ ]* [^ ]* 1 [0-9]*\) 2 /\1 9 /' "$folder/cycles.log"
check "track rejected after the cap" pass "$folder" --cap 10

folder=$(broken converged)
sed -i '0,/^track/s/^\(track [^ ]* [^ ]* [^ ]* 1 [0-9]*\) 2 /\1 1 /' "$folder/cycles.log"
check "track converged at the cap" fail "$folder" --cap 10

folder=$(broken no_camera)
rm "$folder/cam2.log"
check "missing camera log" fail "$folder" --cap 10

folder=$(broken empty)
: > "$folder/cycles.log"
check "empty log" fail "$folder" --cap 10

exit $status
