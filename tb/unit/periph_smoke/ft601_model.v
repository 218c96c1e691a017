// ============================================================================
// ft601_model.v
// FT601 245 synchronous FIFO stand-in for testbenches
// ============================================================================

`timescale 1ns/1ps

module ft601_model (
    input  wire        clk,
    inout  wire [31:0] data,
    inout  wire [3:0]  be,
    output reg         txe_n,
    output reg         rxf_n,
    input  wire        wr_n,
    input  wire        rd_n,
    input  wire        oe_n,
    input  wire        fpga_drives
);

    // host to device words
    reg  [35:0] rx_queue [0:4095];
    integer     rx_head = 0;
    integer     rx_tail = 0;

    // device to host words
    reg  [31:0] tx_words [0:65535];
    integer     tx_count = 0;
    integer     tx_hold  = 0;
    integer     stall    = 0;
    integer     errors   = 0;
    integer     refused  = 0;
    reg         oe_last  = 1'b1;

    wire [35:0] head = rx_queue[rx_head % 4096];

    assign #1 data = !oe_n ? head[31:0] : 32'bz;
    assign #1 be   = !oe_n ? head[35:32] : 4'bz;

    initial begin
        txe_n = 1'b1;
        rxf_n = 1'b1;
    end

    task push_word;
        input [3:0]  enables;
        input [31:0] value;
        begin
            rx_queue[rx_tail % 4096] = {enables, value};
            rx_tail = rx_tail + 1;
        end
    endtask

    always @(posedge clk) begin
        // protocol checks
        if (!oe_n && fpga_drives) begin
            errors = errors + 1;
            $display("FAIL ft601: bus driven by both sides at %t", $time);
        end
        if (!rd_n && oe_last) begin
            errors = errors + 1;
            $display("FAIL ft601: RD_N without OE_N a cycle earlier at %t", $time);
        end
        if (!wr_n && !oe_n) begin
            errors = errors + 1;
            $display("FAIL ft601: WR_N while OE_N low at %t", $time);
        end
        oe_last <= oe_n;

        // transfers at this edge
        if (!rd_n && !oe_n && !rxf_n)
            rx_head = rx_head + 1;
        if (!wr_n && txe_n)
            refused = refused + 1;
        if (!wr_n && !txe_n) begin
            if (be !== 4'hF) begin
                errors = errors + 1;
                $display("FAIL ft601: partial byte enables on write");
            end
            tx_words[tx_count % 65536] = data;
            tx_count = tx_count + 1;
        end

        // flags for the next edge; the transmit side stalls at random
        if (tx_hold > 0)
            tx_hold = tx_hold - 1;
        else if (stall && ($urandom % 100) < 3)
            tx_hold = 2 + $urandom % 40;
        #1;
        rxf_n = (rx_head == rx_tail);
        txe_n = (tx_hold > 0);
    end

endmodule
