// ============================================================================
// lk_solve.v
// Update solve shared by the two lanes
// ============================================================================

// A lane enters the pipeline one cycle after its grant, and every stage
// carries the number of the lane it holds. After stage 1 the x and y halves
// of an entry share one datapath, y one cycle behind x, so an entry holds
// multipliers 0 and 1 for two cycles, multipliers 2 and 3 for the next two,
// and every later stage for two. Two entries must therefore never be one
// cycle apart.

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
    input  wire [27:0]        qk_x_lanes,
    input  wire [27:0]        qk_y_lanes,
    input  wire [19:0]        eps_high_lanes,
    input  wire [33:0]        ta_lanes,
    input  wire [33:0]        tc_lanes,
    input  wire [35:0]        te_lanes,
    input  wire [7:0]         sh_lanes,
    input  wire [33:0]        r0_lanes,
    input  wire [1:0]         r1_two_lanes,
    input  wire [11:0]        fine_shift_lanes,

    output reg  signed [22:0] fast_x,
    output wire signed [22:0] fast_y,
    output reg  [20:0]        fast_qx,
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

    reg [9:1] busy;
    reg [8:1] owner;

    assign grant[0] = request[0] & ~busy[1];
    assign grant[1] = request[1] & ~request[0] & ~busy[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 9'd0;
            owner <= 8'd0;
        end else begin
            busy  <= {busy[8:1], |grant};
            owner <= {owner[7:1], grant[1]};
        end
    end

    // x half of an entry in stage n when busy[n], y half when busy[n + 1]
    wire x_at2 = busy[2];
    wire x_at8 = busy[8];
    wire y_at8 = busy[9];

    // ------------------------------------------------------------------------
    // Level constants of the lane at each stage
    // ------------------------------------------------------------------------

    // Entries are at least two cycles apart, so the lane of both halves in
    // a stage is the OR of two neighbouring owner bits.
    wire lane_at2 = owner[1] | owner[2];
    wire lane_at4 = owner[3] | owner[4];
    wire lane_at5 = owner[4] | owner[5];
    wire lane_at7 = owner[6] | owner[7];
    wire lane_at8 = owner[7] | owner[8];

    reg  [16:0]        t_diag;
    reg  signed [17:0] te;
    reg  [3:0]         sh;
    reg  [16:0]        r0_at4, r0;
    reg                r1_two;
    reg  [4:0]         coarse_pick;
    reg  [2:0]         fine;
    reg  [31:0]        fit_mask;
    reg  [19:0]        q;
    reg  [13:0]        qk;
    reg  [9:0]         eps_high;

    wire [16:0] tc_now   = lane_at2 ? tc_lanes[33:17] : tc_lanes[16:0];
    wire [16:0] ta_now   = lane_at2 ? ta_lanes[33:17] : ta_lanes[16:0];
    wire [19:0] q_x_now  = lane_at8 ? q_x_lanes[39:20] : q_x_lanes[19:0];
    wire [19:0] q_y_now  = lane_at8 ? q_y_lanes[39:20] : q_y_lanes[19:0];
    wire [13:0] qk_x_now = lane_at8 ? qk_x_lanes[27:14] : qk_x_lanes[13:0];
    wire [13:0] qk_y_now = lane_at8 ? qk_y_lanes[27:14] : qk_y_lanes[13:0];
    wire [5:0]  fine_now = lane_at7 ? fine_shift_lanes[11:6] : fine_shift_lanes[5:0];

    always @(posedge clk) begin
        sh          <= grant[1] ? sh_lanes[7:4] : sh_lanes[3:0];
        t_diag      <= busy[1] ? tc_now : ta_now;
        te          <= lane_at2 ? te_lanes[35:18] : te_lanes[17:0];
        r0_at4      <= lane_at4 ? r0_lanes[33:17] : r0_lanes[16:0];
        r0          <= r0_at4;
        r1_two      <= lane_at5 ? r1_two_lanes[1] : r1_two_lanes[0];
        coarse_pick <= 5'd1 << fine_now[5:3];
        fine        <= fine_now[2:0];
        fit_mask    <= fine_now[5] ? 32'd0 : 32'hFFFFFFFF << fine_now[4:0];
        q           <= busy[7] ? q_x_now : q_y_now;
        qk          <= busy[7] ? qk_x_now : qk_y_now;
        eps_high    <= lane_at8 ? eps_high_lanes[19:10] : eps_high_lanes[9:0];
    end

    // ------------------------------------------------------------------------
    // Stage 1: scale by sh and detect saturation
    // ------------------------------------------------------------------------

    // only the lane in stage 1 drives its sums
    wire signed [34:0] acc_x = sum_x[34:0] | sum_x[69:35];
    wire signed [34:0] acc_y = sum_y[34:0] | sum_y[69:35];

    // Bits 17 .. 0 of acc >>> sh never reach beyond bit 32, so the shift
    // needs no sign fill. Its steps by 8 and 4 are taken here and those by
    // 2 and 1 in stage 2, ahead of the multiplier operands.
    function [20:0] shift_high;
        input [32:0] acc;
        input [3:2]  step;
        reg   [24:0] by8;
        begin
            by8        = step[3] ? acc[32:8] : acc[24:0];
            shift_high = step[2] ? by8[24:4] : by8[20:0];
        end
    endfunction

    function [17:0] shift_low;
        input [20:0] part;
        input [1:0]  step;
        reg   [18:0] by2;
        begin
            by2       = step[1] ? part[20:2] : part[18:0];
            shift_low = step[0] ? by2[18:1] : by2[17:0];
        end
    endfunction

    reg  [20:0] bx_part, by_part;
    reg  [1:0]  sh_low;
    reg         bx_fit, by_fit, bx_neg, by_neg;

    // acc >>> sh fits 18 bits when bits 34 .. 17 + sh all equal the sign
    wire [34:17] bx_flip = acc_x[34:17] ^ {18{acc_x[34]}};
    wire [34:17] by_flip = acc_y[34:17] ^ {18{acc_y[34]}};
    wire [14:0]  sh_mask = 15'h7FFF << sh;

    // held for both product cycles of the entry
    always @(posedge clk) begin
        if (busy[1]) begin
            bx_part <= shift_high(acc_x[32:0], sh[3:2]);
            by_part <= shift_high(acc_y[32:0], sh[3:2]);
            sh_low  <= sh[1:0];
            bx_fit  <= (bx_flip[34:32] == 3'd0) & ((bx_flip[31:17] & sh_mask) == 15'd0);
            by_fit  <= (by_flip[34:32] == 3'd0) & ((by_flip[31:17] & sh_mask) == 15'd0);
            bx_neg  <= acc_x[34];
            by_neg  <= acc_y[34];
        end
    end

    wire [17:0]        bx_shift = shift_low(bx_part, sh_low);
    wire [17:0]        by_shift = shift_low(by_part, sh_low);
    wire signed [17:0] bxs = bx_fit ? bx_shift : (bx_neg ? -18'sd131072 : 18'sd131071);
    wire signed [17:0] bys = by_fit ? by_shift : (by_neg ? -18'sd131072 : 18'sd131071);

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    // Multipliers 0 and 1 form c*bxs and e*bys in stage 2, then a*bys and
    // e*bxs, so that prod0 - prod1 is nx and then ny. Multipliers 2 and 3
    // take the low and high parts of that difference times r0.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] prod0, prod1, prod2, prod3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [35:0] n_now = prod0 - prod1;

    lk_mult mult0 (.clk(clk), .a($signed({1'b0, t_diag})), .b(x_at2 ? bxs : bys), .p(prod0));
    lk_mult mult1 (.clk(clk), .a(te), .b(x_at2 ? bys : bxs), .p(prod1));
    lk_mult mult2 (.clk(clk), .a($signed({1'b0, n_now[16:0]})), .b($signed({1'b0, r0_at4})), .p(prod2));
    lk_mult mult3 (.clk(clk), .a($signed({1'b0, n_now[33:17]})), .b($signed({1'b0, r0_at4})), .p(prod3));

    // ------------------------------------------------------------------------
    // Stage 4: n
    // ------------------------------------------------------------------------

    reg signed [35:0] n;

    always @(posedge clk) begin
        n <= n_now;
    end

    // ------------------------------------------------------------------------
    // Stage 5: high part of n * recip that needs no multiplier
    // ------------------------------------------------------------------------

    // The two top bits of n weigh r0 by 1, -1 or -2. A negative weight is
    // taken as the one's complement here, and its missing 1 is added in
    // stage 6, where bit 17 of the first term is free.
    wire [19:0] top_magnitude = n[34] ? {3'b000, r0} : n[35] ? {2'b00, r0, 1'b0} : 20'd0;
    wire [19:0] top           = top_magnitude ^ {20{n[35]}};

    reg signed [39:0] z;
    reg               z_round;

    always @(posedge clk) begin
        z       <= $signed({{3{top[19]}}, top, 17'd0}) +
                   (r1_two ? $signed({{3{n[35]}}, n, 1'b0}) : $signed({{4{n[35]}}, n}));
        z_round <= n[35];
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

    wire [79:0] terms = carry_save({22'd0, z_round, prod2[33:17]}, {6'd0, prod3[33:0]}, z);

    reg signed [39:0] p_high;
    reg [8:0]         p_low;

    always @(posedge clk) begin
        p_high <= terms[79:40] + terms[39:0];
        p_low  <= prod2[16:8];
    end

    // ------------------------------------------------------------------------
    // Stage 7: shift by s - 1 and the fit flag
    // ------------------------------------------------------------------------

    // Only the 17 low bits of the shifted product reach the result, and the
    // bits above them are reduced to one flag that they all equal the sign.
    // The shift is at most 34. Both steps share one stage, which keeps the
    // loop as short as with a datapath for each axis.
    wire [48:0] all = {p_high, p_low};

    // coarse window by a one-hot step
    wire [23:0] window = ({24{coarse_pick[0]}} & all[23:0]) |
                         ({24{coarse_pick[1]}} & all[31:8]) |
                         ({24{coarse_pick[2]}} & all[39:16]) |
                         ({24{coarse_pick[3]}} & all[47:24]) |
                         ({24{coarse_pick[4]}} & {{7{all[48]}}, all[48:32]});

    // The fit flag tests bits 47 .. 16 + (s - 1) of the product against the
    // sign through a mask of the level, beside the window instead of after
    // it. From a shift of 32 up no bit is left to test.
    wire [31:0] high_flip = all[47:16] ^ {32{all[48]}};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] fine_window = window >> fine;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [16:0] t2;
    reg               t_fit, t_neg;

    always @(posedge clk) begin
        t2    <= fine_window[16:0];
        t_fit <= (high_flip & fit_mask) == 32'd0;
        t_neg <= p_high[39];
    end

    // ------------------------------------------------------------------------
    // Stage 8: update candidates
    // ------------------------------------------------------------------------

    // The next pass starts from this stage with t unsaturated, which only
    // differs for an update of 128 pixels or more. That pass is dropped by
    // the lane and started again from the exact estimate. The x half is
    // held a cycle to meet the y half.
    /* verilator lint_off UNUSEDSIGNAL */
    // the window constant qk carries only the integer part, since its low
    // nine bits equal those of {q, 1}
    wire signed [22:0] fast    = {qk, q[7:0], 1'b1} + {{6{t2[16]}}, t2};
    wire [20:0]        fast_q  = {q, 1'b1} + {{4{t2[16]}}, t2};
    /* verilator lint_on UNUSEDSIGNAL */

    assign fast_y  = fast;
    assign fast_qy = fast_q;

    // t is clamped to -65536 .. 65534, since t = 65535 would round to an
    // eta of 32768, which saturates to 32767. Both clamped sums depend on
    // q alone, so the exact update picks among three sums after the adders
    // instead of clamping t ahead of them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] win_high = {qk, q[7:0]} + 22'd32767;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] win_low  = qk - 14'd128;
    wire [19:0] q_high   = q + 20'd32767;
    wire [19:0] q_low    = q - 20'd32768;
    wire        to_low   = ~t_fit & t_neg;
    wire [19:0] q_clamp  = to_low ? q_low : q_high;
    wire [13:0] w_clamp  = to_low ? win_low : win_high[21:8];
    wire        clamped  = ~t_fit | (t2 == 17'sh0FFFF);
    wire [19:0] q_update = clamped ? q_clamp : fast_q[20:1];
    wire [13:0] w_update = clamped ? w_clamp : fast[22:9];

    // |eta| <= LK_EPSILON needs -2 eps - 1 <= t <= 2 eps with eps below 256,
    // so t must fit 10 bits. Both bounds become one compare of the one's
    // complement magnitude of t with 2 eps.
    wire       t_near    = t_fit & ((t2[16:9] == 8'd0) | (t2[16:9] == 8'hFF));
    wire [9:0] t_ones    = {1'b0, t2[8:0] ^ {9{t2[9]}}};
    wire       t_conv    = t_near & (t_ones <= eps_high);

    reg [1:0] conv_reg;
    reg       inexact_x;
    assign next_conv = &conv_reg;

    always @(posedge clk) begin
        fast_x  <= fast;
        fast_qx <= fast_q;
        if (x_at8) begin
            next_qx       <= q_update;
            next_wx       <= w_update;
            conv_reg[1]   <= t_conv;
            inexact_x     <= clamped;
        end
        if (y_at8) begin
            next_qy       <= q_update;
            next_wy       <= w_update;
            conv_reg[0]   <= t_conv;
            inexact       <= inexact_x | clamped;
        end
    end

endmodule
