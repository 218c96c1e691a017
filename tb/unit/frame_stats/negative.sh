#!/bin/sh
# ============================================================================
# negative.sh
# Broken frame_stats copies against the statistics cases
# ============================================================================
# Usage: negative.sh [BUILD_DIR]. Each copy must fail every case named for
# it with a mismatch of the bench. A copy whose edit no longer applies to
# rtl/image/frame_stats.v fails the script.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/unittest/frame_stats_negative}
mkdir -p "$OUT"
passed=0
failed=0

# mutant NAME CASES: edits from stdin, one "old<TAB>new" a line, each old
# text found exactly once
mutant() {
    name=$1
    cases=$2
    if ! python3 -c '
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for line in sys.stdin.read().splitlines():
    old, new = line.split("\t")
    if text.count(old) != 1:
        sys.exit(f"{old!r} found {text.count(old)} times")
    text = text.replace(old, new)
open(target, "w").write(text)
' "$ROOT/rtl/image/frame_stats.v" "$OUT/$name.v" > "$OUT/$name.edit.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL $name: edit does not apply ($(tail -n 1 "$OUT/$name.edit.log"))"
        return
    fi
    STATS="$OUT/$name.v" CASES="$cases" "$HERE/run.sh" "$OUT/$name" > "$OUT/$name.log" 2>&1
    for case in $cases; do
        if grep -q "^PASS $case:" "$OUT/$name.log"; then
            failed=$((failed + 1))
            echo "FAIL $name: $case passed"
        elif grep -q "^MISMATCH" "$OUT/$name/$case.log" 2>/dev/null; then
            passed=$((passed + 1))
            echo "PASS $name: $case failed ($(grep -m 1 '^MISMATCH' "$OUT/$name/$case.log" | cut -c1-100))"
        else
            failed=$((failed + 1))
            echo "FAIL $name: $case failed without a mismatch, see $OUT/$name.log"
        fi
    done
}

T=$(printf '\t')

# a pixel right behind one of the same bin reads the memory, which does not
# hold that count yet
mutant no_forwarding "flat alternation back_to_back" <<EOF
    wire [18:0] base_count   = pixel_same ? last_count : (pixel_seen ? ram_q : 19'd0);$T    wire [18:0] base_count   = pixel_seen ? ram_q : 19'd0;
EOF

# counts of bins without a pixel in the frame read from the memory, which
# holds its random start or an older frame
mutant stale_counts "zero_rows first_cycle reset" <<EOF
        count_data <= read_seen ? ram_q : 19'd0;$T        count_data <= ram_q;
EOF

# readout also in cycles in which a pixel needs the read port
mutant readout_over_pixels "back_to_back" <<EOF
    wire read_issue  = reading & ~px_valid;$T    wire read_issue  = reading;
EOF

# a frame that closes during a readout is not queued, so the zero-row frame
# of a camera lost at a trigger gives no counts
mutant no_queue "lost_at_trigger" <<EOF
    wire push_eof    = px_eof & ~take_eof;$T    wire push_eof    = 1'b0;
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
