// ============================================================================
// hold_shift.v
// Shift register for the hold analysis check
// ============================================================================

// On the global clock network nextpnr models no clock skew, so this design
// has no hold violation. Placed with global promotion off, the clock reaches
// neighbouring stages through different fabric routes, and where the later
// clock arrival exceeds clock-to-output plus the short data route the stage
// has a real hold violation.

module hold_shift (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [511:0] stages;

    always @(posedge clk)
        stages <= {stages[510:0], d};

    assign q = stages[511];

endmodule
