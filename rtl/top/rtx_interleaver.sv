// ============================================================================
// rtx_interleaver.sv  Convolutional interleaver, banks and output staging
// ============================================================================

module rtx_interleaver #(
  parameter int LOOKAHEAD     = 6,
  parameter int STAGING_DEPTH = 8
) (
  input  logic         clk_il,
  input  logic         clk_sym,
  input  logic         rst_il_n,
  input  logic         rst_sym_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         sym_edge,
  // ingress heads
  input  logic [3:0]   in_valid,
  input  logic [7:0]   in_line,
  input  logic [31:0]  in_data,
  output logic [3:0]   in_pop,
  // line configuration
  input  logic [15:0]  cfg_enable,
  input  logic [127:0] cfg_i,
  input  logic [127:0] cfg_dinv,
  input  logic [191:0] cfg_l,
  input  logic [191:0] cfg_dstep,
  input  logic [191:0] cfg_dwrap,
  // east lanes
  input  logic [15:0]  lane_req,
  output logic [127:0] lane_data,
  output logic [15:0]  lane_strobe,
  // to the rest of the top
  output logic [15:0]  credit_toggle,
  output logic [15:0]  underflow_pulse
);

  localparam int SEQ_BITS = $clog2(STAGING_DEPTH);

  // test_mode is in the port list for the top's wiring; sym_edge is already
  // forced high in shift mode, so nothing here needs it
  logic unused_test_mode;

  assign unused_test_mode = test_mode;

  // --------------------------------------------------------------------------
  // Line enables
  // --------------------------------------------------------------------------

  logic [15:0] line_enable;

  always_ff @(posedge clk_il or negedge rst_il_n) begin
    if (!rst_il_n) begin
      line_enable <= '0;
    end else begin
      line_enable <= cfg_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Address generators
  // --------------------------------------------------------------------------

  logic [3:0]          head_advance;
  logic [3:0]          head_bypass;
  logic [SEQ_BITS-1:0] head_seq           [4];
  logic [10:0]         head_write_address [4];
  logic [10:0]         head_read_address  [4];

  rtx_addr_gen #(
    .SEQ_BITS (SEQ_BITS)
  ) u_addr_gen (
    .clk            (clk_il),
    .rst_n          (rst_il_n),
    .scan_en        (scan_en),
    .line_enable    (line_enable),
    .cfg_i          (cfg_i),
    .cfg_dinv       (cfg_dinv),
    .cfg_l          (cfg_l),
    .cfg_dstep      (cfg_dstep),
    .cfg_dwrap      (cfg_dwrap),
    .column_line    (in_line),
    .column_advance (head_advance),
    .bypass         (head_bypass),
    .seq            (head_seq),
    .write_address  (head_write_address),
    .read_address   (head_read_address)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic [7:0]          bank_valid;
  logic [7:0]          bank_write;
  logic [8:0]          bank_address [8];
  logic [2:0]          bank_lane    [8];
  logic [7:0]          bank_data    [8];
  logic [15:0]         tag_valid;
  logic [SEQ_BITS-1:0] tag_seq      [16];
  logic [2:0]          tag_bank     [16];
  logic [3:0]          bypass_valid;
  logic [1:0]          bypass_line [4];
  logic [SEQ_BITS-1:0] bypass_seq  [4];
  logic [7:0]          bypass_data [4];

  rtx_scheduler #(
    .LOOKAHEAD (LOOKAHEAD),
    .SEQ_BITS  (SEQ_BITS)
  ) u_scheduler (
    .clk               (clk_il),
    .rst_n             (rst_il_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_line           (in_line),
    .in_data           (in_data),
    .in_pop            (in_pop),
    .line_enable       (line_enable),
    .head_bypass       (head_bypass),
    .head_seq          (head_seq),
    .head_write_address (head_write_address),
    .head_read_address  (head_read_address),
    .head_advance      (head_advance),
    .bank_valid        (bank_valid),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_lane         (bank_lane),
    .bank_data         (bank_data),
    .tag_valid         (tag_valid),
    .tag_seq           (tag_seq),
    .tag_bank          (tag_bank),
    .bypass_valid      (bypass_valid),
    .bypass_line       (bypass_line),
    .bypass_seq        (bypass_seq),
    .bypass_data       (bypass_data)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic        memory_enable   [8];
  logic        memory_write    [8];
  logic [8:0]  memory_address  [8];
  logic [63:0] memory_data_in  [8];
  logic [63:0] memory_mask     [8];
  logic [63:0] memory_data_out [8];
  logic [7:0]  bank_byte       [8];

  rtx_bank_port u_port0 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[0]),
    .request_write   (bank_write[0]),
    .request_address (bank_address[0]),
    .request_lane    (bank_lane[0]),
    .request_data    (bank_data[0]),
    .memory_enable   (memory_enable[0]),
    .memory_write    (memory_write[0]),
    .memory_address  (memory_address[0]),
    .memory_data_in  (memory_data_in[0]),
    .memory_mask     (memory_mask[0]),
    .memory_data_out (memory_data_out[0]),
    .read_byte       (bank_byte[0])
  );

  rtx_bank_ram u_bank0 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[0]),
    .write    (memory_write[0]),
    .address  (memory_address[0]),
    .data_in  (memory_data_in[0]),
    .mask     (memory_mask[0]),
    .data_out (memory_data_out[0])
  );

  rtx_bank_port u_port1 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[1]),
    .request_write   (bank_write[1]),
    .request_address (bank_address[1]),
    .request_lane    (bank_lane[1]),
    .request_data    (bank_data[1]),
    .memory_enable   (memory_enable[1]),
    .memory_write    (memory_write[1]),
    .memory_address  (memory_address[1]),
    .memory_data_in  (memory_data_in[1]),
    .memory_mask     (memory_mask[1]),
    .memory_data_out (memory_data_out[1]),
    .read_byte       (bank_byte[1])
  );

  rtx_bank_ram u_bank1 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[1]),
    .write    (memory_write[1]),
    .address  (memory_address[1]),
    .data_in  (memory_data_in[1]),
    .mask     (memory_mask[1]),
    .data_out (memory_data_out[1])
  );

  rtx_bank_port u_port2 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[2]),
    .request_write   (bank_write[2]),
    .request_address (bank_address[2]),
    .request_lane    (bank_lane[2]),
    .request_data    (bank_data[2]),
    .memory_enable   (memory_enable[2]),
    .memory_write    (memory_write[2]),
    .memory_address  (memory_address[2]),
    .memory_data_in  (memory_data_in[2]),
    .memory_mask     (memory_mask[2]),
    .memory_data_out (memory_data_out[2]),
    .read_byte       (bank_byte[2])
  );

  rtx_bank_ram u_bank2 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[2]),
    .write    (memory_write[2]),
    .address  (memory_address[2]),
    .data_in  (memory_data_in[2]),
    .mask     (memory_mask[2]),
    .data_out (memory_data_out[2])
  );

  rtx_bank_port u_port3 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[3]),
    .request_write   (bank_write[3]),
    .request_address (bank_address[3]),
    .request_lane    (bank_lane[3]),
    .request_data    (bank_data[3]),
    .memory_enable   (memory_enable[3]),
    .memory_write    (memory_write[3]),
    .memory_address  (memory_address[3]),
    .memory_data_in  (memory_data_in[3]),
    .memory_mask     (memory_mask[3]),
    .memory_data_out (memory_data_out[3]),
    .read_byte       (bank_byte[3])
  );

  rtx_bank_ram u_bank3 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[3]),
    .write    (memory_write[3]),
    .address  (memory_address[3]),
    .data_in  (memory_data_in[3]),
    .mask     (memory_mask[3]),
    .data_out (memory_data_out[3])
  );

  rtx_bank_port u_port4 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[4]),
    .request_write   (bank_write[4]),
    .request_address (bank_address[4]),
    .request_lane    (bank_lane[4]),
    .request_data    (bank_data[4]),
    .memory_enable   (memory_enable[4]),
    .memory_write    (memory_write[4]),
    .memory_address  (memory_address[4]),
    .memory_data_in  (memory_data_in[4]),
    .memory_mask     (memory_mask[4]),
    .memory_data_out (memory_data_out[4]),
    .read_byte       (bank_byte[4])
  );

  rtx_bank_ram u_bank4 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[4]),
    .write    (memory_write[4]),
    .address  (memory_address[4]),
    .data_in  (memory_data_in[4]),
    .mask     (memory_mask[4]),
    .data_out (memory_data_out[4])
  );

  rtx_bank_port u_port5 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[5]),
    .request_write   (bank_write[5]),
    .request_address (bank_address[5]),
    .request_lane    (bank_lane[5]),
    .request_data    (bank_data[5]),
    .memory_enable   (memory_enable[5]),
    .memory_write    (memory_write[5]),
    .memory_address  (memory_address[5]),
    .memory_data_in  (memory_data_in[5]),
    .memory_mask     (memory_mask[5]),
    .memory_data_out (memory_data_out[5]),
    .read_byte       (bank_byte[5])
  );

  rtx_bank_ram u_bank5 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[5]),
    .write    (memory_write[5]),
    .address  (memory_address[5]),
    .data_in  (memory_data_in[5]),
    .mask     (memory_mask[5]),
    .data_out (memory_data_out[5])
  );

  rtx_bank_port u_port6 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[6]),
    .request_write   (bank_write[6]),
    .request_address (bank_address[6]),
    .request_lane    (bank_lane[6]),
    .request_data    (bank_data[6]),
    .memory_enable   (memory_enable[6]),
    .memory_write    (memory_write[6]),
    .memory_address  (memory_address[6]),
    .memory_data_in  (memory_data_in[6]),
    .memory_mask     (memory_mask[6]),
    .memory_data_out (memory_data_out[6]),
    .read_byte       (bank_byte[6])
  );

  rtx_bank_ram u_bank6 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[6]),
    .write    (memory_write[6]),
    .address  (memory_address[6]),
    .data_in  (memory_data_in[6]),
    .mask     (memory_mask[6]),
    .data_out (memory_data_out[6])
  );

  rtx_bank_port u_port7 (
    .clk             (clk_il),
    .rst_n           (rst_il_n),
    .scan_en         (scan_en),
    .request_valid   (bank_valid[7]),
    .request_write   (bank_write[7]),
    .request_address (bank_address[7]),
    .request_lane    (bank_lane[7]),
    .request_data    (bank_data[7]),
    .memory_enable   (memory_enable[7]),
    .memory_write    (memory_write[7]),
    .memory_address  (memory_address[7]),
    .memory_data_in  (memory_data_in[7]),
    .memory_mask     (memory_mask[7]),
    .memory_data_out (memory_data_out[7]),
    .read_byte       (bank_byte[7])
  );

  rtx_bank_ram u_bank7 (
    .clk      (clk_il),
    .scan_en  (scan_en),
    .enable   (memory_enable[7]),
    .write    (memory_write[7]),
    .address  (memory_address[7]),
    .data_in  (memory_data_in[7]),
    .mask     (memory_mask[7]),
    .data_out (memory_data_out[7])
  );

  // --------------------------------------------------------------------------
  // Output staging
  // --------------------------------------------------------------------------

  rtx_staging #(
    .LINES    (16),
    .DEPTH    (STAGING_DEPTH),
    .SEQ_BITS (SEQ_BITS),
    .BANKS    (8)
  ) u_staging (
    .clk_il          (clk_il),
    .clk_sym         (clk_sym),
    .rst_il_n        (rst_il_n),
    .rst_sym_n       (rst_sym_n),
    .scan_en         (scan_en),
    .sym_edge        (sym_edge),
    .line_enable     (line_enable),
    .tag_valid       (tag_valid),
    .tag_seq         (tag_seq),
    .tag_bank        (tag_bank),
    .bypass_valid    (bypass_valid),
    .bypass_line     (bypass_line),
    .bypass_seq      (bypass_seq),
    .bypass_data     (bypass_data),
    .bank_byte       (bank_byte),
    .lane_req        (lane_req),
    .lane_data       (lane_data),
    .lane_strobe     (lane_strobe),
    .credit_toggle   (credit_toggle),
    .underflow_pulse (underflow_pulse)
  );

endmodule
