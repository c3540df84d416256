// ============================================================================
// rtx_rs_encoder.sv  Two-byte RS encoder with per-line remainders
// ============================================================================

module rtx_rs_encoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      line_enable,
  input  logic [3:0][3:0] check_pairs,
  // token from the sender
  input  logic            token_valid,
  input  logic [1:0]      token_line,
  input  logic            token_pair,
  input  logic            token_check,
  input  logic [7:0]      token_byte0,
  input  logic [7:0]      token_byte1,
  input  logic            token_first,
  input  logic            token_replay,
  // interleaver port
  output logic            il_valid,
  output logic [1:0]      il_line,
  output logic [15:0]     il_data,
  output logic            il_count,
  output logic [3:0]      stat_dtu,
  output logic [3:0]      stat_replay
);

  // ==========================================================================
  // Generator polynomials
  // ==========================================================================

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'd0;
    power   = a;
    for (int j = 0; j < 8; j++) begin
      if (b[j]) product = product ^ power;
      power = times_alpha(power);
    end
    return product;
  endfunction

  // Coefficients g0..g(R-1) of prod (x + alpha^i), i = 0..R-1, placed in the
  // top R bytes so that the feedback and check bytes always sit at byte 15.
  function automatic logic [15:0][7:0] generator(input int pairs);
    logic [16:0][7:0] poly;
    logic [15:0][7:0] aligned;
    logic [7:0]       root;
    poly    = '0;
    poly[0] = 8'h01;
    root    = 8'h01;
    for (int i = 0; i < 2 * pairs; i++) begin
      for (int j = 16; j >= 1; j--) begin
        poly[j] = poly[j-1] ^ gf_multiply(poly[j], root);
      end
      poly[0] = gf_multiply(poly[0], root);
      root    = times_alpha(root);
    end
    aligned = '0;
    for (int j = 0; j < 2 * pairs; j++) begin
      aligned[16 - 2 * pairs + j] = poly[j];
    end
    return aligned;
  endfunction

  // Two LFSR steps folded into one: the first feedback f0 multiplies
  // g(i-1) + g15 * g(i), so that both products can be formed in parallel.
  function automatic logic [15:0][7:0] folded(input int pairs);
    logic [15:0][7:0] single;
    logic [15:0][7:0] result;
    single = generator(pairs);
    for (int i = 0; i < 16; i++) begin
      result[i] = gf_multiply(single[15], single[i]);
      if (i > 0) result[i] = result[i] ^ single[i-1];
    end
    return result;
  endfunction

  logic [8:0][15:0][7:0] single_table;
  logic [8:0][15:0][7:0] folded_table;

  for (genvar p = 0; p <= 8; p++) begin : g_table
    localparam logic [127:0] SINGLE = generator(p);
    localparam logic [127:0] FOLDED = folded(p);
    assign single_table[p] = SINGLE;
    assign folded_table[p] = FOLDED;
  end

  // ==========================================================================
  // Remainder update
  // ==========================================================================

  // feedback times every coefficient, from the eight shared powers
  function automatic logic [15:0][7:0] scale(input logic [7:0] feedback,
                                             input logic [15:0][7:0] coefficients);
    logic [7:0][7:0]  power;
    logic [15:0][7:0] product;
    logic [7:0]       coefficient;
    logic [7:0]       sum;
    power[0] = feedback;
    for (int j = 1; j < 8; j++) power[j] = times_alpha(power[j-1]);
    for (int i = 0; i < 16; i++) begin
      coefficient = coefficients[i];
      sum         = 8'd0;
      for (int j = 0; j < 8; j++) begin
        if (coefficient[j]) sum = sum ^ power[j];
      end
      product[i] = sum;
    end
    return product;
  endfunction

  logic [3:0][15:0][7:0] remainder;
  logic [15:0][7:0]      current;
  logic [3:0]            pairs;
  logic [3:0]            table_index;
  logic [15:0][7:0]      first_coefficient;
  logic [15:0][7:0]      second_coefficient;
  logic [7:0]            feedback0;
  logic [7:0]            feedback1;
  logic [15:0][7:0]      shifted;
  logic [15:0][7:0]      updated;

  assign current     = remainder[token_line];
  assign pairs       = check_pairs[token_line];
  assign table_index = (pairs > 4'd8) ? 4'd8 : pairs;

  // a single byte is one plain step, a pair the folded double step
  assign first_coefficient  = token_pair ? folded_table[table_index] : single_table[table_index];
  assign second_coefficient = single_table[table_index];
  assign feedback0          = token_byte0 ^ current[15];
  assign feedback1          = token_pair ? (token_byte1 ^ current[14]) : 8'd0;
  assign shifted            = token_pair ? {current[13:0], 16'd0} : {current[14:0], 8'd0};

  always_comb begin
    if (token_check) begin
      updated = {current[13:0], 16'd0};
    end else begin
      updated = shifted ^ scale(feedback0, first_coefficient) ^ scale(feedback1, second_coefficient);
    end
  end

  logic [3:0] remainder_load;
  logic [3:0] remainder_clk;

  for (genvar l = 0; l < 4; l++) begin : g_remainder
    assign remainder_load[l] = (token_valid && token_line == 2'(l)) || !line_enable[l];

    rtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (remainder_load[l]),
      .test_enable (scan_en),
      .gated_clk   (remainder_clk[l])
    );

    logic [15:0][7:0] value;

    always_ff @(posedge remainder_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (!line_enable[l]) begin
        value <= '0;
      end else begin
        value <= updated;
      end
    end

    assign remainder[l] = value;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      il_valid    <= 1'b0;
      il_line     <= 2'd0;
      il_data     <= 16'd0;
      il_count    <= 1'b0;
      stat_dtu    <= 4'd0;
      stat_replay <= 4'd0;
    end else begin
      il_valid <= token_valid;
      il_line  <= token_line;
      il_count <= token_pair;
      if (token_check) begin
        il_data <= {current[15], current[14]};
      end else begin
        il_data <= {token_byte0, token_pair ? token_byte1 : 8'd0};
      end
      for (int l = 0; l < 4; l++) begin
        stat_dtu[l]    <= token_valid && token_first && !token_replay && (token_line == 2'(l));
        stat_replay[l] <= token_valid && token_first && token_replay && (token_line == 2'(l));
      end
    end
  end

endmodule
