// ============================================================================
// ft601_host.v
// FT601 245 synchronous FIFO with a scripted host
// ============================================================================

`timescale 1ns/1ps

module ft601_host (
    output reg         usb_clk,
    inout  wire [31:0] data,
    inout  wire [3:0]  be,
    output reg         txe_n,
    output reg         rxf_n,
    input  wire        wr_n,
    input  wire        rd_n,
    input  wire        oe_n,
    input  wire        reset_n,
    input  wire        trigger,
    input  wire        pix_in_reset,
    input  wire        usb_in_reset,
    output reg  [31:0] errors,
    output reg  [31:0] words_in,
    output reg  [31:0] words_out
);

    localparam MAX_ITEMS    = 1024;
    localparam MAX_TRIGGERS = 4096;
    localparam QUEUE        = 256;
    localparam MAX_MESSAGES = 20;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg [8*256:1] bench_dir;
    reg [8*256:1] path;
    reg [8*32:1]  keyword;
    real    ppm = 0.0;
    integer stall_percent = 0;
    integer stall_max = 16;
    integer seed = 1;
    integer cfg, status;
    integer value_k, value_w, value_b;
    real    value_o, value_d;

    integer cmd_count = 0;
    integer cmd_trig  [0:MAX_ITEMS-1];
    real    cmd_at    [0:MAX_ITEMS-1];
    reg [31:0] cmd_word [0:MAX_ITEMS-1];
    reg [3:0]  cmd_be   [0:MAX_ITEMS-1];

    integer stall_count = 0;
    integer stall_trig  [0:63];
    real    stall_at    [0:63];
    real    stall_len   [0:63];

    integer stop_count = 0;
    integer stop_trig  [0:63];
    real    stop_at    [0:63];
    real    stop_len   [0:63];

    integer capture;
    integer times;
    integer messages = 0;

    task fail(input [8*96:1] text);
        begin
            errors = errors + 1;
            if (messages < MAX_MESSAGES)
                $display("ft601 error at %0.3f ns: %0s", $realtime, text);
            messages = messages + 1;
        end
    endtask

    initial begin
        errors = 0;
        words_in = 0;
        words_out = 0;
        usb_clk = 1'b0;
        txe_n = 1'b1;
        rxf_n = 1'b1;
        if (!$value$plusargs("tb_dir=%s", bench_dir))
            fail("+tb_dir not given");
        $sformat(path, "%0s/ft601.cfg", bench_dir);
        cfg = $fopen(path, "r");
        if (cfg == 0) begin
            fail("cannot open ft601.cfg");
        end else begin
            status = $fscanf(cfg, "%s", keyword);
            while (status == 1) begin
                if (keyword == "ppm") begin
                    status = $fscanf(cfg, "%f", value_o);
                    ppm = value_o;
                end else if (keyword == "stall_percent") begin
                    status = $fscanf(cfg, "%d", stall_percent);
                end else if (keyword == "stall_max") begin
                    status = $fscanf(cfg, "%d", stall_max);
                end else if (keyword == "seed") begin
                    status = $fscanf(cfg, "%d", seed);
                end else if (keyword == "cmd") begin
                    status = $fscanf(cfg, "%d %f %h %h", value_k, value_o, value_w, value_b);
                    cmd_trig[cmd_count] = value_k;
                    cmd_at[cmd_count] = value_o;
                    cmd_word[cmd_count] = value_w;
                    cmd_be[cmd_count] = value_b;
                    cmd_count = cmd_count + 1;
                end else if (keyword == "stall") begin
                    status = $fscanf(cfg, "%d %f %f", value_k, value_o, value_d);
                    stall_trig[stall_count] = value_k;
                    stall_at[stall_count] = value_o;
                    stall_len[stall_count] = value_d;
                    stall_count = stall_count + 1;
                end else if (keyword == "clock_stop") begin
                    status = $fscanf(cfg, "%d %f %f", value_k, value_o, value_d);
                    stop_trig[stop_count] = value_k;
                    stop_at[stop_count] = value_o;
                    stop_len[stop_count] = value_d;
                    stop_count = stop_count + 1;
                end else begin
                    fail("unknown setting in ft601.cfg");
                end
                status = $fscanf(cfg, "%s", keyword);
            end
            $fclose(cfg);
        end
        $sformat(path, "%0s/capture.bin", bench_dir);
        capture = $fopen(path, "wb");
        $sformat(path, "%0s/capture_times.txt", bench_dir);
        times = $fopen(path, "w");
    end

    // ------------------------------------------------------------------------
    // Trigger times for the schedules
    // ------------------------------------------------------------------------

    integer trig_count = 0;
    real    trig_time [0:MAX_TRIGGERS-1];

    always @(posedge trigger) begin
        if (trig_count < MAX_TRIGGERS)
            trig_time[trig_count] = $realtime;
        trig_count = trig_count + 1;
    end

    // Wait until offset_us after trigger k, or after time zero for k < 0
    task wait_until(input integer k, input real offset_us);
        real target;
        begin
            if (k >= 0) begin
                wait (trig_count > k);
                target = trig_time[k] + offset_us * 1000.0;
            end else begin
                target = offset_us * 1000.0;
            end
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock with its own offset and scheduled stops
    // ------------------------------------------------------------------------

    reg  clock_stopped = 1'b0;
    real edge_time = 0.0;
    real half_period;

    always begin
        half_period = 5.0 / (1.0 + ppm * 1.0e-6);
        edge_time = edge_time + half_period;
        if (edge_time > $realtime)
            #(edge_time - $realtime);
        if (clock_stopped) begin
            usb_clk = 1'b0;
            wait (!clock_stopped);
            edge_time = $realtime;
        end else begin
            usb_clk = ~usb_clk;
        end
    end

    integer stop_index;

    initial begin
        #1;
        for (stop_index = 0; stop_index < stop_count; stop_index = stop_index + 1) begin
            wait_until(stop_trig[stop_index], stop_at[stop_index]);
            $display("ft601: usb_clk stopped at %0.3f ns for %0.1f us", $realtime, stop_len[stop_index]);
            clock_stopped = 1'b1;
            #(stop_len[stop_index] * 1000.0);
            clock_stopped = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Host commands into the receive queue
    // ------------------------------------------------------------------------

    reg [31:0] queue_word [0:QUEUE-1];
    reg [3:0]  queue_be   [0:QUEUE-1];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    cmd_index;

    initial begin
        #1;
        for (cmd_index = 0; cmd_index < cmd_count; cmd_index = cmd_index + 1) begin
            wait_until(cmd_trig[cmd_index], cmd_at[cmd_index]);
            if (queue_tail - queue_head >= QUEUE) begin
                fail("host command queue overflow");
            end else begin
                queue_word[queue_tail % QUEUE] = cmd_word[cmd_index];
                queue_be[queue_tail % QUEUE] = cmd_be[cmd_index];
                queue_tail = queue_tail + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Long stalls of the transmit side
    // ------------------------------------------------------------------------

    reg     long_stall = 1'b0;
    integer stall_index;

    initial begin
        #1;
        for (stall_index = 0; stall_index < stall_count; stall_index = stall_index + 1) begin
            wait_until(stall_trig[stall_index], stall_at[stall_index]);
            long_stall = 1'b1;
            #(stall_len[stall_index] * 1000.0);
            long_stall = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO bus
    // ------------------------------------------------------------------------

    // The device and this model both see usb_clk without delay, and the
    // device outputs change on the rising edge by nonblocking assignment, so
    // the values sampled here are those launched one edge earlier. The
    // FT601 outputs change on the falling edge (tCO of 5 ns, inside the
    // assumed 1.0 to 7.0 ns) to keep the simulation free of extra time slots.
    wire        wr_n_pin = wr_n;
    wire        rd_n_pin = rd_n;
    wire        oe_n_pin = oe_n;
    wire [31:0] data_pin = data;
    wire [3:0]  be_pin   = be;
    reg         oe_n_seen = 1'b1;

    reg        drive = 1'b0;
    reg [31:0] drive_data = 32'd0;
    reg [3:0]  drive_be = 4'd0;

    assign data = drive ? drive_data : 32'bz;
    assign be   = drive ? drive_be : 4'bz;

    integer random_stall = 0;
    integer draw;
    reg     took_write;
    reg     took_read;
    reg [31:0] word;

    always @(posedge usb_clk) begin
        // an FT601 held in reset ignores the bus
        took_write = reset_n && !wr_n_pin && !txe_n;
        took_read = reset_n && !rd_n_pin && !rxf_n;

        if (reset_n && !wr_n_pin && !oe_n_pin)
            fail("WR_N low while OE_N gives the bus to the FT601");
        if (reset_n && !rd_n_pin && oe_n_pin)
            fail("RD_N low without OE_N");
        if (took_read && (pix_in_reset || usb_in_reset))
            fail("command word taken while the pix or usb domain is in reset");
        if (took_write && usb_in_reset)
            fail("word written while the usb domain is in reset");

        if (took_write) begin
            word = data_pin;
            if (be_pin !== 4'hF)
                fail("device word with a byte enable cleared");
            if (^word === 1'bx)
                fail("device word unknown");
            $fwrite(capture, "%c%c%c%c", word[7:0], word[15:8], word[23:16], word[31:24]);
            $fwrite(times, "%0.1f\n", $realtime);
            words_out = words_out + 1;
        end
        if (took_read) begin
            queue_head = queue_head + 1;
            words_in = words_in + 1;
        end

        oe_n_seen = oe_n_pin;
    end

    always @(negedge usb_clk) begin
        if (random_stall > 0) begin
            random_stall = random_stall - 1;
        end else if (stall_percent > 0) begin
            draw = $random(seed);
            if (draw < 0)
                draw = -draw;
            if (draw % 100 < stall_percent) begin
                draw = $random(seed);
                if (draw < 0)
                    draw = -draw;
                random_stall = 1 + draw % stall_max;
            end
        end
        txe_n = !reset_n || long_stall || random_stall > 0;
        rxf_n = !reset_n || queue_head == queue_tail;
        drive = !oe_n_seen;
        drive_data = queue_word[queue_head % QUEUE];
        drive_be = queue_be[queue_head % QUEUE];
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    task report;
        begin
            if (queue_head != queue_tail) begin
                $display("ft601: %0d host words never read", queue_tail - queue_head);
                fail("host words left unread");
            end
            $fflush(capture);
            $fflush(times);
            $display("ft601: %0d words to the host, %0d words from the host, %0d errors", words_out, words_in,
                     errors);
        end
    endtask

endmodule
