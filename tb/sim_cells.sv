// ============================================================================
// sim_cells.sv  Behavioural kit cells for Verilator runs
// ============================================================================

// Used only where the kit's own cell models (UDPs) cannot be read. The sign-off
// command builds its own cell models from Liberty and does not read this file.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_buf_4 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
