// ============================================================================
// lk_solve.v
// Update solve shared by the two lanes
// ============================================================================

// A lane enters the ten-stage pipeline one cycle after its grant, and every
// stage carries the number of the lane it holds. Two entries must not be two
// cycles apart, because stage 2 of the later one and stage 4 of the earlier
// one would load the same multipliers.

module lk_solve (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [1:0]         request,
    output wire [1:0]         grant,

    // lane 0 in the low half of every bus, lane 1 in the high half
    input  wire [69:0]        sum_x,
    input  wire [69:0]        sum_y,
    input  wire [39:0]        q_x_lanes,
    input  wire [39:0]        q_y_lanes,
    input  wire [45:0]        qk_x_lanes,
    input  wire [45:0]        qk_y_lanes,
    input  wire [19:0]        eps_low_lanes,
    input  wire [19:0]        eps_high_lanes,
    input  wire [33:0]        ta_lanes,
    input  wire [33:0]        tc_lanes,
    input  wire [35:0]        te_lanes,
    input  wire [7:0]         sh_lanes,
    input  wire [33:0]        r0_lanes,
    input  wire [1:0]         r1_two_lanes,
    input  wire [39:0]        r0_neg_lanes,
    input  wire [39:0]        r0_neg2_lanes,
    input  wire [11:0]        fine_shift_lanes,

    output wire signed [22:0] fast_x,
    output wire signed [22:0] fast_y,
    output wire [20:0]        fast_qx,
    output wire [20:0]        fast_qy,
    output reg  [19:0]        next_qx,
    output reg  [19:0]        next_qy,
    output reg  signed [13:0] next_wx,
    output reg  signed [13:0] next_wy,
    output wire               next_conv,
    output reg                inexact
);

    // ------------------------------------------------------------------------
    // Entry and stage tags
    // ------------------------------------------------------------------------

    reg [4:1] busy;
    reg [8:1] owner;

    assign grant[0] = request[0] & ~busy[2];
    assign grant[1] = request[1] & ~request[0] & ~busy[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 4'd0;
            owner <= 8'd0;
        end else begin
            busy  <= {busy[3:1], |grant};
            owner <= {owner[7:1], grant[1]};
        end
    end

    // ------------------------------------------------------------------------
    // Level constants of the lane at each stage
    // ------------------------------------------------------------------------

    reg [16:0]        ta, tc;
    reg signed [17:0] te;
    reg [3:0]         sh;
    reg [16:0]        r0_at4, r0;
    reg               r1_two;
    reg signed [19:0] r0_neg, r0_neg2;
    reg [5:0]         fine_at7;
    reg [2:0]         fine_at8;
    reg [19:0]        q_x, q_y;
    reg signed [22:0] qk_x, qk_y;
    reg signed [9:0]  eps_low, eps_high;

    always @(posedge clk) begin
        sh       <= grant[1] ? sh_lanes[7:4] : sh_lanes[3:0];
        ta       <= owner[1] ? ta_lanes[33:17] : ta_lanes[16:0];
        tc       <= owner[1] ? tc_lanes[33:17] : tc_lanes[16:0];
        te       <= owner[1] ? te_lanes[35:18] : te_lanes[17:0];
        r0_at4   <= owner[3] ? r0_lanes[33:17] : r0_lanes[16:0];
        r0       <= owner[4] ? r0_lanes[33:17] : r0_lanes[16:0];
        r1_two   <= owner[4] ? r1_two_lanes[1] : r1_two_lanes[0];
        r0_neg   <= owner[4] ? r0_neg_lanes[39:20] : r0_neg_lanes[19:0];
        r0_neg2  <= owner[4] ? r0_neg2_lanes[39:20] : r0_neg2_lanes[19:0];
        fine_at7 <= owner[6] ? fine_shift_lanes[11:6] : fine_shift_lanes[5:0];
        fine_at8 <= fine_at7[2:0];
        q_x      <= owner[8] ? q_x_lanes[39:20] : q_x_lanes[19:0];
        q_y      <= owner[8] ? q_y_lanes[39:20] : q_y_lanes[19:0];
        qk_x     <= owner[8] ? qk_x_lanes[45:23] : qk_x_lanes[22:0];
        qk_y     <= owner[8] ? qk_y_lanes[45:23] : qk_y_lanes[22:0];
        eps_low  <= owner[8] ? eps_low_lanes[19:10] : eps_low_lanes[9:0];
        eps_high <= owner[8] ? eps_high_lanes[19:10] : eps_high_lanes[9:0];
    end

    // ------------------------------------------------------------------------
    // Stage 1: scale by sh and detect saturation
    // ------------------------------------------------------------------------

    // only the lane in stage 1 drives its sums
    wire signed [34:0] acc_x = sum_x[34:0] | sum_x[69:35];
    wire signed [34:0] acc_y = sum_y[34:0] | sum_y[69:35];

    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [34:0] bx_shift, by_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    reg               bx_fit, by_fit, bx_neg, by_neg;

    // acc >>> sh fits 18 bits when bits 34 .. 17 + sh all equal the sign
    wire [34:17] bx_flip = acc_x[34:17] ^ {18{acc_x[34]}};
    wire [34:17] by_flip = acc_y[34:17] ^ {18{acc_y[34]}};
    wire [14:0]  sh_mask = 15'h7FFF << sh;

    always @(posedge clk) begin
        bx_shift <= acc_x >>> sh;
        by_shift <= acc_y >>> sh;
        bx_fit   <= (bx_flip[34:32] == 3'd0) & ((bx_flip[31:17] & sh_mask) == 15'd0);
        by_fit   <= (by_flip[34:32] == 3'd0) & ((by_flip[31:17] & sh_mask) == 15'd0);
        bx_neg   <= acc_x[34];
        by_neg   <= acc_y[34];
    end

    wire signed [17:0] bxs = bx_fit ? bx_shift[17:0] : (bx_neg ? -18'sd131072 : 18'sd131071);
    wire signed [17:0] bys = by_fit ? by_shift[17:0] : (by_neg ? -18'sd131072 : 18'sd131071);

    // ------------------------------------------------------------------------
    // Multipliers: stage 2 operands with bxs and bys, stage 4 times r0
    // ------------------------------------------------------------------------

    reg  signed [17:0] g0a, g0b, g1a, g1b, g2a, g2b, g3a, g3b;
    wire signed [35:0] prod0, prod1, prod2, prod3;

    lk_mult mult0 (.clk(clk), .a(g0a), .b(g0b), .p(prod0));
    lk_mult mult1 (.clk(clk), .a(g1a), .b(g1b), .p(prod1));
    lk_mult mult2 (.clk(clk), .a(g2a), .b(g2b), .p(prod2));
    lk_mult mult3 (.clk(clk), .a(g3a), .b(g3b), .p(prod3));

    wire signed [35:0] nx_now = prod0 - prod1;
    wire signed [35:0] ny_now = prod2 - prod3;

    always @(*) begin
        if (busy[4]) begin
            g0a = $signed({1'b0, nx_now[16:0]});
            g1a = $signed({1'b0, nx_now[33:17]});
            g2a = $signed({1'b0, ny_now[16:0]});
            g3a = $signed({1'b0, ny_now[33:17]});
            g0b = $signed({1'b0, r0_at4});
            g1b = $signed({1'b0, r0_at4});
            g2b = $signed({1'b0, r0_at4});
            g3b = $signed({1'b0, r0_at4});
        end else begin
            g0a = $signed({1'b0, tc});
            g1a = te;
            g2a = $signed({1'b0, ta});
            g3a = te;
            g0b = bxs;
            g1b = bys;
            g2b = bys;
            g3b = bxs;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: nx, ny
    // ------------------------------------------------------------------------

    reg signed [35:0] nx, ny;

    always @(posedge clk) begin
        if (busy[4]) begin
            nx <= nx_now;
            ny <= ny_now;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: high part of n * recip that needs no multiplier
    // ------------------------------------------------------------------------

    function signed [19:0] top_term;
        input [1:0]         top;
        input [16:0]        low_recip;
        input signed [19:0] neg1;
        input signed [19:0] neg2;
        case (top)
            2'b01:   top_term = $signed({3'b000, low_recip});
            2'b11:   top_term = neg1;
            2'b10:   top_term = neg2;
            default: top_term = 20'sd0;
        endcase
    endfunction

    reg  signed [39:0] zx, zy;
    wire signed [19:0] top_x = top_term(nx[35:34], r0, r0_neg, r0_neg2);
    wire signed [19:0] top_y = top_term(ny[35:34], r0, r0_neg, r0_neg2);

    always @(posedge clk) begin
        zx <= $signed({{3{top_x[19]}}, top_x, 17'd0}) +
              (r1_two ? $signed({{3{nx[35]}}, nx, 1'b0}) : $signed({{4{nx[35]}}, nx}));
        zy <= $signed({{3{top_y[19]}}, top_y, 17'd0}) +
              (r1_two ? $signed({{3{ny[35]}}, ny, 1'b0}) : $signed({{4{ny[35]}}, ny}));
    end

    // ------------------------------------------------------------------------
    // Stage 6: full product
    // ------------------------------------------------------------------------

    // The three terms are reduced to two in one LUT level ahead of the
    // carry chain, since the products arrive late from the DSP blocks.
    function [79:0] carry_save;
        input [39:0] a;
        input [39:0] b;
        input [39:0] c;
        reg   [38:0] carry;
        begin
            carry      = (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]);
            carry_save = {a ^ b ^ c, carry, 1'b0};
        end
    endfunction

    wire [79:0] x_terms = carry_save({23'd0, prod0[33:17]}, {6'd0, prod1[33:0]}, zx);
    wire [79:0] y_terms = carry_save({23'd0, prod2[33:17]}, {6'd0, prod3[33:0]}, zy);

    reg signed [39:0] px_high, py_high;
    reg [8:0]         px_low, py_low;

    always @(posedge clk) begin
        px_high <= x_terms[79:40] + x_terms[39:0];
        py_high <= y_terms[79:40] + y_terms[39:0];
        px_low  <= prod0[16:8];
        py_low  <= prod2[16:8];
    end

    // ------------------------------------------------------------------------
    // Stage 7: coarse shift by s - 1
    // ------------------------------------------------------------------------

    // Only the 24 low bits of the shifted product reach the result, and
    // the bits above them are reduced to one flag that they all equal the
    // sign. The coarse step is at most 32, because s - 1 is at most 34.
    /* verilator lint_off UNUSEDSIGNAL */
    function [25:0] shift_coarse;
        input [48:0] all;
        input [2:0]  step;
        reg   [48:0] flip;
        begin
            flip = all ^ {49{all[48]}};
            case (step)
                3'd0:    shift_coarse = {all[48], flip[47:24] == 24'd0, all[23:0]};
                3'd1:    shift_coarse = {all[48], flip[47:32] == 16'd0, all[31:8]};
                3'd2:    shift_coarse = {all[48], flip[47:40] == 8'd0,  all[39:16]};
                3'd3:    shift_coarse = {all[48], 1'b1, all[47:24]};
                default: shift_coarse = {all[48], 1'b1, {7{all[48]}}, all[48:32]};
            endcase
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [23:0] px_coarse, py_coarse;
    reg        px_high_ok, py_high_ok, px_sign, py_sign;

    always @(posedge clk) begin
        {px_sign, px_high_ok, px_coarse} <= shift_coarse({px_high, px_low}, fine_at7[5:3]);
        {py_sign, py_high_ok, py_coarse} <= shift_coarse({py_high, py_low}, fine_at7[5:3]);
    end

    // ------------------------------------------------------------------------
    // Stage 8: fine shift and the fit flag
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] shift_fine;
        input [23:0] coarse;
        input        sign;
        input        high_ok;
        input [2:0]  fine;
        reg   [23:0] shifted;
        reg   [7:0]  flip;
        begin
            shifted    = coarse >> fine;
            flip       = coarse[23:16] ^ {8{sign}};
            shift_fine = {high_ok & ((flip & (8'hFF << fine)) == 8'd0), shifted[16:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [16:0] tx2, ty2;
    reg               tx_fit, ty_fit, tx_neg, ty_neg;

    always @(posedge clk) begin
        {tx_fit, tx2} <= shift_fine(px_coarse, px_sign, px_high_ok, fine_at8);
        {ty_fit, ty2} <= shift_fine(py_coarse, py_sign, py_high_ok, fine_at8);
        tx_neg        <= px_sign;
        ty_neg        <= py_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 9: update candidates
    // ------------------------------------------------------------------------

    // t is clamped to -65536 .. 65534, since t = 65535 would round to an
    // eta of 32768, which saturates to 32767
    wire signed [16:0] tx_sat = ~tx_fit ? (tx_neg ? -17'sd65536 : 17'sd65534) :
                                (tx2 == 17'sh0FFFF) ? 17'sd65534 : tx2;
    wire signed [16:0] ty_sat = ~ty_fit ? (ty_neg ? -17'sd65536 : 17'sd65534) :
                                (ty2 == 17'sh0FFFF) ? 17'sd65534 : ty2;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0]        q_sum_x   = {q_x, 1'b1} + {{4{tx_sat[16]}}, tx_sat};
    wire [20:0]        q_sum_y   = {q_y, 1'b1} + {{4{ty_sat[16]}}, ty_sat};
    wire signed [22:0] win_sum_x = qk_x + {{6{tx_sat[16]}}, tx_sat};
    wire signed [22:0] win_sum_y = qk_y + {{6{ty_sat[16]}}, ty_sat};
    /* verilator lint_on UNUSEDSIGNAL */

    // The next pass starts from stage 9 without the saturation above, which
    // only matters for an update of 128 pixels or more. That pass is dropped
    // in stage 10 and started again from the exact estimate.
    assign fast_x  = qk_x + {{6{tx2[16]}}, tx2};
    assign fast_y  = qk_y + {{6{ty2[16]}}, ty2};
    assign fast_qx = {q_x, 1'b1} + {{4{tx2[16]}}, tx2};
    assign fast_qy = {q_y, 1'b1} + {{4{ty2[16]}}, ty2};

    // |eta| <= LK_EPSILON needs -2 eps - 1 <= t <= 2 eps with eps below 256,
    // so t must fit 10 bits and only those are compared
    wire tx_near  = tx_fit & ((tx2[16:9] == 8'd0) | (tx2[16:9] == 8'hFF));
    wire ty_near  = ty_fit & ((ty2[16:9] == 8'd0) | (ty2[16:9] == 8'hFF));
    wire [5:0] conv_parts = {tx_near, $signed(tx2[9:0]) >= eps_low, $signed(tx2[9:0]) <= eps_high,
                             ty_near, $signed(ty2[9:0]) >= eps_low, $signed(ty2[9:0]) <= eps_high};

    reg [5:0] conv_reg;
    assign next_conv = &conv_reg;

    always @(posedge clk) begin
        next_qx  <= q_sum_x[20:1];
        next_qy  <= q_sum_y[20:1];
        next_wx  <= win_sum_x[22:9];
        next_wy  <= win_sum_y[22:9];
        conv_reg <= conv_parts;
        inexact  <= ~tx_fit | ~ty_fit | (tx2 == 17'sh0FFFF) | (ty2 == 17'sh0FFFF);
    end

endmodule
