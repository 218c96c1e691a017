// ============================================================================
// lk_sample.v
// Patch banks and bilinear sample pipeline
// ============================================================================

// One sample leaves the issue registers per cycle and its value appears in
// sample_value seven cycles later. A pass is a 17x17 template grid or a
// 15x15 iteration window, given by the local patch coordinates of its first
// sample and the clamp bounds of the level in the same coordinates. A new
// pass may start in the cycle that issues the last sample of the previous
// one, so every pass parameter travels with its samples.

module lk_sample (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               start,
    input  wire               kill,
    input  wire               start_iter,
    input  wire signed [13:0] start_x,
    input  wire signed [13:0] start_y,
    input  wire signed [13:0] high_x,
    input  wire signed [13:0] high_y,
    input  wire [6:0]         start_line,
    input  wire [7:0]         start_fx,
    input  wire [7:0]         start_fy,
    output wire               ending,
    output wire               issuing,

    input  wire               wr_en,
    input  wire               wr_parity,
    input  wire [9:0]         wr_addr,
    input  wire [31:0]        wr_data,

    output wire               ahead_iter,
    output wire [7:0]         early_index,

    output wire               sample_valid,
    output wire               sample_iter,
    output wire               sample_first,
    output wire               sample_last,
    output wire               sample_entry,
    output wire [7:0]         sample_index,
    output reg  [11:0]        sample_value
);

    // ------------------------------------------------------------------------
    // Issue counters
    // ------------------------------------------------------------------------

    reg               active;
    // tags: iteration, first, last, entry, index (valid is active)
    reg [11:0]        raw_tag;
    reg               iter_mode;
    reg  [4:0]        row;
    reg  [4:0]        col;
    reg  [4:0]        last_index;
    reg signed [13:0] pos_x;
    reg signed [13:0] pos_y;
    reg signed [13:0] row_start_x;
    reg  [4:0]        bound_hx, bound_hy;
    reg  [6:0]        base;
    reg  [7:0]        frac_x, frac_y;
    reg  [7:0]        entry_count;

    // the raw tag marks the sample in the issue registers as the last one
    wire row_end  = (col == last_index);
    wire pass_end = raw_tag[9];

    // registered copy of ~active | raw_tag[9]
    reg  can_start;
    // registered: the sample in the issue registers is the last but one
    reg ending_r;
    assign ending = ending_r;
    assign issuing   = active;

    wire take = start & can_start;

    // next raw position and bounds
    reg signed [13:0] next_x, next_y;
    reg               next_valid;

    always @(*) begin
        next_x  = pos_x + 14'sd1;
        next_y  = pos_y;
        next_valid = active & ~pass_end & ~kill;
        if (take) begin
            next_x  = start_x;
            next_y  = start_y;
            next_valid = 1'b1;
        end else if (row_end) begin
            next_x = row_start_x;
            next_y = pos_y + 14'sd1;
        end
    end

    // Clamp of value + step (step 0 or 1) into the level, in patch
    // coordinates. Every read that matters lies in local columns 0 .. 27, so
    // a negative value can only be clamped to a low bound of 0 (patch on the
    // image edge) and a high bound above 31 never clamps a read that
    // matters. Any other sample out of range belongs to a window that fails
    // its check and is discarded, so the full 14-bit compares are not needed.
    function [4:0] clamp_local;
        input signed [13:0] value;
        input               step;
        input [4:0]         high;
        begin
            if (value[13])
                clamp_local = 5'd0;
            else if (value[12:5] != 8'd0)
                clamp_local = high;
            else if (step ? (value[4:0] >= high) : (value[4:0] > high))
                clamp_local = high;
            else
                clamp_local = value[4:0] + {4'd0, step};
        end
    endfunction

    // issue registers (pipeline stage 0)
    reg [4:0] s0_c0, s0_c1, s0_r0, s0_r1;
    reg [6:0] s0_line;

    reg [7:0]  tag_valid;
    reg [11:0] tag [0:9];
    reg [7:0]  fx_pipe [0:2];
    reg [7:0]  fy_pipe [0:4];

    reg  [4:0] next_x_col, next_y_row;

    always @(*) begin
        if (take) begin
            next_x_col = 5'd0;
            next_y_row = 5'd0;
        end else if (row_end) begin
            next_x_col = 5'd0;
            next_y_row = row + 5'd1;
        end else begin
            next_x_col = col + 5'd1;
            next_y_row = row;
        end
    end

    // Tag fields of the next sample when the pass continues; a new pass
    // selects its own in one level after take.
    wire       cont_entry  = active & ~row_end & (row >= 5'd2) & (col <= 5'd14);
    wire       next_first  = take;
    wire       next_iter   = take ? start_iter : iter_mode;
    wire       next_last   = ~take & ending_r;
    wire       next_entry  = take ? start_iter : (iter_mode | cont_entry);
    wire [7:0] next_index  = take ? 8'd0 : (raw_tag[8] ? entry_count + 8'd1 : entry_count);

    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            iter_mode  <= 1'b0;
            row        <= 5'd0;
            col        <= 5'd0;
            last_index <= 5'd16;
            can_start  <= 1'b1;
            ending_r   <= 1'b0;
            tag_valid  <= 8'd0;
        end else begin
            active <= next_valid;
            ending_r <= active & ~pass_end & ~take & ~kill & (row == last_index) &
                        (col == (iter_mode ? 5'd12 : 5'd14));
            row    <= next_y_row;
            col    <= next_x_col;
            if (take) begin
                iter_mode   <= start_iter;
                last_index  <= start_iter ? 5'd14 : 5'd16;
            end

            can_start <= ~next_valid | next_last;
            tag_valid <= {tag_valid[6:0], active & ~kill};
        end
    end

    // positions and sample tags
    always @(posedge clk) begin
        pos_x <= next_x;
        pos_y <= next_y;

        // Loaded whenever a pass may start, to keep take off their
        // enables. The pass in the issue registers has then read them
        // for its last sample already.
        if (can_start) begin
            row_start_x <= start_x;
            bound_hx    <= (high_x > 14'sd31) ? 5'd31 : high_x[4:0];
            bound_hy    <= (high_y > 14'sd31) ? 5'd31 : high_y[4:0];
            base        <= start_line;
            frac_x      <= start_fx;
            frac_y      <= start_fy;
        end
        entry_count <= next_index;

        // clamp stage, one cycle after the raw position
        s0_c0   <= clamp_local(pos_x, 1'b0, bound_hx);
        s0_c1   <= clamp_local(pos_x, 1'b1, bound_hx);
        s0_r0   <= clamp_local(pos_y, 1'b0, bound_hy);
        s0_r1   <= clamp_local(pos_y, 1'b1, bound_hy);
        s0_line <= base;

        raw_tag    <= {next_iter, next_first, next_last, next_entry & next_valid, next_index};
        tag[0]     <= raw_tag;
        fx_pipe[0] <= frac_x;
        fy_pipe[0] <= frac_y;
        for (k = 1; k < 10; k = k + 1)
            tag[k] <= tag[k-1];
        for (k = 1; k < 3; k = k + 1)
            fx_pipe[k] <= fx_pipe[k-1];
        for (k = 1; k < 5; k = k + 1)
            fy_pipe[k] <= fy_pipe[k-1];
    end

    // ------------------------------------------------------------------------
    // Patch banks
    // ------------------------------------------------------------------------

    // Bank b = {row parity, column parity}. A word holds local columns
    // 4w + p (low byte) and 4w + p + 2 (high byte) of one row.
    (* no_rw_check *) reg [15:0] bank0 [0:1023];
    (* no_rw_check *) reg [15:0] bank1 [0:1023];
    (* no_rw_check *) reg [15:0] bank2 [0:1023];
    (* no_rw_check *) reg [15:0] bank3 [0:1023];

    reg        wr_en_r;
    reg        wr_parity_r;
    reg [9:0]  wr_addr_r;
    reg [31:0] wr_data_r;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_en_r <= 1'b0;
        else
            wr_en_r <= wr_en;
    end

    always @(posedge clk) begin
        wr_parity_r <= wr_parity;
        wr_addr_r   <= wr_addr;
        wr_data_r   <= wr_data;
    end

    wire [15:0] wr_even = {wr_data_r[23:16], wr_data_r[7:0]};
    wire [15:0] wr_odd  = {wr_data_r[31:24], wr_data_r[15:8]};

    always @(posedge clk) begin
        if (wr_en_r & ~wr_parity_r) begin
            bank0[wr_addr_r] <= wr_even;
            bank1[wr_addr_r] <= wr_odd;
        end
        if (wr_en_r & wr_parity_r) begin
            bank2[wr_addr_r] <= wr_even;
            bank3[wr_addr_r] <= wr_odd;
        end
    end

    // bank read addresses (stage 0)
    wire [4:1] row_even = s0_r0[0] ? s0_r1[4:1] : s0_r0[4:1];
    wire [4:1] row_odd  = s0_r0[0] ? s0_r0[4:1] : s0_r1[4:1];
    wire [4:1] col_even = s0_c0[0] ? s0_c1[4:1] : s0_c0[4:1];
    wire [4:1] col_odd  = s0_c0[0] ? s0_c0[4:1] : s0_c1[4:1];
    wire [6:0] line_even = s0_line + {3'd0, row_even};
    wire [6:0] line_odd  = s0_line + {3'd0, row_odd};

    wire [9:0] addr0 = {line_even, col_even[4:2]};
    wire [9:0] addr1 = {line_even, col_odd[4:2]};
    wire [9:0] addr2 = {line_odd,  col_even[4:2]};
    wire [9:0] addr3 = {line_odd,  col_odd[4:2]};

    reg [15:0] bank_q0, bank_q1, bank_q2, bank_q3;

    always @(posedge clk) begin
        bank_q0 <= bank0[addr0];
        bank_q1 <= bank1[addr1];
        bank_q2 <= bank2[addr2];
        bank_q3 <= bank3[addr3];
    end

    // pixel routing: byte selects and bank of each corner
    reg [3:0] s1_byte, s2_byte;
    reg [3:0] s1_route, s2_route;

    always @(posedge clk) begin
        s1_byte  <= {col_odd[1], col_even[1], col_odd[1], col_even[1]};
        s1_route <= {s0_r1[0], s0_r0[0], s0_c1[0], s0_c0[0]};
        s2_byte  <= s1_byte;
        s2_route <= s1_route;
    end

    // ------------------------------------------------------------------------
    // Bilinear arithmetic
    // ------------------------------------------------------------------------

    reg [15:0] word0, word1, word2, word3;

    always @(posedge clk) begin
        word0 <= bank_q0;
        word1 <= bank_q1;
        word2 <= bank_q2;
        word3 <= bank_q3;
    end

    wire [7:0] byte0 = s2_byte[0] ? word0[15:8] : word0[7:0];
    wire [7:0] byte1 = s2_byte[1] ? word1[15:8] : word1[7:0];
    wire [7:0] byte2 = s2_byte[2] ? word2[15:8] : word2[7:0];
    wire [7:0] byte3 = s2_byte[3] ? word3[15:8] : word3[7:0];

    function [7:0] pick;
        input       row_parity;
        input       col_parity;
        input [7:0] b0, b1, b2, b3;
        begin
            case ({row_parity, col_parity})
                2'b00:   pick = b0;
                2'b01:   pick = b1;
                2'b10:   pick = b2;
                default: pick = b3;
            endcase
        end
    endfunction

    wire [7:0] p00 = pick(s2_route[2], s2_route[0], byte0, byte1, byte2, byte3);
    wire [7:0] p01 = pick(s2_route[2], s2_route[1], byte0, byte1, byte2, byte3);
    wire [7:0] p10 = pick(s2_route[3], s2_route[0], byte0, byte1, byte2, byte3);
    wire [7:0] p11 = pick(s2_route[3], s2_route[1], byte0, byte1, byte2, byte3);

    // stage 2 and 3: horizontal differences and products
    wire signed [8:0]  d0 = $signed({1'b0, p01}) - $signed({1'b0, p00});
    wire signed [8:0]  d1 = $signed({1'b0, p11}) - $signed({1'b0, p10});
    wire signed [17:0] fx_operand = {10'd0, fx_pipe[2]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] h_full0, h_full1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [17:0] h_prod0 = h_full0[17:0];
    wire signed [17:0] h_prod1 = h_full1[17:0];
    reg [7:0]          m1_p00, m1_p10;
    reg [7:0]          h_p00;
    reg signed [8:0]   h_step;

    lk_mult horizontal0 (.clk(clk), .a(fx_operand), .b({{9{d0[8]}}, d0}), .p(h_full0));
    lk_mult horizontal1 (.clk(clk), .a(fx_operand), .b({{9{d1[8]}}, d1}), .p(h_full1));

    always @(posedge clk) begin
        m1_p00 <= p00;
        m1_p10 <= p10;
        h_p00  <= m1_p00;
        h_step <= $signed({1'b0, m1_p10}) - $signed({1'b0, m1_p00});
    end

    // stage 4: rows with rounding bias, vertical difference
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [17:0] top = $signed({2'b00, h_p00, 8'h08}) + h_prod0;
    /* verilator lint_on UNUSEDSIGNAL */

    // bot - top is (p10 - p00) 256 + h_prod1 - h_prod0, with the pixel step
    // taken a stage early. Its three terms are reduced to two in one LUT
    // level, because the products arrive late from the DSP blocks, and the
    // 1 of the negation goes into the free low bit of the carries.
    wire [17:0] step_term  = {h_step[8], h_step, 8'h00};
    wire [17:0] prod_term  = h_prod1;
    wire [17:0] minus_term = ~h_prod0;
    wire [17:0] row_sum    = step_term ^ prod_term ^ minus_term;
    wire [16:0] row_carry  = (step_term[16:0] & prod_term[16:0]) | (step_term[16:0] & minus_term[16:0]) |
                             (prod_term[16:0] & minus_term[16:0]);

    wire signed [17:0] diff_vertical = row_sum + {row_carry, 1'b1};
    reg [15:0]         m2_top;

    always @(posedge clk) begin
        m2_top <= top[15:0];
    end

    // stage 5: vertical product
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] v_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [26:0] v_prod = v_full[26:0];
    reg [15:0]         v_top;

    lk_mult vertical (.clk(clk), .a({10'd0, fy_pipe[4]}), .b(diff_vertical), .p(v_full));

    always @(posedge clk) begin
        v_top <= m2_top;
    end

    // stage 6: value
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] value = $signed({3'b000, v_top, 8'h00}) + v_prod;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        sample_value <= value[23:12];
    end

    assign ahead_iter   = tag[6][11];
    assign early_index  = tag[5][7:0];
    assign sample_valid = tag_valid[7];
    assign sample_iter  = tag[7][11];
    assign sample_first = tag[7][10];
    assign sample_last  = tag[7][9];
    assign sample_entry = tag[7][8];
    assign sample_index = tag[7][7:0];

endmodule
