// ============================================================================
// bridge_tb.sv  APB crossing under resets of either domain
// ============================================================================

`timescale 1ps / 1ps

module bridge_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int CORE_HIGH   = 455;
  localparam int CORE_LOW    = 454;
  localparam int PCLK_HALF   = 5000;
  localparam int RECORDS     = 65536;
  localparam int WAIT_LIMIT  = 40;

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;
  logic core_reset_in_n;
  logic apb_reset_in_n;
  logic core_port_en;
  logic core_rst_n;
  logic p_port_en;
  logic p_rst_n;
  int   seed;
  int   random_state;
  int   pclk_phase;
  int   errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    void'($urandom(random_state));
    pclk_phase = $urandom_range(2 * PCLK_HALF - 1);
    errors     = 0;
  end

  initial begin
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  initial begin
    #(pclk_phase + 1);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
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
      model_reg[reg_addr[4:2]] <= reg_wdata;
    end
    reg_rdata <= model_reg[reg_addr[4:2]];
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Each access carries its sequence number in pwdata, reads included
  typedef enum logic [1:0] {OPEN, DONE_OKAY, DONE_ERROR, ABANDONED} outcome_t;

  int          performed     [RECORDS];
  int          perform_epoch [RECORDS];
  logic [31:0] read_seen     [RECORDS];
  outcome_t    outcome       [RECORDS];
  logic        record_write  [RECORDS];
  logic [11:0] record_addr   [RECORDS];
  int          started;
  int          core_epoch;
  int          core_accesses;

  initial begin
    started       = 0;
    core_epoch    = 0;
    core_accesses = 0;
    for (int i = 0; i < RECORDS; i++) begin
      performed[i] = 0;
      outcome[i]   = OPEN;
    end
  end

  always @(negedge core_rst_n) begin
    core_epoch++;
  end

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Flops hold random values until the first reset reaches them
  logic core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_seen && core_rst_n && reg_req) begin
      int number;
      number = int'(reg_wdata);
      core_accesses++;
      if (number >= started || number < 0) begin
        fail($sformatf("core access %0d was never started", number));
      end else begin
        if (performed[number] != 0) begin
          fail($sformatf("access %0d performed again", number));
        end
        if (outcome[number] == DONE_ERROR) begin
          fail($sformatf("access %0d performed after its error reply", number));
        end
        if (outcome[number] == DONE_OKAY) begin
          fail($sformatf("access %0d performed after its reply", number));
        end
        if ((reg_write != record_write[number]) || (reg_addr != record_addr[number])) begin
          fail($sformatf("access %0d carried the wrong fields", number));
        end
        performed[number]++;
        perform_epoch[number] = core_epoch;
        read_seen[number]     = model_reg[reg_addr[4:2]];
      end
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
    apb_pstrb   = 4'hF;
  end

  // Called just after a pclk edge; returns just after the closing edge
  task automatic apb_access(input logic write, input logic [2:0] register);
    int number;
    int waits;
    if (started == RECORDS) begin
      fail("record table full");
      $finish;
    end
    number               = started;
    started++;
    record_write[number] = write;
    record_addr[number]  = {7'd0, register, 2'd0};
    last_number          = number;
    last_abandoned       = 1'b0;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = {7'd0, register, 2'd0};
    apb_pwdata  = number;
    apb_pstrb   = 4'hF;
    @(posedge pclk);
    if (!apb_reset_in_n) begin
      last_abandoned = 1'b1;
    end
    #1;
    apb_penable = 1'b1;
    waits       = 0;
    while (!last_abandoned) begin
      @(posedge pclk);
      if (apb_pready) begin
        last_rdata  = apb_prdata;
        last_slverr = apb_pslverr;
        break;
      end
      if (!apb_reset_in_n) begin
        last_abandoned = 1'b1;
      end else begin
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail($sformatf("access %0d had no reply", number));
          last_abandoned = 1'b1;
        end
      end
    end
    last_waits = waits;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (last_abandoned) begin
      outcome[number] = ABANDONED;
    end else if (last_slverr) begin
      outcome[number] = DONE_ERROR;
      if (last_rdata != 32'd0) begin
        fail($sformatf("access %0d error reply with read data", number));
      end
      if ((performed[number] != 0) && (perform_epoch[number] == core_epoch)) begin
        fail($sformatf("access %0d performed but replied with an error", number));
      end
    end else begin
      outcome[number] = DONE_OKAY;
      if (performed[number] != 1) begin
        fail($sformatf("access %0d replied OKAY, performed %0d times", number,
                       performed[number]));
      end else if (!write && (last_rdata != read_seen[number])) begin
        fail($sformatf("access %0d read %h, core had %h", number, last_rdata,
                       read_seen[number]));
      end
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // Waits until the APB side has left reset, then one more edge
  task automatic wait_apb_out_of_reset();
    while (!p_rst_n) @(posedge pclk);
    #1;
  endtask

  // Resynchronized: an access replies OKAY
  task automatic wait_resynchronized();
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, 3'd7);
      tries++;
    end while ((last_slverr || last_abandoned) && (tries < 20));
    if (last_slverr || last_abandoned) begin
      fail("bridge did not resynchronize");
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #100;
    core_reset_in_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #100;
    core_reset_in_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(posedge pclk);
    #100;
    apb_reset_in_n = 1'b0;
    repeat (cycles) @(posedge pclk);
    #100;
    apb_reset_in_n = 1'b1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0] written;

  // Both resets from power-up, released in a random order
  task automatic case_power_up();
    int core_hold;
    int apb_hold;
    core_reset_in_n = 1'b0;
    apb_reset_in_n  = 1'b0;
    core_hold = $urandom_range(4, 60);
    apb_hold  = $urandom_range(4, 8);
    fork
      begin
        repeat (core_hold) @(posedge core_clk);
        #100;
        core_reset_in_n = 1'b1;
      end
      begin
        repeat (apb_hold) @(posedge pclk);
        #100;
        apb_reset_in_n = 1'b1;
      end
    join
    wait_apb_out_of_reset();
    wait_resynchronized();
    if (core_accesses != 1) begin
      fail($sformatf("power-up: %0d core accesses for one read", core_accesses));
    end
    $display("case power_up: core hold %0d, APB hold %0d", core_hold, apb_hold);
  endtask

  // Core reset alone while an access is pending
  task automatic case_core_reset_during(input logic write, input int cycles,
                                        input int delay);
    int    number;
    string reply;
    fork
      apb_access(write, 3'd1);
      begin
        #(delay);
        core_reset_pulse(cycles);
      end
    join
    number = last_number;
    reply  = last_slverr ? "error" : "okay";
    if (!last_slverr) begin
      // The reply can beat the reset only when the core answered first
      if (perform_epoch[number] == core_epoch) begin
        fail($sformatf("access %0d replied OKAY across a core reset", number));
      end
    end
    wait_resynchronized();
    apb_access(1'b0, 3'd1);
    if (last_rdata != 32'd0) begin
      fail("register kept a value across the core reset");
    end
    $display("case core_reset: write %0d, %0d cycles, delay %0d ps, reply %s, performed %0d",
             write, cycles, delay, reply, performed[number]);
  endtask

  // A write pending across a four-cycle core reset is never performed
  task automatic case_short_core_reset();
    int number;
    int delay;
    delay = $urandom_range(0, 2 * PCLK_HALF);
    fork
      apb_access(1'b1, 3'd2);
      begin
        #(delay);
        core_reset_pulse(4);
      end
    join
    number = last_number;
    if (!last_slverr) begin
      fail($sformatf("short reset: access %0d replied OKAY", number));
    end
    if (performed[number] != 0) begin
      fail($sformatf("short reset: write %0d performed", number));
    end
    wait_resynchronized();
    apb_access(1'b0, 3'd2);
    if (last_rdata != 32'd0) begin
      fail("short reset: write reached the register");
    end
    $display("case short_core_reset: delay %0d ps, reply error, performed %0d",
             delay, performed[number]);
  endtask

  // APB reset alone in an access, with both toggles at 1
  task automatic case_apb_reset_during(input int delay);
    int number;
    int waits;
    int accesses_before;
    // An odd number of accesses since the last resync leaves both toggles at 1
    if (u_dut.request_q != 1'b1) begin
      apb_access(1'b1, 3'd3);
    end
    if ((u_dut.request_q != 1'b1) || (u_dut.acknowledge_q != 1'b1)) begin
      fail("toggles not at 1 before the APB reset");
    end
    accesses_before = core_accesses;
    fork
      apb_access(1'b1, 3'd4);
      begin
        #(delay);
        apb_reset_pulse($urandom_range(4, 8));
      end
    join
    number = last_number;
    wait_apb_out_of_reset();
    apb_access(1'b1, 3'd5);
    waits = last_waits;
    if (last_slverr || last_abandoned) begin
      fail("first access after the APB reset failed");
    end
    if (core_accesses - accesses_before > 2) begin
      fail($sformatf("APB reset: %0d core accesses for two", core_accesses - accesses_before));
    end
    $display("case apb_reset: delay %0d ps, cut access performed %0d, next access okay after %0d wait states",
             delay, performed[number], waits);
  endtask

  // APB reset with no access, both toggles at 1, must not reach the core
  task automatic case_apb_reset_idle();
    int accesses_before;
    if (u_dut.request_q != 1'b1) begin
      apb_access(1'b1, 3'd3);
    end
    accesses_before = core_accesses;
    apb_reset_pulse(5);
    wait_apb_out_of_reset();
    pclk_cycles(30);
    if (core_accesses != accesses_before) begin
      fail("APB reset alone made a core access");
    end
    $display("case apb_reset_idle: no core access");
  endtask

  // An access in the first cycle after a core reset gets an error reply. A
  // reset longer than the flag's crossing has been seen, so the reply needs
  // no wait state.
  task automatic case_first_after_core_reset(input int cycles);
    int number;
    int waits;
    core_reset_pulse(cycles);
    while (!core_rst_n) @(posedge core_clk);
    @(posedge pclk);
    #1;
    apb_access(1'b1, 3'd6);
    number = last_number;
    waits  = last_waits;
    if (!last_slverr) begin
      fail("first access after core reset replied OKAY");
    end
    if ((cycles >= 40) && (last_waits != 0)) begin
      fail($sformatf("first access after core reset: %0d wait states", last_waits));
    end
    if (performed[number] != 0) begin
      fail("first access after core reset was performed");
    end
    wait_resynchronized();
    $display("case first_after_core_reset: %0d cycles, error reply after %0d wait states",
             cycles, waits);
  endtask

  // An access in the first cycle after an APB reset completes normally
  task automatic case_first_after_apb_reset();
    int number;
    int waits;
    apb_reset_pulse($urandom_range(4, 8));
    wait_apb_out_of_reset();
    apb_access(1'b1, 3'd6);
    number = last_number;
    waits  = last_waits;
    if (last_slverr || (performed[number] != 1)) begin
      fail("first access after APB reset");
    end
    apb_access(1'b0, 3'd6);
    if (last_rdata != number) begin
      fail("first write after APB reset not read back");
    end
    $display("case first_after_apb_reset: okay after %0d wait states", waits);
  endtask

  // Accesses while the core is held in reset reply at once
  task automatic case_core_held();
    core_reset_in_n = 1'b0;
    pclk_cycles(5);
    repeat (5) begin
      apb_access(1'b1, 3'd0);
      if (!last_slverr || (last_waits != 0) || (performed[last_number] != 0)) begin
        fail("access during core reset");
      end
    end
    core_reset_in_n = 1'b1;
    wait_resynchronized();
    $display("case core_held: five error replies without wait states");
  endtask

  // A core reset that lands in the resync after an APB reset
  task automatic case_core_reset_in_resync(input int delay);
    if (u_dut.request_q != 1'b1) begin
      apb_access(1'b1, 3'd3);
    end
    apb_reset_pulse($urandom_range(4, 8));
    fork
      begin
        wait_apb_out_of_reset();
        #(delay);
        core_reset_pulse($urandom_range(4, 12));
      end
      begin
        wait_apb_out_of_reset();
        repeat (12) begin
          apb_access(1'($urandom_range(1)), 3'($urandom_range(7)));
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
    pclk_cycles(1);
    if (!irq) begin
      fail("irq did not return after APB reset");
    end
    irq_core = 1'b0;
    pclk_cycles(3);
    if (irq) begin
      fail("irq did not fall within 3 pclk cycles");
    end
    wait_resynchronized();
    $display("case irq: follows irq_core, low in APB reset");
  endtask

  // Random traffic with resets of either domain at random times
  task automatic case_stress(input int accesses);
    int core_resets;
    int apb_resets;
    core_resets = 0;
    apb_resets  = 0;
    for (int i = 0; i < accesses; i++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 6) begin
        core_resets++;
        fork
          begin
            #($urandom_range(0, 6 * PCLK_HALF));
            core_reset_pulse($urandom_range(4, 50));
          end
        join_none
      end else if (pick < 9) begin
        apb_resets++;
        fork
          begin
            #($urandom_range(0, 6 * PCLK_HALF));
            apb_reset_pulse($urandom_range(4, 8));
          end
        join_none
      end
      pclk_cycles($urandom_range(0, 3));
      wait_apb_out_of_reset();
      apb_access(1'($urandom_range(1)), 3'($urandom_range(7)));
    end
    pclk_cycles(40);
    wait_apb_out_of_reset();
    wait_resynchronized();
    $display("case stress: %0d accesses, %0d core resets, %0d APB resets",
             accesses, core_resets, apb_resets);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int accesses;
    if (!$value$plusargs("accesses=%d", accesses)) begin
      accesses = 400;
    end
    irq_core = 1'b0;
    #1;

    case_power_up();
    case_first_after_core_reset(40);
    case_first_after_core_reset(4);
    case_first_after_apb_reset();
    case_core_held();
    for (int i = 0; i < 6; i++) begin
      case_core_reset_during(1'b1, $urandom_range(4, 40), $urandom_range(0, 12 * PCLK_HALF));
      case_core_reset_during(1'b0, $urandom_range(4, 40), $urandom_range(0, 12 * PCLK_HALF));
    end
    for (int i = 0; i < 6; i++) begin
      case_short_core_reset();
    end
    for (int i = 0; i < 6; i++) begin
      case_apb_reset_during($urandom_range(0, 8 * PCLK_HALF));
    end
    case_apb_reset_idle();
    for (int i = 0; i < 40; i++) begin
      case_core_reset_in_resync($urandom_range(0, 20 * PCLK_HALF));
    end
    $display("case core_reset_in_resync: 40 overlaps");
    case_irq();
    case_stress(accesses);

    if (errors == 0) begin
      $display("PASS bridge_tb seed %0d phase %0d ps, %0d accesses", seed, pclk_phase,
               started);
    end else begin
      $display("FAIL bridge_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL bridge_tb seed %0d: time-out", seed);
    $finish;
  end

endmodule
