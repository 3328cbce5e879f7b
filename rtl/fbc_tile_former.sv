// ============================================================================
// fbc_tile_former.sv  Stream input, strip buffer and tile rows
// ============================================================================

module fbc_tile_former
  import fbc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,
  input  logic         scan_en,

  // Pixel stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic [3:0]   s_axis_tdest,

  // Frame start
  output logic         fs_req,
  output logic [3:0]   fs_camera,
  input  logic         fs_ack,
  input  logic         fs_drop,
  input  logic         fs_slot,
  input  logic         fs_key,
  input  logic [1:0]   fs_ref_id,
  input  logic [8:0]   fs_width_tiles,
  input  logic [9:0]   fs_strips,
  input  logic         stop,
  output logic         line_error,
  output logic         line_error_slot,
  output logic         former_idle,

  // Rows
  output logic         row_valid,
  input  logic         row_ready,
  output logic [127:0] row_data,
  output logic [1:0]   row_index,
  output tile_ctx_t    row_ctx,
  output logic [3:0]   row_abandoned,

  output logic [7:0]   stamp_now
);

  localparam int ROW_CYCLES = 8 / LANES;

  typedef enum logic [1:0] {
    STATE_SEEK,
    STATE_OFFER,
    STATE_START,
    STATE_FRAME
  } state_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic         user;
    logic [3:0]   dest;
  } beat_t;

  // ==========================================================================
  // Clock gates and cycle stamp
  // ==========================================================================

  logic former_clk;
  logic strip_clk;
  logic former_enable;
  logic strip_enable;

  fbc_clock_gate u_former_clock_gate (
    .clk       (clk),
    .enable    (former_enable),
    .scan_en   (scan_en),
    .gated_clk (former_clk)
  );

  fbc_clock_gate u_strip_clock_gate (
    .clk       (clk),
    .enable    (strip_enable),
    .scan_en   (scan_en),
    .gated_clk (strip_clk)
  );

  // Free-running, so the writer can difference stamps across gated periods
  logic [7:0] stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_q + 8'd1;
    end
  end

  assign stamp_now = stamp_q;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Input skid buffer, entry 0 at its head
  logic            tready_q;
  logic [2:0]      skid_valid_q;
  beat_t [2:0]     skid_q;
  logic            head_valid_q;
  logic [127:0]    head_data;
  logic            head_last;
  logic            head_user;
  logic [1:0]      port_line_q;
  logic            peek_q;
  logic            drop_pending_q;

  // Frame and line position of the beats leaving the skid buffer
  state_t     state_q;
  logic       fs_req_q;
  logic [3:0] fs_camera_q;
  logic       slot_q;
  logic       key_q;
  logic [1:0] ref_id_q;
  logic [7:0] last_beat_q;
  logic [8:0] last_strip_q;
  logic [1:0] line_q;
  logic [7:0] beat_q;
  logic [8:0] strip_q;
  logic       first_beat_q;

  // Tile being sent to the lanes
  logic [7:0] tile_q;
  logic [1:0] phase_q;
  logic [8:0] read_tile_q;
  logic       beat_held_q;
  logic [7:0] beat_stamp_q;

  // Error report
  logic       line_error_q;
  logic       line_error_slot_q;
  logic       abort_pending_q;
  logic [1:0] abort_index_q;
  tile_ctx_t  abort_ctx_q;
  logic [3:0] abandoned_q;

  // Strip reads
  logic [2:0]        read_landing_q;
  logic [2:0]        strip_ready_q;
  logic [2:0][127:0] strip_row_q;
  logic [2:0][127:0] tile0_row_q;

  // Row output
  logic         row_valid_q;
  logic [1:0]   row_index_q;
  tile_ctx_t    row_ctx_q;
  logic [127:0] row_data_q;

  // ==========================================================================
  // Next state
  // ==========================================================================

  beat_t       port_beat;
  logic        accept;
  logic        in_frame;
  logic        row_free;
  logic        last_beat;
  logic        last_tile;
  logic        last_strip;
  logic        lines_active;
  logic        line_beat_error;
  logic        tile_beat_accept;
  logic        tile_beat_error;
  logic        held_load;
  tile_ctx_t   tile_ctx;
  tile_ctx_t   marker_ctx;

  logic        pop;
  logic        push;
  logic        skid_pop;
  logic [2:0]  skid_valid_next;
  beat_t [2:0] skid_next;
  logic [1:0]  skid_count_next;
  logic [1:0]  port_line_next;
  logic        peek_next;
  logic        drop_pending_next;
  logic        seek_start;

  state_t      state_next;
  state_t      state_final;
  logic        fs_req_next;
  logic [1:0]  line_next;
  logic [7:0]  beat_next;
  logic [8:0]  strip_next;
  logic        first_beat_next;
  logic [7:0]  tile_next;
  logic [1:0]  phase_next;
  logic [8:0]  read_tile_next;
  logic [1:0]  phase_loaded;
  logic        beat_held_next;
  logic        frame_load;

  logic        error;
  logic        line_abort;
  logic        tile_abort;
  logic        tile_done;

  logic        row_load;
  logic [2:0]  tile0_ready;
  logic [2:0]  tile0_load;
  logic [1:0]  row_index_next;
  tile_ctx_t   row_ctx_next;
  logic        row_valid_next;

  logic [2:0]  tile0_capture;
  logic [2:0]  row_taken;
  logic        next_read;
  logic [7:0]  read_address;
  logic [2:0]  bank_write;
  logic [2:0]  bank_read;

  logic        pop_certain;
  logic        room;
  logic        wanted;
  logic        tready_next;

  assign port_beat.data = s_axis_tdata;
  assign port_beat.last = s_axis_tlast;
  assign port_beat.user = s_axis_tuser;
  assign port_beat.dest = s_axis_tdest;

  assign head_valid_q = skid_valid_q[0];
  assign head_data    = skid_q[0].data;
  assign head_last    = skid_q[0].last;
  assign head_user    = skid_q[0].user;

  assign s_axis_tready = tready_q && port_en;
  assign accept        = s_axis_tvalid && s_axis_tready;
  assign in_frame      = state_q == STATE_FRAME;
  assign row_free      = !row_valid_q || row_ready;
  assign last_beat     = beat_q == last_beat_q;
  assign last_tile     = tile_q == last_beat_q;
  assign last_strip    = strip_q == last_strip_q;

  // Lines 0 to 2 are checked as they leave the skid buffer
  assign lines_active    = in_frame && (line_q != 2'd3) && head_valid_q;
  assign line_beat_error = (head_user && !first_beat_q) || (head_last != last_beat);

  // A line-3 beat is checked at the port. The port counts lines by tlast
  // alone, so a line-2 error found in the same cycle turns the beat into a
  // discarded one.
  assign tile_beat_accept = accept && in_frame && (port_line_q == 2'd3) && (phase_q == 2'd3) &&
                            !line_abort;
  assign tile_beat_error  = s_axis_tuser || (s_axis_tlast != last_tile);

  // A beat held for its row 3 leaves the skid buffer once the lanes take row 2
  assign held_load = row_free && in_frame && !abort_pending_q && (phase_q == 2'd3) &&
                     beat_held_q && head_valid_q && (line_q == 2'd3);

  always_comb begin
    tile_ctx                = '0;
    tile_ctx.slot           = slot_q;
    tile_ctx.key            = key_q;
    tile_ctx.ref_id         = ref_id_q;
    tile_ctx.first_in_strip = tile_q == 8'd0;
    tile_ctx.last_in_strip  = last_tile;
    tile_ctx.last_in_frame  = last_tile && last_strip;

    marker_ctx        = '0;
    marker_ctx.slot   = slot_q;
    marker_ctx.key    = key_q;
    marker_ctx.ref_id = ref_id_q;
    marker_ctx.abort  = 1'b1;
  end

  // Frame start, discard and lines 0 to 2
  always_comb begin
    pop             = 1'b0;
    state_next      = state_q;
    line_next       = line_q;
    beat_next       = beat_q;
    strip_next      = strip_q;
    first_beat_next = first_beat_q;
    frame_load        = 1'b0;
    line_abort        = 1'b0;
    tile0_capture     = 3'b000;
    peek_next         = peek_q;
    drop_pending_next = drop_pending_q;

    case (state_q)
      // Beats are discarded up to a tuser beat. In peek mode the stream is
      // held and the beat waiting at the port decides: a tuser beat is offered
      // to the register file before it is taken, anything else is discarded.
      STATE_SEEK: begin
        if (head_valid_q) begin
          if (!head_user || drop_pending_q) begin
            pop               = 1'b1;
            drop_pending_next = 1'b0;
          end
        end else if (peek_q && s_axis_tvalid) begin
          if (s_axis_tuser) begin
            state_next = STATE_OFFER;
          end else begin
            peek_next = 1'b0;
          end
        end
      end

      STATE_OFFER: begin
        if (fs_req_q && fs_ack) begin
          state_next      = STATE_FRAME;
          frame_load      = 1'b1;
          line_next       = 2'd0;
          beat_next       = 8'd0;
          strip_next      = 9'd0;
          first_beat_next = 1'b1;
          peek_next       = 1'b0;
        end else if (fs_req_q && fs_drop) begin
          state_next        = STATE_SEEK;
          peek_next         = 1'b0;
          drop_pending_next = 1'b1;
        end
      end

      STATE_START: begin
        if (fs_req_q && fs_ack) begin
          state_next      = STATE_FRAME;
          frame_load      = 1'b1;
          line_next       = 2'd0;
          beat_next       = 8'd0;
          strip_next      = 9'd0;
          first_beat_next = 1'b1;
        end else if (fs_req_q && fs_drop) begin
          state_next = STATE_SEEK;
          pop        = 1'b1;
        end
      end

      default: begin
        if (lines_active) begin
          tile0_capture[line_q] = beat_q == 8'd0;
          if (line_beat_error) begin
            line_abort = 1'b1;
            if (head_user && !first_beat_q) begin
              state_next = STATE_START;
            end else begin
              state_next = STATE_SEEK;
              pop        = 1'b1;
            end
          end else begin
            pop             = 1'b1;
            first_beat_next = 1'b0;
            if (last_beat) begin
              beat_next = 8'd0;
              line_next = line_q + 2'd1;
            end else begin
              beat_next = beat_q + 8'd1;
            end
          end
        end
      end
    endcase

    // Strip and frame end with the last tile
    if (tile_done && last_tile) begin
      line_next  = 2'd0;
      beat_next  = 8'd0;
      strip_next = strip_q + 9'd1;
      if (last_strip) begin
        state_next = STATE_SEEK;
        peek_next  = 1'b1;
      end
    end
    if (tile_abort && s_axis_tuser) begin
      state_next = STATE_START;
    end else if (tile_abort) begin
      state_next = STATE_SEEK;
    end
  end

  // Tile rows. Rows 0 to 2 of tile 0 come from registers that take the first
  // beat of each line, so they go out while lines 1 and 2 are still arriving
  // and a strip of one tile keeps its rate at eight lanes.
  always_comb begin
    push           = accept;
    tile_next      = tile_q;
    phase_next     = phase_q;
    read_tile_next = read_tile_q;
    beat_held_next = beat_held_q || (tile_beat_accept && !tile_beat_error && !row_free);
    tile_abort     = 1'b0;
    tile_done      = 1'b0;
    row_load       = 1'b0;
    row_index_next = row_index_q;
    row_ctx_next   = row_ctx_q;
    next_read      = 1'b0;

    // Stall mark for a row 3 that waits on the lanes
    if (row_valid_q && !row_ready && (row_index_q == 2'd3)) begin
      row_ctx_next.stalled = 1'b1;
    end

    if (row_free && abort_pending_q) begin
      row_load       = 1'b1;
      row_index_next = abort_index_q;
      row_ctx_next   = abort_ctx_q;
    end else if (row_free && in_frame) begin
      case (phase_q)
        2'd0: begin
          if ((tile_q == 8'd0) ? tile0_ready[0] : strip_ready_q[0]) begin
            row_load       = 1'b1;
            row_index_next = 2'd0;
            row_ctx_next   = tile_ctx;
            phase_next     = 2'd1;
          end
        end

        2'd1: begin
          if ((tile_q == 8'd0) ? tile0_ready[1] : strip_ready_q[1]) begin
            row_load       = 1'b1;
            row_index_next = 2'd1;
            row_ctx_next   = tile_ctx;
            phase_next     = 2'd2;
          end
        end

        2'd2: begin
          if ((tile_q == 8'd0) ? tile0_ready[2] : strip_ready_q[2]) begin
            row_load       = 1'b1;
            row_index_next = 2'd2;
            row_ctx_next   = tile_ctx;
            phase_next     = 2'd3;
          end
        end

        // tready is low while a beat is held, so the two loads never meet
        default: begin
          if (held_load) begin
            row_load             = 1'b1;
            row_index_next       = 2'd3;
            row_ctx_next         = tile_ctx;
            row_ctx_next.stamp   = beat_stamp_q;
            row_ctx_next.stalled = 1'b1;
            beat_held_next       = 1'b0;
            tile_done            = 1'b1;
          end else if (tile_beat_accept && !tile_beat_error) begin
            row_load           = 1'b1;
            row_index_next     = 2'd3;
            row_ctx_next       = tile_ctx;
            row_ctx_next.stamp = stamp_q;
            push               = 1'b0;
            tile_done          = 1'b1;
          end
        end
      endcase
    end

    // A failed line-3 beat ends the frame at once, with the abort marker in
    // place of row 3, or queued behind row 2 while the lanes hold it. Only a
    // tuser beat is kept, to start the next frame.
    if (tile_beat_accept && tile_beat_error) begin
      tile_abort = 1'b1;
      push       = s_axis_tuser;
      if (row_free) begin
        row_load       = 1'b1;
        row_index_next = 2'd3;
        row_ctx_next   = marker_ctx;
      end
    end

    // Rows of tiles 1 to T-1 are read once line 2 is complete and the row
    // registers are free, which is when row 2 of the tile before moves out
    next_read = in_frame && (line_q == 2'd3) && (read_tile_q <= {1'b0, last_beat_q}) &&
                !(|read_landing_q) && !strip_ready_q[0] && !strip_ready_q[1] &&
                (!strip_ready_q[2] || row_taken[2]);
    if (next_read) begin
      read_tile_next = read_tile_q + 9'd1;
    end

    phase_loaded = phase_next;

    if (tile_done) begin
      phase_next = 2'd0;
      tile_next  = tile_q + 8'd1;
    end

    if (frame_load || line_abort || tile_abort || (tile_done && last_tile)) begin
      tile_next      = 8'd0;
      phase_next     = 2'd0;
      read_tile_next = 9'd1;
      beat_held_next = 1'b0;
    end
  end

  assign error = line_abort || tile_abort;

  // Row register loads, written out from flops alone so that no port input
  // reaches the strip macros through the read that follows
  assign row_taken[0] = row_free && in_frame && !abort_pending_q && (phase_q == 2'd0) &&
                        strip_ready_q[0] && (tile_q != 8'd0);
  assign row_taken[1] = row_free && in_frame && !abort_pending_q && (phase_q == 2'd1) &&
                        strip_ready_q[1] && (tile_q != 8'd0);
  assign row_taken[2] = row_free && in_frame && !abort_pending_q && (phase_q == 2'd2) &&
                        strip_ready_q[2] && (tile_q != 8'd0);

  // Row k of tile 0 is ready once the first beat of line k has left the skid
  // buffer
  assign tile0_ready[0] = (line_q != 2'd0) || (beat_q != 8'd0);
  assign tile0_ready[1] = (line_q[1] == 1'b1) || ((line_q == 2'd1) && (beat_q != 8'd0));
  assign tile0_ready[2] = (line_q == 2'd3) || ((line_q == 2'd2) && (beat_q != 8'd0));

  for (genvar row = 0; row < 3; row++) begin : g_tile0_load
    assign tile0_load[row] = row_free && in_frame && !abort_pending_q && (phase_q == 2'(row)) &&
                             (tile_q == 8'd0) && tile0_ready[row];
  end

  assign skid_pop = pop || held_load;

  // The first free entry takes the port whether or not a beat arrives, so
  // tvalid drives only the valid bits and not the wide data selects
  logic [2:0] skid_left;
  logic [2:0] skid_free;

  always_comb begin
    skid_next = skid_q;
    skid_left = skid_valid_q;

    if (skid_pop) begin
      skid_next[0] = skid_q[1];
      skid_next[1] = skid_q[2];
      skid_left    = {1'b0, skid_valid_q[2:1]};
    end

    skid_free[0] = !skid_left[0];
    skid_free[1] = skid_left[0] && !skid_left[1];
    skid_free[2] = skid_left[1] && !skid_left[2];
    for (int entry = 0; entry < 3; entry++) begin
      if (skid_free[entry]) begin
        skid_next[entry] = port_beat;
      end
    end

    skid_valid_next = skid_left | (push ? skid_free : 3'b000);
  end

  assign skid_count_next = 2'(skid_valid_next[0]) + 2'(skid_valid_next[1]) + 2'(skid_valid_next[2]);

  // A tuser beat that reaches the head while beats are discarded asks for its
  // frame start at once
  assign seek_start  = (state_next == STATE_SEEK) && skid_valid_next[0] && skid_next[0].user &&
                       !drop_pending_next;
  always_comb begin
    state_final = state_next;
    if (seek_start) begin
      state_final = STATE_START;
    end
  end

  // ==========================================================================
  // Skid buffer and tready
  // ==========================================================================

  // Lines are counted at the port, so no line-3 beat enters the skid
  // buffer ahead of its tile
  always_comb begin
    port_line_next = port_line_q;
    if (accept) begin
      if (s_axis_tuser) begin
        port_line_next = {1'b0, s_axis_tlast};
      end else begin
        port_line_next = port_line_q + {1'b0, s_axis_tlast};
      end
    end
  end

  assign row_valid_next = row_load || (row_valid_q && !row_ready);

  // The frame start takes two cycles after a tuser beat is taken, so the
  // third entry and a pop that is certain keep lines 0 to 2 at a beat a cycle
  assign pop_certain = (state_final == STATE_FRAME) && (line_next != 2'd3) && skid_valid_next[0] &&
                       (first_beat_next || !skid_next[0].user);
  assign room        = (skid_count_next < 2'd3) || pop_certain;

  // Line 3 takes its beat in the cycle before the lanes take row 3: with
  // row 2 at eight lanes, one cycle after row 2 at four. At most the last
  // beat of line 2 may still be waiting for its check.
  assign wanted = (phase_next == 2'd3) && !beat_held_next && (skid_count_next <= 2'd1) &&
                  ((ROW_CYCLES == 1) || !row_valid_next);

  // The frame's last beat, held for its row 3, leaves the next tuser beat to
  // peek mode
  always_comb begin
    if ((state_final == STATE_FRAME) && (port_line_next == 2'd3)) begin
      tready_next = wanted;
    end else if ((state_final == STATE_OFFER) || ((state_final == STATE_SEEK) && peek_next) ||
                 (beat_held_next && last_tile && last_strip)) begin
      tready_next = 1'b0;
    end else begin
      tready_next = room;
    end
  end

  always_ff @(posedge former_clk) begin
    if (!rst_n) begin
      tready_q       <= 1'b0;
      skid_valid_q   <= '0;
      port_line_q    <= 2'd0;
      peek_q         <= 1'b1;
      drop_pending_q <= 1'b0;
    end else begin
      tready_q       <= tready_next;
      skid_valid_q   <= skid_valid_next;
      port_line_q    <= port_line_next;
      peek_q         <= peek_next;
      drop_pending_q <= drop_pending_next;
    end
  end

  always_ff @(posedge former_clk) begin
    skid_q <= skid_next;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  assign fs_req_next = ((state_final == STATE_START) || (state_final == STATE_OFFER)) &&
                       (fs_req_q || !stop) && !(fs_req_q && (fs_ack || fs_drop));

  always_ff @(posedge former_clk) begin
    if (!rst_n) begin
      state_q         <= STATE_SEEK;
      fs_req_q        <= 1'b0;
      line_q          <= 2'd0;
      beat_q          <= 8'd0;
      strip_q         <= 9'd0;
      first_beat_q    <= 1'b0;
      tile_q          <= 8'd0;
      phase_q         <= 2'd0;
      read_tile_q     <= 9'd1;
      beat_held_q     <= 1'b0;
      line_error_q    <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      state_q         <= state_final;
      fs_req_q        <= fs_req_next;
      line_q          <= line_next;
      beat_q          <= beat_next;
      strip_q         <= strip_next;
      first_beat_q    <= first_beat_next;
      tile_q          <= tile_next;
      phase_q         <= phase_next;
      read_tile_q     <= read_tile_next;
      beat_held_q     <= beat_held_next;
      line_error_q    <= error;
      abort_pending_q <= line_abort || (tile_abort && !row_free) || (abort_pending_q && !row_free);
    end
  end

  always_ff @(posedge former_clk) begin
    if (state_q == STATE_SEEK && state_final == STATE_OFFER) begin
      fs_camera_q <= s_axis_tdest;
    end else if (state_final == STATE_START && (state_q != STATE_START || skid_pop)) begin
      fs_camera_q <= skid_next[0].dest;
    end
  end

  always_ff @(posedge former_clk) begin
    if (frame_load) begin
      slot_q       <= fs_slot;
      key_q        <= fs_key;
      ref_id_q     <= fs_ref_id;
      last_beat_q  <= 8'(fs_width_tiles - 9'd1);
      last_strip_q <= 9'(fs_strips - 10'd1);
    end
  end

  // The marker of a line 0 to 2 error follows the rows of tile 0 already sent
  always_ff @(posedge former_clk) begin
    if (error) begin
      line_error_slot_q <= slot_q;
    end
    if (line_abort || tile_abort) begin
      abort_ctx_q   <= marker_ctx;
      abort_index_q <= tile_abort ? 2'd3 : phase_loaded;
    end
  end

  always_ff @(posedge former_clk) begin
    if (tile_beat_accept) begin
      beat_stamp_q <= stamp_q;
    end
  end

  // Reference jobs abandoned by an error, by ref_id. The job's reads stop and
  // its data is discarded, so rows of the job still ahead of its abort marker
  // must not wait on a reference. A bit clears as the marker enters the lanes.
  logic [3:0] abandoned_next;

  always_comb begin
    abandoned_next = abandoned_q;
    if (row_valid_q && row_ready && row_ctx_q.abort && !row_ctx_q.key) begin
      abandoned_next[row_ctx_q.ref_id] = 1'b0;
    end
    if (error && !key_q) begin
      abandoned_next[ref_id_q] = 1'b1;
    end
  end

  always_ff @(posedge former_clk) begin
    if (!rst_n) begin
      abandoned_q <= 4'd0;
    end else begin
      abandoned_q <= abandoned_next;
    end
  end

  assign row_abandoned = abandoned_q;

  assign fs_req          = fs_req_q;
  assign fs_camera       = fs_camera_q;
  assign line_error      = line_error_q;
  assign line_error_slot = line_error_slot_q;
  assign former_idle     = !in_frame && !row_valid_q && !abort_pending_q;

  // ==========================================================================
  // Strip buffer
  // ==========================================================================

  // Line i of a strip sits in bank pair i at the beat's address, so the
  // line-3 read needs no select between macro and row register
  logic [2:0][127:0] bank_data;

  assign read_address = next_read ? read_tile_q[7:0] : 8'd0;

  logic [2:0]       bank_enable;
  logic [2:0][7:0]  bank_address;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      bank_write[pair]   = lines_active && (line_q == 2'(pair));
      bank_read[pair]    = next_read;
      bank_enable[pair]  = bank_write[pair] || bank_read[pair];
      bank_address[pair] = bank_write[pair] ? beat_q : read_address;
    end
  end

  // Bank pair i is rams 2i (bits 63:0) and 2i+1 (bits 127:64)
  fbc_sram_256x64 u_strip_ram0 (
    .clk        (strip_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (head_data[63:0]),
    .read_data  (bank_data[0][63:0])
  );

  fbc_sram_256x64 u_strip_ram1 (
    .clk        (strip_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (head_data[127:64]),
    .read_data  (bank_data[0][127:64])
  );

  fbc_sram_256x64 u_strip_ram2 (
    .clk        (strip_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (head_data[63:0]),
    .read_data  (bank_data[1][63:0])
  );

  fbc_sram_256x64 u_strip_ram3 (
    .clk        (strip_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (head_data[127:64]),
    .read_data  (bank_data[1][127:64])
  );

  fbc_sram_256x64 u_strip_ram4 (
    .clk        (strip_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (head_data[63:0]),
    .read_data  (bank_data[2][63:0])
  );

  fbc_sram_256x64 u_strip_ram5 (
    .clk        (strip_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (head_data[127:64]),
    .read_data  (bank_data[2][127:64])
  );

  // A row register is full from its landing until the row moves to the
  // output register
  always_ff @(posedge former_clk) begin
    if (!rst_n) begin
      read_landing_q <= '0;
      strip_ready_q  <= '0;
    end else begin
      read_landing_q <= bank_read;
      for (int pair = 0; pair < 3; pair++) begin
        if (read_landing_q[pair]) begin
          strip_ready_q[pair] <= 1'b1;
        end else if (frame_load || bank_read[pair] || row_taken[pair]) begin
          strip_ready_q[pair] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge strip_clk) begin
    for (int pair = 0; pair < 3; pair++) begin
      if (read_landing_q[pair]) begin
        strip_row_q[pair] <= bank_data[pair];
      end
    end
  end

  always_ff @(posedge strip_clk) begin
    for (int row = 0; row < 3; row++) begin
      if (tile0_capture[row]) begin
        tile0_row_q[row] <= head_data;
      end
    end
  end

  // ==========================================================================
  // Row output
  // ==========================================================================

  always_ff @(posedge former_clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid_next;
    end
  end

  // Like the skid buffer, the row register takes the port whenever a line-3
  // beat could arrive, and only row_valid depends on tvalid
  logic port_row_load;

  assign port_row_load = row_free && in_frame && (phase_q == 2'd3) && (port_line_q == 2'd3) &&
                         tready_q && !beat_held_q && !abort_pending_q;


  always_ff @(posedge former_clk) begin
    row_ctx_q   <= row_ctx_next;
    row_index_q <= row_index_next;
    if (port_row_load) begin
      row_data_q <= s_axis_tdata;
    end else if (held_load) begin
      row_data_q <= head_data;
    end else if (row_taken[0]) begin
      row_data_q <= strip_row_q[0];
    end else if (row_taken[1]) begin
      row_data_q <= strip_row_q[1];
    end else if (row_taken[2]) begin
      row_data_q <= strip_row_q[2];
    end else if (tile0_load[0]) begin
      row_data_q <= tile0_row_q[0];
    end else if (tile0_load[1]) begin
      row_data_q <= tile0_row_q[1];
    end else if (tile0_load[2]) begin
      row_data_q <= tile0_row_q[2];
    end
  end

  assign row_valid = row_valid_q;
  assign row_index = row_index_q;
  assign row_ctx   = row_ctx_q;
  assign row_data  = row_data_q;

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  assign former_enable = !rst_n || s_axis_tvalid || head_valid_q || (state_q != STATE_SEEK) ||
                         row_valid_q || abort_pending_q || line_error_q || (|read_landing_q);

  assign strip_enable  = !rst_n || (|bank_write) || (|bank_read) || (|read_landing_q);

endmodule
