// ============================================================================
// joint_reset.v
// Joint reset of one clock crossing
// ============================================================================

// Both outputs are asserted asynchronously as soon as either domain reset is
// asserted. Each side is released in its own clock only after its own chain
// has run out and it has seen the chain of the other side run out, so
// neither side leaves reset before both clocks have run since the last
// assertion. The two sides are released a few cycles apart; a FIFO or toggle
// built on these resets must tolerate either order.

module joint_reset #(
    parameter STAGES = 3
) (
    input  wire clk_a,
    input  wire rst_a_n,
    input  wire clk_b,
    input  wire rst_b_n,
    output reg  joint_a_n,
    output reg  joint_b_n
);

    wire both_n = rst_a_n & rst_b_n;

    // local release chains
    wire local_a_n;
    wire local_b_n;

    reset_sync #(.STAGES(STAGES)) chain_a (
        .clk    (clk_a),
        .arst_n (both_n),
        .rst_n  (local_a_n)
    );

    reset_sync #(.STAGES(STAGES)) chain_b (
        .clk    (clk_b),
        .arst_n (both_n),
        .rst_n  (local_b_n)
    );

    // each side watches the other
    wire b_done_in_a;
    wire a_done_in_b;

    sync_bit #(.STAGES(2)) watch_b (
        .clk   (clk_a),
        .rst_n (both_n),
        .d     (local_b_n),
        .q     (b_done_in_a)
    );

    sync_bit #(.STAGES(2)) watch_a (
        .clk   (clk_b),
        .rst_n (both_n),
        .d     (local_a_n),
        .q     (a_done_in_b)
    );

    // registered release, asserted at power-up as after GSR
    initial begin
        joint_a_n = 1'b0;
        joint_b_n = 1'b0;
    end

    always @(posedge clk_a or negedge both_n) begin
        if (!both_n)
            joint_a_n <= 1'b0;
        else
            joint_a_n <= local_a_n & b_done_in_a;
    end

    always @(posedge clk_b or negedge both_n) begin
        if (!both_n)
            joint_b_n <= 1'b0;
        else
            joint_b_n <= local_b_n & a_done_in_b;
    end

endmodule
