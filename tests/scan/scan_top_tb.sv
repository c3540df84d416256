// ============================================================================
// scan_top_tb.sv  Shift mode bench of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_top_tb;

  // clk_il and pclk from one 20 MHz tester clock
  logic clk = 1'b0;

  always #25 clk = ~clk;

  logic [16:0] scan_in;
  logic [16:0] scan_out;

  rtx_top u_top (
    .clk_il     (clk),
    .pclk       (clk),
    .rst_n      (1'b1),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ptm_clk    (),
    .ptm_valid  (1'b0),
    .ptm_data   (64'd0),
    .ptm_line   (4'd0),
    .ptm_sop    (1'b0),
    .ptm_eop    (1'b0),
    .ptm_empty  (3'd0),
    .ptm_ready  (),
    .lane_clk   (),
    .lane_data  (),
    .lane_strobe(),
    .lane_req   (16'd0),
    .rrc_valid  (1'b0),
    .rrc_line   (4'd0),
    .rrc_data   (24'd0),
    .apb_addr   (12'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr ()
  );

  scan_shift #(
    .CHAINS (17)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
