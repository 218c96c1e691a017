// ============================================================================
// tb_mem_protocol.v
// Directed commit protocol cases for one channel
// ============================================================================

`timescale 1ns / 1ps

module tb_mem_protocol;

    // ------------------------------------------------------------------------
    // Clocks, reset and bookkeeping
    // ------------------------------------------------------------------------

    reg clk_core   = 1'b0;
    reg clk_mem_ph = 1'b0;
    reg rst_n      = 1'b0;

    always #4.0 clk_core = ~clk_core;
    always @(clk_core) clk_mem_ph <= #(5.5) clk_core;

    integer now = 0;
    always @(posedge clk_core) now <= now + 1;

    // case selection, frame heights and the negative variants
    //   negative 1: expects data for a row the overwriting frame has started
    //   negative 2: one expected word of the early template read is corrupted
    reg [8*24-1:0] case_name;
    integer full_rows = 480;
    integer negative  = 0;

    integer failures = 0;
    integer checks   = 0;

    task automatic fail;
        input [8*96-1:0] text;
        begin
            failures = failures + 1;
            if (failures <= 60)
                $display("%0d FAIL: %0s", now, text);
        end
    endtask

    task automatic tick;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                @(negedge clk_core);
        end
    endtask

    // ------------------------------------------------------------------------
    // Pixel pattern: camera, frame, level, row and word in every data word
    // ------------------------------------------------------------------------

    function [31:0] pattern;
        input         camera;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        input [7:0]   word;
        reg   [3:0]   check;
        begin
            check   = frame[11:8] ^ frame[3:0] ^ row[3:0] ^ word[3:0] ^ {row[8], level, camera};
            pattern = {camera, frame[7:0], level, row, word, check};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pyramid FIFOs, first word fall through
    // ------------------------------------------------------------------------

    localparam FIFO_DEPTH = 1024;

    reg  [35:0] fifo_entry [0:2*FIFO_DEPTH-1];
    integer     fifo_head  [0:1];
    integer     fifo_tail  [0:1];
    integer     fifo_level [0:1];

    initial begin
        fifo_head[0] = 0;  fifo_head[1] = 0;
        fifo_tail[0] = 0;  fifo_tail[1] = 0;
        fifo_level[0] = 0; fifo_level[1] = 0;
    end

    wire [1:0]  pyr_rd_en;
    wire [35:0] head_0 = fifo_entry[fifo_head[0]];
    wire [35:0] head_1 = fifo_entry[FIFO_DEPTH + fifo_head[1]];
    wire [71:0] pyr_rd_data  = {head_1, head_0};
    wire [1:0]  pyr_rd_empty = {fifo_level[1] == 0, fifo_level[0] == 0};

    // time of the latest pop of each row-start entry, index 2048c + 512l + r
    integer row_popped [0:4095];
    integer k_init;
    initial for (k_init = 0; k_init < 4096; k_init = k_init + 1) row_popped[k_init] = -1;

    always @(posedge clk_core) begin : fifo_pop
        integer c;
        reg [35:0] entry;
        for (c = 0; c < 2; c = c + 1) begin
            if (pyr_rd_en[c]) begin
                if (fifo_level[c] == 0)
                    fail("pop of an empty pyramid FIFO");
                else begin
                    entry = fifo_entry[FIFO_DEPTH * c + fifo_head[c]];
                    if (entry[35:34] == 2'b01)
                        row_popped[2048 * c + 512 * entry[10:9] + entry[8:0]] = now;
                    fifo_head[c]  = (fifo_head[c] + 1) % FIFO_DEPTH;
                    fifo_level[c] = fifo_level[c] - 1;
                end
            end
        end
    end

    // pushes on the falling edge, at most one entry per camera and cycle
    task automatic push;
        input integer c;
        input [35:0]  entry;
        begin
            @(negedge clk_core);
            while (fifo_level[c] >= FIFO_DEPTH)
                @(negedge clk_core);
            fifo_entry[FIFO_DEPTH * c + fifo_tail[c]] = entry;
            fifo_tail[c]  = (fifo_tail[c] + 1) % FIFO_DEPTH;
            fifo_level[c] = fifo_level[c] + 1;
        end
    endtask

    task automatic push_start;
        input integer c;
        input [15:0]  frame;
        begin
            push(c, {2'b10, 18'd0, frame});
        end
    endtask

    integer close_pushes = 0;

    // close entry with the counts of a frame of the given level-0 rows
    task automatic push_close;
        input integer c;
        input integer rows;
        input [7:0]   flags;
        reg   [8:0]   r0;
        reg   [7:0]   r1;
        reg   [6:0]   r2;
        begin
            r0 = rows;
            r1 = rows >> 1;
            r2 = rows >> 2;
            push(c, {2'b11, 2'b00, flags, r2, r1, r0});
            close_pushes = close_pushes + 1;
        end
    endtask

    task automatic push_row;
        input integer c;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        integer w;
        begin
            push(c, {2'b01, 23'd0, level, row});
            for (w = 0; w < (160 >> level); w = w + 1)
                push(c, {2'b00, 2'b00, pattern(c[0], frame, level, row, w[7:0])});
        end
    endtask

    // a row whose last words were lost on the way
    task automatic push_row_cut;
        input integer c;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        input integer words;
        integer w;
        begin
            push(c, {2'b01, 23'd0, level, row});
            for (w = 0; w < words; w = w + 1)
                push(c, {2'b00, 2'b00, pattern(c[0], frame, level, row, w[7:0])});
        end
    endtask

    // level-0 rows first .. last - 1, each followed by the level-1 and
    // level-2 rows that it completes
    task automatic push_rows;
        input integer c;
        input [15:0]  frame;
        input integer first;
        input integer last;
        integer r;
        begin
            for (r = first; r < last; r = r + 1) begin
                push_row(c, frame, 2'd0, r[8:0]);
                if (r % 2 == 1)
                    push_row(c, frame, 2'd1, r[9:1]);
                if (r % 4 == 3)
                    push_row(c, frame, 2'd2, r[10:2]);
            end
        end
    endtask

    // the same, one level-0 row every spacing cycles at most
    task automatic push_rows_paced;
        input integer c;
        input [15:0]  frame;
        input integer first;
        input integer last;
        input integer spacing;
        integer r, t0;
        begin
            for (r = first; r < last; r = r + 1) begin
                t0 = now;
                push_rows(c, frame, r, r + 1);
                while (now - t0 < spacing)
                    @(negedge clk_core);
            end
        end
    endtask

    task automatic push_frame;
        input integer c;
        input [15:0]  frame;
        input integer rows;
        input [7:0]   flags;
        begin
            push_start(c, frame);
            push_rows(c, frame, 0, rows);
            push_close(c, rows, flags);
        end
    endtask

    // the FIFOs are empty and the last staged rows have been written
    task automatic drain;
        begin
            while (fifo_level[0] != 0 || fifo_level[1] != 0)
                @(negedge clk_core);
            tick(600);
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

    reg  [7:0]   outstanding = 8'd0;
    // a read still waiting this long after a close can only hang
    integer      answer_limit = 400000;
    reg  [7:0]   corrupt     = 8'd0;

    // a response beat is only legal for an accepted request
    // sampled just after the edge, once the beat registers have updated
    always @(posedge clk_core) begin : orphan_check
        integer q;
        #1;
        for (q = 0; q < 8; q = q + 1)
            if (rs_valid[q] && !outstanding[q]) begin
                $display("%0d port %0d: response beat without a request", now, q);
                fail("orphan response beat");
            end
    end

    // outcome codes: 0 data of the expected frame, 1 short-frame,
    // 2 template-lost, 3 camera-lost, 8 data of another frame or torn row
    integer last_accept [0:7];
    integer last_answer [0:7];

    task automatic lane_read;
        input integer port;
        input         template;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        input [7:0]   word;
        input [2:0]   count;
        output integer code;
        integer beats;
        reg   [15:0] source;
        reg   [31:0] expected;
        reg          done;
        begin
            source = frame - {15'd0, template};
            @(negedge clk_core);
            rq_valid[port]          = 1'b1;
            rq_template[port]       = template;
            rq_frame[16*port +: 16] = frame;
            rq_level[2*port +: 2]   = level;
            rq_row[9*port +: 9]     = row;
            rq_word[8*port +: 8]    = word;
            rq_count[3*port +: 3]   = count;
            while (!rq_ready[port])
                @(negedge clk_core);
            @(negedge clk_core);
            rq_valid[port]    = 1'b0;
            outstanding[port] = 1'b1;
            last_accept[port] = now;

            beats = 0;
            code  = 0;
            done  = 1'b0;
            while (!done) begin
                if (now - last_accept[port] > answer_limit) begin
                    $display("%0d port %0d frame %0d level %0d row %0d: no answer in %0d cycles",
                             now, port, source, level, row, answer_limit);
                    fail("read not answered");
                    $display("VERDICT FAIL %0s", case_name);
                    $finish;
                end
                if (rs_valid[port]) begin
                    if (beats == 0)
                        last_answer[port] = now;
                    if (rs_error[2*port +: 2] != 2'd0) begin
                        code = rs_error[2*port +: 2];
                        if (!rs_last[port] || beats != 0)
                            fail("error beat not alone");
                    end else begin
                        expected = pattern(port >= 4, source, level, row, word + beats[7:0]);
                        if (corrupt[port] && beats == 2)
                            expected = expected ^ 32'h0000_0100;
                        if (rs_data[32*port +: 32] !== expected) begin
                            $display("%0d port %0d frame %0d level %0d row %0d beat %0d: %h, expected %h",
                                     now, port, source, level, row, beats, rs_data[32*port +: 32], expected);
                            code = 8;
                        end
                        beats = beats + 1;
                    end
                    if (rs_last[port]) begin
                        done = 1'b1;
                        if (rs_error[2*port +: 2] == 2'd0 && beats != count)
                            fail("data beat count differs from rq_count");
                    end
                end
                if (!done)
                    @(negedge clk_core);
            end
            outstanding[port] = 1'b0;
            corrupt[port]     = 1'b0;
        end
    endtask

    function [8*16-1:0] outcome_name;
        input integer code;
        begin
            case (code)
                0:       outcome_name = "data";
                1:       outcome_name = "short-frame";
                2:       outcome_name = "template-lost";
                3:       outcome_name = "camera-lost";
                8:       outcome_name = "wrong data";
                default: outcome_name = "none";
            endcase
        end
    endfunction

    // one read with its expected outcome
    task automatic expect_read;
        input integer port;
        input         template;
        input [15:0]  frame;
        input [1:0]   level;
        input [8:0]   row;
        input [7:0]   word;
        input [2:0]   count;
        input integer expected;
        integer code;
        begin
            lane_read(port, template, frame, level, row, word, count, code);
            checks = checks + 1;
            if (code != expected) begin
                $display("%0d port %0d %0s frame %0d level %0d row %0d: %0s, expected %0s", now, port,
                         template ? "template" : "search", frame, level, row,
                         outcome_name(code), outcome_name(expected));
                fail("read outcome");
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
        .CAMERA_BASE (2'd0)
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

    always @(posedge clk_core)
        if (close_valid) begin
            if (close_total < 64)
                close_log[close_total] <= {close_camera, close_frame, close_flags};
            close_total <= close_total + 1;
        end

    integer close_checked = 0;

    task automatic expect_close;
        input [1:0]  camera;
        input [15:0] frame;
        input [7:0]  flags;
        begin
            checks = checks + 1;
            if (close_checked >= close_total)
                fail("frame close event missing");
            else if (close_log[close_checked] !== {camera, frame, flags}) begin
                $display("close event %0d: %h, expected %h", close_checked, close_log[close_checked],
                         {camera, frame, flags});
                fail("frame close event");
            end
            close_checked = close_checked + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 1: early template read
    // ------------------------------------------------------------------------

    integer early_code, early_answer, row0_popped, side_code;

    task automatic case_early_template;
        begin
            // camera 1 runs a frame of its own meanwhile
            push_start(1, 16'd0);
            push_rows(1, 16'd0, 0, 8);

            if (negative == 2)
                corrupt[0] = 1'b1;
            early_code   = -1;
            early_answer = -1;
            fork
                begin
                    lane_read(0, 1'b1, 16'd1, 2'd0, 9'd0, 8'd0, 3'd6, early_code);
                    early_answer = now;
                end
                begin
                    // FIFO of camera 0 held empty, no start entry
                    tick(3000);
                    checks = checks + 1;
                    if (early_answer >= 0) begin
                        $display("early template answered %0s before frame 0 started",
                                 outcome_name(early_code));
                        fail("early template answered before its frame started");
                    end
                    // a waiting read holds no other port
                    expect_read(4, 1'b0, 16'd0, 2'd0, 9'd5, 8'd20, 3'd7, 0);
                    expect_read(5, 1'b0, 16'd0, 2'd1, 9'd1, 8'd10, 3'd7, 0);
                    checks = checks + 1;
                    if (early_answer >= 0)
                        fail("early template answered while its FIFO was held");
                    push_frame(0, 16'd0, full_rows, 8'h00);
                end
            join

            checks = checks + 1;
            if (early_code != 0) begin
                $display("early template outcome %0s, expected data of frame 0 row 0",
                         outcome_name(early_code));
                fail("early template outcome");
            end
            row0_popped = row_popped[0];
            checks = checks + 1;
            if (row0_popped < 0 || early_answer < row0_popped + 160) begin
                $display("early template answered at %0d, row 0 entry taken at %0d", early_answer, row0_popped);
                fail("early template answered before row 0 could commit");
            end

            // the other levels and the last row
            drain;
            expect_read(0, 1'b1, 16'd1, 2'd1, (full_rows >> 1) - 1, 8'd74, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd2, (full_rows >> 2) - 1, 8'd34, 3'd6, 0);
            expect_read(0, 1'b1, 16'd1, 2'd0, full_rows - 1, 8'd154, 3'd6, 0);
            expect_read(1, 1'b0, 16'd0, 2'd0, full_rows - 1, 8'd0, 3'd7, 0);
            expect_close(2'd0, 16'd0, 8'h00);
            checks = checks + 1;
            if (start_valid != 2'b11 || start_frame != 32'd0)
                fail("started frame outputs");
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 2: close with the count of the close entry
    // ------------------------------------------------------------------------

    integer round_code [0:7];
    integer round_port;

    // Search reads of the last row R - 1 while it is in flight and the
    // close entry follows it in the FIFO. Ports 1 and 3 wait on the row
    // before it arrives or start at an offset from the close entry, ports 0
    // and 2 ask for rows at and beyond the count.
    task automatic close_round;
        input [15:0]  frame;
        input integer rows;
        input [7:0]   flags;
        input integer offset;
        integer refused, t_push, closes_before;
        begin
            refused = (flags[0]) ? 3 : 1;
            closes_before = close_pushes;
            push_start(0, frame);
            push_rows(0, frame, 0, rows - 1);
            drain;

            fork
                begin
                    push_rows(0, frame, rows - 1, rows);
                    push_close(0, rows, flags);
                    t_push = now;
                end
                expect_read(1, 1'b0, frame, 2'd0, rows - 1, 8'd0, 3'd7, 0);
                begin
                    // released at the offset from the close entry push
                    while (close_pushes == closes_before)
                        @(negedge clk_core);
                    if (offset > 0) tick(offset);
                    expect_read(3, 1'b0, frame, 2'd0, rows - 1, 8'd153, 3'd7, 0);
                    expect_read(3, 1'b0, frame, 2'd1, (rows >> 1) - 1, 8'd73, 3'd7, 0);
                end
                expect_read(0, 1'b0, frame, 2'd0, rows, 8'd0, 3'd7, refused);
                expect_read(2, 1'b0, frame, 2'd2, (rows >> 2) + 1, 8'd0, 3'd7, refused);
            join
            drain;

            expect_read(1, 1'b0, frame, 2'd0, rows - 1, 8'd40, 3'd7, 0);
            expect_read(1, 1'b0, frame, 2'd0, rows, 8'd0, 3'd7, refused);
            expect_read(1, 1'b0, frame, 2'd0, 9'd479, 8'd0, 3'd7, refused);
            expect_read(3, 1'b0, frame, 2'd1, (rows >> 1) - 1, 8'd0, 3'd7, 0);
            expect_read(3, 1'b0, frame, 2'd1, rows >> 1, 8'd0, 3'd7, refused);
            expect_read(0, 1'b0, frame, 2'd2, (rows >> 2) - 1, 8'd33, 3'd7, 0);
            expect_read(0, 1'b0, frame, 2'd2, rows >> 2, 8'd0, 3'd7, refused);
            expect_close(2'd0, frame, flags);
        end
    endtask

    task automatic case_close_commit;
        begin
            close_round(16'd0, 240, 8'h02, 0);
            close_round(16'd1, 16, 8'h02, 1);
            close_round(16'd2, 20, 8'h02, 2);
            close_round(16'd3, 24, 8'h02, 3);
            close_round(16'd4, 28, 8'h02, 5);
            close_round(16'd5, 32, 8'h01, 0);
            close_round(16'd6, 36, 8'h03, 2);
            close_round(16'd7, 40, 8'h00, 4);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 3: template reads at the overwrite boundary
    // ------------------------------------------------------------------------

    integer sweep_offset [0:39];
    integer sweep_total;
    integer sweep_data = 0;
    integer sweep_lost = 0;
    integer trial, trial_code, trial_pop, trial_accept, trial_answer, d;

    initial begin
        sweep_offset[0] = -6;  sweep_offset[1] = -3;  sweep_offset[2] = -1;
        sweep_offset[3] = 0;  sweep_offset[4] = 1;  sweep_offset[5] = 2;
        sweep_offset[6] = 8;  sweep_offset[7] = 32;  sweep_offset[8] = 100;
        sweep_offset[9] = 120;  sweep_offset[10] = 130;  sweep_offset[11] = 135;
        sweep_offset[12] = 138;  sweep_offset[13] = 140;  sweep_offset[14] = 142;
        sweep_offset[15] = 143;  sweep_offset[16] = 144;  sweep_offset[17] = 145;
        sweep_offset[18] = 146;  sweep_offset[19] = 147;  sweep_offset[20] = 148;
        sweep_offset[21] = 149;  sweep_offset[22] = 150;  sweep_offset[23] = 151;
        sweep_offset[24] = 152;  sweep_offset[25] = 153;  sweep_offset[26] = 154;
        sweep_offset[27] = 156;  sweep_offset[28] = 158;  sweep_offset[29] = 160;
        sweep_offset[30] = 164;  sweep_offset[31] = 170;  sweep_offset[32] = 180;
        sweep_offset[33] = 200;  sweep_offset[34] = 260;
        sweep_total = 35;
    end

    task automatic case_overwrite_boundary;
        begin
            // frames F-1 = 0 and F = 1 full, F+1 = 2 opens in buffer 0
            push_frame(0, 16'd0, full_rows, 8'h00);
            push_frame(0, 16'd1, full_rows, 8'h00);
            push_start(0, 16'd2);
            drain;

            // nothing of F+1 written yet
            expect_read(0, 1'b1, 16'd1, 2'd0, 9'd0, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd1, 9'd0, 8'd0, 3'd6, 0);
            expect_read(1, 1'b0, 16'd0, 2'd0, 9'd0, 8'd0, 3'd7, 0);

            // Row r of F+1 is pushed at cycle t and the template read of F-1
            // row r is presented at t + d. Every answer must be data of F-1
            // or template-lost, and template-lost is only possible once the
            // row-start entry of F+1 has been taken.
            for (trial = 0; trial < sweep_total; trial = trial + 1) begin
                d = sweep_offset[trial];
                fork
                    begin
                        if (d < 0) tick(-d);
                        push_rows(0, 16'd2, trial, trial + 1);
                    end
                    begin
                        if (d > 0) tick(d);
                        lane_read(0, 1'b1, 16'd1, 2'd0, trial[8:0], 8'd1, 3'd6, trial_code);
                        trial_accept = last_accept[0];
                        trial_answer = last_answer[0];
                    end
                join
                trial_pop = row_popped[trial];
                checks = checks + 1;
                if (trial_code == 0)
                    sweep_data = sweep_data + 1;
                else if (trial_code == 2) begin
                    sweep_lost = sweep_lost + 1;
                    if (trial_answer <= trial_pop) begin
                        $display("row %0d: template-lost at %0d before the row entry was taken at %0d",
                                 trial, trial_answer, trial_pop);
                        fail("template-lost before the row was started");
                    end
                end else begin
                    $display("row %0d offset %0d: %0s", trial, d, outcome_name(trial_code));
                    fail("overwrite boundary outcome");
                end
                $display("SWEEP row %0d offset %0d accepted %0d answered %0d after the row entry: %0s",
                         trial, d, trial_accept - trial_pop, trial_answer - trial_pop, outcome_name(trial_code));
                drain;

                // started rows give template-lost, rows ahead of F+1 data
                expect_read(2, 1'b1, 16'd1, 2'd0, trial[8:0], 8'd100, 3'd6,
                            (negative == 1 && trial == 3) ? 0 : 2);
                expect_read(0, 1'b1, 16'd1, 2'd0, trial + 1, 8'd100, 3'd6, 0);
                if (trial % 2 == 1) begin
                    expect_read(2, 1'b1, 16'd1, 2'd1, trial >> 1, 8'd10, 3'd6, 2);
                    expect_read(2, 1'b1, 16'd1, 2'd1, (trial >> 1) + 1, 8'd10, 3'd6, 0);
                end
            end

            // level-1 and level-2 rows far from the write front, and the
            // search read of F-1 through F+1
            expect_read(0, 1'b1, 16'd1, 2'd0, full_rows - 1, 8'd154, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd1, (full_rows >> 1) - 2, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd2, 9'd5, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd1, 2'd2, (full_rows >> 2) - 2, 8'd0, 3'd6, 0);
            expect_read(1, 1'b0, 16'd0, 2'd0, 9'd10, 8'd0, 3'd7, 2);
            expect_read(1, 1'b0, 16'd0, 2'd0, full_rows - 3, 8'd0, 3'd7, 0);

            checks = checks + 1;
            $display("SWEEP %0d data, %0d template-lost", sweep_data, sweep_lost);
            if (sweep_data == 0 || sweep_lost == 0)
                fail("overwrite boundary not exercised on both sides");
            expect_close(2'd0, 16'd0, 8'h00);
            expect_close(2'd0, 16'd1, 8'h00);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 4: template of a frame closed short
    // ------------------------------------------------------------------------

    localparam SHORT_ROWS = 200;

    task automatic case_short_frame_template;
        begin
            // F-3 = 0 full, F-2 = 1 small, F-1 = 2 closed short
            push_frame(0, 16'd0, full_rows, 8'h00);
            push_frame(0, 16'd1, 8, 8'h00);
            push_frame(0, 16'd2, SHORT_ROWS, 8'h02);
            drain;

            // F-1 closed, its buffer not yet reused
            expect_read(0, 1'b1, 16'd3, 2'd0, SHORT_ROWS - 1, 8'd12, 3'd6, 0);
            expect_read(0, 1'b1, 16'd3, 2'd0, SHORT_ROWS, 8'd12, 3'd6, 2);
            expect_read(0, 1'b1, 16'd3, 2'd0, SHORT_ROWS + 4, 8'd12, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd1, SHORT_ROWS / 2 - 1, 8'd12, 3'd6, 0);
            expect_read(2, 1'b1, 16'd3, 2'd1, SHORT_ROWS / 2, 8'd12, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd2, SHORT_ROWS / 4 - 1, 8'd12, 3'd6, 0);
            expect_read(2, 1'b1, 16'd3, 2'd2, SHORT_ROWS / 4 + 8, 8'd12, 3'd6, 2);
            expect_read(1, 1'b0, 16'd2, 2'd0, SHORT_ROWS, 8'd0, 3'd7, 1);

            // F = 3 small, F + 1 = 4 reuses buffer 0 and writes rows 0 .. 5
            push_frame(0, 16'd3, 4, 8'h00);
            push_start(0, 16'd4);
            push_rows(0, 16'd4, 0, 6);
            drain;

            expect_read(0, 1'b1, 16'd3, 2'd0, 9'd0, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd3, 2'd0, 9'd5, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd3, 2'd0, 9'd6, 8'd0, 3'd6, 0);
            expect_read(0, 1'b1, 16'd3, 2'd0, SHORT_ROWS - 1, 8'd0, 3'd6, 0);
            expect_read(0, 1'b1, 16'd3, 2'd0, SHORT_ROWS, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd3, 2'd0, SHORT_ROWS + 4, 8'd30, 3'd6, 2);
            expect_read(0, 1'b1, 16'd3, 2'd0, full_rows - 1, 8'd30, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd1, 9'd2, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd1, 9'd3, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd3, 2'd1, SHORT_ROWS / 2, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd1, SHORT_ROWS / 2 + 4, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd2, 9'd0, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd2, 9'd1, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd3, 2'd2, SHORT_ROWS / 4, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd3, 2'd2, SHORT_ROWS / 4 + 8, 8'd0, 3'd6, 2);

            // a search read of F - 1 answered through F + 1
            expect_read(1, 1'b0, 16'd2, 2'd0, SHORT_ROWS, 8'd0, 3'd7, 1);
            expect_read(1, 1'b0, 16'd2, 2'd0, 9'd3, 8'd0, 3'd7, 2);
            expect_read(1, 1'b0, 16'd2, 2'd0, 9'd100, 8'd0, 3'd7, 0);

            // a frame with no rows over a buffer that holds rows of an
            // older frame (frame 3 wrote rows 0 .. 3 of buffer 1)
            push_close(0, 6, 8'h00);
            push_frame(0, 16'd5, 0, 8'h22);
            push_frame(0, 16'd6, 2, 8'h00);
            drain;
            expect_read(0, 1'b1, 16'd6, 2'd0, 9'd0, 8'd0, 3'd6, 2);
            expect_read(1, 1'b0, 16'd5, 2'd0, 9'd0, 8'd0, 3'd7, 1);
            push_start(0, 16'd7);
            drain;
            expect_read(0, 1'b1, 16'd6, 2'd0, 9'd0, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd6, 2'd0, 9'd3, 8'd0, 3'd6, 2);
            expect_read(1, 1'b0, 16'd5, 2'd0, 9'd0, 8'd0, 3'd7, 1);
            expect_read(3, 1'b0, 16'd5, 2'd1, 9'd1, 8'd0, 3'd7, 1);

            // the same with a frame closed lost
            push_close(0, 0, 8'h20);
            push_frame(0, 16'd8, 0, 8'h01);
            push_frame(0, 16'd9, 0, 8'h21);
            drain;
            expect_read(1, 1'b0, 16'd8, 2'd0, 9'd0, 8'd0, 3'd7, 3);
            push_start(0, 16'd10);
            drain;
            expect_read(1, 1'b0, 16'd8, 2'd0, 9'd0, 8'd0, 3'd7, 3);
            expect_read(0, 1'b1, 16'd9, 2'd0, 9'd0, 8'd0, 3'd6, 2);

            expect_close(2'd0, 16'd0, 8'h00);
            expect_close(2'd0, 16'd1, 8'h00);
            expect_close(2'd0, 16'd2, 8'h02);
            expect_close(2'd0, 16'd3, 8'h00);
            expect_close(2'd0, 16'd4, 8'h00);
            expect_close(2'd0, 16'd5, 8'h22);
            expect_close(2'd0, 16'd6, 8'h00);
            expect_close(2'd0, 16'd7, 8'h20);
            expect_close(2'd0, 16'd8, 8'h01);
            expect_close(2'd0, 16'd9, 8'h21);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 5: tail templates while the next frame writes
    // ------------------------------------------------------------------------

    // Rows of N+1 are written about four times faster than the sensor
    // delivers them (2778 core cycles a line), to keep the run short while
    // leaving the SDRAM time for reads. Both cameras write at once.
    localparam TAIL_WRITE_ROWS  = 72;
    localparam TAIL_ROW_SPACING = 640;

    integer tail_done = 0;
    integer tail_reads [0:7];
    integer tail_bad = 0;

    // tracks of frame N at the bottom of the image: level-2, level-1 and
    // level-0 templates of 18 rows from frame N-1, search rows of frame N
    task automatic tail_tracks;
        input integer port;
        input integer first;
        integer n, i, l, code, y, x;
        begin
            n = 0;
            tail_reads[port] = 0;
            while (tail_done == 0 || n == 0) begin
                // centre row, so that 18 rows fit at every level
                y = first + 11 * n + 3 * port;
                if (y > full_rows - 44) y = full_rows - 44 - (n % 20);
                x = (37 * n + 13 * port) % 136;
                for (l = 2; l >= 0; l = l - 1)
                    for (i = 0; i < 18; i = i + 1) begin
                        lane_read(port, 1'b1, 16'd2, l[1:0], (y >> l) - 8 + i, x >> l, 3'd6, code);
                        tail_reads[port] = tail_reads[port] + 1;
                        if (code != 0) begin
                            tail_bad = tail_bad + 1;
                            $display("%0d port %0d tail template level %0d row %0d: %0s", now, port, l,
                                     (y >> l) - 8 + i, outcome_name(code));
                        end
                    end
                n = n + 1;
            end
        end
    endtask

    task automatic tail_search;
        input integer port;
        integer n, i, code;
        begin
            n = 0;
            while (tail_done == 0 || n == 0) begin
                for (i = 0; i < 25; i = i + 1) begin
                    lane_read(port, 1'b0, 16'd2, 2'd0, full_rows - 25 - (n % 40) + i, (n * 7) % 150, 3'd7, code);
                    if (code != 0) begin
                        tail_bad = tail_bad + 1;
                        $display("%0d port %0d tail search row %0d: %0s", now, port,
                                 full_rows - 25 - (n % 40) + i, outcome_name(code));
                    end
                end
                n = n + 1;
            end
        end
    endtask

    task automatic case_tail_template;
        begin
            // frames N-1 = 1 and N = 2 on both cameras
            fork
                begin
                    push_frame(0, 16'd0, 8, 8'h00);
                    push_frame(0, 16'd1, full_rows, 8'h00);
                    push_frame(0, 16'd2, full_rows, 8'h00);
                end
                begin
                    push_frame(1, 16'd0, 8, 8'h00);
                    push_frame(1, 16'd1, full_rows, 8'h00);
                    push_frame(1, 16'd2, full_rows, 8'h00);
                end
            join
            drain;

            // N+1 = 3 opened with no row written
            push_start(0, 16'd3);
            push_start(1, 16'd3);
            drain;
            expect_read(0, 1'b1, 16'd2, 2'd0, 9'd0, 8'd0, 3'd6, 0);
            expect_read(4, 1'b1, 16'd2, 2'd0, 9'd0, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd2, 2'd1, 9'd0, 8'd0, 3'd6, 0);
            expect_read(6, 1'b1, 16'd2, 2'd2, 9'd0, 8'd0, 3'd6, 0);

            // N+1 writes its first rows while the tail tracks read
            fork
                begin
                    fork
                        push_rows_paced(0, 16'd3, 0, TAIL_WRITE_ROWS, TAIL_ROW_SPACING);
                        push_rows_paced(1, 16'd3, 0, TAIL_WRITE_ROWS, TAIL_ROW_SPACING);
                    join
                    drain;
                    tail_done = 1;
                end
                tail_tracks(0, full_rows * 5 / 8);
                tail_tracks(2, full_rows * 5 / 8);
                tail_tracks(4, full_rows * 5 / 8);
                tail_tracks(6, full_rows * 5 / 8);
                tail_search(1);
                tail_search(5);
            join

            checks = checks + 1;
            $display("TAIL template reads per port %0d %0d %0d %0d, refused or wrong %0d",
                     tail_reads[0], tail_reads[2], tail_reads[4], tail_reads[6], tail_bad);
            if (tail_bad != 0)
                fail("tail template or search read refused or wrong");
            if (tail_reads[0] < 216 || tail_reads[2] < 216 || tail_reads[4] < 216 || tail_reads[6] < 216)
                fail("too few tail template reads while the next frame wrote");

            // the rows that N+1 wrote are gone, the ones it did not are kept
            expect_read(0, 1'b1, 16'd2, 2'd0, TAIL_WRITE_ROWS - 1, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd2, 2'd0, TAIL_WRITE_ROWS, 8'd0, 3'd6, 0);
            expect_read(4, 1'b1, 16'd2, 2'd0, full_rows - 1, 8'd0, 3'd6, 0);
            expect_read(1, 1'b0, 16'd3, 2'd0, TAIL_WRITE_ROWS - 1, 8'd0, 3'd7, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case 6: fewer rows delivered than the close entry announces
    // ------------------------------------------------------------------------

    localparam CUT_ROWS   = 40;
    localparam CUT_KEPT   = 30;
    localparam CUT_HOLE   = 4;

    task automatic case_short_delivery;
        begin
            answer_limit = 20000;

            // F = 0 announces 40 rows and delivers 30
            push_start(0, 16'd0);
            push_rows(0, 16'd0, 0, CUT_KEPT);
            push_close(0, CUT_ROWS, 8'h00);
            drain;

            // rows it delivered are read, the rest are refused at once
            expect_read(1, 1'b0, 16'd0, 2'd0, CUT_KEPT, 8'd0, 3'd7, 1);
            expect_read(1, 1'b0, 16'd0, 2'd0, CUT_KEPT - 1, 8'd20, 3'd7, 0);
            expect_read(3, 1'b0, 16'd0, 2'd0, CUT_ROWS - 1, 8'd0, 3'd7, 1);
            expect_read(3, 1'b0, 16'd0, 2'd1, CUT_KEPT / 2 - 1, 8'd0, 3'd7, 0);
            expect_read(3, 1'b0, 16'd0, 2'd1, CUT_KEPT / 2, 8'd0, 3'd7, 1);
            expect_read(1, 1'b0, 16'd0, 2'd2, CUT_KEPT / 4 - 1, 8'd0, 3'd7, 0);
            expect_read(1, 1'b0, 16'd0, 2'd2, CUT_KEPT / 4, 8'd0, 3'd7, 1);
            expect_read(0, 1'b1, 16'd1, 2'd0, CUT_KEPT, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd1, 2'd0, CUT_KEPT - 1, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd1, CUT_KEPT / 2, 8'd0, 3'd6, 2);

            // F + 1 = 1 loses the last words of level-0 row 4, and every
            // later row of that level is dropped
            push_start(0, 16'd1);
            push_rows(0, 16'd1, 0, CUT_HOLE);
            push_row_cut(0, 16'd1, 2'd0, CUT_HOLE, 150);
            push_rows(0, 16'd1, CUT_HOLE + 1, CUT_ROWS);
            push_close(0, CUT_ROWS, 8'h00);
            drain;

            expect_read(1, 1'b0, 16'd1, 2'd0, CUT_HOLE - 1, 8'd0, 3'd7, 0);
            expect_read(1, 1'b0, 16'd1, 2'd0, CUT_HOLE, 8'd0, 3'd7, 1);
            expect_read(3, 1'b0, 16'd1, 2'd0, CUT_HOLE + 1, 8'd0, 3'd7, 1);
            expect_read(3, 1'b0, 16'd1, 2'd0, CUT_ROWS - 1, 8'd0, 3'd7, 1);
            expect_read(1, 1'b0, 16'd1, 2'd1, CUT_ROWS / 2 - 1, 8'd0, 3'd7, 0);
            expect_read(0, 1'b1, 16'd2, 2'd0, CUT_HOLE, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd2, 2'd0, CUT_HOLE + 2, 8'd0, 3'd6, 2);

            // F + 2 = 2 takes buffer 0 and writes rows 0 .. 3, so F is read
            // only between them and the rows it delivered
            push_start(0, 16'd2);
            push_rows(0, 16'd2, 0, 4);
            drain;
            expect_read(2, 1'b1, 16'd1, 2'd0, 9'd3, 8'd0, 3'd6, 2);
            expect_read(2, 1'b1, 16'd1, 2'd0, 9'd4, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd0, CUT_KEPT - 1, 8'd0, 3'd6, 0);
            expect_read(2, 1'b1, 16'd1, 2'd0, CUT_KEPT, 8'd0, 3'd6, 2);
            expect_read(0, 1'b1, 16'd1, 2'd0, CUT_ROWS - 1, 8'd0, 3'd6, 2);
            expect_read(1, 1'b0, 16'd0, 2'd0, CUT_KEPT + 2, 8'd0, 3'd7, 1);

            expect_close(2'd0, 16'd0, 8'h00);
            expect_close(2'd0, 16'd1, 8'h00);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "none";
        if (!$value$plusargs("rows=%d", full_rows))
            full_rows = 480;
        if (!$value$plusargs("negative=%d", negative))
            negative = 0;

        repeat (5) @(negedge clk_core);
        rst_n = 1'b1;
        wait (dut.controller.init_done);
        tick(10);

        if (case_name == "early_template")
            case_early_template;
        else if (case_name == "close_commit")
            case_close_commit;
        else if (case_name == "overwrite_boundary")
            case_overwrite_boundary;
        else if (case_name == "short_frame_template")
            case_short_frame_template;
        else if (case_name == "tail_template")
            case_tail_template;
        else if (case_name == "short_delivery")
            case_short_delivery;
        else
            fail("unknown case");

        tick(50);
        checks = checks + 1;
        if (memory.errors != 0)
            fail("SDRAM model reported timing or protocol errors");
        if (checks < 5)
            fail("too few checks ran");
        $display("RESULT %0s checks %0d failures %0d sdram_reads %0d sdram_writes %0d cycles %0d",
                 case_name, checks, failures, memory.reads, memory.writes, now);
        if (failures == 0)
            $display("VERDICT PASS %0s", case_name);
        else
            $display("VERDICT FAIL %0s", case_name);
        $finish;
    end

    // 20 ms of core time
    initial begin
        #(64'd20000000);
        fail("time-out");
        $display("VERDICT FAIL %0s time-out", case_name);
        $finish;
    end

endmodule
