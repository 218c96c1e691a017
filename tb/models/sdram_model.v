// ============================================================================
// sdram_model.v
// 128 Mbit x32 SDR SDRAM with timing checks
// ============================================================================

`timescale 1ns/1ps

// Device figures of the -6 grade that the interface budget does not give
// (tRCD to tRFC, refresh) are assumed from typical 128 Mbit x32 parts and
// checked in nanoseconds against the sampled clock edges.

module sdram_model #(
    parameter [7:0] CHANNEL  = "A",
    parameter real  T_RCD    = 18.0,
    parameter real  T_RP     = 18.0,
    parameter real  T_RAS    = 42.0,
    parameter real  T_RC     = 60.0,
    parameter real  T_RRD    = 12.0,
    parameter real  T_WR     = 12.0,
    parameter real  T_RFC    = 60.0,
    parameter integer T_MRD_CLOCKS = 2,
    parameter real  T_REFI   = 15625.0,
    parameter real  T_INIT   = 100000.0,
    parameter real  T_IS     = 1.5,
    parameter real  T_IH     = 0.8
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire        dqm,
    inout  wire [31:0] dq,
    input  wire        in_reset,
    output reg  [31:0] errors
);

    localparam CMD_NOP       = 3'b111;
    localparam CMD_ACTIVE    = 3'b011;
    localparam CMD_READ      = 3'b101;
    localparam CMD_WRITE     = 3'b100;
    localparam CMD_PRECHARGE = 3'b010;
    localparam CMD_REFRESH   = 3'b001;
    localparam CMD_MODE      = 3'b000;
    localparam CMD_STOP      = 3'b110;
    localparam MAX_MESSAGES  = 20;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg [31:0] memory  [0:(1 << 22) - 1];
    reg        written [0:(1 << 22) - 1];

    // ------------------------------------------------------------------------
    // Error reporting and counters
    // ------------------------------------------------------------------------

    integer messages = 0;
    integer reads = 0;
    integer writes = 0;
    integer activates = 0;
    integer refreshes = 0;
    integer refreshes_total = 0;
    integer unwritten_reads = 0;
    integer commands_in_reset = 0;
    real    max_refresh_gap = 0.0;

    initial errors = 0;

    task fail(input [8*96:1] text);
        begin
            errors = errors + 1;
            if (messages < MAX_MESSAGES)
                $display("sdram %s error at %0.3f ns: %0s", CHANNEL, $realtime, text);
            messages = messages + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Input setup and hold at the device pins
    // ------------------------------------------------------------------------

    real last_change = -1000.0;
    real last_edge = -1000.0;
    real period = 8.0;

    always @(cke or ras_n or cas_n or we_n or ba or a or dqm) begin
        last_change = $realtime;
        if ($realtime - last_edge < T_IH && $realtime > last_edge)
            fail("command or address hold time");
    end

    // ------------------------------------------------------------------------
    // Bank and device state
    // ------------------------------------------------------------------------

    reg         bank_active [0:3];
    reg  [11:0] bank_row    [0:3];
    real        bank_act    [0:3];
    real        bank_ready  [0:3];
    real        bank_write  [0:3];
    real        last_act_time = -1000.0;
    real        refresh_busy = -1000.0;
    real        last_refresh = -1.0;
    real        init_done_time = -1.0;
    real        first_edge = -1.0;
    real        last_command = 0.0;
    integer     mode_wait = 0;
    integer     init_refreshes = 0;
    reg         init_precharged = 1'b0;
    reg         init_mode = 1'b0;
    reg         initialized = 1'b0;
    integer     b;
    integer     index;
    real        now;
    real        start;
    reg  [2:0]  command;

    initial begin
        for (b = 0; b < 4; b = b + 1) begin
            bank_active[b] = 1'b0;
            bank_row[b] = 12'd0;
            bank_act[b] = -1000.0;
            bank_ready[b] = 0.0;
            bank_write[b] = -1000.0;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline: the word of a READ at edge k is driven at edge k + 3
    // ------------------------------------------------------------------------

    reg        pipe_valid [0:3];
    reg [31:0] pipe_data  [0:3];
    reg        drive = 1'b0;
    reg [31:0] drive_data = 32'd0;

    initial begin
        pipe_valid[0] = 1'b0;
        pipe_valid[1] = 1'b0;
        pipe_valid[2] = 1'b0;
        pipe_valid[3] = 1'b0;
    end

    assign dq = drive ? drive_data : 32'bz;

    // ------------------------------------------------------------------------
    // Command decoding
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        now = $realtime;
        if (first_edge < 0.0)
            first_edge = now;
        if (last_edge > 0.0)
            period = now - last_edge;
        last_edge = now;
        command = {ras_n, cas_n, we_n};
        if (!cke)
            command = CMD_NOP;

        if (command != CMD_NOP && now - last_change < T_IS)
            fail("command or address setup time");

        if (command != CMD_NOP && in_reset) begin
            commands_in_reset = commands_in_reset + 1;
            fail("command while the controller is in reset");
        end

        if (mode_wait > 0)
            mode_wait = mode_wait - 1;

        // read data pipeline, DQM one clock after a READ masks its word
        pipe_valid[3] = pipe_valid[2];
        pipe_data[3] = pipe_data[2];
        pipe_valid[2] = pipe_valid[1];
        pipe_data[2] = pipe_data[1];
        pipe_valid[1] = pipe_valid[0] && !dqm;
        pipe_data[1] = pipe_data[0];
        pipe_valid[0] = 1'b0;

        if (command != CMD_NOP) begin
            // a quiet spell of an init length followed by precharge-all restarts the device
            if (initialized && command == CMD_PRECHARGE && a[10] && now - last_command >= T_INIT) begin
                $display("sdram %s: initialization again at %0.3f ns", CHANNEL, now);
                initialized = 1'b0;
                init_precharged = 1'b0;
                init_refreshes = 0;
                init_mode = 1'b0;
                last_refresh = -1.0;
            end
            last_command = now;
            if (now < refresh_busy)
                fail("command within tRFC of REFRESH");
            if (mode_wait > 0)
                fail("command within tMRD of LOAD MODE");
            if (now - first_edge < T_INIT)
                fail("command before the 100 us power-up wait");
        end

        case (command)
            CMD_ACTIVE: begin
                activates = activates + 1;
                if (!initialized)
                    fail("ACTIVE before the initialization sequence");
                if (bank_active[ba])
                    fail("ACTIVE to a bank that is already active");
                else if (now < bank_ready[ba])
                    fail("ACTIVE within tRP of precharge");
                if (now - bank_act[ba] < T_RC)
                    fail("ACTIVE within tRC of ACTIVE to the same bank");
                if (now - last_act_time < T_RRD)
                    fail("ACTIVE within tRRD of ACTIVE");
                bank_active[ba] = 1'b1;
                bank_row[ba] = a;
                bank_act[ba] = now;
                last_act_time = now;
            end

            CMD_READ, CMD_WRITE: begin
                index = {ba, bank_row[ba], a[7:0]};
                if (!bank_active[ba])
                    fail("READ or WRITE to an idle bank");
                else if (now - bank_act[ba] < T_RCD)
                    fail("READ or WRITE within tRCD of ACTIVE");
                if (a[9:8] != 2'b00)
                    fail("column address above 255");
                if (command == CMD_READ) begin
                    reads = reads + 1;
                    pipe_valid[0] = 1'b1;
                    if (written[index] === 1'b1) begin
                        pipe_data[0] = memory[index];
                    end else begin
                        unwritten_reads = unwritten_reads + 1;
                        pipe_data[0] = 32'h9E3779B9 * (index + 1);
                    end
                end else begin
                    writes = writes + 1;
                    if (drive)
                        fail("WRITE while read data is still driven");
                    if (^dq === 1'bx)
                        fail("WRITE data unknown");
                    if (!dqm) begin
                        memory[index] = dq;
                        written[index] = 1'b1;
                    end
                    bank_write[ba] = now;
                end
                if (a[10] && bank_active[ba]) begin
                    // auto precharge waits for tRAS and for write recovery
                    start = (command == CMD_WRITE) ? now + T_WR : now + period;
                    if (start < bank_act[ba] + T_RAS)
                        start = bank_act[ba] + T_RAS;
                    bank_active[ba] = 1'b0;
                    bank_ready[ba] = start + T_RP;
                end
            end

            CMD_PRECHARGE: begin
                for (b = 0; b < 4; b = b + 1) begin
                    if ((a[10] || ba == b) && bank_active[b]) begin
                        if (now - bank_act[b] < T_RAS)
                            fail("PRECHARGE within tRAS of ACTIVE");
                        if (now - bank_write[b] < T_WR)
                            fail("PRECHARGE within tWR of WRITE");
                        bank_active[b] = 1'b0;
                        bank_ready[b] = now + T_RP;
                    end
                end
                if (!initialized && a[10] && !init_precharged) begin
                    init_precharged = 1'b1;
                    init_refreshes = 0;
                end
            end

            CMD_REFRESH: begin
                for (b = 0; b < 4; b = b + 1) begin
                    if (bank_active[b])
                        fail("REFRESH with a bank active");
                    else if (now < bank_ready[b])
                        fail("REFRESH within tRP of precharge");
                end
                refresh_busy = now + T_RFC;
                refreshes_total = refreshes_total + 1;
                if (!initialized) begin
                    if (!init_precharged)
                        fail("REFRESH before PRECHARGE ALL in initialization");
                    init_refreshes = init_refreshes + 1;
                end else begin
                    if (last_refresh >= 0.0 && now - last_refresh > max_refresh_gap)
                        max_refresh_gap = now - last_refresh;
                    if (last_refresh >= 0.0 && now - last_refresh > 8.0 * T_REFI)
                        fail("refresh gap above 8 x tREFI");
                    refreshes = refreshes + 1;
                end
                last_refresh = now;
            end

            CMD_MODE: begin
                for (b = 0; b < 4; b = b + 1)
                    if (bank_active[b] || now < bank_ready[b])
                        fail("LOAD MODE with a bank not idle");
                if (a[2:0] != 3'b000 || a[3] != 1'b0 || a[6:4] != 3'b011 || a[8:7] != 2'b00 ||
                    a[11:10] != 2'b00 || ba != 2'b00)
                    fail("mode register is not BL=1, CL=3");
                if (!initialized && !init_precharged)
                    fail("LOAD MODE before PRECHARGE ALL in initialization");
                mode_wait = T_MRD_CLOCKS;
                init_mode = 1'b1;
            end

            CMD_STOP: fail("BURST TERMINATE is not expected with BL=1");

            default: ;
        endcase

        if (!initialized && init_precharged && init_mode && init_refreshes >= 2) begin
            initialized = 1'b1;
            init_done_time = now;
            last_refresh = now;
        end

        // word of the READ three edges back
        if (pipe_valid[3]) begin
            drive = 1'b1;
            drive_data = pipe_data[3];
        end
    end

    // A word is valid from the clock edge that ends its CAS latency to the
    // next falling edge, 29.5 to 33.5 ns after the READ left on clk_core.
    // That lies inside the window of the interface budget with nominal
    // board delays (29.35 to 34.45 ns), keeps the capture at core edge 4
    // inside it, and adds no simulation time slot. A capture one cycle late
    // reads the inverted word.
    always @(negedge clk) begin
        if (drive) begin
            if (pipe_valid[3])
                drive_data = ~drive_data;
            else
                drive = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    real    span;
    integer expected;

    task report;
        begin
            if (!initialized) begin
                fail("never initialized");
            end else begin
                if (last_refresh >= 0.0 && $realtime - last_refresh > 8.0 * T_REFI)
                    fail("no refresh at the end of the run for 8 x tREFI");
                span = $realtime - init_done_time;
                expected = $rtoi(span / T_REFI) - 8;
                if (refreshes < expected) begin
                    $display("sdram %s: %0d refreshes in %0.1f us, at least %0d needed", CHANNEL, refreshes,
                             span / 1000.0, expected);
                    fail("too few refreshes for 4096 per 64 ms");
                end
            end
            span = $realtime - first_edge;
            $display("sdram %s: %0d reads, %0d writes, %0d activates, %0d refreshes, %0.1f MB/s, max refresh gap %0.2f us, %0d reads of unwritten words, %0d errors",
                     CHANNEL, reads, writes, activates, refreshes_total, (reads + writes) * 4.0e3 / span,
                     max_refresh_gap / 1000.0, unwritten_reads, errors);
        end
    endtask

endmodule
