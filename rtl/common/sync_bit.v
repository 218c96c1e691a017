// ============================================================================
// sync_bit.v
// Two-flop synchronizer for one quasi-static bit
// ============================================================================

module sync_bit #(
    parameter       STAGES      = 2,
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chain <= {STAGES{RESET_VALUE}};
        else
            chain <= {chain[STAGES-2:0], d};
    end

    assign q = chain[STAGES-1];

endmodule
