// ============================================================================
// sim_fourstate_staging_reset.sv  clk_il reset held off
// ============================================================================

// rst_il_n is held high at the staging's port. Icarus joins the port with the
// net that resets the whole clk_il family, so those registers keep their
// power-up X and the control outputs must be reported unknown.
module sim_fourstate_staging_reset;

  initial force rtx_fourstate_tb.dut.u_interleaver.u_staging.rst_il_n = 1'b1;

endmodule
