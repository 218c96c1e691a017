// ============================================================================
// camera_model.v
// External-trigger sensor with drifting PCLK and faults
// ============================================================================

// D, FV and LV change on the falling edge of PCLK itself rather than tPD
// after it. The capture edge is half a period away either way, and a delay
// would add a simulation time slot to every pixel of every camera.

`timescale 1ns/1ps

module camera_model #(
    parameter CAMERA = 0
) (
    input  wire       trig,
    input  wire       frame_sync,
    output reg        pclk,
    output reg        fv,
    output reg        lv,
    output reg  [9:0] d,
    output reg  [31:0] errors
);

    // sensor mode
    localparam WIDTH        = 640;
    localparam HEIGHT       = 480;
    localparam LINE_CLOCKS  = 800;
    localparam FRAME_LINES  = 495;
    localparam LV_START     = 80;
    localparam NOMINAL_MHZ  = 36.0;
    localparam MAX_EVENTS   = 64;

    // event kinds
    localparam EV_SHORT       = 1;
    localparam EV_LONG_FRAME  = 2;
    localparam EV_LONG_LINE   = 3;
    localparam EV_SHORT_LINE  = 4;
    localparam EV_NO_FRAME    = 5;
    localparam EV_UNTRIGGERED = 6;
    localparam EV_STOP        = 7;
    localparam EV_STOP_ABORT  = 8;
    localparam EV_LATE        = 9;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg [8*256:1] bench_dir;
    reg [8*256:1] frames_dir;
    reg [8*256:1] path;
    reg [8*32:1]  keyword;
    reg [8*32:1]  kind_name;
    real    ppm = 0.0;
    real    drift = 0.0;
    integer trig_delay = 64;
    integer frame_count = 0;
    integer event_count = 0;
    integer ev_frame [0:MAX_EVENTS-1];
    integer ev_kind  [0:MAX_EVENTS-1];
    integer ev_a     [0:MAX_EVENTS-1];
    integer ev_b     [0:MAX_EVENTS-1];
    integer ev_c     [0:MAX_EVENTS-1];
    integer mark_count = 0;
    integer mark_frame  [0:MAX_EVENTS-1];
    integer mark_row    [0:MAX_EVENTS-1];
    integer mark_column [0:MAX_EVENTS-1];
    integer cfg;
    integer log_file;
    integer status;
    integer value_a, value_b, value_c, value_f;
    real    value_r;

    initial begin
        errors = 0;
        pclk = 1'b0;
        fv = 1'b0;
        lv = 1'b0;
        d = 10'd0;
        if (!$value$plusargs("tb_dir=%s", bench_dir)) begin
            $display("camera %0d error: +tb_dir not given", CAMERA);
            errors = errors + 1;
        end
        $sformat(path, "%0s/cam%0d.cfg", bench_dir, CAMERA);
        cfg = $fopen(path, "r");
        if (cfg == 0) begin
            $display("camera %0d error: cannot open %0s", CAMERA, path);
            errors = errors + 1;
        end else begin
            status = $fscanf(cfg, "%s", keyword);
            while (status == 1) begin
                if (keyword == "frames_dir") begin
                    status = $fscanf(cfg, "%s", frames_dir);
                end else if (keyword == "frames") begin
                    status = $fscanf(cfg, "%d", frame_count);
                end else if (keyword == "ppm") begin
                    status = $fscanf(cfg, "%f", value_r);
                    ppm = value_r;
                end else if (keyword == "drift") begin
                    status = $fscanf(cfg, "%f", value_r);
                    drift = value_r;
                end else if (keyword == "trig_delay") begin
                    status = $fscanf(cfg, "%d", trig_delay);
                end else if (keyword == "mark") begin
                    status = $fscanf(cfg, "%d %d %d", value_f, value_a, value_b);
                    if (mark_count < MAX_EVENTS) begin
                        mark_frame[mark_count] = value_f;
                        mark_row[mark_count] = value_a;
                        mark_column[mark_count] = value_b;
                        mark_count = mark_count + 1;
                    end
                end else if (keyword == "event") begin
                    status = $fscanf(cfg, "%d %s %d %d %d", value_f, kind_name, value_a, value_b, value_c);
                    if (event_count < MAX_EVENTS) begin
                        ev_frame[event_count] = value_f;
                        ev_a[event_count] = value_a;
                        ev_b[event_count] = value_b;
                        ev_c[event_count] = value_c;
                        ev_kind[event_count] =
                            (kind_name == "short")       ? EV_SHORT :
                            (kind_name == "long_frame")  ? EV_LONG_FRAME :
                            (kind_name == "long_line")   ? EV_LONG_LINE :
                            (kind_name == "short_line")  ? EV_SHORT_LINE :
                            (kind_name == "no_frame")    ? EV_NO_FRAME :
                            (kind_name == "untriggered") ? EV_UNTRIGGERED :
                            (kind_name == "stop")        ? EV_STOP :
                            (kind_name == "stop_abort")  ? EV_STOP_ABORT :
                            (kind_name == "late")        ? EV_LATE : 0;
                        if (ev_kind[event_count] == 0) begin
                            $display("camera %0d error: unknown event %0s", CAMERA, kind_name);
                            errors = errors + 1;
                        end
                        event_count = event_count + 1;
                    end
                end else begin
                    $display("camera %0d error: unknown setting %0s", CAMERA, keyword);
                    errors = errors + 1;
                end
                status = $fscanf(cfg, "%s", keyword);
            end
            $fclose(cfg);
        end
        $sformat(path, "%0s/cam%0d.log", bench_dir, CAMERA);
        log_file = $fopen(path, "w");
    end

    // ------------------------------------------------------------------------
    // Pixel clock
    // ------------------------------------------------------------------------

    // The period follows ppm plus a linear drift in ppm per second of
    // simulated time. Edge times are accumulated as reals, so the frequency
    // is exact over a run however the time precision rounds single edges.
    reg  clock_stopped = 1'b0;
    real edge_time = 0.0;
    real half_period;

    always begin
        half_period = 500.0 / (NOMINAL_MHZ * (1.0 + (ppm + drift * $realtime * 1.0e-9) * 1.0e-6));
        edge_time = edge_time + half_period;
        if (edge_time > $realtime)
            #(edge_time - $realtime);
        if (clock_stopped) begin
            pclk = 1'b0;
            wait (!clock_stopped);
            edge_time = $realtime + half_period;
        end else begin
            pclk = ~pclk;
        end
    end

    // ------------------------------------------------------------------------
    // Triggers, counted on the pin whether PCLK runs or not
    // ------------------------------------------------------------------------

    // Frames are numbered by the shared frame sync, which pulses at every
    // trigger, so a camera whose trigger is disabled keeps its frame files in
    // step. The number is taken 1 ns after the edge to leave the sync count
    // of the same time step settled.
    integer trig_count = 0;
    integer seen_trigs = 0;
    integer sync_count = 0;
    integer trig_number [0:63];
    real    trig_time;

    always @(posedge frame_sync)
        sync_count = sync_count + 1;

    always @(posedge trig) begin
        trig_count = trig_count + 1;
        trig_time = $realtime;
        #1;
        trig_number[(trig_count - 1) % 64] = sync_count - 1;
    end

    // ------------------------------------------------------------------------
    // Event lookup
    // ------------------------------------------------------------------------

    function integer find_event(input integer frame, input integer kind);
        integer k;
        begin
            find_event = -1;
            for (k = 0; k < event_count; k = k + 1)
                if (ev_frame[k] == frame && ev_kind[k] == kind && find_event < 0)
                    find_event = k;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Restart of a stopped clock
    // ------------------------------------------------------------------------

    integer restart_trigger = -1;
    real    restart_delay_us = 0.0;
    reg     restart_abort = 1'b0;
    reg     aborted = 1'b0;

    always begin
        wait (clock_stopped && restart_trigger >= 0);
        wait (trig_count > restart_trigger);
        #(restart_delay_us * 1000.0);
        $fwrite(log_file, "restart %0.3f\n", $realtime);
        restart_trigger = -1;
        seen_trigs = trig_count;
        aborted = restart_abort;
        clock_stopped = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Row log
    // ------------------------------------------------------------------------

    // Each row is logged with its pixel count and the CRC-32 (that of zlib)
    // of its first 640 pixels as little-endian 16-bit words, with the last
    // of them, so that a short line can be padded and a long one cut as the
    // capture does. A mark logs the same at a given column of one row, where
    // a capture reset cuts it.
    reg [31:0] row_crc;
    reg [9:0]  row_last;
    integer    row_pixels;

    function [31:0] crc_pixel(input [31:0] crc, input [9:0] pixel);
        integer b;
        reg [15:0] data;
        begin
            data = {6'd0, pixel};
            crc_pixel = crc;
            for (b = 0; b < 16; b = b + 1)
                crc_pixel = (crc_pixel[0] ^ data[b]) ? (crc_pixel >> 1) ^ 32'hEDB88320 : crc_pixel >> 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sensor sequencing, launched on the falling edge
    // ------------------------------------------------------------------------

    integer frame = -1;
    integer line = 0;
    integer column = 0;
    integer wait_clocks = -1;
    integer frame_rows = HEIGHT;
    integer extra_rows = 0;
    integer long_row = -1;
    integer long_extra = 0;
    integer short_row = -1;
    integer short_length = WIDTH;
    integer untriggered = 0;
    integer stop_rows = -1;
    integer stop_event = -1;
    integer rows_out = 0;
    reg     late_done = 1'b0;
    integer frames_sent = 0;
    integer pixel_file = 0;
    integer low_byte, high_byte;
    integer line_length;
    integer k;
    reg     active = 1'b0;
    reg     next_fv, next_lv;
    reg [9:0] next_d;
    real    start_time;
    real    last_row_time;

    task log_pixel(input [9:0] pixel);
        integer m;
        begin
            if (row_pixels < WIDTH) begin
                row_crc = crc_pixel(row_crc, pixel);
                row_last = pixel;
            end
            row_pixels = row_pixels + 1;
            for (m = 0; m < mark_count; m = m + 1)
                if (mark_frame[m] == frame && mark_row[m] == line && mark_column[m] == row_pixels)
                    $fwrite(log_file, "mark %0d %0d %0d %08h %0d\n", frame, line, row_pixels, ~row_crc, row_last);
        end
    endtask

    task open_frame;
        begin
            $sformat(path, "%0s/cam%0d_%04d.raw", frames_dir, CAMERA, frame);
            pixel_file = $fopen(path, "rb");
        end
    endtask

    task read_pixel;
        begin
            low_byte = $fgetc(pixel_file);
            high_byte = $fgetc(pixel_file);
            if (low_byte < 0 || high_byte < 0 || high_byte > 3) begin
                $display("camera %0d error: frame %0d: bad pixel at line %0d column %0d", CAMERA, frame,
                         line, column - LV_START);
                errors = errors + 1;
                next_d = 10'd0;
            end else begin
                next_d = high_byte * 256 + low_byte;
            end
        end
    endtask

    task close_frame;
        begin
            if (pixel_file != 0)
                $fclose(pixel_file);
            pixel_file = 0;
            frames_sent = frames_sent + 1;
            $fwrite(log_file, "frame %0d trigger %0.3f start %0.3f rows %0d last_row %0.3f\n", frame, trig_time,
                    start_time, rows_out, last_row_time);
        end
    endtask

    // Stop the clock after the falling edge that launched the last output
    task check_stop;
        begin
            if (stop_event >= 0 && rows_out == stop_rows && line == stop_rows - 1 && column == LINE_CLOCKS - 1) begin
                $fwrite(log_file, "stop %0.3f frame %0d rows %0d\n", $realtime, frame, rows_out);
                restart_trigger = ev_b[stop_event];
                restart_delay_us = ev_c[stop_event];
                stop_event = -1;
                clock_stopped = 1'b1;
            end
        end
    endtask

    always @(negedge pclk) begin
        next_fv = 1'b0;
        next_lv = 1'b0;
        next_d = d;

        // a sensor that aborts its frame after a clock stop waits for a new trigger
        if (aborted) begin
            aborted = 1'b0;
            if (active) begin
                active = 1'b0;
                close_frame;
            end
        end

        if (!active) begin
            // idle: take the newest unused trigger
            if (trig_count > seen_trigs && wait_clocks < 0) begin
                seen_trigs = trig_count;
                wait_clocks = trig_delay;
            end
            // a late frame start waits the extra clocks of its event once
            k = (wait_clocks == 0) ? find_event(trig_number[(seen_trigs - 1) % 64], EV_LATE) : -1;
            if (k >= 0 && !late_done) begin
                late_done = 1'b1;
                wait_clocks = ev_a[k];
            end else if (wait_clocks == 0) begin
                wait_clocks = -1;
                late_done = 1'b0;
                frame = trig_number[(seen_trigs - 1) % 64];
                if (find_event(frame, EV_NO_FRAME) >= 0 || frame >= frame_count) begin
                    $fwrite(log_file, "skip %0d %0.3f\n", frame, $realtime);
                end else begin
                    open_frame;
                    if (pixel_file == 0) begin
                        $display("camera %0d error: cannot open %0s", CAMERA, path);
                        errors = errors + 1;
                    end else begin
                        active = 1'b1;
                        line = 0;
                        column = 0;
                        rows_out = 0;
                        start_time = $realtime;
                        k = find_event(frame, EV_SHORT);
                        frame_rows = (k >= 0) ? ev_a[k] : HEIGHT;
                        k = find_event(frame, EV_LONG_FRAME);
                        extra_rows = (k >= 0) ? ev_a[k] : 0;
                        k = find_event(frame, EV_LONG_LINE);
                        long_row = (k >= 0) ? ev_a[k] : -1;
                        long_extra = (k >= 0) ? ev_b[k] : 0;
                        k = find_event(frame, EV_SHORT_LINE);
                        short_row = (k >= 0) ? ev_a[k] : -1;
                        short_length = (k >= 0) ? ev_b[k] : WIDTH;
                        untriggered = (find_event(frame, EV_UNTRIGGERED) >= 0);
                        stop_event = find_event(frame, EV_STOP);
                        restart_abort = 1'b0;
                        if (stop_event < 0) begin
                            stop_event = find_event(frame, EV_STOP_ABORT);
                            restart_abort = (stop_event >= 0);
                        end
                        stop_rows = (stop_event >= 0) ? ev_a[stop_event] : -1;
                    end
                end
            end else if (wait_clocks > 0) begin
                wait_clocks = wait_clocks - 1;
            end
        end

        if (active) begin
            line_length = (line == long_row) ? WIDTH + long_extra :
                          (line == short_row) ? short_length : WIDTH;
            if (line < frame_rows + extra_rows) begin
                next_fv = 1'b1;
                if (column == LV_START) begin
                    row_crc = 32'hFFFFFFFF;
                    row_pixels = 0;
                end
                if (column >= LV_START && column < LV_START + line_length) begin
                    next_lv = 1'b1;
                    if (line < HEIGHT && column < LV_START + WIDTH)
                        read_pixel;
                    else
                        next_d = (line * 7 + column) & 10'h3FF;
                    log_pixel(next_d);
                end else if (line < HEIGHT && column == LV_START + line_length) begin
                    // pixels cut off by a short line are skipped in the file
                    for (k = line_length; k < WIDTH; k = k + 1)
                        read_pixel;
                end
                if (column == LV_START + line_length - 1) begin
                    rows_out = rows_out + 1;
                    last_row_time = $realtime;
                    $fwrite(log_file, "row %0d %0d %0d %08h %0d\n", frame, line, row_pixels, ~row_crc, row_last);
                end
            end else if (untriggered && line >= HEIGHT + extra_rows + 5 && line < HEIGHT + extra_rows + 8) begin
                // a frame start that no trigger asked for
                next_fv = 1'b1;
                next_lv = (line < HEIGHT + extra_rows + 7) && column >= LV_START && column < LV_START + WIDTH;
                next_d = (column * 3) & 10'h3FF;
            end

            if (line == frame_rows + extra_rows - 1 && column == LINE_CLOCKS - 1)
                close_frame;
            check_stop;

            // a trigger while busy is skipped, logged with the line and pixel launched at this edge
            if (trig_count > seen_trigs && wait_clocks < 0) begin
                $fwrite(log_file, "busy %0d %0.3f line %0d pixel %0d\n", trig_count - 1, $realtime, line,
                        column - LV_START + 1);
                seen_trigs = trig_count;
            end

            column = column + 1;
            if (column == LINE_CLOCKS) begin
                column = 0;
                line = line + 1;
                if (line == FRAME_LINES || (line >= frame_rows + extra_rows && frame_rows < HEIGHT))
                    active = 1'b0;
            end
        end

        fv = next_fv;
        lv = next_lv;
        d = next_d;
    end

    task report;
        begin
            $fflush(log_file);
            $display("camera %0d: %0d frames sent, %0d errors", CAMERA, frames_sent, errors);
        end
    endtask

endmodule
