// ============================================================================
// netlist_hash_top.v
// Small hierarchy for the netlist hash test
// ============================================================================

module netlist_hash_top (
    input  wire       clk,
    input  wire [3:0] a,
    input  wire [3:0] b,
    output wire [3:0] sum
);
    netlist_hash_add u_add (.clk(clk), .a(a), .b(b), .sum(sum));
endmodule

module netlist_hash_add (
    input  wire       clk,
    input  wire [3:0] a,
    input  wire [3:0] b,
    output reg  [3:0] sum
);
    always @(posedge clk)
        sum <= a + b;
endmodule
