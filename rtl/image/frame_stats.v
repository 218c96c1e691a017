// ============================================================================
// frame_stats.v
// Per-frame pixel histogram and full-scale count
// ============================================================================

// A stored count is used only where the bin's hit bit is set, so the count
// memory may start with any content and is never cleared. The hit bits of
// the counting frame are cleared at its px_sof and copied, when its readout
// starts, into a shift register that the readout steps through bin by bin.

module frame_stats (
    input  wire        clk_pix,
    input  wire        rst_pix_n,

    // pixel stream
    input  wire        px_valid,
    input  wire [9:0]  px_data,
    input  wire        px_sof,
    input  wire        px_eof,
    input  wire [15:0] px_frame,
    input  wire [9:0]  px_rows,
    input  wire [7:0]  px_flags,

    // summary and counts of a closed frame
    output reg         st_valid,
    output reg  [15:0] st_frame,
    output reg  [9:0]  st_rows,
    output reg  [7:0]  st_flags,
    output reg  [18:0] st_full,
    output reg         count_valid,
    output reg  [18:0] count_data,
    output reg         count_last
);

    // ------------------------------------------------------------------------
    // Counting frame
    // ------------------------------------------------------------------------

    wire [5:0]  px_bin  = px_data[9:4];
    wire        px_full = px_valid & (px_data == 10'h3FF);

    reg         count_bank;
    reg  [63:0] count_hits;
    reg         frame_pixels;
    reg  [18:0] full_count;

    // A frame that closes without a pixel hands its bank back, so the next
    // frame counts in it and the bank of the frame before stays untouched
    // while it is read.
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            count_bank   <= 1'b0;
            count_hits   <= 64'd0;
            frame_pixels <= 1'b0;
            full_count   <= 19'd0;
        end else begin
            if (px_sof) begin
                count_bank   <= ~count_bank;
                count_hits   <= 64'd0;
                frame_pixels <= 1'b0;
                full_count   <= 19'd0;
            end else begin
                if (px_eof && !frame_pixels)
                    count_bank <= ~count_bank;
                if (px_valid) begin
                    count_hits[px_bin] <= 1'b1;
                    frame_pixels       <= 1'b1;
                end
                if (px_full)
                    full_count <= full_count + 19'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    reg closed;

    always @(posedge clk_pix) begin
        if (px_eof) begin
            st_frame <= px_frame;
            st_rows  <= px_rows;
            st_flags <= px_flags;
            st_full  <= full_count;
        end
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            closed   <= 1'b0;
            st_valid <= 1'b0;
        end else begin
            closed   <= px_eof;
            st_valid <= closed;
        end
    end

    // ------------------------------------------------------------------------
    // Readout sequence
    // ------------------------------------------------------------------------

    // A frame that closes while another is read waits in a queue of two, and
    // its hit bits are copied only when its readout starts. The summary
    // leaves in any case two cycles after px_eof.
    reg         reading;
    reg         read_bank;
    reg  [5:0]  read_bin;
    reg  [63:0] read_hits;
    reg  [1:0]  queue_bank;
    reg  [1:0]  queue_empty;
    reg  [1:0]  queue_fill;

    wire read_issue  = reading & ~px_valid;
    wire read_finish = read_issue & (read_bin == 6'd63);
    wire read_free   = ~reading | read_finish;
    wire take_queue  = read_free & queue_fill[0];
    wire take_eof    = read_free & ~queue_fill[0] & px_eof;
    wire push_eof    = px_eof & ~take_eof;
    wire start       = take_queue | take_eof;
    wire start_bank  = take_queue ? queue_bank[0]  : count_bank;
    wire start_empty = take_queue ? queue_empty[0] : ~frame_pixels;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            reading     <= 1'b0;
            read_bank   <= 1'b0;
            read_bin    <= 6'd0;
            read_hits   <= 64'd0;
            queue_bank  <= 2'b00;
            queue_empty <= 2'b00;
            queue_fill  <= 2'b00;
        end else begin
            if (start) begin
                reading   <= 1'b1;
                read_bank <= start_bank;
                read_bin  <= 6'd0;
                read_hits <= start_empty ? 64'd0 : count_hits;
            end else if (read_issue) begin
                reading   <= ~read_finish;
                read_bin  <= read_bin + 6'd1;
                read_hits <= {1'b0, read_hits[63:1]};
            end

            // queue of two, head in bit 0
            case ({take_queue, push_eof})
                2'b01: begin
                    if (queue_fill[0]) begin
                        queue_bank[1]  <= count_bank;
                        queue_empty[1] <= ~frame_pixels;
                        queue_fill[1]  <= 1'b1;
                    end else begin
                        queue_bank[0]  <= count_bank;
                        queue_empty[0] <= ~frame_pixels;
                        queue_fill[0]  <= 1'b1;
                    end
                end
                2'b10: begin
                    queue_bank[0]  <= queue_bank[1];
                    queue_empty[0] <= queue_empty[1];
                    queue_fill     <= {1'b0, queue_fill[1]};
                end
                2'b11: begin
                    if (queue_fill[1]) begin
                        queue_bank[0]  <= queue_bank[1];
                        queue_empty[0] <= queue_empty[1];
                    end else begin
                        queue_bank[0]  <= count_bank;
                        queue_empty[0] <= ~frame_pixels;
                    end
                    queue_bank[1]  <= count_bank;
                    queue_empty[1] <= ~frame_pixels;
                    queue_fill     <= {queue_fill[1], 1'b1};
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Count memory
    // ------------------------------------------------------------------------

    // Two banks of 64 bins, bank in the top address bit. A read never uses
    // the word written at the same edge: a pixel takes the forwarded count
    // of the pixel before it instead, and the bank being read is not
    // counted into.
    (* no_rw_check *)
    reg [18:0] counts [0:127];

    reg         pixel_valid;
    reg         pixel_bank;
    reg  [5:0]  pixel_bin;
    reg         pixel_seen;
    reg         pixel_same;
    reg  [18:0] last_count;
    reg  [18:0] ram_q;

    wire [6:0]  read_address = px_valid ? {count_bank, px_bin} : {read_bank, read_bin};
    wire [18:0] base_count   = pixel_same ? last_count : (pixel_seen ? ram_q : 19'd0);
    wire [18:0] new_count    = base_count + 19'd1;

    always @(posedge clk_pix) begin
        if (pixel_valid)
            counts[{pixel_bank, pixel_bin}] <= new_count;
        ram_q <= counts[read_address];
    end

    // ------------------------------------------------------------------------
    // Pixel update
    // ------------------------------------------------------------------------

    // The memory read of a pixel is issued in its own cycle, and the sum is
    // written one cycle later. Only the pixel right behind can meet a
    // count that is not yet in the memory.
    always @(posedge clk_pix) begin
        pixel_bank <= count_bank;
        pixel_bin  <= px_bin;
        pixel_seen <= count_hits[px_bin];
        if (pixel_valid)
            last_count <= new_count;
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            pixel_valid <= 1'b0;
            pixel_same  <= 1'b0;
        end else begin
            pixel_valid <= px_valid;
            pixel_same  <= px_valid & pixel_valid & (pixel_bin == px_bin) &
                           (pixel_bank == count_bank);
        end
    end

    // ------------------------------------------------------------------------
    // Count output
    // ------------------------------------------------------------------------

    reg read_valid;
    reg read_seen;
    reg read_last;

    always @(posedge clk_pix) begin
        read_seen  <= read_hits[0];
        read_last  <= read_finish;
        count_data <= read_seen ? ram_q : 19'd0;
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            read_valid  <= 1'b0;
            count_valid <= 1'b0;
            count_last  <= 1'b0;
        end else begin
            read_valid  <= read_issue;
            count_valid <= read_valid;
            count_last  <= read_valid & read_last;
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Simulation checks
    // ------------------------------------------------------------------------

    // Two banks hold at most the counting frame and the frame being read. A
    // frame with pixels must start its readout before the next px_sof
    // clears its hit bits, and no px_sof may take the bank being read.
    reg check_armed;
    reg reset_seen;
    reg read_used;

    initial begin
        check_armed = 1'b0;
        reset_seen  = 1'b0;
    end

    always @(posedge clk_pix or negedge rst_pix_n)
        if (!rst_pix_n) begin
            check_armed <= 1'b0;
            reset_seen  <= 1'b1;
            read_used   <= 1'b0;
        end else begin
            check_armed <= reset_seen;
            if (start)
                read_used <= ~start_empty;
        end

    always @(posedge clk_pix) begin
        if (check_armed && px_sof &&
            ((queue_fill[0] && !queue_empty[0]) || (queue_fill[1] && !queue_empty[1]) ||
             (reading && read_used && read_bank == ~count_bank))) begin
            $display("%m: ERROR frame opened while the readout of its bank or of a frame with pixels waits");
            $stop;
        end
        if (check_armed && push_eof && queue_fill[1] && !take_queue) begin
            $display("%m: ERROR readout queue overflow");
            $stop;
        end
        if (check_armed && px_valid && (px_sof || px_eof)) begin
            $display("%m: ERROR pixel in the cycle of a frame marker");
            $stop;
        end
    end
`endif

endmodule
