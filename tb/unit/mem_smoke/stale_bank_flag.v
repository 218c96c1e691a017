// ============================================================================
// stale_bank_flag.v
// Controller bank ready flag one cycle late, negative case
// ============================================================================

// Compiled as a second top with tb_mem_smoke. The controller then reads the
// ready flag of its current bank as it was one cycle before, and its flag
// check must stop the run.

module stale_bank_flag;

    reg older_ok = 1'b1;

    always @(posedge tb_mem_smoke.clk_core)
        older_ok <= tb_mem_smoke.dut.controller.bank_ok[tb_mem_smoke.dut.controller.cur_bank];

    initial force tb_mem_smoke.dut.controller.cur_bank_ok = older_ok;

endmodule
