// ============================================================================
// gate_cells.v
// Block RAM and pad models for the netlist simulation
// ============================================================================

// gate_netlist.sh retypes DP16KD and TRELLIS_IO to these modules. Only the
// block RAM forms that synth_ecp5 writes for the image are modelled: equal
// port widths of 9, 18 or 36 bits (36 as a pseudo dual port, written on A
// and read on B), no output register and the chip selects unused. Any other
// setting stops the run.

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */

// ----------------------------------------------------------------------------
// DP16KD
// ----------------------------------------------------------------------------

module gate_dp16kd #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    localparam WIDE = (DATA_WIDTH_A == 36);

    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clk_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire        clk_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // settings outside the modelled forms
    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36))
            $fatal(1, "gate_dp16kd %m: port widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "gate_dp16kd %m: output registers not modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "gate_dp16kd %m: chip select decode not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "gate_dp16kd %m: RESETMODE %0s", RESETMODE);
    end

    // Storage in the 18-bit organisation, in which INITVAL is given: each
    // INITVAL holds 16 words in 20-bit slots. A 9-bit word k is half k[0] of
    // word k / 2 and a 36-bit word k is words 2k and 2k + 1.
    reg [17:0] mem [0:1023];

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    integer word;

    initial begin
        for (word = 0; word < 1024; word = word + 1)
            mem[word] = INIT_ALL[word * 20 +: 18];
    end

    reg [17:0] do_a = 18'd0;
    reg [17:0] do_b = 18'd0;

    // Port A
    reg [17:0] old_a, new_a;
    reg [9:0]  word_a;

    task port_a;
        begin
            if (DATA_WIDTH_A == 18) begin
                word_a = ad_a[13:4];
                old_a = mem[word_a];
                new_a = {ad_a[1] ? di_a[17:9] : old_a[17:9], ad_a[0] ? di_a[8:0] : old_a[8:0]};
                if (WEA)
                    mem[word_a] <= new_a;
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    do_a <= old_a;
                else if (WRITEMODE_A == "WRITETHROUGH")
                    do_a <= new_a;
            end else if (DATA_WIDTH_A == 9) begin
                word_a = ad_a[13:4];
                old_a = mem[word_a];
                new_a = ad_a[3] ? {di_a[8:0], old_a[8:0]} : {old_a[17:9], di_a[8:0]};
                if (WEA)
                    mem[word_a] <= new_a;
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    do_a <= {9'd0, ad_a[3] ? old_a[17:9] : old_a[8:0]};
                else if (WRITEMODE_A == "WRITETHROUGH")
                    do_a <= {9'd0, di_a[8:0]};
            end else begin
                // write side of the 36-bit pseudo dual port, byte enables on ADA[3:0]
                word_a = {ad_a[13:5], 1'b0};
                if (WEA) begin
                    old_a = mem[word_a];
                    mem[word_a] <= {ad_a[1] ? di_a[17:9] : old_a[17:9], ad_a[0] ? di_a[8:0] : old_a[8:0]};
                    old_a = mem[word_a + 1];
                    mem[word_a + 1] <= {ad_a[3] ? di_b[17:9] : old_a[17:9], ad_a[2] ? di_b[8:0] : old_a[8:0]};
                end
            end
        end
    endtask

    // Port B
    reg [17:0] old_b, new_b;
    reg [9:0]  word_b;

    task port_b;
        begin
            if (DATA_WIDTH_B == 18) begin
                word_b = ad_b[13:4];
                old_b = mem[word_b];
                new_b = {ad_b[1] ? di_b[17:9] : old_b[17:9], ad_b[0] ? di_b[8:0] : old_b[8:0]};
                if (WEB)
                    mem[word_b] <= new_b;
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    do_b <= old_b;
                else if (WRITEMODE_B == "WRITETHROUGH")
                    do_b <= new_b;
            end else if (DATA_WIDTH_B == 9) begin
                word_b = ad_b[13:4];
                old_b = mem[word_b];
                new_b = ad_b[3] ? {di_b[8:0], old_b[8:0]} : {old_b[17:9], di_b[8:0]};
                if (WEB)
                    mem[word_b] <= new_b;
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    do_b <= {9'd0, ad_b[3] ? old_b[17:9] : old_b[8:0]};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    do_b <= {9'd0, di_b[8:0]};
            end else begin
                // read side of the 36-bit pseudo dual port, low half on DOA
                word_b = {ad_b[13:5], 1'b0};
                if (WEB)
                    $fatal(1, "gate_dp16kd %m: write on the read port of a 36-bit memory");
                do_a <= mem[word_b];
                do_b <= mem[word_b + 1];
            end
        end
    endtask

    wire select_a = !CSA0 && !CSA1 && !CSA2;
    wire select_b = !CSB0 && !CSB1 && !CSB2;
    wire reset_b_wide = WIDE ? RSTB : RSTA;

    // The output latches are cleared by RST at the clock (SYNC) or at once
    // (ASYNC), in both cases whatever the clock enable.
    generate
        if (RESETMODE == "ASYNC") begin : async_reset
            always @(posedge clk_a or posedge RSTA) begin
                if (RSTA) begin
                    if (!WIDE)
                        do_a <= 18'd0;
                end else if (CEA && select_a) begin
                    port_a;
                end
            end

            always @(posedge clk_b or posedge RSTB) begin
                if (RSTB) begin
                    do_b <= 18'd0;
                    if (WIDE)
                        do_a <= 18'd0;
                end else if (CEB && select_b) begin
                    port_b;
                end
            end
        end else begin : sync_reset
            always @(posedge clk_a) begin
                if (RSTA) begin
                    if (!WIDE)
                        do_a <= 18'd0;
                    if (CEA && select_a && WEA)
                        $fatal(1, "gate_dp16kd %m: write during a synchronous output reset");
                end else if (CEA && select_a) begin
                    port_a;
                end
            end

            always @(posedge clk_b) begin
                if (RSTB) begin
                    do_b <= 18'd0;
                    if (WIDE)
                        do_a <= 18'd0;
                    if (CEB && select_b && WEB)
                        $fatal(1, "gate_dp16kd %m: write during a synchronous output reset");
                end else if (CEB && select_b) begin
                    port_b;
                end
            end
        end
    endgenerate

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

endmodule

// ----------------------------------------------------------------------------
// TRELLIS_IO
// ----------------------------------------------------------------------------

// The library model pulls a floating T low with a test of T against Z,
// which the Verilator tristate pass rejects on a pad ("tristate in top-level
// IO"). Every T of the netlist is driven, so the pad needs no such test.
module gate_trellis_io #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else if (DIR == "BIDIR") begin : bidir_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : unknown_pad
            initial $fatal(1, "gate_trellis_io %m: DIR %0s", DIR);
        end
    endgenerate

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
