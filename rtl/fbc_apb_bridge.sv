// ============================================================================
// fbc_apb_bridge.sv  APB slave and pclk to core_clk crossing
// ============================================================================

module fbc_apb_bridge (
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        p_port_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  input  logic [31:0] reg_rdata,
  input  logic        irq_core
);

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  // pclk side, each a single flop
  logic        request_q;
  logic        resync_request_q;
  logic        flag_seen_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [3:0]  held_strb_q;

  // core side, each a single flop
  logic        acknowledge_q;
  logic        resync_answer_q;
  logic        core_in_reset_q;
  logic [31:0] held_rdata_q;

  logic        request_sync;
  logic        resync_request_sync;
  logic        flag_seen_sync;
  logic        acknowledge_sync;
  logic        resync_answer_sync;
  logic        core_in_reset_sync;
  logic        irq_sync;

  fbc_sync u_request_sync (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  fbc_sync u_resync_request_sync (
    .clk      (clk),
    .async_in (resync_request_q),
    .sync_out (resync_request_sync)
  );

  fbc_sync u_flag_seen_sync (
    .clk      (clk),
    .async_in (flag_seen_q),
    .sync_out (flag_seen_sync)
  );

  fbc_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  fbc_sync u_resync_answer_sync (
    .clk      (pclk),
    .async_in (resync_answer_q),
    .sync_out (resync_answer_sync)
  );

  fbc_sync u_core_in_reset_sync (
    .clk      (pclk),
    .async_in (core_in_reset_q),
    .sync_out (core_in_reset_sync)
  );

  fbc_sync u_irq_sync (
    .clk      (pclk),
    .async_in (irq_core),
    .sync_out (irq_sync)
  );

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  typedef enum logic [3:0] {
    APB_IDLE,
    APB_ISSUE,
    APB_PENDING,
    APB_SETTLE,
    APB_DONE,
    APB_CORE_RESET,
    APB_RESYNC_WAIT,
    APB_RESYNC_REQUEST,
    APB_RESYNC_ALIGN,
    APB_RESYNC_RELEASE
  } apb_state_t;

  apb_state_t  apb_state_q;
  apb_state_t  apb_state_d;
  logic        error_mode_q;
  logic        error_mode_d;
  logic        request_d;
  logic        resync_request_d;
  logic        pready_q;
  logic        pready_d;
  logic        pslverr_q;
  logic        pslverr_d;
  logic [31:0] prdata_q;
  logic        new_access;
  logic        take_access;
  logic        take_rdata;
  logic        error_reply;

  // An access already answered completes at this edge and is not new
  assign new_access = apb_psel & ~(apb_penable & pready_q);

  always_comb begin
    apb_state_d      = apb_state_q;
    error_mode_d     = error_mode_q;
    request_d        = request_q;
    resync_request_d = resync_request_q;
    take_access      = 1'b0;
    take_rdata       = 1'b0;

    // A core reset seen from any state ends the access with an error
    if (core_in_reset_sync && (apb_state_q != APB_CORE_RESET)) begin
      apb_state_d      = APB_CORE_RESET;
      error_mode_d     = 1'b1;
      resync_request_d = 1'b0;
    end else begin
      unique case (apb_state_q)
        APB_IDLE: begin
          if (new_access) begin
            take_access = 1'b1;
            apb_state_d = APB_ISSUE;
          end
        end

        // Toggle a cycle after the capture so the held fields are settled
        APB_ISSUE: begin
          request_d   = ~request_q;
          apb_state_d = APB_PENDING;
        end

        APB_PENDING: begin
          if (acknowledge_sync == request_q) begin
            apb_state_d = APB_SETTLE;
          end
        end

        // Read data is sampled one pclk after the acknowledge is seen, two
        // pclk cycles after it last changed
        APB_SETTLE: begin
          if (acknowledge_sync == request_q) begin
            take_rdata  = 1'b1;
            apb_state_d = APB_DONE;
          end
        end

        APB_DONE: begin
          apb_state_d = APB_IDLE;
        end

        // The core leaves its reset unaligned, so the request toggle can be
        // set to a known value together with the resync request
        APB_CORE_RESET: begin
          if (!core_in_reset_sync) begin
            if (!resync_answer_sync) begin
              request_d        = 1'b0;
              resync_request_d = 1'b1;
              apb_state_d      = APB_RESYNC_REQUEST;
            end else begin
              apb_state_d = APB_RESYNC_WAIT;
            end
          end
        end

        APB_RESYNC_WAIT: begin
          if (!resync_answer_sync) begin
            resync_request_d = 1'b1;
            apb_state_d      = APB_RESYNC_REQUEST;
          end
        end

        // The core copies the request toggle while the resync request is
        // high, so a toggle of unknown value after an APB reset is set here
        APB_RESYNC_REQUEST: begin
          if (resync_answer_sync) begin
            if (!request_q && (acknowledge_sync == request_q)) begin
              resync_request_d = 1'b0;
              apb_state_d      = APB_RESYNC_RELEASE;
            end else begin
              request_d   = 1'b0;
              apb_state_d = APB_RESYNC_ALIGN;
            end
          end
        end

        APB_RESYNC_ALIGN: begin
          if (acknowledge_sync == request_q) begin
            resync_request_d = 1'b0;
            apb_state_d      = APB_RESYNC_RELEASE;
          end
        end

        APB_RESYNC_RELEASE: begin
          if (!resync_answer_sync) begin
            error_mode_d = 1'b0;
            apb_state_d  = APB_IDLE;
          end
        end

        default: begin
          resync_request_d = 1'b0;
          apb_state_d      = APB_RESYNC_WAIT;
        end
      endcase
    end
  end

  // Error replies need no wait state
  assign error_reply = error_mode_d & new_access;
  assign pready_d    = take_rdata | error_reply;
  assign pslverr_d   = error_reply;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      apb_state_q      <= APB_RESYNC_WAIT;
      error_mode_q     <= 1'b0;
      resync_request_q <= 1'b0;
      flag_seen_q      <= 1'b0;
      pready_q         <= 1'b0;
      pslverr_q        <= 1'b0;
    end else begin
      apb_state_q      <= apb_state_d;
      error_mode_q     <= error_mode_d;
      resync_request_q <= resync_request_d;
      flag_seen_q      <= core_in_reset_sync;
      pready_q         <= pready_d;
      pslverr_q        <= pslverr_d;
    end
  end

  // The request toggle keeps its value through an APB reset, so that no
  // false request edge reaches the core. The resync handshake sets it.
  always_ff @(posedge pclk) begin
    if (p_rst_n) begin
      request_q <= request_d;
    end
  end

  // Held access fields
  always_ff @(posedge pclk) begin
    if (take_access) begin
      held_write_q <= apb_pwrite;
      held_addr_q  <= apb_paddr;
      held_wdata_q <= apb_pwdata;
      held_strb_q  <= apb_pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if (take_rdata) begin
      prdata_q <= held_rdata_q;
    end else if (error_reply) begin
      prdata_q <= 32'd0;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q & p_port_en;
  assign apb_pslverr = pslverr_q & p_port_en;
  assign irq         = irq_sync & p_port_en;

  // ==========================================================================
  // Core side (core_clk)
  // ==========================================================================

  typedef enum logic [2:0] {
    CORE_UNALIGNED,
    CORE_ALIGN,
    CORE_RUN,
    CORE_ACCESS,
    CORE_READ,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state_q;
  logic        start_access;
  logic        load_acknowledge;
  logic        acknowledge_d;

  assign start_access = (core_state_q == CORE_RUN) & ~resync_request_sync
                      & (request_sync != acknowledge_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state_q    <= CORE_UNALIGNED;
      core_in_reset_q <= 1'b1;
      resync_answer_q <= 1'b0;
      reg_req         <= 1'b0;
    end else begin
      reg_req <= start_access;

      // The flag stays set until the APB side has seen it. Clearing it
      // forces a fresh resync, so an access toggled before the APB side
      // saw the reset is never performed. The resync request falls with
      // flag_seen, and the extra cycle of the clear covers their skew.
      if (core_in_reset_q && flag_seen_sync) begin
        core_in_reset_q <= 1'b0;
        resync_answer_q <= 1'b0;
        core_state_q    <= CORE_UNALIGNED;
      end else begin
        unique case (core_state_q)
          CORE_UNALIGNED: begin
            if (resync_request_sync) begin
              resync_answer_q <= 1'b1;
              core_state_q    <= CORE_ALIGN;
            end
          end

          CORE_ALIGN: begin
            if (!resync_request_sync) begin
              resync_answer_q <= 1'b0;
              core_state_q    <= CORE_RUN;
            end
          end

          CORE_RUN: begin
            if (resync_request_sync) begin
              resync_answer_q <= 1'b1;
              core_state_q    <= CORE_ALIGN;
            end else if (start_access) begin
              core_state_q <= CORE_ACCESS;
            end
          end

          CORE_ACCESS: begin
            core_state_q <= CORE_READ;
          end

          CORE_READ: begin
            core_state_q <= CORE_ANSWER;
          end

          CORE_ANSWER: begin
            core_state_q <= CORE_RUN;
          end

          default: begin
            core_state_q <= CORE_UNALIGNED;
          end
        endcase
      end
    end
  end

  // The acknowledge toggle is not reset, so a reset alone never completes
  // a pending access. It follows the request while aligning.
  always_comb begin
    load_acknowledge = 1'b0;
    acknowledge_d    = acknowledge_q;
    if (resync_request_sync &&
        ((core_state_q == CORE_UNALIGNED) || (core_state_q == CORE_ALIGN) ||
         (core_state_q == CORE_RUN))) begin
      load_acknowledge = 1'b1;
      acknowledge_d    = request_sync;
    end else if (core_state_q == CORE_ANSWER) begin
      load_acknowledge = 1'b1;
      acknowledge_d    = ~acknowledge_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && load_acknowledge && !(core_in_reset_q && flag_seen_sync)) begin
      acknowledge_q <= acknowledge_d;
    end
  end

  // Access fields, taken while the held APB fields are stable
  always_ff @(posedge clk) begin
    if (start_access) begin
      reg_write <= held_write_q;
      reg_addr  <= held_addr_q;
      reg_wdata <= held_wdata_q;
      reg_strb  <= held_strb_q;
    end
  end

  // reg_rdata is valid in the cycle after reg_req
  always_ff @(posedge clk) begin
    if (core_state_q == CORE_READ) begin
      held_rdata_q <= reg_rdata;
    end
  end

endmodule
