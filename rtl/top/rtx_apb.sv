// ============================================================================
// rtx_apb.sv  APB slave with pclk to clk_il handshake
// ============================================================================

module rtx_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk_il,
  input  logic        rst_il_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // APB, pclk
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  // The slave starts on apb_sel and its first apb_ready comes in the access
  // phase at the earliest, so apb_enable carries no information here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  // register file, clk_il
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_mapped,
  input  logic        reg_writable
);

  // ==========================================================================
  // pclk half: reset and synchronizers
  // ==========================================================================

  logic preset_pclk_n;
  logic ack_pclk;
  logic armed_pclk;
  logic core_up_pclk;
  logic ack_q;
  logic armed_q;
  logic core_up_q;

  rtx_reset_sync u_preset_pclk (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (preset_pclk_n)
  );

  rtx_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (pclk),
    .d   ({ack_q, armed_q, core_up_q}),
    .q   ({ack_pclk, armed_pclk, core_up_pclk})
  );

  // ==========================================================================
  // pclk half: input register
  // ==========================================================================

  typedef enum logic [2:0] {
    WAIT_CORE,
    IDLE,
    REQUEST,
    RELEASE,
    FINISH,
    SETTLE
  } pclk_state_t;

  pclk_state_t state_q;
  logic        sel_q;
  logic        hold_clk;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  always_ff @(posedge pclk or negedge preset_pclk_n) begin
    if (!preset_pclk_n) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= apb_sel;
    end
  end

  // Address, direction and data are loaded only while idle and then held
  // through the access, so the clk_il half reads them without synchronizers.
  rtx_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (state_q == IDLE),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    addr_q  <= apb_addr;
    write_q <= apb_write;
    wdata_q <= apb_wdata;
  end

  // ==========================================================================
  // pclk half: access control
  // ==========================================================================

  logic        request_q;
  logic        ready_q;
  logic        slverr_q;
  logic        finish_clk;
  logic        finish;
  logic [31:0] rdata_q;
  logic [31:0] result_rdata_q;
  logic        result_error_q;

  // The input register delays sel by one cycle, so after apb_ready the FSM
  // waits two cycles before it trusts sel again (SETTLE, or the acknowledge
  // release which takes longer).
  always_ff @(posedge pclk or negedge preset_pclk_n) begin
    if (!preset_pclk_n) begin
      state_q   <= WAIT_CORE;
      request_q <= 1'b0;
      ready_q   <= 1'b0;
      slverr_q  <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      case (state_q)
        WAIT_CORE: begin
          if (armed_pclk && !ack_pclk) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (sel_q && !core_up_pclk) begin
            state_q  <= FINISH;
            ready_q  <= 1'b1;
            slverr_q <= 1'b1;
          end else if (sel_q) begin
            state_q   <= REQUEST;
            request_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_pclk) begin
            state_q   <= RELEASE;
            request_q <= 1'b0;
            ready_q   <= 1'b1;
            slverr_q  <= result_error_q;
          end
        end
        RELEASE: begin
          if (!ack_pclk) begin
            state_q <= IDLE;
          end
        end
        FINISH: begin
          state_q <= SETTLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // read data taken with apb_ready, zero when the core is in reset
  assign finish = (state_q == IDLE && sel_q && !core_up_pclk) ||
                  (state_q == REQUEST && ack_pclk);

  rtx_clock_gate u_gate_rdata (
    .clk         (pclk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge preset_pclk_n) begin
    if (!preset_pclk_n) begin
      rdata_q <= 32'd0;
    end else if (state_q == REQUEST) begin
      rdata_q <= result_rdata_q;
    end else begin
      rdata_q <= 32'd0;
    end
  end

  assign apb_rdata  = rdata_q;
  assign apb_ready  = ready_q;
  assign apb_slverr = slverr_q;

  // ==========================================================================
  // clk_il half: synchronizers
  // ==========================================================================

  // presetn is synchronized for assertion as well as release, so a write in
  // progress either completes whole or does not start when presetn falls.
  logic preset_il_n;
  logic request_il;

  rtx_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk_il),
    .d   ({presetn, request_q}),
    .q   ({preset_il_n, request_il})
  );

  // clean indication that rst_n has been released on clk_il
  always_ff @(posedge clk_il or negedge rst_il_n) begin
    if (!rst_il_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  // ==========================================================================
  // clk_il half: handshake
  // ==========================================================================

  // A request is served only after it has been seen low since this half's
  // reset ended, so a request left over from before presetn is never served.
  logic access_q;
  logic select_q;
  logic read_q;
  logic start;
  logic hold_il_clk;
  logic result_clk;

  assign start = armed_q & request_il & ~ack_q & ~access_q & ~select_q & ~read_q;

  always_ff @(posedge clk_il) begin
    if (!preset_il_n) begin
      armed_q  <= 1'b0;
      access_q <= 1'b0;
      select_q <= 1'b0;
      read_q   <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      if (!request_il) begin
        armed_q <= 1'b1;
      end
      access_q <= start;
      select_q <= access_q;
      read_q   <= select_q;
      if (read_q) begin
        ack_q <= 1'b1;
      end else if (!request_il) begin
        ack_q <= 1'b0;
      end
    end
  end

  // held access copied into clk_il flops, so the register decode and read
  // multiplexer are clk_il paths and only this copy crosses from pclk
  logic [11:0] addr_il_q;
  logic        write_il_q;
  logic [31:0] wdata_il_q;

  rtx_clock_gate u_gate_hold_il (
    .clk         (clk_il),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_il_clk)
  );

  always_ff @(posedge hold_il_clk) begin
    addr_il_q  <= addr_q;
    write_il_q <= write_q;
    wdata_il_q <= wdata_q;
  end

  logic access_error;
  logic error_q;

  assign access_error = ~reg_mapped | (write_il_q & ~reg_writable);
  assign reg_write    = access_q & preset_il_n & core_up_q & write_il_q & ~access_error;
  assign reg_addr     = addr_il_q;
  assign reg_wdata    = wdata_il_q;

  always_ff @(posedge clk_il) begin
    if (access_q) begin
      error_q <= access_error;
    end
  end

  rtx_clock_gate u_gate_result (
    .clk         (clk_il),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // held while ack is high, so pclk reads it without synchronizers
  always_ff @(posedge result_clk) begin
    if (core_up_q) begin
      result_rdata_q <= reg_rdata;
      result_error_q <= error_q;
    end else begin
      result_rdata_q <= 32'd0;
      result_error_q <= 1'b1;
    end
  end

endmodule
