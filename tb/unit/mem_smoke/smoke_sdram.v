// ============================================================================
// smoke_sdram.v
// Behavioural x32 SDR SDRAM with basic timing checks
// ============================================================================

`timescale 1ns / 1ps

module smoke_sdram #(
    parameter real T_CK       = 8.0,
    parameter real T_AC       = 5.4,
    parameter real T_OH       = 2.5,
    parameter      CL         = 3,
    parameter      T_RCD      = 3,
    parameter      T_RP       = 3,
    parameter      T_RAS      = 6,
    parameter      T_RC       = 8,
    parameter      T_RRD      = 2,
    parameter      T_WR       = 2,
    parameter      T_MRD      = 2,
    parameter      T_RFC      = 8,
    parameter      REFRESH_MAX = 1950,
    parameter real INIT_NS    = 100000.0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire        dqm,
    inout  wire [31:0] dq
);

    // ------------------------------------------------------------------------
    // Storage: rows use bits 11, 10 and 7..0 only (the pyramid map)
    // ------------------------------------------------------------------------

    reg [31:0] memory [0:(1 << 20) - 1];

    function [19:0] word_index;
        input [1:0]  bank;
        input [11:0] row;
        input [7:0]  column;
        begin
            word_index = {bank, row[11:10], row[7:0], column};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Counters and state
    // ------------------------------------------------------------------------

    integer errors        = 0;
    integer cycle         = 0;
    integer reads         = 0;
    integer writes        = 0;
    integer activates     = 0;
    integer refreshes     = 0;
    integer worst_refresh = 0;

    reg         mode_set     = 1'b0;
    integer     init_refresh = 0;
    reg         init_precharged = 1'b0;
    realtime    first_edge   = -1.0;

    reg         open       [0:3];
    reg  [11:0] open_row   [0:3];
    integer     act_cycle  [0:3];
    integer     idle_cycle [0:3];
    integer     last_act     = -1000;
    integer     last_refresh = -1000;
    integer     last_mode    = -1000;

    integer i;
    initial begin
        for (i = 0; i < 4; i = i + 1) begin
            open[i]       = 1'b0;
            open_row[i]   = 12'd0;
            act_cycle[i]  = -1000;
            idle_cycle[i] = -1000;
        end
    end

    task fail;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t SDRAM ERROR: %0s (bank %0d)", $realtime, text, ba);
        end
    endtask

    // ------------------------------------------------------------------------
    // Read data output
    // ------------------------------------------------------------------------

    reg  [31:0] out_data    = 32'd0;
    reg         out_enable  = 1'b0;
    reg         out_valid   = 1'b0;
    reg  [CL:0] pipe_valid  = 0;
    reg  [31:0] pipe_data [0:CL];

    assign dq = out_enable ? (out_valid ? out_data : 32'hxxxxxxxx) : 32'hzzzzzzzz;

    integer p;

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    wire [2:0] command = {ras_n, cas_n, we_n};
    wire [7:0] column  = a[7:0];

    always @(posedge clk) begin
        for (p = CL; p > 0; p = p - 1) begin
            pipe_valid[p] <= pipe_valid[p-1];
            pipe_data[p]  <= pipe_data[p-1];
        end
        pipe_valid[0] <= 1'b0;

        // word of a READ at edge n is valid from edge n + CL - 1 + tAC to
        // edge n + CL + tOH; undefined between tOH and tAC
        if (pipe_valid[CL-2]) begin
            out_valid <= #(T_OH) 1'b0;
            out_enable <= #(T_OH) 1'b1;
            out_data  <= #(T_AC) pipe_data[CL-2];
            out_valid <= #(T_AC) 1'b1;
        end else if (pipe_valid[CL-1]) begin
            out_valid  <= #(T_OH) 1'b0;
            out_enable <= #(T_OH) 1'b0;
        end

        cycle = cycle + 1;
        if (first_edge < 0.0)
            first_edge = $realtime;

        // bus contention at the sampling edge of a read word
        if (out_enable & out_valid & (dq !== out_data))
            fail("data bus contention on a read word");

        if (cke !== 1'b1)
            fail("CKE not high");

        if (!mode_set && command != 3'b111) begin
            if ($realtime - first_edge < INIT_NS)
                fail("command before the power-up wait");
            case (command)
                3'b010: if (a[10]) init_precharged = 1'b1;
                3'b001: begin
                    if (!init_precharged)
                        fail("refresh before precharge-all");
                    init_refresh = init_refresh + 1;
                    last_refresh = cycle;
                end
                3'b000: begin
                    if (init_refresh < 2)
                        fail("mode set before two refreshes");
                    if (cycle - last_refresh < T_RFC)
                        fail("tRFC before mode set");
                    if (a[2:0] != 3'b000 || a[6:4] != CL)
                        fail("mode word");
                    mode_set  = 1'b1;
                    last_mode = cycle;
                end
                default: fail("access before the mode register is set");
            endcase
        end else if (mode_set) begin
            case (command)
                3'b011: begin
                    activates = activates + 1;
                    if (open[ba])
                        fail("ACTIVE to an open bank");
                    if (cycle < idle_cycle[ba])
                        fail("ACTIVE before tRP");
                    if (cycle - act_cycle[ba] < T_RC)
                        fail("tRC");
                    if (cycle - last_act < T_RRD)
                        fail("tRRD");
                    if (cycle - last_refresh < T_RFC)
                        fail("tRFC");
                    if (cycle - last_mode < T_MRD)
                        fail("tMRD");
                    if (a[9:8] != 2'b00)
                        fail("row outside the modelled map");
                    open[ba]      = 1'b1;
                    open_row[ba]  = a;
                    act_cycle[ba] = cycle;
                    last_act      = cycle;
                end
                3'b101, 3'b100: begin
                    if (!open[ba])
                        fail("column command to a closed bank");
                    if (cycle - act_cycle[ba] < T_RCD)
                        fail("tRCD");
                    if (dqm !== 1'b0)
                        fail("DQM high on an access");
                    if (command == 3'b101) begin
                        reads = reads + 1;
                        pipe_valid[0] <= 1'b1;
                        pipe_data[0]  <= memory[word_index(ba, open_row[ba], column)];
                        if (a[10]) begin
                            if (cycle + 1 < act_cycle[ba] + T_RAS)
                                fail("tRAS at read auto-precharge");
                            open[ba]       = 1'b0;
                            idle_cycle[ba] = cycle + 1 + T_RP;
                        end
                    end else begin
                        writes = writes + 1;
                        if (^dq === 1'bx)
                            fail("write data not driven");
                        memory[word_index(ba, open_row[ba], column)] = dq;
                        if (a[10]) begin
                            if (cycle + T_WR < act_cycle[ba] + T_RAS)
                                fail("tRAS at write auto-precharge");
                            open[ba]       = 1'b0;
                            idle_cycle[ba] = cycle + T_WR + T_RP;
                        end
                    end
                end
                3'b001: begin
                    refreshes = refreshes + 1;
                    for (i = 0; i < 4; i = i + 1)
                        if (open[i] || cycle < idle_cycle[i] || cycle - act_cycle[i] < T_RC)
                            fail("REFRESH with a bank busy");
                    if (cycle - last_refresh > worst_refresh && refreshes > 1)
                        worst_refresh = cycle - last_refresh;
                    if (cycle - last_refresh > REFRESH_MAX && refreshes > 1)
                        fail("refresh interval exceeded");
                    last_refresh = cycle;
                end
                3'b010: begin
                    for (i = 0; i < 4; i = i + 1)
                        if ((a[10] || ba == i) && open[i]) begin
                            if (cycle - act_cycle[i] < T_RAS)
                                fail("tRAS at precharge");
                            open[i]       = 1'b0;
                            idle_cycle[i] = cycle + T_RP;
                        end
                end
                3'b111: ;
                default: fail("unexpected command");
            endcase
        end
    end

endmodule
