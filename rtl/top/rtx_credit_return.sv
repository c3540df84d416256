// ============================================================================
// rtx_credit_return.sv  Staging credit toggles to partition pulses
// ============================================================================

module rtx_credit_return (
  input  logic       clk_port,
  input  logic       rst_port_n,
  input  logic [3:0] credit_toggle,
  output logic [3:0] il_credit
);

  // A line toggles at most once per clk_sym cycle, so comparing against a
  // copy taken every clk_port cycle never misses a toggle.
  logic [3:0] seen_q;
  logic [3:0] credit_q;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      seen_q   <= 4'd0;
      credit_q <= 4'd0;
    end else begin
      seen_q   <= credit_toggle;
      credit_q <= credit_toggle ^ seen_q;
    end
  end

  assign il_credit = credit_q;

endmodule
