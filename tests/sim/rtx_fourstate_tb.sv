// ============================================================================
// rtx_fourstate_tb.sv  Four-state reset check of rtx_top
// ============================================================================

`timescale 1ns/1ps

module rtx_fourstate_tb;

  localparam real IL_HALF   = 8.695 / 2.0;
  localparam real PCLK_HALF = 10.0;

  // cycles of traffic after the release
  localparam int RUN_CYCLES = 600;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_il = 1'b0;
  logic         pclk   = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;
  wire          ptm_clk;
  logic         ptm_valid;
  logic [63:0]  ptm_data;
  logic [3:0]   ptm_line;
  logic         ptm_sop;
  logic         ptm_eop;
  logic [2:0]   ptm_empty;
  wire  [15:0]  ptm_ready;
  wire          lane_clk;
  wire  [127:0] lane_data;
  wire  [15:0]  lane_strobe;
  logic [15:0]  lane_req;
  logic         rrc_valid;
  logic [3:0]   rrc_line;
  logic [23:0]  rrc_data;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  rtx_top dut (
    .clk_il      (clk_il),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ptm_clk     (ptm_clk),
    .ptm_valid   (ptm_valid),
    .ptm_data    (ptm_data),
    .ptm_line    (ptm_line),
    .ptm_sop     (ptm_sop),
    .ptm_eop     (ptm_eop),
    .ptm_empty   (ptm_empty),
    .ptm_ready   (ptm_ready),
    .lane_clk    (lane_clk),
    .lane_data   (lane_data),
    .lane_strobe (lane_strobe),
    .lane_req    (lane_req),
    .rrc_valid   (rrc_valid),
    .rrc_line    (rrc_line),
    .rrc_data    (rrc_data),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr)
  );

  always #(IL_HALF) clk_il = ~clk_il;
  always #(PCLK_HALF) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Bank contents at power-up
  // --------------------------------------------------------------------------

  // A bank read of an address that its line has not written yet returns
  // undefined data, which the far end discards. Power-up contents are random
  // bits, not X, so the banks are filled with random data to keep those bytes
  // from being reported. The store macros are left at X, because the design
  // writes every store word that it reads.
  `define FILL_BANK(index) \
    for (int a = 0; a < 512; a++) \
      dut.u_interleaver.u_bank``index.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};

  initial begin
    `FILL_BANK(0)
    `FILL_BANK(1)
    `FILL_BANK(2)
    `FILL_BANK(3)
    `FILL_BANK(4)
    `FILL_BANK(5)
    `FILL_BANK(6)
    `FILL_BANK(7)
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  bit          checking = 0;
  int          samples  = 0;
  int          unknowns = 0;
  int          ptm_edges;
  int          lane_edges;
  int          strobes;
  int          ready_seen;
  int          words_sent;
  int          apb_done;
  int          apb_errors;
  int          failures;

  function automatic bit unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [127:0] value, input int width);
    string text;
    unknowns++;
    text = $sformatf("%h", value);
    text = text.substr(32 - (width + 3) / 4, 31);
    if (unknowns <= 20) $display("UNKNOWN %0.1f ns: %s = %s", $realtime, name, text);
  endtask

  task automatic sample();
    samples++;
    if (unknown(ptm_clk))     report_unknown("ptm_clk", ptm_clk, 1);
    if (unknown(lane_clk))    report_unknown("lane_clk", lane_clk, 1);
    if (unknown(ptm_ready))   report_unknown("ptm_ready", ptm_ready, 16);
    if (unknown(lane_strobe)) report_unknown("lane_strobe", lane_strobe, 16);
    if (unknown(apb_ready))   report_unknown("apb_ready", apb_ready, 1);
    if (unknown(apb_slverr))  report_unknown("apb_slverr", apb_slverr, 1);
    if (unknown(scan_out))    report_unknown("scan_out", scan_out, 17);
    for (int l = 0; l < 16; l++) begin
      if (lane_strobe[l] === 1'b1 && unknown(lane_data[8*l +: 8]))
        report_unknown($sformatf("lane_data[%0d] with strobe", l), lane_data[8*l +: 8], 8);
    end
  endtask

  // Clocked outputs settle after each clk_il edge, and the forwarded clocks
  // are seen in both clk_il phases.
  always @(negedge clk_il) if (checking) sample();
  always @(posedge clk_il) if (checking) #(2.0) sample();
  always @(negedge pclk) if (checking) sample();

  always @(posedge ptm_clk) ptm_edges++;
  always @(posedge lane_clk) lane_edges++;

  always @(negedge lane_clk) begin
    if (checking) begin
      for (int l = 0; l < 16; l++) begin
        if (lane_strobe[l] === 1'b1) strobes++;
      end
    end
  end

  always @(negedge ptm_clk) begin
    if (checking && |ptm_ready === 1'b1) ready_seen++;
  end

  // --------------------------------------------------------------------------
  // West source
  // --------------------------------------------------------------------------

  bit       source_on = 0;
  int       next_line = 0;
  bit [2:0] word_in_packet [16];

  always @(negedge ptm_clk) begin
    ptm_valid = 1'b0;
    if (source_on) begin
      for (int k = 0; k < 16; k++) begin
        int l;
        l = (next_line + k) % 16;
        if (!ptm_valid && ptm_ready[l] === 1'b1) begin
          ptm_valid = 1'b1;
          ptm_line  = l;
          ptm_data  = {$urandom, $urandom};
          ptm_sop   = word_in_packet[l] == 0;
          ptm_eop   = word_in_packet[l] == 5;
          ptm_empty = ptm_eop ? 3'd3 : 3'd0;
          word_in_packet[l] = ptm_eop ? 3'd0 : word_in_packet[l] + 3'd1;
          next_line = l + 1;
          words_sent++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit expect_error, input bit check_data, input logic [31:0] expected);
    int waited;
    waited = 0;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) break;
      waited++;
      if (waited > 200) begin
        $display("ERROR: APB access to 0x%03x never ended", address);
        failures++;
        break;
      end
    end
    if (apb_ready === 1'b1) begin
      apb_done++;
      if (!write && unknown(apb_rdata)) report_unknown("apb_rdata with apb_ready", apb_rdata, 32);
      if (apb_slverr !== expect_error) begin
        $display("ERROR: APB access to 0x%03x: apb_slverr %b, expected %b", address, apb_slverr, expect_error);
        failures++;
      end
      if (apb_slverr === 1'b1) apb_errors++;
      if (check_data && apb_rdata !== expected) begin
        $display("ERROR: read of 0x%03x gave %h, expected %h", address, apb_rdata, expected);
        failures++;
      end
    end
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b1;
    presetn    = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    ptm_valid  = 1'b0;
    ptm_data   = '0;
    ptm_line   = '0;
    ptm_sop    = 1'b0;
    ptm_eop    = 1'b0;
    ptm_empty  = '0;
    rrc_valid  = 1'b0;
    rrc_line   = '0;
    rrc_data   = '0;
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    lane_req   = 16'hFFFF;
    for (int l = 0; l < 16; l++) word_in_packet[l] = 0;

    // both resets asserted with the clocks running
    repeat (4) @(posedge clk_il);
    #(2.0);
    rst_n   = 1'b0;
    presetn = 1'b0;

    // Outputs are judged from the specification's shortest reset on (8 clk_il
    // and 4 pclk cycles, so 10 clk_il cycles), through the rest of the reset
    // and after it.
    repeat (10) @(posedge clk_il);
    #(1.0);
    checking = 1;
    repeat (8) @(posedge clk_il);

    // release 2 ns after a clk_il edge
    @(posedge clk_il);
    #(2.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("RELEASE %0.1f ns", $realtime);

    fork
      begin
        source_on = 1;
        repeat (RUN_CYCLES) @(posedge clk_il);
        source_on = 0;
      end
      begin
        apb_access(0, 12'h000, '0, 0, 1, 32'h5254_5831);
        apb_access(0, 12'h008, '0, 0, 0, '0);
        apb_access(1, 12'h004, 32'h0000_FFFF, 0, 0, '0);
        apb_access(0, 12'h004, '0, 0, 1, 32'h0000_FFFF);
        apb_access(0, 12'h160, '0, 0, 0, '0);
        apb_access(1, 12'h000, 32'h1234_5678, 1, 0, '0);
        apb_access(0, 12'hFF0, '0, 1, 0, '0);
      end
      begin
        // NACK and ACK words for a few lines
        repeat (300) @(posedge clk_il);
        for (int k = 0; k < 4; k++) begin
          @(negedge lane_clk);
          rrc_valid = 1'b1;
          rrc_line  = 4 * k + 1;
          rrc_data  = {8'd1, 8'h01, 8'h02};
          @(negedge lane_clk);
          rrc_valid = 1'b0;
        end
      end
    join

    repeat (40) @(posedge clk_il);
    checking = 0;

    $display("SUMMARY samples %0d, ptm_clk edges %0d, lane_clk edges %0d, strobes %0d, words %0d, APB accesses %0d (%0d with apb_slverr)",
             samples, ptm_edges, lane_edges, strobes, words_sent, apb_done, apb_errors);

    // a run that moved nothing proves nothing
    if (ptm_edges < 100 || lane_edges < 50 || strobes == 0 || ready_seen == 0 || words_sent == 0 || apb_done != 7) begin
      $display("ERROR: too little activity to judge the outputs");
      failures++;
    end

    if (unknowns == 0 && failures == 0)
      $display("FOURSTATE PASS: %0d samples in and after reset, no control output unknown", samples);
    else
      $display("FOURSTATE FAIL: %0d unknown samples, %0d other errors", unknowns, failures);
    $finish;
  end

  // watchdog
  initial begin
    #(100_000);
    $display("FOURSTATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
