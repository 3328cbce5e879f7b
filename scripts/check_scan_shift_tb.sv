// ============================================================================
// check_scan_shift_tb.sv  Shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module check_scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int WALK    = 48;
  localparam int RANDOM  = 256;
  localparam int PATTERN = 2 * WALK + RANDOM;
  localparam int SLACK   = 16;
  localparam int MAX_CYCLES = 4096;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fbc dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .pclk          (clock),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tdest  (4'd0),
    .m_ref_arid    (),
    .m_ref_araddr  (),
    .m_ref_arlen   (),
    .m_ref_arsize  (),
    .m_ref_arburst (),
    .m_ref_arlock  (),
    .m_ref_arcache (),
    .m_ref_arprot  (),
    .m_ref_arqos   (),
    .m_ref_arvalid (),
    .m_ref_arready (1'b0),
    .m_ref_rid     (4'd0),
    .m_ref_rdata   (256'd0),
    .m_ref_rresp   (2'd0),
    .m_ref_rlast   (1'b0),
    .m_ref_rvalid  (1'b0),
    .m_ref_rready  (),
    .m_out_awid    (),
    .m_out_awaddr  (),
    .m_out_awlen   (),
    .m_out_awsize  (),
    .m_out_awburst (),
    .m_out_awlock  (),
    .m_out_awcache (),
    .m_out_awprot  (),
    .m_out_awqos   (),
    .m_out_awvalid (),
    .m_out_awready (1'b0),
    .m_out_wdata   (),
    .m_out_wstrb   (),
    .m_out_wlast   (),
    .m_out_wvalid  (),
    .m_out_wready  (1'b0),
    .m_out_bid     (4'd0),
    .m_out_bresp   (2'd0),
    .m_out_bvalid  (1'b0),
    .m_out_bready  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           ()
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length   [CHAINS];
  int polarity [CHAINS];
  int cycles;

  // One line per chain: chain, clock, length, inverters, polarity, first, last
  task automatic read_chains(string path);
    int handle;
    int chain;
    int count;
    int inverters;
    string clock_name;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL scan shift: cannot read %s", path);
      $finish;
    end
    count = 0;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %s %d %d %d", chain, clock_name, length[count], inverters, polarity[count]) == 5) begin
        count++;
      end
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("FAIL scan shift: %0d chains in %s", count, path);
      $finish;
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Walking one, walking zero, then random bits; the walking bit sits at
  // another place in each chain
  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  function automatic logic pattern_bit(int chain, int t);
    if (t < WALK) return (t == 3 + 2 * chain);
    if (t < 2 * WALK) return (t - WALK != 5 + 2 * chain);
    return 1'($urandom);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change 3 ns before each rising edge and outputs are read 6 ns
  // after it, because the cell models have no delays
  initial begin : shift
    int longest;
    int seed;
    string chains_file;
    longest = 0;
    seed = 1;
    if (!$value$plusargs("chains=%s", chains_file)) chains_file = "chains.txt";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    read_chains(chains_file);
    foreach (length[c]) begin
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + PATTERN + SLACK;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stimulus[c][t] = (t < PATTERN) ? pattern_bit(c, t) : 1'b0;
      end
    end

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus[c][t];
      #3 clock = 1'b1;
      #5 clock = 1'b0;
      #1;
      for (int c = 0; c < CHAINS; c++) response[c][t] = scan_out[c];
      #1;
    end
    judge();
    $finish;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // After edge t + 1 the output shows the bit that entered length edges
  // earlier, inverted once per flop and inverter on the way. An unknown
  // output bit counts as a mismatch.
  function automatic int mismatches(int chain, int delay, int invert);
    int count = 0;
    for (int t = delay - 1; t < delay - 1 + PATTERN; t++) begin
      if (response[chain][t] !== (stimulus[chain][t - delay + 1] ^ 1'(invert))) count++;
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    $display("chain  length  polarity  measured  errors  result");
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int measured;
      string seen;
      errors = (length[c] > 0) ? mismatches(c, length[c], polarity[c]) : PATTERN;
      measured = -1;

      // The delay that the output does follow, for the report
      for (int d = 1; d <= length[c] + SLACK && measured < 0; d++) begin
        for (int p = 0; p < 2; p++) begin
          if (mismatches(c, d, p) == 0) measured = d;
        end
      end
      seen = "none";
      if (measured >= 0) seen = $sformatf("%0d", measured);
      $display("%5d  %6d  %8d  %8s  %6d  %s", c, length[c], polarity[c], seen, errors,
               (errors == 0) ? "pass" : "FAIL");
      if (errors != 0) failed++;
    end
    if (failed == 0) begin
      $display("PASS scan shift: %0d chains shift %0d bits each after their length", CHAINS, PATTERN);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains do not shift as traced", failed, CHAINS);
    end
  endtask

endmodule
