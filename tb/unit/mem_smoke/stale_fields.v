// ============================================================================
// stale_fields.v
// Grant fields sampled one cycle late, negative case
// ============================================================================

// Compiled as a second top with tb_mem_smoke. The arbiter then samples the
// access fields from the pick of the cycle before, and its grant field
// check must stop the run.

module stale_fields;

    reg [2:0] older_port = 3'd0;

    always @(posedge tb_mem_smoke.clk_core)
        older_port <= tb_mem_smoke.dut.arbiter.pick_port;

    initial force tb_mem_smoke.dut.arbiter.sample_port = older_port;

endmodule
