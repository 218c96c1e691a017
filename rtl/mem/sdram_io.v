// ============================================================================
// sdram_io.v
// SDRAM pin registers and clock output
// ============================================================================

module sdram_io (
    input  wire        clk_core,
    input  wire        clk_mem_ph,
    input  wire        rst_n,

    // controller side
    input  wire        io_cke,
    input  wire        io_ras_n,
    input  wire        io_cas_n,
    input  wire        io_we_n,
    input  wire [11:0] io_a,
    input  wire [1:0]  io_ba,
    input  wire        io_dqm,
    input  wire [31:0] io_dq_out,
    input  wire        io_dq_oe,
    output wire [31:0] io_dq_in,

    // pins
    inout  wire [31:0] sd_dq,
    output wire [11:0] sd_a,
    output wire [1:0]  sd_ba,
    output wire        sd_dqm,
    output wire        sd_clk,
    output wire        sd_cke,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n
);

    // ------------------------------------------------------------------------
    // Pad registers
    // ------------------------------------------------------------------------

    // The pad registers are instantiated as IOLOGIC flip-flops so that
    // nextpnr places them in the I/O tiles. Inferred registers would be
    // merged by Yosys wherever their inputs match (the 32 tristate bits) and
    // could then no longer be packed. The tristate register holds the pad's
    // T (high is high-Z), so no inverter separates it from the pad.
    wire        reset = ~rst_n;

    wire [36:0] set_d = {{32{~io_dq_oe}}, io_cke, io_ras_n, io_cas_n, io_we_n, io_dqm};
    wire [45:0] clr_d = {io_dq_out, io_a, io_ba};
    wire [36:0] set_q;
    wire [45:0] clr_q;
    wire [31:0] dq_pad_in;
    wire [31:0] dq_in_q;

    wire [31:0] dq_t   = set_q[36:5];
    wire [31:0] dq_out = clr_q[45:14];

    assign sd_cke   = set_q[4];
    assign sd_ras_n = set_q[3];
    assign sd_cas_n = set_q[2];
    assign sd_we_n  = set_q[1];
    assign sd_dqm   = set_q[0];
    assign sd_a     = clr_q[13:2];
    assign sd_ba    = clr_q[1:0];
    assign io_dq_in = dq_in_q;

    genvar i;
    generate
`ifdef SYNTHESIS
        for (i = 0; i < 37; i = i + 1) begin : set_reg
            OFS1P3BX flop (.SCLK(clk_core), .SP(1'b1), .PD(reset), .D(set_d[i]), .Q(set_q[i]));
        end
        for (i = 0; i < 46; i = i + 1) begin : clear_reg
            OFS1P3DX flop (.SCLK(clk_core), .SP(1'b1), .CD(reset), .D(clr_d[i]), .Q(clr_q[i]));
        end
        for (i = 0; i < 32; i = i + 1) begin : dq_pad
            IFS1P3DX flop (.SCLK(clk_core), .SP(1'b1), .CD(reset), .D(dq_pad_in[i]), .Q(dq_in_q[i]));
            BB pad (.I(dq_out[i]), .T(dq_t[i]), .O(dq_pad_in[i]), .B(sd_dq[i]));
        end
`else
        reg [36:0] set_r;
        reg [45:0] clr_r;
        reg [31:0] in_r;

        // start values of the IOLOGIC registers after GSR
        initial begin
            set_r = {37{1'b1}};
            clr_r = 46'd0;
            in_r  = 32'd0;
        end

        always @(posedge clk_core or posedge reset) begin
            if (reset) begin
                set_r <= {37{1'b1}};
                clr_r <= 46'd0;
                in_r  <= 32'd0;
            end else begin
                set_r <= set_d;
                clr_r <= clr_d;
                in_r  <= dq_pad_in;
            end
        end

        assign set_q   = set_r;
        assign clr_q   = clr_r;
        assign dq_in_q = in_r;

        for (i = 0; i < 32; i = i + 1) begin : dq_pad
            assign sd_dq[i]     = dq_t[i] ? 1'bz : dq_out[i];
            assign dq_pad_in[i] = sd_dq[i];
        end
`endif
    endgenerate

    // ------------------------------------------------------------------------
    // SDRAM clock
    // ------------------------------------------------------------------------

    // forwarded from clk_mem_ph through the pad's DDR register, so the clock
    // leaves with the same pad delay as the data
    ODDRX1F clock_out (
        .SCLK (clk_mem_ph),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sd_clk)
    );

endmodule
