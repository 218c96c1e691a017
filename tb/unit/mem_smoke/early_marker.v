// ============================================================================
// early_marker.v
// Frame marker decided on busy slots, negative case
// ============================================================================

// Compiled as a second top with tb_mem_smoke. The arbiter then decides a
// frame marker while rows of its camera are still staged, and its marker
// check must stop the run.

module early_marker;

    reg [1:0] settled_early;

    always @(*)
        settled_early = ~tb_mem_smoke.dut.arbiter.fill_active;

    initial force tb_mem_smoke.dut.arbiter.marker_settled = settled_early;

endmodule
