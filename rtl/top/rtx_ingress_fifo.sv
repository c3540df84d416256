// ============================================================================
// rtx_ingress_fifo.sv  Partition byte FIFO towards the interleaver
// ============================================================================

module rtx_ingress_fifo #(
  parameter int STAGING_DEPTH = 8
) (
  input  logic        clk_port,
  input  logic        rst_port_n,
  input  logic        clk_il,
  input  logic        rst_il_n,
  input  logic        port_edge,
  input  logic        scan_en,
  // partition interleaver port, clk_port
  input  logic        il_valid,
  input  logic [1:0]  il_line,
  input  logic [15:0] il_data,
  input  logic        il_count,
  // head towards the interleaver, clk_il
  output logic        head_valid,
  output logic [1:0]  head_line,
  output logic [7:0]  head_data,
  input  logic        head_pop
);

  // Every byte in the FIFO holds a credit of one of the four lines, so the
  // FIFO never holds more than four times the staging depth and no full
  // check is needed.
  localparam int DEPTH      = 4 * STAGING_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Input register, clk_port
  // ==========================================================================

  logic        valid_q;
  logic [1:0]  line_q;
  logic [15:0] data_q;
  logic        count_q;

  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= il_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    line_q  <= il_line;
    data_q  <= il_data;
    count_q <= il_count;
  end

  // ==========================================================================
  // Write side, clk_il
  // ==========================================================================

  // The input register holds a transfer for two clk_il cycles. Its first
  // byte is written in the first cycle and the second byte, if any, in the
  // cycle that ends with the next clk_port edge (port_edge), so every entry
  // has a single data source.
  logic                write;
  logic [9:0]          write_entry;
  logic [INDEX_BITS:0] write_pointer_q;

  assign write       = valid_q & (~port_edge | count_q);
  assign write_entry = port_edge ? {line_q, data_q[7:0]} : {line_q, data_q[15:8]};

  always_ff @(posedge clk_il or negedge rst_il_n) begin
    if (!rst_il_n) begin
      write_pointer_q <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // ==========================================================================
  // Entries, clk_il
  // ==========================================================================

  logic [9:0] entry_value [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic [9:0] entry_q;

    rtx_clock_gate u_gate_entry (
      .clk         (clk_il),
      .enable      (write & (write_pointer_q[INDEX_BITS-1:0] == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry_value[e] = entry_q;
  end

  // ==========================================================================
  // Read side, clk_il
  // ==========================================================================

  logic [INDEX_BITS:0] read_pointer_q;
  logic                stored;
  logic                load_head;
  logic                head_clk;
  logic                head_valid_q;
  logic [9:0]          head_q;

  assign stored    = (write_pointer_q != read_pointer_q);
  assign load_head = stored & (~head_valid_q | head_pop);

  always_ff @(posedge clk_il or negedge rst_il_n) begin
    if (!rst_il_n) begin
      read_pointer_q <= '0;
      head_valid_q   <= 1'b0;
    end else begin
      if (load_head) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (load_head) begin
        head_valid_q <= 1'b1;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  rtx_clock_gate u_gate_head (
    .clk         (clk_il),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= entry_value[read_pointer_q[INDEX_BITS-1:0]];
  end

  assign head_valid = head_valid_q;
  assign head_line  = head_q[9:8];
  assign head_data  = head_q[7:0];

endmodule
