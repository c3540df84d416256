// ============================================================================
// rtx_round_robin.sv  Four-way round-robin arbiter
// ============================================================================

module rtx_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last_q;
  logic [1:0] candidate;
  logic       found;

  // first requester after the last one served
  always_comb begin
    grant       = 4'd0;
    grant_index = 2'd0;
    found       = 1'b0;
    candidate   = 2'd0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_q + 2'(step);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
        found            = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (advance && found) begin
      last_q <= grant_index;
    end
  end

endmodule
