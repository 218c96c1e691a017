// ============================================================================
// const_top.v
// Test design with routed constant pins
// ============================================================================

module const_top (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] a,
    input  wire [7:0] b,
    input  wire [1:0] write_address,
    input  wire [1:0] read_address,
    input  wire       write_enable,
    output reg  [7:0] difference,
    output reg  [7:0] total,
    output wire [3:0] read_data,
    output reg        started
);

    reg [3:0] table_ram [0:3];

    always @(posedge clk)
        if (write_enable)
            table_ram[write_address] <= a[3:0];

    assign read_data = table_ram[read_address];

    always @(posedge clk) begin
        difference <= a - b;
        total      <= a + b;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            started <= 1'b0;
        else
            started <= 1'b1;

endmodule
