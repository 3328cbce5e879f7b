// ============================================================================
// resync_env.sv  Clocks and power-up resets for the resync proof
// ============================================================================

module bridge_resync_env #(
  parameter int CORE_HOLD     = 1,
  parameter int PCLK_HOLD_MIN = 10,
  parameter int PCLK_HOLD_MAX = 12
) (
  input logic        core_clk,
  input logic        pclk,
  input logic        p_rst_n,
  input logic        p_port_en,
  input logic        rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0]  apb_pstrb,
  input logic [31:0] reg_rdata,
  input logic        irq_core
);

  // ==========================================================================
  // Bridge
  // ==========================================================================

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;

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
  // Clocks
  // ==========================================================================

  // A step is half a core_clk period when CORE_HOLD is 1. pclk then holds
  // each level for 10 to 12 steps, which is 10 ns against 909 ps with the
  // phase free to drift.
  logic       first         = 1'b1;
  logic       core_clk_past = 1'b0;
  logic       pclk_past     = 1'b0;
  logic [4:0] core_held     = 5'd0;
  logic [4:0] pclk_held     = 5'd0;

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
      assume ((core_clk != core_clk_past) == (core_held == CORE_HOLD));
      if (pclk != pclk_past) begin
        assume (pclk_held >= PCLK_HOLD_MIN);
      end
      assume (pclk_held <= PCLK_HOLD_MAX);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is held for at least four edges of its clock. Flops start at
  // any value, and both domains stay in reset until presetn has been seen on
  // four pclk edges.
  logic       rst_n_past      = 1'b0;
  logic       p_rst_n_past    = 1'b0;
  logic       powered_up      = 1'b0;
  logic [2:0] core_reset_edges = 3'd0;
  logic [2:0] apb_reset_edges  = 3'd0;

  always @($global_clock) begin
    rst_n_past   <= rst_n;
    p_rst_n_past <= p_rst_n;
    if (rst_n) begin
      core_reset_edges <= 3'd0;
    end else if (core_clk && !core_clk_past && (core_reset_edges != 3'd4)) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end
    if (p_rst_n) begin
      apb_reset_edges <= 3'd0;
    end else if (pclk && !pclk_past && (apb_reset_edges != 3'd4)) begin
      apb_reset_edges <= apb_reset_edges + 3'd1;
      if (apb_reset_edges == 3'd3) begin
        powered_up <= 1'b1;
      end
    end
  end

  always @* begin
    if (!first && rst_n && !rst_n_past) begin
      assume (core_reset_edges == 3'd4);
    end
    if (!first && p_rst_n && !p_rst_n_past) begin
      assume (apb_reset_edges == 3'd4);
    end
    if (!powered_up) begin
      assume (!p_rst_n);
      assume (!rst_n);
    end
  end

endmodule
