// ============================================================================
// rtx_addr_gen.sv  Per-line interleaver address generators
// ============================================================================

module rtx_addr_gen #(
  parameter int SEQ_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [15:0]         line_enable,
  input  logic [127:0]        cfg_i,
  input  logic [127:0]        cfg_dinv,
  input  logic [191:0]        cfg_l,
  input  logic [191:0]        cfg_dstep,
  input  logic [191:0]        cfg_dwrap,
  // ingress head of each column
  input  logic [7:0]          column_line,
  input  logic [3:0]          column_advance,
  // addresses of each column's head byte
  output logic [3:0]          bypass,
  output logic [SEQ_BITS-1:0] seq           [4],
  output logic [10:0]         write_address [4],
  output logic [10:0]         read_address  [4]
);

  // Every line keeps its own position in the interleaver. A column takes at
  // most one byte per cycle, so the arithmetic exists once per column and
  // works on the state of the line at that column's head.

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------

  // A line that has not taken a byte since it was enabled reads as all zero
  // through its started flag, so disabling a line restarts it without
  // clearing its state registers.
  logic [15:0]         line_started;
  logic [10:0]         line_write  [16];
  logic [7:0]          line_branch [16];
  logic [10:0]         line_delay  [16];
  logic [SEQ_BITS-1:0] line_seq    [16];

  logic [10:0]         next_write  [4];
  logic [7:0]          next_branch [4];
  logic [10:0]         next_delay  [4];
  logic [SEQ_BITS-1:0] next_seq    [4];

  for (genvar n = 0; n < 16; n++) begin : gen_line

    localparam int COLUMN = n / 4;
    localparam int LOCAL  = n % 4;

    logic advance;
    logic state_clk;

    assign advance = column_advance[COLUMN] & (column_line[2*COLUMN +: 2] == 2'(LOCAL));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_started[n] <= 1'b0;
      end else begin
        line_started[n] <= line_enable[n] & (line_started[n] | advance);
      end
    end

    rtx_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    logic [10:0]         write_q;
    logic [7:0]          branch_q;
    logic [10:0]         delay_q;
    logic [SEQ_BITS-1:0] seq_q;

    always_ff @(posedge state_clk) begin
      write_q  <= next_write[COLUMN];
      branch_q <= next_branch[COLUMN];
      delay_q  <= next_delay[COLUMN];
      seq_q    <= next_seq[COLUMN];
    end

    assign line_write[n]  = write_q;
    assign line_branch[n] = branch_q;
    assign line_delay[n]  = delay_q;
    assign line_seq[n]    = seq_q;

  end

  // --------------------------------------------------------------------------
  // Column arithmetic
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : gen_column

    logic [3:0]          line;
    logic                live;
    logic [7:0]          period;
    logic [7:0]          inverse;
    logic [11:0]         length;
    logic [11:0]         delay_step;
    logic [11:0]         delay_wrap;
    logic [10:0]         write_current;
    logic [7:0]          branch;
    logic [10:0]         delay;
    logic [SEQ_BITS-1:0] seq_current;

    assign line          = {2'(p), column_line[2*p +: 2]};
    assign live          = line_started[line];
    assign period        = cfg_i[8*line +: 8];
    assign inverse       = cfg_dinv[8*line +: 8];
    assign length        = cfg_l[12*line +: 12];
    assign delay_step    = cfg_dstep[12*line +: 12];
    assign delay_wrap    = cfg_dwrap[12*line +: 12];
    assign write_current = live ? line_write[line] : '0;
    assign branch        = live ? line_branch[line] : '0;
    assign delay         = live ? line_delay[line] : '0;
    assign seq_current   = live ? line_seq[line] : '0;

    // write address, output branch and its delay for the line's next byte
    logic [11:0] write_plus;
    logic [8:0]  branch_sum;
    logic [9:0]  branch_over;
    logic [10:0] delay_plain;
    logic [10:0] delay_wrapped;

    assign write_plus    = {1'b0, write_current} + 12'd1;
    assign branch_sum    = {1'b0, branch} + {1'b0, inverse};
    // the borrow of the subtraction is the branch compare
    assign branch_over   = {1'b0, branch_sum} - {2'b00, period};
    // every delay is below L, so the sums are exact modulo 2048
    assign delay_plain   = delay + delay_step[10:0];
    assign delay_wrapped = delay + delay_step[10:0] - delay_wrap[10:0];

    assign next_write[p]  = (write_plus == length) ? 11'd0 : write_plus[10:0];
    assign next_branch[p] = branch_over[9] ? branch_sum[7:0] : branch_over[7:0];
    assign next_delay[p]  = branch_over[9] ? delay_plain : delay_wrapped;
    assign next_seq[p]    = seq_current + 1'b1;

    logic unused_bits;

    assign unused_bits = delay_step[11] ^ delay_wrap[11] ^ branch_over[8];

    // read address of this byte
    logic [11:0] read_difference;
    logic [10:0] read_wrapped;

    assign read_difference = {1'b0, write_current} - {1'b0, delay};
    assign read_wrapped    = read_difference[10:0] + length[10:0];

    assign bypass[p]        = (delay == 11'd0);
    assign seq[p]           = seq_current;
    assign write_address[p] = write_current;
    assign read_address[p]  = read_difference[11] ? read_wrapped : read_difference[10:0];

  end

endmodule
