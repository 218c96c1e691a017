// ============================================================================
// clock_monitor.v
// Detects a stopped clock from a reference domain
// ============================================================================

module clock_monitor #(
    parameter DIVIDE_LOG2 = 3,
    parameter TIMEOUT     = 64
) (
    input  wire clk_watched,
    input  wire clk_ref,
    input  wire rst_ref_n,
    output reg  running
);

    // ------------------------------------------------------------------------
    // Divider in the watched domain
    // ------------------------------------------------------------------------

    // No reset: the divider must keep counting while the watched domain is
    // held in reset, because that reset is released by this monitor.
    /* verilator lint_off PROCASSINIT */
    reg [DIVIDE_LOG2-1:0] divider = {DIVIDE_LOG2{1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_watched)
        divider <= divider + 1'b1;

    // ------------------------------------------------------------------------
    // Edge detection in the reference domain
    // ------------------------------------------------------------------------

    wire divided;
    reg  divided_last;
    reg  [7:0] quiet;

    sync_bit #(.STAGES(2)) u_sync (
        .clk   (clk_ref),
        .rst_n (rst_ref_n),
        .d     (divider[DIVIDE_LOG2-1]),
        .q     (divided)
    );

    always @(posedge clk_ref or negedge rst_ref_n) begin
        if (!rst_ref_n) begin
            divided_last <= 1'b0;
            quiet        <= 8'd0;
            running      <= 1'b0;
        end else begin
            divided_last <= divided;
            if (divided != divided_last) begin
                quiet   <= 8'd0;
                running <= 1'b1;
            end else if (quiet == TIMEOUT[7:0]) begin
                running <= 1'b0;
            end else begin
                quiet <= quiet + 8'd1;
            end
        end
    end

endmodule
