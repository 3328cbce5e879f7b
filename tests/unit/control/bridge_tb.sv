// ============================================================================
// bridge_tb.sv  APB crossing under resets of either domain
// ============================================================================

`timescale 1ps / 1ps

module bridge_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int RATED_CORE_PERIOD = 909;
  localparam int ACCESS_CYCLES     = 8;
  localparam int RESYNC_CYCLES     = 12;
  localparam int CLOSE_EDGES       = 3;
  localparam int RECORDS           = 65536;

  // The core logic resets one core_clk edge after core_rst_n falls, and the
  // pclk side sees that through a synchronizer. An access is held to the
  // error reply without wait states only from this many pclk cycles later.
  localparam int SEE_RESET_CYCLES  = 4;

  logic    core_clk        = 1'b0;
  logic    pclk            = 1'b0;
  logic    core_reset_in_n = 1'b0;
  logic    apb_reset_in_n  = 1'b0;
  logic    core_port_en;
  logic    core_rst_n;
  logic    p_port_en;
  logic    p_rst_n;
  int      seed;
  int      random_state;
  int      core_period;
  int      pclk_period;
  int      core_high;
  int      pclk_phase;
  longint  pclk_start;
  logic    rated_core;
  longint  resync_window;
  int      wait_limit;
  int      errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_ps=%d", core_period)) begin
      core_period = RATED_CORE_PERIOD;
    end
    if (!$value$plusargs("pclk_ps=%d", pclk_period)) begin
      pclk_period = 10000;
    end
    random_state = seed;
    void'($urandom(random_state));
    core_high  = (core_period + 1) / 2;
    pclk_phase = $urandom_range(pclk_period - 1);
    pclk_start = longint'(pclk_phase) + 1;
    errors     = 0;

    // Sections 6.1 and 9.2 give their bounds for core_clk at 909 ps. For a
    // slower core_clk the bench only asks that the resync ends within
    // 12 pclk cycles plus 24 core_clk cycles.
    rated_core    = (core_period <= RATED_CORE_PERIOD);
    resync_window = longint'(RESYNC_CYCLES) * pclk_period;
    if (!rated_core) begin
      resync_window += 24 * longint'(core_period);
    end
    wait_limit = 40 + (40 * core_period) / pclk_period;
  end

  initial begin
    #1;
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2);
      pclk = 1'b0;
      #(pclk_period - pclk_period / 2);
    end
  end

  fbc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_reset_in_n),
    .test_mode  (1'b0),
    .port_en    (core_port_en),
    .rst_n      (core_rst_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (apb_reset_in_n),
    .test_mode  (1'b0),
    .port_en    (p_port_en),
    .rst_n      (p_rst_n)
  );

  // ==========================================================================
  // Bridge
  // ==========================================================================

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;
  logic        irq_core;

  fbc_apb_bridge u_dut (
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
    .rst_n       (core_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_rdata   (reg_rdata),
    .irq_core    (irq_core)
  );

  // ==========================================================================
  // Core register model
  // ==========================================================================

  logic [31:0] model_reg [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        model_reg[i] <= 32'd0;
      end
    end else if (reg_req && reg_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (reg_strb[lane]) begin
          model_reg[reg_addr[4:2]][8*lane +: 8] <= reg_wdata[8*lane +: 8];
        end
      end
    end
    reg_rdata <= model_reg[reg_addr[4:2]];
  end

  // ==========================================================================
  // Reset history
  // ==========================================================================

  longint last_core_rise;
  longint last_core_fall;
  longint last_apb_rise;
  longint last_core_input_rise;
  longint last_apb_input_rise;
  longint last_core_input_fall;
  longint last_apb_input_fall;
  int     core_falls;
  logic   core_reset_seen;
  logic   apb_reset_met_core;

  initial begin
    last_core_rise       = 0;
    last_core_fall       = 0;
    last_apb_rise        = 0;
    last_core_input_rise = 0;
    last_apb_input_rise  = 0;
    last_core_input_fall = 0;
    last_apb_input_fall  = 0;
    core_falls           = 0;
    core_reset_seen      = 1'b0;
    apb_reset_met_core   = 1'b1;
  end

  always @(posedge core_rst_n) last_core_rise = $time;
  always @(posedge p_rst_n) last_apb_rise = $time;
  always @(posedge core_reset_in_n) last_core_input_rise = $time;
  always @(posedge apb_reset_in_n) last_apb_input_rise = $time;
  always @(negedge core_reset_in_n) last_core_input_fall = $time;
  always @(negedge apb_reset_in_n) last_apb_input_fall = $time;

  always @(negedge core_rst_n) begin
    core_falls++;
    last_core_fall = $time;
    if (p_rst_n !== 1'b1) begin
      apb_reset_met_core = 1'b1;
    end
  end

  // An APB reset that meets a core reset or its resync falls under
  // section 9.4, so the resync may end only after the APB domain leaves
  always @(negedge p_rst_n) begin
    apb_reset_met_core = core_low_since($time - resync_window);
  end

  // Flops hold random values until the first reset reaches them
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
  end

  function automatic logic core_low_since(input longint from);
    return (core_rst_n !== 1'b1) || (last_core_rise >= from);
  endfunction

  function automatic logic any_reset_since(input longint from);
    return (core_rst_n !== 1'b1) || (p_rst_n !== 1'b1) || !core_reset_in_n
           || !apb_reset_in_n || (last_core_rise >= from) || (last_apb_rise >= from)
           || (last_core_input_rise >= from) || (last_apb_input_rise >= from);
  endfunction

  function automatic logic on_pclk_edge();
    return ($time >= pclk_start) && ((($time - pclk_start) % pclk_period) == 0);
  endfunction

  // ==========================================================================
  // Case counters
  // ==========================================================================

  int count_core_resets;
  int count_apb_resets;
  int count_core_close;
  int count_core_trains;
  int count_apb_close;
  int count_overlap [2][2];
  int count_core_mid_access;
  int count_abandoned;
  int count_first_after_core;
  int count_first_after_apb;
  int count_okay_reads;
  int count_okay_writes;
  int count_errors;
  int count_errors_at_once;
  int count_performed_then_reset;
  int count_abandoned_performed;
  int count_timed;
  int longest_access;
  int latest_error;
  logic overlap_core_first;

  initial begin
    count_core_resets          = 0;
    count_apb_resets           = 0;
    count_core_close           = 0;
    count_core_trains          = 0;
    count_apb_close            = 0;
    count_core_mid_access      = 0;
    count_abandoned            = 0;
    count_first_after_core     = 0;
    count_first_after_apb      = 0;
    count_okay_reads           = 0;
    count_okay_writes          = 0;
    count_errors               = 0;
    count_errors_at_once       = 0;
    count_performed_then_reset = 0;
    count_abandoned_performed  = 0;
    count_timed                = 0;
    longest_access             = 0;
    latest_error               = 0;
    overlap_core_first         = 1'b0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        count_overlap[i][j] = 0;
      end
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Each access carries its sequence number in pwdata, reads included
  typedef enum logic [1:0] {OPEN, DONE_OKAY, DONE_ERROR, ABANDONED} outcome_t;

  outcome_t    outcome        [RECORDS];
  logic        record_write   [RECORDS];
  logic [11:0] record_addr    [RECORDS];
  logic [3:0]  record_strb    [RECORDS];
  longint      setup_time     [RECORDS];
  int          setup_falls    [RECORDS];
  logic        setup_core_low [RECORDS];
  int          performed      [RECORDS];
  int          perform_falls  [RECORDS];
  logic [31:0] read_seen      [RECORDS];
  int          started;
  int          core_accesses;
  logic        access_open;

  initial begin
    started       = 0;
    core_accesses = 0;
    access_open   = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      performed[i]  = 0;
      outcome[i]    = OPEN;
      setup_time[i] = -1;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  always @(negedge core_rst_n) begin
    if (access_open) begin
      count_core_mid_access++;
    end
  end

  // A perform is a core_clk edge at which the register file takes reg_req
  always @(posedge core_clk) begin
    if (core_reset_seen && (core_rst_n === 1'b1) && (reg_req === 1'b1)) begin
      int number;
      number = int'(reg_wdata);
      core_accesses++;
      if ((number >= started) || (number < 0)) begin
        fail($sformatf("performed an access that no master made (pwdata %h)", reg_wdata));
      end else if (setup_time[number] < 0) begin
        fail($sformatf("access %0d performed before its setup phase", number));
      end else begin
        if ((outcome[number] == DONE_OKAY) || (outcome[number] == DONE_ERROR)) begin
          fail($sformatf("access %0d performed after it completed", number));
        end
        if (performed[number] != 0) begin
          fail($sformatf("access %0d performed again", number));
        end
        if (setup_core_low[number] || (setup_falls[number] != core_falls)) begin
          fail($sformatf("access %0d performed after a core reset that began while it was open (setup at %0d ps)",
                         number, setup_time[number]));
        end
        if ((reg_write !== record_write[number]) || (reg_addr[11:2] !== record_addr[number][11:2])
            || (record_write[number] && (reg_strb !== record_strb[number]))) begin
          fail($sformatf("access %0d carried the wrong fields", number));
        end
        if (outcome[number] == ABANDONED) begin
          count_abandoned_performed++;
        end
        performed[number]++;
        perform_falls[number] = core_falls;
        read_seen[number]     = model_reg[reg_addr[4:2]];
      end
    end
  end

  // ==========================================================================
  // Ports closed in reset
  // ==========================================================================

  int apb_edges_in_reset = 0;

  always @(posedge pclk) begin
    if (apb_reset_in_n) begin
      apb_edges_in_reset = 0;
    end else begin
      apb_edges_in_reset++;
    end
    if (((apb_edges_in_reset > CLOSE_EDGES) || (p_rst_n === 1'b0))
        && ((apb_pready !== 1'b0) || (apb_pslverr !== 1'b0) || (irq !== 1'b0))) begin
      fail("pready, pslverr or irq high in an APB reset");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] last_rdata;
  logic        last_slverr;
  int          last_waits;
  logic        last_abandoned;
  int          last_number;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    apb_pstrb   = 4'h0;
  end

  function automatic logic apb_up();
    return apb_reset_in_n && (p_rst_n === 1'b1);
  endfunction

  // Judges a completed access against sections 6 and 9
  task automatic check_reply(input int number, input int cycles);
    longint from;
    logic   held_core;
    from = setup_time[number] - resync_window;

    if (last_slverr) begin
      outcome[number] = DONE_ERROR;
      count_errors++;
      if (last_rdata != 32'd0) begin
        fail($sformatf("access %0d error reply with read data %h", number, last_rdata));
      end
      if ((performed[number] != 0) && (perform_falls[number] == core_falls)) begin
        fail($sformatf("access %0d performed but replied with an error", number));
      end
      if (performed[number] != 0) begin
        count_performed_then_reset++;
      end
      if (!core_low_since(from) && !(apb_reset_met_core && (last_apb_rise >= from))) begin
        fail($sformatf("access %0d error reply %0d ps after the core left reset", number,
                       setup_time[number] - last_core_rise));
      end else if (core_low_since(from) && (core_rst_n === 1'b1)
                   && (setup_time[number] > last_core_rise)) begin
        if (int'((setup_time[number] - last_core_rise) / pclk_period) > latest_error) begin
          latest_error = int'((setup_time[number] - last_core_rise) / pclk_period);
        end
      end
      held_core = setup_core_low[number]
                  && (setup_time[number] - last_core_fall
                      >= core_period + SEE_RESET_CYCLES * longint'(pclk_period));
      if (held_core && (cycles != 1)) begin
        fail($sformatf("access %0d in a core reset replied after %0d wait states", number,
                       cycles - 1));
      end
      if (cycles == 1) begin
        count_errors_at_once++;
      end
    end else begin
      outcome[number] = DONE_OKAY;
      if (performed[number] != 1) begin
        fail($sformatf("access %0d replied OKAY, performed %0d times", number,
                       performed[number]));
      end else if (!record_write[number] && (last_rdata != read_seen[number])) begin
        fail($sformatf("access %0d read %h, core had %h", number, last_rdata,
                       read_seen[number]));
      end
      if (record_write[number]) begin
        count_okay_writes++;
      end else begin
        count_okay_reads++;
      end
      if (rated_core && !any_reset_since(from)) begin
        count_timed++;
        if (cycles > longest_access) begin
          longest_access = cycles;
        end
        if (cycles > ACCESS_CYCLES) begin
          fail($sformatf("access %0d took %0d pclk cycles", number, cycles));
        end
      end
    end
  endtask

  // Drives the setup phase at once, so the caller must be off a pclk edge
  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [3:0] strobes);
    int   number;
    int   cycles;
    logic replied;
    if (started == RECORDS) begin
      fail("record table full");
      $finish;
    end
    while (on_pclk_edge()) #1;
    number               = started;
    started++;
    record_write[number] = write;
    record_addr[number]  = address;
    record_strb[number]  = write ? strobes : 4'h0;
    last_number          = number;
    last_abandoned       = 1'b0;
    last_slverr          = 1'b0;
    last_rdata           = 32'd0;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = number;
    apb_pstrb   = record_strb[number];

    // Setup phase
    @(posedge pclk);
    setup_time[number]     = $time;
    setup_falls[number]    = core_falls;
    setup_core_low[number] = (core_rst_n !== 1'b1);
    access_open            = 1'b1;
    if ((last_core_rise < $time) && (last_core_rise > $time - pclk_period)
        && (core_rst_n === 1'b1)) begin
      count_first_after_core++;
    end
    if ((last_apb_rise < $time) && (last_apb_rise >= $time - pclk_period)) begin
      count_first_after_apb++;
    end
    if (!apb_reset_in_n) begin
      last_abandoned = 1'b1;
    end
    #1;
    apb_penable = 1'b1;

    // Access phase, abandoned when the master sees its reset
    cycles  = 0;
    replied = 1'b0;
    while (!last_abandoned && !replied) begin
      @(posedge pclk);
      cycles++;
      if (!apb_reset_in_n) begin
        last_abandoned = 1'b1;
      end else if (apb_pready === 1'b1) begin
        last_rdata  = apb_prdata;
        last_slverr = apb_pslverr;
        replied     = 1'b1;
      end else if (cycles == wait_limit) begin
        fail($sformatf("access %0d had no reply in %0d pclk cycles", number, wait_limit));
      end else if (cycles == 20 * wait_limit) begin
        fail($sformatf("access %0d hangs", number));
        $finish;
      end
    end
    last_waits  = cycles - 1;
    access_open = 1'b0;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (last_abandoned) begin
      outcome[number] = ABANDONED;
      count_abandoned++;
    end else begin
      check_reply(number, cycles);
    end
  endtask

  task automatic random_access();
    logic write;
    write = 1'($urandom_range(1));
    apb_access(write, 12'($urandom), 4'($urandom));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // Returns in the first cycle after the APB domain leaves reset
  task automatic wait_apb_out_of_reset();
    while (!apb_up()) @(posedge pclk);
    #1;
  endtask

  // Resynchronized: an access replies OKAY
  task automatic wait_resynchronized();
    int tries;
    tries = 0;
    do begin
      wait_apb_out_of_reset();
      apb_access(1'b0, 12'h01C, 4'h0);
      tries++;
    end while ((last_slverr || last_abandoned) && (tries < 100));
    if (last_slverr || last_abandoned) begin
      fail("bridge did not resynchronize");
    end
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // Asserted now, released at a random point after the given number of
  // edges of the domain's clock
  task automatic core_reset_pulse(input int edges);
    if ((last_core_input_rise > 0) && ($time - last_core_input_rise < pclk_period)) begin
      count_core_close++;
    end
    if (!apb_reset_in_n) begin
      overlap_core_first = 1'b0;
    end
    count_core_resets++;
    core_reset_in_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #($urandom_range(1, core_period - 1));
    if (!apb_reset_in_n) begin
      count_overlap[overlap_core_first ? 0 : 1][0]++;
    end
    core_reset_in_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int edges);
    if ((last_apb_input_rise > 0) && ($time - last_apb_input_rise < pclk_period)) begin
      count_apb_close++;
    end
    if (!core_reset_in_n) begin
      overlap_core_first = 1'b1;
    end
    count_apb_resets++;
    apb_reset_in_n = 1'b0;
    repeat (edges) @(posedge pclk);
    #($urandom_range(1, pclk_period - 1));
    if (!core_reset_in_n) begin
      count_overlap[overlap_core_first ? 0 : 1][1]++;
    end
    apb_reset_in_n = 1'b1;
  endtask

  // Mostly short pulses, some as long as a dozen cycles of the other clock
  function automatic int pulse_edges(input int own_period, input int other_period);
    int pick;
    int longest;
    pick    = $urandom_range(9);
    longest = (12 * other_period) / own_period;
    if (pick < 3) begin
      return 4;
    end else if (pick < 6) begin
      return $urandom_range(4, 8);
    end else if ((pick < 8) || (longest <= 8)) begin
      return $urandom_range(4, 40);
    end else begin
      return $urandom_range(4, longest);
    end
  endfunction

  function automatic int core_pulse_edges();
    return pulse_edges(core_period, pclk_period);
  endfunction

  function automatic int apb_pulse_edges();
    return pulse_edges(pclk_period, core_period);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  string power_up_order;

  // Both resets from power-up, released in either order. With the core
  // released first, the APB domain may not yet have been reset at all.
  task automatic case_power_up(input logic core_first);
    longint core_release;
    longint apb_release;
    if (core_first) begin
      core_release = longint'($urandom_range(4, 12)) * core_period
                     + $urandom_range(1, core_period - 1);
      apb_release  = core_release + $urandom_range(1, 6 * pclk_period);
      if (apb_release < pclk_start + 3 * longint'(pclk_period)) begin
        apb_release = pclk_start + 3 * longint'(pclk_period) + $urandom_range(1, pclk_period - 1);
      end
    end else begin
      apb_release  = pclk_start + longint'($urandom_range(3, 8)) * pclk_period
                     + $urandom_range(1, pclk_period - 1);
      core_release = apb_release + $urandom_range(1, 6 * pclk_period);
    end
    fork
      begin
        #(core_release - $time);
        core_reset_in_n = 1'b1;
      end
      begin
        #(apb_release - $time);
        apb_reset_in_n = 1'b1;
      end
    join
    wait_apb_out_of_reset();
    wait_resynchronized();
    power_up_order = core_first ? "core first" : "APB first";
    $display("case power_up: %s, core released at %0d ps, APB at %0d ps", power_up_order,
             core_release, apb_release);
  endtask

  // Core reset alone while an access is pending
  task automatic case_core_reset_during(input logic write, input int edges,
                                        input int delay);
    string reply;
    fork
      apb_access(write, 12'h004, 4'hF);
      begin
        #(delay);
        core_reset_pulse(edges);
      end
    join
    reply = "okay";
    if (last_slverr) begin
      reply = "error";
    end
    wait_resynchronized();
    apb_access(1'b0, 12'h004, 4'h0);
    $display("case core_reset: write %0d, %0d edges, delay %0d ps, reply %s", write, edges,
             delay, reply);
  endtask

  // An access in the first cycle after a core reset gets an error reply. A
  // reset that the pclk side has seen gives it without a wait state.
  task automatic case_first_after_core_reset(input int edges);
    int number;
    core_reset_pulse(edges);
    while (core_rst_n !== 1'b1) @(posedge core_clk);
    #1;
    apb_access(1'b1, 12'h018, 4'hF);
    number = last_number;
    if (!last_slverr) begin
      fail("first access after core reset replied OKAY");
    end
    if (((edges - 1) * longint'(core_period) > (SEE_RESET_CYCLES + 1) * longint'(pclk_period))
        && (last_waits != 0)) begin
      fail($sformatf("first access after core reset: %0d wait states", last_waits));
    end
    wait_resynchronized();
    $display("case first_after_core_reset: %0d edges, error reply after %0d wait states",
             edges, last_waits);
  endtask

  // An access in the first cycle after an APB reset completes normally
  task automatic case_first_after_apb_reset();
    int number;
    apb_reset_pulse(apb_pulse_edges());
    wait_apb_out_of_reset();
    apb_access(1'b1, 12'h018, 4'hF);
    number = last_number;
    if (last_slverr || last_abandoned) begin
      fail("first access after APB reset did not complete normally");
    end
    apb_access(1'b0, 12'h018, 4'h0);
    if (last_rdata != number) begin
      fail("first write after APB reset not read back");
    end
    $display("case first_after_apb_reset: okay after %0d wait states", last_waits);
  endtask

  // Accesses while the core is held in reset reply at once
  task automatic case_core_held();
    core_reset_in_n = 1'b0;
    while (core_rst_n !== 1'b0) @(posedge core_clk);
    @(posedge core_clk);
    pclk_cycles(SEE_RESET_CYCLES);
    repeat (5) begin
      apb_access(1'b1, 12'h000, 4'hF);
      if (!last_slverr || (last_waits != 0)) begin
        fail("access during core reset");
      end
    end
    core_reset_in_n = 1'b1;
    wait_resynchronized();
    $display("case core_held: five error replies without wait states");
  endtask

  // APB reset alone in an access. The extra access changes the parity of
  // completed accesses, so both values of any toggle meet the reset.
  task automatic case_apb_reset_during(input int delay, input logic extra);
    if (extra) begin
      apb_access(1'b1, 12'h00C, 4'hF);
    end
    fork
      apb_access(1'b1, 12'h010, 4'hF);
      begin
        #(delay);
        apb_reset_pulse(apb_pulse_edges());
      end
    join
    wait_apb_out_of_reset();
    apb_access(1'b1, 12'h014, 4'hF);
    if (last_slverr || last_abandoned) begin
      fail("first access after the APB reset did not complete normally");
    end
    $display("case apb_reset: delay %0d ps, next access okay after %0d wait states",
             delay, last_waits);
  endtask

  // APB reset with no access must not reach the core
  task automatic case_apb_reset_idle(input logic extra);
    int accesses_before;
    if (extra) begin
      apb_access(1'b1, 12'h00C, 4'hF);
    end
    pclk_cycles(2);
    accesses_before = core_accesses;
    apb_reset_pulse(apb_pulse_edges());
    wait_apb_out_of_reset();
    pclk_cycles(30);
    if (core_accesses != accesses_before) begin
      fail("APB reset alone made a core access");
    end
    $display("case apb_reset_idle: no core access");
  endtask

  // A core reset that lands in the resync after an APB reset
  task automatic case_core_reset_in_resync(input int delay);
    apb_reset_pulse(apb_pulse_edges());
    fork
      begin
        wait_apb_out_of_reset();
        #(delay);
        core_reset_pulse(core_pulse_edges());
      end
      begin
        wait_apb_out_of_reset();
        repeat (12) begin
          random_access();
        end
      end
    join
    wait_resynchronized();
  endtask

  // Interrupt follows irq_core and is gated by the APB reset
  task automatic case_irq();
    irq_core = 1'b1;
    pclk_cycles(3);
    if (!irq) begin
      fail("irq did not rise within 3 pclk cycles");
    end
    fork
      apb_reset_pulse(6);
      begin
        pclk_cycles(3);
        if (irq) begin
          fail("irq high during APB reset");
        end
      end
    join
    wait_apb_out_of_reset();
    pclk_cycles(3);
    if (!irq) begin
      fail("irq did not return within 3 pclk cycles of the APB reset");
    end
    irq_core = 1'b0;
    pclk_cycles(3);
    if (irq) begin
      fail("irq did not fall within 3 pclk cycles");
    end
    wait_resynchronized();
    $display("case irq: follows irq_core, low in APB reset");
  endtask

  // ==========================================================================
  // Reset bursts in traffic
  // ==========================================================================

  logic bursts_on;
  logic core_driver_done;
  logic apb_driver_done;
  logic core_reset_ended;
  logic apb_reset_ended;

  initial begin
    bursts_on        = 1'b0;
    core_driver_done = 1'b1;
    apb_driver_done  = 1'b1;
    core_reset_ended = 1'b0;
    apb_reset_ended  = 1'b0;
  end

  always @(posedge core_rst_n) core_reset_ended = 1'b1;
  always @(posedge p_rst_n) apb_reset_ended = 1'b1;

  // Half the gaps in a burst are up to three cycles of the domain's clock,
  // the others up to 1.5 pclk cycles
  function automatic int burst_gap(input int own_period);
    if ($urandom_range(1)) begin
      return $urandom_range(1, 3 * own_period);
    end
    return $urandom_range(1, pclk_period + pclk_period / 2);
  endfunction

  // Bursts of one to four pulses. A quarter of the core bursts are trains
  // of shortest pulses one to two core_clk cycles apart.
  task automatic core_reset_driver();
    core_driver_done = 1'b0;
    while (bursts_on) begin
      #($urandom_range(1, 100 * pclk_period));
      if ($urandom_range(3) == 0) begin
        count_core_trains++;
        repeat ($urandom_range(2, 4)) begin
          core_reset_pulse(4);
          #($urandom_range(core_period, 2 * core_period));
        end
      end else begin
        repeat ($urandom_range(1, 4)) begin
          core_reset_pulse(core_pulse_edges());
          #(burst_gap(core_period));
        end
      end
    end
    core_driver_done = 1'b1;
  endtask

  task automatic apb_reset_driver();
    apb_driver_done = 1'b0;
    while (bursts_on) begin
      #($urandom_range(1, 150 * pclk_period));
      repeat ($urandom_range(1, 4)) begin
        apb_reset_pulse(apb_pulse_edges());
        #(burst_gap(pclk_period));
      end
    end
    apb_driver_done = 1'b1;
  endtask

  // The master starts an access in the first cycle after either reset
  // ends, and otherwise after zero to three idle cycles
  task automatic case_bursts(input int accesses);
    bursts_on = 1'b1;
    fork
      core_reset_driver();
      apb_reset_driver();
    join_none
    for (int i = 0; i < accesses; i++) begin
      int   idle;
      logic start;
      logic pclk_woke;
      idle  = $urandom_range(0, 3);
      start = 1'b0;
      while (!start) begin
        @(posedge pclk or posedge core_rst_n);
        pclk_woke = on_pclk_edge();
        #1;
        if (apb_up()) begin
          start = core_reset_ended || apb_reset_ended || (idle == 0);
          if (pclk_woke) begin
            idle--;
          end
        end
      end
      core_reset_ended = 1'b0;
      apb_reset_ended  = 1'b0;
      random_access();
    end
    bursts_on = 1'b0;
    wait (core_driver_done && apb_driver_done);
    wait_resynchronized();
    $display("case bursts: %0d accesses, %0d core resets, %0d APB resets", accesses,
             count_core_resets, count_apb_resets);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic require(input string name, input int count);
    $display("  %-40s %0d", name, count);
    if (count == 0) begin
      fail($sformatf("case never reached: %s", name));
    end
  endtask

  initial begin
    int   accesses;
    logic core_first;
    string order;
    if (!$value$plusargs("accesses=%d", accesses)) begin
      accesses = 10000;
    end
    if ($value$plusargs("power_up=%s", order)) begin
      core_first = (order == "core");
    end else begin
      core_first = (seed % 2 == 1);
    end
    irq_core = 1'b0;
    #1;

    case_power_up(core_first);
    case_first_after_core_reset(8 * pclk_period / core_period + 8);
    case_first_after_core_reset(4);
    case_first_after_apb_reset();
    case_core_held();
    for (int i = 0; i < 6; i++) begin
      case_core_reset_during(1'b1, core_pulse_edges(), $urandom_range(0, 12 * pclk_period));
      case_core_reset_during(1'b0, core_pulse_edges(), $urandom_range(0, 12 * pclk_period));
    end
    for (int i = 0; i < 8; i++) begin
      case_apb_reset_during($urandom_range(0, 8 * pclk_period), 1'(i % 2));
    end
    case_apb_reset_idle(1'b0);
    case_apb_reset_idle(1'b1);
    for (int i = 0; i < 40; i++) begin
      case_core_reset_in_resync($urandom_range(0, 20 * pclk_period));
    end
    $display("case core_reset_in_resync: 40 overlaps");
    case_irq();
    case_bursts(accesses);

    $display("cases reached at core_clk %0d ps, pclk %0d ps, power-up %s:", core_period,
             pclk_period, power_up_order);
    require("core resets", count_core_resets);
    require("APB resets", count_apb_resets);
    require("core resets under a pclk cycle apart", count_core_close);
    require("trains of shortest core resets", count_core_trains);
    require("APB resets under a pclk cycle apart", count_apb_close);
    require("core first, core released first", count_overlap[0][0]);
    require("core first, APB released first", count_overlap[0][1]);
    require("APB first, core released first", count_overlap[1][0]);
    require("APB first, APB released first", count_overlap[1][1]);
    require("core resets in an open access", count_core_mid_access);
    require("accesses abandoned in an APB reset", count_abandoned);
    require("accesses in the first cycle after a core reset", count_first_after_core);
    require("accesses in the first cycle after an APB reset", count_first_after_apb);
    require("reads replied OKAY", count_okay_reads);
    require("writes replied OKAY", count_okay_writes);
    require("error replies", count_errors);
    require("error replies without a wait state", count_errors_at_once);
    $display("  %-40s %0d", "performed, then reset, error reply", count_performed_then_reset);
    $display("  %-40s %0d", "abandoned accesses performed", count_abandoned_performed);
    $display("  %-40s %0d", "accesses", started);
    if (rated_core) begin
      require("accesses held to the access time", count_timed);
      $display("  %-40s %0d", "longest of those in pclk cycles", longest_access);
    end
    $display("  %-40s %0d", "latest error after core reset, pclk cycles", latest_error);
`ifdef REALIGN_CHECK
    // realign_check.sv, bound into the bridge: each pending access that a
    // core reset ended changed the align toggle with its error reply
    require("pending accesses ended with pslverr", u_dut.u_realign_check.ended);
    if (u_dut.u_realign_check.misses != 0) begin
      fail($sformatf("%0d pending accesses ended with pslverr without an align toggle",
                     u_dut.u_realign_check.misses));
    end
`endif

    if (errors == 0) begin
      $display("PASS bridge_tb seed %0d core %0d ps pclk %0d ps phase %0d ps power-up %s, %0d accesses",
               seed, core_period, pclk_period, pclk_phase, power_up_order, started);
    end else begin
      $display("FAIL bridge_tb seed %0d core %0d ps pclk %0d ps power-up %s: %0d errors",
               seed, core_period, pclk_period, power_up_order, errors);
    end
    $finish;
  end

  initial begin
    #1;
    #(longint'(400000) * pclk_period);
    $display("FAIL bridge_tb seed %0d core %0d ps pclk %0d ps: time-out", seed, core_period,
             pclk_period);
    $finish;
  end

endmodule
