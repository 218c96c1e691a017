// ============================================================================
// tb_fault_xfer.v
// Fault flag crossing across resets of either side
// ============================================================================

`timescale 1ns/1ps

module tb_fault_xfer;

    reg clk_pix  = 1'b0;
    reg clk_core = 1'b0;

    always #10   clk_pix  = ~clk_pix;
    always #4.03 clk_core = ~clk_core;

    reg  pix_domain_n  = 1'b0;
    reg  core_domain_n = 1'b0;
    wire pix_n;
    wire core_n;

    joint_reset #(.STAGES(3)) joint (
        .clk_a     (clk_pix),
        .rst_a_n   (pix_domain_n),
        .clk_b     (clk_core),
        .rst_b_n   (core_domain_n),
        .joint_a_n (pix_n),
        .joint_b_n (core_n)
    );

    reg  [3:0]  det_dropped  = 4'd0;
    reg  [3:0]  cand_dropped = 4'd0;
    reg  [3:0]  pyr_lost     = 4'd0;
    reg  [3:0]  mask_late    = 4'd0;
    wire [11:0] fault_set;

    fault_xfer dut (
        .clk_pix      (clk_pix),
        .rst_pix_n    (pix_n),
        .det_dropped  (det_dropped),
        .cand_dropped (cand_dropped),
        .pyr_lost     (pyr_lost),
        .mask_late    (mask_late),
        .clk_core     (clk_core),
        .rst_core_n   (core_n),
        .fault_set    (fault_set)
    );

    // ------------------------------------------------------------------------
    // Events and deliveries per flag bit (camera n, flag f in bit 3n + f)
    // ------------------------------------------------------------------------

    // A delivery covers every event at least LATENCY before it. Every event
    // must be covered within BOUND, and every delivery needs an event of its
    // bit between BOUND and LATENCY before it.
    localparam real LATENCY = 30.0;
    localparam real BOUND   = 600.0;

    real    history [0:47];
    real    open_since [0:11];
    integer events [0:11];
    integer deliveries [0:11];
    integer errors   = 0;
    integer excused  = 0;
    integer bad      = 0;
    integer first_raised = 0;
    reg     pix_up_q = 1'b0;
    reg     running  = 1'b1;
    integer b;
    integer k;

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        for (b = 0; b < 12; b = b + 1) begin
            open_since[b] = -1.0;
            events[b]     = 0;
            deliveries[b] = 0;
            for (k = 0; k < 4; k = k + 1)
                history[4*b + k] = -1.0e9;
        end
    end

    task record(input integer bit_index);
        begin
            // the broken run drives bit 3 without recording it
            if (!(bad != 0 && bit_index == 3)) begin
                events[bit_index] = events[bit_index] + 1;
                for (k = 3; k > 0; k = k - 1)
                    history[4*bit_index + k] = history[4*bit_index + k - 1];
                history[4*bit_index] = $realtime;
                if (open_since[bit_index] < 0.0)
                    open_since[bit_index] = $realtime;
            end
        end
    endtask

    // pulses of one pix cycle, one in sixty per bit, and one in the first
    // cycle after each release of the pix side
    reg [11:0] raise;

    always @(posedge clk_pix) begin
        #1;
        raise = 12'd0;
        if (pix_n && running) begin
            for (b = 0; b < 12; b = b + 1)
                if ($urandom % 60 == 0)
                    raise[b] = 1'b1;
            if (!pix_up_q) begin
                raise[7] = 1'b1;
                first_raised = first_raised + 1;
            end
        end
        pix_up_q = pix_n;

        // a reset of either side clears what was pending
        if (!pix_n) begin
            for (b = 0; b < 12; b = b + 1)
                if (open_since[b] >= 0.0) begin
                    open_since[b] = -1.0;
                    excused = excused + 1;
                end
        end

        for (b = 0; b < 4; b = b + 1) begin
            det_dropped[b]  = raise[3*b] && ($urandom % 2 == 0);
            cand_dropped[b] = raise[3*b] && !det_dropped[b];
            pyr_lost[b]     = raise[3*b + 1];
            mask_late[b]    = raise[3*b + 2];
        end
        for (b = 0; b < 12; b = b + 1)
            if (raise[b])
                record(b);

        for (b = 0; b < 12; b = b + 1)
            if (open_since[b] >= 0.0 && $realtime - open_since[b] > BOUND) begin
                errors = errors + 1;
                $display("FAIL bit %0d raised at %0.1f not delivered by %0.1f", b, open_since[b], $realtime);
                open_since[b] = -1.0;
            end
    end

    always @(posedge clk_core) begin
        for (b = 0; b < 12; b = b + 1)
            if (fault_set[b]) begin
                deliveries[b] = deliveries[b] + 1;
                if (deliveries[b] > events[b]) begin
                    errors = errors + 1;
                    $display("FAIL bit %0d delivered %0d times for %0d events", b, deliveries[b], events[b]);
                end
                if (!((history[4*b] <= $realtime - LATENCY && history[4*b] >= $realtime - BOUND) ||
                      (history[4*b+1] <= $realtime - LATENCY && history[4*b+1] >= $realtime - BOUND) ||
                      (history[4*b+2] <= $realtime - LATENCY && history[4*b+2] >= $realtime - BOUND) ||
                      (history[4*b+3] <= $realtime - LATENCY && history[4*b+3] >= $realtime - BOUND))) begin
                    errors = errors + 1;
                    $display("FAIL bit %0d delivered at %0.1f without an event before it", b, $realtime);
                end

                // events too recent for this delivery stay open
                open_since[b] = -1.0;
                for (k = 3; k >= 0; k = k - 1)
                    if (history[4*b + k] > $realtime - LATENCY && open_since[b] < 0.0)
                        open_since[b] = history[4*b + k];
            end
    end

    integer total_events;
    integer total_deliveries;

    initial begin
        // pix side released first, an event in its first cycle
        #100 pix_domain_n = 1'b1;
        #300 core_domain_n = 1'b1;
        repeat (3000) @(posedge clk_pix);

        // core reset alone in mid-traffic
        #3 core_domain_n = 1'b0;
        #95 core_domain_n = 1'b1;
        repeat (3000) @(posedge clk_pix);

        // pix reset alone in mid-traffic
        #7 pix_domain_n = 1'b0;
        #60 pix_domain_n = 1'b1;
        repeat (3000) @(posedge clk_pix);

        // drain
        running = 1'b0;
        repeat (100) @(posedge clk_pix);

        total_events = 0;
        total_deliveries = 0;
        for (b = 0; b < 12; b = b + 1) begin
            total_events = total_events + events[b];
            total_deliveries = total_deliveries + deliveries[b];
            if (open_since[b] >= 0.0) begin
                errors = errors + 1;
                $display("FAIL bit %0d still open at the end", b);
            end
        end
        if (first_raised != 3 || total_events < 1000) begin
            errors = errors + 1;
            $display("FAIL %0d first-cycle events, %0d events", first_raised, total_events);
        end
        if (errors == 0)
            $display("PASS fault_xfer: %0d events, %0d deliveries, %0d pending cleared by resets",
                     total_events, total_deliveries, excused);
        else
            $display("FAIL fault_xfer with %0d errors", errors);
        $finish;
    end

endmodule
