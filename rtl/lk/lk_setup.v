// ============================================================================
// lk_setup.v
// Level setup shared by the two lanes
// ============================================================================

// The sums of a template pass are captured in the cycle after its last
// sample, so a lane can start its search pass at once while the other lane
// still holds the setup. A setup takes at most about 80 cycles, and the lane
// needs the result only at the end of its first search pass.

module lk_setup (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [1:0]         start,
    input  wire [1:0]         restart,
    // lane 0 in the low half of every bus, lane 1 in the high half
    input  wire [69:0]        sxx_lanes,
    input  wire [69:0]        syy_lanes,
    input  wire [69:0]        sxy_lanes,
    input  wire [63:0]        trace_lanes,

    output reg  [1:0]         done,
    output reg  [1:0]         singular,

    output reg  [33:0]        ta_lanes,
    output reg  [33:0]        tc_lanes,
    output reg  [35:0]        te_lanes,
    output reg  [7:0]         sh_lanes,
    output reg  [33:0]        r0_lanes,
    output reg  [1:0]         r1_two_lanes,
    output reg  [39:0]        r0_neg_lanes,
    output reg  [39:0]        r0_neg2_lanes,
    output reg  [11:0]        fine_shift_lanes
);

    // ------------------------------------------------------------------------
    // Captured sums
    // ------------------------------------------------------------------------

    reg [1:0]         capture;
    reg [1:0]         pending;
    reg [69:0] held_sxx, held_syy, held_sxy;

    always @(posedge clk) begin
        if (capture[0]) begin
            held_sxx[34:0] <= sxx_lanes[34:0];
            held_syy[34:0] <= syy_lanes[34:0];
            held_sxy[34:0] <= sxy_lanes[34:0];
        end
        if (capture[1]) begin
            held_sxx[69:35] <= sxx_lanes[69:35];
            held_syy[69:35] <= syy_lanes[69:35];
            held_sxy[69:35] <= sxy_lanes[69:35];
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [3:0]         state;
    localparam U_IDLE = 4'd0, U_LOAD = 4'd1, U_SHIFT = 4'd2, U_M1 = 4'd3,
               U_M2 = 4'd4, U_M3 = 4'd5, U_M4 = 4'd6, U_M5 = 4'd13, U_TEST = 4'd7, U_COMPARE = 4'd12,
               U_CHECK = 4'd8, U_NORM = 4'd9, U_DIV = 4'd10, U_DONE = 4'd11;

    reg               owner;
    reg               trace_low;
    reg [25:0]        trace_high;
    reg               trace_checked;
    reg               too_big;
    reg               det_low;
    reg signed [34:0] sxx, syy, sxy;
    reg [3:0]         sh;
    reg signed [35:0] ac;
    reg signed [35:0] det;
    reg               det_big, det_top;
    reg [36:0]        tr2;
    reg signed [5:0]  qn;
    reg [18:0]        remainder;
    reg [18:0]        recip;
    reg [4:0]         div_count;

    wire [16:0]        ta = sxx[16:0];
    wire [16:0]        tc = syy[16:0];
    wire signed [17:0] te = sxy[17:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0]        trace_sum = sxx[33:0] + syy[33:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]        trace = owner ? trace_lanes[63:32] : trace_lanes[31:0];
    wire [5:0]         fine_now = 6'd17 + qn;

    // products ta tc and te te, then ta ta and tc tc
    reg                select_m1;
    wire signed [35:0] prod_a, prod_b;

    lk_mult mult_a (.clk(clk), .a($signed({1'b0, ta})),
                    .b(select_m1 ? $signed({1'b0, tc}) : $signed({1'b0, ta})), .p(prod_a));
    lk_mult mult_b (.clk(clk), .a(select_m1 ? te : $signed({1'b0, tc})),
                    .b(select_m1 ? te : $signed({1'b0, tc})), .p(prod_b));

    // products registered in the fabric next to their adders
    reg signed [35:0] prod_a_r, prod_b_r;

    always @(posedge clk) begin
        prod_a_r <= prod_a;
        prod_b_r <= prod_b;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture       <= 2'b00;
            pending       <= 2'b00;
            done          <= 2'b00;
            singular      <= 2'b00;
            state         <= U_IDLE;
            owner         <= 1'b0;
            trace_checked <= 1'b0;
            too_big       <= 1'b0;
            det_low       <= 1'b0;
            det_big       <= 1'b0;
            det_top       <= 1'b0;
        end else begin
            capture   <= start;
            pending   <= pending | capture;
            done      <= done & ~restart & ~start;
            singular  <= singular & ~restart & ~start;

            // Range flags of det, registered so that the shift in U_NORM is
            // selected by two flops. In U_NORM they follow the shift, and
            // elsewhere det is held from U_M4 on.
            if (state == U_NORM) begin
                det_big <= det_big & (det[35:19] != 17'd0);
                det_top <= det_big ? det[18] : det[16];
            end else begin
                det_big <= det[35:18] != 18'd0;
                det_top <= det[17];
            end

            case (state)
                U_IDLE: begin
                    if (pending != 2'b00) begin
                        owner <= ~pending[0];
                        state <= U_LOAD;
                    end
                end
                U_LOAD: begin
                    trace_checked  <= 1'b0;
                    pending[owner] <= 1'b0;
                    state          <= U_TEST;
                end
                U_TEST: begin
                    trace_checked <= 1'b1;
                    too_big       <= (sxx[34:17] | syy[34:17]) != 18'd0;
                    state         <= U_SHIFT;
                end
                U_SHIFT: begin
                    if (too_big)
                        state <= U_TEST;
                    else
                        state <= U_M1;
                end
                U_M1:  state <= U_M2;
                U_M2:  state <= U_M3;
                U_M3:  state <= U_M4;
                U_M4:  state <= U_M5;
                U_M5:  state <= U_COMPARE;
                U_COMPARE: begin
                    det_low <= (det <= 36'sd0) | ({det[34:0], 6'd0} < {4'd0, tr2});
                    state   <= U_CHECK;
                end
                U_CHECK: begin
                    if (trace_low | det_low) begin
                        singular[owner] <= 1'b1;
                        state           <= U_DONE;
                    end else begin
                        state <= U_NORM;
                    end
                end
                U_NORM: begin
                    if (~det_big & det_top)
                        state <= U_DIV;
                end
                U_DIV: begin
                    if (div_count == 5'd0)
                        state <= U_DONE;
                end
                U_DONE: begin
                    done[owner] <= 1'b1;
                    state       <= U_IDLE;
                end
                default: state <= U_IDLE;
            endcase
        end
    end

    // sums, products and normalization
    always @(posedge clk) begin
        select_m1 <= (state == U_SHIFT) & ~too_big;

        // The trace compare is registered apart from its sum. Its result
        // is first read in U_CHECK, at least four cycles later.
        trace_low <= {6'd0, trace_high} < trace;

        case (state)
            U_LOAD: begin
                sxx <= owner ? held_sxx[69:35] : held_sxx[34:0];
                syy <= owner ? held_syy[69:35] : held_syy[34:0];
                sxy <= owner ? held_sxy[69:35] : held_sxy[34:0];
                sh  <= 4'd0;
            end
            U_TEST: begin
                // the sums are not shifted yet in the first test
                if (~trace_checked)
                    trace_high <= trace_sum[33:8];
            end
            U_SHIFT: begin
                if (too_big) begin
                    sxx <= sxx >>> 1;
                    syy <= syy >>> 1;
                    sxy <= sxy >>> 1;
                    sh  <= sh + 4'd1;
                end
            end
            U_M4: begin
                ac  <= prod_a_r;
                det <= prod_a_r - prod_b_r;
            end
            U_M5: begin
                tr2 <= {1'b0, prod_a_r} + {1'b0, prod_b_r} + {ac, 1'b0};
            end
            U_CHECK: begin
                qn <= 6'sd0;
            end
            U_NORM: begin
                // det is positive here and is normalized in place
                if (det_big) begin
                    det <= det >>> 1;
                    qn  <= qn + 6'sd1;
                end else if (~det_top) begin
                    det <= det <<< 1;
                    qn  <= qn - 6'sd1;
                end
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------------

    // The divider registers are loaded in every state but U_DIV, so they
    // need no enable. U_DONE reads recip before it is cleared. dividing
    // is a registered copy of state == U_DIV.
    reg dividing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dividing <= 1'b0;
        else if (state == U_NORM)
            dividing <= ~det_big & det_top;
        else if (div_count == 5'd0)
            dividing <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            div_count <= 5'd0;
        else if (~dividing)
            div_count <= 5'd18;
        else
            div_count <= div_count - 5'd1;
    end

    // The compare is the borrow of the subtraction, so both share one
    // carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] div_diff = {1'b0, remainder} - {2'b00, det[17:0]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        div_take = ~div_diff[19];

    always @(posedge clk) begin
        if (~dividing) begin
            remainder <= 19'h20000;
            recip     <= 19'd0;
        end else begin
            remainder <= {div_take ? div_diff[17:0] : remainder[17:0], 1'b0};
            recip     <= {recip[17:0], div_take};
        end
    end

    // ------------------------------------------------------------------------
    // Level constants of each lane
    // ------------------------------------------------------------------------

    wire [119:0] constants = {ta, tc, te, sh, recip[16:0], recip[18],
                              -$signed({3'b000, recip[16:0]}),
                              -$signed({2'b00, recip[16:0], 1'b0}), fine_now};
    reg  [119:0] lane0_constants, lane1_constants;

    always @(posedge clk) begin
        if ((state == U_DONE) & ~owner)
            lane0_constants <= constants;
        if ((state == U_DONE) & owner)
            lane1_constants <= constants;
    end

    always @(*) begin
        {ta_lanes[16:0], tc_lanes[16:0], te_lanes[17:0], sh_lanes[3:0], r0_lanes[16:0],
         r1_two_lanes[0], r0_neg_lanes[19:0], r0_neg2_lanes[19:0], fine_shift_lanes[5:0]} = lane0_constants;
        {ta_lanes[33:17], tc_lanes[33:17], te_lanes[35:18], sh_lanes[7:4], r0_lanes[33:17],
         r1_two_lanes[1], r0_neg_lanes[39:20], r0_neg2_lanes[39:20], fine_shift_lanes[11:6]} = lane1_constants;
    end

endmodule
