// ============================================================================
// tb_mem_smoke.v
// Smoke test of one memory channel
// ============================================================================

`timescale 1ns / 1ps

module tb_mem_smoke;

    // 0 directed outcomes, 1 bandwidth at the cap rate, 2 saturated reads
    // with pyramid writes, 3 saturated reads alone, 4 template reads at the
    // write front of the frame that overwrites them
    parameter MODE          = 0;
    parameter READ_LATENCY  = 5;
    parameter real PHASE_NS = 5.5;
    parameter CYCLES        = 300000;
    parameter LANE_PERIOD   = 8300;
    parameter FAST_GAP      = 2;
    parameter CTRL_T_RCD    = 3;
    // negative case: held read outcomes are not voided by a change of their slot
    parameter BREAK_VOID    = 0;

    // ------------------------------------------------------------------------
    // Clocks and reset
    // ------------------------------------------------------------------------

    reg clk_core   = 1'b0;
    reg clk_mem_ph = 1'b0;
    reg rst_n      = 1'b0;

    always #4.0 clk_core = ~clk_core;
    always @(clk_core) clk_mem_ph <= #(PHASE_NS) clk_core;

    integer now = 0;
    always @(posedge clk_core) now <= now + 1;

    integer failures = 0;

    task automatic fail;
        input [8*80-1:0] text;
        begin
            failures = failures + 1;
            if (failures <= 40)
                $display("%0d FAIL: %0s", now, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Pyramid FIFOs, first word fall through, 512 entries
    // ------------------------------------------------------------------------

    reg  [35:0] fifo [0:1023];
    integer     fifo_head  [0:1];
    integer     fifo_tail  [0:1];
    integer     fifo_count [0:1];
    integer     fifo_max   [0:1];

    wire [1:0]  pyr_rd_en;
    wire [71:0] pyr_rd_data = {fifo[512 + fifo_head[1]], fifo[fifo_head[0]]};
    wire [1:0]  pyr_rd_empty = {fifo_count[1] == 0, fifo_count[0] == 0};

    initial begin
        fifo_head[0] = 0;  fifo_head[1] = 0;
        fifo_tail[0] = 0;  fifo_tail[1] = 0;
        fifo_count[0] = 0; fifo_count[1] = 0;
        fifo_max[0] = 0;   fifo_max[1] = 0;
    end

    always @(posedge clk_core) begin
        if (pyr_rd_en[0]) begin
            if (fifo_count[0] == 0) fail("pop of an empty FIFO");
            fifo_head[0]  <= (fifo_head[0] + 1) % 512;
            fifo_count[0] = fifo_count[0] - 1;
        end
        if (pyr_rd_en[1]) begin
            if (fifo_count[1] == 0) fail("pop of an empty FIFO");
            fifo_head[1]  <= (fifo_head[1] + 1) % 512;
            fifo_count[1] = fifo_count[1] - 1;
        end
    end

    // pushes happen on the falling edge, pops on the rising edge
    task automatic push;
        input integer    camera;
        input [35:0]     entry;
        begin
            @(negedge clk_core);
            if (fifo_count[camera] >= 512)
                fail("pyramid FIFO overflow");
            fifo[512 * camera + fifo_tail[camera]] = entry;
            fifo_tail[camera]  = (fifo_tail[camera] + 1) % 512;
            fifo_count[camera] = fifo_count[camera] + 1;
            if (fifo_count[camera] > fifo_max[camera])
                fifo_max[camera] = fifo_count[camera];
        end
    endtask

    function [31:0] pixel_word;
        input integer    camera;
        input [15:0]     frame;
        input [1:0]      level;
        input [8:0]      row;
        input [7:0]      word;
        begin
            pixel_word = {camera[0], frame[6:0], level, row, word, 5'b10101};
        end
    endfunction

    function integer row_words;
        input [1:0] level;
        begin
            row_words = 160 >> level;
        end
    endfunction

    task automatic push_row;
        input integer camera;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        input integer gap;
        integer w, g;
        begin
            push(camera, {2'b01, 23'd0, level, row});
            for (w = 0; w < row_words(level); w = w + 1) begin
                for (g = 0; g < gap; g = g + 1)
                    @(negedge clk_core);
                push(camera, {2'b00, 2'b00, pixel_word(camera, frame, level, row, w[7:0])});
            end
        end
    endtask

    task automatic push_start;
        input integer camera;
        input [15:0]  frame;
        begin
            push(camera, {2'b10, 18'd0, frame});
        end
    endtask

    task automatic push_close;
        input integer camera;
        input [8:0]   rows;
        input [7:0]   flags;
        begin
            push(camera, {2'b11, 2'b00, flags, rows[8:2], rows[8:1], rows});
        end
    endtask

    // level-0 rows from first to last - 1 with their level-1 and level-2 rows
    task automatic push_rows;
        input integer camera;
        input [15:0]  frame;
        input integer first;
        input integer last;
        input integer gap;
        input integer spacing;
        integer r, t0;
        begin
            for (r = first; r < last; r = r + 1) begin
                t0 = now;
                push_row(camera, frame, 2'd0, r[8:0], gap);
                if (r % 2 == 1)
                    push_row(camera, frame, 2'd1, r[9:1], gap);
                if (r % 4 == 3)
                    push_row(camera, frame, 2'd2, r[10:2], gap);
                while (now - t0 < spacing)
                    @(negedge clk_core);
            end
        end
    endtask

    task automatic wait_drained;
        begin
            while (fifo_count[0] != 0 || fifo_count[1] != 0)
                @(negedge clk_core);
            repeat (400) @(negedge clk_core);
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane ports
    // ------------------------------------------------------------------------

    reg  [7:0]   rq_valid    = 8'd0;
    reg  [7:0]   rq_template = 8'd0;
    reg  [127:0] rq_frame    = 128'd0;
    reg  [15:0]  rq_level    = 16'd0;
    reg  [71:0]  rq_row      = 72'd0;
    reg  [63:0]  rq_word     = 64'd0;
    reg  [23:0]  rq_count    = 24'd0;
    wire [7:0]   rq_ready;
    wire [7:0]   rs_valid;
    wire [255:0] rs_data;
    wire [7:0]   rs_last;
    wire [15:0]  rs_error;

    integer worst_latency = 0;
    integer read_words    = 0;
    integer request_total = 0;

    // expect: 0 data, 1 short-frame, 2 template-lost, 3 camera-lost, -1 any
    // of data or template-lost (race with an overwriting frame)
    task automatic lane_read;
        input integer port;
        input         template;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        input [7:0]   word;
        input [2:0]   count;
        input integer expect;
        output integer outcome;
        integer start, beats, code;
        reg done;
        reg [15:0] data_frame;
        begin
            data_frame = frame - {15'd0, template};
            @(negedge clk_core);
            rq_valid[port]            = 1'b1;
            rq_template[port]         = template;
            rq_frame[16*port +: 16]   = frame;
            rq_level[2*port +: 2]     = level;
            rq_row[9*port +: 9]       = row;
            rq_word[8*port +: 8]      = word;
            rq_count[3*port +: 3]     = count;
            while (!rq_ready[port])
                @(negedge clk_core);
            @(negedge clk_core);
            rq_valid[port] = 1'b0;
            start = now;
            request_total = request_total + 1;

            beats = 0;
            code  = 0;
            done  = 1'b0;
            while (!done) begin
                if (rs_valid[port]) begin
                    if (rs_error[2*port +: 2] != 2'd0) begin
                        code = rs_error[2*port +: 2];
                        if (!rs_last[port] || beats != 0)
                            fail("error beat not alone");
                    end else begin
                        if (rs_data[32*port +: 32] !== pixel_word(port / 4, data_frame, level, row, word + beats[7:0])) begin
                            if (code != 9)
                                $display("%0d port %0d beat %0d: data %h, expected %h", now, port, beats,
                                         rs_data[32*port +: 32],
                                         pixel_word(port / 4, data_frame, level, row, word + beats[7:0]));
                            code = 9;
                        end
                        beats = beats + 1;
                        read_words = read_words + 1;
                    end
                    if (rs_last[port]) begin
                        done = 1'b1;
                        if (code == 0 && beats != count)
                            fail("wrong beat count");
                    end
                end
                if (!done)
                    @(negedge clk_core);
            end
            if (now - start > worst_latency)
                worst_latency = now - start;
            outcome = code;
            if (expect >= 0 && code != expect) begin
                $display("%0d port %0d template %0d frame %0d level %0d row %0d: outcome %0d, expected %0d",
                         now, port, template, frame, level, row, code, expect);
                fail("read outcome");
            end
            if (expect < 0 && code != 0 && code != 2) begin
                $display("%0d port %0d race read of row %0d: outcome %0d", now, port, row, code);
                fail("race outcome");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test and memory
    // ------------------------------------------------------------------------

    wire        close_valid;
    wire [1:0]  close_camera;
    wire [15:0] close_frame;
    wire [7:0]  close_flags;
    wire [31:0] start_frame;
    wire [1:0]  start_valid;

    wire [31:0] sd_dq;
    wire [11:0] sd_a;
    wire [1:0]  sd_ba;
    wire        sd_dqm;
    wire        sd_clk;
    wire        sd_cke;
    wire        sd_ras_n;
    wire        sd_cas_n;
    wire        sd_we_n;

    mem_channel #(
        .CAMERA_BASE  (2'd0),
        .T_RCD        (CTRL_T_RCD),
        .READ_LATENCY (READ_LATENCY)
    ) dut (
        .clk_core     (clk_core),
        .clk_mem_ph   (clk_mem_ph),
        .rst_core_n   (rst_n),
        .pyr_rd_en    (pyr_rd_en),
        .pyr_rd_data  (pyr_rd_data),
        .pyr_rd_empty (pyr_rd_empty),
        .rq_valid     (rq_valid),
        .rq_ready     (rq_ready),
        .rq_template  (rq_template),
        .rq_frame     (rq_frame),
        .rq_level     (rq_level),
        .rq_row       (rq_row),
        .rq_word      (rq_word),
        .rq_count     (rq_count),
        .rs_valid     (rs_valid),
        .rs_data      (rs_data),
        .rs_last      (rs_last),
        .rs_error     (rs_error),
        .close_valid  (close_valid),
        .close_camera (close_camera),
        .close_frame  (close_frame),
        .close_flags  (close_flags),
        .start_frame  (start_frame),
        .start_valid  (start_valid),
        .sd_dq        (sd_dq),
        .sd_a         (sd_a),
        .sd_ba        (sd_ba),
        .sd_dqm       (sd_dqm),
        .sd_clk       (sd_clk),
        .sd_cke       (sd_cke),
        .sd_ras_n     (sd_ras_n),
        .sd_cas_n     (sd_cas_n),
        .sd_we_n      (sd_we_n)
    );

    smoke_sdram memory (
        .clk   (sd_clk),
        .cke   (sd_cke),
        .ras_n (sd_ras_n),
        .cas_n (sd_cas_n),
        .we_n  (sd_we_n),
        .ba    (sd_ba),
        .a     (sd_a),
        .dqm   (sd_dqm),
        .dq    (sd_dq)
    );

    // ------------------------------------------------------------------------
    // Frame close events
    // ------------------------------------------------------------------------

    reg [25:0] close_log [0:63];
    integer    close_total = 0;

    always @(posedge clk_core) begin
        if (close_valid) begin
            close_log[close_total] <= {close_camera, close_frame, close_flags};
            close_total <= close_total + 1;
        end
    end

    task automatic expect_close;
        input integer index;
        input [1:0]   camera;
        input [15:0]  frame;
        input [7:0]   flags;
        begin
            if (index >= close_total)
                fail("close event missing");
            else if (close_log[index] !== {camera, frame, flags}) begin
                $display("close %0d: %h, expected %h", index, close_log[index], {camera, frame, flags});
                fail("close event");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed outcomes (specification, per-frame readiness tables)
    // ------------------------------------------------------------------------

    integer o0 = -5, o1 = -5, o2 = -5, o3 = -5, o4 = -5, o5 = -5, o6 = -5, o7 = -5;
    integer t_commit, t_answer, n;

    task automatic directed;
        begin
            // frame 0 of both cameras, level-0 rows 0 .. 7
            push_start(0, 16'd0);
            push_start(1, 16'd0);
            fork
                push_rows(0, 16'd0, 0, 8, FAST_GAP, 0);
                push_rows(1, 16'd0, 0, 8, FAST_GAP, 0);
            join
            wait_drained;

            // committed search row; a wait on one port holds no other port
            fork
                lane_read(0, 1'b0, 16'd0, 2'd0, 9'd2, 8'd5, 3'd7, 0, o0);
                lane_read(1, 1'b0, 16'd0, 2'd1, 9'd3, 8'd0, 3'd7, 0, o1);
                lane_read(4, 1'b0, 16'd0, 2'd2, 9'd1, 8'd30, 3'd7, 0, o4);
                begin
                    lane_read(2, 1'b0, 16'd0, 2'd0, 9'd10, 8'd0, 3'd7, 0, o2);
                    t_answer = now;
                end
                begin
                    lane_read(3, 1'b0, 16'd1, 2'd0, 9'd0, 8'd0, 3'd7, 0, o3);
                end
                begin
                    repeat (2000) @(negedge clk_core);
                    if (o0 != 0 || o1 != 0 || o4 != 0)
                        fail("ready reads held by waiting ports");
                    push_rows(0, 16'd0, 8, 11, FAST_GAP, 0);
                    t_commit = now;
                    // frame 0 closes short with 11 rows, frame 1 starts in buffer 1
                    push_close(0, 9'd11, 8'h02);
                    push_start(0, 16'd1);
                    push_rows(0, 16'd1, 0, 2, FAST_GAP, 0);
                end
            join
            if (t_answer < t_commit - 200)
                fail("uncommitted row answered early");

            // frame 0 of camera 0 closed short with 11 rows
            lane_read(0, 1'b0, 16'd0, 2'd0, 9'd30, 8'd0, 3'd7, 1, o0);
            lane_read(0, 1'b0, 16'd0, 2'd0, 9'd11, 8'd0, 3'd7, 1, o0);
            lane_read(0, 1'b0, 16'd0, 2'd0, 9'd10, 8'd150, 3'd7, 0, o0);
            lane_read(1, 1'b0, 16'd0, 2'd1, 9'd5, 8'd0, 3'd7, 1, o1);

            // camera 1: a waiting read ends when frame 0 closes lost
            fork
                lane_read(4, 1'b0, 16'd0, 2'd0, 9'd30, 8'd0, 3'd7, 3, o4);
                begin
                    repeat (500) @(negedge clk_core);
                    push_close(1, 9'd8, 8'h01);
                end
            join
            lane_read(4, 1'b0, 16'd0, 2'd0, 9'd8, 8'd0, 3'd7, 3, o4);
            lane_read(5, 1'b0, 16'd0, 2'd0, 9'd7, 8'd0, 3'd7, 0, o5);
            lane_read(6, 1'b1, 16'd1, 2'd0, 9'd9, 8'd0, 3'd6, 2, o6);

            // templates of frame 0 for tracks of frame 1
            lane_read(0, 1'b1, 16'd1, 2'd0, 9'd5, 8'd3, 3'd6, 0, o0);
            lane_read(0, 1'b1, 16'd1, 2'd0, 9'd12, 8'd3, 3'd6, 2, o0);

            // template of frame 1 while it is open: wait until committed
            fork
                lane_read(1, 1'b1, 16'd2, 2'd0, 9'd4, 8'd0, 3'd6, 0, o1);
                lane_read(3, 1'b0, 16'd2, 2'd0, 9'd0, 8'd0, 3'd7, 0, o3);
                begin
                    repeat (300) @(negedge clk_core);
                    push_rows(0, 16'd1, 2, 6, FAST_GAP, 0);
                    push_close(0, 9'd6, 8'h00);
                    // frame 2 overwrites frame 0 in buffer 0, rows 0 .. 3
                    push_start(0, 16'd2);
                    push_rows(0, 16'd2, 0, 4, FAST_GAP, 0);
                end
            join
            wait_drained;

            // frame 0 rows seen through frame 2 (template and search)
            lane_read(2, 1'b1, 16'd1, 2'd0, 9'd2, 8'd0, 3'd6, 2, o2);
            lane_read(2, 1'b1, 16'd1, 2'd0, 9'd8, 8'd0, 3'd6, 0, o2);
            lane_read(2, 1'b1, 16'd1, 2'd0, 9'd11, 8'd0, 3'd6, 2, o2);
            lane_read(3, 1'b0, 16'd0, 2'd0, 9'd9, 8'd0, 3'd7, 0, o3);
            lane_read(3, 1'b0, 16'd0, 2'd0, 9'd3, 8'd0, 3'd7, 2, o3);
            lane_read(3, 1'b0, 16'd0, 2'd0, 9'd12, 8'd0, 3'd7, 1, o3);
            lane_read(3, 1'b0, 16'd0, 2'd1, 9'd2, 8'd0, 3'd7, 0, o3);
            lane_read(3, 1'b0, 16'd0, 2'd1, 9'd1, 8'd0, 3'd7, 2, o3);

            // buffer four frames on: template-lost
            lane_read(2, 1'b1, 16'hffff, 2'd0, 9'd1, 8'd0, 3'd6, 2, o2);

            // camera 1: frame 1 never closed, frame 2 start closes it short;
            // frame 0 lost rows read through frame 2 answer camera-lost
            push_start(1, 16'd1);
            push_rows(1, 16'd1, 0, 3, FAST_GAP, 0);
            push_start(1, 16'd2);
            push_rows(1, 16'd2, 0, 2, FAST_GAP, 0);
            wait_drained;
            lane_read(4, 1'b0, 16'd0, 2'd0, 9'd9, 8'd0, 3'd7, 3, o4);
            lane_read(4, 1'b0, 16'd0, 2'd0, 9'd5, 8'd0, 3'd7, 0, o4);
            lane_read(4, 1'b0, 16'd0, 2'd0, 9'd1, 8'd0, 3'd7, 2, o4);
            lane_read(7, 1'b0, 16'd1, 2'd0, 9'd3, 8'd0, 3'd7, 1, o7);
            lane_read(7, 1'b1, 16'd2, 2'd0, 9'd2, 8'd0, 3'd6, 0, o7);

            expect_close(0, 2'd0, 16'd0, 8'h02);
            expect_close(1, 2'd1, 16'd0, 8'h01);
            expect_close(2, 2'd0, 16'd1, 8'h00);
            expect_close(3, 2'd1, 16'd1, 8'h02);
            if (close_total != 4)
                fail("close event count");
            if (start_valid != 2'b11 || start_frame != {16'd2, 16'd2})
                fail("started frame outputs");

            // race: templates of frame 1 from buffer 1 while frame 3
            // overwrites it, every outcome must be frame 1 data or lost
            push_close(0, 9'd4, 8'h00);
            push_start(0, 16'd3);
            fork
                push_rows(0, 16'd3, 0, 6, FAST_GAP, 0);
                for (n = 0; n < 40; n = n + 1)
                    lane_read(0, 1'b1, 16'd2, 2'd0, n[8:0] % 6, 8'd0, 3'd6, -1, o0);
                for (n = 0; n < 40; n = n + 1)
                    lane_read(1, 1'b1, 16'd2, 2'd0, 5 - (n[8:0] % 6), 8'd0, 3'd6, -1, o1);
                for (n = 0; n < 30; n = n + 1)
                    lane_read(2, 1'b1, 16'd2, 2'd1, n[8:0] % 3, 8'd0, 3'd6, -1, o2);
            join
            wait_drained;
            lane_read(0, 1'b1, 16'd2, 2'd0, 9'd5, 8'd0, 3'd6, 2, o0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Bandwidth: four lanes fetching tracks while both cameras stream
    // ------------------------------------------------------------------------

    integer track_worst = 0;
    integer tracks_done = 0;
    integer seed        = 1;

    task automatic fetch_patch;
        input integer port;
        input         template;
        input [1:0]   level;
        input integer rows;
        input integer words;
        integer i, origin, column, outcome;
        begin
            origin = ($unsigned($random(seed)) % 64) >> level;
            column = ($unsigned($random(seed)) % (row_words(level) - words + 1));
            for (i = 0; i < rows; i = i + 1)
                lane_read(port, template, template ? 16'd2 : 16'd1, level,
                          (origin + i) % (64 >> level), column[7:0], words[2:0], 0, outcome);
        end
    endtask

    task automatic lane;
        input integer engine;
        input integer index;
        input integer until;
        integer t0, pf, rf;
        begin
            pf = 4 * engine + 2 * index;
            rf = pf + 1;
            while (now < until) begin
                t0 = now;
                fork
                    begin
                        fetch_patch(pf, 1'b1, 2'd2, 18, 6);
                        fetch_patch(pf, 1'b0, 2'd2, 25, 7);
                        fetch_patch(pf, 1'b1, 2'd1, 18, 6);
                        fetch_patch(pf, 1'b1, 2'd0, 18, 6);
                    end
                    begin
                        fetch_patch(rf, 1'b0, 2'd1, 25, 7);
                        fetch_patch(rf, 1'b0, 2'd0, 25, 7);
                    end
                join
                tracks_done = tracks_done + 1;
                if (now - t0 > track_worst)
                    track_worst = now - t0;
                if (MODE == 1)
                    while (now - t0 < LANE_PERIOD)
                        @(negedge clk_core);
            end
        end
    endtask

    integer window_start, window_reads, window_writes, window_refresh;
    real    seconds, read_rate, write_rate, bus_busy;

    task automatic bandwidth;
        integer until;
        begin
            // frames 0 and 1 with 64 rows, quickly
            push_start(0, 16'd0);
            push_start(1, 16'd0);
            fork
                push_rows(0, 16'd0, 0, 64, FAST_GAP, 0);
                push_rows(1, 16'd0, 0, 64, FAST_GAP, 0);
            join
            push_close(0, 9'd64, 8'h02);
            push_close(1, 9'd64, 8'h02);
            push_start(0, 16'd1);
            push_start(1, 16'd1);
            fork
                push_rows(0, 16'd1, 0, 64, FAST_GAP, 0);
                push_rows(1, 16'd1, 0, 64, FAST_GAP, 0);
            join
            push_close(0, 9'd64, 8'h02);
            push_close(1, 9'd64, 8'h02);
            push_start(0, 16'd2);
            push_start(1, 16'd2);
            wait_drained;

            window_start   = now;
            window_reads   = memory.reads;
            window_writes  = memory.writes;
            window_refresh = memory.refreshes;
            fifo_max[0] = 0;
            fifo_max[1] = 0;
            until = now + CYCLES;

            // frame 2 streams at the sensor rate, one level-0 row per line
            // of 800 PCLK at 36 MHz (2778 core cycles), words every 2 cycles
            fork
                if (MODE != 3) push_rows(0, 16'd2, 0, CYCLES / 2778, 1, 2778);
                if (MODE != 3) push_rows(1, 16'd2, 0, CYCLES / 2778, 1, 2778);
                lane(0, 0, until);
                lane(0, 1, until);
                lane(1, 0, until);
                lane(1, 1, until);
                begin
                    // rates over the window in which every source is active
                    while (now < until)
                        @(negedge clk_core);
                    seconds    = (now - window_start) * 8.0e-9;
                    read_rate  = (memory.reads - window_reads) * 4.0 / seconds / 1.0e6;
                    write_rate = (memory.writes - window_writes) * 4.0 / seconds / 1.0e6;
                    bus_busy   = 100.0 * (memory.reads - window_reads + memory.writes - window_writes) /
                                 (now - window_start);
                end
            join

            $display("RESULT mode %0d cycles %0d", MODE, until - window_start);
            $display("RESULT read_MBps %0.1f write_MBps %0.1f bus_busy_percent %0.1f", read_rate, write_rate, bus_busy);
            $display("RESULT requests %0d tracks %0d worst_track_cycles %0d worst_request_latency %0d",
                     request_total, tracks_done, track_worst, worst_latency);
            $display("RESULT fifo_max %0d %0d refreshes %0d worst_refresh_gap %0d",
                     fifo_max[0], fifo_max[1], memory.refreshes - window_refresh, memory.worst_refresh);
            if (MODE == 1) begin
                if (track_worst > LANE_PERIOD)
                    fail("track fetch slower than the cap period");
                if (read_rate < 200.0)
                    fail("patch read rate below 205 MB/s");
                if (write_rate < 70.0)
                    fail("pyramid write rate below 70 MB/s");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Overwrite race: templates of frame 0 read at the write front of frame 2
    // ------------------------------------------------------------------------

    localparam OVERWRITE_ROWS = 24;

    integer write_front    = 0;
    integer overwrite_done = 0;
    integer overwrite_data = 0;
    integer overwrite_lost = 0;

    // level-0 rows of frame 2, camera 0, in order
    task automatic front_pusher;
        integer r;
        begin
            for (r = 0; r < OVERWRITE_ROWS; r = r + 1) begin
                write_front = r;
                push_row(0, 16'd2, 2'd0, r[8:0], FAST_GAP);
            end
            write_front    = OVERWRITE_ROWS;
            overwrite_done = 1;
        end
    endtask

    // Every read must return frame 0 data or template-lost. Camera 0 ports
    // read the row that frame 2 writes next, and camera 1 ports, whose
    // frame 2 writes no rows, keep the access register busy with reads, so
    // that a read that has passed its check waits behind the row write that
    // overwrites it.
    task automatic front_reader;
        input integer port;
        integer n, row, outcome;
        begin
            n = 0;
            while (overwrite_done == 0) begin
                if (port < 4)
                    row = write_front;
                else
                    row = n % 6;
                if (row >= OVERWRITE_ROWS)
                    row = OVERWRITE_ROWS - 1;
                lane_read(port, 1'b1, 16'd1, 2'd0, row[8:0], 8'd0, 3'd6, -1, outcome);
                if (outcome == 0)
                    overwrite_data = overwrite_data + 1;
                else
                    overwrite_lost = overwrite_lost + 1;
                n = n + 1;
            end
        end
    endtask

    integer overwrite_port, overwrite_outcome;

    task automatic overwrite;
        begin
            push_start(0, 16'd0);
            push_start(1, 16'd0);
            fork
                push_rows(0, 16'd0, 0, OVERWRITE_ROWS, FAST_GAP, 0);
                push_rows(1, 16'd0, 0, OVERWRITE_ROWS, FAST_GAP, 0);
            join
            push_close(0, OVERWRITE_ROWS, 8'h00);
            push_close(1, OVERWRITE_ROWS, 8'h00);
            push_start(0, 16'd1);
            push_start(1, 16'd1);
            fork
                push_rows(0, 16'd1, 0, OVERWRITE_ROWS, FAST_GAP, 0);
                push_rows(1, 16'd1, 0, OVERWRITE_ROWS, FAST_GAP, 0);
            join
            push_close(0, OVERWRITE_ROWS, 8'h00);
            push_close(1, OVERWRITE_ROWS, 8'h00);
            wait_drained;

            push_start(0, 16'd2);
            push_start(1, 16'd2);
            fork
                front_pusher;
                front_reader(0);
                front_reader(1);
                front_reader(2);
                front_reader(3);
                front_reader(4);
                front_reader(5);
                front_reader(6);
                front_reader(7);
            join
            wait_drained;

            // every row of camera 0 has been started by frame 2 now, and
            // none of camera 1
            for (overwrite_port = 0; overwrite_port < 8; overwrite_port = overwrite_port + 1)
                lane_read(overwrite_port, 1'b1, 16'd1, 2'd0, overwrite_port * 3, 8'd0, 3'd6,
                          (overwrite_port < 4) ? 2 : 0, overwrite_outcome);

            $display("RESULT overwrite reads_data %0d reads_lost %0d", overwrite_data, overwrite_lost);
            if (overwrite_data == 0 || overwrite_lost == 0)
                fail("overwrite race not exercised");
        end
    endtask

    // negative case only
    generate
        if (BREAK_VOID != 0) begin : break_void
            initial begin
                force dut.arbiter.port_hit    = 8'd0;
                force dut.arbiter.port_marker = 8'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        repeat (5) @(negedge clk_core);
        rst_n = 1'b1;
        wait (dut.controller.init_done);
        repeat (10) @(negedge clk_core);

        if (MODE == 0)
            directed;
        else if (MODE == 4)
            overwrite;
        else
            bandwidth;

        repeat (50) @(negedge clk_core);
        if (memory.errors != 0)
            fail("SDRAM model reported timing or protocol errors");
        if (fifo_max[0] >= 512 || fifo_max[1] >= 512)
            fail("pyramid FIFO full");
        $display("RESULT sdram_errors %0d reads %0d writes %0d activates %0d refreshes %0d",
                 memory.errors, memory.reads, memory.writes, memory.activates, memory.refreshes);
        if (failures == 0)
            $display("PASS mode %0d", MODE);
        else
            $display("FAILED mode %0d: %0d failures", MODE, failures);
        $finish;
    end

    initial begin
        #(64'd4000000000);
        fail("time-out");
        $display("FAILED mode %0d: time-out", MODE);
        $finish;
    end

endmodule
