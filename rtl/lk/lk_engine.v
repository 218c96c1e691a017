// ============================================================================
// lk_engine.v
// Lucas-Kanade refinement engine with two step lanes
// ============================================================================

module lk_engine (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        trk_valid,
    output wire        trk_ready,
    input  wire [15:0] trk_frame,
    input  wire [7:0]  trk_cell,
    input  wire [19:0] trk_prev_x,
    input  wire [19:0] trk_prev_y,
    input  wire [19:0] trk_pred_x,
    input  wire [19:0] trk_pred_y,
    input  wire [3:0]  trk_cap,
    input  wire [7:0]  trk_epsilon,
    input  wire [31:0] trk_min_trace,

    output reg         res_valid,
    input  wire        res_ready,
    output reg  [15:0] res_frame,
    output reg  [7:0]  res_cell,
    output reg  [3:0]  res_status,
    output reg  [19:0] res_x,
    output reg  [19:0] res_y,
    output reg  [15:0] res_residual,
    output reg  [3:0]  res_iterations,

    output wire        l0_pf_rq_valid,
    input  wire        l0_pf_rq_ready,
    output wire        l0_pf_rq_template,
    output wire [15:0] l0_pf_rq_frame,
    output wire [1:0]  l0_pf_rq_level,
    output wire [8:0]  l0_pf_rq_row,
    output wire [7:0]  l0_pf_rq_word,
    output wire [2:0]  l0_pf_rq_count,
    input  wire        l0_pf_rs_valid,
    input  wire [31:0] l0_pf_rs_data,
    input  wire        l0_pf_rs_last,
    input  wire [1:0]  l0_pf_rs_error,

    output wire        l0_rf_rq_valid,
    input  wire        l0_rf_rq_ready,
    output wire        l0_rf_rq_template,
    output wire [15:0] l0_rf_rq_frame,
    output wire [1:0]  l0_rf_rq_level,
    output wire [8:0]  l0_rf_rq_row,
    output wire [7:0]  l0_rf_rq_word,
    output wire [2:0]  l0_rf_rq_count,
    input  wire        l0_rf_rs_valid,
    input  wire [31:0] l0_rf_rs_data,
    input  wire        l0_rf_rs_last,
    input  wire [1:0]  l0_rf_rs_error,

    output wire        l1_pf_rq_valid,
    input  wire        l1_pf_rq_ready,
    output wire        l1_pf_rq_template,
    output wire [15:0] l1_pf_rq_frame,
    output wire [1:0]  l1_pf_rq_level,
    output wire [8:0]  l1_pf_rq_row,
    output wire [7:0]  l1_pf_rq_word,
    output wire [2:0]  l1_pf_rq_count,
    input  wire        l1_pf_rs_valid,
    input  wire [31:0] l1_pf_rs_data,
    input  wire        l1_pf_rs_last,
    input  wire [1:0]  l1_pf_rs_error,

    output wire        l1_rf_rq_valid,
    input  wire        l1_rf_rq_ready,
    output wire        l1_rf_rq_template,
    output wire [15:0] l1_rf_rq_frame,
    output wire [1:0]  l1_rf_rq_level,
    output wire [8:0]  l1_rf_rq_row,
    output wire [7:0]  l1_rf_rq_word,
    output wire [2:0]  l1_rf_rq_count,
    input  wire        l1_rf_rs_valid,
    input  wire [31:0] l1_rf_rs_data,
    input  wire        l1_rf_rs_last,
    input  wire [1:0]  l1_rf_rs_error
);

    // ------------------------------------------------------------------------
    // Dispatch to the lane with fewer tracks
    // ------------------------------------------------------------------------

    wire       lane0_ready, lane1_ready;
    wire [1:0] lane0_count, lane1_count;

    wire to_lane0 = lane0_ready & (~lane1_ready | (lane0_count <= lane1_count));

    assign trk_ready = lane0_ready | lane1_ready;

    // ------------------------------------------------------------------------
    // Lane connections to the shared units
    // ------------------------------------------------------------------------

    wire [1:0]         setup_done, singular, solve_request, solve_grant;
    wire               l0_setup_start, l1_setup_start, l0_setup_restart, l1_setup_restart;
    wire signed [34:0] l0_acc0, l0_acc1, l0_acc2, l1_acc0, l1_acc1, l1_acc2;
    wire [31:0]        l0_level_trace, l1_level_trace;
    wire [19:0]        l0_q_x, l0_q_y, l1_q_x, l1_q_y;
    wire signed [22:0] l0_qk_x, l0_qk_y, l1_qk_x, l1_qk_y;
    wire signed [9:0]  l0_eps_low, l0_eps_high, l1_eps_low, l1_eps_high;

    wire [16:0]        l0_ta, l0_tc, l1_ta, l1_tc;
    wire signed [17:0] l0_te, l1_te;
    wire [3:0]         l0_sh, l1_sh;
    wire signed [34:0] l0_bx, l0_by, l1_bx, l1_by;
    wire [16:0]        l0_r0, l1_r0;
    wire               l0_r1_two, l1_r1_two;
    wire signed [19:0] l0_r0_neg, l0_r0_neg2, l1_r0_neg, l1_r0_neg2;
    wire [5:0]         l0_fine_shift, l1_fine_shift;

    wire signed [22:0] fast_x, fast_y;
    wire [20:0]        fast_qx, fast_qy;
    wire [19:0]        next_qx, next_qy;
    wire signed [13:0] next_wx, next_wy;
    wire               next_conv, inexact;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire        lane0_res_valid, lane1_res_valid;
    wire        lane0_res_ready, lane1_res_ready;
    wire [15:0] lane0_frame, lane1_frame;
    wire [7:0]  lane0_cell, lane1_cell;
    wire [3:0]  lane0_status, lane1_status;
    wire [19:0] lane0_x, lane1_x, lane0_y, lane1_y;
    wire [15:0] lane0_residual, lane1_residual;
    wire [3:0]  lane0_iterations, lane1_iterations;

    lk_lane lane0 (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .trk_valid      (trk_valid & to_lane0),
        .trk_ready      (lane0_ready),
        .trk_frame      (trk_frame),
        .trk_cell       (trk_cell),
        .trk_prev_x     (trk_prev_x),
        .trk_prev_y     (trk_prev_y),
        .trk_pred_x     (trk_pred_x),
        .trk_pred_y     (trk_pred_y),
        .trk_cap        (trk_cap),
        .trk_epsilon    (trk_epsilon),
        .trk_min_trace  (trk_min_trace),
        .track_count    (lane0_count),
        .res_valid      (lane0_res_valid),
        .res_ready      (lane0_res_ready),
        .res_frame      (lane0_frame),
        .res_cell       (lane0_cell),
        .res_status     (lane0_status),
        .res_x          (lane0_x),
        .res_y          (lane0_y),
        .res_residual   (lane0_residual),
        .res_iterations (lane0_iterations),
        .pf_rq_valid    (l0_pf_rq_valid),
        .pf_rq_ready    (l0_pf_rq_ready),
        .pf_rq_template (l0_pf_rq_template),
        .pf_rq_frame    (l0_pf_rq_frame),
        .pf_rq_level    (l0_pf_rq_level),
        .pf_rq_row      (l0_pf_rq_row),
        .pf_rq_word     (l0_pf_rq_word),
        .pf_rq_count    (l0_pf_rq_count),
        .pf_rs_valid    (l0_pf_rs_valid),
        .pf_rs_data     (l0_pf_rs_data),
        .pf_rs_last     (l0_pf_rs_last),
        .pf_rs_error    (l0_pf_rs_error),
        .rf_rq_valid    (l0_rf_rq_valid),
        .rf_rq_ready    (l0_rf_rq_ready),
        .rf_rq_template (l0_rf_rq_template),
        .rf_rq_frame    (l0_rf_rq_frame),
        .rf_rq_level    (l0_rf_rq_level),
        .rf_rq_row      (l0_rf_rq_row),
        .rf_rq_word     (l0_rf_rq_word),
        .rf_rq_count    (l0_rf_rq_count),
        .rf_rs_valid    (l0_rf_rs_valid),
        .rf_rs_data     (l0_rf_rs_data),
        .rf_rs_last     (l0_rf_rs_last),
        .rf_rs_error    (l0_rf_rs_error),
        .setup_start    (l0_setup_start),
        .setup_restart  (l0_setup_restart),
        .acc0           (l0_acc0),
        .acc1           (l0_acc1),
        .acc2           (l0_acc2),
        .level_trace    (l0_level_trace),
        .setup_done     (setup_done[0]),
        .singular       (singular[0]),
        .gated_x        (l0_bx),
        .gated_y        (l0_by),
        .solve_request  (solve_request[0]),
        .solve_grant    (solve_grant[0]),
        .q_x            (l0_q_x),
        .q_y            (l0_q_y),
        .qk_x           (l0_qk_x),
        .qk_y           (l0_qk_y),
        .eps_low        (l0_eps_low),
        .eps_high       (l0_eps_high),
        .fast_x         (fast_x),
        .fast_y         (fast_y),
        .fast_qx        (fast_qx),
        .fast_qy        (fast_qy),
        .next_qx        (next_qx),
        .next_qy        (next_qy),
        .next_wx        (next_wx),
        .next_wy        (next_wy),
        .next_conv      (next_conv),
        .inexact        (inexact)
    );

    lk_lane lane1 (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .trk_valid      (trk_valid & ~to_lane0),
        .trk_ready      (lane1_ready),
        .trk_frame      (trk_frame),
        .trk_cell       (trk_cell),
        .trk_prev_x     (trk_prev_x),
        .trk_prev_y     (trk_prev_y),
        .trk_pred_x     (trk_pred_x),
        .trk_pred_y     (trk_pred_y),
        .trk_cap        (trk_cap),
        .trk_epsilon    (trk_epsilon),
        .trk_min_trace  (trk_min_trace),
        .track_count    (lane1_count),
        .res_valid      (lane1_res_valid),
        .res_ready      (lane1_res_ready),
        .res_frame      (lane1_frame),
        .res_cell       (lane1_cell),
        .res_status     (lane1_status),
        .res_x          (lane1_x),
        .res_y          (lane1_y),
        .res_residual   (lane1_residual),
        .res_iterations (lane1_iterations),
        .pf_rq_valid    (l1_pf_rq_valid),
        .pf_rq_ready    (l1_pf_rq_ready),
        .pf_rq_template (l1_pf_rq_template),
        .pf_rq_frame    (l1_pf_rq_frame),
        .pf_rq_level    (l1_pf_rq_level),
        .pf_rq_row      (l1_pf_rq_row),
        .pf_rq_word     (l1_pf_rq_word),
        .pf_rq_count    (l1_pf_rq_count),
        .pf_rs_valid    (l1_pf_rs_valid),
        .pf_rs_data     (l1_pf_rs_data),
        .pf_rs_last     (l1_pf_rs_last),
        .pf_rs_error    (l1_pf_rs_error),
        .rf_rq_valid    (l1_rf_rq_valid),
        .rf_rq_ready    (l1_rf_rq_ready),
        .rf_rq_template (l1_rf_rq_template),
        .rf_rq_frame    (l1_rf_rq_frame),
        .rf_rq_level    (l1_rf_rq_level),
        .rf_rq_row      (l1_rf_rq_row),
        .rf_rq_word     (l1_rf_rq_word),
        .rf_rq_count    (l1_rf_rq_count),
        .rf_rs_valid    (l1_rf_rs_valid),
        .rf_rs_data     (l1_rf_rs_data),
        .rf_rs_last     (l1_rf_rs_last),
        .rf_rs_error    (l1_rf_rs_error),
        .setup_start    (l1_setup_start),
        .setup_restart  (l1_setup_restart),
        .acc0           (l1_acc0),
        .acc1           (l1_acc1),
        .acc2           (l1_acc2),
        .level_trace    (l1_level_trace),
        .setup_done     (setup_done[1]),
        .singular       (singular[1]),
        .gated_x        (l1_bx),
        .gated_y        (l1_by),
        .solve_request  (solve_request[1]),
        .solve_grant    (solve_grant[1]),
        .q_x            (l1_q_x),
        .q_y            (l1_q_y),
        .qk_x           (l1_qk_x),
        .qk_y           (l1_qk_y),
        .eps_low        (l1_eps_low),
        .eps_high       (l1_eps_high),
        .fast_x         (fast_x),
        .fast_y         (fast_y),
        .fast_qx        (fast_qx),
        .fast_qy        (fast_qy),
        .next_qx        (next_qx),
        .next_qy        (next_qy),
        .next_wx        (next_wx),
        .next_wy        (next_wy),
        .next_conv      (next_conv),
        .inexact        (inexact)
    );

    // ------------------------------------------------------------------------
    // Level setup and solve shared by the lanes
    // ------------------------------------------------------------------------

    lk_setup level_setup (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .start         ({l1_setup_start, l0_setup_start}),
        .restart       ({l1_setup_restart, l0_setup_restart}),
        .l0_sxx        (l0_acc0),
        .l0_syy        (l0_acc1),
        .l0_sxy        (l0_acc2),
        .l0_trace      (l0_level_trace),
        .l1_sxx        (l1_acc0),
        .l1_syy        (l1_acc1),
        .l1_sxy        (l1_acc2),
        .l1_trace      (l1_level_trace),
        .done          (setup_done),
        .singular      (singular),
        .l0_ta         (l0_ta),
        .l0_tc         (l0_tc),
        .l0_te         (l0_te),
        .l0_sh         (l0_sh),
        .l0_r0         (l0_r0),
        .l0_r1_two     (l0_r1_two),
        .l0_r0_neg     (l0_r0_neg),
        .l0_r0_neg2    (l0_r0_neg2),
        .l0_fine_shift (l0_fine_shift),
        .l1_ta         (l1_ta),
        .l1_tc         (l1_tc),
        .l1_te         (l1_te),
        .l1_sh         (l1_sh),
        .l1_r0         (l1_r0),
        .l1_r1_two     (l1_r1_two),
        .l1_r0_neg     (l1_r0_neg),
        .l1_r0_neg2    (l1_r0_neg2),
        .l1_fine_shift (l1_fine_shift)
    );

    lk_solve update_solve (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .request       (solve_request),
        .grant         (solve_grant),
        .l0_bx         (l0_bx),
        .l0_by         (l0_by),
        .l0_qx         (l0_q_x),
        .l0_qy         (l0_q_y),
        .l0_qkx        (l0_qk_x),
        .l0_qky        (l0_qk_y),
        .l0_eps_low    (l0_eps_low),
        .l0_eps_high   (l0_eps_high),
        .l0_ta         (l0_ta),
        .l0_tc         (l0_tc),
        .l0_te         (l0_te),
        .l0_sh         (l0_sh),
        .l0_r0         (l0_r0),
        .l0_r1_two     (l0_r1_two),
        .l0_r0_neg     (l0_r0_neg),
        .l0_r0_neg2    (l0_r0_neg2),
        .l0_fine_shift (l0_fine_shift),
        .l1_bx         (l1_bx),
        .l1_by         (l1_by),
        .l1_qx         (l1_q_x),
        .l1_qy         (l1_q_y),
        .l1_qkx        (l1_qk_x),
        .l1_qky        (l1_qk_y),
        .l1_eps_low    (l1_eps_low),
        .l1_eps_high   (l1_eps_high),
        .l1_ta         (l1_ta),
        .l1_tc         (l1_tc),
        .l1_te         (l1_te),
        .l1_sh         (l1_sh),
        .l1_r0         (l1_r0),
        .l1_r1_two     (l1_r1_two),
        .l1_r0_neg     (l1_r0_neg),
        .l1_r0_neg2    (l1_r0_neg2),
        .l1_fine_shift (l1_fine_shift),
        .fast_x        (fast_x),
        .fast_y        (fast_y),
        .fast_qx       (fast_qx),
        .fast_qy       (fast_qy),
        .next_qx       (next_qx),
        .next_qy       (next_qy),
        .next_wx       (next_wx),
        .next_wy       (next_wy),
        .next_conv     (next_conv),
        .inexact       (inexact)
    );

    // ------------------------------------------------------------------------
    // Result merge, alternating between the lanes
    // ------------------------------------------------------------------------

    reg  turn;
    wire load      = ~res_valid | res_ready;
    wire pick_lane1 = lane1_res_valid & (~lane0_res_valid | turn);

    assign lane0_res_ready = load & lane0_res_valid & ~pick_lane1;
    assign lane1_res_ready = load & pick_lane1;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            turn           <= 1'b0;
            res_valid      <= 1'b0;
            res_frame      <= 16'd0;
            res_cell       <= 8'd0;
            res_status     <= 4'd0;
            res_x          <= 20'd0;
            res_y          <= 20'd0;
            res_residual   <= 16'd0;
            res_iterations <= 4'd0;
        end else if (load) begin
            res_valid <= lane0_res_valid | lane1_res_valid;
            if (lane0_res_valid & lane1_res_valid)
                turn <= ~turn;
            if (pick_lane1) begin
                res_frame      <= lane1_frame;
                res_cell       <= lane1_cell;
                res_status     <= lane1_status;
                res_x          <= lane1_x;
                res_y          <= lane1_y;
                res_residual   <= lane1_residual;
                res_iterations <= lane1_iterations;
            end else begin
                res_frame      <= lane0_frame;
                res_cell       <= lane0_cell;
                res_status     <= lane0_status;
                res_x          <= lane0_x;
                res_y          <= lane0_y;
                res_residual   <= lane0_residual;
                res_iterations <= lane0_iterations;
            end
        end
    end

endmodule
