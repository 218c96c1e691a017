// ============================================================================
// close_merge.v
// Merges the frame-close events of both channels
// ============================================================================

module close_merge #(
    parameter WIDTH      = 26,
    parameter DEPTH_LOG2 = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             a_valid,
    input  wire [WIDTH-1:0] a_data,
    input  wire             b_valid,
    input  wire [WIDTH-1:0] b_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data
);

    // ------------------------------------------------------------------------
    // One queue per channel
    // ------------------------------------------------------------------------

    // At most eight closes are outstanding per channel (two cameras, four
    // frames each), and the queues drain every other cycle, so they never fill.
    wire [WIDTH-1:0] a_head;
    wire [WIDTH-1:0] b_head;
    wire             a_empty;
    wire             b_empty;
    reg              take_b;

    wire pop_a = !a_empty && (b_empty || !take_b);
    wire pop_b = !b_empty && !pop_a;

    /* verilator lint_off PINCONNECTEMPTY */
    event_buffer #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_queue_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (a_valid),
        .push_data (a_data),
        .pop       (pop_a),
        .pop_data  (a_head),
        .empty     (a_empty),
        .full      ()
    );

    event_buffer #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_queue_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .push      (b_valid),
        .push_data (b_data),
        .pop       (pop_b),
        .pop_data  (b_head),
        .empty     (b_empty),
        .full      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Alternating output
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= {WIDTH{1'b0}};
            take_b    <= 1'b0;
        end else begin
            out_valid <= pop_a | pop_b;
            out_data  <= pop_a ? a_head : b_head;
            if (pop_a)
                take_b <= 1'b1;
            else if (pop_b)
                take_b <= 1'b0;
        end
    end

endmodule
