// ============================================================================
// async_fifo.v
// Dual-clock FIFO with Gray pointers, first word fall-through
// ============================================================================

// Both resets must come from the joint reset of the crossing. The two sides
// may leave reset a few cycles apart in either order, because each pointer
// restarts at 0 and each synchronizer restarts at 0 with it.

module async_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output reg  [DEPTH_LOG2:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    input  wire                  rd_en,
    output reg  [WIDTH-1:0]      rd_data,
    output wire                  rd_empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam P     = DEPTH_LOG2 + 1;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [P-1:0] wr_bin;
    reg  [P-1:0] wr_gray;
    reg  [P-1:0] rd_gray;
    reg  [P-1:0] rd_gray_meta;
    reg  [P-1:0] rd_gray_sync;
    reg  [P-1:0] rd_bin_seen;
    reg          wr_full_seen;

    // full while in reset, open in the first cycle after release
    assign wr_full = wr_full_seen | ~wr_rst_n;

    // The write enable only selects between values computed from registers
    // (pointer clock enable, fill with or without this write), so the
    // producer's decision does not run through the pointer adders.
    wire         wr_take    = wr_en & ~wr_full;
    wire [P-1:0] wr_bin_inc = wr_bin + {{(P-1){1'b0}}, 1'b1};
    wire [P-1:0] wr_used_0  = wr_bin - rd_bin_seen;
    wire [P-1:0] wr_used_1  = wr_bin_inc - rd_bin_seen;
    wire [P-1:0] wr_used    = wr_take ? wr_used_1 : wr_used_0;

    always @(posedge wr_clk) begin
        if (wr_take)
            memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // The level uses a read pointer that is three cycles old, so it can only
    // overstate the fill and never lets a write through into a full FIFO.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin       <= {P{1'b0}};
            wr_gray      <= {P{1'b0}};
            rd_gray_meta <= {P{1'b0}};
            rd_gray_sync <= {P{1'b0}};
            rd_bin_seen  <= {P{1'b0}};
            wr_level     <= {P{1'b0}};
            wr_full_seen <= 1'b0;
        end else begin
            if (wr_take) begin
                wr_bin   <= wr_bin_inc;
                wr_gray  <= wr_bin_inc ^ (wr_bin_inc >> 1);
            end
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            rd_bin_seen  <= gray_to_bin(rd_gray_sync);
            wr_level     <= wr_used;
            wr_full_seen <= wr_used[DEPTH_LOG2];
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [P-1:0] rd_bin;
    reg  [P-1:0] wr_gray_meta;
    reg  [P-1:0] wr_gray_sync;
    reg  [WIDTH-1:0] ram_q;
    reg          ram_valid;
    reg          rd_valid;

    // Two read stages: the block RAM's read register (ram_q) and the output
    // register (rd_data). The consumer sees a flip-flop output rather than
    // the block RAM's clock-to-output, at the cost of one cycle of latency
    // from the first write to a non-empty FIFO. A word moves on whenever the
    // stage ahead of it is empty or is being emptied, so a word per cycle
    // can stream through. The read enable reaches only clock enables.
    wire         stored   = (rd_gray != wr_gray_sync);
    wire         out_load = ram_valid & (~rd_valid | rd_en);
    wire         rd_fetch = stored & (~ram_valid | out_load);
    wire [P-1:0] rd_bin_inc = rd_bin + {{(P-1){1'b0}}, 1'b1};

    assign rd_empty = ~rd_valid;

    always @(posedge rd_clk) begin
        if (rd_fetch)
            ram_q <= memory[rd_bin[DEPTH_LOG2-1:0]];
        if (out_load)
            rd_data <= ram_q;
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin       <= {P{1'b0}};
            rd_gray      <= {P{1'b0}};
            wr_gray_meta <= {P{1'b0}};
            wr_gray_sync <= {P{1'b0}};
            ram_valid    <= 1'b0;
            rd_valid     <= 1'b0;
        end else begin
            if (rd_fetch) begin
                rd_bin   <= rd_bin_inc;
                rd_gray  <= rd_bin_inc ^ (rd_bin_inc >> 1);
            end
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            ram_valid    <= rd_fetch | (ram_valid & ~out_load);
            rd_valid     <= out_load | (rd_valid & ~rd_en);
        end
    end

    // ------------------------------------------------------------------------
    // Gray decode
    // ------------------------------------------------------------------------

    function [P-1:0] gray_to_bin;
        input [P-1:0] gray;
        integer i;
        begin
            gray_to_bin[P-1] = gray[P-1];
            for (i = P - 2; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

endmodule
