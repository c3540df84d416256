// ============================================================================
// scan_partition_tb.sv  Shift mode bench of the partition netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_partition_tb;

  logic clk = 1'b0;

  always #25 clk = ~clk;

  logic [3:0] scan_in;
  logic [3:0] scan_out;

  rtx_partition u_partition (
    .clk_port       (clk),
    .rst_port_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ptm_valid      (1'b0),
    .ptm_data       (64'd0),
    .ptm_line       (2'd0),
    .ptm_sop        (1'b0),
    .ptm_eop        (1'b0),
    .ptm_empty      (3'd0),
    .ptm_ready      (),
    .rrc_valid      (1'b0),
    .rrc_line       (2'd0),
    .rrc_data       (24'd0),
    .il_valid       (),
    .il_line        (),
    .il_data        (),
    .il_count       (),
    .il_credit      (4'd0),
    .cfg_enable     (4'd0),
    .cfg_n          (32'd0),
    .cfg_r          (20'd0),
    .cfg_q          (16'd0),
    .stat_dtu       (),
    .stat_replay    (),
    .stat_nack_drop (),
    .stat_packet    ()
  );

  scan_shift #(
    .CHAINS (4)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
