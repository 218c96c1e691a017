// ============================================================================
// tb_async_fifo.v
// Random-clock test of async_fifo with domain resets
// ============================================================================

`timescale 1ns/1ps

module tb_async_fifo;

    parameter DEPTH_LOG2 = 4;
    parameter WIDTH      = 24;
    parameter CYCLES     = 40000;

    // ------------------------------------------------------------------------
    // Drifting clocks
    // ------------------------------------------------------------------------

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    real wr_half;
    real rd_half;
    integer seed = 1;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        wr_half = 4.0;
        rd_half = 6.0;
    end

    always begin
        #(wr_half);
        wr_clk = ~wr_clk;
        if ($urandom(seed) % 64 == 0)
            wr_half = 2.5 + ($urandom % 1000) / 200.0;
    end

    always begin
        #(rd_half);
        rd_clk = ~rd_clk;
        if ($urandom % 64 == 0)
            rd_half = 2.5 + ($urandom % 1000) / 200.0;
    end

    // ------------------------------------------------------------------------
    // Domain and joint resets
    // ------------------------------------------------------------------------

    reg  wr_domain_n = 1'b0;
    reg  rd_domain_n = 1'b0;
    wire wr_rst_n;
    wire rd_rst_n;

    joint_reset #(.STAGES(3)) joint (
        .clk_a     (wr_clk),
        .rst_a_n   (wr_domain_n),
        .clk_b     (rd_clk),
        .rst_b_n   (rd_domain_n),
        .joint_a_n (wr_rst_n),
        .joint_b_n (rd_rst_n)
    );

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg                 wr_en = 1'b0;
    reg  [WIDTH-1:0]    wr_data = 0;
    wire                wr_full;
    wire [DEPTH_LOG2:0] wr_level;
    reg                 rd_en = 1'b0;
    wire [WIDTH-1:0]    rd_data;
    wire                rd_empty;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_level (wr_level),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    // Every joint reset starts an epoch. Words carry their epoch and their
    // sequence number in it, so a word from before a reset or a lost,
    // repeated or reordered word shows up as a mismatch.
    integer errors     = 0;
    integer epoch      = 0;
    integer wr_seq     = 0;
    integer rd_seq     = 0;
    integer reads      = 0;
    integer first_hits = 0;
    integer break_full = 0;
    reg     wr_rst_q   = 1'b0;
    reg     rd_rst_q   = 1'b0;
    integer wr_rate    = 50;
    integer rd_rate    = 50;

    initial begin
        if (!$value$plusargs("break_full=%d", break_full))
            break_full = 0;
    end

    always @(negedge wr_rst_n or negedge rd_rst_n) begin
        epoch  = epoch + 1;
        wr_seq = 0;
        rd_seq = 0;
    end

    // writer, with a write forced in the first cycle after release
    always @(posedge wr_clk) begin
        if (wr_en && (!wr_full || break_full) && wr_rst_n)
            wr_seq = wr_seq + 1;
        if (wr_rst_n && !wr_rst_q)
            first_hits = first_hits + (wr_full ? 0 : 1);
        if (wr_rst_n && wr_level > (1 << DEPTH_LOG2)) begin
            errors = errors + 1;
            $display("FAIL level %0d above depth", wr_level);
        end
        wr_rst_q <= wr_rst_n;
        #0.1;
        wr_en   = (!wr_rst_q && wr_rst_n) ? 1'b1 : (($urandom % 100) < wr_rate);
        wr_data = {epoch[7:0], wr_seq[WIDTH-9:0]};
    end

    always @(posedge rd_clk) begin
        if (rd_en && !rd_empty && rd_rst_n) begin
            reads = reads + 1;
            if (rd_data !== {epoch[7:0], rd_seq[WIDTH-9:0]}) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL read %h expected %h at %t", rd_data,
                             {epoch[7:0], rd_seq[WIDTH-9:0]}, $time);
            end
            rd_seq = rd_seq + 1;
        end
        rd_rst_q <= rd_rst_n;
        #0.1;
        rd_en = (($urandom % 100) < rd_rate);
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer phase;

    initial begin
        #50 wr_domain_n = 1'b1;
        #70 rd_domain_n = 1'b1;

        for (phase = 0; phase < 12; phase = phase + 1) begin
            wr_rate = (phase % 3 == 0) ? 90 : (phase % 3 == 1) ? 30 : 60;
            rd_rate = (phase % 4 == 0) ? 20 : (phase % 4 == 1) ? 95 : 55;
            repeat (CYCLES / 12) @(posedge wr_clk);
            if (phase == 3) begin
                @(posedge wr_clk) #1.3 wr_domain_n = 1'b0;
                #37 wr_domain_n = 1'b1;
            end
            if (phase == 6) begin
                @(posedge rd_clk) #2.1 rd_domain_n = 1'b0;
                #53 rd_domain_n = 1'b1;
            end
            if (phase == 9) begin
                @(posedge rd_clk) #0.7 rd_domain_n = 1'b0;
                #11 wr_domain_n = 1'b0;
                #29 rd_domain_n = 1'b1;
                #140 wr_domain_n = 1'b1;
            end
        end

        // drain
        wr_rate = 0;
        rd_rate = 100;
        repeat (400) @(posedge rd_clk);
        if (rd_seq != wr_seq) begin
            errors = errors + 1;
            $display("FAIL drained %0d of %0d words", rd_seq, wr_seq);
        end
        if (first_hits != 4) begin
            errors = errors + 1;
            $display("FAIL first-cycle writes accepted %0d of 4", first_hits);
        end
        if (reads < CYCLES / 4) begin
            errors = errors + 1;
            $display("FAIL only %0d reads", reads);
        end

        if (errors == 0)
            $display("PASS async_fifo depth %0d, %0d reads, 4 resets", 1 << DEPTH_LOG2, reads);
        else
            $display("FAIL async_fifo with %0d errors", errors);
        $finish;
    end

endmodule
