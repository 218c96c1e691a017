// ============================================================================
// pyramid_builder.v
// Three-level image pyramid into the core FIFO
// ============================================================================

module pyramid_builder (
    input  wire        clk_pix,
    input  wire        rst_pix_n,

    // pixel stream
    input  wire        px_valid,
    input  wire [9:0]  px_data,
    input  wire [9:0]  px_col,
    input  wire [8:0]  px_row,
    input  wire [15:0] px_frame,
    input  wire        px_sof,
    input  wire        px_eof,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  px_rows,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]  px_flags,

    // pix-to-core FIFO write side
    output wire        pyr_wr_en,
    output wire [35:0] pyr_wr_data,
    input  wire        pyr_wr_full,
    output reg         pyr_overflow,
    output reg         pyr_lost
);

    localparam [1:0] TAG_DATA  = 2'b00;
    localparam [1:0] TAG_ROW   = 2'b01;
    localparam [1:0] TAG_START = 2'b10;
    localparam [1:0] TAG_CLOSE = 2'b11;

    // staging addresses of the three row images
    localparam [8:0] BASE_L1 = 9'd160;
    localparam [8:0] BASE_L2 = 9'd240;

    // cycles after the frame close until every row of the frame is staged
    localparam [3:0] DRAIN_CYCLES = 4'd12;

    // Rows carry the parity of their frame, so that no row of a frame is
    // sent ahead of its frame start or behind its frame close.
    reg frame_open;
    reg frame_parity;

    // ------------------------------------------------------------------------
    // Level 0
    // ------------------------------------------------------------------------

    wire        take      = px_valid && frame_open;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] rounded   = {1'b0, px_data} + 11'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  level0    = (rounded[10:2] > 9'd255) ? 8'd255 : rounded[9:2];

    reg         p0_valid;
    reg         p0_parity;
    reg  [7:0]  p0_pixel;
    reg  [9:0]  p0_col;
    reg  [8:0]  p0_row;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            p0_valid <= 1'b0;
        else
            p0_valid <= take;
    end

    always @(posedge clk_pix) begin
        if (take) begin
            p0_parity <= frame_parity;
            p0_pixel  <= level0;
            p0_col    <= px_col;
            p0_row    <= px_row;
        end
    end

    // two level-0 rows per column, newest in the upper byte; row 0 fills
    // both so that row -1 reads as row 0
    wire [15:0] line0_q;
    wire [7:0]  line0_new = line0_q[15:8];
    wire [7:0]  line0_old = line0_q[7:0];

    pyramid_ram #(
        .WIDTH (16),
        .DEPTH (640),
        .ABITS (10)
    ) line0 (
        .clk     (clk_pix),
        .wr_en   (p0_valid),
        .wr_addr (p0_col),
        .wr_data ({p0_pixel, (p0_row == 9'd0) ? p0_pixel : line0_new}),
        .rd_en   (take),
        .rd_addr (px_col),
        .rd_data (line0_q)
    );

    // ------------------------------------------------------------------------
    // Level 1 from odd level-0 rows
    // ------------------------------------------------------------------------

    wire [9:0]  vert0 = {2'b00, line0_old} + {1'b0, line0_new, 1'b0} + {2'b00, p0_pixel};
    reg  [9:0]  vert0_d1, vert0_d2;

    // column -1 reads as column 0
    wire [9:0]  left0   = (p0_col == 10'd1) ? vert0_d1 : vert0_d2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] sum1    = {2'b00, left0} + {1'b0, vert0_d1, 1'b0} + {2'b00, vert0} + 12'd8;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        make1   = p0_valid && p0_row[0] && p0_col[0];

    reg         p1_valid;
    reg         p1_parity;
    reg  [7:0]  p1_pixel;
    reg  [8:0]  p1_col;
    reg  [7:0]  p1_row;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            p1_valid <= 1'b0;
        else
            p1_valid <= make1;
    end

    always @(posedge clk_pix) begin
        if (p0_valid) begin
            vert0_d1 <= vert0;
            vert0_d2 <= vert0_d1;
        end
        if (make1) begin
            p1_parity <= p0_parity;
            p1_pixel  <= sum1[11:4];
            p1_col    <= p0_col[9:1];
            p1_row    <= p0_row[8:1];
        end
    end

    wire [15:0] line1_q;
    wire [7:0]  line1_new = line1_q[15:8];
    wire [7:0]  line1_old = line1_q[7:0];

    pyramid_ram #(
        .WIDTH (16),
        .DEPTH (320),
        .ABITS (9)
    ) line1 (
        .clk     (clk_pix),
        .wr_en   (p1_valid),
        .wr_addr (p1_col),
        .wr_data ({p1_pixel, (p1_row == 8'd0) ? p1_pixel : line1_new}),
        .rd_en   (make1),
        .rd_addr (p0_col[9:1]),
        .rd_data (line1_q)
    );

    // ------------------------------------------------------------------------
    // Level 2 from odd level-1 rows
    // ------------------------------------------------------------------------

    wire [9:0]  vert1 = {2'b00, line1_old} + {1'b0, line1_new, 1'b0} + {2'b00, p1_pixel};
    reg  [9:0]  vert1_d1, vert1_d2;

    wire [9:0]  left1   = (p1_col == 9'd1) ? vert1_d1 : vert1_d2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] sum2    = {2'b00, left1} + {1'b0, vert1_d1, 1'b0} + {2'b00, vert1} + 12'd8;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        make2   = p1_valid && p1_row[0] && p1_col[0];

    reg         p2_valid;
    reg         p2_parity;
    reg  [7:0]  p2_pixel;
    reg  [7:0]  p2_col;
    reg  [6:0]  p2_row;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            p2_valid <= 1'b0;
        else
            p2_valid <= make2;
    end

    always @(posedge clk_pix) begin
        if (p1_valid) begin
            vert1_d1 <= vert1;
            vert1_d2 <= vert1_d1;
        end
        if (make2) begin
            p2_parity <= p1_parity;
            p2_pixel  <= sum2[11:4];
            p2_col    <= p1_col[8:1];
            p2_row    <= p1_row[7:1];
        end
    end

    // ------------------------------------------------------------------------
    // Word packing, four pixels per word with pixel 4w + k in byte k
    // ------------------------------------------------------------------------

    reg  [23:0] pack0, pack1, pack2;

    reg         word0_valid, word1_valid, word2_valid;
    reg  [31:0] word0, word1, word2;
    reg  [7:0]  word0_index;
    reg  [6:0]  word1_index;
    reg  [5:0]  word2_index;
    reg  [8:0]  word0_row;
    reg  [7:0]  word1_row;
    reg  [6:0]  word2_row;
    reg         word0_parity, word1_parity, word2_parity;

    wire        stage_w2 = word2_valid;
    wire        stage_w1 = word1_valid && !word2_valid;
    wire        stage_w0 = word0_valid && !word1_valid && !word2_valid;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            word0_valid <= 1'b0;
            word1_valid <= 1'b0;
            word2_valid <= 1'b0;
        end else begin
            // a word waits at most two cycles, well inside the four-pixel word time
            if (stage_w0) word0_valid <= 1'b0;
            if (stage_w1) word1_valid <= 1'b0;
            if (stage_w2) word2_valid <= 1'b0;

            if (p0_valid && p0_col[1:0] == 2'b11) word0_valid <= 1'b1;
            if (p1_valid && p1_col[1:0] == 2'b11) word1_valid <= 1'b1;
            if (p2_valid && p2_col[1:0] == 2'b11) word2_valid <= 1'b1;
        end
    end

    // pixels 4w to 4w + 2 of a row are packed before pixel 4w + 3 closes the word
    always @(posedge clk_pix) begin
        if (p0_valid) begin
            pack0 <= {p0_pixel, pack0[23:8]};
            if (p0_col[1:0] == 2'b11) begin
                word0        <= {p0_pixel, pack0};
                word0_index  <= p0_col[9:2];
                word0_row    <= p0_row;
                word0_parity <= p0_parity;
            end
        end
        if (p1_valid) begin
            pack1 <= {p1_pixel, pack1[23:8]};
            if (p1_col[1:0] == 2'b11) begin
                word1        <= {p1_pixel, pack1};
                word1_index  <= p1_col[8:2];
                word1_row    <= p1_row;
                word1_parity <= p1_parity;
            end
        end
        if (p2_valid) begin
            pack2 <= {p2_pixel, pack2[23:8]};
            if (p2_col[1:0] == 2'b11) begin
                word2        <= {p2_pixel, pack2};
                word2_index  <= p2_col[7:2];
                word2_row    <= p2_row;
                word2_parity <= p2_parity;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row staging
    // ------------------------------------------------------------------------

    // One buffer per level is enough, because the sequencer empties a row
    // within 283 cycles and the next row of a level needs 640 or more.
    wire [8:0]  stage_addr = stage_w2 ? (BASE_L2 + {3'd0, word2_index}) :
                             stage_w1 ? (BASE_L1 + {2'd0, word1_index}) : {1'b0, word0_index};
    wire [31:0] stage_data = stage_w2 ? word2 : stage_w1 ? word1 : word0;

    wire        last0 = stage_w0 && (word0_index == 8'd159);
    wire        last1 = stage_w1 && (word1_index == 7'd79);
    wire        last2 = stage_w2 && (word2_index == 6'd39);

    reg         seq_read;
    reg  [8:0]  seq_addr;
    wire [31:0] seq_word;

    pyramid_ram #(
        .WIDTH (32),
        .DEPTH (280),
        .ABITS (9)
    ) staging (
        .clk     (clk_pix),
        .wr_en   (stage_w0 || stage_w1 || stage_w2),
        .wr_addr (stage_addr),
        .wr_data (stage_data),
        .rd_en   (seq_read),
        .rd_addr (seq_addr),
        .rd_data (seq_word)
    );

    // ------------------------------------------------------------------------
    // Frame events
    // ------------------------------------------------------------------------

    // frame starts and closes in arrival order, {close, payload}
    (* ram_style = "distributed" *)
    reg  [40:0] event_fifo [0:7];
    reg  [3:0]  event_count;
    reg  [2:0]  event_head, event_tail;
    reg  [7:0]  now;

    // A close waits until the last pixels of its frame are staged. An age
    // that wraps past 255 only delays the close.
    // entry {stamp, close, payload}
    wire [40:0] event_next  = event_fifo[event_head];
    wire        event_close = event_next[32];
    wire [7:0]  event_age   = now - event_next[40:33];
    wire        event_ready = (event_count != 4'd0) && (!event_close || event_age >= {4'd0, DRAIN_CYCLES});

    // px_rows never exceeds 480, so nine bits carry it
    wire [32:0] close_entry = {1'b1, px_flags, px_rows[8:2], px_rows[8:1], px_rows[8:0]};
    wire [32:0] start_entry = {1'b0, 16'd0, px_frame};
    wire        push_event  = px_sof || (px_eof && frame_open);
    wire        event_full  = (event_count == 4'd8);

    always @(posedge clk_pix) begin
        if (push_event && !event_full)
            event_fifo[event_tail] <= {now, px_sof ? start_entry : close_entry};
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    localparam [1:0] Q_IDLE  = 2'd0;
    localparam [1:0] Q_HEAD  = 2'd1;
    localparam [1:0] Q_WORDS = 2'd2;

    reg  [1:0]  seq_state;
    reg  [1:0]  seq_level;
    reg  [7:0]  seq_count;
    reg  [7:0]  seq_last;
    reg  [8:0]  seq_row;

    reg         ready0, ready1, ready2;
    reg         ready0_parity, ready1_parity, ready2_parity;
    reg         sent_parity;
    reg  [8:0]  ready0_row;
    reg  [7:0]  ready1_row;
    reg  [6:0]  ready2_row;

    reg         out_valid;
    reg  [35:0] out_data;

    wire        due0      = ready0 && (ready0_parity == sent_parity);
    wire        due1      = ready1 && (ready1_parity == sent_parity);
    wire        due2      = ready2 && (ready2_parity == sent_parity);
    wire        pick0     = (seq_state == Q_IDLE) && due0;
    wire        pick1     = (seq_state == Q_IDLE) && !due0 && due1;
    wire        pick2     = (seq_state == Q_IDLE) && !due0 && !due1 && due2;
    wire        pick_row  = pick0 || pick1 || pick2;
    wire        pick_evt  = (seq_state == Q_IDLE) && !due0 && !due1 && !due2 && event_ready;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            frame_open  <= 1'b0;
            frame_parity <= 1'b0;
            sent_parity <= 1'b0;
            now         <= 8'd0;
            event_count <= 4'd0;
            event_head  <= 3'd0;
            event_tail  <= 3'd0;
            seq_state   <= Q_IDLE;
            seq_count   <= 8'd0;
            seq_read    <= 1'b0;
            seq_addr    <= 9'd0;
            ready0      <= 1'b0;
            ready1      <= 1'b0;
            ready2      <= 1'b0;
            out_valid   <= 1'b0;
            pyr_overflow <= 1'b0;
            pyr_lost    <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            seq_read  <= 1'b0;

            now <= now + 8'd1;

            if (px_sof) begin
                frame_open   <= 1'b1;
                frame_parity <= !frame_parity;
            end else if (px_eof) begin
                frame_open <= 1'b0;
            end

            // Frame events come at trigger spacing, so eight entries cover
            // any backlog of the sequencer. An event that finds the queue
            // full is dropped like a FIFO word.
            if (push_event && !event_full) begin
                event_tail <= event_tail + 3'd1;
            end
            if (push_event && event_full)
                pyr_overflow <= 1'b1;
            if (push_event && !event_full && !pick_evt)
                event_count <= event_count + 4'd1;
            else if (!(push_event && !event_full) && pick_evt)
                event_count <= event_count - 4'd1;

            // staged rows
            if (pick0) ready0 <= 1'b0;
            if (pick1) ready1 <= 1'b0;
            if (pick2) ready2 <= 1'b0;
            if (last0) ready0 <= 1'b1;
            if (last1) ready1 <= 1'b1;
            if (last2) ready2 <= 1'b1;

            case (seq_state)
                Q_IDLE: begin
                    if (pick_row) begin
                        seq_state <= Q_HEAD;
                        seq_addr  <= pick0 ? 9'd0 : pick1 ? BASE_L1 : BASE_L2;
                        seq_read  <= 1'b1;
                    end else if (pick_evt) begin
                        event_head <= event_head + 3'd1;
                        if (!event_close)
                            sent_parity <= !sent_parity;
                        out_valid  <= 1'b1;
                    end
                end

                Q_HEAD: begin
                    out_valid <= 1'b1;
                    seq_count <= 8'd0;
                    seq_addr  <= seq_addr + 9'd1;
                    seq_read  <= 1'b1;
                    seq_state <= Q_WORDS;
                end

                Q_WORDS: begin
                    out_valid <= 1'b1;
                    seq_count <= seq_count + 8'd1;
                    seq_addr  <= seq_addr + 9'd1;
                    seq_read  <= 1'b1;
                    if (seq_count == seq_last) begin
                        seq_read  <= 1'b0;
                        seq_state <= Q_IDLE;
                    end
                end

                default: seq_state <= Q_IDLE;
            endcase

            if (out_valid && pyr_wr_full)
                pyr_overflow <= 1'b1;

            // one pulse per lost word or event, for the header flags
            pyr_lost <= (push_event && event_full) || (out_valid && pyr_wr_full);
        end
    end

    // row data of the sequencer, read only while ready or busy
    always @(posedge clk_pix) begin
        if (last0) begin
            ready0_row    <= word0_row;
            ready0_parity <= word0_parity;
        end
        if (last1) begin
            ready1_row    <= word1_row;
            ready1_parity <= word1_parity;
        end
        if (last2) begin
            ready2_row    <= word2_row;
            ready2_parity <= word2_parity;
        end

        if (pick_row) begin
            seq_level <= pick0 ? 2'd0 : pick1 ? 2'd1 : 2'd2;
            seq_row   <= pick0 ? ready0_row : pick1 ? {1'b0, ready1_row} : {2'b00, ready2_row};
            seq_last  <= pick0 ? 8'd159 : pick1 ? 8'd79 : 8'd39;
        end

        case (seq_state)
            Q_IDLE:  if (pick_evt)
                         out_data <= {event_close ? TAG_CLOSE : TAG_START, 2'b00, event_next[31:0]};
            Q_HEAD:  out_data <= {TAG_ROW, 23'd0, seq_level, seq_row};
            Q_WORDS: out_data <= {TAG_DATA, 2'b00, seq_word};
            default: ;
        endcase
    end

    // a full FIFO drops the entry, so the write never waits
    assign pyr_wr_en   = out_valid && !pyr_wr_full;
    assign pyr_wr_data = out_data;

endmodule
