// ============================================================================
// ecp5_stubs.v
// ECP5 primitive stubs for lint and simulation
// ============================================================================

// EHXPLLL passes CLKI through to every enabled output unchanged, so a
// testbench drives each domain clock at its own frequency through the
// reference pin it feeds. DP16KD and PDPW16KD only carry the port lists for
// lint and read as zero; simulations infer their memories instead. The pad
// cells (BB, DELAYG and the IOLOGIC registers) model what the SYNTHESIS
// branches of the I/O modules instantiate. DELAYG passes its input through
// without delay, because the bench is cycle based.

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */
/* verilator lint_off PROCASSINIT */

// ----------------------------------------------------------------------------
// EHXPLLL
// ----------------------------------------------------------------------------

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    reg [3:0] lock_count = 4'd0;

    // lock after eight reference edges
    always @(posedge CLKI or posedge RST) begin
        if (RST)
            lock_count <= 4'd0;
        else if (!lock_count[3])
            lock_count <= lock_count + 4'd1;
    end

    assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") ? CLKI : 1'b0;
    assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") ? CLKI : 1'b0;
    assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") ? CLKI : 1'b0;
    assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") ? CLKI : 1'b0;
    assign LOCK     = lock_count[3];
    assign INTLOCK  = lock_count[3];
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

// ----------------------------------------------------------------------------
// ODDRX1F and IDDRX1F
// ----------------------------------------------------------------------------

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg rise_q = 1'b0;
    reg fall_q = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            rise_q <= 1'b0;
        else
            rise_q <= D0;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_q <= 1'b0;
        else
            fall_q <= D1;
    end

    assign Q = SCLK ? rise_q : fall_q;

endmodule

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg fall_q = 1'b0;

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_q <= 1'b0;
        else
            fall_q <= D;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= D;
            Q1 <= fall_q;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// BB and DELAYG
// ----------------------------------------------------------------------------

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    assign Z = A;

endmodule

// ----------------------------------------------------------------------------
// IOLOGIC registers
// ----------------------------------------------------------------------------

// Each register starts at its set or reset value, as GSR leaves it after
// configuration.

module IFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire SP,
    input  wire PD,
    input  wire D,
    output wire Q
);

    reg state = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            state <= 1'b1;
        else if (SP)
            state <= D;
    end

    assign Q = state;

endmodule

module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire SP,
    input  wire CD,
    input  wire D,
    output wire Q
);

    reg state = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            state <= 1'b0;
        else if (SP)
            state <= D;
    end

    assign Q = state;

endmodule

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire SP,
    input  wire PD,
    input  wire D,
    output wire Q
);

    reg state = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            state <= 1'b1;
        else if (SP)
            state <= D;
    end

    assign Q = state;

endmodule

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire SP,
    input  wire CD,
    input  wire D,
    output wire Q
);

    reg state = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            state <= 1'b0;
        else if (SP)
            state <= D;
    end

    assign Q = state;

endmodule

// ----------------------------------------------------------------------------
// DP16KD and PDPW16KD
// ----------------------------------------------------------------------------

module DP16KD #(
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
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter INITVAL_00          = 320'h0,
    parameter INITVAL_01          = 320'h0,
    parameter INITVAL_02          = 320'h0,
    parameter INITVAL_03          = 320'h0,
    parameter INITVAL_04          = 320'h0,
    parameter INITVAL_05          = 320'h0,
    parameter INITVAL_06          = 320'h0,
    parameter INITVAL_07          = 320'h0,
    parameter INITVAL_08          = 320'h0,
    parameter INITVAL_09          = 320'h0,
    parameter INITVAL_0A          = 320'h0,
    parameter INITVAL_0B          = 320'h0,
    parameter INITVAL_0C          = 320'h0,
    parameter INITVAL_0D          = 320'h0,
    parameter INITVAL_0E          = 320'h0,
    parameter INITVAL_0F          = 320'h0,
    parameter INITVAL_10          = 320'h0,
    parameter INITVAL_11          = 320'h0,
    parameter INITVAL_12          = 320'h0,
    parameter INITVAL_13          = 320'h0,
    parameter INITVAL_14          = 320'h0,
    parameter INITVAL_15          = 320'h0,
    parameter INITVAL_16          = 320'h0,
    parameter INITVAL_17          = 320'h0,
    parameter INITVAL_18          = 320'h0,
    parameter INITVAL_19          = 320'h0,
    parameter INITVAL_1A          = 320'h0,
    parameter INITVAL_1B          = 320'h0,
    parameter INITVAL_1C          = 320'h0,
    parameter INITVAL_1D          = 320'h0,
    parameter INITVAL_1E          = 320'h0,
    parameter INITVAL_1F          = 320'h0,
    parameter INITVAL_20          = 320'h0,
    parameter INITVAL_21          = 320'h0,
    parameter INITVAL_22          = 320'h0,
    parameter INITVAL_23          = 320'h0,
    parameter INITVAL_24          = 320'h0,
    parameter INITVAL_25          = 320'h0,
    parameter INITVAL_26          = 320'h0,
    parameter INITVAL_27          = 320'h0,
    parameter INITVAL_28          = 320'h0,
    parameter INITVAL_29          = 320'h0,
    parameter INITVAL_2A          = 320'h0,
    parameter INITVAL_2B          = 320'h0,
    parameter INITVAL_2C          = 320'h0,
    parameter INITVAL_2D          = 320'h0,
    parameter INITVAL_2E          = 320'h0,
    parameter INITVAL_2F          = 320'h0,
    parameter INITVAL_30          = 320'h0,
    parameter INITVAL_31          = 320'h0,
    parameter INITVAL_32          = 320'h0,
    parameter INITVAL_33          = 320'h0,
    parameter INITVAL_34          = 320'h0,
    parameter INITVAL_35          = 320'h0,
    parameter INITVAL_36          = 320'h0,
    parameter INITVAL_37          = 320'h0,
    parameter INITVAL_38          = 320'h0,
    parameter INITVAL_39          = 320'h0,
    parameter INITVAL_3A          = 320'h0,
    parameter INITVAL_3B          = 320'h0,
    parameter INITVAL_3C          = 320'h0,
    parameter INITVAL_3D          = 320'h0,
    parameter INITVAL_3E          = 320'h0,
    parameter INITVAL_3F          = 320'h0
) (
    input  wire DIA17,
    input  wire DIA16,
    input  wire DIA15,
    input  wire DIA14,
    input  wire DIA13,
    input  wire DIA12,
    input  wire DIA11,
    input  wire DIA10,
    input  wire DIA9,
    input  wire DIA8,
    input  wire DIA7,
    input  wire DIA6,
    input  wire DIA5,
    input  wire DIA4,
    input  wire DIA3,
    input  wire DIA2,
    input  wire DIA1,
    input  wire DIA0,
    input  wire ADA13,
    input  wire ADA12,
    input  wire ADA11,
    input  wire ADA10,
    input  wire ADA9,
    input  wire ADA8,
    input  wire ADA7,
    input  wire ADA6,
    input  wire ADA5,
    input  wire ADA4,
    input  wire ADA3,
    input  wire ADA2,
    input  wire ADA1,
    input  wire ADA0,
    input  wire CEA,
    input  wire OCEA,
    input  wire CLKA,
    input  wire WEA,
    input  wire RSTA,
    input  wire CSA2,
    input  wire CSA1,
    input  wire CSA0,
    input  wire DIB17,
    input  wire DIB16,
    input  wire DIB15,
    input  wire DIB14,
    input  wire DIB13,
    input  wire DIB12,
    input  wire DIB11,
    input  wire DIB10,
    input  wire DIB9,
    input  wire DIB8,
    input  wire DIB7,
    input  wire DIB6,
    input  wire DIB5,
    input  wire DIB4,
    input  wire DIB3,
    input  wire DIB2,
    input  wire DIB1,
    input  wire DIB0,
    input  wire ADB13,
    input  wire ADB12,
    input  wire ADB11,
    input  wire ADB10,
    input  wire ADB9,
    input  wire ADB8,
    input  wire ADB7,
    input  wire ADB6,
    input  wire ADB5,
    input  wire ADB4,
    input  wire ADB3,
    input  wire ADB2,
    input  wire ADB1,
    input  wire ADB0,
    input  wire CEB,
    input  wire OCEB,
    input  wire CLKB,
    input  wire WEB,
    input  wire RSTB,
    input  wire CSB2,
    input  wire CSB1,
    input  wire CSB0,
    output wire DOA17,
    output wire DOA16,
    output wire DOA15,
    output wire DOA14,
    output wire DOA13,
    output wire DOA12,
    output wire DOA11,
    output wire DOA10,
    output wire DOA9,
    output wire DOA8,
    output wire DOA7,
    output wire DOA6,
    output wire DOA5,
    output wire DOA4,
    output wire DOA3,
    output wire DOA2,
    output wire DOA1,
    output wire DOA0,
    output wire DOB17,
    output wire DOB16,
    output wire DOB15,
    output wire DOB14,
    output wire DOB13,
    output wire DOB12,
    output wire DOB11,
    output wire DOB10,
    output wire DOB9,
    output wire DOB8,
    output wire DOB7,
    output wire DOB6,
    output wire DOB5,
    output wire DOB4,
    output wire DOB3,
    output wire DOB2,
    output wire DOB1,
    output wire DOB0
);

    assign DOA17 = 1'b0;
    assign DOA16 = 1'b0;
    assign DOA15 = 1'b0;
    assign DOA14 = 1'b0;
    assign DOA13 = 1'b0;
    assign DOA12 = 1'b0;
    assign DOA11 = 1'b0;
    assign DOA10 = 1'b0;
    assign DOA9 = 1'b0;
    assign DOA8 = 1'b0;
    assign DOA7 = 1'b0;
    assign DOA6 = 1'b0;
    assign DOA5 = 1'b0;
    assign DOA4 = 1'b0;
    assign DOA3 = 1'b0;
    assign DOA2 = 1'b0;
    assign DOA1 = 1'b0;
    assign DOA0 = 1'b0;
    assign DOB17 = 1'b0;
    assign DOB16 = 1'b0;
    assign DOB15 = 1'b0;
    assign DOB14 = 1'b0;
    assign DOB13 = 1'b0;
    assign DOB12 = 1'b0;
    assign DOB11 = 1'b0;
    assign DOB10 = 1'b0;
    assign DOB9 = 1'b0;
    assign DOB8 = 1'b0;
    assign DOB7 = 1'b0;
    assign DOB6 = 1'b0;
    assign DOB5 = 1'b0;
    assign DOB4 = 1'b0;
    assign DOB3 = 1'b0;
    assign DOB2 = 1'b0;
    assign DOB1 = 1'b0;
    assign DOB0 = 1'b0;

endmodule

module PDPW16KD #(
    parameter DATA_WIDTH_W        = 36,
    parameter DATA_WIDTH_R        = 36,
    parameter GSR                 = "ENABLED",
    parameter REGMODE             = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_W          = "0b000",
    parameter CSDECODE_R          = "0b000",
    parameter INIT_DATA           = "STATIC",
    parameter INITVAL_00          = 320'h0,
    parameter INITVAL_01          = 320'h0,
    parameter INITVAL_02          = 320'h0,
    parameter INITVAL_03          = 320'h0,
    parameter INITVAL_04          = 320'h0,
    parameter INITVAL_05          = 320'h0,
    parameter INITVAL_06          = 320'h0,
    parameter INITVAL_07          = 320'h0,
    parameter INITVAL_08          = 320'h0,
    parameter INITVAL_09          = 320'h0,
    parameter INITVAL_0A          = 320'h0,
    parameter INITVAL_0B          = 320'h0,
    parameter INITVAL_0C          = 320'h0,
    parameter INITVAL_0D          = 320'h0,
    parameter INITVAL_0E          = 320'h0,
    parameter INITVAL_0F          = 320'h0,
    parameter INITVAL_10          = 320'h0,
    parameter INITVAL_11          = 320'h0,
    parameter INITVAL_12          = 320'h0,
    parameter INITVAL_13          = 320'h0,
    parameter INITVAL_14          = 320'h0,
    parameter INITVAL_15          = 320'h0,
    parameter INITVAL_16          = 320'h0,
    parameter INITVAL_17          = 320'h0,
    parameter INITVAL_18          = 320'h0,
    parameter INITVAL_19          = 320'h0,
    parameter INITVAL_1A          = 320'h0,
    parameter INITVAL_1B          = 320'h0,
    parameter INITVAL_1C          = 320'h0,
    parameter INITVAL_1D          = 320'h0,
    parameter INITVAL_1E          = 320'h0,
    parameter INITVAL_1F          = 320'h0,
    parameter INITVAL_20          = 320'h0,
    parameter INITVAL_21          = 320'h0,
    parameter INITVAL_22          = 320'h0,
    parameter INITVAL_23          = 320'h0,
    parameter INITVAL_24          = 320'h0,
    parameter INITVAL_25          = 320'h0,
    parameter INITVAL_26          = 320'h0,
    parameter INITVAL_27          = 320'h0,
    parameter INITVAL_28          = 320'h0,
    parameter INITVAL_29          = 320'h0,
    parameter INITVAL_2A          = 320'h0,
    parameter INITVAL_2B          = 320'h0,
    parameter INITVAL_2C          = 320'h0,
    parameter INITVAL_2D          = 320'h0,
    parameter INITVAL_2E          = 320'h0,
    parameter INITVAL_2F          = 320'h0,
    parameter INITVAL_30          = 320'h0,
    parameter INITVAL_31          = 320'h0,
    parameter INITVAL_32          = 320'h0,
    parameter INITVAL_33          = 320'h0,
    parameter INITVAL_34          = 320'h0,
    parameter INITVAL_35          = 320'h0,
    parameter INITVAL_36          = 320'h0,
    parameter INITVAL_37          = 320'h0,
    parameter INITVAL_38          = 320'h0,
    parameter INITVAL_39          = 320'h0,
    parameter INITVAL_3A          = 320'h0,
    parameter INITVAL_3B          = 320'h0,
    parameter INITVAL_3C          = 320'h0,
    parameter INITVAL_3D          = 320'h0,
    parameter INITVAL_3E          = 320'h0,
    parameter INITVAL_3F          = 320'h0
) (
    input  wire DI35,
    input  wire DI34,
    input  wire DI33,
    input  wire DI32,
    input  wire DI31,
    input  wire DI30,
    input  wire DI29,
    input  wire DI28,
    input  wire DI27,
    input  wire DI26,
    input  wire DI25,
    input  wire DI24,
    input  wire DI23,
    input  wire DI22,
    input  wire DI21,
    input  wire DI20,
    input  wire DI19,
    input  wire DI18,
    input  wire DI17,
    input  wire DI16,
    input  wire DI15,
    input  wire DI14,
    input  wire DI13,
    input  wire DI12,
    input  wire DI11,
    input  wire DI10,
    input  wire DI9,
    input  wire DI8,
    input  wire DI7,
    input  wire DI6,
    input  wire DI5,
    input  wire DI4,
    input  wire DI3,
    input  wire DI2,
    input  wire DI1,
    input  wire DI0,
    input  wire ADW8,
    input  wire ADW7,
    input  wire ADW6,
    input  wire ADW5,
    input  wire ADW4,
    input  wire ADW3,
    input  wire ADW2,
    input  wire ADW1,
    input  wire ADW0,
    input  wire BE3,
    input  wire BE2,
    input  wire BE1,
    input  wire BE0,
    input  wire CEW,
    input  wire CLKW,
    input  wire CSW2,
    input  wire CSW1,
    input  wire CSW0,
    input  wire ADR13,
    input  wire ADR12,
    input  wire ADR11,
    input  wire ADR10,
    input  wire ADR9,
    input  wire ADR8,
    input  wire ADR7,
    input  wire ADR6,
    input  wire ADR5,
    input  wire ADR4,
    input  wire ADR3,
    input  wire ADR2,
    input  wire ADR1,
    input  wire ADR0,
    input  wire CER,
    input  wire OCER,
    input  wire CLKR,
    input  wire CSR2,
    input  wire CSR1,
    input  wire CSR0,
    input  wire RST,
    output wire DO35,
    output wire DO34,
    output wire DO33,
    output wire DO32,
    output wire DO31,
    output wire DO30,
    output wire DO29,
    output wire DO28,
    output wire DO27,
    output wire DO26,
    output wire DO25,
    output wire DO24,
    output wire DO23,
    output wire DO22,
    output wire DO21,
    output wire DO20,
    output wire DO19,
    output wire DO18,
    output wire DO17,
    output wire DO16,
    output wire DO15,
    output wire DO14,
    output wire DO13,
    output wire DO12,
    output wire DO11,
    output wire DO10,
    output wire DO9,
    output wire DO8,
    output wire DO7,
    output wire DO6,
    output wire DO5,
    output wire DO4,
    output wire DO3,
    output wire DO2,
    output wire DO1,
    output wire DO0
);

    assign DO35 = 1'b0;
    assign DO34 = 1'b0;
    assign DO33 = 1'b0;
    assign DO32 = 1'b0;
    assign DO31 = 1'b0;
    assign DO30 = 1'b0;
    assign DO29 = 1'b0;
    assign DO28 = 1'b0;
    assign DO27 = 1'b0;
    assign DO26 = 1'b0;
    assign DO25 = 1'b0;
    assign DO24 = 1'b0;
    assign DO23 = 1'b0;
    assign DO22 = 1'b0;
    assign DO21 = 1'b0;
    assign DO20 = 1'b0;
    assign DO19 = 1'b0;
    assign DO18 = 1'b0;
    assign DO17 = 1'b0;
    assign DO16 = 1'b0;
    assign DO15 = 1'b0;
    assign DO14 = 1'b0;
    assign DO13 = 1'b0;
    assign DO12 = 1'b0;
    assign DO11 = 1'b0;
    assign DO10 = 1'b0;
    assign DO9 = 1'b0;
    assign DO8 = 1'b0;
    assign DO7 = 1'b0;
    assign DO6 = 1'b0;
    assign DO5 = 1'b0;
    assign DO4 = 1'b0;
    assign DO3 = 1'b0;
    assign DO2 = 1'b0;
    assign DO1 = 1'b0;
    assign DO0 = 1'b0;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on MULTITOP */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

// ----------------------------------------------------------------------------
// MULT18X18D
// ----------------------------------------------------------------------------

// Both the lk_mult instances and the multipliers that synth_ecp5 infers
// are modelled: operands signed or unsigned by SIGNEDA and SIGNEDB, no input
// or pipeline registers, and the product registered on CLK0 when
// REG_OUTPUT_CLK is CLK0. Any other setting stops the run, and a netlist
// that connects CLK1 to CLK3 fails to build.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter [39:0] RESETMODE = "SYNC",
    parameter GSR              = "ENABLED"
) (
    input  wire A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  wire B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  wire C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK0, CE0, RST0,
    output wire P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
    output wire P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35
);

    initial begin
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE")
            $fatal(1, "MULT18X18D %m: input or pipeline registers not modelled");
        if (REG_OUTPUT_CLK != "NONE" && (REG_OUTPUT_CLK != "CLK0" || REG_OUTPUT_CE != "CE0" ||
                                         REG_OUTPUT_RST != "RST0"))
            $fatal(1, "MULT18X18D %m: output register on %0s not modelled", REG_OUTPUT_CLK);
        if (MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D %m: bypass not modelled");
    end

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // operands extended by their own sign control, product taken modulo 2^36
    wire [35:0] a_wide  = {{18{SIGNEDA & a[17]}}, a};
    wire [35:0] b_wide  = {{18{SIGNEDB & b[17]}}, b};
    wire [35:0] product = a_wide * b_wide;

    reg  [35:0] product_q;

    generate
        if (RESETMODE == "ASYNC") begin : async_reset
            always @(posedge CLK0 or posedge RST0) begin
                if (RST0)
                    product_q <= 36'd0;
                else if (CE0)
                    product_q <= product;
            end
        end else begin : sync_reset
            always @(posedge CLK0) begin
                if (RST0)
                    product_q <= 36'd0;
                else if (CE0)
                    product_q <= product;
            end
        end
    endgenerate

    wire [35:0] p = (REG_OUTPUT_CLK == "NONE") ? product : product_q;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
