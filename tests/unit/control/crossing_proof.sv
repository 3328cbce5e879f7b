// ============================================================================
// crossing_proof.sv  Inductive invariants of the bridge crossing
// ============================================================================

// The environment is read by read_verilog, which ignores bind, so the
// crossing.sby script flattens it and exposes its wires as ports. This module
// wraps it and reaches the bridge, its synchronizers and the checker's
// tracking state through those ports. It adds no assumption.
module bridge_crossing_proof (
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
  // Environment
  // ==========================================================================

  // Power-up and resets
  logic        first;
  logic        core_judged;
  logic        apb_judged;
  logic        core_released_once;
  logic        apb_released_once;
  logic [2:0]  core_reset_edges;
  logic [2:0]  apb_reset_edges;
  logic        apb_reset_past;
  logic        core_reset_stage1;
  logic        core_reset_stage2;
  logic        apb_reset_stage1;
  logic        apb_reset_stage2;
  logic        rst_n;
  logic        p_rst_n;
  logic        p_port_en;

  // APB master and marked access
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic        watch_issued;
  logic        watch_open;
  logic        watch_closed;
  logic        watch_write;
  logic [31:0] watch_wdata;
  logic        reply_okay;
  logic        reply_error;
  logic        reply_live;
  logic        rdata_due;
  logic        perform_early;
  logic        perform_late;
  logic        perform_wrong;
  logic [1:0]  performs;
  logic        performed_live;
  logic [31:0] performed_rdata;

  // Bridge, pclk side
  logic [2:0]  apb_state;
  logic        error_mode;
  logic        pready;
  logic        pslverr;
  logic [31:0] prdata;
  logic        request;
  logic        align;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [11:0] held_addr;
  logic [3:0]  held_strb;
  logic        take_access;
  logic        acknowledge_stage;
  logic        acknowledge_sync;
  logic        acknowledge_late;
  logic [1:0]  state_stage;
  logic [1:0]  state_sync;
  logic [1:0]  state_late;

  // Bridge, core side
  logic [1:0]  access_state;
  logic        copy_again;
  logic        acknowledge;
  logic        echo;
  logic        live;
  logic        reg_req;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [11:0] reg_addr;
  logic [3:0]  reg_strb;
  logic [31:0] held_rdata;
  logic        request_stage;
  logic        request_sync;
  logic        request_late;
  logic        align_stage;
  logic        align_sync;
  logic        align_late;
  logic        check_judged;
  logic        performed_open;

  bridge_crossing_env u_env (
    .core_clk                                 (core_clk),
    .pclk                                     (pclk),
    .core_reset_in_n                          (core_reset_in_n),
    .apb_reset_in_n                           (apb_reset_in_n),
    .start                                    (start),
    .watch                                    (watch),
    .back_to_back                             (back_to_back),
    .next_write                               (next_write),
    .core_rdata                               (core_rdata),
    .irq_core                                 (irq_core),
    .first                                    (first),
    .core_judged                              (core_judged),
    .apb_judged                               (apb_judged),
    .core_released_once                       (core_released_once),
    .apb_released_once                        (apb_released_once),
    .core_reset_edges                         (core_reset_edges),
    .apb_reset_edges                          (apb_reset_edges),
    .apb_reset_past                           (apb_reset_past),
    .\u_core_reset_sync.stage1_q              (core_reset_stage1),
    .\u_core_reset_sync.stage2_q              (core_reset_stage2),
    .\u_apb_reset_sync.stage1_q               (apb_reset_stage1),
    .\u_apb_reset_sync.stage2_q               (apb_reset_stage2),
    .rst_n                                    (rst_n),
    .p_rst_n                                  (p_rst_n),
    .p_port_en                                (p_port_en),
    .apb_psel                                 (apb_psel),
    .apb_penable                              (apb_penable),
    .apb_pwrite                               (apb_pwrite),
    .apb_pwdata                               (apb_pwdata),
    .watch_issued                             (watch_issued),
    .watch_open                               (watch_open),
    .watch_closed                             (watch_closed),
    .watch_write                              (watch_write),
    .watch_wdata                              (watch_wdata),
    .reply_okay                               (reply_okay),
    .reply_error                              (reply_error),
    .reply_live                               (reply_live),
    .rdata_due                                (rdata_due),
    .perform_early                            (perform_early),
    .perform_late                             (perform_late),
    .perform_wrong                            (perform_wrong),
    .performs                                 (performs),
    .performed_live                           (performed_live),
    .performed_rdata                          (performed_rdata),
    .\u_bridge.apb_state_q                    (apb_state),
    .\u_bridge.error_mode_q                   (error_mode),
    .\u_bridge.pready_q                       (pready),
    .\u_bridge.pslverr_q                      (pslverr),
    .\u_bridge.prdata_q                       (prdata),
    .\u_bridge.request_q                      (request),
    .\u_bridge.align_q                        (align),
    .\u_bridge.held_write_q                   (held_write),
    .\u_bridge.held_wdata_q                   (held_wdata),
    .\u_bridge.held_addr_q                    (held_addr),
    .\u_bridge.held_strb_q                    (held_strb),
    .\u_bridge.take_access                    (take_access),
    .\u_bridge.u_acknowledge_sync.stage_q     (acknowledge_stage),
    .\u_bridge.u_acknowledge_sync.sync_q      (acknowledge_sync),
    .\u_bridge.u_acknowledge_sync.late_q      (acknowledge_late),
    .\u_bridge.u_core_state_sync.stage_q      (state_stage),
    .\u_bridge.u_core_state_sync.sync_q       (state_sync),
    .\u_bridge.u_core_state_sync.late_q       (state_late),
    .\u_bridge.access_state_q                 (access_state),
    .\u_bridge.copy_again_q                   (copy_again),
    .\u_bridge.acknowledge_q                  (acknowledge),
    .\u_bridge.echo_q                         (echo),
    .\u_bridge.live_q                         (live),
    .\u_bridge.reg_req                        (reg_req),
    .\u_bridge.reg_write                      (reg_write),
    .\u_bridge.reg_wdata                      (reg_wdata),
    .\u_bridge.reg_addr                       (reg_addr),
    .\u_bridge.reg_strb                       (reg_strb),
    .\u_bridge.held_rdata_q                   (held_rdata),
    .\u_bridge.u_request_sync.stage_q         (request_stage),
    .\u_bridge.u_request_sync.sync_q          (request_sync),
    .\u_bridge.u_request_sync.late_q          (request_late),
    .\u_bridge.u_align_sync.stage_q           (align_stage),
    .\u_bridge.u_align_sync.sync_q            (align_sync),
    .\u_bridge.u_align_sync.late_q            (align_late),
    .\u_bridge.u_crossing_check.judged        (check_judged),
    .\u_bridge.u_crossing_check.performed_open (performed_open)
  );

  // ==========================================================================
  // Power-up ghosts
  // ==========================================================================

  // A domain runs from its first edge out of the power-up reset, and the
  // crossing is settled once both run
  logic core_running = 1'b0;
  logic apb_running  = 1'b0;

  always @(posedge core_clk) begin
    if (core_judged && rst_n) begin
      core_running <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (apb_judged && p_rst_n) begin
      apb_running <= 1'b1;
    end
  end

  // The pclk logic has been reset, which judged alone does not show after a
  // reset asserted at an edge
  logic apb_reset_done = 1'b0;

  always @(posedge pclk) begin
    if (!p_rst_n) begin
      apb_reset_done <= 1'b1;
    end
  end

  wire settled  = core_running && apb_running;
  wire released = core_released_once && apb_released_once;

  // Edges of each clock since the other domain was reset, which flush the
  // power-up values out of the synchronizers, and the crossing sources as
  // they were while each domain waited
  logic [1:0] core_count = 2'd0;
  logic [1:0] apb_count  = 2'd0;
  logic       acknowledge_held;
  logic       echo_held;
  logic       request_held;
  logic       align_held;

  always @(posedge core_clk) begin
    if (apb_judged && (core_count != 2'd3)) begin
      core_count <= core_count + 2'd1;
    end
    if (!core_running) begin
      acknowledge_held <= acknowledge;
      echo_held        <= echo;
    end
  end

  always @(posedge pclk) begin
    if (core_judged && (apb_count != 2'd3)) begin
      apb_count <= apb_count + 2'd1;
    end
    if (!apb_running) begin
      request_held <= request;
      align_held   <= align;
    end
  end

  // ==========================================================================
  // Held access ghosts
  // ==========================================================================

  // The held fields are free at power-up, so these tell a taken access from
  // their power-up value
  logic taken       = 1'b0;
  logic held_marked = 1'b0;

  always @(posedge pclk) begin
    if (take_access) begin
      taken       <= 1'b1;
      held_marked <= apb_pwdata[31];
    end
  end

  // ==========================================================================
  // Decoded states
  // ==========================================================================

  localparam logic [2:0] APB_IDLE      = 3'd0;
  localparam logic [2:0] APB_ISSUE     = 3'd1;
  localparam logic [2:0] APB_PENDING   = 3'd2;
  localparam logic [2:0] APB_SETTLE    = 3'd3;
  localparam logic [2:0] APB_DONE      = 3'd4;
  localparam logic [2:0] APB_ALIGN     = 3'd5;

  localparam logic [1:0] ACCESS_IDLE   = 2'd0;
  localparam logic [1:0] ACCESS_START  = 2'd1;
  localparam logic [1:0] ACCESS_READ   = 2'd2;
  localparam logic [1:0] ACCESS_ANSWER = 2'd3;

  wire busy       = access_state != ACCESS_IDLE;
  wire performed  = (access_state == ACCESS_READ) || (access_state == ACCESS_ANSWER);
  wire quiet      = (apb_state == APB_IDLE) || (apb_state == APB_ISSUE) ||
                    (apb_state == APB_SETTLE) || (apb_state == APB_DONE);
  wire carrying   = (apb_state == APB_ISSUE) || (apb_state == APB_PENDING) ||
                    (apb_state == APB_SETTLE) || (apb_state == APB_DONE);
  wire answered   = (apb_state == APB_SETTLE) || (apb_state == APB_DONE);
  wire requested  = (request_sync == request) && (request_stage == request);
  wire echo_stage = state_stage[1];
  wire echo_sync  = state_sync[1];
  wire live_stage = state_stage[0];
  wire live_sync  = state_sync[0];
  wire held_mark  = held_wdata[31];
  wire reg_mark   = reg_wdata[31];

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // A reset asserted at an edge counts that edge while its synchronizer
  // still samples the old level, so after the power-up hold each stage
  // falls one count later than during it.
  always @* begin
    if (!first) begin
      // Ghosts
      ghost_running:      assert ((!core_running || core_judged) &&
                                  (!apb_running || (apb_judged && apb_reset_done)));
      core_count_judged:  assert ((core_count == 2'd0) || apb_judged);
      apb_count_judged:   assert ((apb_count == 2'd0) || core_judged);
      ghost_marked:       assert (!held_marked || taken);
      ghost_judged_reset: assert (!apb_judged || apb_reset_done);

      // Power-up hold
      hold_apb1:          assert (released || (apb_reset_edges < 3'd1) || !apb_reset_stage1);
      hold_apb2:          assert (released || (apb_reset_edges < 3'd2) || !apb_reset_stage2);
      hold_apb3:          assert (released || (apb_reset_edges < 3'd3) || !p_rst_n);
      hold_core1:         assert (released || (core_reset_edges < 3'd1) || !core_reset_stage1);
      hold_core2:         assert (released || (core_reset_edges < 3'd2) || !core_reset_stage2);
      hold_core3:         assert (released || (core_reset_edges < 3'd3) || !rst_n);
      released_judged:    assert ((!apb_released_once || core_judged) && (!core_released_once || apb_judged));

      // Release after the hold
      core_release_count: assert (!core_judged || !core_reset_stage1 || (core_count != 2'd0));
      core_tail1:         assert (!core_judged || !core_reset_stage2 || (core_count >= 2'd2));
      core_tail2:         assert (!core_judged || !rst_n || (core_count == 2'd3));
      core_run_count:     assert (!core_running || (core_count == 2'd3));
      apb_released:       assert (!apb_judged || !apb_reset_stage1 || (apb_count != 2'd0));
      apb_tail1:          assert (!apb_judged || !apb_reset_stage2 || (apb_count >= 2'd2));
      apb_tail2:          assert (!apb_judged || !p_rst_n || (apb_count == 2'd3));
      apb_run_count:      assert (!apb_running || (apb_count == 2'd3));
      core_waiting:       assert (!core_judged || core_running ||
                                  (!live && !busy && !copy_again && !reg_req &&
                                   (acknowledge == acknowledge_held) && (echo == echo_held)));
      apb_waiting:        assert (!apb_judged || apb_running ||
                                  ((apb_state == APB_ALIGN) && !error_mode && !pready && !pslverr &&
                                   (request == request_held) && (align == align_held)));

      // Later resets
      core_reset1:        assert (core_reset_in_n || (core_reset_edges < 3'd2) || !core_reset_stage1);
      apb_reset1:         assert (apb_reset_in_n || (apb_reset_edges < 3'd2) || !apb_reset_stage1);
      apb_reset2:         assert (apb_reset_in_n || (apb_reset_edges < 3'd3) || !apb_reset_stage2);
      apb_reset3:         assert (apb_reset_in_n || (apb_reset_edges < 3'd4) || !p_rst_n);
      apb_stage1:         assert (!(!apb_reset_stage1 && apb_reset_stage2) ||
                                  (!apb_reset_in_n && !apb_psel && !watch_open));
      apb_stage2:         assert (!(!apb_reset_stage2 && p_rst_n) ||
                                  (!apb_reset_in_n && !apb_psel && !watch_open));
      apb_reset_idle:     assert (p_rst_n || (apb_state == APB_ALIGN) || (!apb_psel && !watch_open));
      apb_carrying:       assert (!carrying || (apb_psel && apb_penable) ||
                                  !apb_reset_in_n || !apb_reset_past || !p_rst_n);

      // APB master and marked access
      master_waiting:     assert (apb_judged || (!apb_psel && !apb_penable && !watch_issued && !watch_open));
      watch_access:       assert (!watch_open ||
                                  (watch_issued && apb_psel && apb_pwdata[31] && (apb_pwrite == watch_write)));
      watch_done:         assert (!watch_closed || (watch_issued && !watch_open));
      watch_reply:        assert (!(reply_okay || reply_error) || watch_closed);
      watch_mark:         assert (!(apb_pwdata[31] && apb_psel) || watch_open);
      watch_performs:     assert ((performs == 2'd0) || watch_issued);
      held_fields:        assert (!taken ||
                                  ((held_wdata[30:0] == 31'd0) && (held_addr == 12'd0) && (held_strb == 4'd0)));
      held_marked_write:  assert (!held_marked || (held_write == watch_write));
      watch_fields:       assert (!watch_issued || (watch_wdata == 32'h8000_0000));
      master_fields:      assert (apb_pwdata[30:0] == 31'd0);
      unsettled_quiet:    assert (settled ||
                                  ((performs == 2'd0) && !reply_okay && !taken && !perform_early &&
                                   !perform_late && !perform_wrong && !rdata_due &&
                                   !performed_live && !reply_live));

      // Reached after settling, so the invariants below are not vacuous
      settled_read:       cover (settled && reply_okay && !watch_write && performed_rdata[0]);
      settled_write:      cover (settled && reply_okay && watch_write);
    end

    // pclk side after its reset
    if (apb_reset_done) begin
      apb_done:           assert ((apb_state == APB_DONE) == (pready && !pslverr));
      apb_error:          assert (!pslverr || (pready && error_mode));
      apb_error_data:     assert (!pslverr || (prdata == 32'd0));
      apb_error_mode:     assert (!error_mode || (apb_state == APB_ALIGN));
    end

    // Core side after its reset
    if (check_judged) begin
      core_busy_live:     assert (!busy || live);
      core_reg_req:       assert (reg_req == (access_state == ACCESS_START));
      core_open:          assert (performed_open == performed);
    end
    if (core_judged) begin
      core_checked:       assert (check_judged);
      core_performed_live: assert (!performed_live || (live && (performs != 2'd0)));
      core_rdata_due:     assert (rdata_due == ((access_state == ACCESS_READ) && reg_mark));
    end

    // The live flag rises a core edge before the echo changes, and each bit
    // of the state synchronizer is late at most once
    if (core_judged && (apb_count == 2'd3)) begin
      live_echoed:        assert (!(live && (echo == align) && (echo_sync == align)) || live_stage);
      live_echo_stage:    assert (!(live && (echo == align) && (echo_stage == align) &&
                                    (echo_sync != align) && !live_stage) || state_late[0]);
    end

    // Core running alone, pclk side still in reset
    if (!settled && core_judged) begin
      acknowledge_flush1: assert ((apb_count == 2'd0) || (acknowledge != acknowledge_held) ||
                                  (acknowledge_stage == acknowledge_held) || acknowledge_late);
      acknowledge_flush2: assert ((apb_count < 2'd2) || (acknowledge != acknowledge_held) ||
                                  (acknowledge_stage == acknowledge_held));
      acknowledge_flush3: assert ((apb_count < 2'd3) || (acknowledge != acknowledge_held) ||
                                  (acknowledge_sync == acknowledge_held));
      acknowledge_flush4: assert ((apb_count < 2'd3) ||
                                  !((acknowledge_sync == acknowledge) && (acknowledge_stage != acknowledge)));
      echo_flush1:        assert ((apb_count == 2'd0) || (echo != echo_held) ||
                                  (echo_stage == echo_held) || state_late[1]);
      echo_flush2:        assert ((apb_count < 2'd2) || (echo != echo_held) || (echo_stage == echo_held));
      echo_flush3:        assert ((apb_count < 2'd3) || (echo != echo_held) || (echo_sync == echo_held));
      echo_flush4:        assert ((apb_count < 2'd3) || !((echo_sync == echo) && (echo_stage != echo)));
      live_flush1:        assert (core_running || (apb_count == 2'd0) || !live_stage || state_late[0]);
      live_flush2:        assert (core_running || (apb_count < 2'd2) || !live_stage);
      live_flush3:        assert (core_running || (apb_count < 2'd3) || !live_sync);
      live_echo_new:      assert ((apb_count < 2'd2) || !live || (echo == echo_held) ||
                                  (echo_stage != echo) || live_stage || state_late[0]);
      core_alone:         assert (!core_running ||
                                  (!busy && !reg_req && (!live || (acknowledge == request)) &&
                                   (!copy_again || (acknowledge == request))));
      core_alone_live:    assert (!(live || copy_again) || (echo_held != align));
      core_alone_ack:     assert ((acknowledge == acknowledge_held) || (acknowledge == request));
      core_alone_echo:    assert ((echo == echo_held) || (!copy_again && (echo == align)));
    end

    // pclk side running alone, core still in reset
    if (!settled && apb_judged) begin
      request_flush1:     assert ((core_count == 2'd0) || (request_stage == request) || request_late);
      request_flush2:     assert ((core_count < 2'd2) || (request_stage == request));
      request_flush3:     assert ((core_count < 2'd3) || (request_sync == request));
      align_flush1:       assert ((core_count == 2'd0) || (align != align_held) ||
                                  (align_stage == align_held) || align_late);
      align_flush2:       assert ((core_count < 2'd2) || (align != align_held) || (align_stage == align_held));
      align_flush3:       assert ((core_count < 2'd3) || (align != align_held) || (align_sync == align_held));
      align_flush4:       assert ((core_count < 2'd3) || !((align_sync == align) && (align_stage != align)));
      apb_alone:          assert (!apb_running ||
                                  ((apb_state == APB_ALIGN) && ((align == align_held) || (align != echo))));
    end

    if (settled) begin
      // Core access
      core_busy_pending:  assert (!busy || (acknowledge != request));
      core_busy_request:  assert (!busy || requested);
      core_busy_fields:   assert (!busy || ((reg_wdata == held_wdata) && (reg_write == held_write) &&
                                            (reg_addr == held_addr) && (reg_strb == held_strb)));
      core_copy_align:    assert (!copy_again || ((echo != align) && (align_sync == align)));
      core_marked_start:  assert (!((access_state == ACCESS_START) && reg_mark) || (performs == 2'd0));
      core_marked_done:   assert (!(performed && reg_mark) || (performs == 2'd1));
      core_answer_rdata:  assert (!((access_state == ACCESS_ANSWER) && reg_mark) ||
                                  (held_rdata == performed_rdata));

      // Each toggle carries at most one change, and none is acknowledged ahead
      // of its synchronizer
      request_order:      assert (!((request_sync == request) && (request_stage != request)));
      request_done:       assert ((acknowledge != request) || requested);
      acknowledge_order:  assert (!((acknowledge_sync == acknowledge) && (acknowledge_stage != acknowledge)));
      acknowledge_seen:   assert (((acknowledge_sync != request) && (acknowledge_stage != request)) ||
                                  (acknowledge == request));
      acknowledge_quiet:  assert (!quiet || ((acknowledge == request) && (acknowledge_stage == request) &&
                                             (acknowledge_sync == request)));
      align_order:        assert (!((align_sync == align) && (align_stage != align)));
      align_done:         assert ((echo != align) || ((align_stage == align) && (align_sync == align)));
      echo_order:         assert (!((echo_sync == echo) && (echo_stage != echo)));
      echo_quiet:         assert ((apb_state == APB_ALIGN) || ((echo_stage == align) && (echo_sync == align)));
      // The align toggle follows any request it must drop, so the request
      // reaches the core no later than one core edge after the align toggle
      align_after_request: assert (!((align_sync == align) && (align != echo) && (acknowledge != request)) ||
                                   (request_stage == request));
      align_stage_request: assert (!((align_stage == align) && (align != echo) && (acknowledge != request)) ||
                                   (request_stage == request) || request_late);
      live_rising:        assert (!(live && !(live_stage && live_sync) && !copy_again) ||
                                  (acknowledge == request));
      copy_after_request: assert (!copy_again || (request_sync == request) || (acknowledge == request));
      live_quiet:         assert ((apb_state == APB_ALIGN) || !live || (live_stage && live_sync));
      echo_seen:          assert (((echo_sync != align) && (echo_stage != align)) || (echo == align));

      // Held access
      held_taken:         assert (!taken || (held_mark == held_marked));
      held_untaken:       assert (taken ||
                                  (((apb_state == APB_IDLE) || (apb_state == APB_ALIGN)) && !busy &&
                                   !held_marked && requested && (performs == 2'd0) &&
                                   ((acknowledge == request) || !live)));
      held_issued:        assert (!held_marked || watch_issued);

      // Marked access
      mark_taken:         assert (!(watch_open && held_marked) ||
                                  (p_rst_n && p_port_en && apb_penable &&
                                   (carrying || ((apb_state == APB_ALIGN) && error_mode && pready && pslverr))));
      mark_waiting:       assert (!(watch_open && !held_marked) ||
                                  ((performs == 2'd0) && ((apb_state == APB_IDLE) || (apb_state == APB_ALIGN))));
      mark_quiet:         assert (!(held_marked && (performs != 2'd0)) ||
                                  (requested && ((acknowledge == request) || !live || (busy && reg_mark))));
      mark_error_live:    assert (!(watch_open && held_marked && (apb_state == APB_ALIGN)) ||
                                  !performed_live);
      mark_error_core:    assert (!(watch_open && held_marked && (apb_state == APB_ALIGN)) ||
                                  (!busy && ((acknowledge == request) || !live || copy_again)));
      mark_closed_state:  assert (!(watch_closed && held_marked) ||
                                  (apb_state == APB_IDLE) || (apb_state == APB_ALIGN));
      mark_closed:        assert (!(watch_closed && held_marked && (performs == 2'd0)) ||
                                  (!busy && ((acknowledge == request) || !live || copy_again)));
      mark_issue:         assert (!(held_marked && (apb_state == APB_ISSUE)) || (performs == 2'd0));
      mark_answered:      assert (!(held_marked && answered) || (performs == 2'd1));
      mark_pending:       assert (!(held_marked && (apb_state == APB_PENDING) && (acknowledge == request)) ||
                                  (performs == 2'd1));
      mark_rdata:         assert (!(watch_open && !watch_write &&
                                    (answered || ((apb_state == APB_PENDING) && (acknowledge == request)))) ||
                                  (held_rdata == performed_rdata));
      mark_prdata:        assert (!(watch_open && !watch_write && (apb_state == APB_DONE)) ||
                                  (prdata == performed_rdata));
    end
  end

endmodule
