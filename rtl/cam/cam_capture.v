// ============================================================================
// cam_capture.v
// Camera capture, frame sequencing and clock monitor
// ============================================================================

module cam_capture (
    input  wire        cam_pclk,
    input  wire [9:0]  cam_d,
    input  wire        cam_fv,
    input  wire        cam_lv,

    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        trigger,
    input  wire [15:0] trigger_frame,

    output reg         px_valid,
    output reg  [9:0]  px_data,
    output reg  [9:0]  px_col,
    output reg  [8:0]  px_row,
    output reg  [15:0] px_frame,
    output reg         px_sof,
    output reg         px_eof,
    output reg  [9:0]  px_rows,
    output reg  [7:0]  px_flags,

    output reg         frame_with_rows,
    output reg         trig_done,
    output reg  [7:0]  prev_flags,
    output wire        lost,
    output reg         cam_event_valid,
    output reg         cam_event_rejoin,
    output reg  [15:0] cam_event_frame
);

    // event flag bits
    localparam F_LOST        = 0;
    localparam F_SHORT       = 1;
    localparam F_LONG_FRAME  = 2;
    localparam F_LONG_LINE   = 3;
    localparam F_SHORT_LINE  = 4;
    localparam F_NO_FRAME    = 5;
    localparam F_UNTRIGGERED = 6;

    localparam [9:0] LINE_PIXELS = 10'd640;
    localparam [9:0] FRAME_ROWS  = 10'd480;

    // ------------------------------------------------------------------------
    // Clock monitor
    // ------------------------------------------------------------------------

    // The edge toggle has its own reset, released from the pix reset alone,
    // so edges are still counted while the capture domain is held for a lost
    // clock.
    wire monitor_rst_n;

    reset_sync #(.STAGES(3)) monitor_release (
        .clk    (cam_pclk),
        .arst_n (rst_pix_n),
        .rst_n  (monitor_rst_n)
    );

    reg edge_toggle;

    always @(posedge cam_pclk or negedge monitor_rst_n) begin
        if (!monitor_rst_n)
            edge_toggle <= 1'b0;
        else
            edge_toggle <= ~edge_toggle;
    end

    wire toggle_seen;
    reg  toggle_last;
    reg  [6:0] quiet;

    sync_bit #(.STAGES(2)) toggle_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (edge_toggle),
        .q     (toggle_seen)
    );

    wire pclk_edge = toggle_seen ^ toggle_last;
    reg  clock_lost;
    reg  capture_hold;
    reg  reset_lost;

    // The clock loss clears once the reset loss below has taken over, and
    // the capture reset is only pulsed here (capture_hold), so the release
    // is counted in PCLK edges alone.
    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            toggle_last  <= 1'b0;
            quiet        <= 7'd0;
            clock_lost   <= 1'b0;
            capture_hold <= 1'b0;
        end else begin
            toggle_last <= toggle_seen;

            if (pclk_edge)
                quiet <= 7'd0;
            else if (quiet != 7'd127)
                quiet <= quiet + 7'd1;

            // more than 64 cycles without an edge
            capture_hold <= !pclk_edge && quiet == 7'd64;
            if (!pclk_edge && quiet == 7'd64)
                clock_lost <= 1'b1;
            else if (reset_lost)
                clock_lost <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Capture domain and crossing resets
    // ------------------------------------------------------------------------

    // The capture reset is a release chain of 16 PCLK stages, cleared by
    // the pix reset or by the one-cycle hold of a clock loss, so the domain
    // leaves reset with the 16th PCLK edge after the clock returns. The hold
    // ends while PCLK has been quiet for 64 pix cycles, so its release meets
    // no PCLK edge unless the clock returns in that cycle. The loss that
    // the capture reset raises below is left out, so that it cannot hold
    // its own reset.
    wire capture_rst_n;
    wire pclk_side_n;
    wire pix_side_n;

    reset_sync #(.STAGES(16)) capture_release (
        .clk    (cam_pclk),
        .arst_n (rst_pix_n & ~capture_hold),
        .rst_n  (capture_rst_n)
    );

    joint_reset #(.STAGES(3)) crossing_reset (
        .clk_a     (cam_pclk),
        .rst_a_n   (capture_rst_n),
        .clk_b     (clk_pix),
        .rst_b_n   (rst_pix_n),
        .joint_a_n (pclk_side_n),
        .joint_b_n (pix_side_n)
    );

    // ------------------------------------------------------------------------
    // Loss by capture reset
    // ------------------------------------------------------------------------

    // A capture reset from any source marks the camera lost until the domain
    // is seen out of reset. It counts only once the domain has run or the
    // clock has been lost since the pix reset, because after the pix reset
    // the domain is released a few PCLK edges later than pix.
    wire capture_running;
    reg  reset_armed;

    sync_bit #(.STAGES(2)) capture_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (capture_rst_n),
        .q     (capture_running)
    );

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            reset_armed <= 1'b0;
            reset_lost  <= 1'b0;
        end else begin
            reset_armed <= reset_armed | capture_running | clock_lost;
            reset_lost  <= reset_armed & ~capture_running;
        end
    end

    assign lost = clock_lost | reset_lost;

    // ------------------------------------------------------------------------
    // Sampling (pclk)
    // ------------------------------------------------------------------------

    reg [9:0] d_in;
    reg       fv_in;
    reg       lv_in;
    reg       fv_last;
    reg       lv_last;
    reg       aligned;
    reg       sampled;

    always @(posedge cam_pclk)
        d_in <= cam_d;

    always @(posedge cam_pclk or negedge pclk_side_n) begin
        if (!pclk_side_n) begin
            fv_in <= 1'b0;
            lv_in <= 1'b0;
        end else begin
            fv_in <= cam_fv;
            lv_in <= cam_lv;
        end
    end

    // Nothing is forwarded until FV has been seen low, so a restart in the
    // middle of a sensor frame never looks like a frame start. The reset
    // value of fv_in is not a sample, so the first cycle after release is
    // skipped.
    always @(posedge cam_pclk or negedge pclk_side_n) begin
        if (!pclk_side_n) begin
            sampled <= 1'b0;
            aligned <= 1'b0;
            fv_last <= 1'b0;
            lv_last <= 1'b0;
        end else begin
            sampled <= 1'b1;
            aligned <= aligned | (sampled & ~fv_in);
            fv_last <= aligned & fv_in;
            lv_last <= aligned & lv_in;
        end
    end

    wire sample_write = aligned &
                        ((fv_in & lv_in) | (fv_in ^ fv_last) | (lv_in ^ lv_last));

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    // The pix side drains faster than the sensor fills, so the full flag
    // and level are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        sample_full;
    wire [10:0] sample_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] sample;
    wire        sample_empty;
    wire        pop;

    async_fifo #(.WIDTH(12), .DEPTH_LOG2(10)) samples (
        .wr_clk   (cam_pclk),
        .wr_rst_n (pclk_side_n),
        .wr_en    (sample_write),
        .wr_data  ({fv_in, lv_in, d_in}),
        .wr_full  (sample_full),
        .wr_level (sample_level),
        .rd_clk   (clk_pix),
        .rd_rst_n (pix_side_n),
        .rd_en    (pop),
        .rd_data  (sample),
        .rd_empty (sample_empty)
    );

    // ------------------------------------------------------------------------
    // Sample decode (pix)
    // ------------------------------------------------------------------------

    reg prev_fv;
    reg prev_lv;

    wire       s_fv      = sample[11];
    wire       s_lv      = sample[10];
    wire [9:0] s_d       = sample[9:0];
    wire       s_pixel   = s_fv & s_lv;
    wire       was_line  = prev_fv & prev_lv;
    wire       line_end  = was_line & ~s_pixel;
    wire       fv_rise   = s_fv & ~prev_fv;
    wire       fv_fall   = ~s_fv & prev_fv;
    wire       line_rise = s_pixel & ~was_line;

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    localparam S_CLOSED = 3'd0;
    localparam S_ARMED  = 3'd1;
    localparam S_ACTIVE = 3'd2;
    localparam S_PAD    = 3'd3;
    localparam S_CLOSE  = 3'd4;
    localparam S_OPEN   = 3'd5;

    reg  [2:0]  state;
    reg  [15:0] frame_number;
    reg  [15:0] pending_frame;
    reg  [9:0]  col;
    reg  [9:0]  row;
    reg  [9:0]  last_pixel;
    reg  [7:0]  frame_flags;
    reg  [7:0]  window_flags;
    reg         tail_full;
    reg         trig_pending;
    reg         lose_pending;
    reg         rejoin_pending;
    reg         reported_lost;
    reg         lost_last;
    reg         reopen;
    reg         pad_closing;
    reg         pad_fv_fell;

    wire [9:0] row_next  = row + 10'd1;
    wire       steady    = (state == S_CLOSED) || (state == S_ARMED) || (state == S_ACTIVE);
    wire       take      = steady & ~lose_pending & ~trig_pending;

    assign pop = take & ~sample_empty;

    // the sample history restarts with the crossing
    always @(posedge clk_pix or negedge pix_side_n) begin
        if (!pix_side_n) begin
            prev_fv <= 1'b0;
            prev_lv <= 1'b0;
        end else if (pop) begin
            prev_fv <= s_fv;
            prev_lv <= s_lv;
        end
    end

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            state            <= S_CLOSED;
            frame_number     <= 16'hFFFF;
            pending_frame    <= 16'd0;
            col              <= 10'd0;
            row              <= 10'd0;
            frame_flags      <= 8'd0;
            window_flags     <= 8'd0;
            tail_full        <= 1'b0;
            trig_pending     <= 1'b0;
            lose_pending     <= 1'b0;
            rejoin_pending   <= 1'b0;
            reported_lost    <= 1'b0;
            lost_last        <= 1'b0;
            reopen           <= 1'b0;
            pad_closing      <= 1'b0;
            pad_fv_fell      <= 1'b0;
            px_valid         <= 1'b0;
            px_frame         <= 16'hFFFF;
            px_sof           <= 1'b0;
            px_eof           <= 1'b0;
            frame_with_rows  <= 1'b0;
            trig_done        <= 1'b0;
            cam_event_valid  <= 1'b0;
            cam_event_rejoin <= 1'b0;
            cam_event_frame  <= 16'd0;
        end else begin
            px_valid        <= 1'b0;
            px_sof          <= 1'b0;
            px_eof          <= 1'b0;
            frame_with_rows <= 1'b0;
            trig_done       <= 1'b0;
            cam_event_valid <= 1'b0;

            // requests
            lost_last <= lost;
            if (trigger) begin
                trig_pending  <= 1'b1;
                pending_frame <= trigger_frame;
            end
            if (lost && !lost_last) begin
                lose_pending   <= 1'b1;
                rejoin_pending <= 1'b0;
            end
            if (!lost && lost_last)
                rejoin_pending <= 1'b1;

            case (state)

                // pad a short or cut line with its last pixel
                S_PAD: begin
                    px_valid <= 1'b1;
                    if (col == LINE_PIXELS - 10'd1) begin
                        col <= 10'd0;
                        row <= row_next;
                        if (row_next == FRAME_ROWS) begin
                            tail_full <= ~pad_fv_fell & ~pad_closing;
                            state     <= S_CLOSE;
                        end else if (pad_fv_fell) begin
                            frame_flags[F_SHORT]  <= 1'b1;
                            window_flags[F_SHORT] <= 1'b1;
                            state                 <= S_CLOSE;
                        end else if (pad_closing) begin
                            state <= S_CLOSE;
                        end else begin
                            state <= S_ACTIVE;
                        end
                    end else begin
                        col <= col + 10'd1;
                    end
                end

                S_CLOSE: begin
                    px_eof          <= 1'b1;
                    frame_with_rows <= (row != 10'd0);
                    state           <= reopen ? S_OPEN : S_CLOSED;
                    reopen          <= 1'b0;
                end

                S_OPEN: begin
                    px_sof       <= 1'b1;
                    px_frame     <= pending_frame;
                    frame_number <= pending_frame;
                    trig_done    <= 1'b1;
                    trig_pending <= 1'b0;
                    col          <= 10'd0;
                    row          <= 10'd0;
                    if (lost) begin
                        frame_flags  <= 8'd1 << F_LOST;
                        window_flags <= 8'd1 << F_LOST;
                        state        <= S_CLOSE;
                    end else begin
                        frame_flags  <= 8'd0;
                        window_flags <= 8'd0;
                        state        <= S_ARMED;
                        if (rejoin_pending) begin
                            rejoin_pending   <= 1'b0;
                            reported_lost    <= 1'b0;
                            cam_event_valid  <= 1'b1;
                            cam_event_rejoin <= 1'b1;
                            cam_event_frame  <= pending_frame;
                        end
                    end
                end

                default: begin
                    if (lose_pending) begin
                        lose_pending <= 1'b0;
                        if (!reported_lost) begin
                            reported_lost    <= 1'b1;
                            cam_event_valid  <= 1'b1;
                            cam_event_rejoin <= 1'b0;
                            cam_event_frame  <= frame_number;
                        end
                        if (state != S_CLOSED) begin
                            frame_flags[F_LOST]  <= 1'b1;
                            window_flags[F_LOST] <= 1'b1;
                            close_open_frame(1'b0);
                        end
                    end else if (trig_pending) begin
                        if (state == S_ARMED) begin
                            frame_flags[F_NO_FRAME]  <= 1'b1;
                            window_flags[F_NO_FRAME] <= 1'b1;
                        end else if (state == S_ACTIVE) begin
                            frame_flags[F_SHORT]  <= 1'b1;
                            window_flags[F_SHORT] <= 1'b1;
                        end
                        if (state == S_CLOSED)
                            state <= S_OPEN;
                        else
                            close_open_frame(1'b1);
                    end else if (pop) begin
                        take_sample;
                    end
                end

            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Stream and event fields (pix)
    // ------------------------------------------------------------------------

    // Fields are read only with their strobe, and the strobes are set in the
    // same states and cycles as the writes below.
    wire pixel_take = pop & ~lose_pending & ~trig_pending & s_pixel & (col != LINE_PIXELS) &
                      ((state == S_ARMED && fv_rise) || state == S_ACTIVE);

    always @(posedge clk_pix) begin
        case (state)
            S_PAD: begin
                px_data <= last_pixel;
                px_col  <= col;
                px_row  <= row[8:0];
            end

            S_CLOSE: begin
                px_rows  <= row;
                px_flags <= frame_flags;
            end

            S_OPEN:
                prev_flags <= window_flags;

            default: begin
                if (pixel_take) begin
                    px_data    <= s_d;
                    px_col     <= col;
                    px_row     <= row[8:0];
                    last_pixel <= s_d;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer steps
    // ------------------------------------------------------------------------

    // Close the open frame. A line cut after its first pixel is a short
    // line. Below 640 pixels its row is padded first; a row that already
    // holds 640 pixels (the rest of a long line being dropped) is whole and
    // is ended as at the end of a line.
    task close_open_frame;
        input then_open;
        begin
            reopen <= then_open;
            if (state == S_ACTIVE && col != 10'd0) begin
                frame_flags[F_SHORT_LINE]  <= 1'b1;
                window_flags[F_SHORT_LINE] <= 1'b1;
            end
            if (state == S_ACTIVE && col != 10'd0 && col != LINE_PIXELS) begin
                pad_closing <= 1'b1;
                pad_fv_fell <= 1'b0;
                state       <= S_PAD;
            end else begin
                if (state == S_ACTIVE && col == LINE_PIXELS) begin
                    col <= 10'd0;
                    row <= row_next;
                end
                state <= S_CLOSE;
            end
        end
    endtask

    task take_sample;
        begin
            // tail of a frame closed at 480 rows, or a frame nobody asked for
            if (fv_fall)
                tail_full <= 1'b0;
            if (tail_full && line_rise) begin
                window_flags[F_LONG_FRAME] <= 1'b1;
                tail_full                  <= 1'b0;
            end
            if (state == S_CLOSED && fv_rise)
                window_flags[F_UNTRIGGERED] <= 1'b1;

            if ((state == S_ARMED && fv_rise) || state == S_ACTIVE) begin
                state <= S_ACTIVE;

                if (s_pixel) begin
                    if (col != LINE_PIXELS) begin
                        px_valid <= 1'b1;
                        col      <= col + 10'd1;
                    end else begin
                        frame_flags[F_LONG_LINE]  <= 1'b1;
                        window_flags[F_LONG_LINE] <= 1'b1;
                    end
                end else if (line_end && col != LINE_PIXELS) begin
                    frame_flags[F_SHORT_LINE]  <= 1'b1;
                    window_flags[F_SHORT_LINE] <= 1'b1;
                    pad_closing                <= 1'b0;
                    pad_fv_fell                <= fv_fall;
                    state                      <= S_PAD;
                end else if (line_end) begin
                    col <= 10'd0;
                    row <= row_next;
                    if (row_next == FRAME_ROWS) begin
                        tail_full <= s_fv;
                        state     <= S_CLOSE;
                    end else if (fv_fall) begin
                        frame_flags[F_SHORT]  <= 1'b1;
                        window_flags[F_SHORT] <= 1'b1;
                        state                 <= S_CLOSE;
                    end
                end else if (fv_fall) begin
                    frame_flags[F_SHORT]  <= 1'b1;
                    window_flags[F_SHORT] <= 1'b1;
                    state                 <= S_CLOSE;
                end
            end
        end
    endtask

endmodule
