// ============================================================================
// lk_lane.v
// One Lucas-Kanade step lane
// ============================================================================

module lk_lane (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        trk_valid,
    output reg         trk_ready,
    output wire        ready_next,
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
    output wire [1:0]  track_count,

    output reg         res_valid,
    input  wire        res_ready,
    output reg  [15:0] res_frame,
    output reg  [7:0]  res_cell,
    output reg  [3:0]  res_status,
    output reg  [19:0] res_x,
    output reg  [19:0] res_y,
    output reg  [15:0] res_residual,
    output reg  [3:0]  res_iterations,

    output wire        pf_rq_valid,
    input  wire        pf_rq_ready,
    output wire        pf_rq_template,
    output wire [15:0] pf_rq_frame,
    output wire [1:0]  pf_rq_level,
    output wire [8:0]  pf_rq_row,
    output wire [7:0]  pf_rq_word,
    output wire [2:0]  pf_rq_count,
    input  wire        pf_rs_valid,
    input  wire [31:0] pf_rs_data,
    input  wire        pf_rs_last,
    input  wire [1:0]  pf_rs_error,

    output wire        rf_rq_valid,
    input  wire        rf_rq_ready,
    output wire        rf_rq_template,
    output wire [15:0] rf_rq_frame,
    output wire [1:0]  rf_rq_level,
    output wire [8:0]  rf_rq_row,
    output wire [7:0]  rf_rq_word,
    output wire [2:0]  rf_rq_count,
    input  wire        rf_rs_valid,
    input  wire [31:0] rf_rs_data,
    input  wire        rf_rs_last,
    input  wire [1:0]  rf_rs_error,

    output wire        setup_start,
    output reg         setup_restart,
    output reg  signed [34:0] acc0,
    output reg  signed [34:0] acc1,
    output reg  signed [34:0] acc2,
    output reg  [31:0] level_trace,
    input  wire        setup_done,
    input  wire        singular,
    output reg  signed [34:0] gated_x,
    output reg  signed [34:0] gated_y,

    output wire        solve_request,
    input  wire        solve_grant,
    output reg  [19:0] q_x,
    output reg  [19:0] q_y,
    output reg  signed [13:0] qk_x,
    output reg  signed [13:0] qk_y,
    output reg  signed [9:0]  eps_high,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire signed [22:0] fast_x,
    input  wire signed [22:0] fast_y,
    input  wire [20:0] fast_qx,
    input  wire [20:0] fast_qy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [19:0] next_qx,
    input  wire [19:0] next_qy,
    input  wire signed [13:0] next_wx,
    input  wire signed [13:0] next_wy,
    input  wire        next_conv,
    input  wire        inexact
);

    // ------------------------------------------------------------------------
    // Level geometry
    // ------------------------------------------------------------------------

    function [9:0] level_width;
        input [1:0] level;
        level_width = (level == 2'd0) ? 10'd640 : (level == 2'd1) ? 10'd320 : 10'd160;
    endfunction

    function [9:0] level_height;
        input [1:0] level;
        level_height = (level == 2'd0) ? 10'd480 : (level == 2'd1) ? 10'd240 : 10'd120;
    endfunction

    function [19:0] level_shift;
        input [19:0] position;
        input [1:0]  level;
        level_shift = $signed(position) >>> level;
    endfunction

    // (u >> 8) > size - 10 with u = P >> level holds exactly when
    // P >= (size - 9) << (8 + level), so P is compared without its shift.
    function [19:0] template_limit;
        input [9:0] size;
        input [1:0] level;
        template_limit = {2'b00, size - 10'd9, 8'd0} << level;
    endfunction

    // Origin clamp(value - offset, 0, high) in two steps. The first
    // registers value - offset and the flag value > high + offset, which
    // compares against a level constant beside the subtraction. The second
    // picks 0, high or the difference.
    /* verilator lint_off UNUSEDSIGNAL */
    function [9:0] origin_clamp;
        input signed [12:0] difference;
        input               over;
        input [9:0]         high;
        begin
            if (difference[12])
                origin_clamp = 10'd0;
            else if (over)
                origin_clamp = high;
            else
                origin_clamp = difference[9:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [3:0] error_status;
        input [1:0] code;
        case (code)
            2'd1:    error_status = 4'd6;
            2'd2:    error_status = 4'd5;
            default: error_status = 4'd7;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Track slots
    // ------------------------------------------------------------------------

    reg [1:0]  slot_valid;
    reg [1:0]  pf_fresh;
    reg [1:0]  pf_done;
    reg [1:0]  pf_err0, pf_err1;
    reg [15:0] slot_frame [0:1];
    reg [7:0]  slot_cell [0:1];
    reg [19:0] slot_px [0:1];
    reg [19:0] slot_py [0:1];
    reg [19:0] slot_qx [0:1];
    reg [19:0] slot_qy [0:1];
    reg [3:0]  slot_cap [0:1];
    reg [7:0]  slot_eps [0:1];
    reg [31:0] slot_trace [0:1];
    reg [7:0]  slot_reject [0:1];

    reg        accept_ptr;
    reg        current;
    reg        pf_ptr;

    reg [3:0]  pf_state;
    localparam PF_IDLE = 4'd0, PF_CALC = 4'd1, PF_SEG = 4'd2, PF_WAIT = 4'd3,
               PF_ORIGIN = 4'd4, PF_SIZE = 4'd5, PF_OFFSET = 4'd6;

    // A track is captured without an enable and written into its slot one
    // cycle later, so the handshake does not fan out to every slot register.
    reg        in_valid;
    reg [15:0] in_frame;
    reg [7:0]  in_cell;
    reg [19:0] in_px, in_py, in_qx, in_qy;
    reg [3:0]  in_cap;
    reg [7:0]  in_eps;
    reg [31:0] in_trace;
    reg [7:0]  in_reject;

    // Ready is registered. A lane that is free now stays free in the next
    // cycle unless it takes a track, so the flop lags by a cycle at worst.
    assign ready_next  = ~in_valid & ~slot_valid[accept_ptr] & ~pf_fresh[accept_ptr] &
                         ~((pf_state != PF_IDLE) & (pf_ptr == accept_ptr)) &
                         ~(trk_valid & trk_ready);
    assign track_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, in_valid};

    wire       accept = in_valid;

    always @(posedge clk) begin
        in_frame <= trk_frame;
        in_cell  <= trk_cell;
        in_px    <= trk_prev_x;
        in_py    <= trk_prev_y;
        in_qx    <= trk_pred_x;
        in_qy    <= trk_pred_y;
        in_cap   <= trk_cap;
        in_eps   <= trk_epsilon;
        in_trace <= trk_min_trace;
        in_reject <= trk_reject;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            trk_ready <= 1'b0;
        end else begin
            in_valid  <= trk_valid & trk_ready;
            trk_ready <= ready_next;
        end
    end
    wire       release_slot;

    // ------------------------------------------------------------------------
    // Prefetch sequencer: T2, T1, T0, then the level-2 search patch
    // ------------------------------------------------------------------------

    reg  [1:0]  pf_seg;
    reg         pf_seg_template;
    reg  [1:0]  pf_seg_level;
    reg  [8:0]  pf_seg_row;
    reg  [4:0]  pf_seg_rows;
    reg  [7:0]  pf_seg_word;
    reg  [2:0]  pf_seg_count;
    reg  [9:0]  pf_seg_base;

    wire        pf_seg_ready;
    wire        pf_seg_done;
    wire [1:0]  pf_seg_error;
    wire        pf_busy;

    wire [1:0]  pf_level_calc = (pf_seg == 2'd3) ? 2'd2 : (2'd2 - pf_seg);
    wire [9:0]  pf_off   = (pf_seg == 2'd3) ? 10'd12 : 10'd8;
    wire [9:0]  pf_span  = (pf_seg == 2'd3) ? 10'd25 : 10'd18;

    /* verilator lint_off UNUSEDSIGNAL */
    reg  [19:0] pf_pos_x, pf_pos_y;
    reg  [9:0]  pf_org_x, pf_org_y;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [12:0] pf_rel_x, pf_rel_y;
    reg         pf_over_x, pf_over_y;
    reg  [9:0]  pf_off_r, pf_high_x, pf_high_y, pf_limit_x, pf_limit_y;
    reg  [7:0]  pf_words;
    wire [7:0]  pf_left  = pf_words - pf_org_x[9:2];
    wire [9:0]  slot_base = pf_ptr ? 10'd320 : 10'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pf_state <= PF_IDLE;
            pf_ptr   <= 1'b0;
            pf_seg   <= 2'd0;
            pf_fresh <= 2'b00;
            pf_done  <= 2'b00;
            pf_err0  <= 2'd0;
            pf_err1  <= 2'd0;
        end else begin
            if (accept) begin
                pf_fresh[accept_ptr] <= 1'b1;
                pf_done[accept_ptr]  <= 1'b0;
                if (accept_ptr)
                    pf_err1 <= 2'd0;
                else
                    pf_err0 <= 2'd0;
            end

            case (pf_state)
                PF_IDLE: begin
                    if (pf_fresh[pf_ptr]) begin
                        pf_fresh[pf_ptr] <= 1'b0;
                        pf_seg           <= 2'd0;
                        pf_state         <= PF_CALC;
                    end
                end
                PF_CALC:   pf_state <= PF_OFFSET;
                PF_OFFSET: pf_state <= PF_ORIGIN;
                PF_ORIGIN: pf_state <= PF_SIZE;
                PF_SIZE:   pf_state <= PF_SEG;
                PF_SEG: begin
                    if (pf_seg_ready)
                        pf_state <= PF_WAIT;
                end
                PF_WAIT: begin
                    if (~pf_busy) begin
                        if (pf_seg_error != 2'd0) begin
                            if (pf_ptr)
                                pf_err1 <= pf_seg_error;
                            else
                                pf_err0 <= pf_seg_error;
                            pf_ptr   <= ~pf_ptr;
                            pf_state <= PF_IDLE;
                        end else if (pf_seg_done & (pf_seg == 2'd3)) begin
                            pf_done[pf_ptr] <= 1'b1;
                            pf_ptr          <= ~pf_ptr;
                            pf_state        <= PF_IDLE;
                        end else if (pf_seg_done) begin
                            pf_seg   <= pf_seg + 2'd1;
                            pf_state <= PF_CALC;
                        end
                    end
                end
                default: pf_state <= PF_IDLE;
            endcase
        end
    end

    // segment geometry
    always @(posedge clk) begin
        case (pf_state)
            PF_CALC: begin
                pf_pos_x  <= level_shift(pf_seg == 2'd3 ? slot_qx[pf_ptr] : slot_px[pf_ptr], pf_level_calc);
                pf_pos_y  <= level_shift(pf_seg == 2'd3 ? slot_qy[pf_ptr] : slot_py[pf_ptr], pf_level_calc);
                pf_off_r   <= pf_off;
                pf_high_x  <= level_width(pf_level_calc) - pf_span;
                pf_high_y  <= level_height(pf_level_calc) - pf_span;
                pf_limit_x <= level_width(pf_level_calc) - pf_span + pf_off;
                pf_limit_y <= level_height(pf_level_calc) - pf_span + pf_off;
                pf_words  <= (pf_level_calc == 2'd0) ? 8'd160 : (pf_level_calc == 2'd1) ? 8'd80 : 8'd40;
            end
            PF_OFFSET: begin
                pf_rel_x  <= $signed({pf_pos_x[19], pf_pos_x[19:8]}) - $signed({3'b000, pf_off_r});
                pf_rel_y  <= $signed({pf_pos_y[19], pf_pos_y[19:8]}) - $signed({3'b000, pf_off_r});
                pf_over_x <= $signed({pf_pos_x[19], pf_pos_x[19:8]}) > $signed({3'b000, pf_limit_x});
                pf_over_y <= $signed({pf_pos_y[19], pf_pos_y[19:8]}) > $signed({3'b000, pf_limit_y});
            end
            PF_ORIGIN: begin
                pf_org_x <= origin_clamp(pf_rel_x, pf_over_x, pf_high_x);
                pf_org_y <= origin_clamp(pf_rel_y, pf_over_y, pf_high_y);
            end
            PF_SIZE: begin
                pf_seg_template <= (pf_seg != 2'd3);
                pf_seg_level    <= pf_level_calc;
                pf_seg_row      <= pf_org_y[8:0];
                pf_seg_rows     <= pf_span[4:0];
                pf_seg_word     <= pf_org_x[9:2];
                pf_seg_count    <= (pf_seg == 2'd3) ? 3'd7 :
                                   (pf_left < 8'd6) ? pf_left[2:0] : 3'd6;
                pf_seg_base     <= slot_base + {2'b00, pf_seg, 6'd0} + {5'd0, pf_seg, 3'd0};
            end
            default: ;
        endcase
    end

    wire        pf_wr_valid;
    wire        pf_wr_take;
    wire [9:0]  pf_wr_addr;
    wire        pf_wr_parity;
    wire [31:0] pf_wr_data;

    lk_fetch prefetch (
        .clk          (clk),
        .rst_n        (rst_n),
        .seg_valid    (pf_state == PF_SEG),
        .seg_ready    (pf_seg_ready),
        .seg_template (pf_seg_template),
        .seg_frame    (slot_frame[pf_ptr]),
        .seg_level    (pf_seg_level),
        .seg_row      (pf_seg_row),
        .seg_rows     (pf_seg_rows),
        .seg_word     (pf_seg_word),
        .seg_count    (pf_seg_count),
        .seg_base     (pf_seg_base),
        .cancel       (1'b0),
        .seg_done     (pf_seg_done),
        .seg_error    (pf_seg_error),
        .busy         (pf_busy),
        .rq_valid     (pf_rq_valid),
        .rq_ready     (pf_rq_ready),
        .rq_template  (pf_rq_template),
        .rq_frame     (pf_rq_frame),
        .rq_level     (pf_rq_level),
        .rq_row       (pf_rq_row),
        .rq_word      (pf_rq_word),
        .rq_count     (pf_rq_count),
        .rs_valid     (pf_rs_valid),
        .rs_data      (pf_rs_data),
        .rs_last      (pf_rs_last),
        .rs_error     (pf_rs_error),
        .wr_valid     (pf_wr_valid),
        .wr_take      (pf_wr_take),
        .wr_addr      (pf_wr_addr),
        .wr_parity    (pf_wr_parity),
        .wr_data      (pf_wr_data)
    );

    // ------------------------------------------------------------------------
    // Refine port: late search patches of levels 1 and 0
    // ------------------------------------------------------------------------

    reg        rf_request;
    reg        rf_started;
    reg        rf_cancel_hold;
    reg [1:0]  rf_level;
    reg [8:0]  rf_row;
    reg [7:0]  rf_word;

    wire       rf_seg_ready;
    wire       rf_seg_done;
    wire [1:0] rf_seg_error;
    wire       rf_busy;
    wire       rf_cancel;

    wire        rf_wr_valid;
    wire        rf_wr_take;
    wire [9:0]  rf_wr_addr;
    wire        rf_wr_parity;
    wire [31:0] rf_wr_data;

    lk_fetch refine (
        .clk          (clk),
        .rst_n        (rst_n),
        .seg_valid    (rf_request),
        .seg_ready    (rf_seg_ready),
        .seg_template (1'b0),
        .seg_frame    (slot_frame[current]),
        .seg_level    (rf_level),
        .seg_row      (rf_row),
        .seg_rows     (5'd25),
        .seg_word     (rf_word),
        .seg_count    (3'd7),
        .seg_base     (10'd640),
        .cancel       (rf_cancel),
        .seg_done     (rf_seg_done),
        .seg_error    (rf_seg_error),
        .busy         (rf_busy),
        .rq_valid     (rf_rq_valid),
        .rq_ready     (rf_rq_ready),
        .rq_template  (rf_rq_template),
        .rq_frame     (rf_rq_frame),
        .rq_level     (rf_rq_level),
        .rq_row       (rf_rq_row),
        .rq_word      (rf_rq_word),
        .rq_count     (rf_rq_count),
        .rs_valid     (rf_rs_valid),
        .rs_data      (rf_rs_data),
        .rs_last      (rf_rs_last),
        .rs_error     (rf_rs_error),
        .wr_valid     (rf_wr_valid),
        .wr_take      (rf_wr_take),
        .wr_addr      (rf_wr_addr),
        .wr_parity    (rf_wr_parity),
        .wr_data      (rf_wr_data)
    );

    // bank write arbiter
    reg  wr_turn;
    wire wr_pick_rf = rf_wr_valid & (~pf_wr_valid | wr_turn);

    assign pf_wr_take = pf_wr_valid & ~wr_pick_rf;
    assign rf_wr_take = wr_pick_rf;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_turn <= 1'b0;
        else if (pf_wr_valid & rf_wr_valid)
            wr_turn <= ~wr_turn;
    end

    wire        bank_wr_en     = pf_wr_valid | rf_wr_valid;
    wire        bank_wr_parity = wr_pick_rf ? rf_wr_parity : pf_wr_parity;
    wire [9:0]  bank_wr_addr   = wr_pick_rf ? rf_wr_addr : pf_wr_addr;
    wire [31:0] bank_wr_data   = wr_pick_rf ? rf_wr_data : pf_wr_data;

    // ------------------------------------------------------------------------
    // Sample pipeline
    // ------------------------------------------------------------------------

    wire               keep_now;
    wire               kill_now;

    reg               pass_start;
    reg               pass_iter;
    reg signed [13:0] pass_x, pass_y;
    reg signed [13:0] pass_hx, pass_hy;
    reg [6:0]         pass_line;
    reg [7:0]         pass_fx, pass_fy;

    wire        ending;
    wire        issuing;
    wire        ahead_iter;
    wire [7:0]  early_index;
    wire        smp_valid, smp_iter, smp_first, smp_last, smp_entry;
    wire [7:0]  smp_index;
    wire [11:0] smp_value;

    lk_sample sampler (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (pass_start | keep_now),
        .kill         (kill_now),
        .start_iter   (pass_iter | keep_now),
        .start_x      (keep_now ? fast_x[22:9] : pass_x),
        .start_y      (keep_now ? fast_y[22:9] : pass_y),
        .high_x       (pass_hx),
        .high_y       (pass_hy),
        .start_line   (pass_line),
        .start_fx     (keep_now ? fast_qx[8:1] : pass_fx),
        .start_fy     (keep_now ? fast_qy[8:1] : pass_fy),
        .ending       (ending),
        .issuing      (issuing),
        .wr_en        (bank_wr_en),
        .wr_parity    (bank_wr_parity),
        .wr_addr      (bank_wr_addr),
        .wr_data      (bank_wr_data),
        .ahead_iter   (ahead_iter),
        .early_index  (early_index),
        .sample_valid (smp_valid),
        .sample_iter  (smp_iter),
        .sample_first (smp_first),
        .sample_last  (smp_last),
        .sample_entry (smp_entry),
        .sample_index (smp_index),
        .sample_value (smp_value)
    );

    // ------------------------------------------------------------------------
    // Template store and gradients
    // ------------------------------------------------------------------------

    // T(i, j), gx(i, j), gy(i, j) for i, j in 1 .. 15, raster order
    (* no_rw_check *) reg [37:0] store [0:255];
    reg [37:0] store_q;
    reg [37:0] store_r;

    // Template history as two 16-deep delay lines. With sample n at the
    // gradient stage, hist16, hist17 and hist18 hold T(n-16) .. T(n-18) and
    // hist34 holds T(n-34). Each line is read one entry ahead into a
    // register. Stale entries of an earlier pass are never used, because
    // the first gradient entry is sample 35.
    reg  [11:0] delay_a [0:15];
    reg  [11:0] delay_b [0:15];
    reg  [3:0]  delay_ptr;
    reg  [11:0] hist16, hist17, hist18, hist34;
    reg  signed [12:0] grad_x;
    wire [3:0]  delay_next = delay_ptr + 4'd1;
    wire        tmpl_push  = smp_valid & ~smp_iter;

    always @(posedge clk) begin
        if (tmpl_push) begin
            delay_a[delay_ptr] <= smp_value;
            delay_b[delay_ptr] <= hist18;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delay_ptr <= 4'd0;
        else if (tmpl_push)
            delay_ptr <= delay_next;
    end

    always @(posedge clk) begin
        if (tmpl_push) begin
            grad_x <= $signed({1'b0, delay_a[delay_next]}) - $signed({1'b0, hist17});
            hist16 <= delay_a[delay_next];
            hist17 <= hist16;
            hist18 <= hist17;
            hist34 <= delay_b[delay_next];
        end
    end

    wire signed [12:0] grad_y = $signed({1'b0, smp_value}) - $signed({1'b0, hist34});
    wire               tmpl_entry = smp_valid & ~smp_iter & smp_entry;

    always @(posedge clk) begin
        if (tmpl_entry)
            store[smp_index] <= {hist17, grad_x, grad_y};
        store_q <= store[early_index];
        store_r <= store_q;
    end


    wire [11:0]        st_t  = store_r[37:26];
    wire signed [12:0] st_gx = store_r[25:13];
    wire signed [12:0] st_gy = store_r[12:0];
    wire signed [12:0] diff  = $signed({1'b0, st_t}) - $signed({1'b0, smp_value});

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    // template and search products
    reg  signed [17:0] xx_a, xx_b, yy_a, yy_b;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] prod_xx, prod_yy, prod_xy;
    /* verilator lint_on UNUSEDSIGNAL */
    reg                select_iter;

    always @(posedge clk) begin
        select_iter <= ahead_iter;
    end

    always @(*) begin
        xx_a = select_iter ? {{5{diff[12]}}, diff}  : {{5{grad_x[12]}}, grad_x};
        xx_b = select_iter ? {{5{st_gx[12]}}, st_gx} : {{5{grad_x[12]}}, grad_x};
        yy_a = select_iter ? {{5{diff[12]}}, diff}  : {{5{grad_y[12]}}, grad_y};
        yy_b = select_iter ? {{5{st_gy[12]}}, st_gy} : {{5{grad_y[12]}}, grad_y};
    end

    lk_mult mult_xx (.clk(clk), .a(xx_a), .b(xx_b), .p(prod_xx));
    lk_mult mult_yy (.clk(clk), .a(yy_a), .b(yy_b), .p(prod_yy));
    lk_mult mult_xy (.clk(clk), .a({{5{grad_x[12]}}, grad_x}), .b({{5{grad_y[12]}}, grad_y}),
                     .p(prod_xy));

    // sample tags of the product and accumulate stages
    reg        t8_valid, t8_iter, t8_first, t8_last, t8_entry;
    reg        t9_valid, t9_iter, t9_first, t9_last, t9_entry;
    reg [12:0] abs_d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t8_valid <= 1'b0;
            t9_valid <= 1'b0;
        end else begin
            t8_valid <= smp_valid;
            t9_valid <= t8_valid;
        end
    end

    always @(posedge clk) begin
        {t8_iter, t8_first, t8_last, t8_entry} <= {smp_iter, smp_first, smp_last, smp_entry};
        {t9_iter, t9_first, t9_last, t9_entry} <= {t8_iter, t8_first, t8_last, t8_entry};
        abs_d <= diff[12] ? -diff : diff;
    end

    // accumulators
    reg [19:0]        acc_abs;

    // The first sample of a pass loads the sums, which never rely on reset.
    // accumulate gives the value of a sum after this cycle.
    function signed [34:0] accumulate;
        input signed [34:0] sum;
        input signed [34:0] product;
        begin
            if (t9_valid & t9_first)
                accumulate = t9_entry ? product : 35'sd0;
            else if (t9_valid & t9_entry)
                accumulate = sum + product;
            else
                accumulate = sum;
        end
    endfunction

    wire signed [34:0] acc0_next = accumulate(acc0, prod_xx[34:0]);
    wire signed [34:0] acc1_next = accumulate(acc1, prod_yy[34:0]);

    always @(posedge clk) begin
        if (t9_valid & t9_first) begin
            acc0 <= t9_entry ? prod_xx[34:0] : 35'sd0;
            acc1 <= t9_entry ? prod_yy[34:0] : 35'sd0;
            acc2 <= t9_entry ? prod_xy[34:0] : 35'sd0;
        end else if (t9_valid & t9_entry) begin
            acc0 <= acc0 + prod_xx[34:0];
            acc1 <= acc1 + prod_yy[34:0];
            acc2 <= acc2 + prod_xy[34:0];
        end
        if (t8_valid & t8_iter)
            acc_abs <= (t8_first ? 20'd0 : acc_abs) + {7'd0, abs_d};
    end

    // ------------------------------------------------------------------------
    // Template texture and rejection limit
    // ------------------------------------------------------------------------

    // Every template pass sums |gx| + |gy| over its entries, so the texture
    // of level 0 is the one in place when a track can be rejected. Each |g|
    // is taken as (g ^ s) + s with s its sign, and both s go in as carries.
    reg  [11:0] tex_x, tex_y;
    reg         tex_sign_x, tex_sign_y;
    reg  [12:0] tex_pair;
    reg         tex_carry;
    reg  [20:0] texture;

    always @(posedge clk) begin
        tex_x      <= grad_x[11:0] ^ {12{grad_x[12]}};
        tex_y      <= grad_y[11:0] ^ {12{grad_y[12]}};
        tex_sign_x <= grad_x[12];
        tex_sign_y <= grad_y[12];
        tex_pair   <= {1'b0, tex_x} + {1'b0, tex_y} + {12'd0, tex_sign_x};
        tex_carry  <= tex_sign_y;
        if (t9_valid & ~t9_iter)
            texture <= (t9_first ? 21'd0 : texture) + ({21{t9_entry}} & {8'd0, tex_pair}) +
                       {20'd0, t9_entry & tex_carry};
    end

    // LK_REJECT x A by shift and add from the top bit of LK_REJECT, in the
    // eight cycles after the end of a template pass
    reg  [7:0]  track_reject;
    reg  [28:0] limit;
    reg  [3:0]  limit_steps;
    wire [2:0]  limit_bit = limit_steps[2:0] - 3'd1;
    wire        tmpl_done = t9_valid & t9_last & ~t9_iter;

    always @(posedge clk) begin
        if (tmpl_done)
            limit <= 29'd0;
        else if (limit_steps != 4'd0)
            limit <= {limit[27:0], 1'b0} + (track_reject[limit_bit] ? {8'd0, texture} : 29'd0);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            limit_steps <= 4'd0;
        else if (tmpl_done)
            limit_steps <= 4'd8;
        else if (limit_steps != 4'd0)
            limit_steps <= limit_steps - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Level setup and solve requests
    // ------------------------------------------------------------------------

    wire iter_done = t9_valid & t9_last & t9_iter;

    assign setup_start = tmpl_done;

    // The solve waits for its grant, and for the level setup in case the
    // other lane held the setup.
    reg  solve_waiting;
    reg  [10:1] phase;
    wire solve_ready = phase[10];

    assign solve_request = (iter_done | solve_waiting) & setup_done;

    // The sums are zero outside solve stage 1, so the solve takes the two
    // lanes by an OR and needs no lane select of its own. They are loaded
    // from the next accumulator value with the grant, to keep the gate and
    // its fan-out off the solve's first stage.
    always @(posedge clk) begin
        gated_x <= solve_grant ? acc0_next : 35'sd0;
        gated_y <= solve_grant ? acc1_next : 35'sd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_waiting <= 1'b0;
            phase         <= 10'd0;
        end else begin
            solve_waiting <= (iter_done | solve_waiting) & ~solve_grant;
            phase         <= {phase[9:1], solve_grant};
        end
    end

    // ------------------------------------------------------------------------
    // Level control
    // ------------------------------------------------------------------------

    localparam L_IDLE = 4'd0, L_PREFETCH = 4'd1, L_PREP1 = 4'd2, L_PREP2 = 4'd3,
               L_TEMPLATE = 4'd4, L_SEARCH = 4'd5, L_ITERATE = 4'd6,
               L_SOLVE = 4'd7, L_FINAL1 = 4'd8, L_FINAL2 = 4'd9, L_END = 4'd10,
               L_FINAL0 = 4'd11;

    reg [3:0]  state;
    reg [3:0]  track_cap;
    reg [1:0]  level;
    reg        at_level0;
    reg        final_descend;
    reg [3:0]  iteration;
    reg        iterated;
    reg        outside;
    reg        converged;
    reg [3:0]  end_status;
    reg        in_end;
    reg        end_at_pred;
    reg [19:0] residual_sum;
    reg [3:0]  level0_iterations;

    // template pass geometry
    reg [19:0]        u_x, u_y;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [9:0]         t_org_x, t_org_y;
    reg signed [12:0] t_rel_x, t_rel_y, s_rel_x, s_rel_y;
    reg               t_over_x, t_over_y, s_over_x, s_over_y;
    /* verilator lint_on UNUSEDSIGNAL */

    // search geometry
    reg [9:0]         s_org_x, s_org_y;
    reg signed [13:0] s_high_x, s_high_y;
    reg [1:0]         s_sub_x;

    // window of the estimate under test (first sample position)
    reg signed [13:0] win_x, win_y;
    reg               win_ok;

    wire [10:0] window_org_x = {1'b0, s_org_x[9:2], 2'b00} + 11'd7;
    wire [10:0] window_org_y = {1'b0, s_org_y} + 11'd7;
    wire [9:0]  cur_w = level_width(level);
    wire [9:0]  cur_h = level_height(level);
    // P of the current slot, registered. It is first read in L_PREP1, and
    // the slot and current are unchanged from L_IDLE on.
    reg  [19:0] cur_px, cur_py;

    always @(posedge clk) begin
        cur_px <= slot_px[current];
        cur_py <= slot_py[current];
    end

    wire [19:0] u_next_x = level_shift(cur_px, level);
    wire [19:0] u_next_y = level_shift(cur_py, level);

    wire signed [12:0] q_int_x = {q_x[19], q_x[19:8]};
    wire signed [12:0] q_int_y = {q_y[19], q_y[19:8]};
    wire signed [12:0] u_int_x = {u_x[19], u_x[19:8]};
    wire signed [12:0] u_int_y = {u_y[19], u_y[19:8]};

    // In phase 10 the window under test is the one being loaded. The
    // clamped bounds of the window check reduce to compares of the first
    // sample position, except at a patch that sits on the image edge, where
    // that side always passes.
    wire signed [13:0] win_src_x = solve_ready ? next_wx : win_x;
    wire signed [13:0] win_src_y = solve_ready ? next_wy : win_y;
    reg                edge_left, edge_right, edge_top, edge_bottom;

    wire x_small = (win_src_x[12:4] == 9'd0);
    wire y_small = (win_src_y[12:4] == 9'd0);

    // The check takes two cycles. The window of a new estimate is first
    // needed in L_FINAL2, two cycles after the estimate, and every earlier
    // use sees the window that has been in place since the last update.
    reg [3:0] win_sides;

    always @(posedge clk) begin
        win_sides <= {(~win_src_x[13] & (~x_small | (win_src_x[3:0] >= {2'b00, s_sub_x}))) | edge_left,
                      (win_src_x[13] | (x_small & (win_src_x[3:0] <= {2'b00, s_sub_x} + 4'd9))) | edge_right,
                      ~win_src_y[13] | edge_top,
                      (win_src_y[13] | (y_small & (win_src_y[3:0] <= 4'd9))) | edge_bottom};
        win_ok    <= &win_sides;
    end

    // registered, so the search state of a level is seen one cycle late
    reg search_ready, search_fail, cap_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_ready <= 1'b0;
            search_fail  <= 1'b0;
            cap_zero     <= 1'b0;
        end else begin
            search_ready <= (level == 2'd2) |
                            (rf_started & ~rf_request & ~rf_busy & rf_seg_done);
            search_fail  <= (level != 2'd2) & rf_started & ~rf_request & ~rf_busy &
                            (rf_seg_error != 2'd0);
            cap_zero     <= (track_cap == 4'd0);
        end
    end
    wire [3:0] cur_pf_err = current ? {2'b00, pf_err1} : {2'b00, pf_err0};
    reg        last_iteration;

    always @(posedge clk) begin
        last_iteration <= (iteration + 4'd1 >= track_cap);
    end

    assign release_slot = in_end & ~res_valid & ~rf_rq_valid & (end_at_pred | at_level0);
    assign rf_cancel    = (in_end | rf_cancel_hold) & rf_busy;

    // The result fields follow the track through its end state and are
    // held from the cycle that sets res_valid, so they need only the end
    // flag as enable.
    always @(posedge clk) begin
        if (in_end & ~res_valid) begin
            res_frame      <= slot_frame[current];
            res_cell       <= slot_cell[current];
            res_status     <= end_status;
            res_x          <= end_at_pred ? slot_qx[current] : q_x;
            res_y          <= end_at_pred ? slot_qy[current] : q_y;
            res_residual   <= residual_sum[19:4];
            res_iterations <= level0_iterations;
        end
    end

    // Pass parameters are loaded every cycle, template values while a
    // template pass is being started and the current window otherwise, so
    // the start decision drives only pass_start.
    always @(posedge clk) begin
        if (state == L_TEMPLATE) begin
            pass_iter <= 1'b0;
            pass_x    <= $signed({u_int_x[12], u_int_x}) - 14'sd8 - $signed({4'd0, t_org_x[9:2], 2'b00});
            pass_y    <= $signed({u_int_y[12], u_int_y}) - 14'sd8 - $signed({4'd0, t_org_y});
            pass_hx   <= $signed({4'd0, cur_w - 10'd1}) - $signed({4'd0, t_org_x[9:2], 2'b00});
            pass_hy   <= $signed({4'd0, cur_h - 10'd1}) - $signed({4'd0, t_org_y});
            pass_line <= (current ? 7'd40 : 7'd0) +
                         ((level == 2'd2) ? 7'd0 : (level == 2'd1) ? 7'd9 : 7'd18);
            pass_fx   <= u_x[7:0];
            pass_fy   <= u_y[7:0];
        end else begin
            pass_iter <= 1'b1;
            pass_x    <= solve_ready ? next_wx : win_x;
            pass_y    <= solve_ready ? next_wy : win_y;
            pass_hx   <= s_high_x;
            pass_hy   <= s_high_y;
            pass_line <= (level == 2'd2) ? (current ? 7'd67 : 7'd27) : 7'd80;
            pass_fx   <= solve_ready ? next_qx[7:0] : q_x[7:0];
            pass_fy   <= solve_ready ? next_qy[7:0] : q_y[7:0];
        end
    end

    // The next pass starts in phase 9 before convergence is known, and its
    // first sample is dropped in phase 10 when the level has converged.
    // Both conditions are registered a cycle ahead. singular, win_ok,
    // last_iteration and the state hold from phase 8 to phase 10, because
    // they change only with an update in phase 10 or outside L_SOLVE.
    reg keep_ahead, kill_ahead, update_ahead, fail_ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_ahead   <= 1'b0;
            kill_ahead   <= 1'b0;
            update_ahead <= 1'b0;
            fail_ahead   <= 1'b0;
        end else begin
            keep_ahead   <= phase[8] & ~singular & win_ok & ~last_iteration & (state == L_SOLVE);
            kill_ahead   <= phase[9] & (state == L_SOLVE);
            update_ahead <= phase[9] & ~singular & win_ok & (state == L_SOLVE);
            fail_ahead   <= phase[9] & (singular | ~win_ok) & (state == L_SOLVE);
        end
    end

    assign keep_now = keep_ahead;
    assign kill_now = kill_ahead & (next_conv | inexact);


    // 64 R > LK_REJECT x A, without the six zero bits of 64 R. R is final from
    // L_FINAL1 on, so the flag is in place for the outcome in L_FINAL2.
    reg rejected;

    always @(posedge clk) begin
        rejected <= (track_reject != 8'd0) & ({3'd0, residual_sum} > limit[28:6]);
    end

    task finish;
        begin
            in_end <= 1'b1;
            state  <= L_END;
        end
    endtask

    // In L_FINAL2 the window flag of the last estimate is that of
    // win_sides one cycle earlier, and the level is unchanged.
    always @(posedge clk) begin
        final_descend <= (&win_sides) & ~at_level0;
    end

    // estimate
    always @(posedge clk) begin
        if (state == L_PREFETCH) begin
            q_x <= level_shift(slot_qx[current], 2'd2);
            q_y <= level_shift(slot_qy[current], 2'd2);
        end else if (update_ahead) begin
            q_x <= next_qx;
            q_y <= next_qy;
        end else if (((state == L_FINAL2) & final_descend) | (in_end & ~end_at_pred & ~at_level0)) begin
            q_x <= {q_x[18:0], 1'b0};
            q_y <= {q_y[18:0], 1'b0};
        end
    end

    // The outcome is loaded in every cycle before the end state from the
    // branch that can end the track in the current state, so its registers
    // need no copy of the end conditions as enable.
    always @(posedge clk) begin
        if (~in_end) begin
            case (state)
                L_PREFETCH: begin
                    end_status  <= error_status(cur_pf_err[1:0]);
                    end_at_pred <= 1'b1;
                end
                L_SEARCH: begin
                    end_status  <= (setup_done & singular) ? 4'd4 : error_status(rf_seg_error);
                    end_at_pred <= setup_done & singular & ~iterated;
                end
                L_SOLVE: begin
                    end_status  <= singular ? 4'd4 : 4'd3;
                    end_at_pred <= singular & ~iterated;
                end
                default: begin
                    end_status  <= (~win_ok | outside) ? 4'd3 : rejected ? 4'd9 :
                                   converged ? 4'd1 : 4'd2;
                    end_at_pred <= 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= L_IDLE;
            level          <= 2'd2;
            at_level0      <= 1'b0;
            iteration      <= 4'd0;
            iterated       <= 1'b0;
            outside        <= 1'b0;
            converged      <= 1'b0;
            in_end         <= 1'b0;
            pass_start     <= 1'b0;
            rf_request     <= 1'b0;
            rf_started     <= 1'b0;
            rf_cancel_hold <= 1'b0;
            setup_restart  <= 1'b0;
            res_valid      <= 1'b0;
        end else begin
            pass_start    <= 1'b0;
            setup_restart <= 1'b0;

            if (res_valid & res_ready)
                res_valid <= 1'b0;

            // refine port handshake and cancel
            if (rf_request & rf_seg_ready) begin
                rf_request <= 1'b0;
                rf_started <= 1'b1;
            end
            if (rf_cancel_hold & ~rf_busy)
                rf_cancel_hold <= 1'b0;

            case (state)
                L_IDLE: begin
                    if (slot_valid[current])
                        state <= L_PREFETCH;
                end

                L_PREFETCH: begin
                    level     <= 2'd2;
                    at_level0 <= 1'b0;
                    iteration <= 4'd0;
                    iterated  <= 1'b0;
                    converged <= 1'b0;
                    if (pf_done[current])
                        state <= L_PREP1;
                    else if (cur_pf_err != 4'd0)
                        finish;
                end

                L_PREP1: state <= L_PREP2;

                L_PREP2: begin
                    if (level != 2'd2)
                        rf_started <= 1'b0;
                    state <= L_TEMPLATE;
                end

                L_TEMPLATE: begin
                    if (~issuing & ~pass_start) begin
                        if (level != 2'd2)
                            rf_request <= 1'b1;
                        pass_start    <= 1'b1;
                        setup_restart <= 1'b1;
                        state      <= L_SEARCH;
                    end
                end

                L_SEARCH: begin
                    // template pass running or finished
                    if (setup_done & (singular | search_fail) & ~issuing & ~pass_start) begin
                        finish;
                    end else if (search_fail & ~issuing & ~pass_start) begin
                        // failed search fetch, waiting for the setup
                    end else if (search_ready & (ending | ~issuing) & ~pass_start &
                                 (~cap_zero | (~issuing & setup_done))) begin
                        if (cap_zero) begin
                            state <= L_FINAL0;
                        end else begin
                            pass_start <= 1'b1;
                            state <= L_ITERATE;
                        end
                    end
                end

                L_ITERATE: begin
                    if (~issuing & ~pass_start)
                        state <= L_SOLVE;
                end

                L_SOLVE: begin
                    if (fail_ahead) begin
                        finish;
                    end else if (update_ahead) begin
                        iteration <= iteration + 4'd1;
                        iterated  <= 1'b1;
                        converged <= next_conv;
                        if (next_conv | last_iteration) begin
                            state <= L_FINAL1;
                        end else begin
                            pass_start <= inexact;
                            state      <= L_ITERATE;
                        end
                    end
                end

                L_FINAL0: state <= L_FINAL1;
                L_FINAL1: begin
                    outside <= q_x[19] | (q_x[19:8] > 12'd639) | q_y[19] | (q_y[19:8] > 12'd479);
                    state   <= L_FINAL2;
                end

                L_FINAL2: begin
                    if (~final_descend) begin
                        finish;
                    end else begin
                        level     <= level - 2'd1;
                        at_level0 <= (level == 2'd1);
                        iteration <= 4'd0;
                        converged <= 1'b0;
                        state     <= L_PREP1;
                    end
                end

                L_END: begin
                    // The refine port is cancelled from the end of the track,
                    // and a request it already presents must be taken before
                    // the result goes out, because rq_valid cannot be dropped.
                    if (~end_at_pred & ~at_level0) begin
                        // estimate brought to level 0 one level per cycle
                        level     <= level - 2'd1;
                        at_level0 <= (level == 2'd1);
                    end else if (~res_valid & ~rf_rq_valid) begin
                        res_valid      <= 1'b1;
                        rf_request     <= 1'b0;
                        rf_started     <= 1'b0;
                        rf_cancel_hold <= 1'b1;
                        in_end         <= 1'b0;
                        state          <= L_IDLE;
                    end
                end

                default: state <= L_IDLE;
            endcase
        end
    end

    // track and level data
    always @(posedge clk) begin
        // per-iteration window constant, kept one cycle behind q
        qk_x <= $signed({{2{q_x[19]}}, q_x[19:8]}) - $signed({3'b000, window_org_x});
        qk_y <= $signed({{2{q_y[19]}}, q_y[19:8]}) - $signed({3'b000, window_org_y});

        case (state)
            L_PREFETCH: begin
                residual_sum      <= 20'd0;
                level0_iterations <= 4'd0;
                eps_high          <= $signed({1'b0, slot_eps[current], 1'b0});
                level_trace       <= slot_trace[current];
                track_cap         <= slot_cap[current];
                track_reject      <= slot_reject[current];
            end

            // Each origin is offset in L_PREP1 and clamped in L_PREP2, and the
            // search geometry that follows from it is loaded in L_TEMPLATE,
            // which the refine request waits for.
            L_PREP1: begin
                u_x      <= u_next_x;
                u_y      <= u_next_y;
                t_rel_x  <= $signed({u_next_x[19], u_next_x[19:8]}) - 13'sd8;
                t_rel_y  <= $signed({u_next_y[19], u_next_y[19:8]}) - 13'sd8;
                t_over_x <= $signed(cur_px) >= $signed(template_limit(cur_w, level));
                t_over_y <= $signed(cur_py) >= $signed(template_limit(cur_h, level));
                s_rel_x  <= q_int_x - 13'sd12;
                s_rel_y  <= q_int_y - 13'sd12;
                s_over_x <= q_int_x > $signed({3'b000, cur_w - 10'd13});
                s_over_y <= q_int_y > $signed({3'b000, cur_h - 10'd13});
            end

            L_PREP2: begin
                t_org_x <= origin_clamp(t_rel_x, t_over_x, cur_w - 10'd18);
                t_org_y <= origin_clamp(t_rel_y, t_over_y, cur_h - 10'd18);
                s_org_x <= origin_clamp(s_rel_x, s_over_x, cur_w - 10'd25);
                s_org_y <= origin_clamp(s_rel_y, s_over_y, cur_h - 10'd25);
            end

            L_TEMPLATE: begin
                // search geometry in local patch coordinates
                s_sub_x     <= s_org_x[1:0];
                edge_left   <= (s_org_x == 10'd0);
                edge_right  <= (s_org_x == cur_w - 10'd25);
                edge_top    <= (s_org_y == 10'd0);
                edge_bottom <= (s_org_y == cur_h - 10'd25);
                s_high_x <= $signed({4'd0, cur_w - 10'd1}) - $signed({4'd0, s_org_x[9:2], 2'b00});
                s_high_y <= $signed({4'd0, cur_h - 10'd1}) - $signed({4'd0, s_org_y});
                win_x    <= $signed({q_int_x[12], q_int_x}) - 14'sd7 - $signed({4'd0, s_org_x[9:2], 2'b00});
                win_y    <= $signed({q_int_y[12], q_int_y}) - 14'sd7 - $signed({4'd0, s_org_y});

                if (level != 2'd2) begin
                    rf_level <= level;
                    rf_row   <= s_org_y[8:0];
                    rf_word  <= s_org_x[9:2];
                end
            end

            L_SOLVE: begin
                if (~fail_ahead & update_ahead) begin
                    win_x <= next_wx;
                    win_y <= next_wy;
                    if (at_level0) begin
                        level0_iterations <= iteration + 4'd1;
                        residual_sum      <= acc_abs;
                    end
                end
            end

            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Slot bookkeeping
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 2'b00;
            accept_ptr <= 1'b0;
            current    <= 1'b0;
        end else begin
            if (accept) begin
                slot_valid[accept_ptr] <= 1'b1;
                accept_ptr             <= ~accept_ptr;
            end
            if (release_slot) begin
                slot_valid[current] <= 1'b0;
                current             <= ~current;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            slot_frame[accept_ptr] <= in_frame;
            slot_cell[accept_ptr]  <= in_cell;
            slot_px[accept_ptr]    <= in_px;
            slot_py[accept_ptr]    <= in_py;
            slot_qx[accept_ptr]    <= in_qx;
            slot_qy[accept_ptr]    <= in_qy;
            slot_cap[accept_ptr]   <= in_cap;
            slot_eps[accept_ptr]   <= in_eps;
            slot_trace[accept_ptr] <= in_trace;
            slot_reject[accept_ptr] <= in_reject;
        end
    end

endmodule
