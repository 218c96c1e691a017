#!/bin/sh
# ============================================================================
# negative.sh
# Broken writer and bridge copies against the image path cases
# ============================================================================
# Usage: negative.sh [BUILD_DIR]. Each copy must fail every case named for
# it with a mismatch of the bench. A copy whose edit no longer applies to
# its source file fails the script.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/unittest/image_path_negative}
mkdir -p "$OUT"
passed=0
failed=0

. "$HERE/../negative_lib.sh"

# mutant NAME UNIT CASES: a copy of the writer or the bridge (UNIT) with the
# edits on stdin
mutant() {
    case $2 in
        writer) edit_copy "$ROOT/rtl/image/image_writer.v" "$1" || return
                WRITER="$OUT/$1.v" CASES="$3" "$HERE/run.sh" "$OUT/$1" > "$OUT/$1.log" 2>&1 ;;
        bridge) edit_copy "$ROOT/rtl/host/host_bridge.v" "$1" || return
                BRIDGE="$OUT/$1.v" CASES="$3" "$HERE/run.sh" "$OUT/$1" > "$OUT/$1.log" 2>&1 ;;
    esac
    judge "$1" "$3" 110
}

# a row admitted with 283 words free
mutant admit_283 writer "admission" <<EOF
    localparam [10:0] ROW_LEVEL   = 11'd740;$T    localparam [10:0] ROW_LEVEL   = 11'd741;
EOF

# no cut of a row: its words after the reset follow without a packet word
mutant no_row_cut writer "usb_reset_row" <<EOF
    wire row_cut    = ~wr_up & (row_open | (out_valid & ~out_stats));$T    wire row_cut    = 1'b0;
EOF

# no cut of a statistics packet
mutant no_stats_cut writer "usb_reset_stats" <<EOF
    wire stats_cut  = ~wr_up & ((seq_busy & seq_write) | (out_valid & out_stats));$T    wire stats_cut  = 1'b0;
EOF

# rows before the settled selection not counted in a selected frame
mutant early_rows_uncounted writer "selection" <<EOF
    wire row_drop   = row_first & ~row_admit & (selected_now | ~known_now);$T    wire row_drop   = row_first & ~row_admit & selected_now & known_now;
EOF

# the high half of the frame number from the present trigger number, wrong
# for a frame that closes after the next trigger across a wrap
mutant frame_high_now writer "frame_wrap" <<EOF
        frame_high <= trigger_number[31:16] - {15'd0, frame_pick[15] & ~trigger_number[15]};$T        frame_high <= trigger_number[31:16];
EOF

# an image FIFO served ahead of the core and pix streams
mutant image_first bridge "priority four_cameras" <<EOF
    wire [2:0] pick_next  = !cs_rd_empty ? S_CORE :$T    wire [2:0] pick_next  = |image_ready ? {1'b1, image_next} : !cs_rd_empty ? S_CORE :
                            !ps_rd_empty ? S_PIX  : {1'b1, image_next};$T                            !ps_rd_empty ? S_PIX  : 3'd0;
EOF

# an image packet started before it is whole in its FIFO
mutant partial_packet bridge "row_rate" <<EOF
    wire [3:0] image_ready = img_rd_whole & img_up;$T    wire [3:0] image_ready = ~img_rd_empty & img_up;
            pick_first <= !cs_rd_empty || !ps_rd_empty || img_rd_whole[image_next];$T            pick_first <= !cs_rd_empty || !ps_rd_empty || !img_rd_empty[image_next];
EOF

# a packet started at a boundary while host words wait
mutant commands_late bridge "priority" <<EOF
                             (continuing || !read_want);$T                             1'b1;
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
