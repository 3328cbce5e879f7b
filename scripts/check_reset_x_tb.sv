// ============================================================================
// check_reset_x_tb.sv  Control outputs known after the shortest resets
// ============================================================================

`timescale 1ns/1ps

module check_reset_x_tb;

  localparam real CORE_PERIOD  = 0.909;
  localparam real PCLK_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 2000;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic pclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn    = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // pclk starts off the core clock's grid
  initial begin
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;

  wire  [15:0]  scan_out;
  wire          s_axis_tready;
  wire  [3:0]   m_ref_arid;
  wire  [31:0]  m_ref_araddr;
  wire  [7:0]   m_ref_arlen;
  wire  [2:0]   m_ref_arsize;
  wire  [1:0]   m_ref_arburst;
  wire          m_ref_arlock;
  wire  [3:0]   m_ref_arcache;
  wire  [2:0]   m_ref_arprot;
  wire  [3:0]   m_ref_arqos;
  wire          m_ref_arvalid;
  wire          m_ref_rready;
  wire  [3:0]   m_out_awid;
  wire  [31:0]  m_out_awaddr;
  wire  [7:0]   m_out_awlen;
  wire  [2:0]   m_out_awsize;
  wire  [1:0]   m_out_awburst;
  wire          m_out_awlock;
  wire  [3:0]   m_out_awcache;
  wire  [2:0]   m_out_awprot;
  wire  [3:0]   m_out_awqos;
  wire          m_out_awvalid;
  wire  [255:0] m_out_wdata;
  wire  [31:0]  m_out_wstrb;
  wire          m_out_wlast;
  wire          m_out_wvalid;
  wire          m_out_bready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  fbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tdest  (4'd0),
    .m_ref_arid    (m_ref_arid),
    .m_ref_araddr  (m_ref_araddr),
    .m_ref_arlen   (m_ref_arlen),
    .m_ref_arsize  (m_ref_arsize),
    .m_ref_arburst (m_ref_arburst),
    .m_ref_arlock  (m_ref_arlock),
    .m_ref_arcache (m_ref_arcache),
    .m_ref_arprot  (m_ref_arprot),
    .m_ref_arqos   (m_ref_arqos),
    .m_ref_arvalid (m_ref_arvalid),
    .m_ref_arready (1'b1),
    .m_ref_rid     (4'd0),
    .m_ref_rdata   (256'd0),
    .m_ref_rresp   (2'd0),
    .m_ref_rlast   (1'b0),
    .m_ref_rvalid  (1'b0),
    .m_ref_rready  (m_ref_rready),
    .m_out_awid    (m_out_awid),
    .m_out_awaddr  (m_out_awaddr),
    .m_out_awlen   (m_out_awlen),
    .m_out_awsize  (m_out_awsize),
    .m_out_awburst (m_out_awburst),
    .m_out_awlock  (m_out_awlock),
    .m_out_awcache (m_out_awcache),
    .m_out_awprot  (m_out_awprot),
    .m_out_awqos   (m_out_awqos),
    .m_out_awvalid (m_out_awvalid),
    .m_out_awready (1'b1),
    .m_out_wdata   (m_out_wdata),
    .m_out_wstrb   (m_out_wstrb),
    .m_out_wlast   (m_out_wlast),
    .m_out_wvalid  (m_out_wvalid),
    .m_out_wready  (1'b1),
    .m_out_bid     (4'd0),
    .m_out_bresp   (2'd0),
    .m_out_bvalid  (1'b0),
    .m_out_bready  (m_out_bready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Raised once each domain's logic is in reset
  event core_logic_reset;
  event apb_logic_reset;

  int  errors = 0;
  int  core_samples = 0;
  int  apb_samples = 0;
  bit  core_known = 0;
  bit  core_closed = 0;
  bit  apb_known = 0;
  bit  apb_closed = 0;

  // Icarus's $isunknown called known concatenations of gate outputs unknown,
  // so the parity is tested instead, which any X or Z bit makes unknown
  function automatic bit unknown(logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic complain(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  // Outputs are read at each falling edge. Valid and ready outputs must be
  // low from the third edge of a reset, and every control output known once
  // the domain has left reset. Address and control fields count only with
  // their valid.
  always @(negedge core_clk) begin
    if (core_closed && (s_axis_tready !== 1'b0 || m_ref_arvalid !== 1'b0 || m_ref_rready !== 1'b0 ||
                        m_out_awvalid !== 1'b0 || m_out_wvalid !== 1'b0 || m_out_bready !== 1'b0)) begin
      complain($sformatf("core ports open in reset: tready %b arvalid %b rready %b awvalid %b wvalid %b bready %b",
                         s_axis_tready, m_ref_arvalid, m_ref_rready, m_out_awvalid, m_out_wvalid, m_out_bready));
    end
    if (core_known) begin
      core_samples++;
      // With scan_en low a routed chain's last register drives scan_out, and
      // that register holds data that no reset clears, so scan_out is no
      // control output here
      if (unknown({s_axis_tready, m_ref_arvalid, m_ref_rready, m_out_awvalid, m_out_wvalid, m_out_bready})) begin
        complain($sformatf("core outputs unknown: tready %b arvalid %b rready %b awvalid %b wvalid %b bready %b",
                           s_axis_tready, m_ref_arvalid, m_ref_rready, m_out_awvalid, m_out_wvalid, m_out_bready));
      end
      if (m_ref_arvalid === 1'b1 &&
          unknown({m_ref_arid, m_ref_araddr, m_ref_arlen, m_ref_arsize, m_ref_arburst, m_ref_arlock,
                   m_ref_arcache, m_ref_arprot, m_ref_arqos})) begin
        complain("AR fields unknown with arvalid");
      end
      if (m_out_awvalid === 1'b1 &&
          unknown({m_out_awid, m_out_awaddr, m_out_awlen, m_out_awsize, m_out_awburst, m_out_awlock,
                   m_out_awcache, m_out_awprot, m_out_awqos})) begin
        complain("AW fields unknown with awvalid");
      end
      if (m_out_wvalid === 1'b1 && unknown({m_out_wstrb, m_out_wlast})) begin
        complain("W fields unknown with wvalid");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_closed && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0)) begin
      complain($sformatf("APB outputs not low in reset: pready %b pslverr %b irq %b",
                         apb_pready, apb_pslverr, irq));
    end
    if (apb_known) begin
      apb_samples++;
      if (unknown({apb_pready, apb_pslverr, irq})) begin
        complain($sformatf("APB outputs unknown: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, irq));
      end
      if (apb_pready === 1'b1 && unknown(apb_prdata)) begin
        complain($sformatf("prdata %h with pready", apb_prdata));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Reads FEATURE until the bridge has resynchronized, so prdata and pslverr
  // are seen in use
  task automatic read_feature(output bit refused, output logic [31:0] data);
    @(posedge pclk);
    #1 apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready === 1'b0);
    refused = apb_pslverr;
    data = apb_prdata;
    @(posedge pclk);
    #1 apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    bit refused;
    logic [31:0] data;
    int tries;
    int core_cycles;

    // Both resets for four edges of their clocks from time zero, unless a
    // longer core reset is asked for
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) core_cycles = RESET_CYCLES;
    fork
      begin
        repeat (3) @(posedge core_clk);
        #0.1 core_closed = 1;
        -> core_logic_reset;
        repeat (core_cycles - 3) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        core_closed = 0;
        repeat (4) @(posedge core_clk);
        #0.1 core_known = 1;
      end
      begin
        repeat (3) @(posedge pclk);
        #1 apb_closed = 1;
        -> apb_logic_reset;
        repeat (RESET_CYCLES - 3) @(posedge pclk);
        #2 presetn = 1'b1;
        apb_closed = 0;
        repeat (4) @(posedge pclk);
        #1 apb_known = 1;
      end
    join

    tries = 0;
    do begin
      read_feature(refused, data);
      tries++;
    end while (refused === 1'b1 && tries < 20);
    if (refused !== 1'b0 || unknown(data)) begin
      complain($sformatf("FEATURE read: pslverr %b prdata %h after %0d tries", refused, data, tries));
    end
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (errors == 0) begin
      $display("PASS reset x: control outputs known in %0d core and %0d pclk cycles after resets of %0d and %0d cycles",
               core_samples, apb_samples, core_cycles, RESET_CYCLES);
    end else begin
      $display("FAIL reset x: %0d unknown or open outputs after resets of %0d core and %0d pclk cycles",
               errors, core_cycles, RESET_CYCLES);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("FAIL reset x: the run did not end");
    $finish;
  end

endmodule
