// ============================================================================
// tb_cam_capture.v
// Capture sequencing on a drifting sensor clock
// ============================================================================

`timescale 1ns/1ps

module tb_cam_capture;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg  clk_pix  = 1'b0;
    reg  cam_pclk = 1'b0;
    reg  pclk_run = 1'b1;
    real pclk_half = 13.9;

    always #10 clk_pix = ~clk_pix;

    // PCLK wanders between 34.5 and 40 MHz
    always begin
        #(pclk_half);
        if (pclk_run)
            cam_pclk = ~cam_pclk;
        if ($urandom % 256 == 0) begin
            pclk_half = pclk_half + (($urandom % 2) ? 0.2 : -0.2);
            if (pclk_half < 12.5) pclk_half = 12.5;
            if (pclk_half > 14.5) pclk_half = 14.5;
        end
    end

    reg rst_pix_n = 1'b0;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg  [9:0]  cam_d  = 10'd0;
    reg         cam_fv = 1'b0;
    reg         cam_lv = 1'b0;
    reg         trigger = 1'b0;
    reg  [15:0] trigger_frame = 16'd0;

    wire        px_valid;
    wire [9:0]  px_data;
    wire [9:0]  px_col;
    wire [8:0]  px_row;
    wire [15:0] px_frame;
    wire        px_sof;
    wire        px_eof;
    wire [9:0]  px_rows;
    wire [7:0]  px_flags;
    wire        frame_with_rows;
    wire        trig_done;
    wire [7:0]  prev_flags;
    wire        lost;
    wire        cam_event_valid;
    wire        cam_event_rejoin;
    wire [15:0] cam_event_frame;

    cam_capture dut (
        .cam_pclk         (cam_pclk),
        .cam_d            (cam_d),
        .cam_fv           (cam_fv),
        .cam_lv           (cam_lv),
        .clk_pix          (clk_pix),
        .rst_pix_n        (rst_pix_n),
        .trigger          (trigger),
        .trigger_frame    (trigger_frame),
        .px_valid         (px_valid),
        .px_data          (px_data),
        .px_col           (px_col),
        .px_row           (px_row),
        .px_frame         (px_frame),
        .px_sof           (px_sof),
        .px_eof           (px_eof),
        .px_rows          (px_rows),
        .px_flags         (px_flags),
        .frame_with_rows  (frame_with_rows),
        .trig_done        (trig_done),
        .prev_flags       (prev_flags),
        .lost             (lost),
        .cam_event_valid  (cam_event_valid),
        .cam_event_rejoin (cam_event_rejoin),
        .cam_event_frame  (cam_event_frame)
    );

    // ------------------------------------------------------------------------
    // Expectations
    // ------------------------------------------------------------------------

    localparam LOST = 0, SHORT = 1, LONG_FRAME = 2, LONG_LINE = 3;
    localparam SHORT_LINE = 4, NO_FRAME = 5, UNTRIGGERED = 6;

    integer exp_rows   [0:63];
    integer exp_eof    [0:63];
    integer exp_window [0:63];
    integer line_len   [0:32767];
    integer errors     = 0;
    integer corrupt    = 0;

    function [9:0] pixel_value;
        input integer sensor_frame, r, c;
        pixel_value = (sensor_frame * 37 + r * 5 + c * 3) & 1023;
    endfunction

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Capture release after a clock stop
    // ------------------------------------------------------------------------

    // PCLK edges are counted from the first edge after a gap of more than
    // 2 us, which must find the capture domain in reset, and the domain must
    // leave reset with edge release_edges (16, or +release_edges).
    integer release_edges = 16;
    integer edges_seen    = 0;
    integer releases      = 0;
    reg     counting      = 1'b0;
    real    last_edge     = 0.0;

    initial if ($value$plusargs("release_edges=%d", release_edges)) ;

    always @(posedge cam_pclk) begin
        if (rst_pix_n && $realtime - last_edge > 2000.0) begin
            if (dut.capture_rst_n !== 1'b0)
                fail("PCLK restart with the capture domain out of reset");
            counting   = 1'b1;
            edges_seen = 0;
        end
        last_edge = $realtime;
        if (counting) begin
            edges_seen = edges_seen + 1;
            if (edges_seen > release_edges) begin
                fail("capture domain still in reset after the release count");
                counting = 1'b0;
            end
        end
    end

    always @(posedge dut.capture_rst_n)
        if (counting) begin
            counting = 1'b0;
            releases = releases + 1;
            $display("capture released after %0d PCLK edges", edges_seen);
            if (edges_seen != release_edges)
                fail("capture released after another number of PCLK edges");
        end

    // ------------------------------------------------------------------------
    // Stream checker
    // ------------------------------------------------------------------------

    integer cur_frame   = -1;
    integer want_row    = 0;
    integer want_col    = 0;
    integer open_frames = 0;
    integer eofs        = 0;
    integer sofs        = 0;
    integer dones       = 0;
    integer pixels      = 0;
    integer counted     = 0;
    integer len;
    integer padding = 0;
    reg [9:0] last_data = 10'd0;
    integer lost_events   = 0;
    integer rejoin_events = 0;
    integer want_lost_frame   = -1;
    integer want_rejoin_frame = -1;

    always @(posedge clk_pix) begin
        if (px_sof) begin
            sofs = sofs + 1;
            if (open_frames != 0) fail("sof while a frame is open");
            if (px_valid) fail("pixel in sof cycle");
            cur_frame   = px_frame;
            open_frames = 1;
            want_row    = 0;
            want_col    = 0;
        end
        if (px_valid) begin
            pixels = pixels + 1;
            if (open_frames != 1) fail("pixel outside a frame");
            if (px_col != want_col || px_row != want_row) begin
                fail("pixel position");
                $display("     got %0d,%0d want %0d,%0d frame %0d", px_col, px_row, want_col, want_row, cur_frame);
            end
            // a row of length 0 was cut at an unknown column and padded
            len = line_len[(cur_frame % 64) * 512 + want_row];
            if (want_col == 0)
                padding = 0;
            if (len == 0 && want_col > 0 && !padding &&
                px_data !== pixel_value(cur_frame, want_row, want_col) && px_data === last_data)
                padding = 1;
            if (len == 0 ? (px_data !== (padding ? last_data : pixel_value(cur_frame, want_row, want_col)))
                         : (px_data !== pixel_value(cur_frame, want_row, (want_col < len) ? want_col : len - 1))) begin
                fail("pixel value");
                $display("     frame %0d row %0d col %0d got %0d", cur_frame, want_row, want_col, px_data);
            end
            last_data = px_data;
            want_col = want_col + 1;
            if (want_col == 640) begin
                want_col = 0;
                want_row = want_row + 1;
            end
        end
        if (px_eof) begin
            eofs = eofs + 1;
            if (open_frames != 1) fail("eof without sof");
            if (px_valid) fail("pixel in eof cycle");
            open_frames = 0;
            if (want_col != 0 || want_row != px_rows) fail("eof row count differs from rows delivered");
            if (px_rows != exp_rows[cur_frame % 64] || px_flags != exp_eof[cur_frame % 64]) begin
                fail("eof rows or flags");
                $display("     frame %0d rows %0d flags %b, want %0d %b", cur_frame, px_rows, px_flags,
                         exp_rows[cur_frame % 64], exp_eof[cur_frame % 64]);
            end
            if (frame_with_rows !== (px_rows != 10'd0)) fail("frame count pulse");
        end
        if (frame_with_rows)
            counted = counted + 1;
        if (trig_done) begin
            dones = dones + 1;
            if (cur_frame >= 1 && prev_flags != exp_window[(cur_frame - 1) % 64]) begin
                fail("window flags");
                $display("     frame %0d flags %b want %b", cur_frame - 1, prev_flags, exp_window[(cur_frame - 1) % 64]);
            end
        end
        if (cam_event_valid) begin
            if (cam_event_rejoin) begin
                rejoin_events = rejoin_events + 1;
                if (cam_event_frame != want_rejoin_frame) fail("rejoin frame");
            end else begin
                lost_events = lost_events + 1;
                if (cam_event_frame != want_lost_frame) fail("lost frame");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sensor model
    // ------------------------------------------------------------------------

    integer sensor_id = 0;

    task sensor_gap;
        input integer cycles;
        begin
            repeat (cycles) @(posedge cam_pclk);
        end
    endtask

    // one sensor frame, lines of line_len[] pixels with 40 blanking PCLK
    task sensor_frame;
        input integer id;
        input integer rows;
        integer r, c, n;
        begin
            @(negedge cam_pclk) cam_fv = 1'b1;
            sensor_gap(30);
            for (r = 0; r < rows; r = r + 1) begin
                n = line_len[(id % 64) * 512 + (r < 480 ? r : 479)];
                if (n == 0) n = 640;
                for (c = 0; c < n; c = c + 1) begin
                    @(negedge cam_pclk);
                    cam_lv = 1'b1;
                    cam_d  = pixel_value(id, r, c);
                    if (corrupt && id == 2 && r == 7 && c == 9)
                        cam_d = cam_d ^ 10'd1;
                end
                @(negedge cam_pclk) cam_lv = 1'b0;
                sensor_gap(39);
            end
            @(negedge cam_pclk) cam_fv = 1'b0;
        end
    endtask

    task lines_of;
        input integer id;
        input integer len_all;
        integer r;
        begin
            for (r = 0; r < 512; r = r + 1)
                line_len[(id % 64) * 512 + r] = len_all;
        end
    endtask

    task fire;
        input integer n;
        begin
            @(posedge clk_pix) #1;
            trigger       = 1'b1;
            trigger_frame = n;
            @(posedge clk_pix) #1;
            trigger       = 1'b0;
        end
    endtask

    task expect_frame;
        input integer n, rows, eof_flags, window_flags;
        begin
            exp_rows[n % 64]   = rows;
            exp_eof[n % 64]    = eof_flags;
            exp_window[n % 64] = window_flags;
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("corrupt=%d", corrupt))
            corrupt = 0;
        #200 rst_pix_n = 1'b1;
        #2000;

        // frame 0: untriggered sensor frame first, then a normal frame
        lines_of(0, 640);
        lines_of(60, 640);
        sensor_frame(60, 3);
        fire(0);
        expect_frame(0, 480, 0, 0);
        sensor_frame(0, 480);
        sensor_gap(2000);

        // frame 1: long frame of 485 rows with a long line and a short line
        fire(1);
        lines_of(1, 640);
        line_len[1 * 512 + 5] = 650;
        line_len[1 * 512 + 6] = 600;
        line_len[1 * 512 + 479] = 100;
        expect_frame(1, 480, (1 << LONG_LINE) | (1 << SHORT_LINE),
                     (1 << LONG_LINE) | (1 << SHORT_LINE) | (1 << LONG_FRAME));
        sensor_frame(1, 485);
        sensor_gap(2000);

        // frame 2: short frame of 40 rows
        fire(2);
        lines_of(2, 640);
        expect_frame(2, 40, 1 << SHORT, 1 << SHORT);
        sensor_frame(2, 40);
        sensor_gap(500);

        // frame 3: no frame at all
        fire(3);
        expect_frame(3, 0, 1 << NO_FRAME, 1 << NO_FRAME);
        sensor_gap(3000);

        // frame 4: cut by the next trigger in the middle of row 12
        fire(4);
        lines_of(4, 640);
        line_len[4 * 512 + 12] = 0;
        expect_frame(4, 13, (1 << SHORT) | (1 << SHORT_LINE), (1 << SHORT) | (1 << SHORT_LINE));
        fork
            sensor_frame(4, 20);
            begin
                sensor_gap(30 + 12 * 680 + 300);
                fire(5);
            end
        join
        // frame 5 opens at once but sees no frame start of its own
        expect_frame(5, 0, 1 << NO_FRAME, 1 << NO_FRAME);
        sensor_gap(2000);

        // frame 6: normal short-run frame, then PCLK stops in row 10
        fire(6);
        lines_of(6, 640);
        line_len[6 * 512 + 10] = 0;
        expect_frame(6, 11, (1 << LOST) | (1 << SHORT_LINE), (1 << LOST) | (1 << SHORT_LINE));
        want_lost_frame = 6;
        fork
            sensor_frame(6, 30);
            begin
                sensor_gap(30 + 10 * 680 + 20);
                pclk_run = 1'b0;
            end
        join_any
        #20000;
        if (!lost) fail("camera not lost after PCLK stop");

        // frames 7 and 8 while lost
        fire(7);
        expect_frame(7, 0, 1 << LOST, 1 << LOST);
        #20000;
        fire(8);
        expect_frame(8, 0, 1 << LOST, 1 << LOST);
        #5000;

        // PCLK returns in the middle of the sensor frame
        pclk_run = 1'b1;
        wait (!lost);
        disable fork;
        cam_fv = 1'b0;
        cam_lv = 1'b0;
        #3000;

        // frame 9: rejoin
        want_rejoin_frame = 9;
        fire(9);
        lines_of(9, 640);
        expect_frame(9, 25, 1 << SHORT, 1 << SHORT);
        sensor_frame(9, 25);
        sensor_gap(500);

        // frame 10 closes the run
        fire(10);
        expect_frame(10, 0, 1 << NO_FRAME, 1 << NO_FRAME);
        sensor_gap(500);
        fire(11);
        sensor_gap(200);

        if (sofs != 12 || eofs != 11 || dones != 12)
            fail("frame count");
        if (counted != 6)
            fail("frames with rows");
        if (lost_events != 1 || rejoin_events != 1)
            fail("lost and rejoin events");
        if (releases != 1)
            fail("capture release after the clock stop");
        if (pixels != (480 + 480 + 40 + 13 + 11 + 25) * 640)
            fail("pixel count");

        if (errors == 0)
            $display("PASS cam_capture: %0d frames, %0d pixels", eofs, pixels);
        else
            $display("FAIL cam_capture with %0d errors", errors);
        $finish;
    end

endmodule
