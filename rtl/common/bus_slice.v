// ============================================================================
// bus_slice.v
// Half-rate register slice for a valid/ready bus
// ============================================================================

// A word is taken only while the slice is empty, so both ready and valid
// come from flip-flops and the slice moves at most one word every two
// cycles. ready is held low in reset and in the first cycle after it.

module bus_slice #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             full;
    reg             ready;
    reg [WIDTH-1:0] data;

    wire take = in_valid & ready;
    wire give = full & out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full  <= 1'b0;
            ready <= 1'b0;
        end else begin
            full  <= take | (full & ~give);
            ready <= ~take & (~full | give);
        end
    end

    always @(posedge clk) begin
        if (take)
            data <= in_data;
    end

    assign in_ready  = ready;
    assign out_valid = full;
    assign out_data  = data;

endmodule
