// ============================================================================
// rtx_bank_port.sv  Bank command and read data registers
// ============================================================================

module rtx_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // command from the scheduler
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [2:0]  request_lane,
  input  logic [7:0]  request_data,
  // macro pins
  output logic        memory_enable,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [63:0] memory_data_in,
  output logic [63:0] memory_mask,
  input  logic [63:0] memory_data_out,
  // selected read byte, four cycles after the grant
  output logic [7:0]  read_byte
);

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  // Nothing follows these flops but wires to the macro pins. The hold delay
  // that the macro inputs need is placed between each flop and its eightfold
  // fanout to A_DIN and A_BM.
  logic       command_valid;
  logic       command_write;
  logic [8:0] command_address;
  logic [7:0] command_mask;
  logic [2:0] command_lane;
  logic [7:0] command_data;
  logic       command_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= request_valid;
    end
  end

  rtx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // The lane is kept both decoded, for the mask pins, and binary, for the
  // read side.
  always_ff @(posedge command_clk) begin
    command_write   <= request_write;
    command_address <= request_address;
    command_mask    <= 8'b1 << request_lane;
    command_lane    <= request_lane;
    command_data    <= request_data;
  end

  assign memory_enable  = command_valid;
  assign memory_write   = command_write;
  assign memory_address = command_address;
  assign memory_data_in = {8{command_data}};

  for (genvar lane = 0; lane < 8; lane++) begin : gen_mask
    assign memory_mask[8*lane +: 8] = {8{command_mask[lane]}};
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  logic       read_issued;
  logic [2:0] issued_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= command_valid & ~command_write;
    end
  end

  always_ff @(posedge clk) begin
    issued_lane <= command_lane;
  end

  // The macro leaves about 1.6 ns for the wire to this register and its
  // setup, so it stands at the pin edge and nothing else is on the path.
  logic [63:0] read_word;
  logic [2:0]  read_lane;
  logic        read_clk;

  rtx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= memory_data_out;
    read_lane <= issued_lane;
  end

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  assign read_byte = read_word[8*read_lane +: 8];

endmodule
