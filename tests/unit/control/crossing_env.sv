// ============================================================================
// crossing_env.sv  Bridge port checks under free resets and clocks
// ============================================================================

module bridge_crossing_env #(
  parameter int         CORE_HOLD_MIN  = 1,
  parameter int         CORE_HOLD_MAX  = 1,
  parameter int         PCLK_HOLD_MIN  = 10,
  parameter int         PCLK_HOLD_MAX  = 12,
  parameter int         POWER_UP_RULE  = 0,
  parameter int         POWER_UP_EDGES = 4,
  parameter logic [7:0] CHECKS         = 8'hff,
  parameter bit         REACH          = 1'b0
) (
  input logic core_clk,
  input logic pclk,
  input logic core_reset_in_n,
  input logic apb_reset_in_n,
  input logic start,
  input logic watch,
  input logic back_to_back,
  input logic next_write,
  input logic core_rdata,
  input logic irq_core
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A step is the shortest clock level. Each clock holds a level for its
  // own range of steps, and a limit of 31 leaves the level unbounded. The
  // rated pair is a core level of one step against a pclk level of 10 to 12.
  logic       first         = 1'b1;
  logic       core_clk_past = 1'b0;
  logic       pclk_past     = 1'b0;
  logic [4:0] core_held     = 5'd0;
  logic [4:0] pclk_held     = 5'd0;
  wire        core_edge     = core_clk && !core_clk_past;
  wire        pclk_edge     = pclk && !pclk_past;

  always @($global_clock) begin
    first         <= 1'b0;
    core_clk_past <= core_clk;
    pclk_past     <= pclk;
    if (core_clk != core_clk_past) begin
      core_held <= 5'd1;
    end else if (core_held != 5'd31) begin
      core_held <= core_held + 5'd1;
    end
    if (pclk != pclk_past) begin
      pclk_held <= 5'd1;
    end else if (pclk_held != 5'd31) begin
      pclk_held <= pclk_held + 5'd1;
    end
  end

  always @* begin
    if (!first) begin
      if (core_clk != core_clk_past) begin
        assume (core_held >= CORE_HOLD_MIN);
      end
      if (CORE_HOLD_MAX < 31) begin
        assume (core_held <= CORE_HOLD_MAX);
      end
      if (pclk != pclk_past) begin
        assume (pclk_held >= PCLK_HOLD_MIN);
      end
      if (PCLK_HOLD_MAX < 31) begin
        assume (pclk_held <= PCLK_HOLD_MAX);
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset input is asynchronous and, once asserted, is held for at
  // least four edges of its own clock. The power-up rules are:
  //   0  none
  //   1  both inputs asserted at power-up
  //   2  core_rst_n asserted from power-up until presetn has been seen low
  //      on POWER_UP_EDGES pclk edges
  //   3  core_rst_n asserted at power-up
  //   4  both inputs asserted at power-up, and presetn held until core_rst_n
  //      has been seen low on POWER_UP_EDGES core_clk edges
  //   5  both inputs asserted from power-up until presetn has been seen low
  //      on four pclk edges and core_rst_n on four core_clk edges
  //   6  both inputs asserted from power-up until presetn has been seen low
  //      on four pclk edges
  logic       core_reset_past  = 1'b0;
  logic       apb_reset_past   = 1'b0;
  logic [2:0] core_reset_edges = 3'd0;
  logic [2:0] apb_reset_edges  = 3'd0;
  logic       core_released    = 1'b0;
  logic       apb_released     = 1'b0;
  logic       core_released_once = 1'b0;
  logic       apb_released_once  = 1'b0;

  always @($global_clock) begin
    core_reset_past <= core_reset_in_n;
    apb_reset_past  <= apb_reset_in_n;
    if (core_reset_in_n) begin
      core_reset_edges <= 3'd0;
    end else if (!first && core_edge && (core_reset_edges != 3'd4)) begin
      core_reset_edges <= core_reset_edges + 3'd1;
      if (core_reset_edges == 3'(POWER_UP_EDGES - 1)) begin
        apb_released <= 1'b1;
      end
      if (core_reset_edges == 3'd3) begin
        apb_released_once <= 1'b1;
      end
    end
    if (apb_reset_in_n) begin
      apb_reset_edges <= 3'd0;
    end else if (!first && pclk_edge && (apb_reset_edges != 3'd4)) begin
      apb_reset_edges <= apb_reset_edges + 3'd1;
      if (apb_reset_edges == 3'(POWER_UP_EDGES - 1)) begin
        core_released <= 1'b1;
      end
      if (apb_reset_edges == 3'd3) begin
        core_released_once <= 1'b1;
      end
    end
  end

  always @* begin
    if (!first && core_reset_in_n && !core_reset_past) begin
      assume (core_reset_edges == 3'd4);
    end
    if (!first && apb_reset_in_n && !apb_reset_past) begin
      assume (apb_reset_edges == 3'd4);
    end
    if (first && (POWER_UP_RULE != 0)) begin
      assume (!core_reset_in_n);
    end
    if (first && ((POWER_UP_RULE == 1) || (POWER_UP_RULE == 4))) begin
      assume (!apb_reset_in_n);
    end
    if ((POWER_UP_RULE == 2) && !core_released) begin
      assume (!core_reset_in_n);
    end
    if ((POWER_UP_RULE == 4) && !apb_released) begin
      assume (!apb_reset_in_n);
    end
    if ((POWER_UP_RULE == 6) && !core_released_once) begin
      assume (!apb_reset_in_n);
      assume (!core_reset_in_n);
    end
    if ((POWER_UP_RULE == 5) && !(core_released_once && apb_released_once)) begin
      assume (!apb_reset_in_n);
      assume (!core_reset_in_n);
    end
  end

  logic core_port_en;
  logic rst_n;
  logic p_port_en;
  logic p_rst_n;

  fbc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_reset_in_n),
    .test_mode  (1'b0),
    .port_en    (core_port_en),
    .rst_n      (rst_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (apb_reset_in_n),
    .test_mode  (1'b0),
    .port_en    (p_port_en),
    .rst_n      (p_rst_n)
  );

  // A domain is judged once its logic has been reset by a full pulse of its
  // reset input, which holds rst_n low on the fourth edge
  logic core_judged = 1'b0;
  logic apb_judged  = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_in_n && (core_reset_edges == 3'd3)) begin
      core_judged <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (!apb_reset_in_n && (apb_reset_edges == 3'd3)) begin
      apb_judged <= 1'b1;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // One access at a time, abandoned when presetn is seen low. Exactly one
  // access, chosen by the solver, carries bit 31 of pwdata as its mark, and
  // every other access carries it low. The other address, data and strobe
  // bits are held at zero and reg_rdata has one free bit, because the
  // bridge only moves them. The mark waits for the first core reset,
  // because a core that was never reset can answer anything.
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [3:0]  apb_pstrb   = 4'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        completes;
  logic        opens;
  logic        marks;
  logic [31:0] setup_wdata;
  logic        watch_issued = 1'b0;

  assign completes   = apb_psel && apb_penable && apb_pready;
  assign opens       = apb_judged && apb_reset_in_n && start &&
                       (!apb_psel || (completes && back_to_back));
  assign marks       = watch && !watch_issued && core_judged;
  assign setup_wdata = {marks, 31'd0};

  always @(posedge pclk) begin
    if (!apb_reset_in_n) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else if (opens) begin
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= next_write;
      apb_pwdata  <= setup_wdata;
    end else if (completes) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else if (apb_psel) begin
      apb_penable <= 1'b1;
    end
  end

  // ==========================================================================
  // Bridge
  // ==========================================================================

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;

  assign reg_rdata = {31'd0, core_rdata};

  fbc_apb_bridge u_bridge (
    .pclk        (pclk),
    .p_rst_n     (p_rst_n),
    .p_port_en   (p_port_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk         (core_clk),
    .rst_n       (rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_rdata   (reg_rdata),
    .irq_core    (irq_core)
  );

  // ==========================================================================
  // Marked access on the pclk side
  // ==========================================================================

  logic        watch_open      = 1'b0;
  logic        watch_closed    = 1'b0;
  logic        watch_write     = 1'b0;
  logic [31:0] watch_wdata     = 32'd0;
  logic        reply_okay      = 1'b0;
  logic        reply_error     = 1'b0;
  logic [31:0] reply_prdata    = 32'd0;
  logic [1:0]  reply_performs  = 2'd0;
  logic        reply_live      = 1'b0;
  logic [31:0] reply_expected  = 32'd0;
  logic        rdata_due       = 1'b0;
  logic        perform_early   = 1'b0;
  logic        perform_late    = 1'b0;
  logic        perform_wrong   = 1'b0;
  logic [1:0]  performs        = 2'd0;
  logic        performed_live  = 1'b0;
  logic [31:0] performed_rdata = 32'd0;

  always @(posedge pclk) begin
    if (watch_open && !apb_reset_in_n) begin
      watch_open <= 1'b0;
    end else if (watch_open && completes) begin
      watch_open     <= 1'b0;
      watch_closed   <= 1'b1;
      reply_okay     <= !apb_pslverr;
      reply_error    <= apb_pslverr;
      reply_prdata   <= apb_prdata;
      reply_performs <= performs;
      reply_live     <= performed_live;
      reply_expected <= performed_rdata;
    end
    if (opens && marks) begin
      watch_issued <= 1'b1;
      watch_open   <= 1'b1;
      watch_write  <= next_write;
      watch_wdata  <= setup_wdata;
    end
  end

  // ==========================================================================
  // Marked access on the core side
  // ==========================================================================

  // A perform is a reg_req taken by the register file, so rst_n is high at
  // the edge. Read data is taken at the edge after it.
  wire performing = core_judged && rst_n && reg_req && reg_wdata[31];

  always @(posedge core_clk) begin
    rdata_due <= performing;
    if (rdata_due) begin
      performed_rdata <= reg_rdata;
    end
    if (!rst_n) begin
      performed_live <= 1'b0;
    end
    if (performing) begin
      performed_live <= 1'b1;
      if (performs != 2'd2) begin
        performs <= performs + 2'd1;
      end
      if (!watch_issued) begin
        perform_early <= 1'b1;
      end
      if (watch_closed) begin
        perform_late <= 1'b1;
      end
      if ((reg_write != watch_write) || (reg_addr != 12'd0) ||
          (reg_wdata != watch_wdata) || (reg_strb != 4'd0)) begin
        perform_wrong <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @* begin
    if (!first) begin
      if (CHECKS[0]) replayed:           assert (performs != 2'd2);
      if (CHECKS[1]) performed_unissued: assert (!perform_early);
      if (CHECKS[2]) performed_late:     assert (!perform_late);
      if (CHECKS[3]) wrong_fields:       assert (!perform_wrong);
      if (CHECKS[4]) lost:               assert (!reply_okay || (reply_performs == 2'd1));
      if (CHECKS[5]) wrong_read_data:    assert (!reply_okay || watch_write || (reply_prdata == reply_expected));
      if (CHECKS[6]) error_performed:    assert (!reply_error || !reply_live);
      if (CHECKS[7]) error_read_data:    assert (!reply_error || (reply_prdata == 32'd0));
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================

  // Asserted only to show that a configuration reaches a marked perform
  always @* begin
    if (!first && REACH) begin
      reach_marked_perform: assert (performs == 2'd0);
    end
  end

  always @* begin
    if (!first) begin
      read_answered:  cover (reply_okay && !watch_write && (reply_expected[0] == 1'b1));
      write_answered: cover (reply_okay && watch_write);
      error_answered: cover (reply_error);
    end
  end

endmodule
