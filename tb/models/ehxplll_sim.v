// ============================================================================
// ehxplll_sim.v
// EHXPLLL simulation model with real output frequencies
// ============================================================================

`timescale 1ns/1ps

// The outputs are generated from the measured CLKI period, so they follow a
// drifting reference. CLKOP is aligned with CLKI, as with feedback through
// the clock network, and every other output keeps its programmed phase
// against CLKOP. The model covers output frequencies that are integer
// multiples of the phase detector frequency, which holds for every setting
// of the clock and reset plan, and stops with an error on any other.

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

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

    // lock after this many regular reference edges
    localparam LOCK_EDGES = 32;

    // ------------------------------------------------------------------------
    // Division ratios
    // ------------------------------------------------------------------------

    // Output edges per phase detector period: VCO / (f_pfd x DIV), with the
    // VCO at f_pfd x CLKFB_DIV x CLKOP_DIV for feedback from CLKOP.
    localparam VCO_PER_PFD = CLKFB_DIV * CLKOP_DIV;
    localparam OP_PER_PFD  = VCO_PER_PFD / CLKOP_DIV;
    localparam OS_PER_PFD  = VCO_PER_PFD / CLKOS_DIV;
    localparam OS2_PER_PFD = VCO_PER_PFD / CLKOS2_DIV;
    localparam OS3_PER_PFD = VCO_PER_PFD / CLKOS3_DIV;

    // phase in VCO periods, eighths included
    localparam integer OP_PHASE8  = 8 * (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) + CLKOP_FPHASE;
    localparam integer OS_PHASE8  = 8 * (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) + CLKOS_FPHASE;
    localparam integer OS2_PHASE8 = 8 * (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE;
    localparam integer OS3_PHASE8 = 8 * (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE;

    initial begin
        if (FEEDBK_PATH != "CLKOP") begin
            $display("EHXPLLL model error: %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
            $finish;
        end
        if ((CLKOS_ENABLE == "ENABLED" && OS_PER_PFD * CLKOS_DIV != VCO_PER_PFD) ||
            (CLKOS2_ENABLE == "ENABLED" && OS2_PER_PFD * CLKOS2_DIV != VCO_PER_PFD) ||
            (CLKOS3_ENABLE == "ENABLED" && OS3_PER_PFD * CLKOS3_DIV != VCO_PER_PFD)) begin
            $display("EHXPLLL model error: %m: an output is not a multiple of the PFD frequency");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Reference measurement and lock
    // ------------------------------------------------------------------------

    real    last_edge = -1.0;
    real    pfd_period = 0.0;
    integer regular = 0;
    integer divide_count = 0;
    reg     locked = 1'b0;

    always @(posedge CLKI) begin
        if (divide_count == 0) begin
            if (last_edge >= 0.0) begin
                if (pfd_period > 0.0 && ($realtime - last_edge) > 0.98 * pfd_period &&
                    ($realtime - last_edge) < 1.02 * pfd_period) begin
                    if (regular < LOCK_EDGES)
                        regular = regular + 1;
                end else begin
                    regular = 0;
                end
                pfd_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            locked = (regular >= LOCK_EDGES);
        end
        divide_count = (divide_count + 1) % CLKI_DIV;
    end

    // ------------------------------------------------------------------------
    // Output generation
    // ------------------------------------------------------------------------

    reg op_q = 1'b0;
    reg os_q = 1'b0;
    reg os2_q = 1'b0;
    reg os3_q = 1'b0;

    // Every edge is placed from the last reference edge, so rounding to the
    // time precision never accumulates and the outputs follow CLKI drift.
    task next_edge(input integer per_pfd, input integer phase8, output real when, output reg level);
        real    half;
        real    offset;
        integer n;
        begin
            half   = pfd_period / (2.0 * per_pfd);
            offset = phase8 * pfd_period / (8.0 * VCO_PER_PFD);
            while (offset < 0.0)
                offset = offset + 2.0 * half;
            while (offset >= 2.0 * half)
                offset = offset - 2.0 * half;
            n = $rtoi(($realtime + 0.5 * half - last_edge - offset) / half);
            if ($realtime + 0.5 * half - last_edge - offset < 0.0)
                n = n - 1;
            n = n + 1;
            level = (n % 2 == 0);
            when = last_edge + offset + n * half;
        end
    endtask

    real t_op;
    real t_os;
    real t_os2;
    real t_os3;
    reg  level_op;
    reg  level_os;
    reg  level_os2;
    reg  level_os3;

    // A multiply-by-one PLL without phase shift passes CLKI through while
    // locked, so its output edges coincide exactly with those of its input.
    localparam DIRECT = (CLKI_DIV == 1 && OP_PER_PFD == 1 && OP_PHASE8 == 0);

    always begin
        wait (locked && !DIRECT);
        next_edge(OP_PER_PFD, OP_PHASE8, t_op, level_op);
        #(t_op - $realtime);
        op_q = locked & level_op;
    end

    // two missed reference periods drop the lock
    always begin
        wait (locked);
        #(DIRECT ? 500.0 : 2.0 * pfd_period);
        if ($realtime - last_edge > 2.5 * pfd_period) begin
            locked = 1'b0;
            regular = 0;
        end
    end

    always begin
        wait (locked && CLKOS_ENABLE == "ENABLED");
        next_edge(OS_PER_PFD, OS_PHASE8, t_os, level_os);
        #(t_os - $realtime);
        os_q = locked & level_os;
    end

    always begin
        wait (locked && CLKOS2_ENABLE == "ENABLED");
        next_edge(OS2_PER_PFD, OS2_PHASE8, t_os2, level_os2);
        #(t_os2 - $realtime);
        os2_q = locked & level_os2;
    end

    always begin
        wait (locked && CLKOS3_ENABLE == "ENABLED");
        next_edge(OS3_PER_PFD, OS3_PHASE8, t_os3, level_os3);
        #(t_os3 - $realtime);
        os3_q = locked & level_os3;
    end

    assign CLKOP    = (CLKOP_ENABLE  != "ENABLED") ? 1'b0 : DIRECT ? (CLKI & locked) : op_q;
    assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") ? os_q  : 1'b0;
    assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") ? os2_q : 1'b0;
    assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") ? os3_q : 1'b0;
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
