#!/bin/sh
# ============================================================================
# negative.sh
# Broken track manager copies against the predictor cases
# ============================================================================
# Usage: negative.sh [BUILD_DIR]. Each copy must fail every case named for it
# with a dispatch, mask or record mismatch of the bench. A copy whose edit no
# longer applies to rtl/track/track_manager.v fails the script.
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
OUT=${1:-$ROOT/build/tracknegative}
mkdir -p "$OUT"
passed=0
failed=0

. "$HERE/../negative_lib.sh"

# mutant NAME CASES: a copy of the track manager with the edits on stdin
mutant() {
    edit_copy "$ROOT/rtl/track/track_manager.v" "$1" || return
    MANAGER="$OUT/$1.v" CASES="$2" MODEL_BUILD="$OUT/model" "$HERE/run.sh" "$OUT/$1" \
        > "$OUT/$1.log" 2>&1
    judge "$1" "$2" 110
}

# new detections predicted to d
mutant motion_zero "ci_short extremes" <<EOF
            ins_dx        <= ev_taken[29:15];$T            ins_dx        <= 15'd0;
            ins_dy        <= ev_taken[14:0];$T            ins_dy        <= 15'd0;
EOF

# quotients of negative sums rounded down
mutant floor_division "ci_short translation" <<EOF
div_neg_x ? -div_num_x[14:0] : div_num_x[14:0];${T}div_neg_x ? -div_num_x[14:0] - {14'd0, div_rem_x != 8'd0} : div_num_x[14:0];
div_neg_y ? -div_num_y[14:0] : div_num_y[14:0];${T}div_neg_y ? -div_num_y[14:0] - {14'd0, div_rem_y != 8'd0} : div_num_y[14:0];
EOF

# every ending status counted, so grid rows and frames of rejected,
# singular or template-lost tracks contribute
mutant every_status "extremes" <<EOF
r_count    <= row_flight[r_cell[3:0]] && (r_status == ST_CONVERGED || r_status == ST_CAP);${T}r_count    <= row_flight[r_cell[3:0]];
EOF

# count of 7 bits, so 192 tracks divide by 64
mutant count_7bit "extremes" <<EOF
div_count             <= motion_count[div_cam];${T}div_count             <= {1'b0, motion_count[div_cam][6:0]};
EOF

# sums of 22 bits, which 192 clamped motions overflow
mutant sum_22bit "extremes" <<EOF
div_num_x             <= motion_sum_x[div_cam];${T}div_num_x             <= {motion_sum_x[div_cam][21], motion_sum_x[div_cam][21:0]};
div_num_y             <= motion_sum_y[div_cam];${T}div_num_y             <= {motion_sum_y[div_cam][21], motion_sum_y[div_cam][21:0]};
EOF

# motion summed without the 48 px clamp
mutant unclamped "extremes" <<EOF
motion_sum_x[cam] <= motion_sel_x + {{2{c_x_q[20]}}, c_x_q};${T}motion_sum_x[cam] <= motion_sel_x + {{2{velocity_x[20]}}, velocity_x};
motion_sum_y[cam] <= motion_sel_y + {{2{c_y_q[20]}}, c_y_q};${T}motion_sum_y[cam] <= motion_sel_y + {{2{velocity_y[20]}}, velocity_y};
EOF

# a prediction outside the image inserted at a cell
mutant inside_always "extremes" <<EOF
            ins_inside <= q_in_x && q_in_y;$T            ins_inside <= 1'b1;
EOF

# detections of a frame cut by a loss end at their prediction
mutant lost_at_prediction "lost_motion" <<EOF
defer_convert <= defer_direct && defer_cut && defer_age0;${T}defer_convert <= 1'b0;
EOF

# the predictor bit of the previous frame, edited alike in the motion
# assertion so that the bench and not the assertion must see it
bank="hist_predictor[ev_frame_q[1:0] - 2'd1]"
mutant previous_bank "predictor_bank" <<EOF
        ev_taken       <= (hist_predictor[ev_frame_q[1:0]] &&$T        ev_taken       <= ($bank &&
            ev_taken !== ((hist_predictor[ev_frame_q[1:0]] &&$T            ev_taken !== (($bank &&
EOF

# the predictor bit of the last trigger taken, which is that of the next
# frame for a detection reported after the next trigger
mutant current_bank "predictor_bank" <<EOF
        ev_taken       <= (hist_predictor[ev_frame_q[1:0]] &&$T        ev_taken       <= (tr_predictor &&
            ev_taken !== ((hist_predictor[ev_frame_q[1:0]] &&$T            ev_taken !== ((tr_predictor &&
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
