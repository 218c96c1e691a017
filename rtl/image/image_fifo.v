// ============================================================================
// image_fifo.v
// Image packet FIFO, pix to usb, with whole-packet count
// ============================================================================

// Both resets must come from the joint reset of the crossing, so the packet
// counts restart together with the pointers. The write side counts a packet
// one cycle after its last word is taken, so the count never reaches the
// read side ahead of the write pointer that makes the word visible.

module image_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_en,
    input  wire [35:0] wr_data,
    output wire [10:0] wr_level,
    output reg         wr_up,

    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_en,
    output wire [35:0] rd_data,
    output wire        rd_empty,
    output wire        rd_whole,
    output reg         rd_up
);

    // ------------------------------------------------------------------------
    // Storage, two DP16KD
    // ------------------------------------------------------------------------

    wire wr_full;

    async_fifo #(
        .WIDTH      (36),
        .DEPTH_LOG2 (10)
    ) packets (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_level (wr_level),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty)
    );

    // ------------------------------------------------------------------------
    // Write side packet count
    // ------------------------------------------------------------------------

    reg         wr_last_taken;
    reg  [10:0] wr_packets;
    reg  [10:0] wr_packets_gray;

    wire [10:0] wr_packets_inc = wr_packets + 11'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_up           <= 1'b0;
            wr_last_taken   <= 1'b0;
            wr_packets      <= 11'd0;
            wr_packets_gray <= 11'd0;
        end else begin
            wr_up         <= 1'b1;
            wr_last_taken <= wr_en & wr_data[32] & ~wr_full;
            if (wr_last_taken) begin
                wr_packets      <= wr_packets_inc;
                wr_packets_gray <= wr_packets_inc ^ (wr_packets_inc >> 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side packet count
    // ------------------------------------------------------------------------

    reg  [10:0] wr_packets_meta;
    reg  [10:0] wr_packets_sync;
    reg  [10:0] rd_packets;
    reg  [10:0] rd_packets_gray;

    wire [10:0] rd_packets_inc = rd_packets + 11'd1;
    wire        rd_last_taken  = rd_en & ~rd_empty & rd_data[32];

    // compared in Gray code, both sides registered
    assign rd_whole = (rd_packets_gray != wr_packets_sync);

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_up           <= 1'b0;
            wr_packets_meta <= 11'd0;
            wr_packets_sync <= 11'd0;
            rd_packets      <= 11'd0;
            rd_packets_gray <= 11'd0;
        end else begin
            rd_up           <= 1'b1;
            wr_packets_meta <= wr_packets_gray;
            wr_packets_sync <= wr_packets_meta;
            if (rd_last_taken) begin
                rd_packets      <= rd_packets_inc;
                rd_packets_gray <= rd_packets_inc ^ (rd_packets_inc >> 1);
            end
        end
    end

endmodule
