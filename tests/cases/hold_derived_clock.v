// ============================================================================
// hold_derived_clock.v
// Clock delayed through LUT buffers for the hold check
// ============================================================================

// clk_late is clk through four LUT buffers, so it arrives after clk. The
// path early_q -> late_q has its capture clock late and is a real hold
// risk. The path late_source -> back_q has its launch clock late and more
// hold margin than a path within one clock.

module hold_derived_clock (
    input  wire clk,
    input  wire d,
    output wire q,
    output wire r
);

    // delay chain
    wire [4:0] chain;
    assign chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_delay
            (* keep *)
            LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1])
            );
        end
    endgenerate

    wire clk_late = chain[4];

    // late capture clock
    reg early_q, late_q;

    always @(posedge clk)
        early_q <= d;

    always @(posedge clk_late)
        late_q <= early_q;

    // late launch clock
    reg late_source, back_q;

    always @(posedge clk_late)
        late_source <= d;

    always @(posedge clk)
        back_q <= late_source;

    assign q = late_q;
    assign r = back_q;

endmodule
