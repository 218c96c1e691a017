// ============================================================================
// reset_stage.v
// One branch of a domain reset tree
// ============================================================================

// The domain resets reach tens of thousands of flip-flops, and one net of
// that size is routed across the whole device in the fabric. Each unit takes
// its reset from a stage of its own, bound by the floorplan in the core
// domain. Assertion stays asynchronous and release follows one clock later.
// The keep attribute stops Yosys from merging the stages of a domain.

(* keep_hierarchy *)
module reset_stage (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    (* keep *) reg released;

    // asserted at power-up, as after GSR
    initial released = 1'b0;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            released <= 1'b0;
        else
            released <= 1'b1;
    end

    assign rst_out_n = released;

endmodule
