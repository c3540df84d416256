// ============================================================================
// scan_shift.sv  Scan chain shift driver and length checker
// ============================================================================

module scan_shift #(
  parameter int CHAINS     = 17,
  parameter int MAX_CYCLES = 4096,
  parameter int MARGIN     = 96
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Expected lengths
  // ==========================================================================

  logic [31:0] expected [CHAINS];
  string       lengths_file;
  int          cycles;

  // ==========================================================================
  // Patterns and captured outputs
  // ==========================================================================

  logic        sent     [CHAINS][MAX_CYCLES];
  logic        received [CHAINS][MAX_CYCLES];
  logic [31:0] state    [CHAINS];

  // xorshift32, seeded differently for every chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // smallest delay at which the output repeats the input to the end
  function automatic int measure(input int chain);
    for (int delay = 0; delay <= cycles - MARGIN / 2; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (received[chain][t] !== sent[chain][t - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift and check
  // ==========================================================================

  initial begin
    int longest;
    int failed;
    int measured;

    scan_in = '0;
    foreach (expected[chain]) begin
      expected[chain] = '1;
    end
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths file given");
      $finish;
    end
    $readmemh(lengths_file, expected);

    longest = 0;
    foreach (expected[chain]) begin
      if (expected[chain] == '1 || expected[chain] == 0) begin
        $display("SCAN FAIL: no expected length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if (int'(expected[chain]) > longest) begin
        longest = int'(expected[chain]);
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the record of %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // Outputs are sampled and inputs changed at the falling edge, so the bit
    // driven in cycle t leaves a chain of n flops in cycle t + n.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][t] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measure(chain);
      if (measured == int'(expected[chain])) begin
        $display("chain %2d  expected %5d  measured %5d  pass", chain, expected[chain], measured);
      end else begin
        failed++;
        if (measured < 0) begin
          $display("chain %2d  expected %5d  measured  none  FAIL", chain, expected[chain]);
        end else begin
          $display("chain %2d  expected %5d  measured %5d  FAIL", chain, expected[chain], measured);
        end
      end
    end
    $display("%0d chains, %0d shift cycles, %0d failed", CHAINS, cycles, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
