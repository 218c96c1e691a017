// ============================================================================
// pyramid_xcheck.v
// Four-state check of the pyramid builder outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module pyramid_xcheck;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         px_valid = 1'b0;
    reg  [9:0]  px_data = 10'd0;
    reg  [9:0]  px_col = 10'd0;
    reg  [8:0]  px_row = 9'd0;
    reg         px_sof = 1'b0;
    reg         px_eof = 1'b0;
    reg  [9:0]  px_rows = 10'd0;
    wire        wr_en;
    wire [35:0] wr_data;
    wire        overflow;

    pyramid_builder dut (
        .clk_pix      (clk),
        .rst_pix_n    (rst_n),
        .px_valid     (px_valid),
        .px_data      (px_data),
        .px_col       (px_col),
        .px_row       (px_row),
        .px_frame     (16'd9),
        .px_sof       (px_sof),
        .px_eof       (px_eof),
        .px_rows      (px_rows),
        .px_flags     (8'h21),
        .pyr_wr_en    (wr_en),
        .pyr_wr_data  (wr_data),
        .pyr_wr_full  (1'b0),
        .pyr_overflow (overflow)
    );

    always #10 clk = !clk;

    integer errors = 0;
    integer entries = 0;
    always @(posedge clk) begin
        if (rst_n) begin
            if (^{wr_en, overflow} === 1'bx) begin
                errors = errors + 1;
                if (errors < 5) $display("unknown control output at %0t", $time);
            end
            if (wr_en === 1'b1) begin
                entries = entries + 1;
                if (^wr_data === 1'bx) begin
                    errors = errors + 1;
                    if (errors < 5) $display("unknown entry at %0t", $time);
                end
            end
        end
    end

    task frame(input integer rows);
        integer x, y;
        begin
            px_sof <= 1'b1;
            @(posedge clk);
            px_sof <= 1'b0;
            repeat (3) @(posedge clk);
            for (y = 0; y < rows; y = y + 1) begin
                for (x = 0; x < 640; x = x + 1) begin
                    px_valid <= 1'b1;
                    px_data  <= (x * 7 + y * 13) % 1024;
                    px_col   <= x;
                    px_row   <= y;
                    @(posedge clk);
                end
                px_valid <= 1'b0;
                repeat (30) @(posedge clk);
            end
            px_eof  <= 1'b1;
            px_rows <= rows;
            @(posedge clk);
            px_eof <= 1'b0;
            repeat (600) @(posedge clk);
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        frame(8);
        frame(0);
        // 8 rows give 8 + 4 + 2 rows with 161, 81 and 41 entries, plus start and close twice
        if (entries != 8 * 161 + 4 * 81 + 2 * 41 + 4) begin
            $display("expected %0d entries, got %0d", 8 * 161 + 4 * 81 + 2 * 41 + 4, entries);
            errors = errors + 1;
        end
        if (overflow !== 1'b0) errors = errors + 1;
        $display("pyramid_xcheck: %0d entries, %0d errors", entries, errors);
        $display("pyramid_xcheck: %s", errors ? "FAIL" : "PASS");
        $finish;
    end

endmodule
