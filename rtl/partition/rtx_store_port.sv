// ============================================================================
// rtx_store_port.sv  Retransmit store arbitration and command registers
// ============================================================================

module rtx_store_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // sender reads
  input  logic [3:0]       read_request,
  input  logic [3:0]       read_macro,
  input  logic [3:0][10:0] read_address,
  output logic [3:0]       read_grant,
  // framer writes
  input  logic             write_valid,
  input  logic             write_macro,
  input  logic [10:0]      write_address,
  input  logic [63:0]      write_data,
  input  logic [7:0]       write_lanes,
  output logic             write_grant,
  // macro pins, registered
  output logic [1:0]       ram_enable,
  output logic [1:0]       ram_write,
  output logic [1:0][10:0] ram_address,
  output logic [1:0][63:0] ram_data,
  output logic [1:0][63:0] ram_mask,
  // read data owner, aligned with the macro output
  output logic [1:0]       return_valid,
  output logic [1:0][1:0]  return_line
);

  // ==========================================================================
  // Arbitration, reads ahead of writes
  // ==========================================================================

  logic [1:0][3:0]  macro_request;
  logic [1:0][3:0]  macro_grant;
  logic [1:0][1:0]  macro_line;
  logic [1:0]       macro_read;
  logic [1:0]       macro_write;

  for (genvar m = 0; m < 2; m++) begin : g_arbiter
    assign macro_request[m] = read_request & ((m == 0) ? ~read_macro : read_macro);

    rtx_round_robin u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (macro_request[m]),
      .advance     (1'b1),
      .grant       (macro_grant[m]),
      .grant_index (macro_line[m])
    );

    assign macro_read[m]  = |macro_grant[m];

    assign macro_write[m] = write_valid && (write_macro == 1'(m)) && !macro_read[m];
  end

  assign read_grant  = macro_grant[0] | macro_grant[1];
  assign write_grant = |macro_write;

  // ==========================================================================
  // Command registers
  // ==========================================================================

  logic [1:0][7:0] lanes;
  logic [1:0]      data_clk;
  logic [1:0]      pending_valid;
  logic [1:0][1:0] pending_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable   <= 2'd0;
      ram_write    <= 2'd0;
      ram_address  <= '0;
      return_valid <= 2'd0;
      return_line  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        ram_enable[m]  <= macro_read[m] || macro_write[m];
        ram_write[m]   <= macro_write[m];
        ram_address[m] <= macro_read[m] ? read_address[macro_line[m]] : write_address;
      end
      return_valid <= pending_valid;
      return_line  <= pending_line;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_data
    rtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_write[m]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[m])
    );

    logic [63:0] data_value;
    logic [7:0]  lanes_value;

    always_ff @(posedge data_clk[m]) begin
      data_value  <= write_data;
      lanes_value <= write_lanes;
    end

    assign ram_data[m] = data_value;
    assign lanes[m]    = lanes_value;

    // lane j is bits 63-8j down to 56-8j
    for (genvar j = 0; j < 8; j++) begin : g_lane
      assign ram_mask[m][63-8*j -: 8] = {8{lanes[m][j]}};
    end
  end

  // ==========================================================================
  // Read owner tracking
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 2'd0;
      pending_line  <= '0;
    end else begin
      pending_valid <= macro_read;
      pending_line  <= macro_line;
    end
  end

endmodule
