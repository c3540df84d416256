// ============================================================================
// rtx_rrc_router.sv  RRC capture and partition router
// ============================================================================

module rtx_rrc_router (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        clk_port,
  input  logic        rst_port_n,
  input  logic        scan_en,
  // east port
  input  logic        rrc_valid,
  input  logic [3:0]  rrc_line,
  input  logic [23:0] rrc_data,
  // partitions, valid of partition p at [p], word common to all four
  output logic [3:0]  part_valid,
  output logic [1:0]  part_line,
  output logic [23:0] part_data
);

  // ==========================================================================
  // East capture, clk_sym
  // ==========================================================================

  // The capture register loads only with rrc_valid and flips the toggle in
  // the same edge, so the word is held for a whole clk_sym cycle and reaches
  // the router one clk_port cycle after capture. The toggle is held in reset,
  // which drops words arriving during rst_n.
  logic        capture_clk;
  logic        hold_toggle_q;
  logic [3:0]  hold_line_q;
  logic [23:0] hold_data_q;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      hold_toggle_q <= 1'b0;
    end else begin
      hold_toggle_q <= hold_toggle_q ^ rrc_valid;
    end
  end

  rtx_clock_gate u_gate_capture (
    .clk         (clk_sym),
    .enable      (rrc_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    hold_line_q <= rrc_line;
    hold_data_q <= rrc_data;
  end

  // ==========================================================================
  // Router, clk_port
  // ==========================================================================

  // The capture register changes at most once per clk_sym cycle, which is
  // two clk_port cycles, so the reader sees every toggle and takes the word
  // in the cycle after it was captured.
  logic seen_toggle_q;
  logic new_word;

  assign new_word = hold_toggle_q ^ seen_toggle_q;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      seen_toggle_q <= 1'b0;
    end else begin
      seen_toggle_q <= hold_toggle_q;
    end
  end

  logic [3:0]  select;
  logic [3:0]  valid_out_q;
  logic        out_clk;
  logic [1:0]  line_out_q;
  logic [23:0] data_out_q;

  for (genvar p = 0; p < 4; p++) begin : g_select
    assign select[p] = new_word & (hold_line_q[3:2] == p[1:0]);
  end

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      valid_out_q <= 4'd0;
    end else begin
      valid_out_q <= select;
    end
  end

  rtx_clock_gate u_gate_out (
    .clk         (clk_port),
    .enable      (new_word),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    line_out_q <= hold_line_q[1:0];
    data_out_q <= hold_data_q;
  end

  assign part_valid = valid_out_q;
  assign part_line  = line_out_q;
  assign part_data  = data_out_q;

endmodule
