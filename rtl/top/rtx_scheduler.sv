// ============================================================================
// rtx_scheduler.sv  Lookahead bank scheduler
// ============================================================================

module rtx_scheduler #(
  parameter int LOOKAHEAD = 6,
  parameter int SEQ_BITS  = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // ingress heads
  input  logic [3:0]          in_valid,
  input  logic [7:0]          in_line,
  input  logic [31:0]         in_data,
  output logic [3:0]          in_pop,
  // address generators
  input  logic [15:0]         line_enable,
  input  logic [3:0]          head_bypass,
  input  logic [SEQ_BITS-1:0] head_seq           [4],
  input  logic [10:0]         head_write_address [4],
  input  logic [10:0]         head_read_address  [4],
  output logic [3:0]          head_advance,
  // bank commands, one cycle after the grant
  output logic [7:0]          bank_valid,
  output logic [7:0]          bank_write,
  output logic [8:0]          bank_address [8],
  output logic [2:0]          bank_lane    [8],
  output logic [7:0]          bank_data    [8],
  // bank read tags per line, one cycle after the grant
  output logic [15:0]         tag_valid,
  output logic [SEQ_BITS-1:0] tag_seq      [16],
  output logic [2:0]          tag_bank     [16],
  // bypass bytes per column, one cycle after the grant
  output logic [3:0]          bypass_valid,
  output logic [1:0]          bypass_line [4],
  output logic [SEQ_BITS-1:0] bypass_seq  [4],
  output logic [7:0]          bypass_data [4]
);

  localparam int ROWS    = LOOKAHEAD;
  localparam int COLUMNS = 4;
  localparam int SLOTS   = 2 * COLUMNS;
  localparam int BANKS   = 8;

  // Slot s < COLUMNS is the read or bypass of column s, slot COLUMNS + p is
  // the write of column p. Rows are kept in age order, row 0 oldest, so the
  // slot index order inside a row is the fixed tie-break. A bypass carries an
  // all-zero bank code, so it never matches a bank. The bypasses of each
  // column form a port of their own, served in age order.

  // Folding the upper address bits into the bank keeps strides and start
  // offsets of different lines from lining up on one bank.
  function automatic logic [7:0] bank_select(input logic [10:0] address, input logic [2:0] line);
    logic [2:0] bank;
    bank = address[2:0] + address[5:3] + address[8:6] + {1'b0, address[10:9]} + line;
    return 8'b1 << bank;
  endfunction

  function automatic logic [ROWS-1:0] rows_below(input int row);
    return ROWS'((1 << row) - 1);
  endfunction

  function automatic logic [SLOTS-1:0] slots_below(input int slot);
    return SLOTS'((1 << slot) - 1);
  endfunction

  // one-hot to binary, bit 0 does not contribute
  function automatic logic [1:0] encode4(input logic [3:1] one_hot);
    return {one_hot[2] | one_hot[3], one_hot[1] | one_hot[3]};
  endfunction

  function automatic logic [2:0] encode8(input logic [7:1] one_hot);
    return {|one_hot[7:4], one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7],
            one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7]};
  endfunction

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [3:0]          row_line    [ROWS][COLUMNS];
  logic [7:0]          row_data    [ROWS][COLUMNS];
  logic [SEQ_BITS-1:0] row_seq     [ROWS][COLUMNS];
  logic [COLUMNS-1:0]  row_bypass  [ROWS];
  logic [7:0]          row_offset  [ROWS][SLOTS];
  logic [7:0]          row_bank    [ROWS][SLOTS];
  logic [SLOTS-1:0]    row_pending [ROWS];
  logic [ROWS-1:0]     row_valid;
  logic [SLOTS-1:0]    granted_q   [ROWS];

  // --------------------------------------------------------------------------
  // Intake register
  // --------------------------------------------------------------------------

  // The ingress heads are popped into this register, which enters the window
  // as one row when a row is free. The bank hash and the one-hot codes are
  // made on the way in, so the grant cycle finds them ready.
  logic                stage_enter;
  logic                stage_load;
  logic [COLUMNS-1:0]  stage_valid;
  logic [1:0]          stage_line          [COLUMNS];
  logic [7:0]          stage_data          [COLUMNS];
  logic [SEQ_BITS-1:0] stage_seq           [COLUMNS];
  logic [COLUMNS-1:0]  stage_bypass;
  logic [10:0]         stage_write_address [COLUMNS];
  logic [10:0]         stage_read_address  [COLUMNS];
  logic                stage_clk;

  assign stage_load   = (|in_valid) & (~(|stage_valid) | stage_enter);
  assign in_pop       = stage_load ? in_valid : '0;
  assign head_advance = stage_load ? in_valid : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (stage_load) begin
      stage_valid <= in_valid;
    end else if (stage_enter) begin
      stage_valid <= '0;
    end
  end

  rtx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int p = 0; p < COLUMNS; p++) begin
      stage_line[p]          <= in_line[2*p +: 2];
      stage_data[p]          <= in_data[8*p +: 8];
      stage_seq[p]           <= head_seq[p];
      stage_bypass[p]        <= head_bypass[p];
      stage_write_address[p] <= head_write_address[p];
      stage_read_address[p]  <= head_read_address[p];
    end
  end

  // row contents as they enter the window; a disabled line's byte is dropped
  logic [3:0]          intake_line    [COLUMNS];
  logic [7:0]          intake_data    [COLUMNS];
  logic [SEQ_BITS-1:0] intake_seq     [COLUMNS];
  logic [COLUMNS-1:0]  intake_bypass;
  logic [7:0]          intake_offset  [SLOTS];
  logic [7:0]          intake_bank    [SLOTS];
  logic [SLOTS-1:0]    intake_pending;

  always_comb begin
    for (int p = 0; p < COLUMNS; p++) begin
      logic [2:0] hash_line;
      logic       live;
      hash_line                 = {1'(p % 2), stage_line[p]};
      live                      = stage_valid[p] & line_enable[{2'(p), stage_line[p]}];
      intake_line[p]            = 4'b0001 << stage_line[p];
      intake_data[p]            = stage_data[p];
      intake_seq[p]             = stage_seq[p];
      intake_bypass[p]          = stage_bypass[p];
      intake_offset[p]          = stage_read_address[p][10:3];
      intake_offset[COLUMNS+p]  = stage_write_address[p][10:3];
      intake_bank[p]            = stage_bypass[p] ? 8'd0 : bank_select(stage_read_address[p], hash_line);
      intake_bank[COLUMNS+p]    = bank_select(stage_write_address[p], hash_line);
      intake_pending[p]         = live;
      intake_pending[COLUMNS+p] = live & ~stage_bypass[p];
    end
  end

  // --------------------------------------------------------------------------
  // Bank candidates
  // --------------------------------------------------------------------------

  // Each bank's candidate is its oldest pending request, found by a
  // two-level prefix OR (rows, then slots) on the registered pending bits.
  logic [SLOTS-1:0]   request        [BANKS][ROWS];
  logic [ROWS-1:0]    row_request    [BANKS];
  logic [SLOTS-1:0]   candidate      [ROWS];
  logic [COLUMNS-1:0] bypass_pending [ROWS];
  logic [COLUMNS-1:0] bypass_first   [ROWS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int s = 0; s < SLOTS; s++) begin
          request[b][r][s] = row_pending[r][s] & row_bank[r][s][b];
        end
        row_request[b][r] = |request[b][r];
      end
    end

    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [BANKS-1:0] first;
        for (int b = 0; b < BANKS; b++) begin
          first[b] = request[b][r][s] & ~(|(row_request[b] & rows_below(r)))
                                      & ~(|(request[b][r] & slots_below(s)));
        end
        candidate[r][s] = |first;
      end
    end

    // oldest bypass of each column
    for (int r = 0; r < ROWS; r++) begin
      bypass_pending[r] = row_pending[r][COLUMNS-1:0] & row_bypass[r];
    end
    for (int p = 0; p < COLUMNS; p++) begin
      logic [ROWS-1:0] column_bypass;
      for (int r = 0; r < ROWS; r++) begin
        column_bypass[r] = bypass_pending[r][p];
      end
      for (int r = 0; r < ROWS; r++) begin
        bypass_first[r][p] = column_bypass[r] & ~(|(column_bypass & rows_below(r)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line check
  // --------------------------------------------------------------------------

  // Line n always sits in column n[3:2], so two read or bypass candidates of
  // one line can only meet within a column. Only the oldest of them is
  // granted. The banks of the others stay idle rather than serve a younger
  // request, which keeps every bank in age order.
  logic [COLUMNS-1:0] read_candidate [ROWS];
  logic [ROWS-1:0]    line_candidate [COLUMNS][4];
  logic [COLUMNS-1:0] line_oldest    [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      read_candidate[r] = candidate[r][COLUMNS-1:0] | bypass_first[r];
    end
    for (int p = 0; p < COLUMNS; p++) begin
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < ROWS; r++) begin
          line_candidate[p][k][r] = read_candidate[r][p] & row_line[r][p][k];
        end
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int p = 0; p < COLUMNS; p++) begin
        logic [3:0] older;
        for (int k = 0; k < 4; k++) begin
          older[k] = |(line_candidate[p][k] & rows_below(r));
        end
        line_oldest[r][p] = ~(|(row_line[r][p] & older));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] granted   [ROWS+1];
  logic [SLOTS-1:0] remaining [ROWS+1];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      granted[r][COLUMNS-1:0]     = read_candidate[r] & line_oldest[r];
      granted[r][SLOTS-1:COLUMNS] = candidate[r][SLOTS-1:COLUMNS];
    end
    granted[ROWS] = '0;

    // a disabled line's requests leave the window
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic live;
        live            = |(row_line[r][s % COLUMNS] & line_enable[4*(s % COLUMNS) +: 4]);
        remaining[r][s] = row_pending[r][s] & ~granted[r][s] & live;
      end
    end
    remaining[ROWS] = '0;
  end

  // --------------------------------------------------------------------------
  // Retire and accept
  // --------------------------------------------------------------------------

  // Row 0 retires in the cycle after its last grant, so that the crossbar
  // still finds its contents in place. Retirement looks at the registered
  // pending bits only, so the shift and the row clock enables are known early
  // in the cycle.
  logic            retire;
  logic [ROWS-1:0] kept;
  logic [ROWS-1:0] target;
  logic            accept;
  logic [ROWS-1:0] row_load;

  always_comb begin
    retire = row_valid[0] & ~(|row_pending[0]);
    for (int r = 0; r < ROWS; r++) begin
      if (r + 1 < ROWS) begin
        kept[r] = retire ? row_valid[r+1] : row_valid[r];
      end else begin
        kept[r] = retire ? 1'b0 : row_valid[r];
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (r == 0) begin
        target[r] = ~kept[0];
      end else begin
        target[r] = ~kept[r] & kept[r-1];
      end
    end
    accept = (|stage_valid) & ~kept[ROWS-1];
    for (int r = 0; r < ROWS; r++) begin
      row_load[r] = (retire & kept[r]) | (accept & target[r]);
    end
  end

  assign stage_enter = accept;

  // --------------------------------------------------------------------------
  // Row registers
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : gen_row

    logic row_clk;

    rtx_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [3:0]          line_q   [COLUMNS];
    logic [7:0]          data_q   [COLUMNS];
    logic [SEQ_BITS-1:0] seq_q    [COLUMNS];
    logic [COLUMNS-1:0]  bypass_q;
    logic [7:0]          offset_q [SLOTS];
    logic [7:0]          bank_q   [SLOTS];

    if (r + 1 < ROWS) begin : gen_shift
      always_ff @(posedge row_clk) begin
        if (target[r]) begin
          line_q   <= intake_line;
          data_q   <= intake_data;
          seq_q    <= intake_seq;
          bypass_q <= intake_bypass;
          offset_q <= intake_offset;
          bank_q   <= intake_bank;
        end else begin
          line_q   <= row_line[r+1];
          data_q   <= row_data[r+1];
          seq_q    <= row_seq[r+1];
          bypass_q <= row_bypass[r+1];
          offset_q <= row_offset[r+1];
          bank_q   <= row_bank[r+1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge row_clk) begin
        line_q   <= intake_line;
        data_q   <= intake_data;
        seq_q    <= intake_seq;
        bypass_q <= intake_bypass;
        offset_q <= intake_offset;
        bank_q   <= intake_bank;
      end
    end

    assign row_line[r]   = line_q;
    assign row_data[r]   = data_q;
    assign row_seq[r]    = seq_q;
    assign row_bypass[r] = bypass_q;
    assign row_offset[r] = offset_q;
    assign row_bank[r]   = bank_q;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= '0;
      for (int r = 0; r < ROWS; r++) begin
        row_pending[r] <= '0;
        granted_q[r]   <= '0;
      end
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid[r] <= kept[r] | (accept & target[r]);
        if (accept & target[r]) begin
          row_pending[r] <= intake_pending;
        end else if (retire) begin
          row_pending[r] <= remaining[r+1];
        end else begin
          row_pending[r] <= remaining[r];
        end
        // the grant is kept in the coordinates of the shifted window
        granted_q[r] <= retire ? granted[r+1] : granted[r];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank command crossbar
  // --------------------------------------------------------------------------

  // Every field is an AND-OR over the window slots, written as one reduction
  // per bit so that it maps to a balanced tree.
  localparam int ENTRIES = ROWS * SLOTS;

  for (genvar b = 0; b < BANKS; b++) begin : gen_command

    logic [ENTRIES-1:0] select;
    logic [ENTRIES-1:0] write_select;
    logic [ENTRIES-1:0] column_terms [2];
    logic [ENTRIES-1:0] line_terms   [2];
    logic [ENTRIES-1:0] offset_terms [8];
    logic [ENTRIES-1:0] data_terms   [8];

    for (genvar r = 0; r < ROWS; r++) begin : gen_row
      for (genvar s = 0; s < SLOTS; s++) begin : gen_slot

        localparam int         E      = r * SLOTS + s;
        localparam logic [1:0] COLUMN = 2'(s % COLUMNS);

        logic [1:0] line;

        assign line            = encode4(row_line[r][s % COLUMNS][3:1]);
        assign select[E]       = granted_q[r][s] & row_bank[r][s][b];
        assign write_select[E] = (s >= COLUMNS) & select[E];

        for (genvar i = 0; i < 2; i++) begin : gen_two
          assign column_terms[i][E] = select[E] & COLUMN[i];
          assign line_terms[i][E]   = select[E] & line[i];
        end

        for (genvar i = 0; i < 8; i++) begin : gen_eight
          assign offset_terms[i][E] = select[E] & row_offset[r][s][i];
          assign data_terms[i][E]   = write_select[E] & row_data[r][s % COLUMNS][i];
        end

      end
    end

    assign bank_valid[b] = |select;
    assign bank_write[b] = |write_select;

    for (genvar i = 0; i < 2; i++) begin : gen_line_bits
      assign bank_address[b][7+i] = |column_terms[i];
      assign bank_address[b][5+i] = |line_terms[i];
    end

    for (genvar i = 0; i < 5; i++) begin : gen_word_bits
      assign bank_address[b][i] = |offset_terms[3+i];
    end

    for (genvar i = 0; i < 3; i++) begin : gen_lane_bits
      assign bank_lane[b][i] = |offset_terms[i];
    end

    for (genvar i = 0; i < 8; i++) begin : gen_data_bits
      assign bank_data[b][i] = |data_terms[i];
    end

  end

  // --------------------------------------------------------------------------
  // Staging tags
  // --------------------------------------------------------------------------

  // At most one read or bypass per line is granted in a cycle, so each line's
  // read tag is a select over the rows of its column. At most one bypass per
  // column is granted in a cycle, so each column's bypass byte leaves through
  // one select over the rows.
  for (genvar n = 0; n < 16; n++) begin : gen_tag

    localparam int COLUMN = n / 4;
    localparam int LOCAL  = n % 4;

    logic [ROWS-1:0] select;
    logic [ROWS-1:0] seq_terms  [SEQ_BITS];
    logic [ROWS-1:0] bank_terms [3];

    for (genvar r = 0; r < ROWS; r++) begin : gen_row

      logic [2:0] bank;

      assign bank      = encode8(row_bank[r][COLUMN][7:1]);
      assign select[r] = granted_q[r][COLUMN] & row_line[r][COLUMN][LOCAL] & ~row_bypass[r][COLUMN];

      for (genvar i = 0; i < SEQ_BITS; i++) begin : gen_seq_bits
        assign seq_terms[i][r] = select[r] & row_seq[r][COLUMN][i];
      end

      for (genvar i = 0; i < 3; i++) begin : gen_bank_bits
        assign bank_terms[i][r] = select[r] & bank[i];
      end

    end

    assign tag_valid[n] = |select;

    for (genvar i = 0; i < SEQ_BITS; i++) begin : gen_seq
      assign tag_seq[n][i] = |seq_terms[i];
    end

    for (genvar i = 0; i < 3; i++) begin : gen_bank
      assign tag_bank[n][i] = |bank_terms[i];
    end

  end

  for (genvar p = 0; p < COLUMNS; p++) begin : gen_bypass

    logic [ROWS-1:0] select;
    logic [ROWS-1:0] line_terms [2];
    logic [ROWS-1:0] seq_terms  [SEQ_BITS];
    logic [ROWS-1:0] data_terms [8];

    for (genvar r = 0; r < ROWS; r++) begin : gen_row

      logic [1:0] line;

      assign line      = encode4(row_line[r][p][3:1]);
      assign select[r] = granted_q[r][p] & row_bypass[r][p];

      for (genvar i = 0; i < 2; i++) begin : gen_line_bits
        assign line_terms[i][r] = select[r] & line[i];
      end

      for (genvar i = 0; i < SEQ_BITS; i++) begin : gen_seq_bits
        assign seq_terms[i][r] = select[r] & row_seq[r][p][i];
      end

      for (genvar i = 0; i < 8; i++) begin : gen_data_bits
        assign data_terms[i][r] = select[r] & row_data[r][p][i];
      end

    end

    assign bypass_valid[p] = |select;

    for (genvar i = 0; i < 2; i++) begin : gen_line
      assign bypass_line[p][i] = |line_terms[i];
    end

    for (genvar i = 0; i < SEQ_BITS; i++) begin : gen_seq
      assign bypass_seq[p][i] = |seq_terms[i];
    end

    for (genvar i = 0; i < 8; i++) begin : gen_data
      assign bypass_data[p][i] = |data_terms[i];
    end

  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The bank order is checked against a pairwise compare of the window, apart
  // from the prefix logic that makes the grant. Bypasses compare equal on
  // their all-zero bank code, so the order of each column's bypass port is
  // checked too. Bypasses of different columns use different ports and are
  // not compared.
  logic [SLOTS-1:0] bank_older [ROWS];
  logic [15:0]      line_repeated;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        bank_older[r][s] = 1'b0;
        for (int r2 = 0; r2 <= r; r2++) begin
          for (int s2 = 0; s2 < SLOTS; s2++) begin
            if ((r2 < r || s2 < s) && row_bank[r2][s2] == row_bank[r][s]
                && (row_bank[r][s] != '0 || s2 == s)) begin
              bank_older[r][s] = bank_older[r][s] | row_pending[r2][s2];
            end
          end
        end
      end
    end
    for (int n = 0; n < 16; n++) begin
      logic [ROWS-1:0] staged;
      for (int r = 0; r < ROWS; r++) begin
        staged[r] = granted[r][n/4] & row_line[r][n/4][n%4];
      end
      line_repeated[n] = |(staged & (staged - ROWS'(1)));
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : gen_check
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
      bank_order : assert property (
        @(posedge clk) !granted[r][s] || !bank_older[r][s]
      );
    end
  end

  // two results of one line would meet at its staging write port
  line_once : assert property (
    @(posedge clk) !(|line_repeated)
  );

endmodule
