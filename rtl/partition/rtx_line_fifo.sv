// ============================================================================
// rtx_line_fifo.sv  Per-line ingress word FIFOs and ready
// ============================================================================

module rtx_line_fifo #(
  parameter int ROUND_TRIP = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  line_enable,
  // write side, from the input register
  input  logic        write_valid,
  input  logic [1:0]  write_line,
  input  logic [63:0] write_data,
  input  logic [2:0]  write_last,
  input  logic        write_sop,
  // read side, framer
  input  logic [1:0]  read_line,
  input  logic        read_pop,
  output logic [3:0]  not_empty,
  output logic [63:0] head_data,
  output logic [2:0]  head_last,
  // status
  output logic [3:0]  ready,
  output logic [3:0]  packet
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  logic [3:0][2:0] write_pointer;
  logic [3:0][2:0] read_pointer;
  logic [3:0][3:0] count;
  logic [3:0][3:0] count_next;
  logic [3:0]      push;
  logic [3:0]      pop;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      push[l]       = write_valid && (write_line == 2'(l)) && line_enable[l] && (count[l] != 4'(DEPTH));
      pop[l]        = read_pop && (read_line == 2'(l)) && (count[l] != 4'd0);
      count_next[l] = count[l] + 4'(push[l]) - 4'(pop[l]);
      not_empty[l]  = (count[l] != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      packet        <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!line_enable[l]) begin
          write_pointer[l] <= 3'd0;
          read_pointer[l]  <= 3'd0;
          count[l]         <= 4'd0;
        end else begin
          write_pointer[l] <= write_pointer[l] + 3'(push[l]);
          read_pointer[l]  <= read_pointer[l] + 3'(pop[l]);
          count[l]         <= count_next[l];
        end
        packet[l] <= push[l] && write_sop;
      end
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [31:0] entry_load;
  logic [31:0] entry_clk;
  logic [31:0][66:0] entry;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    assign entry_load[e] = push[e / DEPTH] && (write_pointer[e / DEPTH] == 3'(e % DEPTH));

    rtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [66:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= {write_last, write_data};
    end

    assign entry[e] = value;
  end

  // head of the line the framer works on
  logic [4:0]  head_index;
  logic [66:0] head;

  assign head_index = {read_line, read_pointer[read_line]};
  assign head       = entry[head_index];
  assign head_last  = head[66:64];
  assign head_data  = head[63:0];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Every ready cycle still inside the round trip may yet deliver a word, so
  // each one is counted against the free entries until it has surely arrived.
  // This cycle's pop is left out to keep the framer off this path.
  logic [ROUND_TRIP-2:0]      ready_history [4];
  logic [3:0][3:0]            promised;
  logic [3:0]                 ready_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      promised[l] = 4'(ready[l]);
      for (int k = 0; k < ROUND_TRIP - 1; k++) begin
        promised[l] = promised[l] + 4'(ready_history[l][k]);
      end
      ready_next[l] = line_enable[l] &&
                      ((5'(count[l]) + 5'(push[l]) + 5'(promised[l])) < 5'(DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        ready_history[l] <= '0;
      end
    end else begin
      ready <= ready_next;
      for (int l = 0; l < 4; l++) begin
        ready_history[l] <= {ready_history[l][ROUND_TRIP-3:0], ready[l]};
      end
    end
  end

endmodule
