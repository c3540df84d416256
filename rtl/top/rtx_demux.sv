// ============================================================================
// rtx_demux.sv  West port register and partition demultiplexer
// ============================================================================

module rtx_demux (
  input  logic         clk_port,
  input  logic         rst_port_n,
  input  logic         scan_en,
  // west port
  input  logic         ptm_valid,
  input  logic [63:0]  ptm_data,
  input  logic [3:0]   ptm_line,
  input  logic         ptm_sop,
  input  logic         ptm_eop,
  input  logic [2:0]   ptm_empty,
  output logic [15:0]  ptm_ready,
  // partitions, valid of partition p at [p], word common to all four
  output logic [3:0]   part_valid,
  output logic [63:0]  part_data,
  output logic [1:0]   part_line,
  output logic         part_sop,
  output logic         part_eop,
  output logic [2:0]   part_empty,
  input  logic [15:0]  part_ready
);

  // ==========================================================================
  // Ready output register
  // ==========================================================================

  logic [15:0] ready_q;
  logic [15:0] ready_seen_q;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      ready_q      <= 16'd0;
      ready_seen_q <= 16'd0;
    end else begin
      ready_q      <= part_ready;
      ready_seen_q <= ready_q;
    end
  end

  assign ptm_ready = ready_q;

  // ==========================================================================
  // West input register
  // ==========================================================================

  logic        valid_q;
  logic [63:0] data_q;
  logic [3:0]  line_q;
  logic        sop_q;
  logic        eop_q;
  logic [2:0]  empty_q;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ptm_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    data_q  <= ptm_data;
    line_q  <= ptm_line;
    sop_q   <= ptm_sop;
    eop_q   <= ptm_eop;
    empty_q <= ptm_empty;
  end

  // A word counts only if its line's ready was high on the port in the same
  // cycle. ready_seen_q is that value, so a word sent against a low ready is
  // dropped here and never reaches a partition.
  logic accepted;

  assign accepted = valid_q & ready_seen_q[line_q];

  // ==========================================================================
  // Partition stage
  // ==========================================================================

  // One word register drives all four partitions, and only the valid bit
  // is steered. The stage is a plain flop-to-flop path across the row.
  logic [3:0]  select;
  logic [3:0]  valid_stage_q;
  logic        stage_clk;
  logic [63:0] data_stage_q;
  logic [1:0]  line_stage_q;
  logic        sop_stage_q;
  logic        eop_stage_q;
  logic [2:0]  empty_stage_q;

  for (genvar p = 0; p < 4; p++) begin : g_select
    assign select[p] = accepted & (line_q[3:2] == p[1:0]);
  end

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      valid_stage_q <= 4'd0;
    end else begin
      valid_stage_q <= select;
    end
  end

  rtx_clock_gate u_gate_stage (
    .clk         (clk_port),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data_stage_q  <= data_q;
    line_stage_q  <= line_q[1:0];
    sop_stage_q   <= sop_q;
    eop_stage_q   <= eop_q;
    empty_stage_q <= empty_q;
  end

  assign part_valid = valid_stage_q;
  assign part_data  = data_stage_q;
  assign part_line  = line_stage_q;
  assign part_sop   = sop_stage_q;
  assign part_eop   = eop_stage_q;
  assign part_empty = empty_stage_q;

endmodule
