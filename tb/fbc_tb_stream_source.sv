// ============================================================================
// fbc_tb_stream_source.sv  Pixel stream source with flow checks
// ============================================================================

module fbc_tb_stream_source (
  input  logic         clk_early,
  input  logic         core_rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic         tuser,
  output logic [3:0]   tdest
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  StreamJob jobs[$];
  StreamJob job;
  bit active = 0;
  int line = 0;
  int beat = 0;
  bit presenting = 0;
  int settle = 0;
  longint unsigned last_line3 = 0;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    tuser  = 1'b0;
    tdest  = '0;
  end

  // A frame whose tuser cut the previous frame may see tready low for a few
  // beats of line 0
  bit started_by_cut = 0;
  bit next_started_by_cut = 0;

  // A frame whose tuser beat follows discarded beats (after a stream error, a
  // dropped frame or a core reset) starts while those beats still fill the
  // skid buffer, so its fourth beat may wait one cycle
  localparam int FOURTH_BEAT        = 3;
  localparam int FOURTH_BEAT_CYCLES = 1;
  bit last_discarded = 0;
  bit behind_discard = 0;
  int fourth_waits = 0;

  // tready is low after a frame's last beat until a beat is offered, so the
  // next beat may wait one cycle. An error beat in line 3 counts as a last beat.
  bit after_end = 0;
  bit end_waited = 0;

  // After an early or missing tlast in lines 0 to 2 of a strip, the four
  // discarded beats that follow may wait three cycles in all
  localparam int ERROR_WINDOW_BEATS  = 4;
  localparam int ERROR_WINDOW_CYCLES = 3;
  int window_beats = 0;
  int window_waits = 0;

  // Waits seen under the two allowances
  int error_windows = 0;
  int window_waits_most = 0;
  int window_waits_seen = 0;
  int frames_behind_discard = 0;
  int fourth_beat_waits = 0;

  task automatic send(StreamJob item);
    jobs.push_back(item);
  endtask

  // Beats that the block discards
  function automatic bit discarding();
    if (job.expect_drop && job.taken) return 1;
    if (job.error_seen) return 1;
    if (job.reset_hit && core_rst_n && settle > 5) return 1;
    return 0;
  endfunction

  function automatic void close_window();
    if (window_beats == 0 && window_waits == 0) return;
    if (window_waits > window_waits_most) window_waits_most = window_waits;
    if (window_waits > 0) window_waits_seen++;
    window_beats = 0;
    window_waits = 0;
  endfunction

  function automatic bit quiet(int position_line, int position_beat);
    int strip_line = position_line % 4;
    if (!job.quiet_line3) return 0;
    if (strip_line == 3) return 1;
    return strip_line == 2 && position_beat >= job.frame.tiles - 4;
  endfunction

  always @(posedge clk_early) begin
    automatic bit accepted = tvalid && tready;
    automatic bit present_next = 0;
    automatic int gap = 0;

    // Core reset seen by the source
    if (core_rst_n) begin
      settle++;
    end else begin
      settle = 0;
      after_end = 0;
      last_discarded = 0;
      close_window();
      if (active) begin
        if (job.taken) job.reset_hit = 1;
      end
    end

    // Flow rules and the beat taken at this edge
    if (active && presenting) begin
      automatic int strip_line = line % 4;
      automatic bit first = (line == 0 && beat == 0);
      automatic bit fourth = (line * job.frame.tiles + beat == FOURTH_BEAT);
      if (core_checks_on && core_rst_n && !tready) begin
        if (discarding() && window_beats > 0) begin
          window_waits++;
          if (window_waits > ERROR_WINDOW_CYCLES) begin
            fail($sformatf("%s: beats after the error on line %0d beat %0d wait %0d cycles, limit %0d (line %0d, beat %0d)",
                           job.label, job.error_line, job.error_beat, window_waits, ERROR_WINDOW_CYCLES, line, beat));
          end
        end else if (discarding() && after_end && !end_waited) begin
          end_waited = 1;
        end else if (discarding() && after_end) begin
          fail($sformatf("%s: first beat after the frame's last beat (line %0d, beat %0d) waits more than one cycle",
                         job.label, line, beat));
        end else if (discarding()) begin
          fail($sformatf("%s: discarded beat (line %0d, beat %0d) not taken at once", job.label, line, beat));
        end else if (job.taken && !job.reset_hit && !first && strip_line != 3 &&
                     !(started_by_cut && line == 0)) begin
          if (behind_discard && fourth) begin
            fourth_waits++;
            if (fourth_waits == 1) fourth_beat_waits++;
            if (fourth_waits > FOURTH_BEAT_CYCLES) begin
              fail($sformatf("%s: fourth beat (line %0d, beat %0d) behind discarded beats waits %0d cycles, limit %0d",
                             job.label, line, beat, fourth_waits, FOURTH_BEAT_CYCLES));
            end
          end else begin
            fail($sformatf("%s: tready low in line %0d beat %0d", job.label, line, beat));
          end
        end
      end
      if (accepted) begin
        automatic bit error_beat = job.error_kind != 0 && line == job.error_line && beat == job.error_beat;
        automatic bit final_beat = line == job.frame.height - 1 && beat == job.frame.tiles - 1;
        automatic bit early_error = error_beat && strip_line != 3 && !discarding() && !job.reset_hit;
        last_discarded = discarding() || job.expect_drop || job.reset_hit;
        if (window_beats > 0 && discarding()) begin
          window_beats--;
          if (window_beats == 0) close_window();
        end
        after_end = !discarding() && !job.reset_hit && (error_beat || final_beat) && !early_error;
        end_waited = 0;
        if (early_error) begin
          close_window();
          window_beats = ERROR_WINDOW_BEATS;
          error_windows++;
        end
        if (first) job.taken = 1;
        job.beats_taken++;
        if (strip_line == 0 && beat == 0 && !discarding()) begin
          job.strip_start_cycle[line / 4] = core_cycle;
        end
        if (strip_line == 3 && !discarding() && !job.reset_hit) begin
          if (beat > 0 && core_cycle - last_line3 < 32 / lanes) begin
            fail($sformatf("%s: line %0d beats %0d and %0d taken %0d cycles apart", job.label, line,
                           beat - 1, beat, core_cycle - last_line3));
          end
          last_line3 = core_cycle;
        end
        if (error_beat) begin
          job.error_seen = 1;
          job.error_cycle = core_cycle;
        end
        if (strip_line == 3 && beat == job.frame.tiles - 1) begin
          job.strip_end_cycle[line / 4] = core_cycle;
        end
        beat++;
        if (beat == job.frame.tiles) begin
          beat = 0;
          line++;
        end
        presenting = 0;
      end else if (first) begin
        job.wait_cycles++;
      end
    end

    // Frame end, or a cut by the next frame's tuser
    if (active && !presenting) begin
      automatic bit cut = job.error_kind == 3 && line == job.error_line && beat == job.error_beat;
      if (line == job.frame.height || cut) begin
        job.finished = 1;
        active = 0;
        next_started_by_cut = cut;
        close_window();
      end
    end
    if (!active && jobs.size() != 0) begin
      if (!jobs[0].hold) begin
        job = jobs.pop_front();
        active = 1;
        started_by_cut = next_started_by_cut;
        next_started_by_cut = 0;
        behind_discard = last_discarded;
        fourth_waits = 0;
        if (behind_discard) frames_behind_discard++;
        job.strip_start_cycle = new[job.frame.strips];
        job.strip_end_cycle = new[job.frame.strips];
        line = 0;
        beat = 0;
      end
    end

    // Next beat, with gaps
    if (active) begin
      gap = quiet(line, beat) ? 0 : job.gap_percent;
      present_next = presenting || ($urandom_range(99) >= gap);
    end

    #(CORE_DRIVE_NS);
    if (present_next) begin
      presenting = 1;
      tvalid = 1'b1;
      tdata  = job.frame.beat(line, beat);
      tuser  = (line == 0 && beat == 0);
      tlast  = (beat == job.frame.tiles - 1);
      if (job.error_kind == 1 && line == job.error_line && beat == job.error_beat) tlast = 1'b1;
      if (job.error_kind == 2 && line == job.error_line && beat == job.error_beat) tlast = 1'b0;
      tdest = (tuser || !random_tdest) ? job.tdest[3:0] : 4'($urandom);
    end else begin
      tvalid = 1'b0;
      tdata  = {$urandom, $urandom, $urandom, $urandom};
      tuser  = 1'($urandom);
      tlast  = 1'($urandom);
      tdest  = 4'($urandom);
    end
  end

endmodule
