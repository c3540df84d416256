// ============================================================================
// rtx_staging.sv  Per-line output reorder buffers and lanes
// ============================================================================

module rtx_staging #(
  parameter int LINES    = 16,
  parameter int DEPTH    = 16,
  parameter int SEQ_BITS = 4,
  parameter int BANKS    = 8
) (
  input  logic                 clk_il,
  input  logic                 clk_sym,
  input  logic                 rst_il_n,
  input  logic                 rst_sym_n,
  input  logic                 scan_en,
  input  logic                 sym_edge,
  input  logic [LINES-1:0]     line_enable,
  // bank read tags from the scheduler, one cycle after the grant
  input  logic [LINES-1:0]     tag_valid,
  input  logic [SEQ_BITS-1:0]  tag_seq  [LINES],
  input  logic [2:0]           tag_bank [LINES],
  // bypass bytes per column, one cycle after the grant
  input  logic [3:0]           bypass_valid,
  input  logic [1:0]           bypass_line [4],
  input  logic [SEQ_BITS-1:0]  bypass_seq  [4],
  input  logic [7:0]           bypass_data [4],
  // bank read bytes, four cycles after the grant
  input  logic [7:0]           bank_byte [BANKS],
  // east lanes
  input  logic [LINES-1:0]     lane_req,
  output logic [8*LINES-1:0]   lane_data,
  output logic [LINES-1:0]     lane_strobe,
  // to the rest of the top
  output logic [LINES-1:0]     credit_toggle,
  output logic [LINES-1:0]     underflow_pulse
);

  // --------------------------------------------------------------------------
  // Tag pipelines
  // --------------------------------------------------------------------------

  // Three stages match the tags to the bank command register, the macro
  // access and the read data register, so a bypass byte and a bank byte of
  // one line granted in consecutive cycles land in consecutive cycles. At
  // most one bypass per column is granted per cycle, so each column's bypass
  // byte has one pipeline instead of a field in every line's tag.
  localparam int STAGES = 3;
  localparam int LAST   = STAGES - 1;

  logic [LINES-1:0]    read_valid  [STAGES];
  logic [SEQ_BITS-1:0] read_seq    [STAGES][LINES];
  logic [2:0]          read_bank   [STAGES][LINES];
  logic [3:0]          byte_valid  [STAGES];
  logic [1:0]          byte_line   [STAGES][4];
  logic [SEQ_BITS-1:0] byte_seq    [STAGES][4];
  logic [7:0]          byte_data   [STAGES][4];

  always_ff @(posedge clk_il or negedge rst_il_n) begin
    if (!rst_il_n) begin
      for (int i = 0; i < STAGES; i++) begin
        read_valid[i] <= '0;
        byte_valid[i] <= '0;
      end
    end else begin
      read_valid[0] <= tag_valid;
      byte_valid[0] <= bypass_valid;
      for (int i = 1; i < STAGES; i++) begin
        read_valid[i] <= read_valid[i-1];
        byte_valid[i] <= byte_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk_il) begin
    read_seq[0]  <= tag_seq;
    read_bank[0] <= tag_bank;
    byte_line[0] <= bypass_line;
    byte_seq[0]  <= bypass_seq;
    byte_data[0] <= bypass_data;
    for (int i = 1; i < STAGES; i++) begin
      read_seq[i]  <= read_seq[i-1];
      read_bank[i] <= read_bank[i-1];
      byte_line[i] <= byte_line[i-1];
      byte_seq[i]  <= byte_seq[i-1];
      byte_data[i] <= byte_data[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Lane request capture
  // --------------------------------------------------------------------------

  logic [LINES-1:0] request;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      request <= '0;
    end else begin
      request <= lane_req;
    end
  end

  // --------------------------------------------------------------------------
  // Reorder buffers
  // --------------------------------------------------------------------------

  logic [LINES-1:0] head_filled;
  logic [7:0]       head_byte [LINES];

  for (genvar n = 0; n < LINES; n++) begin : gen_line

    logic                read_write;
    logic                bypass_write;
    logic                write_enable;
    logic [7:0]          write_byte;
    logic [SEQ_BITS-1:0] write_index;

    logic [7:0]          read_byte;

    assign read_write   = read_valid[LAST][n];
    assign bypass_write = byte_valid[LAST][n/4] & (byte_line[LAST][n/4] == 2'(n % 4));
    assign write_enable = (read_write | bypass_write) & line_enable[n];
    assign write_index  = bypass_write ? byte_seq[LAST][n/4] : read_seq[LAST][n];
    assign write_byte   = bypass_write ? byte_data[LAST][n/4] : read_byte;

    // The byte and head selects are written as a decode and an AND-OR, which
    // maps to fewer cells than a multiplexer tree.
    always_comb begin
      read_byte = '0;
      for (int b = 0; b < BANKS; b++) begin
        read_byte = read_byte | ({8{read_bank[LAST][n] == 3'(b)}} & bank_byte[b]);
      end
    end

    // entries
    logic [7:0] entry [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic entry_clk;

      rtx_clock_gate u_entry_gate (
        .clk         (clk_il),
        .enable      (write_enable & (write_index == SEQ_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [7:0] byte_q;

      always_ff @(posedge entry_clk) begin
        byte_q <= write_byte;
      end

      assign entry[e] = byte_q;
    end

    // head and fill flags
    logic [DEPTH-1:0]    filled;
    logic [SEQ_BITS-1:0] head;
    logic [DEPTH-1:0]    head_select;
    logic                pop;
    logic                miss;
    logic                toggle;
    logic                underflow;

    always_comb begin
      head_byte[n] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_select[e] = (head == SEQ_BITS'(e));
        head_byte[n]   = head_byte[n] | ({8{head_select[e]}} & entry[e]);
      end
      head_filled[n] = |(filled & head_select);
    end

    assign pop            = sym_edge & request[n] & head_filled[n] & line_enable[n];
    assign miss           = sym_edge & request[n] & ~head_filled[n] & line_enable[n];

    always_ff @(posedge clk_il or negedge rst_il_n) begin
      if (!rst_il_n) begin
        filled    <= '0;
        head      <= '0;
        toggle    <= 1'b0;
        underflow <= 1'b0;
      end else begin
        toggle    <= toggle ^ pop;
        underflow <= miss;
        if (!line_enable[n]) begin
          filled <= '0;
          head   <= '0;
        end else begin
          filled <= (filled | (DEPTH'(write_enable) << write_index))
                  & ~({DEPTH{pop}} & head_select);
          head   <= head + SEQ_BITS'(pop);
        end
      end
    end

    assign credit_toggle[n]   = toggle;
    assign underflow_pulse[n] = underflow;

    // checks
    one_write : assert property (
      @(posedge clk_il) !read_write || !bypass_write
    );

    no_overwrite : assert property (
      @(posedge clk_il) !write_enable || !filled[write_index]
    );

  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  // The answer to a request sampled at one lane clock edge is loaded at the
  // next, from the same head state that the clk_il pop uses at that edge.
  logic [LINES-1:0] strobe;
  logic [7:0]       data [LINES];

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      strobe <= '0;
    end else begin
      strobe <= request & head_filled & line_enable;
    end
  end

  always_ff @(posedge clk_sym) begin
    data <= head_byte;
  end

  assign lane_strobe = strobe;

  for (genvar n = 0; n < LINES; n++) begin : gen_lane
    assign lane_data[8*n +: 8] = data[n];
  end

endmodule
