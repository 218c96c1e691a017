// ============================================================================
// tb_const_top.v
// Netlist before and after constant localization
// ============================================================================

`timescale 1ns / 1ps

module tb_const_top;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg  [7:0] a, b;
    reg  [1:0] write_address, read_address;
    reg        write_enable;

    wire [7:0] difference_gold, difference_gate, total_gold, total_gate;
    wire [3:0] read_gold, read_gate;
    wire       started_gold, started_gate;

    gold gold (.clk(clk), .rst_n(rst_n), .a(a), .b(b), .write_address(write_address),
               .read_address(read_address), .write_enable(write_enable),
               .difference(difference_gold), .total(total_gold), .read_data(read_gold),
               .started(started_gold));

    gate gate (.clk(clk), .rst_n(rst_n), .a(a), .b(b), .write_address(write_address),
               .read_address(read_address), .write_enable(write_enable),
               .difference(difference_gate), .total(total_gate), .read_data(read_gate),
               .started(started_gate));

    always #5 clk = ~clk;

    integer cycle;
    integer errors = 0;

    initial begin
        a = 8'd0;
        b = 8'd0;
        write_address = 2'd0;
        read_address = 2'd0;
        write_enable = 1'b1;

        // fill the table so that every read is defined
        for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
            write_address = cycle;
            a = cycle * 3;
            @(negedge clk);
        end
        rst_n = 1'b1;

        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            a = $random;
            b = $random;
            write_address = $random;
            read_address = $random;
            write_enable = $random;
            @(negedge clk);
            if ({difference_gold, total_gold, read_gold, started_gold} !==
                {difference_gate, total_gate, read_gate, started_gate}) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("mismatch at cycle %0d: %h %h %h %b against %h %h %h %b", cycle,
                             difference_gold, total_gold, read_gold, started_gold,
                             difference_gate, total_gate, read_gate, started_gate);
            end
        end

        if (errors == 0)
            $display("PASS netlists agree on 2000 cycles");
        else
            $display("FAIL %0d mismatching cycles", errors);
        $finish;
    end

endmodule
