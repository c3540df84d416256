// ============================================================================
// rtx_partition_checks.sv  Port checks bound to every partition
// ============================================================================

`timescale 1ns/1ps

module rtx_partition_checks (
  input logic        clk_port,
  input logic        rst_port_n,
  input logic [3:0]  ptm_ready,
  input logic        il_valid,
  input logic [1:0]  il_line,
  input logic [15:0] il_data,
  input logic        il_count,
  input logic [3:0]  stat_dtu,
  input logic [3:0]  stat_replay,
  input logic [3:0]  stat_nack_drop,
  input logic [3:0]  stat_packet
);

  // ==========================================================================
  // Outputs during rst_port_n
  // ==========================================================================

  // clk_port stops during the reset, so the outputs are also judged as the
  // reset falls and as it rises, not only at clock edges. A reset that is
  // low from time zero has seen no falling edge and has not acted yet, so
  // nothing is judged before the first fall.
  bit fell;

  function automatic void reset_check(string moment);
    if (ptm_ready != '0 || il_valid || il_line != '0 || il_data != '0 || il_count ||
        stat_dtu != '0 || stat_replay != '0 || stat_nack_drop != '0 || stat_packet != '0)
      $error("output not 0 %s (ptm_ready %h il_valid %b il_line %0d il_data %h il_count %b stat %h %h %h %h)",
             moment, ptm_ready, il_valid, il_line, il_data, il_count,
             stat_dtu, stat_replay, stat_nack_drop, stat_packet);
  endfunction

  always @(negedge rst_port_n) begin
    fell = 1'b1;
    #0.1;
    if (!rst_port_n) reset_check("0.1 ns after rst_port_n fell");
  end

  always @(negedge clk_port) begin
    if (fell && !rst_port_n) reset_check("at a clk_port edge during rst_port_n");
  end

  always @(posedge rst_port_n) begin
    if (fell) reset_check("as rst_port_n rose");
  end

endmodule

bind rtx_partition rtx_partition_checks u_port_checks (
  .clk_port       (clk_port),
  .rst_port_n     (rst_port_n),
  .ptm_ready      (ptm_ready),
  .il_valid       (il_valid),
  .il_line        (il_line),
  .il_data        (il_data),
  .il_count       (il_count),
  .stat_dtu       (stat_dtu),
  .stat_replay    (stat_replay),
  .stat_nack_drop (stat_nack_drop),
  .stat_packet    (stat_packet)
);
