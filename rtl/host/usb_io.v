// ============================================================================
// usb_io.v
// Registered I/O cells of the FT601 bus
// ============================================================================

module usb_io (
    input  wire        clk_usb,
    input  wire        rst_usb_n,

    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,

    input  wire        drive,
    input  wire [31:0] data_out,
    input  wire        wr_n,
    input  wire        rd_n,
    input  wire        oe_n,
    output wire [31:0] data_in,
    output wire [3:0]  be_in,
    output wire        txe_n_in,
    output wire        rxf_n_in
);

    // ------------------------------------------------------------------------
    // Pad registers
    // ------------------------------------------------------------------------

    // Every register is instantiated as an IOLOGIC flip-flop, one per pad, so
    // nextpnr places it in the I/O tile of its pin. Inferred registers would
    // be merged by Yosys (the 36 identical output enables) and then stay in the
    // fabric. The tristate register holds T (high is high-Z), so it presets to
    // a released bus. The bus and status inputs pass the fixed DELAYG ahead of
    // their input registers, because the FT601 input hold closes only with
    // that delay (interface timing budgets, FT601 section).
    wire        reset = ~rst_usb_n;

    // bits 31:0 are DATA, bits 35:32 are BE
    wire [35:0] bus_out_d = {4'hF, data_out};
    wire [35:0] bus_out;
    wire [35:0] bus_t;
    wire [35:0] bus_pad;
    wire [35:0] bus_in;

    wire [2:0]  strobe_d  = {wr_n, rd_n, oe_n};
    wire [2:0]  strobe_q;
    wire [1:0]  status_pad = {usb_txe_n, usb_rxf_n};
    wire [1:0]  status_q;

    assign usb_wr_n = strobe_q[2];
    assign usb_rd_n = strobe_q[1];
    assign usb_oe_n = strobe_q[0];
    assign data_in  = bus_in[31:0];
    assign be_in    = bus_in[35:32];
    assign txe_n_in = status_q[1];
    assign rxf_n_in = status_q[0];

    genvar i;
    generate
`ifdef SYNTHESIS
        localparam DELAY_TAPS = 40;

        wire [35:0] bus_t_d = {36{~drive}};
        wire [35:0] bus_delayed;
        wire [1:0]  status_delayed;

        // bus
        for (i = 0; i < 36; i = i + 1) begin : bus_reg
            OFS1P3BX enable (.SCLK(clk_usb), .SP(1'b1), .PD(reset), .D(bus_t_d[i]), .Q(bus_t[i]));
            OFS1P3DX launch (.SCLK(clk_usb), .SP(1'b1), .CD(reset), .D(bus_out_d[i]), .Q(bus_out[i]));
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) delay (.A(bus_pad[i]), .Z(bus_delayed[i]));
            IFS1P3DX capture (.SCLK(clk_usb), .SP(1'b1), .CD(reset), .D(bus_delayed[i]), .Q(bus_in[i]));
        end
        for (i = 0; i < 32; i = i + 1) begin : data_pad
            BB pad (.I(bus_out[i]), .T(bus_t[i]), .O(bus_pad[i]), .B(usb_data[i]));
        end
        for (i = 0; i < 4; i = i + 1) begin : be_pad
            BB pad (.I(bus_out[32 + i]), .T(bus_t[32 + i]), .O(bus_pad[32 + i]), .B(usb_be[i]));
        end

        // strobes
        for (i = 0; i < 3; i = i + 1) begin : strobe_reg
            OFS1P3BX launch (.SCLK(clk_usb), .SP(1'b1), .PD(reset), .D(strobe_d[i]), .Q(strobe_q[i]));
        end

        // status
        for (i = 0; i < 2; i = i + 1) begin : status_reg
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) delay (.A(status_pad[i]), .Z(status_delayed[i]));
            IFS1P3BX capture (.SCLK(clk_usb), .SP(1'b1), .PD(reset), .D(status_delayed[i]), .Q(status_q[i]));
        end
`else
        // drive_q is probed by name in the bridge testbench
        reg        drive_q;
        reg [35:0] out_r;
        reg [35:0] in_r;
        reg [2:0]  strobe_r;
        reg [1:0]  status_r;

        // start values of the IOLOGIC registers after GSR
        initial begin
            drive_q  = 1'b0;
            out_r    = 36'd0;
            in_r     = 36'd0;
            strobe_r = 3'b111;
            status_r = 2'b11;
        end

        always @(posedge clk_usb or posedge reset) begin
            if (reset) begin
                drive_q  <= 1'b0;
                out_r    <= 36'd0;
                in_r     <= 36'd0;
                strobe_r <= 3'b111;
                status_r <= 2'b11;
            end else begin
                drive_q  <= drive;
                out_r    <= bus_out_d;
                in_r     <= bus_pad;
                strobe_r <= strobe_d;
                status_r <= status_pad;
            end
        end

        assign bus_t    = {36{~drive_q}};
        assign bus_out  = out_r;
        assign bus_in   = in_r;
        assign strobe_q = strobe_r;
        assign status_q = status_r;

        for (i = 0; i < 32; i = i + 1) begin : data_pad
            assign usb_data[i] = bus_t[i] ? 1'bz : bus_out[i];
            assign bus_pad[i]  = usb_data[i];
        end
        for (i = 0; i < 4; i = i + 1) begin : be_pad
            assign usb_be[i]       = bus_t[32 + i] ? 1'bz : bus_out[32 + i];
            assign bus_pad[32 + i] = usb_be[i];
        end
`endif
    endgenerate

endmodule
