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

  // pclk to core_clk: request toggle and align toggle
  // core_clk to pclk: acknowledge toggle, align echo and core live flag
  //
  // None of the toggles or the echo is reset. A bit changes only once the
  // receiver has answered its last change, except for the live flag, which
  // a core reset clears.

  // pclk side, each a single flop
  logic        request_q;
  logic        align_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [3:0]  held_strb_q;

  // core side, each a single flop
  logic        acknowledge_q;
  logic        echo_q;
  logic        live_q;
  logic [31:0] held_rdata_q;

  logic        request_sync;
  logic        align_sync;
  logic        acknowledge_sync;
  logic        echo_sync;
  logic        live_sync;
  logic        irq_sync;

  fbc_sync u_request_sync (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  fbc_sync u_align_sync (
    .clk      (clk),
    .async_in (align_q),
    .sync_out (align_sync)
  );

  fbc_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  fbc_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (pclk),
    .async_in ({echo_q, live_q}),
    .sync_out ({echo_sync, live_sync})
  );

  fbc_sync u_irq_sync (
    .clk      (pclk),
    .async_in (irq_core),
    .sync_out (irq_sync)
  );

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_ISSUE,
    APB_PENDING,
    APB_SETTLE,
    APB_DONE,
    APB_ALIGN
  } apb_state_t;

  apb_state_t  apb_state_q;
  apb_state_t  apb_state_d;
  logic        error_mode_q;
  logic        error_mode_d;
  logic        request_d;
  logic        align_d;
  logic        pready_q;
  logic        pready_d;
  logic        pslverr_q;
  logic        pslverr_d;
  logic [31:0] prdata_q;
  logic        new_access;
  logic        take_access;
  logic        take_rdata;
  logic        error_reply;
  logic        core_aligned;
  logic        core_reset_seen;

  // An access already answered completes at this edge and is not new
  assign new_access = apb_psel & ~(apb_penable & pready_q);

  // The core holds the live flag low from its reset until it has copied
  // the request after a new align toggle
  assign core_aligned    = live_sync & (echo_sync == align_q) & (acknowledge_sync == request_q);
  assign core_reset_seen = ~live_sync;

  always_comb begin
    apb_state_d  = apb_state_q;
    error_mode_d = error_mode_q;
    request_d    = request_q;
    align_d      = align_q;
    take_access  = 1'b0;
    take_rdata   = 1'b0;

    unique case (apb_state_q)
      APB_IDLE: begin
        if (core_reset_seen) begin
          error_mode_d = 1'b1;
          align_d      = ~align_q;
          apb_state_d  = APB_ALIGN;
        end else if (new_access) begin
          take_access = 1'b1;
          apb_state_d = APB_ISSUE;
        end
      end

      // Toggle a cycle after the capture so the held fields are settled
      APB_ISSUE: begin
        request_d   = ~request_q;
        apb_state_d = APB_PENDING;
      end

      // A core reset clears the live flag: the access ends with an error,
      // and the realignment drops it at the core
      APB_PENDING: begin
        if (core_reset_seen) begin
          error_mode_d = 1'b1;
          align_d      = ~align_q;
          apb_state_d  = APB_ALIGN;
        end else if (acknowledge_sync == request_q) begin
          apb_state_d = APB_SETTLE;
        end
      end

      // Read data is sampled one pclk after the acknowledge is seen. The
      // held read data is not reset, so a core reset here does not spoil it.
      APB_SETTLE: begin
        take_rdata  = 1'b1;
        apb_state_d = APB_DONE;
      end

      APB_DONE: begin
        apb_state_d = APB_IDLE;
      end

      // A core that was reset after it echoed this toggle waits for the next
      // one. The request stays still until the core is aligned. The align
      // toggle changes only once the core has echoed its last change, so a
      // one-bit toggle is never mistaken for the change before.
      APB_ALIGN: begin
        if (core_aligned) begin
          error_mode_d = 1'b0;
          apb_state_d  = APB_IDLE;
        end else if (core_reset_seen) begin
          error_mode_d = 1'b1;
          if (echo_sync == align_q) begin
            align_d = ~align_q;
          end
        end
      end

      default: begin
        apb_state_d = APB_ALIGN;
      end
    endcase
  end

  // Error replies need no wait state
  assign error_reply = error_mode_d & new_access & ~take_access;
  assign pready_d    = take_rdata | error_reply;
  assign pslverr_d   = error_reply;

  // After an APB reset the bridge realigns with accesses waiting, not failing.
  // No align toggle is made for the reset itself, because one made before it
  // may still be on its way.
  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      apb_state_q  <= APB_ALIGN;
      error_mode_q <= 1'b0;
      pready_q     <= 1'b0;
      pslverr_q    <= 1'b0;
    end else begin
      apb_state_q  <= apb_state_d;
      error_mode_q <= error_mode_d;
      pready_q     <= pready_d;
      pslverr_q    <= pslverr_d;
    end
  end

  // Both toggles keep their values through an APB reset, so that no false
  // edge reaches the core
  always_ff @(posedge pclk) begin
    if (p_rst_n) begin
      request_q <= request_d;
      align_q   <= align_d;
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

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_READ,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t access_state_q;
  logic          start_access;
  logic          realign;
  logic          copy_request;
  logic          copy_again_q;

  // A new align toggle is taken between accesses. The copy is made on two
  // edges, because the request toggle may resolve a cycle after the align
  // toggle that followed it.
  assign realign      = (align_sync != echo_q) & (access_state_q == ACCESS_IDLE) & ~copy_again_q;
  assign copy_request = rst_n & (realign | copy_again_q);

  assign start_access = live_q & (align_sync == echo_q) & ~copy_again_q
                      & (access_state_q == ACCESS_IDLE) & (request_sync != acknowledge_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q         <= 1'b0;
      copy_again_q   <= 1'b0;
      access_state_q <= ACCESS_IDLE;
      reg_req        <= 1'b0;
    end else begin
      reg_req      <= start_access;
      copy_again_q <= realign;

      // The live flag rises before the echo changes, so the pclk side never
      // sees a cleared flag with the new echo
      if (realign) begin
        live_q <= 1'b1;
      end

      unique case (access_state_q)
        ACCESS_IDLE: begin
          if (start_access) begin
            access_state_q <= ACCESS_START;
          end
        end

        ACCESS_START: begin
          access_state_q <= ACCESS_READ;
        end

        ACCESS_READ: begin
          access_state_q <= ACCESS_ANSWER;
        end

        default: begin
          access_state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The echo takes the align toggle on the second copy edge
  always_ff @(posedge clk) begin
    if (rst_n && copy_again_q) begin
      echo_q <= align_sync;
    end
  end

  // The acknowledge toggle is not reset, so a reset alone never completes
  // a pending access
  always_ff @(posedge clk) begin
    if (copy_request) begin
      acknowledge_q <= request_sync;
    end else if (rst_n && (access_state_q == ACCESS_ANSWER)) begin
      acknowledge_q <= ~acknowledge_q;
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
    if (access_state_q == ACCESS_READ) begin
      held_rdata_q <= reg_rdata;
    end
  end

endmodule
