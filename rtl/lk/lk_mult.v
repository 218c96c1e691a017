// ============================================================================
// lk_mult.v
// Signed 18x18 multiplier with input and output registers
// ============================================================================

// The operands are registered in the fabric next to their multiplexers and
// the product inside the DSP block, because fabric registers on both sides
// leave too little of the cycle for routing. Both forms have the same
// two-cycle latency from a and b to p.

module lk_mult (
    input  wire               clk,
    input  wire signed [17:0] a,
    input  wire signed [17:0] b,
    output wire signed [35:0] p
);

    reg signed [17:0] a_r, b_r;

    always @(posedge clk) begin
        a_r <= a;
        b_r <= b;
    end

`ifdef SYNTHESIS
    MULT18X18D #(
        .REG_OUTPUT_CLK  ("CLK0"),
        .GSR             ("DISABLED"),
        .RESETMODE       ("SYNC")
    ) dsp (
        .A0(a_r[0]),
        .A1(a_r[1]),
        .A2(a_r[2]),
        .A3(a_r[3]),
        .A4(a_r[4]),
        .A5(a_r[5]),
        .A6(a_r[6]),
        .A7(a_r[7]),
        .A8(a_r[8]),
        .A9(a_r[9]),
        .A10(a_r[10]),
        .A11(a_r[11]),
        .A12(a_r[12]),
        .A13(a_r[13]),
        .A14(a_r[14]),
        .A15(a_r[15]),
        .A16(a_r[16]),
        .A17(a_r[17]),
        .B0(b_r[0]),
        .B1(b_r[1]),
        .B2(b_r[2]),
        .B3(b_r[3]),
        .B4(b_r[4]),
        .B5(b_r[5]),
        .B6(b_r[6]),
        .B7(b_r[7]),
        .B8(b_r[8]),
        .B9(b_r[9]),
        .B10(b_r[10]),
        .B11(b_r[11]),
        .B12(b_r[12]),
        .B13(b_r[13]),
        .B14(b_r[14]),
        .B15(b_r[15]),
        .B16(b_r[16]),
        .B17(b_r[17]),
        .C0(1'b0),
        .C1(1'b0),
        .C2(1'b0),
        .C3(1'b0),
        .C4(1'b0),
        .C5(1'b0),
        .C6(1'b0),
        .C7(1'b0),
        .C8(1'b0),
        .C9(1'b0),
        .C10(1'b0),
        .C11(1'b0),
        .C12(1'b0),
        .C13(1'b0),
        .C14(1'b0),
        .C15(1'b0),
        .C16(1'b0),
        .C17(1'b0),
        .SIGNEDA (1'b1),
        .SIGNEDB (1'b1),
        .SOURCEA (1'b0),
        .SOURCEB (1'b0),
        .CLK0    (clk),
        .CE0     (1'b1),
        .RST0    (1'b0),
        .P0(p[0]),
        .P1(p[1]),
        .P2(p[2]),
        .P3(p[3]),
        .P4(p[4]),
        .P5(p[5]),
        .P6(p[6]),
        .P7(p[7]),
        .P8(p[8]),
        .P9(p[9]),
        .P10(p[10]),
        .P11(p[11]),
        .P12(p[12]),
        .P13(p[13]),
        .P14(p[14]),
        .P15(p[15]),
        .P16(p[16]),
        .P17(p[17]),
        .P18(p[18]),
        .P19(p[19]),
        .P20(p[20]),
        .P21(p[21]),
        .P22(p[22]),
        .P23(p[23]),
        .P24(p[24]),
        .P25(p[25]),
        .P26(p[26]),
        .P27(p[27]),
        .P28(p[28]),
        .P29(p[29]),
        .P30(p[30]),
        .P31(p[31]),
        .P32(p[32]),
        .P33(p[33]),
        .P34(p[34]),
        .P35(p[35])
    );
`else
    reg signed [35:0] p_r;

    always @(posedge clk) begin
        p_r <= a_r * b_r;
    end

    assign p = p_r;
`endif

endmodule
