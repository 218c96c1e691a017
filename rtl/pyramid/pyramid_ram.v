// ============================================================================
// pyramid_ram.v
// Simple dual-port memory for the pyramid builder
// ============================================================================

module pyramid_ram #(
    parameter WIDTH = 16,
    parameter DEPTH = 640,
    parameter ABITS = 10
) (
    input  wire             clk,
    input  wire             wr_en,
    input  wire [ABITS-1:0] wr_addr,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_en,
    input  wire [ABITS-1:0] rd_addr,
    output reg  [WIDTH-1:0] rd_data
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // Zero contents match the configured EBR and keep four-state runs free of X
    integer i;
    initial begin
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {WIDTH{1'b0}};
    end

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
    end

    always @(posedge clk) begin
        if (rd_en)
            rd_data <= mem[rd_addr];
    end

endmodule
