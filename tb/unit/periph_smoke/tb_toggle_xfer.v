// ============================================================================
// tb_toggle_xfer.v
// Toggle handshake across resets of either side
// ============================================================================

`timescale 1ns/1ps

module tb_toggle_xfer;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;

    always #5     src_clk = ~src_clk;
    always #10.37 dst_clk = ~dst_clk;

    reg  src_domain_n = 1'b0;
    reg  dst_domain_n = 1'b0;
    wire src_rst_n;
    wire dst_rst_n;

    joint_reset #(.STAGES(3)) joint (
        .clk_a     (src_clk),
        .rst_a_n   (src_domain_n),
        .clk_b     (dst_clk),
        .rst_b_n   (dst_domain_n),
        .joint_a_n (src_rst_n),
        .joint_b_n (dst_rst_n)
    );

    reg         src_valid = 1'b0;
    reg  [15:0] src_data  = 16'd0;
    wire        src_ready;
    wire        dst_valid;
    reg         dst_ready = 1'b1;
    wire [15:0] dst_data;

    toggle_xfer #(.WIDTH(16)) dut (
        .src_clk   (src_clk),
        .src_rst_n (src_rst_n),
        .src_valid (src_valid),
        .src_ready (src_ready),
        .src_data  (src_data),
        .dst_clk   (dst_clk),
        .dst_rst_n (dst_rst_n),
        .dst_valid (dst_valid),
        .dst_ready (dst_ready),
        .dst_data  (dst_data)
    );

    // ------------------------------------------------------------------------
    // Sender that holds each word until its acknowledge, like the bridge
    // ------------------------------------------------------------------------

    integer errors   = 0;
    integer sent     = 0;
    integer received = 0;
    integer resent   = 0;
    integer extra    = 0;
    reg     issued   = 1'b0;
    reg     have     = 1'b0;
    reg     src_up_q = 1'b0;
    integer first_cycle = 0;

    initial begin
        if (!$value$plusargs("extra=%d", extra))
            extra = 0;
    end

    always @(posedge src_clk) begin
        if (!src_rst_n) begin
            if (issued) resent = resent + 1;
            issued = 1'b0;
        end else if (issued && src_ready) begin
            issued = 1'b0;
            have   = 1'b0;
            sent   = sent + 1;
        end else if (src_valid && src_ready) begin
            issued = 1'b1;
            if (!src_up_q) first_cycle = first_cycle + 1;
        end
        src_up_q <= src_rst_n;
        #1;
        if (!have && ($urandom % 4 == 0 || (src_rst_n && !src_up_q))) begin
            have     = 1'b1;
            src_data = src_data + 16'd1;
        end
        src_valid = have && !issued;
    end

    // in-order delivery; a resent word may arrive twice, never skipped
    reg [15:0] last_seen = 16'd0;

    always @(posedge dst_clk) begin
        if (dst_valid && dst_ready) begin
            received = received + 1;
            if (dst_data != last_seen + 16'd1 + extra && dst_data != last_seen) begin
                errors = errors + 1;
                $display("FAIL received %0d after %0d at %t", dst_data, last_seen, $time);
            end
            last_seen = dst_data;
        end
        #1 dst_ready = ($urandom % 3 != 0);
    end

    initial begin
        // source side out of reset first, word offered in its first cycle
        #100 src_domain_n = 1'b1;
        #400 dst_domain_n = 1'b1;
        wait (received == 1);
        if (last_seen != 16'd1 || first_cycle != 1) begin
            errors = errors + 1;
            $display("FAIL first transfer %0d, first-cycle issues %0d", last_seen, first_cycle);
        end
        repeat (3000) @(posedge src_clk);

        // destination reset alone in mid-traffic
        #3 dst_domain_n = 1'b0;
        #95 dst_domain_n = 1'b1;
        repeat (3000) @(posedge src_clk);

        // source reset alone, destination released first afterwards
        #7 src_domain_n = 1'b0;
        #60 src_domain_n = 1'b1;
        repeat (3000) @(posedge src_clk);

        // both, destination first
        dst_domain_n = 1'b0;
        src_domain_n = 1'b0;
        #50 dst_domain_n = 1'b1;
        #300 src_domain_n = 1'b1;
        repeat (3000) @(posedge src_clk);

        if (received < sent || received > sent + resent + 1) begin
            errors = errors + 1;
            $display("FAIL %0d received for %0d sent and %0d resent", received, sent, resent);
        end
        if (sent < 300) begin
            errors = errors + 1;
            $display("FAIL only %0d transfers", sent);
        end
        if (errors == 0)
            $display("PASS toggle_xfer: %0d transfers, %0d resent after resets", sent, resent);
        else
            $display("FAIL toggle_xfer with %0d errors", errors);
        $finish;
    end

endmodule
