// ============================================================================
// image_writer.v
// Image rows and statistics packets into the image FIFO
// ============================================================================

// A row packet is written word by word as its pixels arrive, so the write
// port is busy about one cycle in three. Rows and statistics packets never
// overlap: a row is admitted only while no statistics packet is pending,
// and a statistics packet starts only when no row is open. wr_level counts
// the words written up to the cycle before, so the word held in the output
// register is added to it in every room check.

module image_writer #(
    parameter CAMERA = 0
) (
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

    // trigger number and frame selection
    // Bits 14 to 0 of the trigger number are not needed (frame number below).
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] trigger_number,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        select_settled,
    input  wire [15:0] select_frame,
    input  wire        select_this,

    // summary and counts from frame_stats
    input  wire        st_valid,
    input  wire [15:0] st_frame,
    input  wire [9:0]  st_rows,
    input  wire [7:0]  st_flags,
    input  wire [18:0] st_full,
    input  wire        count_valid,
    input  wire [18:0] count_data,
    // The packet ends on its 68th word, so count_last is checked only in
    // simulation.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        count_last,
    /* verilator lint_on UNUSEDSIGNAL */

    // image FIFO write side
    output wire        wr_en,
    output wire [35:0] wr_data,
    input  wire [10:0] wr_level,
    input  wire        wr_up
);

    localparam [1:0]  CAMERA_ID   = CAMERA;
    localparam [9:0]  LAST_COLUMN = 10'd639;
    localparam [6:0]  LAST_WORD   = 7'd67;

    // room for a row and a statistics packet (216 + 68), and for one
    // statistics packet (68), as the highest level that still leaves it
    localparam [10:0] ROW_LEVEL   = 11'd740;
    localparam [10:0] STATS_LEVEL = 11'd956;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg         out_valid;
    reg         out_last;
    reg         out_stats;
    reg  [31:0] out_word;

    assign wr_en   = out_valid & wr_up;
    assign wr_data = {3'd0, out_last, out_word};

    wire row_room   = out_valid ? (wr_level < ROW_LEVEL)   : (wr_level <= ROW_LEVEL);
    wire stats_room = out_valid ? (wr_level < STATS_LEVEL) : (wr_level <= STATS_LEVEL);

    // ------------------------------------------------------------------------
    // Frame selection
    // ------------------------------------------------------------------------

    // The selection of the open frame is kept once seen, because
    // select_frame moves on at the next trigger while the frame may still
    // be open.
    wire select_match = select_settled & (select_frame == px_frame);
    reg  select_known;
    reg  select_set;

    wire known_now    = select_known | select_match;
    wire selected_now = select_match ? select_this : select_set;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            select_known <= 1'b0;
            select_set   <= 1'b0;
        end else if (select_match) begin
            select_known <= 1'b1;
            select_set   <= select_this;
        end else if (px_sof) begin
            select_known <= 1'b0;
            select_set   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Row admission and drop count
    // ------------------------------------------------------------------------

    // Rows that arrive before the selection is known are counted with the
    // dropped rows, and the count is kept only if the frame turns out
    // selected, because no row of an unselected frame is ever counted.
    reg         row_open;
    reg  [1:0]  closing;
    reg         seq_busy;
    reg  [9:0]  rows_dropped;

    wire stats_busy = (closing != 2'd0) | seq_busy;
    wire row_first  = px_valid & (px_col == 10'd0);
    wire row_admit  = row_first & known_now & selected_now & ~stats_busy & wr_up & row_room;
    wire row_drop   = row_first & ~row_admit & (selected_now | ~known_now);

    // a row is cut when the FIFO leaves the running state before its last
    // word is written
    wire row_cut    = ~wr_up & (row_open | (out_valid & ~out_stats));

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            rows_dropped <= 10'd0;
        else if (px_sof)
            rows_dropped <= 10'd0;
        else
            rows_dropped <= rows_dropped + {9'd0, row_drop} + {9'd0, row_cut};
    end

    // ------------------------------------------------------------------------
    // Summaries and counts from frame_stats
    // ------------------------------------------------------------------------

    // The drop count of a frame is taken one cycle after its px_eof, so that
    // a cut of the last row's last word, seen in that cycle at the latest, is
    // in it. It waits beside the summary, which comes one cycle later.
    reg         close_pending;
    reg  [9:0]  drops_held;
    wire        seq_end;

    wire [9:0]  drops_now   = (select_known & select_set) ? rows_dropped : 10'd0;
    wire [9:0]  frame_drops = close_pending ? drops_now : drops_held;

    always @(posedge clk_pix) begin
        if (close_pending)
            drops_held <= drops_now;
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            close_pending <= 1'b0;
            closing       <= 2'd0;
        end else begin
            close_pending <= px_eof;
            case ({px_eof, seq_end})
                2'b10:   closing <= (closing == 2'd3) ? closing : closing + 2'd1;
                2'b01:   closing <= (closing == 2'd0) ? closing : closing - 2'd1;
                default: ;
            endcase
        end
    end

    reg  [62:0] summary_mem [0:3];
    reg  [1:0]  summary_write;
    reg  [1:0]  summary_read;
    reg  [2:0]  summary_fill;
    reg  [18:0] count_mem [0:15];
    reg  [3:0]  count_write;
    reg  [3:0]  count_read;
    reg  [4:0]  count_fill;
    wire        count_pop;

    wire [62:0] summary     = summary_mem[summary_read];
    wire [15:0] head_frame  = summary[62:47];
    wire [9:0]  head_rows   = summary[46:37];
    wire [7:0]  head_flags  = summary[36:29];
    wire [18:0] head_full   = summary[28:10];
    wire [9:0]  head_drops  = summary[9:0];
    wire [18:0] head_count  = count_mem[count_read];

    always @(posedge clk_pix) begin
        if (st_valid)
            summary_mem[summary_write] <= {st_frame, st_rows, st_flags, st_full, frame_drops};
        if (count_valid)
            count_mem[count_write] <= count_data;
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            summary_write <= 2'd0;
            summary_read  <= 2'd0;
            summary_fill  <= 3'd0;
            count_write   <= 4'd0;
            count_read    <= 4'd0;
            count_fill    <= 5'd0;
        end else begin
            if (st_valid)
                summary_write <= summary_write + 2'd1;
            if (seq_end)
                summary_read <= summary_read + 2'd1;
            summary_fill <= summary_fill + {2'd0, st_valid} - {2'd0, seq_end};
            if (count_valid)
                count_write <= count_write + 4'd1;
            if (count_pop)
                count_read <= count_read + 4'd1;
            count_fill <= count_fill + {4'd0, count_valid} - {4'd0, count_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Frame number
    // ------------------------------------------------------------------------

    // The 32-bit number is the latest trigger number whose low half is the
    // frame's, taken from the open frame for rows and from the summary at
    // the head for a statistics packet. A frame is at most a few triggers
    // old, so the high half is one less only when the low half of the
    // trigger number has wrapped past the frame's, which the top bits show.
    wire [15:0] frame_pick = stats_busy ? head_frame : px_frame;
    reg  [15:0] frame_low;
    reg  [15:0] frame_high;

    always @(posedge clk_pix) begin
        frame_low  <= frame_pick;
        frame_high <= trigger_number[31:16] - {15'd0, frame_pick[15] & ~trigger_number[15]};
    end

    // ------------------------------------------------------------------------
    // Statistics sequence
    // ------------------------------------------------------------------------

    // Every summary runs through all 68 words, so its counts are taken from
    // the count queue also when the packet is dropped or cut.
    reg         seq_write;
    reg  [6:0]  seq_index;
    reg  [7:0]  stats_drops;

    wire seq_start  = ~seq_busy & ~row_open & (summary_fill != 3'd0);
    wire seq_admit  = seq_start & wr_up & stats_room;
    wire seq_step   = seq_busy & ((seq_index[6:2] == 5'd0) | (count_fill != 5'd0));
    wire stats_cut  = ~wr_up & ((seq_busy & seq_write) | (out_valid & out_stats));
    wire stats_emit = seq_step & seq_write & ~stats_cut;
    wire stats_done = out_valid & out_stats & out_last & wr_up;

    assign seq_end   = seq_step & (seq_index == LAST_WORD);
    assign count_pop = seq_step & (seq_index[6:2] != 5'd0);

    wire [1:0] stats_lost = {1'b0, seq_start & ~seq_admit} + {1'b0, stats_cut};
    wire [8:0] drops_sum  = {1'b0, stats_done ? 8'd0 : stats_drops} + {7'd0, stats_lost};

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            seq_busy    <= 1'b0;
            seq_write   <= 1'b0;
            seq_index   <= 7'd0;
            stats_drops <= 8'd0;
        end else begin
            if (seq_start) begin
                seq_busy  <= 1'b1;
                seq_write <= seq_admit;
                seq_index <= 7'd0;
            end else if (seq_step) begin
                seq_index <= seq_index + 7'd1;
                if (seq_end) begin
                    seq_busy  <= 1'b0;
                    seq_write <= 1'b0;
                end
            end
            if (stats_cut)
                seq_write <= 1'b0;
            stats_drops <= drops_sum[8] ? 8'hFF : drops_sum[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Row words
    // ------------------------------------------------------------------------

    reg         row_frame_word;
    reg  [1:0]  row_phase;
    reg  [19:0] row_pack;

    // position of the pixel in its word, restarted by the row's first pixel
    wire [1:0] phase      = row_admit ? 2'd0 : row_phase;
    wire       row_pixel  = px_valid & (row_open | row_admit);
    wire       row_end    = row_pixel & (px_col == LAST_COLUMN);
    wire       row_packed = row_pixel & (phase == 2'd2);
    wire       row_emit   = (row_admit | row_frame_word | row_end | row_packed) & ~row_cut;

    always @(posedge clk_pix) begin
        if (row_pixel && phase == 2'd0)
            row_pack[9:0] <= px_data;
        if (row_pixel && phase == 2'd1)
            row_pack[19:10] <= px_data;
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            row_open       <= 1'b0;
            row_frame_word <= 1'b0;
            row_phase      <= 2'd0;
        end else begin
            row_frame_word <= row_admit;
            if (row_admit)
                row_open <= 1'b1;
            else if (row_end | row_cut)
                row_open <= 1'b0;
            if (row_cut)
                row_frame_word <= 1'b0;
            if (row_pixel)
                row_phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output register load
    // ------------------------------------------------------------------------

    // one field per word format, picked by one-hot selects
    wire        use_stats  = seq_busy & seq_write;
    wire        sel_head   = use_stats ? (seq_index == 7'd0) : row_admit;
    wire        sel_frame  = use_stats ? (seq_index == 7'd1) : row_frame_word;
    wire        sel_info   = use_stats & (seq_index == 7'd2);
    wire        sel_data   = use_stats & (seq_index[6:2] != 5'd0 || seq_index == 7'd3);
    wire        sel_pixels = ~use_stats & ~row_admit & ~row_frame_word;
    wire [31:0] head_word  = use_stats ? {4'hA, 4'h6, 8'd67, CAMERA_ID, 4'd0, head_rows} :
                                         {4'hA, 4'h7, 8'd215, CAMERA_ID, 5'd0, px_row};
    wire [18:0] data_word  = (seq_index == 7'd3) ? head_full : head_count;
    wire [29:0] pixel_word = row_end ? {20'd0, px_data} : {px_data, row_pack};
    wire [31:0] next_word  = ({32{sel_head}}   & head_word) |
                             ({32{sel_frame}}  & {frame_high, frame_low}) |
                             ({32{sel_info}}   & {stats_drops, head_flags, 6'd0, head_drops}) |
                             ({32{sel_data}}   & {13'd0, data_word}) |
                             ({32{sel_pixels}} & {2'd0, pixel_word});

    always @(posedge clk_pix) begin
        if (stats_emit | row_emit) begin
            out_word  <= next_word;
            out_last  <= stats_emit ? seq_end : row_end;
            out_stats <= stats_emit;
        end
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            out_valid <= 1'b0;
        else
            out_valid <= stats_emit | row_emit;
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Simulation checks
    // ------------------------------------------------------------------------

    reg       check_armed;
    reg       reset_seen;
    reg [5:0] counts_seen;

    initial begin
        check_armed = 1'b0;
        reset_seen  = 1'b0;
    end

    always @(posedge clk_pix or negedge rst_pix_n)
        if (!rst_pix_n) begin
            check_armed <= 1'b0;
            reset_seen  <= 1'b1;
            counts_seen <= 6'd0;
        end else begin
            check_armed <= reset_seen;
            if (count_valid)
                counts_seen <= counts_seen + 6'd1;
        end

    always @(posedge clk_pix) begin
        if (check_armed && stats_emit && row_emit) begin
            $display("%m: ERROR row and statistics words in one cycle");
            $stop;
        end
        if (check_armed && ((count_valid && count_fill == 5'd16 && !count_pop) ||
                            (st_valid && summary_fill == 3'd4))) begin
            $display("%m: ERROR statistics queue overflow");
            $stop;
        end
        if (check_armed && st_valid && closing == 2'd0) begin
            $display("%m: ERROR summary without a closed frame");
            $stop;
        end
        if (check_armed && count_valid && (count_last != (counts_seen == 6'd63))) begin
            $display("%m: ERROR count_last not on the 64th count");
            $stop;
        end
    end
`endif

endmodule
