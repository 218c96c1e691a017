// ============================================================================
// mask_xfer_tb.v
// Mask crossing resets and first-cycle transfers
// ============================================================================

`timescale 1ns / 1ps

module mask_xfer_tb;

    reg clk_core = 1'b0;
    reg clk_pix  = 1'b0;
    always #4  clk_core = ~clk_core;
    always #10 clk_pix  = ~clk_pix;

    reg         rst_core_n = 1'b0;
    reg         rst_pix_n  = 1'b0;
    reg         mx_valid   = 1'b0;
    reg  [15:0] mx_frame   = 16'd0;
    reg  [3:0]  mx_row     = 4'd0;
    reg  [15:0] mx_bits    = 16'd0;
    wire        mx_ready;
    reg  [15:0] query_frame = 16'd0;
    reg  [3:0]  query_row   = 4'd0;
    wire        query_ready;
    wire [15:0] query_bits;
    integer     errors = 0;
    integer     count;

    mask_xfer crossing (
        .clk_core (clk_core), .rst_core_n (rst_core_n),
        .mx_valid (mx_valid), .mx_ready (mx_ready), .mx_frame (mx_frame),
        .mx_row (mx_row), .mx_bits (mx_bits),
        .clk_pix (clk_pix), .rst_pix_n (rst_pix_n),
        .mask_query_frame (query_frame), .mask_query_row (query_row),
        .mask_query_ready (query_ready), .mask_query_bits (query_bits)
    );

    // offer one row, held until taken
    task send;
        input [15:0] frame;
        input [3:0]  row;
        input [15:0] bits;
        begin
            mx_valid <= 1'b1;
            mx_frame <= frame;
            mx_row   <= row;
            mx_bits  <= bits;
            @(posedge clk_core);
            while (!mx_ready) @(posedge clk_core);
            mx_valid <= 1'b0;
        end
    endtask

    task expect_row;
        input [15:0] frame;
        input [3:0]  row;
        input        present;
        input [15:0] bits;
        begin
            @(posedge clk_pix);
            query_frame <= frame;
            query_row   <= row;
            count = 0;
            @(posedge clk_pix);
            @(posedge clk_pix);
            while (present && !query_ready && count < 50) begin
                @(posedge clk_pix);
                count = count + 1;
            end
            if (query_ready !== present || (present && query_bits !== bits)) begin
                $display("ERROR frame %0d row %0d: ready %b bits %h, want %b %h",
                         frame, row, query_ready, query_bits, present, bits);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // core side leaves reset first and offers in its first cycle
        #100;
        @(posedge clk_core);
        rst_core_n <= 1'b1;
        mx_valid   <= 1'b1;
        mx_frame   <= 16'd5;
        mx_row     <= 4'd0;
        mx_bits    <= 16'ha5a5;
        @(posedge clk_core);
        if (mx_ready) begin
            $display("ERROR ready in the cycle of release");
            errors = errors + 1;
        end
        while (!mx_ready) @(posedge clk_core);
        mx_valid <= 1'b0;
        if (query_ready !== 1'b0) begin
            $display("ERROR pix side answers in reset");
            errors = errors + 1;
        end
        #200;
        @(posedge clk_pix);
        rst_pix_n <= 1'b1;
        expect_row(16'd5, 4'd0, 1'b1, 16'ha5a5);

        // rows of one frame, then the next frame of the same parity
        send(16'd5, 4'd1, 16'h0001);
        send(16'd6, 4'd0, 16'h8000);
        expect_row(16'd5, 4'd1, 1'b1, 16'h0001);
        expect_row(16'd6, 4'd0, 1'b1, 16'h8000);
        expect_row(16'd5, 4'd2, 1'b0, 16'h0000);
        send(16'd7, 4'd0, 16'h1234);
        expect_row(16'd7, 4'd0, 1'b1, 16'h1234);
        expect_row(16'd5, 4'd0, 1'b0, 16'h0000);
        expect_row(16'd6, 4'd0, 1'b1, 16'h8000);

        // pix reset alone in mid-traffic, both sides in the joint reset
        mx_valid <= 1'b1;
        mx_frame <= 16'd7;
        mx_row   <= 4'd1;
        mx_bits  <= 16'h4321;
        #30;
        rst_core_n <= 1'b0;
        rst_pix_n  <= 1'b0;
        #200;
        mx_valid <= 1'b0;
        @(posedge clk_pix);
        rst_pix_n <= 1'b1;
        @(posedge clk_core);
        rst_core_n <= 1'b1;
        expect_row(16'd7, 4'd0, 1'b0, 16'h0000);
        send(16'd9, 4'd3, 16'h00f0);
        expect_row(16'd9, 4'd3, 1'b1, 16'h00f0);

        $display("mask_xfer errors: %0d", errors);
        if (errors != 0) $fatal(1);
        $finish;
    end

endmodule
