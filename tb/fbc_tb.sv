// ============================================================================
// fbc_tb.sv  Self-checking top-level testbench
// ============================================================================

module fbc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic core_early = 1'b0;
  logic pclk       = 1'b0;
  logic pclk_early = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn    = 1'b0;

  // The core_clk period, which the resets run lengthens for one segment
  real core_period_ns = 0.909;

  // Each early strobe leads its clock edge; bench processes sample on it
  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    #(0.3);
    forever begin
      period = core_period_ns;
      high   = $floor(period * 500.0 + 0.5) / 1000.0;
      core_early = 1'b1;
      #(0.05);
      core_clk = 1'b1;
      core_cycle++;
      #(high - 0.05);
      core_early = 1'b0;
      #(0.05);
      core_clk = 1'b0;
      #(period - high - 0.05);
    end
  end

  // pclk is 10 ns with an offset that is no multiple of the core period
  initial begin
    #(3.217);
    forever begin
      pclk_early = 1'b1;
      #(1.0);
      pclk = 1'b1;
      pclk_cycle++;
      #(4.0);
      pclk_early = 1'b0;
      #(1.0);
      pclk = 1'b0;
      #(4.0);
    end
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic [3:0]   s_axis_tdest;
  logic [3:0]   m_ref_arid;
  logic [31:0]  m_ref_araddr;
  logic [7:0]   m_ref_arlen;
  logic [2:0]   m_ref_arsize;
  logic [1:0]   m_ref_arburst;
  logic         m_ref_arlock;
  logic [3:0]   m_ref_arcache;
  logic [2:0]   m_ref_arprot;
  logic [3:0]   m_ref_arqos;
  logic         m_ref_arvalid;
  logic         m_ref_arready;
  logic [3:0]   m_ref_rid;
  logic [255:0] m_ref_rdata;
  logic [1:0]   m_ref_rresp;
  logic         m_ref_rlast;
  logic         m_ref_rvalid;
  logic         m_ref_rready;
  logic [3:0]   m_out_awid;
  logic [31:0]  m_out_awaddr;
  logic [7:0]   m_out_awlen;
  logic [2:0]   m_out_awsize;
  logic [1:0]   m_out_awburst;
  logic         m_out_awlock;
  logic [3:0]   m_out_awcache;
  logic [2:0]   m_out_awprot;
  logic [3:0]   m_out_awqos;
  logic         m_out_awvalid;
  logic         m_out_awready;
  logic [255:0] m_out_wdata;
  logic [31:0]  m_out_wstrb;
  logic         m_out_wlast;
  logic         m_out_wvalid;
  logic         m_out_wready;
  logic [3:0]   m_out_bid;
  logic [1:0]   m_out_bresp;
  logic         m_out_bvalid;
  logic         m_out_bready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  fbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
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
    .m_ref_arready (m_ref_arready),
    .m_ref_rid     (m_ref_rid),
    .m_ref_rdata   (m_ref_rdata),
    .m_ref_rresp   (m_ref_rresp),
    .m_ref_rlast   (m_ref_rlast),
    .m_ref_rvalid  (m_ref_rvalid),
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
    .m_out_awready (m_out_awready),
    .m_out_wdata   (m_out_wdata),
    .m_out_wstrb   (m_out_wstrb),
    .m_out_wlast   (m_out_wlast),
    .m_out_wvalid  (m_out_wvalid),
    .m_out_wready  (m_out_wready),
    .m_out_bid     (m_out_bid),
    .m_out_bresp   (m_out_bresp),
    .m_out_bvalid  (m_out_bvalid),
    .m_out_bready  (m_out_bready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq)
  );

  fbc_tb_stream_source u_stream (
    .clk_early  (core_early),
    .core_rst_n (core_rst_n),
    .tdata      (s_axis_tdata),
    .tvalid     (s_axis_tvalid),
    .tready     (s_axis_tready),
    .tlast      (s_axis_tlast),
    .tuser      (s_axis_tuser),
    .tdest      (s_axis_tdest)
  );

  fbc_tb_axi_read_slave u_read_slave (
    .clk_early  (core_early),
    .core_rst_n (core_rst_n),
    .araddr     (m_ref_araddr),
    .arlen      (m_ref_arlen),
    .arvalid    (m_ref_arvalid),
    .arready    (m_ref_arready),
    .rid        (m_ref_rid),
    .rdata      (m_ref_rdata),
    .rresp      (m_ref_rresp),
    .rlast      (m_ref_rlast),
    .rvalid     (m_ref_rvalid),
    .rready     (m_ref_rready)
  );

  fbc_tb_axi_write_slave u_write_slave (
    .clk_early  (core_early),
    .core_rst_n (core_rst_n),
    .awaddr     (m_out_awaddr),
    .awlen      (m_out_awlen),
    .awvalid    (m_out_awvalid),
    .awready    (m_out_awready),
    .wdata      (m_out_wdata),
    .wvalid     (m_out_wvalid),
    .wready     (m_out_wready),
    .bid        (m_out_bid),
    .bresp      (m_out_bresp),
    .bvalid     (m_out_bvalid),
    .bready     (m_out_bready)
  );

  fbc_tb_axi_checker u_axi_checker (
    .clk_early  (core_early),
    .core_rst_n (core_rst_n),
    .arid       (m_ref_arid),
    .araddr     (m_ref_araddr),
    .arlen      (m_ref_arlen),
    .arsize     (m_ref_arsize),
    .arburst    (m_ref_arburst),
    .arlock     (m_ref_arlock),
    .arcache    (m_ref_arcache),
    .arprot     (m_ref_arprot),
    .arqos      (m_ref_arqos),
    .arvalid    (m_ref_arvalid),
    .arready    (m_ref_arready),
    .awid       (m_out_awid),
    .awaddr     (m_out_awaddr),
    .awlen      (m_out_awlen),
    .awsize     (m_out_awsize),
    .awburst    (m_out_awburst),
    .awlock     (m_out_awlock),
    .awcache    (m_out_awcache),
    .awprot     (m_out_awprot),
    .awqos      (m_out_awqos),
    .awvalid    (m_out_awvalid),
    .awready    (m_out_awready),
    .wdata      (m_out_wdata),
    .wstrb      (m_out_wstrb),
    .wlast      (m_out_wlast),
    .wvalid     (m_out_wvalid),
    .wready     (m_out_wready),
    .bvalid     (m_out_bvalid),
    .bready     (m_out_bready)
  );

  fbc_tb_apb_master u_apb (
    .clk_early (pclk_early),
    .presetn   (presetn),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  fbc_tb_reset_checker u_reset_checker (
    .core_early (core_early),
    .core_rst_n (core_rst_n),
    .tready     (s_axis_tready),
    .arvalid    (m_ref_arvalid),
    .rready     (m_ref_rready),
    .awvalid    (m_out_awvalid),
    .wvalid     (m_out_wvalid),
    .bready     (m_out_bready),
    .pclk_early (pclk_early),
    .presetn    (presetn),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .irq        (irq)
  );

  // Reference read bursts by start address, counted at their handshake
  int unsigned ar_count [int unsigned];

  always @(posedge core_early) begin
    if (m_ref_arvalid === 1'b1 && m_ref_arready === 1'b1) begin
      ar_count[m_ref_araddr] = ar_count.exists(m_ref_araddr) ? ar_count[m_ref_araddr] + 1 : 1;
    end
  end

  // Read bursts by the cycle of their first offer
  typedef struct {
    longint unsigned cycle;
    logic [31:0]     address;
    int              beats;
  } offer_t;

  offer_t ar_offers[$];
  bit ar_pending = 0;

  always @(posedge core_early) begin
    if (!core_rst_n) begin
      ar_pending = 0;
    end else begin
      if (m_ref_arvalid === 1'b1 && !ar_pending) begin
        ar_offers.push_back('{cycle: core_cycle, address: m_ref_araddr, beats: int'(m_ref_arlen) + 1});
      end
      ar_pending = m_ref_arvalid === 1'b1 && m_ref_arready !== 1'b1;
    end
  end

  // Read beats that the slave still owes
  int reads_owed = 0;

  always @(posedge core_early) begin
    if (!core_rst_n) begin
      reads_owed = 0;
    end else begin
      if (m_ref_arvalid === 1'b1 && m_ref_arready === 1'b1) reads_owed += int'(m_ref_arlen) + 1;
      if (m_ref_rvalid === 1'b1 && m_ref_rready === 1'b1) reads_owed--;
    end
  end

  // ==========================================================================
  // Expected state of the block
  // ==========================================================================

  string test_name = "";
  bit ending = 0;

  int unsigned cam_hdr_base   [CAMERAS];
  int unsigned cam_pay_base   [CAMERAS];
  int          cam_width      [CAMERAS];
  int          cam_height     [CAMERAS];
  int          cam_count      [CAMERAS];
  bit          cam_valid      [CAMERAS];
  int          cam_tag        [CAMERAS];
  int          cam_case       [CAMERAS];
  FrameArea    cam_area       [CAMERAS];

  logic [31:0] events_model     = '0;
  logic [31:0] done_info_model  = '0;
  int          frame_count      = 0;
  logic [31:0] irq_enable_model = '0;
  bit          stop_model       = 0;
  int          irq_quiet        = 0;
  logic [31:0] desc_shadow [4] = '{default: '0};
  bit          desc_known       = 0;
  int unsigned next_address     = 32'hA5A4_0000;

  FrameArea unchecked[$];

  // Rate figures of whole strips after each frame's first
  longint unsigned wide_cycles   = 0;
  longint unsigned wide_tiles    = 0;
  longint unsigned narrow_cycles = 0;
  longint unsigned narrow_tiles  = 0;
  int latency_figure = -1;

  function automatic void reset_model();
    foreach (cam_valid[c]) begin
      cam_hdr_base[c] = 0;
      cam_pay_base[c] = 0;
      cam_width[c]    = 0;
      cam_height[c]   = 0;
      cam_count[c]    = 0;
      cam_valid[c]    = 0;
      cam_tag[c]      = 0;
      cam_case[c]     = -1;
      cam_area[c]     = null;
    end
    events_model     = '0;
    done_info_model  = '0;
    frame_count      = 0;
    irq_enable_model = '0;
    stop_model       = 0;
    desc_known       = 0;
    unchecked.delete();
  endfunction

  initial reset_model();

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic end_run();
    if (ending) return;
    ending = 1;
    if (test_name == "workload" && wide_tiles != 0 && narrow_tiles != 0 && latency_figure >= 0) begin
      $display("FIGURE cycles_per_tile %0.4f", real'(wide_cycles) / real'(wide_tiles));
      $display("FIGURE narrow_cycles_per_tile %0.4f", real'(narrow_cycles) / real'(narrow_tiles));
      $display("FIGURE ingest_latency_max %0d", latency_figure);
      $display("FIGURE lanes %0d", lanes);
    end

    // Waits under the discarded-beat allowances of the stream source
    if (u_stream.error_windows != 0) begin
      $display("stream errors in lines 0 to 2: %0d, beats after %0d of them waited, at most %0d cycles in all",
               u_stream.error_windows, u_stream.window_waits_seen, u_stream.window_waits_most);
    end
    if (u_stream.frames_behind_discard != 0) begin
      $display("frames behind discarded beats: %0d, fourth beat waited in %0d", u_stream.frames_behind_discard,
               u_stream.fourth_beat_waits);
    end

    if (error_count == 0) begin
      $display("run %s: %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish(0);
  endtask

  always @(posedge core_early) begin
    if ((error_count >= ERROR_LIMIT || stop_requested) && !ending) end_run();
  end

  // An interrupt with nothing enabled is an error at any time
  always @(posedge pclk_early) begin
    if (irq_enable_model == 0) irq_quiet++;
    else irq_quiet = 0;
    if (apb_checks_on && irq_quiet > 4 && irq) begin
      fail("irq high with every enable clear");
    end
  end

  // An errored frame has no header row to wait for, so it finishes once its
  // abort marker has passed the coding pipeline (within the 16-cycle ingest
  // bound) and its last payload burst is answered, within 20 cycles in the
  // runs that use this bound
  localparam int ERROR_FINISH_CYCLES = 200;

  // The error beat becomes line_error one edge after its handshake and job_abort one edge later
  localparam int ABANDON_CYCLES = 2;

  // How the next frame's descriptor meets a dropped one-beat item
  localparam int FOLLOW_UNARMED = 0;
  localparam int FOLLOW_ARMED   = 1;
  localparam int FOLLOW_CUT     = 2;

  // Test procedures live in a class, because Verilator inlines a module's
  // tasks at every call and the runs would expand to an enormous coroutine.
  class Bench;

    // Results of timed tasks are kept here. Verilator can lose a local that a
    // timed task sets through an output argument.
    logic [31:0]     apb_data   = '0;
    bit              apb_error  = 0;
    int              apb_cycles = 0;
    logic [31:0]     read_value = '0;
    longint unsigned left_reset = 0;
    bit              count_reached = 0;
    bit              stream_done = 0;

    task automatic core_edges(int count);
      repeat (count) @(posedge core_early);
    endtask

    task automatic pclk_edges(int count);
      repeat (count) @(posedge pclk_early);
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      u_apb.access(write, address, data, strobes);
      apb_data   = u_apb.result_data;
      apb_error  = u_apb.result_error;
      apb_cycles = u_apb.result_cycles;
      if (u_apb.result_aborted) fail($sformatf("APB access to 0x%03h aborted", address));
      if (write && address == REG_IRQ_ENABLE && !apb_error && strobes[1]) begin
        irq_enable_model = data & 32'h0000_1F00;
      end
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF,
                             int bound = 8);
      apb_access(1, address, data, strobes);
      if (apb_error) fail($sformatf("APB write 0x%03h = 0x%08h: pslverr", address, data));
      if (apb_cycles > bound) fail($sformatf("APB write 0x%03h took %0d pclk cycles", address, apb_cycles));
    endtask

    task automatic reg_read(logic [11:0] address, int bound = 8);
      apb_access(0, address, '0, 4'h0);
      read_value = apb_data;
      if (apb_error) fail($sformatf("APB read 0x%03h: pslverr", address));
      if (apb_cycles > bound) fail($sformatf("APB read 0x%03h took %0d pclk cycles", address, apb_cycles));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what, int bound = 8);
      reg_read(address, bound);
      if (read_value !== expected) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, read_value,
                       expected));
      end
    endtask

    task automatic check_feature();
      reg_read(REG_FEATURE);
      if (read_value[31:8] != 24'h00010C || (read_value[7:0] != 4 && read_value[7:0] != 8)) begin
        fail($sformatf("FEATURE reads 0x%08h", read_value));
      end
      lanes = (read_value[7:0] == 4) ? 4 : 8;
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Changes stay clear of the sample strobe ahead of each edge
    task automatic core_reset(int cycles);
      @(posedge core_early);
      #(CORE_DRIVE_NS + $urandom_range(500) / 1000.0);
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge core_clk);
      #(0.1 + $urandom_range(500) / 1000.0);
      core_rst_n = 1'b1;
      reset_model();
    endtask

    task automatic apb_reset(int cycles);
      @(posedge pclk_early);
      #(APB_DRIVE_NS + $urandom_range(5000) / 1000.0);
      presetn = 1'b0;
      repeat (cycles) @(posedge pclk);
      #(1.0 + $urandom_range(5000) / 1000.0);
      presetn = 1'b1;
    endtask

    // The core leaves reset by the fourth edge after the rise
    task automatic leave_core_reset();
      while (!core_rst_n) @(posedge core_clk);
      repeat (4) @(posedge core_clk);
      left_reset = pclk_cycle;
    endtask

    // Refused accesses take no wait state and read zero; refusals end within
    // 12 pclk cycles of the core leaving reset.
    function automatic void check_refusal(longint unsigned started, longint unsigned left);
      if (apb_error && (apb_data != 0 || apb_cycles != 2)) begin
        fail($sformatf("refused access: prdata 0x%08h after %0d cycles", apb_data, apb_cycles));
      end
      if (apb_error && started > left + 12) begin
        fail($sformatf("access refused %0d pclk cycles after the core left reset", started - left));
      end
    endfunction

    // A constant stored before a loop that a timed call updates is propagated
    // past the loop by Verilator, so the loop tests at its end.
    task automatic wait_bridge(longint unsigned left);
      int tries = 0;
      do begin
        longint unsigned started = pclk_cycle + 1;
        apb_access(0, REG_FEATURE, '0, 4'h0);
        check_refusal(started, left);
        if (!apb_error && lanes == 0) lanes = apb_data[7:0];
        if (!apb_error && (apb_data[31:8] != 24'h00010C || apb_data[7:0] != 8'(lanes))) begin
          fail($sformatf("FEATURE reads 0x%08h after a reset", apb_data));
        end
        tries++;
      end while (apb_error && tries < 40);
      if (apb_error) fatal("APB bridge never resynchronized after a reset");
    endtask

    // Frames refer to their reference and base by index in their own case
    // file, so a run that moves to another file drops the cases it had
    string case_name = "";

    function automatic void load_run_cases(string name);
      case_name = name;
      cases.delete();
      load_cases({"tests/cases/", name, ".hex"});
      foreach (cases[i]) begin
        FrameArea area = new();
        area.frame = cases[i];
        area.label = $sformatf("%s frame %0d", name, i);
        area.strips_expected = cases[i].strips;
        area.coded_key = cases[i].coded_key;
        area.reference = cases[i].reference;
        void'(decode_image(area, 0));
      end
    endfunction

    task automatic start_run(string first_cases);
      int unsigned seed = 1;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      load_run_cases(first_cases);

      // Both resets from time zero; the core leaves first
      core_edges(8);
      core_checks_on = 1;
      core_edges(12);
      @(posedge core_early);
      #(CORE_DRIVE_NS);
      core_rst_n = 1'b1;
      pclk_edges(4);
      apb_checks_on = 1;
      @(posedge pclk_early);
      #(APB_DRIVE_NS);
      presetn = 1'b1;

      // First access in the first cycle after both resets; it may be refused
      // until the bridge has resynchronized with the core.
      pclk_edges(3);
      lanes = 0;
      wait_bridge(pclk_cycle);
      check_feature();
    endtask

    // ========================================================================
    // Frames
    // ========================================================================

    function automatic int unsigned allocate(int unsigned bytes);
      int unsigned base = next_address + 32 * $urandom_range(127);
      next_address = base + ((bytes + 31) & ~32'd31) + 32;
      return base;
    endfunction

    // Place a frame case in memory
    function automatic FrameArea new_area(int index, int camera);
      FrameCase frame = cases[index];
      FrameArea area = new();
      area.frame = frame;
      area.camera = camera;
      area.label = $sformatf("%s frame %0d (camera %0d)", case_name, index, camera);
      area.hdr_word = allocate(32 * frame.strips * frame.row_words) >> 5;
      area.pay_word = allocate(32 * frame.payload_count) >> 5;
      area.strips_expected = frame.strips;
      area.coded_key = frame.coded_key;
      area.fell_back = !frame.desc_key && frame.coded_key;
      area.reference = frame.reference;
      clear_words(area.hdr_word, frame.strips * frame.row_words);
      clear_words(area.pay_word, frame.payload_count);
      areas.push_back(area);
      return area;
    endfunction

    function automatic StreamJob new_job(FrameArea area, int gap_percent);
      StreamJob job = new(area.frame, area.label, area.camera);
      job.area = area;
      job.has_area = 1;
      job.gap_percent = gap_percent;
      return job;
    endfunction

    function automatic StreamJob prepare(int index, int camera, int gap_percent);
      return new_job(new_area(index, camera), gap_percent);
    endfunction

    task automatic write_desc(int slot, logic [11:0] address, logic [31:0] value);
      if (!desc_known || desc_shadow[slot] != value) reg_write(address, value);
      desc_shadow[slot] = value;
    endtask

    // Only changed descriptor registers are written, to arm within a short frame
    task automatic arm(FrameArea area);
      FrameCase frame = area.frame;
      write_desc(0, REG_DESC_FRAME, {23'd0, frame.desc_key, 4'd0, 4'(area.camera)});
      write_desc(1, REG_DESC_SIZE, {4'd0, 12'(frame.height), 4'd0, 12'(frame.width)});
      write_desc(2, REG_DESC_HDR_BASE, area.hdr_word << 5);
      write_desc(3, REG_DESC_PAY_BASE, area.pay_word << 5);
      desc_known = 1;
      reg_write(REG_CTRL, {30'd0, stop_model, 1'b1});
    endtask

    task automatic send(StreamJob job);
      u_stream.send(job);
    endtask

    // Camera table as the block keeps it, from the frame's tuser
    function automatic void frame_started(FrameArea area);
      int c = area.camera;
      FrameCase frame = area.frame;
      bit fallback = !frame.desc_key
                     && (!cam_valid[c] || cam_width[c] != frame.width || cam_height[c] != frame.height);
      if (fallback != area.fell_back) begin
        fail($sformatf("bench: %s fallback %0d in the case file, %0d in the camera table",
                       area.label, area.fell_back, fallback));
      end
      if (area.coded_key) begin
        cam_hdr_base[c] = area.hdr_word << 5;
        cam_pay_base[c] = area.pay_word << 5;
        cam_width[c]    = frame.width;
        cam_height[c]   = frame.height;
        cam_count[c]    = 0;
        cam_valid[c]    = 1;
        cam_tag[c]      = (cam_tag[c] + 1) % 16;
        cam_case[c]     = frame.index;
        cam_area[c]     = area;
        if (fallback) events_model[STATUS_KEY_FALLBACK] = 1;
      end else if (cam_case[c] != frame.reference) begin
        fail($sformatf("bench: %s codes against frame %0d, camera holds frame %0d",
                       area.label, frame.reference, cam_case[c]));
      end
      unchecked.push_back(area);
    endfunction

    task automatic wait_taken(StreamJob job);
      longint unsigned limit = core_cycle + 30000;
      while (!job.taken && core_cycle < limit) @(posedge core_early);
      if (!job.taken) fatal($sformatf("%s: tuser beat never taken", job.label));
      if (job.has_area && !job.expect_drop) frame_started(job.area);
    endtask

    task automatic wait_sent(StreamJob job);
      longint unsigned limit = core_cycle + 60000;
      while (!job.finished && core_cycle < limit) @(posedge core_early);
      if (!job.finished) fatal($sformatf("%s: stream stalled at the end", job.label));
    endtask

    // Arm, queue and wait for the frame to start
    task automatic run(StreamJob job);
      arm(job.area);
      send(job);
      wait_taken(job);
    endtask

    function automatic void frame_finished(FrameArea area, bit error);
      int c = area.camera;
      frame_count++;
      done_info_model = {21'd0, error, area.fell_back, area.coded_key, 4'd0, 4'(c)};
      events_model[STATUS_FRAME_DONE] = 1;
      if (error) events_model[STATUS_FRAME_ERROR] = 1;
      if (cam_area[c] == area) begin
        cam_count[c] = area.strips_expected;
        if (error) cam_valid[c] = 0;
      end
    endfunction

    // Whole strips after the first, from the last beat of strip 0
    function automatic void add_rate(StreamJob job, bit wide);
      longint unsigned cycles;
      longint unsigned tiles;
      if (job.frame.strips < 2) return;
      cycles = job.strip_end_cycle[job.frame.strips - 1] - job.strip_end_cycle[0];
      tiles = (job.frame.strips - 1) * job.frame.tiles;
      if (wide) begin
        wide_cycles += cycles;
        wide_tiles += tiles;
      end else begin
        narrow_cycles += cycles;
        narrow_tiles += tiles;
      end
    endfunction

    // ========================================================================
    // Checks at quiet points
    // ========================================================================

    task automatic wait_frame_count(int expected);
      longint unsigned limit = core_cycle + 60000;
      reg_read(REG_FRAME_COUNT);
      while (read_value < expected && core_cycle < limit && !ending) reg_read(REG_FRAME_COUNT);
      if (read_value != expected) begin
        fatal($sformatf("FRAME_COUNT reads %0d, expected %0d", read_value, expected));
      end
    endtask

    task automatic wait_idle(int cycles = 30000);
      longint unsigned limit = core_cycle + cycles;
      reg_read(REG_STATUS);
      while (!read_value[STATUS_IDLE] && core_cycle < limit && !ending) reg_read(REG_STATUS);
      if (!read_value[STATUS_IDLE]) fatal($sformatf("STATUS 0x%08h never IDLE", read_value));
    endtask

    function automatic int unsigned reads_at(int unsigned address);
      return ar_count.exists(address) ? ar_count[address] : 0;
    endfunction

    // A reference job has started once its first header read is issued
    task automatic wait_reads(int unsigned address, int unsigned count, string what);
      longint unsigned limit = core_cycle + 20000;
      while (reads_at(address) < count && core_cycle < limit) @(posedge core_early);
      if (reads_at(address) < count) fatal($sformatf("%s: no read burst at 0x%08h", what, address));
    endtask

    function automatic bit all_responded(FrameArea area);
      for (int i = 0; i < area.strips_expected * area.frame.row_words; i++) begin
        if (!responded.exists(area.hdr_word + i)) return 0;
      end
      for (int i = 0; i < area.payload_required(); i++) begin
        if (!responded.exists(area.pay_word + i)) return 0;
      end
      return 1;
    endfunction

    // A frame that ended with an error can finish before its last header row
    task automatic wait_responses(FrameArea area);
      longint unsigned limit = core_cycle + 20000;
      while (!all_responded(area) && core_cycle < limit) core_edges(16);
    endtask

    task automatic check_camera(int c);
      string what = $sformatf("%s camera %0d", test_name, c);
      logic [11:0] base = REG_CAMERA + 12'(16 * c);
      reg_expect(base + 12'h0, cam_hdr_base[c], {what, " CAM_HDR_BASE"});
      reg_expect(base + 12'h4, cam_pay_base[c], {what, " CAM_PAY_BASE"});
      reg_expect(base + 12'h8, {4'd0, 12'(cam_height[c]), 4'd0, 12'(cam_width[c])}, {what, " CAM_SIZE"});
      reg_expect(base + 12'hC, {8'd0, 4'(cam_tag[c]), 3'd0, cam_valid[c], 6'd0, 10'(cam_count[c])},
                 {what, " CAM_STATE"});
    endtask

    // Every frame finished: images, status, counters and the cameras touched
    task automatic settle(string where, bit armed = 0);
      bit touched [CAMERAS];
      wait_frame_count(frame_count);
      foreach (unchecked[i]) begin
        wait_responses(unchecked[i]);
        compare_image(unchecked[i]);
        void'(decode_image(unchecked[i], 1));
        touched[unchecked[i].camera] = 1;
      end
      unchecked.delete();
      wait_idle();
      reg_expect(REG_STATUS, events_model | {30'd0, armed, 1'b1}, {where, " STATUS"});
      reg_expect(REG_DONE_INFO, done_info_model, {where, " DONE_INFO"});
      foreach (touched[c]) begin
        if (touched[c]) check_camera(c);
      end
    endtask

    task automatic set_stop(bit stop);
      reg_write(REG_CTRL, {30'd0, stop, 1'b0});
      stop_model = stop;
    endtask

    task automatic clear_events();
      reg_write(REG_STATUS, 32'h0000_1F00);
      events_model = '0;
    endtask

    // irq must reach the level within the given pclk cycles; a count of n
    // allows n edges after the reference edge
    task automatic expect_irq(bit level, int cycles, string what);
      int waited = 0;
      while (irq != level && waited < cycles) begin
        @(posedge pclk_early);
        waited++;
      end
      if (irq != level) fail($sformatf("%s: irq not %0d within %0d pclk cycles", what, level, cycles));
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic run_workload();
      StreamJob jobs [8];
      read_latency_min  = 400;
      read_latency_max  = 400;
      write_latency_min = 24;
      write_latency_max = 40;

      // Noise key frame then delta frames back to back, wide and then narrow
      for (int i = 0; i < 8; i++) begin
        jobs[i] = prepare(i, (i < 4) ? 0 : 1, 0);
        run(jobs[i]);
      end
      wait_sent(jobs[7]);
      for (int i = 0; i < 8; i++) frame_finished(jobs[i].area, 0);
      settle("workload");

      for (int i = 1; i < 4; i++) add_rate(jobs[i], 1);
      for (int i = 5; i < 8; i++) add_rate(jobs[i], 0);
      reg_read(REG_LATENCY_MAX);
      latency_figure = read_value;
      if (read_value == 0 || read_value > 16) fail($sformatf("LATENCY_MAX reads %0d", read_value));
      if (wide_cycles > (3 + 32 / lanes) * wide_tiles) begin
        fail($sformatf("2,048-pixel delta frames take %0d cycles for %0d tiles", wide_cycles, wide_tiles));
      end
      if (narrow_cycles > (3 + 32 / lanes) * narrow_tiles) begin
        fail($sformatf("320-pixel delta frames take %0d cycles for %0d tiles", narrow_cycles, narrow_tiles));
      end
    endtask

    // ========================================================================
    // Run: frames
    // ========================================================================

    task automatic check_registers();
      logic [31:0] feature = {24'h00010C, 8'(lanes)};
      reg_write(REG_FEATURE, 32'hFFFF_FFFF);
      reg_expect(REG_FEATURE, feature, "FEATURE after a write");
      reg_expect(12'h003, feature, "FEATURE at 0x003");
      reg_write(12'h1C0, 32'hFFFF_FFFF);
      reg_write(12'h02C, 32'hFFFF_FFFF);
      reg_expect(12'h02C, 32'h0, "unmapped 0x02C");
      reg_expect(12'h0FC, 32'h0, "unmapped 0x0FC");
      reg_expect(12'h1C0, 32'h0, "unmapped 0x1C0");
      reg_expect(12'hFFC, 32'h0, "unmapped 0xFFC");

      // Field widths
      reg_write(REG_DESC_FRAME, 32'hFFFF_FFFF);
      reg_write(REG_DESC_SIZE, 32'hFFFF_FFFF);
      reg_write(REG_DESC_HDR_BASE, 32'hFFFF_FFFF);
      reg_write(REG_DESC_PAY_BASE, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_DESC_FRAME, 32'h0000_010F, "DESC_FRAME fields");
      reg_expect(REG_DESC_SIZE, 32'h0FFF_0FFF, "DESC_SIZE fields");
      reg_expect(REG_DESC_HDR_BASE, 32'hFFFF_FFE0, "DESC_HDR_BASE fields");
      reg_expect(REG_DESC_PAY_BASE, 32'hFFFF_FFE0, "DESC_PAY_BASE fields");
      reg_expect(REG_IRQ_ENABLE, 32'h0000_1F00, "IRQ_ENABLE fields");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");

      // Byte strobes and ignored address bits
      reg_write(REG_DESC_HDR_BASE, 32'h1234_5678, 4'b0101);
      reg_expect(REG_DESC_HDR_BASE, 32'hFF34_FF60, "DESC_HDR_BASE with strobes 0101");
      reg_write(REG_DESC_PAY_BASE, 32'h1234_5678, 4'b1010);
      reg_expect(REG_DESC_PAY_BASE, 32'h12FF_56E0, "DESC_PAY_BASE with strobes 1010");
      reg_write(12'h013, 32'h0000_0105);
      reg_expect(REG_DESC_FRAME, 32'h0000_0105, "DESC_FRAME written at 0x013");
      reg_write(REG_DESC_SIZE, 32'h0000_0000, 4'b0011);
      reg_expect(REG_DESC_SIZE, 32'h0FFF_0000, "DESC_SIZE with strobes 0011");

      // CTRL.STOP alone, and read-only registers ignore writes
      reg_write(REG_CTRL, 32'h2);
      reg_expect(REG_CTRL, 32'h2, "CTRL.STOP");
      reg_expect(REG_STATUS, 32'h1, "STATUS while stopped");
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CTRL, 32'h0, "CTRL cleared");
      reg_write(REG_DONE_INFO, 32'hFFFF_FFFF);
      reg_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_CAMERA + 12'h0B0, 32'hFFFF_FFFF);
      reg_write(REG_CAMERA + 12'h0BC, 32'hFFFF_FFFF);
      reg_expect(REG_DONE_INFO, 32'h0, "DONE_INFO after a write");
      reg_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
      reg_expect(REG_CAMERA + 12'h0B0, 32'h0, "CAM_HDR_BASE(11) after a write");
      reg_expect(REG_CAMERA + 12'h0BC, 32'h0, "CAM_STATE(11) after a write");
      reg_expect(REG_LATENCY_MAX, 32'h0, "LATENCY_MAX after reset");
      desc_known = 0;
    endtask

    task automatic run_frames();
      StreamJob jobs [11];
      check_registers();
      read_latency_min  = 40;
      read_latency_max  = 80;
      write_latency_min = 150;
      write_latency_max = 250;

      // Key then delta of one camera back to back, one strip and three
      for (int i = 0; i < 4; i++) begin
        jobs[i] = prepare(i, 0, 0);
        run(jobs[i]);
      end
      wait_sent(jobs[3]);
      for (int i = 0; i < 4; i++) frame_finished(jobs[i].area, 0);
      settle("frames: key and delta");

      // K, D, D on camera 0
      for (int i = 4; i < 7; i++) begin
        jobs[i] = prepare(i, 0, 10);
        run(jobs[i]);
      end
      wait_sent(jobs[6]);
      for (int i = 4; i < 7; i++) frame_finished(jobs[i].area, 0);
      settle("frames: K, D, D");
      clear_events();

      // Size changes fall back to key frames on camera 1
      for (int i = 7; i < 11; i++) begin
        jobs[i] = prepare(i, 1, 0);
        run(jobs[i]);
      end
      wait_sent(jobs[10]);
      for (int i = 7; i < 11; i++) frame_finished(jobs[i].area, 0);
      settle("frames: size change");
      check_camera(0);
      clear_events();
      reg_expect(REG_STATUS, 32'h1, "frames: STATUS after clearing");
    endtask

    // ========================================================================
    // Run: widths
    // ========================================================================

    task automatic run_widths();
      StreamJob jobs [6];
      read_latency_min  = 100;
      read_latency_max  = 400;
      write_latency_min = 10;
      write_latency_max = 100;
      for (int i = 0; i < 6; i++) begin
        jobs[i] = prepare(i, 4 + i / 2, (i % 2) * 5);
        run(jobs[i]);
      end
      wait_sent(jobs[5]);
      for (int i = 0; i < 6; i++) frame_finished(jobs[i].area, 0);
      settle("widths");
    endtask

    // ========================================================================
    // Run: cameras
    // ========================================================================

    task automatic run_cameras();
      StreamJob job;
      int order [12] = '{5, 0, 11, 3, 8, 1, 10, 6, 2, 9, 4, 7};
      random_tdest      = 1;
      read_latency_min  = 20;
      read_latency_max  = 200;
      write_latency_min = 5;
      write_latency_max = 60;

      // A key frame on every camera, then a delta frame each in another order
      for (int i = 0; i < 24; i++) begin
        job = prepare(i, (i < 12) ? i : order[i - 12], 20);
        run(job);
        frame_finished(job.area, 0);
      end
      wait_sent(job);
      settle("cameras: twelve cameras");
      for (int c = 0; c < 12; c++) check_camera(c);
      clear_events();

      // Frames of two cameras back to back, 2,048 and 8 pixels wide
      for (int i = 24; i < 28; i++) begin
        job = prepare(i, (i % 2 == 0) ? 3 : 9, 0);
        run(job);
        frame_finished(job.area, 0);
      end
      wait_sent(job);
      settle("cameras: back to back");
      for (int c = 0; c < 12; c++) check_camera(c);
    endtask

    // ========================================================================
    // Run: errors
    // ========================================================================

    task automatic run_errors();
      StreamJob job;
      StreamJob next_job;
      FrameArea area;
      random_tdest      = 1;
      read_latency_min  = 10;
      read_latency_max  = 60;
      write_latency_min = 5;
      write_latency_max = 40;
      reg_write(REG_IRQ_ENABLE, 32'h0000_0400);

      // Camera 12 and a wrong camera drop the frame; the descriptor stays armed
      area = new_area(0, 2);
      arm(area);
      for (int i = 0; i < 2; i++) begin
        int tdest = (i == 0) ? 12 : 5;
        job = new(area.frame, $sformatf("%s dropped (tdest %0d)", area.label, tdest), tdest);
        job.expect_drop = 1;
        send(job);
        wait_taken(job);
        expect_irq(1, 6, "FRAME_ERROR interrupt");
        wait_sent(job);
        reg_expect(REG_STATUS, 32'h0000_0403, "errors: STATUS after a dropped frame");
        reg_expect(REG_CTRL, 32'h1, "errors: CTRL after a dropped frame");
        reg_write(REG_STATUS, 32'h0000_1F00, 4'b0001);
        reg_expect(REG_STATUS, 32'h0000_0403, "errors: STATUS after a W1C without its strobe");
        reg_write(REG_STATUS, 32'h0000_0400, 4'b0010);
        expect_irq(0, 4, "FRAME_ERROR interrupt cleared");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_FRAME_COUNT, 32'h0, "errors: FRAME_COUNT after dropped frames");
      job = new_job(area, 0);
      send(job);
      wait_taken(job);
      wait_sent(job);
      frame_finished(area, 0);
      settle("errors: after dropped frames");
      clear_events();

      // Early tlast ends a key frame after strip 0, and its camera loses the reference
      job = prepare(1, 3, 0);
      job.error_kind = STREAM_EARLY_TLAST;
      job.error_line = 5;
      job.error_beat = 3;
      job.area.strips_expected = 1;
      run(job);
      wait_sent(job);
      frame_finished(job.area, 1);
      settle("errors: early tlast");
      clear_events();

      // Missing tlast ends a delta frame after strip 0
      job = prepare(2, 2, 10);
      job.error_kind = STREAM_NO_TLAST;
      job.error_line = 6;
      job.error_beat = job.frame.tiles - 1;
      job.area.strips_expected = 1;
      run(job);
      wait_sent(job);
      frame_finished(job.area, 1);
      settle("errors: missing tlast");
      clear_events();

      // A tuser inside strip 1 ends the frame; that beat starts the next frame
      job = prepare(3, 2, 0);
      job.error_kind = STREAM_CUT;
      job.error_line = 4;
      job.error_beat = 5;
      job.area.strips_expected = 1;
      run(job);
      next_job = prepare(4, 2, 0);
      next_job.hold = 1;
      send(next_job);
      wait_sent(job);
      arm(next_job.area);
      next_job.hold = 0;
      wait_taken(next_job);
      wait_sent(next_job);
      frame_finished(job.area, 1);
      frame_finished(next_job.area, 0);
      settle("errors: tuser inside a frame");
      clear_events();

      // A delta descriptor on the camera that lost its reference
      job = prepare(5, 3, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("errors: fallback after an error");
      clear_events();

      // No descriptor: the tuser beat waits and DESC_NEEDED stays set
      job = prepare(6, 2, 0);
      send(job);
      core_edges(300);
      if (job.taken) fail("errors: tuser beat taken with no descriptor armed");
      reg_expect(REG_STATUS, 32'h0000_0201, "errors: STATUS while a tuser beat waits");
      reg_write(REG_STATUS, 32'h0000_0200);
      reg_expect(REG_STATUS, 32'h0000_0201, "errors: DESC_NEEDED cleared while the beat waits");
      arm(job.area);
      wait_taken(job);
      if (job.wait_cycles < 300) fail($sformatf("errors: tuser beat waited only %0d cycles", job.wait_cycles));
      wait_sent(job);
      frame_finished(job.area, 0);
      events_model[STATUS_DESC_NEEDED] = 1;
      settle("errors: arming late");
      clear_events();

      // Error responses on R and B; the data is used as returned
      read_error_beat = read_beats + 2;
      write_error_burst = write_bursts + 1;
      job = prepare(7, 2, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      events_model[STATUS_AXI_ERROR] = 1;
      settle("errors: AXI error responses");
      if (read_beats <= read_error_beat) fail("bench: reference reads ended before the error beat");
      reg_expect(REG_FRAME_COUNT, 32'd8, "errors: FRAME_COUNT after eight frames");
      check_camera(3);
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    // Reset values of every register but FEATURE
    task automatic check_reset_values(string where, logic [31:0] pay_base);
      reg_expect(REG_CTRL, 32'h0, {where, " CTRL"});
      reg_expect(REG_STATUS, 32'h1, {where, " STATUS"});
      reg_expect(REG_IRQ_ENABLE, 32'h0, {where, " IRQ_ENABLE"});
      reg_expect(REG_DESC_FRAME, 32'h0, {where, " DESC_FRAME"});
      reg_expect(REG_DESC_SIZE, 32'h0, {where, " DESC_SIZE"});
      reg_expect(REG_DESC_HDR_BASE, 32'h0, {where, " DESC_HDR_BASE"});
      reg_expect(REG_DESC_PAY_BASE, pay_base, {where, " DESC_PAY_BASE"});
      reg_expect(REG_DONE_INFO, 32'h0, {where, " DONE_INFO"});
      reg_expect(REG_LATENCY_MAX, 32'h0, {where, " LATENCY_MAX"});
      reg_expect(REG_FRAME_COUNT, 32'h0, {where, " FRAME_COUNT"});
      for (int c = 0; c < 12; c++) check_camera(c);
      desc_known = 0;
    endtask

    task automatic run_resets();
      StreamJob job;
      StreamJob waiting_job;
      longint unsigned started;
      bit first_refused;
      int unsigned reference_header;
      read_latency_min  = 20;
      read_latency_max  = 120;
      write_latency_min = 10;
      write_latency_max = 80;

      // Core reset alone in mid-frame, with an access during it
      job = prepare(0, 0, 0);
      run(job);
      core_edges(330);
      fork
        core_reset(160);
        begin
          pclk_edges(4);
          apb_access(0, REG_CTRL, '0, 4'h0);
          if (!apb_error || apb_data != 0 || apb_cycles != 2) begin
            fail($sformatf("resets: read during a core reset: pslverr %0d prdata 0x%08h after %0d cycles",
                           apb_error, apb_data, apb_cycles));
          end
        end
      join

      // Access in the first cycle after the core reset: refused or performed
      leave_core_reset();
      started = pclk_cycle + 1;
      apb_access(1, REG_DESC_PAY_BASE, 32'h0BAD_C0E0, 4'hF);
      check_refusal(started, left_reset);
      first_refused = apb_error;
      wait_bridge(left_reset);
      check_reset_values("resets: after a core reset", first_refused ? 32'h0 : 32'h0BAD_C0E0);
      wait_sent(job);

      // The camera lost its reference, so a delta descriptor codes a key frame
      job = prepare(1, 0, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("resets: fallback after a core reset");
      clear_events();

      // APB reset alone in mid-frame; the frame completes
      reg_write(REG_IRQ_ENABLE, 32'h0000_0100);
      job = prepare(2, 0, 0);
      run(job);
      core_edges(200);
      apb_reset(6);
      pclk_edges(3);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0100, "resets: first access after an APB reset", 24);
      wait_sent(job);
      frame_finished(job.area, 0);
      expect_irq(1, 4000, "resets: FRAME_DONE interrupt after an APB reset");
      settle("resets: APB reset in mid-frame");
      reg_write(REG_STATUS, 32'h0000_0100);
      events_model[STATUS_FRAME_DONE] = 0;
      expect_irq(0, 4, "resets: FRAME_DONE interrupt cleared");

      // APB reset during an access: performed once or not at all, never replayed
      fork
        u_apb.access(1, REG_DESC_PAY_BASE, 32'h1111_1100, 4'hF);
        begin
          pclk_edges(2);
          apb_reset(5);
        end
      join
      if (!u_apb.result_aborted) fail("resets: access survived an APB reset");
      pclk_edges(3);
      reg_write(REG_DESC_PAY_BASE, 32'h2222_2200, 4'hF, 24);
      reg_expect(REG_DESC_PAY_BASE, 32'h2222_2200, "resets: write after an APB reset");
      pclk_edges(20);
      reg_expect(REG_DESC_PAY_BASE, 32'h2222_2200, "resets: no replay after an APB reset");

      // Four-cycle core reset while a write is pending
      fork
        apb_access(1, REG_DESC_HDR_BASE, 32'h3333_3300, 4'hF);
        begin
          @(posedge pclk_early);
          while (!(apb_psel && !apb_penable)) @(posedge pclk_early);
          @(posedge pclk);
          @(posedge core_early);
          #(CORE_DRIVE_NS);
          core_rst_n = 1'b0;
          repeat (4) @(posedge core_clk);
          #(0.2);
          core_rst_n = 1'b1;
          reset_model();
        end
      join
      if (!apb_error) fail("resets: write pending across a four-cycle core reset ended without pslverr");
      leave_core_reset();
      wait_bridge(left_reset);
      check_reset_values("resets: after a four-cycle core reset", 32'h0);

      // Core reset with idle, clock-gated units, an armed descriptor and irq high
      reg_write(REG_IRQ_ENABLE, 32'h0000_0100);
      job = prepare(3, 1, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("resets: before an idle core reset");
      expect_irq(1, 4, "resets: interrupt before an idle core reset");
      arm(new_area(4, 1));
      core_edges(400);
      core_reset(6);
      irq_quiet = 0;
      leave_core_reset();
      expect_irq(0, 4, "resets: interrupt after an idle core reset");
      wait_bridge(left_reset);
      check_reset_values("resets: after an idle core reset", 32'h0);

      // STOP holds the next tuser beat; the frame in progress completes
      job = prepare(4, 1, 0);
      run(job);
      set_stop(1);
      waiting_job = prepare(3, 1, 0);
      arm(waiting_job.area);
      reg_expect(REG_CTRL, 32'h3, "resets: CTRL with STOP and ARM");
      send(waiting_job);
      wait_sent(job);
      frame_finished(job.area, 0);
      wait_frame_count(frame_count);
      core_edges(200);
      if (waiting_job.taken) fail("resets: frame started while CTRL.STOP was set");
      reg_expect(REG_STATUS, 32'h0000_0103, "resets: STATUS while stopped");
      set_stop(0);
      wait_taken(waiting_job);
      wait_sent(waiting_job);
      frame_finished(waiting_job.area, 0);
      settle("resets: STOP");

      // Stop, wait for idle, reset the core alone, and restart
      set_stop(1);
      wait_idle();
      slaves_follow_reset = 0;
      core_reset(8);
      slaves_follow_reset = 1;
      leave_core_reset();
      wait_bridge(left_reset);
      check_reset_values("resets: after stop and reset", 32'h0);
      job = prepare(4, 1, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("resets: restart");

      // STOP while a delta frame is coded and the next delta frame's
      // reference job has started: that job is dropped without harm to the
      // frame in progress, IDLE rises, and clearing STOP offers the job again,
      // which clears IDLE until the frame has been coded. The second round
      // gives the dropped job a job number of the other parity.
      job = prepare(5, 2, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("resets: key frame for STOP");
      reference_header = job.area.hdr_word << 5;
      for (int round = 0; round < 2; round++) begin
        string where = $sformatf("resets: STOP round %0d", round);
        int unsigned reads = reads_at(reference_header);
        job = prepare(6 + 2 * round, 2, 0);
        waiting_job = prepare(7 + 2 * round, 2, 0);
        run(job);
        arm(waiting_job.area);
        wait_reads(reference_header, reads + 2, where);
        set_stop(1);
        wait_sent(job);
        frame_finished(job.area, 0);
        settle({where, ", frame coded"}, 1);
        set_stop(0);
        reg_expect(REG_STATUS, events_model | 32'h2, {where, ", STATUS with the job offered again"});
        send(waiting_job);
        wait_taken(waiting_job);
        wait_sent(waiting_job);
        frame_finished(waiting_job.area, 0);
        settle({where, ", next frame coded"});
      end

      slow_core_accesses();
    endtask

    // Section 3.3.1 of the specification lets the two clocks run at any
    // ratio. With core_clk at 16 ns, slower than pclk, back-to-back writes
    // and reads of two descriptor registers complete without pslverr and
    // read back what was written. The core is idle and nothing is armed.
    task automatic slow_core_accesses();
      real rated = core_period_ns;
      core_edges(2);
      core_period_ns = 16.0;
      core_edges(3);
      for (int i = 0; i < 6; i++) begin
        logic [31:0] pay = 32'h1357_9B00 + 32'(i) * 32'h0101_0100;
        logic [31:0] hdr = 32'hECA8_6400 - 32'(i) * 32'h0102_0300;
        reg_write(REG_DESC_PAY_BASE, pay, 4'hF, 40);
        reg_write(REG_DESC_HDR_BASE, hdr, 4'hF, 40);
        reg_expect(REG_DESC_PAY_BASE, pay, $sformatf("resets: core_clk at 16 ns, read %0d", i), 40);
        reg_expect(REG_DESC_HDR_BASE, hdr, $sformatf("resets: core_clk at 16 ns, read %0d", i), 40);
      end
      desc_known = 0;
      core_period_ns = rated;
      core_edges(3);
    endtask

    // ========================================================================
    // Run: axi_random
    // ========================================================================

    task automatic run_axi_random();
      StreamJob job;
      random_tdest      = 1;
      random_ids        = 1;
      arready_percent   = 40;
      rvalid_percent    = 55;
      awready_percent   = 45;
      wready_percent    = 60;
      bvalid_percent    = 50;
      read_latency_min  = 4;
      read_latency_max  = 150;
      write_latency_min = 1;
      write_latency_max = 90;
      for (int i = 0; i < 6; i++) begin
        job = prepare(i, (i < 3) ? 4 : 5, 30);
        run(job);
        frame_finished(job.area, 0);
      end
      wait_sent(job);
      settle("axi_random");

      // AW and W held off for 2,000 cycles at a time, so that staging and
      // the coding pipeline fill and then drain one tile after another
      for (int i = 6; i < 8; i++) begin
        int pauses = 0;
        job = prepare(i, 6, 0);
        run(job);
        do begin
          write_paused = 1;
          core_edges(2000);
          write_paused = 0;
          core_edges(300);
          pauses++;
        end while (!job.finished && pauses < 40);
        wait_sent(job);
        frame_finished(job.area, 0);
      end
      settle("axi_random: write channel paused");
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    task automatic check_latency(string where);
      reg_read(REG_LATENCY_MAX);
      if (read_value == 0 || read_value > 16) begin
        fail($sformatf("%s: LATENCY_MAX reads %0d", where, read_value));
      end
    endtask

    task automatic run_latency();
      StreamJob job;
      read_latency_min  = 30;
      read_latency_max  = 90;
      write_latency_min = 4;
      write_latency_max = 20;

      // tvalid held high throughout
      job = prepare(0, 6, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("latency: tvalid held high");
      check_latency("latency: tvalid held high");

      // Any write clears it, whatever the strobes
      reg_write(REG_LATENCY_MAX, 32'h0000_00FF, 4'b0000);
      reg_expect(REG_LATENCY_MAX, 32'h0, "latency: LATENCY_MAX after a write");

      // Gaps elsewhere, none from the end of line 2 through line 3
      job = prepare(1, 6, 40);
      job.quiet_line3 = 1;
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("latency: line 2 to line 3");
      check_latency("latency: line 2 to line 3");

      job = prepare(2, 6, 0);
      run(job);
      wait_sent(job);
      frame_finished(job.area, 0);
      settle("latency: delta frame");
      check_latency("latency: delta frame");
    endtask

    // ========================================================================
    // Run: narrow
    // ========================================================================

    task automatic run_narrow();
      StreamJob jobs [4];
      read_latency_min  = 400;
      read_latency_max  = 400;
      write_latency_min = 1000;
      write_latency_max = 1000;
      jobs[0] = prepare(0, 8, 0);
      run(jobs[0]);
      wait_sent(jobs[0]);
      frame_finished(jobs[0].area, 0);
      settle("narrow: key frame");
      for (int i = 1; i < 4; i++) begin
        jobs[i] = prepare(i, 8, 0);
        run(jobs[i]);
        frame_finished(jobs[i].area, 0);
      end
      wait_sent(jobs[3]);
      settle("narrow: delta frames");
      for (int i = 1; i < 4; i++) add_rate(jobs[i], 0);
      if (narrow_cycles > (3 + 32 / lanes) * narrow_tiles) begin
        fail($sformatf("narrow: delta frames take %0d cycles for %0d tiles", narrow_cycles, narrow_tiles));
      end
    endtask

    // ========================================================================
    // Run: key_chain
    // ========================================================================

    task automatic run_key_chain();
      StreamJob first;
      StreamJob second;
      StreamJob delta;
      read_latency_min  = 20;
      read_latency_max  = 80;
      write_latency_min = 5;
      write_latency_max = 30;

      // K1's last header row response waits until K2 has started
      first = prepare(0, 10, 0);
      hold_b_first = first.area.hdr_word + (first.frame.strips - 1) * first.frame.row_words;
      hold_b_last  = hold_b_first + first.frame.row_words - 1;
      hold_b_active = 1;
      run(first);
      second = prepare(1, 10, 0);
      run(second);
      core_edges(20);
      hold_b_active = 0;

      // D armed during K2 codes against K2
      delta = prepare(2, 10, 0);
      run(delta);
      wait_sent(delta);
      frame_finished(first.area, 0);
      frame_finished(second.area, 0);
      frame_finished(delta.area, 0);
      settle("key_chain");
      check_camera(10);
    endtask

    // ========================================================================
    // Run: error_hang
    // ========================================================================

    // The error beat: the beat itself, or the next frame's tuser that cuts
    task automatic wait_error_beat(StreamJob job, StreamJob next_job, string where);
      longint unsigned limit = core_cycle + 20000;
      bit cut = job.error_kind == STREAM_CUT;
      while (!(cut ? next_job.taken : job.error_seen) && core_cycle < limit) @(posedge core_early);
      if (!(cut ? next_job.taken : job.error_seen)) fatal($sformatf("%s: error beat never taken", where));
      job.error_cycle = cut ? next_job.strip_start_cycle[0] : job.error_cycle;
    endtask

    // FRAME_COUNT must reach the model's count in a read started by the
    // deadline; a read started after it that still falls short fails
    task automatic frame_count_by(longint unsigned deadline, string where);
      longint unsigned started;
      count_reached = 0;
      do begin
        started = core_cycle;
        reg_read(REG_FRAME_COUNT);
        if (read_value == frame_count) count_reached = 1;
      end while (!count_reached && started <= deadline && !ending);
      if (!count_reached) begin
        logic [31:0] count = read_value;
        reg_read(REG_STATUS);
        fail($sformatf("%s: FRAME_COUNT reads %0d, expected %0d, %0d cycles after the error beat (STATUS 0x%08h)",
                       where, count, frame_count, started - deadline + ERROR_FINISH_CYCLES, read_value));
      end
    endtask

    // A hung block is left by a core reset with both slaves, so that the
    // next case still runs
    task automatic leave_hang(StreamJob job, StreamJob next_job);
      hold_b_active = 0;
      read_paused = 0;
      core_reset(8);
      leave_core_reset();
      wait_bridge(left_reset);
      wait_sent(job);
      if (job.error_kind == STREAM_CUT) wait_sent(next_job);
    endtask

    // One stream error with reads of the frame's reference job in flight.
    // A tuser cut needs the next descriptor armed first, which takes longer
    // than the reads, so arready is held low until it is armed. An error in
    // strip 1 holds the key frame's last header row response until strip 0
    // has been sent, so that strip 1's reference is read only then.
    task automatic hang_case(string name, int kind, int line, int beat, int camera, int next_camera);
      StreamJob key;
      StreamJob other_key;
      StreamJob job;
      StreamJob next_job;
      bit cut = kind == STREAM_CUT;
      bit later_strip = line >= 4;
      longint unsigned limit;
      string where = $sformatf("error_hang, %s (camera %0d, next frame camera %0d)", name, camera, next_camera);
      read_latency_min = 150;
      read_latency_max = 150;

      // Key frames
      if (next_camera != camera) begin
        other_key = prepare(0, next_camera, 0);
        run(other_key);
        wait_sent(other_key);
        frame_finished(other_key.area, 0);
      end
      key = prepare(0, camera, 0);
      if (later_strip) begin
        hold_b_first = key.area.hdr_word + (key.frame.strips - 1) * key.frame.row_words;
        hold_b_last  = hold_b_first + key.frame.row_words - 1;
        hold_b_active = 1;
      end
      run(key);
      wait_sent(key);
      if (!later_strip) begin
        frame_finished(key.area, 0);
        settle({where, ": key frames"});
      end
      clear_events();

      // Errored delta frame
      job = prepare(1, camera, 0);
      job.error_kind = kind;
      job.error_line = line;
      job.error_beat = beat;
      job.area.strips_expected = line / 4;
      next_job = prepare(2, next_camera, 0);
      if (cut) begin
        read_paused = 1;
        run(job);
        next_job.hold = 1;
        send(next_job);
        arm(next_job.area);
        read_paused = 0;
        core_edges(10);
        next_job.hold = 0;
        wait_taken(next_job);
      end else begin
        run(job);
      end
      if (later_strip) begin
        limit = core_cycle + 20000;
        while (job.strip_end_cycle[0] == 0 && core_cycle < limit) @(posedge core_early);
        if (job.strip_end_cycle[0] == 0) fatal($sformatf("%s: strip 0 never sent", where));
        hold_b_active = 0;
        frame_finished(key.area, 0);
      end
      wait_error_beat(job, next_job, where);
      if (reads_owed == 0) fail($sformatf("bench: %s: no reference read outstanding at the error", where));

      // It finishes at once, and the block goes idle
      frame_finished(job.area, 1);
      frame_count_by(job.error_cycle + ERROR_FINISH_CYCLES, {where, ": errored frame not finished"});
      if (!count_reached) begin
        leave_hang(job, next_job);
        return;
      end
      if (!cut) begin
        reg_expect(REG_DONE_INFO, done_info_model, {where, ": DONE_INFO of the errored frame"});
        wait_idle(1000);
        reg_expect(REG_STATUS, events_model | 32'h1, {where, ": STATUS after the errored frame"});
        core_edges(1000);
        run(next_job);
      end

      // The next frame is coded
      wait_sent(next_job);
      frame_finished(next_job.area, 0);
      settle({where, ": next frame"});
      clear_events();
    endtask

    task automatic run_error_hang();
      write_latency_min = 5;
      write_latency_max = 20;
      hang_case("early tlast in line 1", STREAM_EARLY_TLAST, 1, 3, 0, 0);
      hang_case("early tlast in line 2", STREAM_EARLY_TLAST, 2, 5, 1, 1);
      hang_case("missing tlast in line 1", STREAM_NO_TLAST, 1, 7, 2, 2);
      hang_case("tuser cut in line 1", STREAM_CUT, 1, 4, 3, 3);
      hang_case("tuser cut in line 2", STREAM_CUT, 2, 1, 4, 5);
      hang_case("early tlast in line 5 (strip 1)", STREAM_EARLY_TLAST, 5, 3, 6, 7);
      hang_case("missing tlast in line 6 (strip 1)", STREAM_NO_TLAST, 6, 7, 8, 8);
    endtask

    // ========================================================================
    // Run: abandon_burst
    // ========================================================================

    // An early tlast in line 3 of strip 0 while arready is held low; no burst
    // may be offered for the abandoned job once the abandon has taken effect
    task automatic abandon_case(int iteration, int camera);
      StreamJob job;
      StreamJob next_job;
      int beat = $urandom_range(20, 1);
      int lead = $urandom_range(30, 0);
      int stall = $urandom_range(300, 100);
      int first_stalled;
      longint unsigned limit;
      longint unsigned stall_end;
      longint unsigned abandon_cycle;
      longint unsigned arm_cycle;
      string where;

      job = prepare(1, camera, 0);
      first_stalled = 3 * job.frame.tiles + beat - lead;
      where = $sformatf("abandon_burst %0d (tlast on line 3 beat %0d, arready low for %0d cycles from %0d beats before)",
                        iteration, beat, stall, lead);
      job.error_kind = STREAM_EARLY_TLAST;
      job.error_line = 3;
      job.error_beat = beat;
      job.area.strips_expected = 0;
      job.area.partial_tiles = beat;
      next_job = prepare(2, camera, 0);
      run(job);

      // arready stall around the error beat
      limit = core_cycle + 20000;
      while (job.beats_taken < first_stalled && core_cycle < limit) @(posedge core_early);
      if (job.beats_taken < first_stalled) fatal($sformatf("%s: stream stalled before the error", where));
      read_paused = 1;
      stall_end = core_cycle + stall;
      while (core_cycle < stall_end) @(posedge core_early);
      read_paused = 0;
      wait_error_beat(job, next_job, where);
      abandon_cycle = job.error_cycle + 1 + ABANDON_CYCLES;

      // The frame finishes and the job closes
      frame_finished(job.area, 1);
      frame_count_by(job.error_cycle + ERROR_FINISH_CYCLES, {where, ": errored frame not finished"});
      wait_idle(2000);
      reg_expect(REG_STATUS, events_model | 32'h1, {where, ": STATUS after the errored frame"});
      arm_cycle = core_cycle;
      foreach (ar_offers[i]) begin
        if (ar_offers[i].cycle > abandon_cycle && ar_offers[i].cycle < arm_cycle) begin
          fail($sformatf("%s: read burst at 0x%08h of %0d beats first offered %0d cycles after the error beat",
                         where, ar_offers[i].address, ar_offers[i].beats, ar_offers[i].cycle - job.error_cycle - 1));
          break;
        end
      end
      ar_offers.delete();

      // The next delta frame is coded
      run(next_job);
      wait_sent(next_job);
      frame_finished(next_job.area, 0);
      settle({where, ": next frame"});
      clear_events();
    endtask

    task automatic run_abandon_burst();
      StreamJob key;
      write_latency_min = 5;
      write_latency_max = 20;
      key = prepare(0, 0, 0);
      run(key);
      wait_sent(key);
      frame_finished(key.area, 0);
      settle("abandon_burst: key frame");
      clear_events();
      read_latency_min = 20;
      read_latency_max = 220;
      for (int i = 0; i < 12; i++) abandon_case(i, 0);
    endtask

    // ========================================================================
    // Run: error_strip
    // ========================================================================

    // A delta frame that ends with a stream error after whole strips. The
    // model's coding of the frame without the error is the expected image of
    // those strips, header and payload words alike. A tuser cut needs the
    // next descriptor armed first, so reads are held back until it is armed,
    // which stops the frame at its first line-3 beat.
    task automatic strip_error_case(string name, int index, int camera, int kind, int line, int beat);
      StreamJob job;
      StreamJob next_job;
      bit cut = kind == STREAM_CUT;
      int lead = $urandom_range(300);
      string where = $sformatf("error_strip, %s, stream %0d cycles after the arm", name, lead);

      job = prepare(index, camera, 0);
      job.area.label = $sformatf("%s, %s", job.area.label, name);
      job.label = job.area.label;
      job.error_kind = kind;
      job.error_line = line;
      job.error_beat = beat;
      job.area.strips_expected = line / 4;
      read_paused = cut;
      arm(job.area);
      core_edges(lead);
      send(job);
      wait_taken(job);
      if (cut) begin
        next_job = prepare(index + 1, camera, 0);
        next_job.hold = 1;
        send(next_job);
        arm(next_job.area);
        next_job.hold = 0;
        read_paused = 0;
        wait_taken(next_job);
      end

      // Completed strips as in the frame without the error
      wait_sent(job);
      frame_finished(job.area, 1);
      if (cut) begin
        wait_sent(next_job);
        frame_finished(next_job.area, 0);
      end
      settle(where);
      clear_events();
    endtask

    // An error on a random beat of lines 0 to 2 of a strip after the first.
    // At one tile a strip the only beat of a line is its last.
    task automatic random_strip_error(int index, int camera);
      FrameCase frame = cases[index];
      int line = 4 * $urandom_range(frame.strips - 1, 1) + $urandom_range(2);
      int beat = $urandom_range(frame.tiles - 1);
      int kind = STREAM_EARLY_TLAST;
      string error = "early tlast";
      if (beat == frame.tiles - 1) begin
        kind = STREAM_NO_TLAST;
        error = "missing tlast";
      end
      strip_error_case($sformatf("%0d-pixel frame, late writes, %s on line %0d beat %0d", frame.width, error,
                                 line, beat), index, camera, kind, line, beat);
    endtask

    task automatic run_error_strip();
      StreamJob key;
      read_latency_min  = 20;
      read_latency_max  = 200;
      write_latency_min = 1;
      write_latency_max = 4;
      for (int i = 0; i < 2; i++) begin
        key = prepare(3 * i, 2 + i, 0);
        run(key);
        wait_sent(key);
        frame_finished(key.area, 0);
      end
      settle("error_strip: key frames");
      clear_events();

      // First beat of strip 1, right behind strip 0's last tile
      strip_error_case("early tlast on line 4 beat 0", 1, 2, STREAM_EARLY_TLAST, 4, 0);
      strip_error_case("tuser cut on line 4 beat 0", 1, 2, STREAM_CUT, 4, 0);

      // Late write responses stall the lanes at times, most often at one tile
      // a strip, so rows of a strip's last tile can still be in the lanes when
      // a later beat carries the error
      write_latency_min = 300;
      write_latency_max = 700;
      strip_error_case("late writes, early tlast on line 8 beat 0", 1, 2, STREAM_EARLY_TLAST, 8, 0);
      strip_error_case("8-pixel frame, late writes, missing tlast on line 20 beat 0", 4, 3, STREAM_NO_TLAST,
                       20, 0);
      for (int i = 0; i < 6; i++) begin
        random_strip_error(1, 2);
        random_strip_error(4, 3);
      end

      write_latency_min = 1;
      write_latency_max = 4;
      for (int i = 1; i < 4; i++) begin
        strip_error_case($sformatf("early tlast on line 4 beat 0, round %0d", i), 1, 2, STREAM_EARLY_TLAST, 4, 0);
      end
    endtask

    // ========================================================================
    // Run: narrow_stall
    // ========================================================================

    // The next frame's tuser beat is taken only once this frame's stream has
    // gone, so a frame that stops is named here with its place in the stream.
    // These frames take at most about 600 cycles from the next arm.
    task automatic wait_streamed(StreamJob job, string where);
      longint unsigned limit = core_cycle + 5000;
      while (!job.finished && core_cycle < limit) @(posedge core_early);
      stream_done = job.finished;
      if (!stream_done) begin
        fail($sformatf("%s: %s, %0dx%0d, stopped at line %0d beat %0d (%0d of %0d beats taken)", where,
                       job.label, job.frame.width, job.frame.height, job.beats_taken / job.frame.tiles,
                       job.beats_taken % job.frame.tiles, job.beats_taken, job.frame.tiles * job.frame.height));
      end
    endtask

    // A stopped block is left by a core reset with both slaves. The frames
    // started before it are not checked. The next frame is held back until
    // its descriptor is armed again, so its tuser beat does not wait. The
    // reset lasts several pclk cycles, because an access that starts before
    // the bridge has seen a shorter one can be refused after wait states.
    task automatic leave_stall(StreamJob job, StreamJob next_job);
      if (next_job != null) next_job.hold = 1;
      core_reset(64);
      leave_core_reset();
      wait_bridge(left_reset);
      wait_sent(job);
      if (next_job != null) begin
        arm(next_job.area);
        next_job.hold = 0;
      end
    endtask

    // Key frames of two to four tiles a strip, back to back with tvalid held
    // high. Header rows wait on late write responses, so the lanes stall at
    // times while lines 0 to 2 arrive.
    task automatic run_narrow_stall();
      StreamJob jobs [6];
      write_latency_min = 150;
      write_latency_max = 400;
      for (int round = 0; round < 6; round++) begin
        string where = $sformatf("narrow_stall round %0d", round);
        int counted = 0;
        for (int i = 0; i < 6; i++) begin
          jobs[i] = prepare((i + round) % 6, (i + 5 * round) % 12, 0);
          arm(jobs[i].area);
          send(jobs[i]);
          if (i > 0) begin
            wait_streamed(jobs[i - 1], where);
            if (!stream_done) begin
              leave_stall(jobs[i - 1], jobs[i]);
              counted = i;
            end
          end
          wait_taken(jobs[i]);
        end
        wait_streamed(jobs[5], where);
        if (!stream_done) begin
          leave_stall(jobs[5], null);
          counted = 6;
        end
        for (int i = counted; i < 6; i++) frame_finished(jobs[i].area, 0);
        settle(where);
      end
    endtask

    // ========================================================================
    // Run: drop_follow
    // ========================================================================

    // A frame of the camera ends with an error, so the block discards beats
    // up to the next tuser. A one-beat item of another tdest comes next, and
    // the camera's next frame right behind it. Both tuser beats are taken
    // into the skid buffer before the item is dropped. The frame must then
    // start with the armed descriptor, whether that was armed before the
    // item came or long after. In the cut case the item's tuser ends the
    // first frame. The next frame is 2,048 pixels wide, so that CTRL is read
    // well before its line 3.
    task automatic follow_case(int mode, int camera);
      StreamJob first;
      StreamJob item;
      StreamJob follow;
      int tdest = $urandom_range(1) ? 12 + $urandom_range(3) : (camera + 1 + $urandom_range(10)) % 12;
      string how = "descriptor armed late";
      string where;
      longint unsigned limit;

      if (mode == FOLLOW_ARMED) how = "descriptor armed first";
      if (mode == FOLLOW_CUT) how = "item cuts the frame before";
      where = $sformatf("drop_follow, %s, camera %0d behind a one-beat item of tdest %0d", how, camera, tdest);
      first = prepare(0, camera, 0);
      first.error_kind = (mode == FOLLOW_CUT) ? STREAM_CUT : STREAM_EARLY_TLAST;
      first.error_line = 0;
      first.error_beat = 2;
      first.area.strips_expected = 0;
      follow = prepare(1, camera, 0);
      follow.label = $sformatf("%s behind the item", follow.label);
      item = new(follow.frame, $sformatf("one-beat item of tdest %0d", tdest), tdest);
      item.expect_drop = 1;
      item.error_kind = STREAM_CUT;
      item.error_line = 0;
      item.error_beat = 1;

      run(first);
      if (mode == FOLLOW_ARMED) begin
        wait_sent(first);
        arm(follow.area);
      end
      send(item);
      send(follow);
      wait_taken(item);
      if (mode != FOLLOW_ARMED) begin
        core_edges(2000);
        events_model[STATUS_DESC_NEEDED] = 1;
        arm(follow.area);
      end

      // The frame starts, so ARM clears, within a few cycles of the drop
      limit = core_cycle + 100;
      do reg_read(REG_CTRL);
      while (read_value[0] && core_cycle < limit);
      wait_sent(first);
      frame_finished(first.area, 1);
      events_model[STATUS_FRAME_ERROR] = 1;

      // A dropped frame leaves the descriptor armed, so the frame is sent
      // again to be coded, and the next case starts with nothing armed
      if (read_value[0]) begin
        fail($sformatf("%s: frame not started, %0d of its beats taken, CTRL reads 0x%08h", where,
                       follow.beats_taken, read_value));
        follow.expect_drop = 1;
        wait_sent(follow);
        follow = new_job(follow.area, 0);
        send(follow);
      end
      wait_taken(follow);
      wait_sent(follow);
      frame_finished(follow.area, 0);
      settle(where);
      clear_events();
    endtask

    task automatic run_drop_follow();
      read_latency_min  = 20;
      read_latency_max  = 100;
      write_latency_min = 5;
      write_latency_max = 30;
      for (int round = 0; round < 2; round++) begin
        follow_case(FOLLOW_UNARMED, 4 + round);
        follow_case(FOLLOW_ARMED, 7 + round);
        follow_case(FOLLOW_CUT, 10 + round);
      end
    endtask

    // ========================================================================
    // Run: discard_follow
    // ========================================================================

    // A 2,048x4 frame ends with an early tlast on line 0 beat 2, or is dropped
    // for its tdest, so the block discards about a thousand beats. The
    // camera's next frame follows them with tvalid held high and ends with
    // an error in lines 0 to 2 of a strip, so its own discarded beats follow
    // the error at once. Its descriptor is armed during the discard, or
    // before the dropped frame, which leaves it armed.
    task automatic discard_case(bit dropped, int camera, int tiles);
      StreamJob lead;
      StreamJob follow;
      int line = 4 * $urandom_range(1) + $urandom_range(2);
      int beat = $urandom_range(tiles - 1);
      int kind = (beat == tiles - 1) ? STREAM_NO_TLAST : STREAM_EARLY_TLAST;
      int tdest = $urandom_range(1) ? 12 + $urandom_range(3) : (camera + 1 + $urandom_range(10)) % 12;
      string lead_name = "an early tlast";
      string error = (kind == STREAM_NO_TLAST) ? "missing tlast" : "early tlast";
      string where;
      longint unsigned limit;

      if (dropped) lead_name = $sformatf("a frame dropped for tdest %0d", tdest);
      where = $sformatf("discard_follow, %0d-pixel frame of camera %0d behind %s, %s on line %0d beat %0d",
                        8 * tiles, camera, lead_name, error, line, beat);
      follow = prepare(tiles, camera, 0);
      follow.area.label = $sformatf("%s, %s on line %0d beat %0d", follow.area.label, error, line, beat);
      follow.label = follow.area.label;
      follow.error_kind = kind;
      follow.error_line = line;
      follow.error_beat = beat;
      follow.area.strips_expected = line / 4;

      // Lead frame, dropped or ended on line 0, and the next frame behind it
      if (dropped) begin
        lead = new(cases[0], $sformatf("2048x4 frame dropped for tdest %0d", tdest), tdest);
        lead.expect_drop = 1;
        arm(follow.area);
        send(lead);
        send(follow);
        wait_taken(lead);
      end else begin
        lead = prepare(0, camera, 0);
        lead.error_kind = STREAM_EARLY_TLAST;
        lead.error_line = 0;
        lead.error_beat = 2;
        lead.area.strips_expected = 0;
        run(lead);
        send(follow);

        // The DESC registers are written only once the lead frame has cleared ARM
        limit = core_cycle + 100;
        do reg_read(REG_CTRL);
        while (read_value[0] && core_cycle < limit);
        if (read_value[0]) fatal($sformatf("%s: lead frame taken, CTRL still reads 0x%08h", where, read_value));
        arm(follow.area);
        if (lead.finished) fail($sformatf("bench: %s: descriptor armed after the discarded beats", where));
      end

      // Completed strips as in the frame without the error
      wait_taken(follow);
      wait_sent(lead);
      if (dropped) events_model[STATUS_FRAME_ERROR] = 1;
      else frame_finished(lead.area, 1);
      wait_sent(follow);
      frame_finished(follow.area, 1);
      settle(where);
      clear_events();
    endtask

    // Every width from 1 to 32 tiles behind each kind of lead frame, the two
    // kinds in turn and the widths in random order
    task automatic shuffle_widths(ref int widths [32]);
      foreach (widths[i]) widths[i] = i + 1;
      for (int i = 31; i > 0; i--) begin
        int j = $urandom_range(i);
        int swap = widths[i];
        widths[i] = widths[j];
        widths[j] = swap;
      end
    endtask

    task automatic run_discard_follow();
      int early_widths [32];
      int drop_widths [32];
      write_latency_min = 5;
      write_latency_max = 30;
      shuffle_widths(early_widths);
      shuffle_widths(drop_widths);
      for (int i = 0; i < 32; i++) begin
        discard_case(0, i % 12, early_widths[i]);
        discard_case(1, (i + 5) % 12, drop_widths[i]);
      end
    endtask

    // ========================================================================
    // Runs: rate_late_reads and rate_one_tile
    // ========================================================================

    function automatic bit eight_lanes(string run_name);
      if (lanes == 8) return 1;
      fail($sformatf("%s: needs the eight-lane build (LANES=8 tests/run_bench.sh), FEATURE gives %0d lanes",
                     run_name, lanes));
      return 0;
    endfunction

    // Each strip from its first beat to the next strip's first beat; the last
    // strip from the previous strip's last beat to its own
    function automatic void check_strip_rates(StreamJob job, string run_name);
      int strips = job.frame.strips;
      int tiles = job.frame.tiles;
      for (int s = 0; s < strips; s++) begin
        longint unsigned cycles;
        real per_tile;
        if (s < strips - 1) cycles = job.strip_start_cycle[s + 1] - job.strip_start_cycle[s];
        else cycles = job.strip_end_cycle[s] - job.strip_end_cycle[s - 1];
        per_tile = real'(cycles) / real'(tiles);
        $display("FIGURE %s_strip%0d_cycles_per_tile %0.4f", run_name, s, per_tile);
        if (cycles > (3 + 32 / lanes) * tiles) begin
          fail($sformatf("%s: strip %0d takes %0d cycles for %0d tiles (%0.3f a tile, limit %0d)",
                         run_name, s, cycles, tiles, per_tile, 3 + 32 / lanes));
        end
      end
    endfunction

    // Every beat returns as late as 400 cycles after its address allows
    task automatic run_rate_late_reads();
      StreamJob key;
      StreamJob delta;
      if (!eight_lanes("rate_late_reads")) return;
      key = prepare(0, 0, 0);
      run(key);
      wait_sent(key);
      frame_finished(key.area, 0);
      settle("rate_late_reads: key frame");

      read_late = 1;
      read_latency_min = 400;
      read_latency_max = 400;
      delta = prepare(1, 0, 0);
      arm(delta.area);
      core_edges(3000);
      send(delta);
      wait_taken(delta);
      wait_sent(delta);
      frame_finished(delta.area, 0);
      settle("rate_late_reads: delta frame");
      check_strip_rates(delta, "rate_late_reads");
    endtask

    task automatic run_rate_one_tile();
      StreamJob key;
      if (!eight_lanes("rate_one_tile")) return;
      key = prepare(0, 0, 0);
      run(key);
      wait_sent(key);
      frame_finished(key.area, 0);
      settle("rate_one_tile");
      for (int s = 0; s + 1 < key.frame.strips; s++) begin
        longint unsigned spacing = key.strip_start_cycle[s + 1] - key.strip_start_cycle[s];
        $display("FIGURE rate_one_tile_strip%0d_cycles %0d", s, spacing);
        if (spacing > 3 + 32 / lanes) begin
          fail($sformatf("rate_one_tile: strips %0d and %0d start %0d cycles apart, limit %0d", s, s + 1,
                         spacing, 3 + 32 / lanes));
        end
      end
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  Bench bench;

  initial begin
    longint unsigned watchdog_ns = 1000000;
    string first_cases;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
        end_run();
      end
    join_none

    bench = new();
    first_cases = test_name;
    if (test_name == "abandon" || test_name == "hazards") first_cases = "error_hang";
    bench.start_run(first_cases);
    case (test_name)
      "workload":   bench.run_workload();
      "frames":     bench.run_frames();
      "widths":     bench.run_widths();
      "cameras":    bench.run_cameras();
      "errors":     bench.run_errors();
      "resets":     bench.run_resets();
      "axi_random": bench.run_axi_random();
      "latency":    bench.run_latency();
      "narrow":     bench.run_narrow();
      "key_chain":  bench.run_key_chain();
      "error_hang": bench.run_error_hang();
      "abandon_burst": bench.run_abandon_burst();
      "abandon": begin
        bench.run_error_hang();
        bench.load_run_cases("abandon_burst");
        bench.run_abandon_burst();
      end
      "error_strip":  bench.run_error_strip();
      "narrow_stall": bench.run_narrow_stall();
      "drop_follow":  bench.run_drop_follow();
      "discard_follow": bench.run_discard_follow();
      "hazards": begin
        bench.run_error_hang();
        bench.load_run_cases("abandon_burst");
        bench.run_abandon_burst();
        bench.load_run_cases("error_strip");
        bench.run_error_strip();
        bench.load_run_cases("narrow_stall");
        bench.run_narrow_stall();
        bench.load_run_cases("drop_follow");
        bench.run_drop_follow();
        bench.load_run_cases("discard_follow");
        bench.run_discard_follow();
      end
      "rate_late_reads": bench.run_rate_late_reads();
      "rate_one_tile":   bench.run_rate_one_tile();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    end_run();
  end

endmodule
