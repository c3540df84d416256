// ============================================================================
// rtx_slot_table.sv  Retransmit slot states, sequence IDs and ages
// ============================================================================

module rtx_slot_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      line_enable,
  // framer
  input  logic            open_valid,
  input  logic [1:0]      open_line,
  input  logic [1:0]      open_slot,
  input  logic [7:0]      open_sid,
  input  logic [3:0][7:0] next_sid,
  input  logic            close_valid,
  input  logic [1:0]      close_line,
  input  logic [1:0]      close_slot,
  // sender
  input  logic [3:0]      start,
  input  logic [3:0][1:0] start_slot,
  input  logic [3:0]      finish,
  input  logic [3:0][1:0] finish_slot,
  // RRC decoder
  input  logic            rrc_apply,
  input  logic [1:0]      rrc_line,
  input  logic [3:0]      rrc_queue,
  input  logic [3:0]      rrc_free,
  // status, slot s of line l at index 4l+s
  output logic [15:0]      slot_held,
  output logic [15:0][7:0] slot_sid,
  output logic [3:0]       has_ready,
  output logic [3:0]       has_queued,
  output logic [3:0]       open_available,
  output logic [3:0][1:0]  open_choice,
  output logic [3:0]       start_available,
  output logic [3:0][1:0]  start_choice,
  output logic [3:0]       start_replay
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] READY   = 3'd2;
  localparam logic [2:0] SENDING = 3'd3;
  localparam logic [2:0] SENT    = 3'd4;
  localparam logic [2:0] QUEUED  = 3'd5;

  localparam logic [1:0] HISTORY = 2'd2;

  logic [15:0][2:0] state;
  logic [15:0][2:0] state_next;

  // older[l][pair] is set when the first slot of the pair was opened first;
  // pairs in order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  logic [5:0]       older [4];

  function automatic logic [2:0] pair_index(input int first, input int second);
    if (first == 0) return 3'(second - 1);
    if (first == 1) return 3'(second + 1);
    return 3'd5;
  endfunction

  function automatic logic is_older(input logic [5:0] matrix, input int first, input int second);
    if (first < second) return matrix[pair_index(first, second)];
    return !matrix[pair_index(second, first)];
  endfunction

  // oldest member of a set of slots, one-hot
  function automatic logic [3:0] oldest(input logic [3:0] member, input logic [5:0] matrix);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i] = member[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) result[i] = result[i] && (!member[j] || is_older(matrix, i, j));
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] result;
    result = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) result = 2'(i);
    end
    return result;
  endfunction

  // ==========================================================================
  // Selection per line
  // ==========================================================================

  logic [3:0]       is_free [4];
  logic [3:0]       is_sent [4];
  logic [3:0]       is_queued [4];
  logic [3:0]       is_ready [4];
  logic [3:0]       expired [4];
  logic [3:0]       aged [4];
  logic [3:0]       vacant [4];
  logic [3:0]       first_vacant [4];
  logic [3:0]       oldest_aged [4];
  logic [3:0]       oldest_queued [4];
  logic [15:0][1:0] age;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        is_free[l][s]    = (state[4*l+s] == FREE);
        is_sent[l][s]    = (state[4*l+s] == SENT);
        is_queued[l][s]  = (state[4*l+s] == QUEUED);
        is_ready[l][s]   = (state[4*l+s] == READY);
        expired[l][s]    = is_sent[l][s] && (slot_sid[4*l+s] == next_sid[l]);
        aged[l][s]       = is_sent[l][s] && (age[4*l+s] == HISTORY);
        slot_held[4*l+s] = is_sent[l][s] && !expired[l][s];
      end

      // A SENT slot that holds the SID about to be assigned again is 255 DTUs
      // old, so it is reported to the RRC decoder as not held and offered to
      // the framer like a FREE slot.
      vacant[l]        = is_free[l] | expired[l];
      first_vacant[l]  = vacant[l] & ~(vacant[l] - 4'd1);
      oldest_aged[l]   = oldest(aged[l], older[l]);
      oldest_queued[l] = oldest(is_queued[l], older[l]);

      // A SENT slot is reused only once its age has reached HISTORY, else the
      // framer stalls. A NACK that arrives within HISTORY transmissions of the
      // end of its DTU therefore always finds the DTU held.
      has_ready[l]       = |is_ready[l];
      has_queued[l]      = |is_queued[l];
      open_available[l]  = |vacant[l] || |aged[l];
      open_choice[l]     = (|vacant[l]) ? encode(first_vacant[l]) : encode(oldest_aged[l]);
      start_available[l] = has_queued[l] || has_ready[l];
      start_choice[l]    = has_queued[l] ? encode(oldest_queued[l]) : encode(is_ready[l]);
      start_replay[l]    = has_queued[l];
    end
  end

  // ==========================================================================
  // State transitions
  // ==========================================================================

  // An expired slot that the framer does not take is freed as the SID is
  // assigned, so an RRC report can never match two slots.
  logic [15:0] stale;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stale[i] = open_valid && (open_line == 2'(i / 4)) && (open_slot != 2'(i % 4)) &&
                 expired[i / 4][i % 4];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      state_next[i] = state[i];
      if (open_valid && open_line == 2'(i / 4) && open_slot == 2'(i % 4)) begin
        state_next[i] = FILLING;
      end
      if (stale[i]) begin
        state_next[i] = FREE;
      end
      if (close_valid && close_line == 2'(i / 4) && close_slot == 2'(i % 4)) begin
        state_next[i] = READY;
      end
      if (start[i / 4] && start_slot[i / 4] == 2'(i % 4)) begin
        state_next[i] = SENDING;
      end
      if (finish[i / 4] && finish_slot[i / 4] == 2'(i % 4)) begin
        state_next[i] = SENT;
      end
      if (rrc_apply && rrc_line == 2'(i / 4) && rrc_queue[i % 4]) begin
        state_next[i] = QUEUED;
      end
      if (rrc_apply && rrc_line == 2'(i / 4) && rrc_free[i % 4]) begin
        state_next[i] = FREE;
      end
      if (!line_enable[i / 4]) begin
        state_next[i] = FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Sequence IDs
  // ==========================================================================

  logic [15:0] sid_load;
  logic [15:0] sid_clk;

  for (genvar i = 0; i < 16; i++) begin : g_sid
    assign sid_load[i] = open_valid && (open_line == 2'(i / 4)) && (open_slot == 2'(i % 4));

    rtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (sid_load[i]),
      .test_enable (scan_en),
      .gated_clk   (sid_clk[i])
    );

    logic [7:0] value;

    always_ff @(posedge sid_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= open_sid;
      end
    end

    assign slot_sid[i] = value;
  end

  // ==========================================================================
  // Transmission ages
  // ==========================================================================

  // Every DTU that ends on a line, new or replayed, ages the line's other
  // slots by one, saturating at HISTORY, and clears the age of its own slot.
  logic [3:0] age_clk;

  for (genvar l = 0; l < 4; l++) begin : g_age
    rtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (finish[l]),
      .test_enable (scan_en),
      .gated_clk   (age_clk[l])
    );

    logic [3:0][1:0] value;

    always_ff @(posedge age_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (finish_slot[l] == 2'(s)) begin
            value[s] <= 2'd0;
          end else if (value[s] != HISTORY) begin
            value[s] <= value[s] + 2'd1;
          end
        end
      end
    end

    assign age[4*l +: 4] = value;
  end

  // ==========================================================================
  // Opening order
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        older[l] <= 6'd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (open_valid && open_line == 2'(l)) begin
          for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
              if (b > a && open_slot == 2'(a)) older[l][pair_index(a, b)] <= 1'b0;
              if (b > a && open_slot == 2'(b)) older[l][pair_index(a, b)] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
