// ============================================================================
// tb_bus_slice.v
// Random handshake test of the bus register slice
// ============================================================================

`timescale 1ns/1ps

module tb_bus_slice;

    localparam WIDTH  = 24;
    localparam PHASES = 7;
    localparam PHASE_CYCLES = 20000;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;

    reg              in_valid = 1'b0;
    reg  [WIDTH-1:0] in_data  = {WIDTH{1'b0}};
    wire             in_ready;
    wire             out_valid;
    reg              out_ready = 1'b0;
    wire [WIDTH-1:0] out_data;

    bus_slice #(.WIDTH(WIDTH)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    // word n carries a scrambled copy of n, so a stale or mixed word shows
    function [WIDTH-1:0] word;
        input integer n;
        reg [31:0] product;
        begin
            product = n * 32'h9e37_79b1;
            word    = product[31:32-WIDTH] ^ n[WIDTH-1:0];
        end
    endfunction

    integer seed = 1;
    integer first_seed = 1;
    integer errors = 0;
    integer valid_percent = 50;
    integer ready_percent = 50;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
    end

    // the first failures are printed, every one is counted
    task fail;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0s at %0t", text, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Producer: holds each word until it is taken
    // ------------------------------------------------------------------------

    integer sent = 0;
    integer sent_total = 0;
    reg     rst_q = 1'b0;
    reg     first_offer = 1'b0;

    always @(posedge clk) begin
        rst_q <= rst_n;
        if (!rst_n) begin
            if (in_ready)
                fail("in_ready high in reset");
            in_valid <= 1'b0;
            sent = 0;
        end else begin
            if (in_valid && in_ready) begin
                sent = sent + 1;
                sent_total = sent_total + 1;
            end
            if (!in_valid || in_ready) begin
                // a word is offered in the first cycle after every reset
                first_offer = !rst_q;
                in_valid <= first_offer || (($random(seed) & 32'h7fff_ffff) % 100 < valid_percent);
                in_data  <= word(sent);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Consumer: order, loss, duplication and output stability
    // ------------------------------------------------------------------------

    integer          received = 0;
    integer          received_total = 0;
    reg              held_valid = 1'b0;
    reg [WIDTH-1:0]  held_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (out_valid)
                fail("out_valid high in reset");
            received = 0;
            held_valid = 1'b0;
            out_ready <= 1'b0;
        end else begin
            if (held_valid && (!out_valid || out_data !== held_data))
                fail("word withdrawn or changed before it was taken");
            if (in_ready && out_valid)
                fail("in_ready while a word is held");
            if (out_valid && out_ready) begin
                if (out_data !== word(received)) begin
                    fail("word out of order, lost or repeated");
                    if (errors <= 20)
                        $display("    received %h, expected word %0d (%h)", out_data, received, word(received));
                end
                received = received + 1;
                received_total = received_total + 1;
                if (received > sent)
                    fail("more words delivered than taken");
            end
            held_valid = out_valid && !out_ready;
            held_data  = out_data;
            out_ready <= (($random(seed) & 32'h7fff_ffff) % 100 < ready_percent);
        end
    end

    // ------------------------------------------------------------------------
    // Phases of valid and ready densities, a reset in mid-traffic
    // ------------------------------------------------------------------------

    reg [15:0] valid_table [0:PHASES-1];
    reg [15:0] ready_table [0:PHASES-1];
    integer    phase;
    integer    start_count;
    integer    full_rate_words;

    initial begin
        valid_table[0] = 50;  ready_table[0] = 50;
        valid_table[1] = 100; ready_table[1] = 100;
        valid_table[2] = 90;  ready_table[2] = 10;
        valid_table[3] = 10;  ready_table[3] = 90;
        valid_table[4] = 100; ready_table[4] = 50;
        valid_table[5] = 30;  ready_table[5] = 100;
        valid_table[6] = 70;  ready_table[6] = 70;
        full_rate_words = 0;

        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;

        for (phase = 0; phase < PHASES; phase = phase + 1) begin
            valid_percent = valid_table[phase];
            ready_percent = ready_table[phase];
            start_count = received_total;
            repeat (PHASE_CYCLES) @(posedge clk);
            if (phase == 1)
                full_rate_words = received_total - start_count;
            $display("phase %0d: valid %0d%%, ready %0d%%, %0d words in %0d cycles",
                     phase, valid_percent, ready_percent, received_total - start_count, PHASE_CYCLES);

            // reset of both sides in mid-traffic, released off the clock edge
            if (phase == 3) begin
                #3 rst_n = 1'b0;
                repeat (4) @(posedge clk);
                #2 rst_n = 1'b1;
            end
        end

        // drain
        valid_percent = 0;
        ready_percent = 100;
        repeat (20) @(posedge clk);

        $display("%0d words taken and %0d delivered since the last reset", sent, received);
        if (received != sent)
            fail("words taken and delivered differ");
        if (full_rate_words < PHASE_CYCLES / 2 - 2)
            fail("fewer than one word per two cycles at full load");
        if (received_total < 30000)
            fail("fewer than 30000 words delivered");

        if (errors == 0)
            $display("PASS bus_slice: %0d words, seed %0d", received_total, first_seed);
        else
            $display("FAIL bus_slice: %0d errors, seed %0d", errors, first_seed);
        $finish;
    end

endmodule
