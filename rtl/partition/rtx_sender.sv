// ============================================================================
// rtx_sender.sv  Per-line DTU sequencing, store fetch and credits
// ============================================================================

module rtx_sender #(
  parameter int STAGING_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       line_enable,
  input  logic [3:0][7:0]  codeword_data,
  input  logic [3:0][3:0]  check_pairs,
  input  logic [3:0][3:0]  codewords,
  input  logic [3:0][7:0]  last_word,
  input  logic [3:0]       il_credit,
  // slot table
  input  logic [3:0]       start_available,
  input  logic [3:0][1:0]  start_choice,
  input  logic [3:0]       start_replay,
  output logic [3:0]       start,
  output logic [3:0]       finish,
  output logic [3:0][1:0]  line_slot,
  output logic [3:0]       line_active,
  output logic [3:0]       credit_low,
  // store reads
  output logic [3:0]       read_request,
  output logic [3:0]       read_macro,
  output logic [3:0][10:0] read_address,
  input  logic [3:0]       read_grant,
  input  logic [1:0]       return_valid,
  input  logic [1:0][1:0]  return_line,
  input  logic [63:0]      return_data0,
  input  logic [63:0]      return_data1,
  // encoder
  output logic             token_valid,
  output logic [1:0]       token_line,
  output logic             token_pair,
  output logic             token_check,
  output logic [7:0]       token_byte0,
  output logic [7:0]       token_byte1,
  output logic             token_first,
  output logic             token_replay
);

  localparam int CREDIT_BITS = $clog2(STAGING_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(STAGING_DEPTH);

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic [3:0]                  active;
  logic [3:0][1:0]             slot;
  logic [3:0]                  replay;
  logic [3:0]                  first;
  logic [3:0]                  header_pending;
  logic [3:0][8:0]             next_word;
  logic [3:0][1:0]             inflight;
  logic [3:0][63:0]            word0;
  logic [3:0][63:0]            word1;
  logic [3:0]                  valid0;
  logic [3:0]                  valid1;
  logic [3:0][2:0]             pointer;
  logic [3:0][11:0]            position;
  logic [3:0][10:0]            payload_length;
  logic [3:0][7:0]             symbols_left;
  logic [3:0][3:0]             codewords_left;
  logic [3:0]                  check_phase;
  logic [3:0][3:0]             check_left;
  logic [3:0][CREDIT_BITS-1:0] credit;

  assign line_slot   = slot;
  assign line_active = active;

  // ==========================================================================
  // DTU start and store fetch
  // ==========================================================================

  logic [3:0]      fetch_more;
  logic [3:0]      load;
  logic [3:0][63:0] load_data;
  logic [1:0]      read_slot [4];
  logic [7:0]      read_word [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      start[l]        = line_enable[l] && !active[l] && start_available[l];
      fetch_more[l]   = active[l] && (next_word[l] <= {1'b0, last_word[l]}) &&
                        ((2'(valid0[l]) + 2'(valid1[l]) + inflight[l]) < 2'd2);
      read_request[l] = start[l] || fetch_more[l];
      read_slot[l]    = start[l] ? start_choice[l] : slot[l];
      read_word[l]    = start[l] ? 8'd0 : 8'(next_word[l]);
      read_macro[l]   = read_slot[l][0];
      read_address[l] = {2'(l), read_slot[l][1], read_word[l]};

      load[l]      = active[l] && ((return_valid[0] && return_line[0] == 2'(l)) ||
                                   (return_valid[1] && return_line[1] == 2'(l)));
      load_data[l] = (return_valid[0] && return_line[0] == 2'(l)) ? return_data0 : return_data1;
    end
  end

  // ==========================================================================
  // Token choice
  // ==========================================================================

  logic [3:0]                  need_pair;
  logic [3:0]                  have_bytes;
  logic [3:0]                  have_credit;
  logic [3:0]                  eligible;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      need_pair[l]   = check_phase[l] || (symbols_left[l] >= 8'd2);
      have_bytes[l]  = valid0[l] && (valid1[l] || !need_pair[l] || (pointer[l] != 3'd7));
      have_credit[l] = need_pair[l] ? (credit[l] >= CREDIT_BITS'(2)) : (credit[l] != '0);
      eligible[l]    = active[l] && have_credit[l] && (check_phase[l] || have_bytes[l]);
      credit_low[l]  = (credit[l] < CREDIT_BITS'(2));
    end
  end

  logic [3:0] issue;
  logic [1:0] line;
  logic       issue_valid;

  rtx_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (1'b1),
    .grant       (issue),
    .grant_index (line)
  );

  assign issue_valid = |issue;

  // Bytes of the chosen line. The position counts from -5, so the header has
  // bit 11 set, and bytes past LEN are idle fill.
  logic [63:0] chosen_word0;
  logic [7:0]  chosen_spill;
  logic [2:0]  chosen_pointer;
  logic [2:0]  chosen_next;
  logic [11:0] chosen_position;
  logic [11:0] following_position;
  logic [10:0] chosen_length;
  logic [7:0]  byte0;
  logic [7:0]  byte1;

  assign chosen_word0       = word0[line];
  assign chosen_spill       = 8'(word1[line] >> 56);
  assign chosen_pointer     = pointer[line];
  assign chosen_next        = chosen_pointer + 3'd1;
  assign chosen_position    = position[line];
  assign following_position = chosen_position + 12'd1;
  assign chosen_length      = payload_length[line];

  always_comb begin
    byte0 = chosen_word0[63-8*chosen_pointer -: 8];
    byte1 = (chosen_pointer == 3'd7) ? chosen_spill : chosen_word0[63-8*chosen_next -: 8];
    if (!chosen_position[11] && chosen_position[10:0] >= chosen_length) byte0 = 8'd0;
    if (!following_position[11] && following_position[10:0] >= chosen_length) byte1 = 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid  <= 1'b0;
      token_line   <= 2'd0;
      token_pair   <= 1'b0;
      token_check  <= 1'b0;
      token_byte0  <= 8'd0;
      token_byte1  <= 8'd0;
      token_first  <= 1'b0;
      token_replay <= 1'b0;
    end else begin
      token_valid  <= issue_valid;
      token_line   <= line;
      token_pair   <= issue_valid && need_pair[line];
      token_check  <= check_phase[line];
      token_byte0  <= byte0;
      token_byte1  <= byte1;
      token_first  <= first[line];
      token_replay <= replay[line];
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic [3:0]      pointer_sum [4];
  logic [3:0]      pop;
  logic [3:0]      data_end;
  logic [3:0]      codeword_end;
  logic [3:0]      dtu_end;
  logic [3:0]      kept0;
  logic [3:0]      kept1;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pointer_sum[l]  = 4'(pointer[l]) + (need_pair[l] ? 4'd2 : 4'd1);
      pop[l]          = issue[l] && !check_phase[l] && pointer_sum[l][3];
      data_end[l]     = !check_phase[l] && (symbols_left[l] == (need_pair[l] ? 8'd2 : 8'd1));
      codeword_end[l] = check_phase[l] ? (check_left[l] == 4'd1) :
                                         (data_end[l] && check_pairs[l] == 4'd0);
      dtu_end[l]      = codeword_end[l] && (codewords_left[l] == 4'd1);
      finish[l]       = issue[l] && dtu_end[l];
      // words left after this cycle's pop, before the load
      kept0[l]        = pop[l] ? valid1[l] : valid0[l];
      kept1[l]        = pop[l] ? 1'b0 : valid1[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 4'd0;
      slot           <= '0;
      replay         <= 4'd0;
      first          <= 4'd0;
      header_pending <= 4'd0;
      inflight       <= '0;
      valid0         <= 4'd0;
      valid1         <= 4'd0;
      pointer        <= '0;
      codewords_left <= '0;
      check_phase    <= 4'd0;
      check_left     <= '0;
      credit         <= {4{CREDIT_FULL}};
    end else begin
      for (int l = 0; l < 4; l++) begin
        credit[l] <= credit[l] - (issue[l] ? (need_pair[l] ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : '0)
                               + CREDIT_BITS'(il_credit[l]);

        if (!line_enable[l]) begin
          active[l]      <= 1'b0;
          inflight[l]    <= 2'd0;
          valid0[l]      <= 1'b0;
          valid1[l]      <= 1'b0;
          pointer[l]     <= 3'd0;
          check_phase[l] <= 1'b0;
          credit[l]      <= CREDIT_FULL;
        end else if (start[l]) begin
          active[l]         <= 1'b1;
          slot[l]           <= start_choice[l];
          replay[l]         <= start_replay[l];
          first[l]          <= 1'b1;
          header_pending[l] <= 1'b1;
          inflight[l]       <= 2'(read_grant[l]);
          valid0[l]         <= 1'b0;
          valid1[l]         <= 1'b0;
          pointer[l]        <= 3'd0;
          codewords_left[l] <= codewords[l];
          check_phase[l]    <= 1'b0;
        end else if (active[l]) begin
          inflight[l] <= inflight[l] + 2'(read_grant[l]) - 2'(load[l]);
          if (load[l]) begin
            header_pending[l] <= 1'b0;
          end

          // buffer valid bits after pop and load
          valid0[l] <= kept0[l] || load[l];
          valid1[l] <= kept1[l] || (load[l] && kept0[l]);

          if (issue[l]) begin
            first[l] <= 1'b0;
            if (!check_phase[l]) begin
              pointer[l] <= pointer_sum[l][2:0];
            end
            if (data_end[l] && check_pairs[l] != 4'd0) begin
              check_phase[l] <= 1'b1;
              check_left[l]  <= check_pairs[l];
            end else if (check_phase[l]) begin
              check_left[l] <= check_left[l] - 4'd1;
            end
            if (codeword_end[l]) begin
              check_phase[l]    <= 1'b0;
              codewords_left[l] <= codewords_left[l] - 4'd1;
            end
            if (dtu_end[l]) begin
              active[l]  <= 1'b0;
              valid0[l]  <= 1'b0;
              valid1[l]  <= 1'b0;
              pointer[l] <= 3'd0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Gated line registers
  // ==========================================================================

  logic [3:0] word0_load;
  logic [3:0] word1_load;
  logic [3:0] count_load;
  logic [3:0] fetch_load;
  logic [3:0] length_load;
  logic [3:0] word0_clk;
  logic [3:0] word1_clk;
  logic [3:0] count_clk;
  logic [3:0] fetch_clk;
  logic [3:0] length_clk;

  for (genvar l = 0; l < 4; l++) begin : g_line
    assign word0_load[l]  = (pop[l] && valid1[l]) || (load[l] && !kept0[l]);
    assign word1_load[l]  = load[l] && kept0[l];
    assign count_load[l]  = start[l] || (issue[l] && !check_phase[l]) || (issue[l] && codeword_end[l]);
    assign fetch_load[l]  = start[l] || (active[l] && read_grant[l]);
    assign length_load[l] = load[l] && header_pending[l];

    rtx_clock_gate u_word0_gate (
      .clk         (clk),
      .enable      (word0_load[l]),
      .test_enable (scan_en),
      .gated_clk   (word0_clk[l])
    );

    rtx_clock_gate u_word1_gate (
      .clk         (clk),
      .enable      (word1_load[l]),
      .test_enable (scan_en),
      .gated_clk   (word1_clk[l])
    );

    rtx_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load[l]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[l])
    );

    rtx_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_load[l]),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk[l])
    );

    rtx_clock_gate u_length_gate (
      .clk         (clk),
      .enable      (length_load[l]),
      .test_enable (scan_en),
      .gated_clk   (length_clk[l])
    );

    logic [63:0] word0_value;
    logic [63:0] word1_value;
    logic [11:0] position_value;
    logic [7:0]  symbols_value;
    logic [8:0]  next_word_value;
    logic [10:0] length_value;

    always_ff @(posedge word0_clk[l]) begin
      word0_value <= (load[l] && !kept0[l]) ? load_data[l] : word1_value;
    end

    always_ff @(posedge word1_clk[l]) begin
      word1_value <= load_data[l];
    end

    // byte position and codeword countdown
    always_ff @(posedge count_clk[l]) begin
      if (start[l]) begin
        position_value <= -12'sd5;
        symbols_value  <= codeword_data[l];
      end else begin
        if (!check_phase[l]) begin
          position_value <= position_value + (need_pair[l] ? 12'd2 : 12'd1);
        end
        if (codeword_end[l]) begin
          symbols_value <= codeword_data[l];
        end else if (!check_phase[l]) begin
          symbols_value <= symbols_value - (need_pair[l] ? 8'd2 : 8'd1);
        end
      end
    end

    always_ff @(posedge fetch_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        next_word_value <= 9'd0;
      end else if (start[l]) begin
        next_word_value <= 9'(read_grant[l]);
      end else begin
        next_word_value <= next_word_value + 9'd1;
      end
    end

    // LEN from header bytes 3 and 4 of the slot's first word
    always_ff @(posedge length_clk[l]) begin
      length_value <= load_data[l][34:24];
    end

    assign word0[l]        = word0_value;
    assign word1[l]        = word1_value;
    assign position[l]     = position_value;
    assign symbols_left[l] = symbols_value;
    assign next_word[l]    = next_word_value;
    assign payload_length[l] = length_value;
  end

endmodule
