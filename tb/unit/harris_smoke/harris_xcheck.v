// ============================================================================
// harris_xcheck.v
// Four-state check of the detector outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module harris_xcheck;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         px_valid = 1'b0;
    reg  [9:0]  px_data = 10'd0;
    reg         px_sof = 1'b0;
    reg         px_eof = 1'b0;
    reg  [9:0]  px_rows = 10'd0;
    reg         ready = 1'b0;
    wire [15:0] query_frame;
    wire [3:0]  query_row;
    wire        det_valid, det_marker;
    wire [15:0] det_frame, det_strength;
    wire [7:0]  det_cell;
    wire [9:0]  det_x;
    wire [8:0]  det_y;

    harris_detector dut (
        .clk_pix          (clk),
        .rst_pix_n        (rst_n),
        .px_valid         (px_valid),
        .px_data          (px_data),
        .px_col           (10'd0),
        .px_row           (9'd0),
        .px_flags         (8'd0),
        .px_frame         (16'd3),
        .px_sof           (px_sof),
        .px_eof           (px_eof),
        .px_rows          (px_rows),
        .threshold        (32'd0),
        .mask_query_frame (query_frame),
        .mask_query_row   (query_row),
        .mask_query_ready (ready),
        .mask_query_bits  (16'h0F0F),
        .det_valid        (det_valid),
        .det_marker       (det_marker),
        .det_frame        (det_frame),
        .det_cell         (det_cell),
        .det_x            (det_x),
        .det_y            (det_y),
        .det_strength     (det_strength)
    );

    always #10 clk = !clk;

    integer errors = 0;
    integer entries = 0;
    always @(posedge clk) begin
        if (rst_n) begin
            if (^{det_valid, query_frame, query_row} === 1'bx) begin
                errors = errors + 1;
                if (errors < 5) $display("unknown control output at %0t", $time);
            end
            if (det_valid === 1'b1) begin
                entries = entries + 1;
                if (^{det_marker, det_frame, det_cell, det_x, det_y, det_strength} === 1'bx) begin
                    errors = errors + 1;
                    if (errors < 5) $display("unknown detection field at %0t", $time);
                end
            end
        end
        ready <= 1'b1;
    end

    integer x, y;
    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        px_sof <= 1'b1;
        @(posedge clk);
        px_sof <= 1'b0;
        repeat (3) @(posedge clk);
        // 50 rows complete grid row 0, with one square in the free cell 4
        for (y = 0; y < 50; y = y + 1) begin
            for (x = 0; x < 640; x = x + 1) begin
                px_valid <= 1'b1;
                px_data  <= (x >= 165 && x < 195 && y >= 10 && y < 30) ? 10'd900 : 10'd100;
                @(posedge clk);
            end
            px_valid <= 1'b0;
            repeat (20) @(posedge clk);
        end
        px_eof  <= 1'b1;
        px_rows <= 10'd50;
        @(posedge clk);
        px_eof <= 1'b0;
        repeat (400) @(posedge clk);
        if (entries != 13) begin
            $display("expected 13 report entries, got %0d", entries);
            errors = errors + 1;
        end
        $display("harris_xcheck: %0d entries, %0d errors", entries, errors);
        $display("harris_xcheck: %s", errors ? "FAIL" : "PASS");
        $finish;
    end

endmodule
