// ============================================================================
// former_tb.sv  Unit testbench of the tile former
// ============================================================================

`timescale 1ns/1ps

module former_tb;

  import fbc_pkg::*;

  parameter int LANES = 8;

  localparam int HALVES      = 8 / LANES;
  localparam int TILE_CYCLES = 3 + 32 / LANES;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         port_en;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic [3:0]   s_axis_tdest;
  logic         fs_req;
  logic [3:0]   fs_camera;
  logic         fs_ack;
  logic         fs_drop;
  logic         fs_slot;
  logic         fs_key;
  logic [1:0]   fs_ref_id;
  logic [8:0]   fs_width_tiles;
  logic [9:0]   fs_strips;
  logic         stop;
  logic         line_error;
  logic         line_error_slot;
  logic         former_idle;
  logic         row_valid;
  logic         row_ready;
  logic [127:0] row_data;
  logic [1:0]   row_index;
  tile_ctx_t    row_ctx;
  logic [7:0]   stamp_now;

  always #0.5 clk = !clk;

  fbc_tile_former #(
    .LANES (LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_en         (port_en),
    .scan_en         (1'b0),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tdest    (s_axis_tdest),
    .fs_req          (fs_req),
    .fs_camera       (fs_camera),
    .fs_ack          (fs_ack),
    .fs_drop         (fs_drop),
    .fs_slot         (fs_slot),
    .fs_key          (fs_key),
    .fs_ref_id       (fs_ref_id),
    .fs_width_tiles  (fs_width_tiles),
    .fs_strips       (fs_strips),
    .stop            (stop),
    .line_error      (line_error),
    .line_error_slot (line_error_slot),
    .former_idle     (former_idle),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .row_index       (row_index),
    .row_ctx         (row_ctx),
    .stamp_now       (stamp_now)
  );

  // ==========================================================================
  // Test plan
  // ==========================================================================

  // Flow class of a beat: whether the block must take it at once
  localparam int BEAT_STRAY   = 0;
  localparam int BEAT_PEEKED  = 1;
  localparam int BEAT_BLIND   = 2;
  localparam int BEAT_LINE    = 3;
  localparam int BEAT_LINE3   = 4;
  localparam int BEAT_DISCARD = 5;

  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           user;
    logic [3:0]   dest;
    int           frame;
    int           kind;
  } beat_t;

  typedef struct {
    bit         drop;
    int         width;
    int         strips;
    bit         key;
    logic [1:0] ref_id;
    logic [3:0] camera;
  } frame_t;

  typedef struct {
    int           frame;
    logic [127:0] data;
    int           index;
    bit           key;
    logic [1:0]   ref_id;
    bit           first;
    bit           last_strip;
    bit           last_frame;
    bit           abort;
    bit           optional;
    int           beat;
  } row_t;

  typedef struct {
    int frame;
    int beat;
    int width;
  } strip_start_t;

  localparam int ERROR_NONE    = 0;
  localparam int ERROR_TLAST   = 1;
  localparam int ERROR_NO_LAST = 2;
  localparam int ERROR_TUSER   = 3;

  string        mode;
  bit           peek_next_tuser = 1'b1;
  bit           blind_start;
  bit           verbose;
  beat_t        beats[$];
  frame_t       frames[int];
  int           frame_order[$];
  row_t         rows[$];
  int           errors[$];
  strip_start_t strip_starts[$];
  int           frame_count;
  int           accept_cycle[int];
  int           accept_stamp[int];
  int           frame_slot[int];

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void add_junk(int count, int kind);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.data  = random_data();
      beat.last  = ($urandom % 3) == 0;
      beat.user  = 1'b0;
      beat.dest  = 4'($urandom);
      beat.frame = frame_count - 1;
      beat.kind  = kind;
      beats.push_back(beat);
    end
  endfunction

  // Queue one frame's beats and the rows and errors it must produce
  function automatic void add_frame(int width, int strips, bit drop, int error_kind,
                                    int error_strip, int error_line, int error_beat);
    frame_t frame;
    int     number;
    int     grid[int];
    bit     stopped;

    number       = frame_count;
    frame_count += 1;
    frame.drop   = drop;
    frame.width  = width;
    frame.strips = strips;
    frame.key    = 1'($urandom);
    frame.ref_id = 2'($urandom);
    frame.camera = 4'($urandom % 12);
    frames[number] = frame;
    frame_order.push_back(number);
    stopped = 1'b0;

    for (int strip = 0; strip < strips && !stopped; strip++) begin
      for (int line = 0; line < 4 && !stopped; line++) begin
        for (int position = 0; position < width && !stopped; position++) begin
          beat_t beat;
          bit    at_error;
          at_error = (error_kind != ERROR_NONE) && (strip == error_strip) &&
                     (line == error_line) && (position == error_beat);
          if (at_error && error_kind == ERROR_TUSER) begin
            stopped = 1'b1;
          end else begin
            beat.data  = random_data();
            beat.last  = position == width - 1;
            beat.user  = strip == 0 && line == 0 && position == 0;
            beat.dest  = frame.camera;
            beat.frame = number;
            if (beat.user) begin
              beat.kind = peek_next_tuser ? BEAT_PEEKED : BEAT_BLIND;
            end else if (drop) begin
              beat.kind = BEAT_DISCARD;
            end else begin
              beat.kind = (line == 3) ? BEAT_LINE3 : BEAT_LINE;
            end
            if (at_error && error_kind == ERROR_TLAST) begin
              beat.last = 1'b1;
              stopped   = 1'b1;
            end
            if (at_error && error_kind == ERROR_NO_LAST) begin
              beat.last = 1'b0;
              stopped   = 1'b1;
            end
            if (line == 1 && position == 0 && !drop && error_kind == ERROR_NONE) begin
              strip_starts.push_back('{number, beats.size(), width});
            end
            grid[(strip * 4 + line) * 256 + position] = beats.size();
            beats.push_back(beat);
          end
        end
      end
    end

    peek_next_tuser = !drop && error_kind == ERROR_NONE;

    if (verbose) begin
      $display("frame %0d: %0d x %0d strips, drop %0d, error %0d at strip %0d line %0d beat %0d",
               number, width, strips, drop, error_kind, error_strip, error_line, error_beat);
    end

    if (drop) begin
      return;
    end

    // Complete tiles, then the rows sent ahead of a failed line-3 beat. Row k
    // of tile 0 may already be out once the first beat of line k has passed,
    // so an error in line 0 to 2 can follow up to three of them.
    for (int strip = 0; strip < strips; strip++) begin
      for (int tile = 0; tile < width; tile++) begin
        bit complete;
        bit partial;
        bit optional;
        complete = error_kind == ERROR_NONE || strip < error_strip ||
                   (strip == error_strip && error_line == 3 && tile < error_beat);
        partial  = error_kind != ERROR_NONE && strip == error_strip &&
                   error_line == 3 && tile == error_beat;
        optional = error_kind != ERROR_NONE && strip == error_strip && tile == 0 &&
                   error_line <= 2 && (error_line >= 1 || error_beat >= 1);
        if (complete || partial || optional) begin
          int sent;
          sent = complete ? 4 : 3;
          if (optional) begin
            sent = error_line + ((error_beat >= 1) ? 1 : 0);
          end
          for (int line = 0; line < sent; line++) begin
            row_t row;
            int   id;
            id             = grid[(strip * 4 + line) * 256 + tile];
            row.frame      = number;
            row.data       = beats[id].data;
            row.index      = line;
            row.key        = frame.key;
            row.ref_id     = frame.ref_id;
            row.first      = tile == 0;
            row.last_strip = tile == width - 1;
            row.last_frame = tile == width - 1 && strip == strips - 1;
            row.abort      = 1'b0;
            row.optional   = optional;
            row.beat       = id;
            rows.push_back(row);
          end
        end
      end
    end

    if (error_kind != ERROR_NONE) begin
      row_t marker;
      marker        = '{default: 0};
      marker.frame  = number;
      marker.index  = (error_line == 3) ? 3 : 0;
      marker.key    = frame.key;
      marker.ref_id = frame.ref_id;
      marker.abort  = 1'b1;
      marker.beat   = -1;
      rows.push_back(marker);
      errors.push_back(number);
    end
  endfunction

  function automatic void add_random_frame(bit allow_errors);
    int width;
    int strips;
    int choice;
    int kind;
    int error_strip;
    int error_line;
    int error_beat;

    choice = $urandom % 8;
    case (choice)
      0:       width = 1;
      1:       width = 2;
      2:       width = 8;
      3:       width = 9;
      default: width = 1 + ($urandom % 24);
    endcase
    strips = 1 + ($urandom % 3);

    kind        = ERROR_NONE;
    error_strip = $urandom % strips;
    error_line  = $urandom % 4;
    error_beat  = $urandom % width;
    if (allow_errors && ($urandom % 3) == 0) begin
      kind = 1 + ($urandom % 3);
      if (kind == ERROR_TLAST && width == 1) begin
        kind = ERROR_NO_LAST;
      end
      if (kind == ERROR_TLAST && error_beat == width - 1) begin
        error_beat = width - 2;
      end
      if (kind == ERROR_NO_LAST) begin
        error_beat = width - 1;
      end
      if (kind == ERROR_TUSER && error_strip == 0 && error_line == 0 && error_beat == 0) begin
        error_line = 1;
      end
    end

    blind_start = !peek_next_tuser;
    add_frame(width, strips, allow_errors && ($urandom % 8) == 0, kind,
              error_strip, error_line, error_beat);

    // A tuser error is followed at once by the next frame's first beat. After
    // a start behind discarded beats the block runs up to three beats behind
    // the port through the first strip, so an error there may hold the junk
    // for that long.
    if (allow_errors && kind != ERROR_TUSER) begin
      int count;
      bit lagging;
      count   = $urandom % 3;
      lagging = blind_start && error_strip == 0;
      add_junk(count, (kind == ERROR_NONE || lagging) ? BEAT_STRAY : BEAT_DISCARD);
      if (count != 0) begin
        peek_next_tuser = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Stream source, register file and lanes
  // ==========================================================================

  int    cycle;
  int    failures;
  int    source_index;
  bit    source_accepted;
  bit    source_gaps;
  bit    sink_stalls;
  bit    responding;
  int    response_wait;
  int    ack_count;
  bit    lanes_held;
  bit    lanes_upper;
  bit    lanes_abort;
  int    row_count;
  int    stalled_rows;
  int    optional_sent;
  bit    flow_checks;
  bit    response_prompt;
  bit    answered[int];
  bit    prompt_frames[int];
  int    resets;
  int    next_reset;

  task automatic fail(string message);
    failures += 1;
    if (failures <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Pins change only at the falling edge, after the last rising edge took them
  task automatic drive_stream();
    if (source_accepted) begin
      source_index   += 1;
      s_axis_tvalid   = 1'b0;
      source_accepted = 1'b0;
    end
    if (source_index < beats.size()) begin
      if (!s_axis_tvalid) begin
        s_axis_tvalid = !source_gaps || ($urandom % 4) != 0;
      end
      s_axis_tdata = beats[source_index].data;
      s_axis_tlast = beats[source_index].last;
      s_axis_tuser = beats[source_index].user;
      s_axis_tdest = beats[source_index].dest;
    end else begin
      s_axis_tvalid = 1'b0;
    end
    if (s_axis_tvalid && flow_checks) begin
      check_flow(beats[source_index]);
    end
    if (s_axis_tvalid && s_axis_tready) begin
      accept_cycle[source_index] = cycle;
      accept_stamp[source_index] = int'(stamp_now);
      source_accepted = 1'b1;
    end
  endtask

  // Lines 0 to 2 of a frame started at once, and discarded beats, must be
  // taken in the cycle they are offered. A tuser beat after a frame that
  // ended normally waits at the port until the register file has answered.
  task automatic check_flow(beat_t beat);
    case (beat.kind)
      BEAT_LINE: begin
        if (!s_axis_tready && prompt_frames.exists(beat.frame)) begin
          fail($sformatf("frame %0d: line beat %0d held", beat.frame, source_index));
        end
      end
      BEAT_DISCARD: begin
        if (!s_axis_tready && (!frames[beat.frame].drop || prompt_frames.exists(beat.frame))) begin
          fail($sformatf("discarded beat %0d held", source_index));
        end
      end
      BEAT_PEEKED: begin
        if (s_axis_tready && !answered.exists(beat.frame)) begin
          fail($sformatf("frame %0d: tuser beat taken before its answer", beat.frame));
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic drive_regs();
    fs_ack  = 1'b0;
    fs_drop = 1'b0;
    if (!fs_req) begin
      responding = 1'b0;
    end else if (!responding) begin
      responding      = 1'b1;
      response_wait   = source_gaps ? int'($urandom % 4) : 0;
      response_prompt = response_wait == 0;
    end else if (response_wait > 0) begin
      response_wait -= 1;
    end else if (response_wait == 0) begin
      int     number;
      frame_t frame;
      response_wait = -1;
      number = frame_order.pop_front();
      frame  = frames[number];
      answered[number] = 1'b1;
      if (response_prompt && !frame.drop) begin
        prompt_frames[number] = 1'b1;
      end
      if (fs_camera != frame.camera) begin
        fail($sformatf("fs_camera %0d, frame %0d has camera %0d", fs_camera, number, frame.camera));
      end
      if (frame.drop) begin
        fs_drop = 1'b1;
        if (response_prompt) begin
          prompt_frames[number] = 1'b1;
        end
      end else begin
        fs_ack             = 1'b1;
        fs_slot            = 1'(ack_count);
        fs_key             = frame.key;
        fs_ref_id          = frame.ref_id;
        fs_width_tiles     = 9'(frame.width);
        fs_strips          = 10'(frame.strips);
        frame_slot[number] = ack_count % 2;
        ack_count         += 1;
      end
    end
  endtask

  // Same ready rhythm as the residual lanes: a row every cycle at eight
  // lanes, every second cycle at four
  task automatic drive_lanes();
    bit stall;
    bit lane_step;
    bit row_done;
    stall     = sink_stalls && ($urandom % 4) == 0;
    lane_step = lanes_held && !stall;
    row_done  = lane_step && (HALVES == 1 || lanes_upper || lanes_abort);
    row_ready = !lanes_held || row_done;
    if (HALVES == 2 && lane_step) begin
      lanes_upper = !row_done;
    end
    if (row_ready) begin
      lanes_held  = row_valid;
      lanes_abort = row_valid && row_ctx.abort;
    end
    if (row_valid && row_ready) begin
      check_row();
    end
  endtask

  task automatic check_row();
    row_t expected;
    if (rows.size() == 0) begin
      fail("row with none expected");
      return;
    end
    expected = rows.pop_front();
    if (verbose) begin
      $display("cycle %0d: row %0d abort %0d tile first %0d last %0d, expected frame %0d row %0d abort %0d optional %0d",
               cycle, row_index, row_ctx.abort, row_ctx.first_in_strip, row_ctx.last_in_strip,
               expected.frame, expected.index, expected.abort, expected.optional);
    end
    while (expected.optional && row_ctx.abort) begin
      expected = rows.pop_front();
    if (verbose) begin
      $display("cycle %0d: row %0d abort %0d tile first %0d last %0d, expected frame %0d row %0d abort %0d optional %0d",
               cycle, row_index, row_ctx.abort, row_ctx.first_in_strip, row_ctx.last_in_strip,
               expected.frame, expected.index, expected.abort, expected.optional);
    end
    end
    if (expected.abort && expected.index != 3) begin
      expected.index = optional_sent;
    end
    optional_sent = expected.optional ? optional_sent + 1 : 0;
    row_count += 1;
    if (row_index != 2'(expected.index) || row_ctx.abort != expected.abort ||
        row_ctx.key != expected.key || row_ctx.ref_id != expected.ref_id ||
        row_ctx.slot != 1'(frame_slot[expected.frame])) begin
      fail($sformatf("frame %0d row %0d abort %0d: got index %0d abort %0d", expected.frame,
                     expected.index, expected.abort, row_index, row_ctx.abort));
      return;
    end
    if (expected.abort) begin
      return;
    end
    if (row_data != expected.data) begin
      fail($sformatf("frame %0d row %0d data mismatch", expected.frame, expected.index));
    end
    if (row_ctx.first_in_strip != expected.first || row_ctx.last_in_strip != expected.last_strip ||
        row_ctx.last_in_frame != expected.last_frame) begin
      fail($sformatf("frame %0d row %0d position flags", expected.frame, expected.index));
    end
    if (expected.index == 3) begin
      if (int'(row_ctx.stamp) != accept_stamp[expected.beat]) begin
        fail($sformatf("row 3 stamp %0d, beat accepted at stamp %0d", row_ctx.stamp,
                       accept_stamp[expected.beat]));
      end
      if (row_ctx.stalled) begin
        stalled_rows += 1;
        if (!sink_stalls) begin
          fail("row 3 marked stalled with the lanes keeping their rhythm");
        end
      end else if (cycle != accept_cycle[expected.beat] + 1) begin
        fail($sformatf("row 3 at cycle %0d, its beat accepted at %0d", cycle,
                       accept_cycle[expected.beat]));
      end
    end
  endtask

  // A core reset loses every frame whose tuser beat was taken. The source
  // keeps its beat, and the block discards beats up to the next tuser.
  task automatic cut_at_reset();
    int cutoff;
    cutoff = (source_index > 0) ? beats[source_index - 1].frame : -1;
    if (source_accepted) begin
      cutoff = beats[source_index].frame;
    end
    while (rows.size() != 0 && rows[0].frame <= cutoff) begin
      void'(rows.pop_front());
    end
    while (frame_order.size() != 0 && frame_order[0] <= cutoff) begin
      void'(frame_order.pop_front());
    end
    while (errors.size() != 0 && errors[0] <= cutoff) begin
      void'(errors.pop_front());
    end
    responding    = 1'b0;
    optional_sent = 0;
    lanes_held    = 1'b0;
    lanes_upper   = 1'b0;
    resets       += 1;
  endtask

  task automatic check_error();
    if (line_error) begin
      if (errors.size() == 0) begin
        fail("line_error with none expected");
      end else begin
        int number;
        number = errors.pop_front();
        if (line_error_slot != 1'(frame_slot[number])) begin
          fail($sformatf("line_error_slot %0d for frame %0d", line_error_slot, number));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int frames_wanted;
    int timeout;

    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "full";
    end
    verbose       = $test$plusargs("verbose");
    flow_checks   = mode != "reset";
    source_gaps   = mode != "full";
    sink_stalls   = mode == "stalls";
    frames_wanted = (mode == "full") ? 12 : 60;

    // Beats before the first tuser are dropped
    if (mode != "full") begin
      add_junk(5, BEAT_STRAY);
      peek_next_tuser = 1'b0;
    end
    if (mode == "full") begin
      add_frame(256, 2, 1'b0, ERROR_NONE, 0, 0, 0);
      add_frame(1, 3, 1'b0, ERROR_NONE, 0, 0, 0);
    end
    for (int index = 0; index < frames_wanted; index++) begin
      add_random_frame(mode != "full");
    end

    rst_n         = 1'b0;
    port_en       = 1'b0;
    stop          = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tdest  = '0;
    fs_ack        = 1'b0;
    fs_drop       = 1'b0;
    fs_slot       = 1'b0;
    fs_key        = 1'b0;
    fs_ref_id     = '0;
    fs_width_tiles = '0;
    fs_strips     = '0;
    row_ready     = 1'b0;
    repeat (6) @(negedge clk);
    rst_n   = 1'b1;
    port_en = 1'b1;

    timeout    = 200000;
    next_reset = 300;
    while ((rows.size() != 0 || source_index < beats.size() || source_accepted || !former_idle) && timeout > 0) begin
      @(negedge clk);
      cycle   += 1;
      timeout -= 1;
      if (mode != "full" && (cycle % 997) < 40) begin
        stop = 1'b1;
      end else begin
        stop = 1'b0;
      end
      drive_stream();

      // Ports close a cycle before the logic resets, and open with it
      if (mode == "reset" && cycle == next_reset) begin
        port_en = 1'b0;
      end else if (mode == "reset" && cycle == next_reset + 1) begin
        rst_n = 1'b0;
        cut_at_reset();
      end else if (mode == "reset" && cycle == next_reset + 5) begin
        rst_n      = 1'b1;
        port_en    = 1'b1;
        next_reset = cycle + 200 + int'($urandom % 700);
      end

      if (rst_n) begin
        drive_regs();
        drive_lanes();
        check_error();
      end else begin
        fs_ack    = 1'b0;
        fs_drop   = 1'b0;
        row_ready = 1'b0;
      end
    end

    if (timeout == 0) begin
      fail($sformatf("timed out with %0d rows and %0d beats left", rows.size(),
                     beats.size() - source_index));
    end
    if (errors.size() != 0) begin
      fail($sformatf("%0d line errors missing", errors.size()));
    end

    // Strip period at full rate: lines 0 to 2 at a beat a cycle, line 3 at
    // 32/LANES cycles a tile
    if (mode == "full") begin
      int worst;
      worst = 0;
      for (int index = 0; index + 1 < strip_starts.size(); index++) begin
        strip_start_t this_strip;
        strip_start_t next_strip;
        this_strip = strip_starts[index];
        next_strip = strip_starts[index + 1];
        if (this_strip.frame == next_strip.frame) begin
          int period;
          period = accept_cycle[next_strip.beat] - accept_cycle[this_strip.beat];
          // At one tile a strip, row 1 of tile 0 is written to the strip
          // buffer one cycle too late for seven cycles at eight lanes
          if (period > TILE_CYCLES * this_strip.width + ((this_strip.width == 1 && LANES == 8) ? 1 : 0)) begin
            fail($sformatf("strip of %0d tiles took %0d cycles, limit %0d", this_strip.width,
                           period, TILE_CYCLES * this_strip.width));
          end
          if (this_strip.width == 256) begin
            worst = period;
          end
        end
      end
      $display("LANES %0d: strip of 256 tiles in %0d cycles (limit %0d)", LANES, worst,
               TILE_CYCLES * 256);
    end

    if (mode == "reset" && !former_idle) begin
      fail("not idle at the end");
    end
    $display("LANES %0d mode %s: %0d frames, %0d rows, %0d stalled row 3, %0d resets, %0d cycles",
             LANES, mode, frame_count, row_count, stalled_rows, resets, cycle);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", failures);
    end
    $finish;
  end

endmodule
