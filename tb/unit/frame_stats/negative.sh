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

. "$HERE/../negative_lib.sh"

# mutant NAME CASES: a copy of frame_stats with the edits on stdin
mutant() {
    edit_copy "$ROOT/rtl/image/frame_stats.v" "$1" || return
    STATS="$OUT/$1.v" CASES="$2" "$HERE/run.sh" "$OUT/$1" > "$OUT/$1.log" 2>&1
    judge "$1" "$2" 100
}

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
