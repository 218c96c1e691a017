// ============================================================================
// track_smoke_tb.v
// Track manager, mask crossing and packer smoke test
// ============================================================================

`timescale 1ns / 1ps

module track_smoke_tb;

    // ------------------------------------------------------------------------
    // Scene constants, shared with track_scene.py
    // ------------------------------------------------------------------------

    localparam FRAMES       = 9;
    localparam LOST_CAMERA  = 0;
    localparam LOST_FRAME   = 4;
    localparam REJOIN_FRAME = 6;
    localparam STALL_FROM   = 2;
    localparam STALL_UNTIL  = 3;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg clk_pix  = 1'b0;
    reg clk_usb  = 1'b0;
    always #4  clk_core = ~clk_core;
    always #10 clk_pix  = ~clk_pix;
    always #5  clk_usb  = ~clk_usb;

    reg rst_core_n = 1'b0;
    reg rst_pix_n  = 1'b0;
    reg rst_usb_n  = 1'b0;

    wire event_core_n, event_pix_n;
    wire stream_core_n, stream_usb_n;
    wire mask_core_n, mask_pix_n;

    joint_reset event_reset (
        .clk_a (clk_pix),  .rst_a_n (rst_pix_n),
        .clk_b (clk_core), .rst_b_n (rst_core_n),
        .joint_a_n (event_pix_n), .joint_b_n (event_core_n)
    );

    joint_reset stream_reset (
        .clk_a (clk_core), .rst_a_n (rst_core_n),
        .clk_b (clk_usb),  .rst_b_n (rst_usb_n),
        .joint_a_n (stream_core_n), .joint_b_n (stream_usb_n)
    );

    joint_reset mask_reset (
        .clk_a (clk_core), .rst_a_n (rst_core_n),
        .clk_b (clk_pix),  .rst_b_n (rst_pix_n),
        .joint_a_n (mask_core_n), .joint_b_n (mask_pix_n)
    );

    // ------------------------------------------------------------------------
    // Event FIFO, written by the scene in the pix domain
    // ------------------------------------------------------------------------

    reg         ev_wr_en = 1'b0;
    reg  [71:0] ev_wr_data = 72'd0;
    wire        ev_wr_full;
    wire [9:0]  ev_wr_level;
    wire        ev_rd_en;
    wire [71:0] ev_rd_data;
    wire        ev_rd_empty;

    async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) event_fifo (
        .wr_clk (clk_pix), .wr_rst_n (event_pix_n), .wr_en (ev_wr_en),
        .wr_data (ev_wr_data), .wr_full (ev_wr_full), .wr_level (ev_wr_level),
        .rd_clk (clk_core), .rd_rst_n (event_core_n), .rd_en (ev_rd_en),
        .rd_data (ev_rd_data), .rd_empty (ev_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    wire [3:0]   trk_valid;
    reg  [3:0]   trk_ready;
    wire [63:0]  trk_frame;
    wire [31:0]  trk_cell;
    wire [79:0]  trk_prev_x, trk_prev_y, trk_pred_x, trk_pred_y;
    wire [15:0]  trk_cap;
    wire [31:0]  trk_epsilon;
    wire [127:0] trk_min_trace;
    reg  [3:0]   res_valid;
    wire [3:0]   res_ready;
    reg  [63:0]  res_frame;
    reg  [31:0]  res_cell;
    reg  [15:0]  res_status;
    reg  [79:0]  res_x, res_y;
    reg  [63:0]  res_residual;
    reg  [15:0]  res_iterations;
    wire [3:0]   mx_valid, mx_ready;
    wire [63:0]  mx_frame, mx_bits;
    wire [15:0]  mx_row;

    wire        pk_valid, pk_ready, pk_lost_now;
    wire [1:0]  pk_kind, pk_camera;
    wire [31:0] pk_frame, pk_timestamp;
    wire [3:0]  pk_status, pk_iterations;
    wire [7:0]  pk_cell, pk_age, pk_event_flags;
    wire [15:0] pk_id, pk_residual, pk_event_frame;
    wire [20:0] pk_x, pk_y;

    track_manager manager (
        .clk_core (clk_core), .rst_core_n (rst_core_n),
        .ev_rd_en (ev_rd_en), .ev_rd_data (ev_rd_data), .ev_rd_empty (ev_rd_empty),
        .close_valid (1'b0), .close_camera (2'd0), .close_frame (16'd0), .close_flags (8'd0),
        .trk_valid (trk_valid), .trk_ready (trk_ready), .trk_frame (trk_frame),
        .trk_cell (trk_cell), .trk_prev_x (trk_prev_x), .trk_prev_y (trk_prev_y),
        .trk_pred_x (trk_pred_x), .trk_pred_y (trk_pred_y), .trk_cap (trk_cap),
        .trk_epsilon (trk_epsilon), .trk_min_trace (trk_min_trace),
        .res_valid (res_valid), .res_ready (res_ready), .res_frame (res_frame),
        .res_cell (res_cell), .res_status (res_status), .res_x (res_x), .res_y (res_y),
        .res_residual (res_residual), .res_iterations (res_iterations),
        .mx_valid (mx_valid), .mx_ready (mx_ready), .mx_frame (mx_frame),
        .mx_row (mx_row), .mx_bits (mx_bits),
        .pk_valid (pk_valid), .pk_ready (pk_ready), .pk_kind (pk_kind),
        .pk_camera (pk_camera), .pk_frame (pk_frame), .pk_timestamp (pk_timestamp),
        .pk_status (pk_status), .pk_cell (pk_cell), .pk_id (pk_id), .pk_age (pk_age),
        .pk_iterations (pk_iterations), .pk_x (pk_x), .pk_y (pk_y),
        .pk_residual (pk_residual), .pk_lost_now (pk_lost_now),
        .pk_event_frame (pk_event_frame), .pk_event_flags (pk_event_flags)
    );

    reg         stream_rd_en = 1'b0;
    wire [35:0] stream_rd_data;
    wire        stream_rd_empty;

    track_packer packer (
        .clk_core (clk_core), .rst_core_n (rst_core_n),
        .pk_valid (pk_valid), .pk_ready (pk_ready), .pk_kind (pk_kind),
        .pk_camera (pk_camera), .pk_frame (pk_frame), .pk_timestamp (pk_timestamp),
        .pk_status (pk_status), .pk_cell (pk_cell), .pk_id (pk_id), .pk_age (pk_age),
        .pk_iterations (pk_iterations), .pk_x (pk_x), .pk_y (pk_y),
        .pk_residual (pk_residual), .pk_lost_now (pk_lost_now),
        .pk_event_frame (pk_event_frame), .pk_event_flags (pk_event_flags),
        .fault_set (12'd0),
        .rst_stream_core_n (stream_core_n), .clk_usb (clk_usb),
        .rst_stream_usb_n (stream_usb_n), .stream_rd_en (stream_rd_en),
        .stream_rd_data (stream_rd_data), .stream_rd_empty (stream_rd_empty)
    );

    reg  [15:0] query_frame [0:3];
    reg  [3:0]  query_row   [0:3];
    wire [3:0]  query_ready;
    wire [63:0] query_bits;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_mask
            mask_xfer crossing (
                .clk_core (clk_core), .rst_core_n (mask_core_n),
                .mx_valid (mx_valid[g]), .mx_ready (mx_ready[g]),
                .mx_frame (mx_frame[g*16 +: 16]), .mx_row (mx_row[g*4 +: 4]),
                .mx_bits (mx_bits[g*16 +: 16]),
                .clk_pix (clk_pix), .rst_pix_n (mask_pix_n),
                .mask_query_frame (query_frame[g]), .mask_query_row (query_row[g]),
                .mask_query_ready (query_ready[g]),
                .mask_query_bits (query_bits[g*16 +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Engine stand-ins: converged at the prediction plus a chosen shift
    // ------------------------------------------------------------------------

    integer     queue_count [0:3];
    reg [15:0]  queue_frame [0:15];
    reg [7:0]   queue_cell  [0:15];
    reg [19:0]  queue_x     [0:15];
    reg [19:0]  queue_y     [0:15];
    reg [3:0]   queue_cap   [0:15];
    integer     queue_due   [0:15];
    integer     cycle = 0;
    integer     e, j, key, lane_index;
    reg signed [20:0] shift_x, shift_y, pred_x, pred_y;
    integer     errors = 0;

    always @(posedge clk_core) cycle <= cycle + 1;

    initial begin
        for (e = 0; e < 4; e = e + 1) queue_count[e] = 0;
        trk_ready = 4'd0;
        res_valid = 4'd0;
        res_frame = 64'd0; res_cell = 32'd0; res_status = 16'd0;
        res_x = 80'd0; res_y = 80'd0; res_residual = 64'd0; res_iterations = 16'd0;
    end

    reg busy;

    always @(posedge clk_core) begin
        for (e = 0; e < 4; e = e + 1) begin
            busy = res_valid[e];

            // result taken
            if (res_valid[e] && res_ready[e]) begin
                for (j = 0; j < 3; j = j + 1) begin
                    queue_frame[e*4+j] = queue_frame[e*4+j+1];
                    queue_cell[e*4+j]  = queue_cell[e*4+j+1];
                    queue_x[e*4+j]     = queue_x[e*4+j+1];
                    queue_y[e*4+j]     = queue_y[e*4+j+1];
                    queue_cap[e*4+j]   = queue_cap[e*4+j+1];
                    queue_due[e*4+j]   = queue_due[e*4+j+1];
                end
                queue_count[e] = queue_count[e] - 1;
                busy = 1'b0;
            end

            // track taken
            if (trk_valid[e] && trk_ready[e]) begin
                lane_index = e * 4 + queue_count[e];
                queue_frame[lane_index] = trk_frame[e*16 +: 16];
                queue_cell[lane_index]  = trk_cell[e*8 +: 8];
                queue_x[lane_index]     = trk_pred_x[e*20 +: 20];
                queue_y[lane_index]     = trk_pred_y[e*20 +: 20];
                queue_cap[lane_index]   = trk_cap[e*4 +: 4];
                queue_due[lane_index]   = cycle + 40 + (trk_cell[e*8 +: 8] % 7) * 15;
                queue_count[e] = queue_count[e] + 1;
                if (trk_epsilon[e*8 +: 8] != 8'd3 || trk_min_trace[e*32 +: 32] != 32'd256) begin
                    $display("ERROR engine %0d: configuration %0d %0d", e,
                             trk_epsilon[e*8 +: 8], trk_min_trace[e*32 +: 32]);
                    errors = errors + 1;
                end
            end
            trk_ready[e] <= queue_count[e] < 3;

            // next result
            if (!busy && queue_count[e] > 0 && cycle >= queue_due[e*4]) begin
                busy = 1'b1;
                key = e * 7 + queue_frame[e*4] * 3 + queue_cell[e*4];
                pred_x = {queue_x[e*4][19], queue_x[e*4]};
                pred_y = {queue_y[e*4][19], queue_y[e*4]};
                if (e == 0) begin
                    shift_x = 512 + ((key % 9) - 4) * 37;
                    shift_y = 256 + ((key % 7) - 3) * 53;
                end else if (e == 1) begin
                    shift_x = 30 * 256;
                    shift_y = 0;
                end else if (e == 2) begin
                    shift_x = 0;
                    shift_y = 25 * 256;
                end else begin
                    shift_x = (21'sd81920 - pred_x) >>> 2;
                    shift_y = (21'sd61440 - pred_y) >>> 2;
                end
                res_frame[e*16 +: 16]    <= queue_frame[e*4];
                res_cell[e*8 +: 8]       <= queue_cell[e*4];
                res_x[e*20 +: 20]        <= pred_x + shift_x;
                res_y[e*20 +: 20]        <= pred_y + shift_y;
                res_residual[e*16 +: 16] <= (key * 13) & 16'hffff;
                if (key % 17 == 5) begin
                    res_status[e*4 +: 4]     <= 4'd4;
                    res_iterations[e*4 +: 4] <= 4'd0;
                end else if (key % 17 == 9) begin
                    res_status[e*4 +: 4]     <= 4'd2;
                    res_iterations[e*4 +: 4] <= queue_cap[e*4];
                end else begin
                    res_status[e*4 +: 4]     <= 4'd1;
                    res_iterations[e*4 +: 4] <= key % 5 + 1;
                end
            end
            res_valid[e] <= busy;
        end
    end

    // ------------------------------------------------------------------------
    // Host side: drain the stream, stalled over a few frames
    // ------------------------------------------------------------------------

    reg     usb_stall = 1'b0;
    integer stream_file;

    always @(posedge clk_usb) begin
        if (stream_rd_en && !stream_rd_empty)
            $fdisplay(stream_file, "%09h", stream_rd_data);
        stream_rd_en <= !usb_stall && rst_usb_n;
    end

    // ------------------------------------------------------------------------
    // Scene
    // ------------------------------------------------------------------------

    reg         cand_valid    [0:FRAMES*4*192-1];
    reg [9:0]   cand_x        [0:FRAMES*4*192-1];
    reg [8:0]   cand_y        [0:FRAMES*4*192-1];
    reg [15:0]  cand_strength [0:FRAMES*4*192-1];
    integer     mask_file;
    integer     scene_file;
    integer     f, c, row, col, cell_number, got, index, wait_cycles;
    integer     sf, sc, scell, sx, sy, sstrength;
    reg [15:0]  bits;
    reg [7:0]   flags;
    reg [3:0]   lost;

    task push_event;
        input [71:0] entry;
        begin
            @(posedge clk_pix);
            while (ev_wr_full) @(posedge clk_pix);
            ev_wr_en   <= 1'b1;
            ev_wr_data <= entry;
            @(posedge clk_pix);
            ev_wr_en   <= 1'b0;
        end
    endtask

    function [7:0] event_flags;
        input integer frame;
        input integer camera;
        begin
            event_flags = 8'd0;
            if (camera == LOST_CAMERA && frame >= LOST_FRAME && frame < REJOIN_FRAME)
                event_flags = event_flags | 8'h01;
            if (camera == 2 && frame == 1)
                event_flags = event_flags | 8'h02;
            if (camera == 3 && frame == 2)
                event_flags = event_flags | 8'h10;
        end
    endfunction

    task wait_mask;
        input integer camera;
        input integer frame;
        input integer grid_row;
        begin
            @(posedge clk_pix);
            query_frame[camera] <= frame;
            query_row[camera]   <= grid_row;
            @(posedge clk_pix);
            @(posedge clk_pix);
            wait_cycles = 0;
            while (!query_ready[camera]) begin
                @(posedge clk_pix);
                wait_cycles = wait_cycles + 1;
                if (wait_cycles > 400000) begin
                    $display("ERROR time-out on mask camera %0d frame %0d row %0d",
                             camera, frame, grid_row);
                    $fatal(1);
                end
            end
            bits = query_bits[camera*16 +: 16];
        end
    endtask


    initial begin
        for (index = 0; index < FRAMES*4*192; index = index + 1)
            cand_valid[index] = 1'b0;
        for (c = 0; c < 4; c = c + 1) begin
            query_frame[c] = 16'd0;
            query_row[c]   = 4'd0;
        end
        #1;
        scene_file = $fopen("scene.txt", "r");
        if (scene_file == 0) begin
            $display("ERROR cannot open scene.txt");
            $fatal(1);
        end
        while ($fscanf(scene_file, "%d %d %d %d %d %d\n", sf, sc, scell, sx, sy, sstrength) == 6) begin
            index = (sf * 4 + sc) * 192 + scell;
            cand_valid[index]    = 1'b1;
            cand_x[index]        = sx;
            cand_y[index]        = sy;
            cand_strength[index] = sstrength;
        end
        $fclose(scene_file);
        stream_file = $fopen("stream.txt", "w");
        mask_file   = $fopen("masks.txt", "w");

        #100;
        rst_core_n = 1'b1;
        rst_pix_n  = 1'b1;
        rst_usb_n  = 1'b1;
        #2000;

        for (f = 0; f < FRAMES; f = f + 1) begin
            if (f == LOST_FRAME) begin
                // earlier frames finish first, so the loss finds no track dispatched
                for (c = 0; c < 4; c = c + 1) wait_mask(c, f, 11);
                #20000;
            end
            usb_stall = (f >= STALL_FROM && f < STALL_UNTIL) && !$test$plusargs("nostall");

            // trigger snapshot
            lost = 4'd0;
            if (f >= LOST_FRAME && f < REJOIN_FRAME) lost[LOST_CAMERA] = 1'b1;
            push_event({4'd1, 2'd0, 2'd0, f[31:0], 32'd1000 + 32'd11111 * f[31:0]});
            push_event({4'd2, 2'd0, 2'd0, 32'd256, 4'd5 + f[3:0] % 4'd6, 8'd3, 16'd0, lost});
            push_event({4'd3, 2'd0, 2'd0, f[15:0] - 16'd1, 16'd0,
                        event_flags(f - 1, 3), event_flags(f - 1, 2),
                        event_flags(f - 1, 1), event_flags(f - 1, 0)});
            if (f == LOST_FRAME)
                push_event({4'd6, 2'd0, f[15:0], 50'd0});
            if (f == REJOIN_FRAME)
                push_event({4'd7, 2'd0, f[15:0], 50'd0});

            // grid rows: mask, detections in free cells, marker
            for (row = 0; row < 12; row = row + 1) begin
                if (f == STALL_UNTIL && row == 6) usb_stall = 1'b0;
                for (c = 0; c < 4; c = c + 1) begin
                    wait_mask(c, f, row);
                    $fdisplay(mask_file, "%0d %0d %0d %0d", c, f, row, bits);
                    for (col = 0; col < 16; col = col + 1) begin
                        cell_number  = row * 16 + col;
                        index = (f * 4 + c) * 192 + cell_number;
                        if (cand_valid[index] && !bits[col])
                            push_event({4'd4, c[1:0], f[15:0], cell_number[7:0], cand_x[index],
                                        cand_y[index], 7'd0, cand_strength[index]});
                    end
                    push_event({4'd5, c[1:0], f[15:0], 46'd0, row[3:0]});
                end
            end
        end

        // last frame's tracks finish, then the stream drains
        for (c = 0; c < 4; c = c + 1) wait_mask(c, FRAMES, 11);
        got = 0;
        while (got < 2000) begin
            @(posedge clk_usb);
            if (stream_rd_empty && !pk_valid) got = got + 1; else got = 0;
        end
        $fclose(stream_file);
        $fclose(mask_file);
        $display("testbench errors: %0d", errors);
        if (errors != 0) $fatal(1);
        $finish;
    end

endmodule
