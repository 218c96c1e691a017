// ============================================================================
// harris_detector.v
// Streaming Harris corner detector with grid masking
// ============================================================================

module harris_detector (
    input  wire        clk_pix,
    input  wire        rst_pix_n,

    // pixel stream
    input  wire        px_valid,
    input  wire [9:0]  px_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  px_col,
    input  wire [8:0]  px_row,
    input  wire [7:0]  px_flags,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0] px_frame,
    input  wire        px_sof,
    input  wire        px_eof,
    input  wire [9:0]  px_rows,

    input  wire [31:0] threshold,

    // mask query
    output wire [15:0] mask_query_frame,
    output wire [3:0]  mask_query_row,
    input  wire        mask_query_ready,
    input  wire [15:0] mask_query_bits,

    // detections
    output wire        det_valid,
    output wire        det_marker,
    output wire [15:0] det_frame,
    output wire [7:0]  det_cell,
    output wire [9:0]  det_x,
    output wire [8:0]  det_y,
    output wire [15:0] det_strength,

    // fault pulses
    output wire        cand_dropped,
    output wire        mask_late
);

    // The frame is one sequence of positions n = 640 * row + col, and every
    // pipeline register moves once per position (an advance), across row ends
    // as well. Every line memory field is a plain 640-position delay. After
    // the last row, 16 flush positions of zeros push out the decisions that
    // the last rows complete. While position n is presented, the stages hold:
    //   smooth       G of position n - 643
    //   gxa, gya     gradients of n - 1285, gxb, gyb of n - 5765 (7 rows up)
    //   col_xx       column sum of rows -6 .. 0 ending at n - 1287
    //   response     R of n - 3215
    //   decision     candidate test of n - 4498 (7 rows and 18 columns back)
    localparam [4:0]         FLUSH_LAST        = 5'd15;

    // advance counts at which the first-row and leaving-row rules end
    localparam [12:0]        FIRST_ROW_END     = 13'd1927;
    localparam [12:0]        OLD_ROW_END       = 13'd5766;

    // decision position at the frame start, n = -4498
    localparam signed [9:0]  DECIDE_ROW_START  = -10'sd8;
    localparam [9:0]         DECIDE_COL_START  = 10'd622;
    localparam [3:0]         DECIDE_CELL_START = 4'd15;
    localparam [5:0]         DECIDE_OFFS_START = 6'd22;

    // ------------------------------------------------------------------------
    // Frame sequencing
    // ------------------------------------------------------------------------

    localparam [1:0] F_IDLE  = 2'd0;
    localparam [1:0] F_OPEN  = 2'd1;
    localparam [1:0] F_FLUSH = 2'd2;
    localparam [1:0] F_CLOSE = 2'd3;

    reg  [1:0]  frame_state;
    reg  [4:0]  flush_count;
    reg  [9:0]  rows_delivered;
    reg  [31:0] threshold_frame;

    reg         sof_held;
    reg  [15:0] sof_frame;
    reg  [31:0] sof_threshold;

    wire        sof_now   = px_sof && (frame_state == F_IDLE || frame_state == F_OPEN);
    wire        sof_late  = sof_held && (frame_state == F_IDLE) && !px_sof;
    wire        start     = sof_now || sof_late;
    wire [15:0] start_frame     = sof_now ? px_frame  : sof_frame;
    wire [31:0] start_threshold = sof_now ? threshold : sof_threshold;

    wire        advance   = (frame_state == F_OPEN && px_valid) || (frame_state == F_FLUSH);
    wire [9:0]  pixel     = (frame_state == F_OPEN) ? px_data : 10'd0;

    reg  [3:0]  close_count;

    // the close is seen before any start of the next frame
    wire        close_pulse = (frame_state == F_CLOSE) && (flush_count == 5'd0);

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            frame_state <= F_IDLE;
            flush_count <= 5'd0;
            sof_held    <= 1'b0;
        end else begin

            // a frame start during the flush waits for the close
            if (px_sof && (frame_state == F_FLUSH || frame_state == F_CLOSE))
                sof_held <= 1'b1;
            else if (sof_late)
                sof_held <= 1'b0;

            if (start) begin
                frame_state <= F_OPEN;
            end else begin
                case (frame_state)
                    F_OPEN: begin
                        if (px_eof) begin
                            frame_state <= F_FLUSH;
                            flush_count <= FLUSH_LAST;
                        end
                    end
                    F_FLUSH: begin
                        flush_count <= flush_count - 5'd1;
                        if (flush_count == 5'd0) begin
                            frame_state <= F_CLOSE;
                            flush_count <= 5'd2;
                        end
                    end
                    F_CLOSE: begin
                        // two idle cycles let the last candidate reach its set
                        flush_count <= flush_count - 5'd1;
                        if (flush_count == 5'd0)
                            frame_state <= F_IDLE;
                    end
                    default: ;
                endcase
            end
        end
    end

    // frame settings, read only while a frame is open or held
    always @(posedge clk_pix) begin
        if (px_sof && (frame_state == F_FLUSH || frame_state == F_CLOSE)) begin
            sof_frame     <= px_frame;
            sof_threshold <= threshold;
        end

        if (start)
            threshold_frame <= start_threshold;
        else if (frame_state == F_OPEN && px_eof)
            rows_delivered <= px_rows;
    end

    // grid rows complete at close: 40g + 47 rows for g <= 10, all 480 for row 11
    integer g;
    always @(*) begin
        close_count = 4'd0;
        for (g = 0; g < 11; g = g + 1)
            if ({22'd0, rows_delivered} >= 40 * g + 47)
                close_count = close_count + 4'd1;
        if (rows_delivered >= 10'd480)
            close_count = 4'd12;
    end

    // ------------------------------------------------------------------------
    // Line memory
    // ------------------------------------------------------------------------

    // fields of one 640-position delay, all written in the same advance
    localparam integer W_I1       = 0;
    localparam integer W_I2       = 10;
    localparam integer W_G        = 20;     // G1 .. G9, 10 bits each
    localparam integer W_VXX      = 110;
    localparam integer W_VYY      = 129;
    localparam integer W_VXY      = 148;
    localparam integer W_RA       = 168;    // R one row up
    localparam integer W_RB       = 203;    // R two rows up
    localparam integer W_FA       = 238;    // alive after its own row
    localparam integer W_FB       = 239;    // alive after the next row
    localparam integer LINE_WIDTH = 240;

    reg  [9:0]            line_addr;
    reg                   line_primed;
    wire [9:0]            line_ahead;
    wire [LINE_WIDTH-1:0] line_ram_q;
    reg  [LINE_WIDTH-1:0] line_q;
    wire [LINE_WIDTH-1:0] line_d;

    // The read runs two positions ahead of the write and is registered once
    // more in the fabric, which takes the EBR output delay off every tap.
    // The address never restarts, because only the 640-position delay counts.
    assign line_ahead = (line_addr >= 10'd638) ? line_addr - 10'd638 : line_addr + 10'd2;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            line_addr   <= 10'd0;
            line_primed <= 1'b0;
            line_q      <= {LINE_WIDTH{1'b0}};
        end else begin
            line_primed <= 1'b1;
            if (advance) begin
                line_addr <= (line_addr == 10'd639) ? 10'd0 : line_addr + 10'd1;
                line_q    <= line_ram_q;
            end
        end
    end

    harris_line_ram #(
        .WIDTH (LINE_WIDTH),
        .DEPTH (640),
        .ABITS (10)
    ) line_ram (
        .clk     (clk_pix),
        .wr_en   (advance),
        .wr_addr (line_addr),
        .wr_data (line_d),
        .rd_en   (advance || !line_primed),
        .rd_addr (line_primed ? line_ahead : 10'd1),
        .rd_data (line_ram_q)
    );

    wire [9:0]  tap_i1  = line_q[W_I1 +: 10];
    wire [9:0]  tap_i2  = line_q[W_I2 +: 10];
    wire [9:0]  tap_g1  = line_q[W_G +  0 +: 10];
    wire [9:0]  tap_g2  = line_q[W_G + 10 +: 10];
    wire [9:0]  tap_g7  = line_q[W_G + 60 +: 10];
    wire [9:0]  tap_g8  = line_q[W_G + 70 +: 10];
    wire [9:0]  tap_g9  = line_q[W_G + 80 +: 10];
    wire [18:0] tap_vxx = line_q[W_VXX +: 19];
    wire [18:0] tap_vyy = line_q[W_VYY +: 19];
    wire [19:0] tap_vxy = line_q[W_VXY +: 20];
    wire [34:0] tap_ra  = line_q[W_RA +: 35];
    wire [34:0] tap_rb  = line_q[W_RB +: 35];
    wire        tap_fa  = line_q[W_FA];
    wire        tap_fb  = line_q[W_FB];

    // ------------------------------------------------------------------------
    // Advance count for the column-sum row rules
    // ------------------------------------------------------------------------

    reg [12:0] advance_count;
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            advance_count <= 13'd0;
        else if (start)
            advance_count <= 13'd0;
        else if (advance && advance_count != 13'h1FFF)
            advance_count <= advance_count + 13'd1;
    end

    wire first_row = (advance_count < FIRST_ROW_END);
    wire old_row   = (advance_count < OLD_ROW_END);

    // ------------------------------------------------------------------------
    // Smoothing
    // ------------------------------------------------------------------------

    reg [11:0] vsum0, vsum1, vsum2;
    reg [9:0]  smooth;

    wire [11:0] vsum_new = {2'b00, tap_i2} + {1'b0, tap_i1, 1'b0} + {2'b00, pixel};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] hsum     = {2'b00, vsum2} + {1'b0, vsum1, 1'b0} + {2'b00, vsum0} + 14'd8;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            vsum0  <= 12'd0;
            vsum1  <= 12'd0;
            vsum2  <= 12'd0;
            smooth <= 10'd0;
        end else if (advance) begin
            vsum0  <= vsum_new;
            vsum1  <= vsum0;
            vsum2  <= vsum1;
            smooth <= hsum[13:4];
        end
    end

    // ------------------------------------------------------------------------
    // Gradients, new row (A) and the row leaving the window (B)
    // ------------------------------------------------------------------------

    reg [9:0] smooth_d1, g1_d1, g1_d2, g2_d1, g7_d1, g8_d1, g8_d2, g9_d1;
    reg signed [10:0] gxa, gya, gxb, gyb;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            smooth_d1 <= 10'd0;
            g1_d1 <= 10'd0;
            g1_d2 <= 10'd0;
            g2_d1 <= 10'd0;
            g7_d1 <= 10'd0;
            g8_d1 <= 10'd0;
            g8_d2 <= 10'd0;
            g9_d1 <= 10'd0;
            gxa   <= 11'sd0;
            gya   <= 11'sd0;
            gxb   <= 11'sd0;
            gyb   <= 11'sd0;
        end else if (advance) begin
            smooth_d1 <= smooth;
            g1_d1 <= tap_g1;
            g1_d2 <= g1_d1;
            g2_d1 <= tap_g2;
            g7_d1 <= tap_g7;
            g8_d1 <= tap_g8;
            g8_d2 <= g8_d1;
            g9_d1 <= tap_g9;
            gxa   <= $signed({1'b0, tap_g1})    - $signed({1'b0, g1_d2});
            gya   <= $signed({1'b0, smooth_d1}) - $signed({1'b0, g2_d1});
            gxb   <= $signed({1'b0, tap_g8})    - $signed({1'b0, g8_d2});
            gyb   <= $signed({1'b0, g7_d1})     - $signed({1'b0, g9_d1});
        end
    end

    // ------------------------------------------------------------------------
    // Gradient products
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] mul_xxa = gxa * gxa;
    wire signed [21:0] mul_yya = gya * gya;
    wire signed [21:0] mul_xya = gxa * gya;
    wire signed [21:0] mul_xyb = gxb * gyb;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0]        pxxa, pyya;
    reg signed [16:0] pxya, pxyb;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            pxxa <= 16'd0;
            pyya <= 16'd0;
            pxya <= 17'sd0;
            pxyb <= 17'sd0;
        end else if (advance) begin
            pxxa <= mul_xxa[19:4];
            pyya <= mul_yya[19:4];
            pxya <= mul_xya[20:4];
            pxyb <= mul_xyb[20:4];
        end
    end

    // squares of the leaving row come from the table
    wire [9:0]  abs_gxb = gxb[10] ? 10'd0 - gxb[9:0] : gxb[9:0];
    wire [9:0]  abs_gyb = gyb[10] ? 10'd0 - gyb[9:0] : gyb[9:0];
    wire [15:0] pxxb, pyyb;

    harris_square_rom square_rom (
        .clk    (clk_pix),
        .en     (advance || !line_primed),
        .addr_a (abs_gxb),
        .addr_b (abs_gyb),
        .data_a (pxxb),
        .data_b (pyyb)
    );

    // ------------------------------------------------------------------------
    // Column sums over seven rows, kept as a running sum
    // ------------------------------------------------------------------------

    // Each column sum adds the products of the new row and subtracts those of
    // the row seven up, recomputed from the G taps instead of stored, which
    // saves six rows of products in the line memory. The sum of row 0 starts
    // from zero and nothing is subtracted before row 7, so the sums are exact.

    // differences and sums wrap, because every column sum fits its width
    reg [18:0] dxx, dyy;
    reg [19:0] dxy;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            dxx <= 19'd0;
            dyy <= 19'd0;
            dxy <= 20'd0;
        end else if (advance) begin
            dxx <= {3'd0, pxxa} - (old_row ? 19'd0 : {3'd0, pxxb});
            dyy <= {3'd0, pyya} - (old_row ? 19'd0 : {3'd0, pyyb});
            dxy <= {{3{pxya[16]}}, pxya} - (old_row ? 20'd0 : {{3{pxyb[16]}}, pxyb});
        end
    end

    wire [18:0] col_xx = (first_row ? 19'd0 : tap_vxx) + dxx;
    wire [18:0] col_yy = (first_row ? 19'd0 : tap_vyy) + dyy;
    wire [19:0] col_xy = (first_row ? 20'd0 : tap_vxy) + dxy;

    // ------------------------------------------------------------------------
    // Window sums over seven columns, kept as a running sum
    // ------------------------------------------------------------------------

    // The window sums, and every stage from the line memory taps to them,
    // keep their reset. A running sum is only exact when its history starts
    // cleared, and an unknown that enters it in four-state simulation stays.

    reg [18:0] colxx [0:6];
    reg [18:0] colyy [0:6];
    reg [19:0] colxy [0:6];
    reg [21:0] sum_xx, sum_yy;
    reg [22:0] sum_xy;

    integer k;
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            for (k = 0; k < 7; k = k + 1) begin
                colxx[k] <= 19'd0;
                colyy[k] <= 19'd0;
                colxy[k] <= 20'd0;
            end
            sum_xx <= 22'd0;
            sum_yy <= 22'd0;
            sum_xy <= 23'd0;
        end else if (advance) begin
            colxx[0] <= col_xx;
            colyy[0] <= col_yy;
            colxy[0] <= col_xy;
            for (k = 1; k < 7; k = k + 1) begin
                colxx[k] <= colxx[k-1];
                colyy[k] <= colyy[k-1];
                colxy[k] <= colxy[k-1];
            end
            sum_xx <= sum_xx + {3'd0, col_xx} - {3'd0, colxx[6]};
            sum_yy <= sum_yy + {3'd0, col_yy} - {3'd0, colyy[6]};
            sum_xy <= sum_xy + {{3{col_xy[19]}}, col_xy} - {{3{colxy[6][19]}}, colxy[6]};
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // (a + b)^2 = 4h^2 + l(4h + 1) with h = (a + b) >> 1 and l its low bit,
    // which keeps every multiplier operand within 18 signed bits
    wire [17:0] scale_sum = {1'b0, sum_xx[21:5]} + {1'b0, sum_yy[21:5]};

    reg signed [17:0] op_a, op_b, op_c, op_h;
    reg               op_l;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [35:0] prod_ab, prod_cc, prod_hh;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [37:0] half_h;
    reg               half_l;
    reg signed [34:0] diff_abc;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [37:0] corr;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [34:0] response;

    always @(posedge clk_pix) begin
        if (advance) begin
            op_a     <= $signed({1'b0, sum_xx[21:5]});
            op_b     <= $signed({1'b0, sum_yy[21:5]});
            op_c     <= $signed(sum_xy[22:5]);
            op_h     <= $signed({1'b0, scale_sum[17:1]});
            op_l     <= scale_sum[0];

            prod_ab  <= op_a * op_b;
            prod_cc  <= op_c * op_c;
            prod_hh  <= op_h * op_h;
            half_h   <= {{20{op_h[17]}}, op_h};
            half_l   <= op_l;

            diff_abc <= prod_ab[34:0] - prod_cc[34:0];
            corr     <= (({{2{prod_hh[35]}}, prod_hh} <<< 2) + (half_l ? ((half_h <<< 2) + 38'sd1) : 38'sd0)) >>> 4;

            response <= diff_abc - corr[34:0];
        end
    end

    // ------------------------------------------------------------------------
    // Non-maximum suppression
    // ------------------------------------------------------------------------

    // x0 .. x4 hold the current row, up1 / up2 the two rows above, all five
    // columns wide. The centre x2 must reach every earlier neighbour and
    // exceed every later one. Rows above are killed by any later pixel that
    // reaches them, and their flags travel in the line memory.
    reg signed [34:0] x1, x2, x3, x4;
    reg signed [34:0] up1 [1:4];
    reg signed [34:0] up2 [1:4];

    wire signed [34:0] x0   = response;
    wire signed [34:0] u1_0 = $signed(tap_ra);
    wire signed [34:0] u2_0 = $signed(tap_rb);

    integer m;
    reg        beats_all;
    reg        kill_up1, kill_up2;
    reg        above_threshold;
    reg signed [34:0] decide_response;

    wire signed [35:0] threshold_ext = $signed({4'd0, threshold_frame});

    always @(posedge clk_pix) begin
        if (advance) begin
            x1 <= x0;
            x2 <= x1;
            x3 <= x2;
            x4 <= x3;
            up1[1] <= u1_0;
            up2[1] <= u2_0;
            for (m = 2; m < 5; m = m + 1) begin
                up1[m] <= up1[m-1];
                up2[m] <= up2[m-1];
            end

            beats_all <= (x2 >= u1_0)   && (x2 >= up1[1]) && (x2 >= up1[2]) &&
                         (x2 >= up1[3]) && (x2 >= up1[4]) &&
                         (x2 >= u2_0)   && (x2 >= up2[1]) && (x2 >= up2[2]) &&
                         (x2 >= up2[3]) && (x2 >= up2[4]) &&
                         (x2 >= x3) && (x2 >= x4) && (x2 > x1) && (x2 > x0);
            kill_up1  <= (x0 >= up1[2]) || (x1 >= up1[2]) || (x2 >= up1[2]) ||
                         (x3 >= up1[2]) || (x4 >= up1[2]);
            kill_up2  <= (x0 >= up2[2]) || (x1 >= up2[2]) || (x2 >= up2[2]) ||
                         (x3 >= up2[2]) || (x4 >= up2[2]);
            above_threshold <= ($signed({up2[2][34], up2[2]}) > threshold_ext);
            decide_response <= up2[2];
        end
    end

    wire flag_a = beats_all;
    wire flag_b = tap_fa && !kill_up1;

    // ------------------------------------------------------------------------
    // Decision position and grid rows
    // ------------------------------------------------------------------------

    reg signed [9:0] decide_row;
    reg [9:0]        decide_col;
    reg [3:0]        decide_cell;
    reg [5:0]        decide_offs;
    reg [5:0]        decide_row_in_grid;

    wire decide_bounds = !decide_row[9] && (decide_row >= 10'sd8) && (decide_row <= 10'sd471) &&
                         (decide_col >= 10'd8) && (decide_col <= 10'd631);
    wire decide_cand   = tap_fb && !kill_up2 && above_threshold && decide_bounds;
    wire row_end       = (decide_col == 10'd639);
    wire grid_end      = row_end && !decide_row[9] && (decide_row_in_grid == 6'd39) &&
                         (decide_row < 10'sd440) && (frame_state == F_OPEN) && px_valid;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            decide_row         <= DECIDE_ROW_START;
            decide_col         <= DECIDE_COL_START;
            decide_cell        <= DECIDE_CELL_START;
            decide_offs        <= DECIDE_OFFS_START;
            decide_row_in_grid <= 6'd0;
        end else if (start) begin
            decide_row         <= DECIDE_ROW_START;
            decide_col         <= DECIDE_COL_START;
            decide_cell        <= DECIDE_CELL_START;
            decide_offs        <= DECIDE_OFFS_START;
            decide_row_in_grid <= 6'd32;
        end else if (advance) begin
            if (row_end) begin
                decide_col  <= 10'd0;
                decide_cell <= 4'd0;
                decide_offs <= 6'd0;
                decide_row  <= decide_row + 10'sd1;
                decide_row_in_grid <= (decide_row_in_grid == 6'd39) ? 6'd0 : decide_row_in_grid + 6'd1;
            end else begin
                decide_col <= decide_col + 10'd1;
                if (decide_offs == 6'd39) begin
                    decide_offs <= 6'd0;
                    decide_cell <= decide_cell + 4'd1;
                end else begin
                    decide_offs <= decide_offs + 6'd1;
                end
            end
        end
    end

    reg        cand_valid;
    reg [34:0] cand_response;
    reg [9:0]  cand_x;
    reg [8:0]  cand_y;
    reg [3:0]  cand_column;
    reg        grid_pulse;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            cand_valid <= 1'b0;
            grid_pulse <= 1'b0;
        end else begin
            cand_valid <= advance && decide_cand;
            grid_pulse <= advance && grid_end;
        end
    end

    always @(posedge clk_pix) begin
        if (advance && decide_cand) begin
            cand_response <= decide_response;
            cand_x        <= decide_col;
            cand_y        <= decide_row[8:0];
            cand_column   <= decide_cell;
        end
    end

    // ------------------------------------------------------------------------
    // Line memory write word
    // ------------------------------------------------------------------------

    assign line_d = {flag_b, flag_a, tap_ra, response,
                     col_xy, col_yy, col_xx,
                     line_q[W_G +: 80], smooth,
                     tap_i1, pixel};

    // ------------------------------------------------------------------------
    // Cells and reports
    // ------------------------------------------------------------------------

    harris_cells cells (
        .clk              (clk_pix),
        .rst_n            (rst_pix_n),
        .frame_open       (start),
        .frame_number     (start_frame),
        .grid_done        (grid_pulse),
        .frame_close      (close_pulse),
        .close_count      (close_count),
        .cand_valid       (cand_valid),
        .cand_response    (cand_response),
        .cand_x           (cand_x),
        .cand_y           (cand_y),
        .cand_column      (cand_column),
        .mask_query_frame (mask_query_frame),
        .mask_query_row   (mask_query_row),
        .mask_query_ready (mask_query_ready),
        .mask_query_bits  (mask_query_bits),
        .det_valid        (det_valid),
        .det_marker       (det_marker),
        .det_frame        (det_frame),
        .det_cell         (det_cell),
        .det_x            (det_x),
        .det_y            (det_y),
        .det_strength     (det_strength),
        .cand_dropped     (cand_dropped),
        .mask_late        (mask_late)
    );

endmodule
