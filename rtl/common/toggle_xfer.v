// ============================================================================
// toggle_xfer.v
// Held-data toggle handshake between two clocks
// ============================================================================

// Both resets must come from the joint reset of the crossing. Both toggles
// restart at 0 and the receiver compares against 0, so a transfer started
// in the first cycle after either side leaves reset is seen exactly once.

module toggle_xfer #(
    parameter WIDTH = 48
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output wire             dst_valid,
    input  wire             dst_ready,
    output wire [WIDTH-1:0] dst_data
);

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    reg             request;
    reg [WIDTH-1:0] held;
    reg             ack_meta;
    reg             ack_sync;
    reg             request_meta;
    reg             request_sync;
    reg             acknowledge;

    assign src_ready = src_rst_n & (request == ack_sync);

    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request  <= 1'b0;
            ack_meta <= 1'b0;
            ack_sync <= 1'b0;
        end else begin
            ack_meta <= acknowledge;
            ack_sync <= ack_meta;
            if (src_valid && src_ready)
                request <= ~request;
        end
    end

    always @(posedge src_clk) begin
        if (src_valid && src_ready)
            held <= src_data;
    end

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    // held is stable from two destination cycles before the toggle is seen
    // until the acknowledge returns, so it is read without synchronizers
    assign dst_valid = dst_rst_n & (request_sync != acknowledge);
    assign dst_data  = held;

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            request_meta <= 1'b0;
            request_sync <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_meta <= request;
            request_sync <= request_meta;
            if (dst_valid && dst_ready)
                acknowledge <= ~acknowledge;
        end
    end

endmodule
