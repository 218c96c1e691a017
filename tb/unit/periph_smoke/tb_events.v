// ============================================================================
// tb_events.v
// Timebase triggers and event multiplexer entries
// ============================================================================

`timescale 1ns/1ps

module tb_events;

    reg clk_pix  = 1'b0;
    reg clk_core = 1'b0;

    always #10   clk_pix  = ~clk_pix;
    always #4.03 clk_core = ~clk_core;

    reg rst_pix_n  = 1'b0;
    reg rst_core_n = 1'b0;

    // ------------------------------------------------------------------------
    // Timebase
    // ------------------------------------------------------------------------

    wire [31:0] time_us, trigger_number, exposure_time, harris_threshold, lk_min_trace;
    wire        trigger, imu_fsync;
    wire [3:0]  lk_cap, cam_trig;
    wire [7:0]  lk_epsilon;
    reg  [31:0] lk_min_trace_reg = 32'd256;

    timebase clock (
        .clk_pix              (clk_pix),
        .rst_pix_n            (rst_pix_n),
        .trig_enable          (4'b1011),
        .trig_period          (32'd1000),
        .trig_width           (32'd100),
        .exposure_offset      (32'd7),
        .harris_threshold_reg (32'd99),
        .lk_cap_reg           (4'd6),
        .lk_epsilon_reg       (8'd5),
        .lk_min_trace_reg     (lk_min_trace_reg),
        .time_us              (time_us),
        .trigger              (trigger),
        .trigger_number       (trigger_number),
        .exposure_time        (exposure_time),
        .harris_threshold     (harris_threshold),
        .lk_cap               (lk_cap),
        .lk_epsilon           (lk_epsilon),
        .lk_min_trace         (lk_min_trace),
        .cam_trig             (cam_trig),
        .imu_fsync            (imu_fsync)
    );

    // ------------------------------------------------------------------------
    // Capture stand-ins and detectors
    // ------------------------------------------------------------------------

    reg  [3:0]  trig_done = 4'd0;
    reg  [31:0] prev_flags = 32'd0;
    reg  [3:0]  cam_lost = 4'd0;
    reg  [3:0]  ev_valid = 4'd0, ev_rejoin = 4'd0;
    reg  [63:0] ev_frame = 64'd0;
    reg  [3:0]  det_valid = 4'd0, det_marker = 4'd0;
    reg  [63:0] det_frame = 64'd0, det_strength = 64'd0;
    reg  [31:0] det_cell = 32'd0;
    reg  [39:0] det_x = 40'd0;
    reg  [35:0] det_y = 36'd0;
    wire [3:0]  det_dropped;
    reg         evt_rd_en = 1'b0;
    reg         hold = 1'b0;
    wire [71:0] evt;
    wire        evt_empty;

    event_mux events (
        .clk_pix          (clk_pix),
        .rst_pix_n        (rst_pix_n),
        .trigger          (trigger),
        .trigger_number   (trigger_number),
        .exposure_time    (exposure_time),
        .lk_min_trace     (lk_min_trace),
        .lk_cap           (lk_cap),
        .lk_epsilon       (lk_epsilon),
        .cam_lost         (cam_lost),
        .trig_done        (trig_done),
        .prev_flags       (prev_flags),
        .cam_event_valid  (ev_valid),
        .cam_event_rejoin (ev_rejoin),
        .cam_event_frame  (ev_frame),
        .det_valid        (det_valid),
        .det_marker       (det_marker),
        .det_frame        (det_frame),
        .det_cell         (det_cell),
        .det_x            (det_x),
        .det_y            (det_y),
        .det_strength     (det_strength),
        .det_dropped      (det_dropped),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .evt_rd_en        (evt_rd_en),
        .evt_rd_data      (evt),
        .evt_rd_empty     (evt_empty)
    );

    integer errors = 0;
    integer bad    = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0s at %t", what, $time);
        end
    endtask

    // trigger times and pulse width
    integer triggers = 0;
    integer high_us  = 0;
    reg [31:0] pulse_start;
    reg        was_high = 1'b0;

    always @(posedge clk_pix) begin
        if (trigger) begin
            if (time_us != 32'd1000 * (triggers + 1)) fail("trigger time");
            if (trigger_number != triggers) fail("trigger number");
            if (exposure_time != time_us + 7) fail("exposure time");
            if (harris_threshold != 99) fail("threshold snapshot");
            triggers = triggers + 1;
        end
        if (cam_trig == 4'b1011 && imu_fsync && !was_high) pulse_start = time_us;
    end

    always @(posedge clk_pix) begin
        if (was_high && cam_trig == 4'd0) begin
            if (time_us - pulse_start != 100) fail("pulse width");
            high_us = high_us + 1;
        end
        was_high <= (cam_trig == 4'b1011);
        if (cam_trig != 4'd0 && cam_trig != 4'b1011) fail("disabled camera triggered");
    end

    // captures answer a trigger a few cycles later; detectors burst together
    integer c, k;

    always @(posedge trigger) begin
        repeat (3 + triggers) @(posedge clk_pix);
        #1 trig_done = 4'b0101;
        prev_flags = {8'h04, 8'h03, 8'h02, 8'h01} + triggers;
        @(posedge clk_pix) #1 trig_done = 4'b1010;
        @(posedge clk_pix) #1 trig_done = 4'b0000;
    end

    task burst;
        input [15:0] frame;
        input [3:0]  grid_row;
        begin
            for (k = 0; k < 17; k = k + 1) begin
                @(posedge clk_pix) #1;
                det_valid = 4'hF;
                for (c = 0; c < 4; c = c + 1) begin
                    det_marker[c]            = (k == 16);
                    det_frame[16*c +: 16]    = frame;
                    det_cell[8*c +: 8]       = (k == 16) ? 16 * grid_row : 16 * grid_row + k;
                    det_x[10*c +: 10]        = 40 * k + c;
                    det_y[9*c +: 9]          = 40 * grid_row + 3;
                    det_strength[16*c +: 16] = 1000 * c + k;
                end
            end
            @(posedge clk_pix) #1 det_valid = 4'd0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core side checker
    // ------------------------------------------------------------------------

    integer entries    = 0;
    integer group_step = 0;
    integer det_seen [0:3];
    integer dets       = 0;
    integer lost_seen  = 0;
    integer groups     = 0;
    integer cam;
    integer j;
    reg [15:0] grp_frame;

    initial for (c = 0; c < 4; c = c + 1) det_seen[c] = 0;

    always @(posedge clk_core) begin
        if (evt_rd_en && !evt_empty) begin
            entries = entries + 1;
            cam = evt[67:66];
            if (group_step != 0 && evt[71:68] != group_step + 1) fail("trigger entries not back to back");
            case (evt[71:68] ^ bad)
                4'd1: begin
                    group_step = 1;
                    grp_frame  = evt[47:32];
                    if (evt[31:0] != (evt[63:32] + 1) * 1000 + 7) fail("TRIG timestamp");
                end
                4'd2: begin
                    group_step = 2;
                    if (evt[63:32] != 256 || evt[31:28] != 6 || evt[27:20] != 5) fail("TRIG_CFG fields");
                    if (evt[3:0] != cam_lost_at(grp_frame)) fail("LOST_NOW");
                end
                4'd3: begin
                    group_step = 0;
                    groups = groups + 1;
                    if (evt[63:48] != grp_frame - 16'd1) fail("TRIG_EVENTS frame");
                    if (evt[31:0] != {8'h04, 8'h03, 8'h02, 8'h01} + grp_frame + 1) fail("TRIG_EVENTS flags");
                end
                4'd4, 4'd5: begin
                    j = det_seen[cam] % 17;
                    if ((evt[71:68] == 4'd5) != (j == 16)) fail("detection order");
                    if (evt[71:68] == 4'd4 && (evt[41:32] != 40 * j + cam || evt[15:0] != 1000 * cam + j ||
                        evt[49:42] != 16 * (det_seen[cam] / 17) + j || evt[31:23] != 40 * (det_seen[cam] / 17) + 3))
                        fail("detection fields");
                    if (evt[71:68] == 4'd5 && evt[3:0] != det_seen[cam] / 17) fail("row done fields");
                    if (evt[65:50] != 16'd2) fail("detection frame");
                    det_seen[cam] = det_seen[cam] + 1;
                    dets = dets + 1;
                end
                4'd6: begin
                    lost_seen = lost_seen + 1;
                    if (cam != 2 || evt[65:50] != 16'd1) fail("CAM_LOST");
                end
                default: fail("entry kind");
            endcase
        end
        #1 evt_rd_en = !hold && ($urandom % 4 != 0);
    end

    // dropped detections, one pulse each
    integer dropped [0:3];
    integer flooded;

    initial for (c = 0; c < 4; c = c + 1) dropped[c] = 0;

    always @(posedge clk_pix)
        for (j = 0; j < 4; j = j + 1)
            if (det_dropped[j])
                dropped[j] = dropped[j] + 1;

    function [3:0] cam_lost_at;
        input [15:0] frame;
        cam_lost_at = (frame >= 2) ? 4'b0100 : 4'b0000;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        #100 rst_core_n = 1'b1;
        #100 rst_pix_n  = 1'b1;

        wait (triggers == 2);
        #50000;
        @(posedge clk_pix) #1;
        cam_lost = 4'b0100;
        ev_valid = 4'b0100;
        ev_frame = {16'd0, 16'd1, 16'd0, 16'd0};
        @(posedge clk_pix) #1 ev_valid = 4'd0;

        wait (triggers == 3);
        #20000;
        burst(16'd2, 4'd0);
        #4000;
        burst(16'd2, 4'd1);
        wait (triggers == 4);
        #120000;

        if (groups != 4) begin
            fail("trigger groups");
            $display("     %0d groups", groups);
        end
        if (dets != 4 * 34) fail("detection entries");
        if (lost_seen != 1) fail("lost events");
        if (dropped[0] + dropped[1] + dropped[2] + dropped[3] != 0) fail("dropped");
        if (high_us != 4) fail("trigger pulses");

        // With the core side stopped, a flood of camera 1, one entry every
        // four cycles, fills the event FIFO (512) and then its detection
        // buffer (32); the rest is dropped.
        hold = 1'b1;
        repeat (20) @(posedge clk_pix);
        for (flooded = 0; flooded < 700; flooded = flooded + 1) begin
            @(posedge clk_pix) #1 det_valid = 4'b0010;
            det_marker = 4'd0;
            @(posedge clk_pix) #1 det_valid = 4'd0;
            repeat (2) @(posedge clk_pix);
        end
        repeat (20) @(posedge clk_pix);
        if (dropped[0] + dropped[2] + dropped[3] != 0 || dropped[1] < 700 - 548 || dropped[1] > 700 - 540) begin
            fail("flood drops");
            $display("     %0d of 700 dropped on camera 1, %0d on the others", dropped[1],
                     dropped[0] + dropped[2] + dropped[3]);
        end

        if (errors == 0)
            $display("PASS events: %0d entries, %0d trigger groups, %0d of 700 dropped in the flood", entries,
                     groups, dropped[1]);
        else
            $display("FAIL events with %0d errors", errors);
        $finish;
    end

endmodule
