// ============================================================================
// scan_cells.v  Clock gate model missing from the Liberty models
// ============================================================================

// The Liberty reader skips integrated clock gates, so sg13g2_slgcp_1 is
// written out here: a latch open while CLK is low, ANDed with CLK.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
