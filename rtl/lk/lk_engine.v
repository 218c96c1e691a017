// ============================================================================
// lk_engine.v
// Lucas-Kanade refinement engine with two step lanes
// ============================================================================

module lk_engine (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        trk_valid,
    output reg         trk_ready,
    input  wire [15:0] trk_frame,
    input  wire [7:0]  trk_cell,
    input  wire [19:0] trk_prev_x,
    input  wire [19:0] trk_prev_y,
    input  wire [19:0] trk_pred_x,
    input  wire [19:0] trk_pred_y,
    input  wire [3:0]  trk_cap,
    input  wire [7:0]  trk_epsilon,
    input  wire [31:0] trk_min_trace,
    input  wire [7:0]  trk_reject,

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
    wire       lane0_ready_next, lane1_ready_next;
    wire [1:0] lane0_count, lane1_count;

    wire to_lane0 = lane0_ready & (~lane1_ready | (lane0_count <= lane1_count));

    // registered copy of lane0_ready | lane1_ready
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            trk_ready <= 1'b0;
        else
            trk_ready <= lane0_ready_next | lane1_ready_next;
    end

    // ------------------------------------------------------------------------
    // Lane connections to the shared units
    // ------------------------------------------------------------------------

    // lane 0 in the low half of every bus, lane 1 in the high half
    wire [1:0]  setup_start, setup_restart, setup_done, singular;
    wire [1:0]  solve_request, solve_grant;
    wire [69:0] acc0_lanes, acc1_lanes, acc2_lanes, gated_x_lanes, gated_y_lanes;
    wire [63:0] trace_lanes;
    wire [39:0] q_x_lanes, q_y_lanes;
    wire [27:0] qk_x_lanes, qk_y_lanes;
    wire [19:0] eps_high_lanes;

    wire [33:0] ta_lanes, tc_lanes, r0_lanes;
    wire [35:0] te_lanes;
    wire [7:0]  sh_lanes;
    wire [1:0]  r1_two_lanes;
    // negated reciprocals of the setup, unused because the solve inverts r0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [39:0] r0_neg_lanes, r0_neg2_lanes;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] fine_shift_lanes;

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
        .ready_next     (lane0_ready_next),
        .trk_frame      (trk_frame),
        .trk_cell       (trk_cell),
        .trk_prev_x     (trk_prev_x),
        .trk_prev_y     (trk_prev_y),
        .trk_pred_x     (trk_pred_x),
        .trk_pred_y     (trk_pred_y),
        .trk_cap        (trk_cap),
        .trk_epsilon    (trk_epsilon),
        .trk_min_trace  (trk_min_trace),
        .trk_reject     (trk_reject),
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
        .setup_start    (setup_start[0]),
        .setup_restart  (setup_restart[0]),
        .acc0           (acc0_lanes[34:0]),
        .acc1           (acc1_lanes[34:0]),
        .acc2           (acc2_lanes[34:0]),
        .level_trace    (trace_lanes[31:0]),
        .setup_done     (setup_done[0]),
        .singular       (singular[0]),
        .gated_x        (gated_x_lanes[34:0]),
        .gated_y        (gated_y_lanes[34:0]),
        .solve_request  (solve_request[0]),
        .solve_grant    (solve_grant[0]),
        .q_x            (q_x_lanes[19:0]),
        .q_y            (q_y_lanes[19:0]),
        .qk_x           (qk_x_lanes[13:0]),
        .qk_y           (qk_y_lanes[13:0]),
        .eps_high       (eps_high_lanes[9:0]),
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
        .ready_next     (lane1_ready_next),
        .trk_frame      (trk_frame),
        .trk_cell       (trk_cell),
        .trk_prev_x     (trk_prev_x),
        .trk_prev_y     (trk_prev_y),
        .trk_pred_x     (trk_pred_x),
        .trk_pred_y     (trk_pred_y),
        .trk_cap        (trk_cap),
        .trk_epsilon    (trk_epsilon),
        .trk_min_trace  (trk_min_trace),
        .trk_reject     (trk_reject),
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
        .setup_start    (setup_start[1]),
        .setup_restart  (setup_restart[1]),
        .acc0           (acc0_lanes[69:35]),
        .acc1           (acc1_lanes[69:35]),
        .acc2           (acc2_lanes[69:35]),
        .level_trace    (trace_lanes[63:32]),
        .setup_done     (setup_done[1]),
        .singular       (singular[1]),
        .gated_x        (gated_x_lanes[69:35]),
        .gated_y        (gated_y_lanes[69:35]),
        .solve_request  (solve_request[1]),
        .solve_grant    (solve_grant[1]),
        .q_x            (q_x_lanes[39:20]),
        .q_y            (q_y_lanes[39:20]),
        .qk_x           (qk_x_lanes[27:14]),
        .qk_y           (qk_y_lanes[27:14]),
        .eps_high       (eps_high_lanes[19:10]),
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
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .start            (setup_start),
        .restart          (setup_restart),
        .sxx_lanes        (acc0_lanes),
        .syy_lanes        (acc1_lanes),
        .sxy_lanes        (acc2_lanes),
        .trace_lanes      (trace_lanes),
        .done             (setup_done),
        .singular         (singular),
        .ta_lanes         (ta_lanes),
        .tc_lanes         (tc_lanes),
        .te_lanes         (te_lanes),
        .sh_lanes         (sh_lanes),
        .r0_lanes         (r0_lanes),
        .r1_two_lanes     (r1_two_lanes),
        .r0_neg_lanes     (r0_neg_lanes),
        .r0_neg2_lanes    (r0_neg2_lanes),
        .fine_shift_lanes (fine_shift_lanes)
    );

    lk_solve update_solve (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .request          (solve_request),
        .grant            (solve_grant),
        .sum_x            (gated_x_lanes),
        .sum_y            (gated_y_lanes),
        .q_x_lanes        (q_x_lanes),
        .q_y_lanes        (q_y_lanes),
        .qk_x_lanes       (qk_x_lanes),
        .qk_y_lanes       (qk_y_lanes),
        .eps_high_lanes   (eps_high_lanes),
        .ta_lanes         (ta_lanes),
        .tc_lanes         (tc_lanes),
        .te_lanes         (te_lanes),
        .sh_lanes         (sh_lanes),
        .r0_lanes         (r0_lanes),
        .r1_two_lanes     (r1_two_lanes),
        .fine_shift_lanes (fine_shift_lanes),
        .fast_x           (fast_x),
        .fast_y           (fast_y),
        .fast_qx          (fast_qx),
        .fast_qy          (fast_qy),
        .next_qx          (next_qx),
        .next_qy          (next_qy),
        .next_wx          (next_wx),
        .next_wy          (next_wy),
        .next_conv        (next_conv),
        .inexact          (inexact)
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
            turn      <= 1'b0;
            res_valid <= 1'b0;
        end else if (load) begin
            res_valid <= lane0_res_valid | lane1_res_valid;
            if (lane0_res_valid & lane1_res_valid)
                turn <= ~turn;
        end
    end

    // result fields
    always @(posedge clk_core) begin
        if (load) begin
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
