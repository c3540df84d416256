// ============================================================================
// rtx_store_ram.sv  Retransmit store macro, 2048x64
// ============================================================================

module rtx_store_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [63:0] data_in,
  input  logic [63:0] mask,
  output logic [63:0] data_out
);

  logic memory_enable;

  // shift patterns must not disturb the array
  assign memory_enable = enable & ~scan_en;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
