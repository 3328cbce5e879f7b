// ============================================================================
// fbc_ref_decoder.sv  Reference tile decoder, intra and raw
// ============================================================================

module fbc_ref_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Decoded tiles to the residual unit
  output logic         ref_valid,
  input  logic         ref_ready,
  output logic [511:0] ref_tile,
  output logic [1:0]   ref_id,

  // Job queue head, from the fetcher
  input  logic         head_valid,
  input  logic [1:0]   head_id,
  input  logic [8:0]   head_width_tiles,
  input  logic [9:0]   head_strips,
  input  logic         head_closed,
  input  logic         head_aborted,
  input  logic [5:0]   head_header_end,
  input  logic [8:0]   head_payload_end,
  output logic         head_pop,
  input  logic         kill_valid,
  input  logic [1:0]   kill_id,

  // Window rings and read port
  input  logic [5:0]   header_written,
  input  logic [8:0]   payload_issued,
  input  logic [8:0]   payload_written,
  input  logic         payload_beat,
  input  logic [255:0] beat_data,
  output logic [5:0]   header_consumed,
  output logic [8:0]   payload_consumed,
  output logic         window_read,
  output logic [7:0]   window_address,
  input  logic [255:0] window_data
);

  localparam logic [7:0] PAYLOAD_FIRST = 8'd32;
  localparam logic [7:0] PAYLOAD_LAST  = 8'd255;

  typedef enum logic [1:0] {
    READ_HEADER = 2'd0,
    READ_WORD0  = 2'd1,
    READ_WORD1  = 2'd2
  } read_kind_t;

  function automatic logic [7:0] next_payload_address(input logic [7:0] address);
    next_payload_address = (address == PAYLOAD_LAST) ? PAYLOAD_FIRST : address + 8'd1;
  endfunction

  function automatic int byte_of(input int block, input int column);
    case (block)
      0:       byte_of = 2 * column;
      1:       byte_of = 8 + 2 * column;
      2:       byte_of = 4 * column + 1;
      default: byte_of = 4 * column + 3;
    endcase
  endfunction

  // Widths above 9 never occur in a valid code, and are read as 9
  function automatic logic [3:0] clamp_width(input logic [3:0] code);
    clamp_width = (code > 4'd9) ? 4'd9 : code;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;
  logic busy;

  fbc_clock_gate u_decoder_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  logic         pop_q;
  logic [5:0]   header_consumed_q;
  logic [8:0]   payload_consumed_q;
  logic [7:0]   payload_read_address_q;
  logic [9:0]   read_strip_q;
  logic [5:0]   read_word_q;

  logic [1:0]   info_count_q;
  logic [2:0]   info_index_q;
  logic [7:0]   info_raw_q [2];
  logic [7:0]   info_two_words_q [2];
  logic [3:0]   info_tiles_q [2];

  logic         request_valid_q;
  logic [7:0]   request_address_q;
  read_kind_t   request_kind_q;
  logic [1:0]   request_id_q;
  logic [3:0]   request_tiles_q;
  logic         data_valid_q;
  read_kind_t   data_kind_q;
  logic [1:0]   data_id_q;
  logic [3:0]   data_tiles_q;
  logic         second_valid_q;
  logic [7:0]   second_address_q;
  logic [1:0]   second_id_q;

  logic         next_loading_q;
  logic         next_full_q;
  logic         next_raw_q;
  logic [1:0]   next_missing_q;
  logic [1:0]   next_snoop_q;
  logic [8:0]   next_position_q;
  logic [1:0]   next_id_q;
  logic [255:0] next_low_q;
  logic [255:0] next_high_q;

  logic         cur_valid_q;
  logic         cur_raw_q;
  logic [1:0]   cur_id_q;
  logic [1:0]   cur_phase_q;
  logic [511:0] cur_code_q;
  logic [3:0]   width_q;
  logic [6:0]   start_q;
  logic [6:0]   scan_q;

  logic         stage_valid_q;
  logic         stage_raw_q;
  logic [1:0]   stage_block_q;
  logic [1:0]   stage_id_q;
  logic [7:0]   stage_residual_q [16];
  logic [7:0]   left_q [4];

  logic         build_full_q;
  logic [1:0]   build_id_q;
  logic [511:0] build_tile;
  logic         out_valid_q;
  logic [1:0]   out_id_q;
  logic [511:0] out_tile_q;

  // ==========================================================================
  // Job walk
  // ==========================================================================

  logic              head_active;
  logic              head_killed;
  logic              walking;
  logic [5:0]        header_available;
  logic signed [8:0] payload_available;
  logic [8:0]        payload_reserved;
  logic [5:0] row_words;
  logic [3:0] last_word_tiles;
  logic       reader_done;
  logic [1:0] header_in_flight;

  assign head_active       = head_valid && !pop_q;
  assign head_killed       = kill_valid && (kill_id == head_id);
  assign walking           = head_active && !head_aborted && !head_killed;
  assign header_available  = header_written - header_consumed_q;
  assign payload_available = payload_written - payload_consumed_q;
  assign payload_reserved  = payload_issued - payload_consumed_q;
  assign row_words         = 6'((head_width_tiles + 9'd7) >> 3);
  assign last_word_tiles   = (head_width_tiles[2:0] == 3'd0) ? 4'd8 : {1'b0, head_width_tiles[2:0]};
  assign reader_done       = read_strip_q == head_strips;
  assign header_in_flight  = {1'b0, request_valid_q && (request_kind_q == READ_HEADER)} +
                             {1'b0, data_valid_q && (data_kind_q == READ_HEADER)};

  // ==========================================================================
  // Tile pipeline control
  // ==========================================================================

  // A tile moves from the next-code buffer to the current one, which the
  // extractor reads for four cycles (one per subblock) or two for a raw tile.
  // The next tile's payload reads are issued in the cycle the buffer empties,
  // so an intra tile comes out every four cycles.
  //
  // Late in line 3 with raw tiles, payload reads and refill writes need the
  // window port every cycle, and header rows come on top. A payload word not
  // yet written when its tile is taken is therefore captured from the R skid
  // head as the fetcher writes it, instead of written and read back. Once the
  // decoder has caught up with the returning data each word costs one port
  // cycle, not two, and the ring refills. Such a word is counted consumed
  // before it is written, so payload_available can be -1 or -2.

  logic       stage_first;
  logic       stage_last;
  logic       stall;
  logic       cur_done;
  logic       transfer;
  logic       next_free;
  logic       tile_raw;
  logic       tile_two_words;
  logic       snoop_now;
  logic signed [9:0] written_ahead;
  logic       word0_written;
  logic       word1_written;
  logic       dispatch;
  logic       dispatch_reads;
  logic       second_live;
  logic       fetch_header;
  logic       draining;
  logic       drain_header;
  logic       drain_payload;
  logic       drain_done;
  logic       walk_done;

  assign stage_first = stage_raw_q || (stage_block_q == 2'd0);
  assign stage_last  = stage_raw_q || (stage_block_q == 2'd3);

  // A new tile may start in the build buffer only once the finished one can leave
  assign stall = stage_valid_q && stage_first && build_full_q && out_valid_q;

  assign cur_done  = cur_valid_q && (cur_raw_q ? (cur_phase_q == 2'd1) : (cur_phase_q == 2'd3));
  assign transfer  = next_full_q && (!cur_valid_q || cur_done) && !stall;
  assign next_free = (!next_loading_q && !next_full_q) || transfer;

  assign tile_raw       = info_raw_q[0][info_index_q];
  assign tile_two_words = info_two_words_q[0][info_index_q];

  // A word written in this cycle is read from the window in the next
  assign snoop_now     = payload_beat && !request_valid_q;
  assign written_ahead = {payload_available[8], payload_available} + {9'd0, snoop_now};
  assign word0_written = written_ahead > 10'sd0;
  assign word1_written = written_ahead > 10'sd1;

  assign second_live    = second_valid_q && !(kill_valid && (second_id_q == kill_id));
  assign dispatch       = walking && (info_count_q != 2'd0) && next_free && !second_live &&
                          (payload_reserved > {8'd0, tile_two_words});
  assign dispatch_reads = dispatch && word0_written;
  assign fetch_header   = walking && !reader_done && (header_available != 6'd0) &&
                          (({1'b0, info_count_q} + {1'b0, header_in_flight}) < 3'd2) &&
                          !second_live && !dispatch_reads;

  // An abandoned job's words are skipped without reading once the fetcher has closed it
  assign draining      = head_active && head_aborted && head_closed;
  assign drain_header  = draining && (header_consumed_q != head_header_end) && (header_available != 6'd0);
  assign drain_payload = draining && (payload_consumed_q != head_payload_end) && (payload_available > 9'sd0);
  assign drain_done    = draining && (header_consumed_q == head_header_end) && (payload_consumed_q == head_payload_end);

  assign walk_done = walking && head_closed && reader_done && (info_count_q == 2'd0) && (header_in_flight == 2'd0);

  // ==========================================================================
  // Window reads
  // ==========================================================================

  logic [7:0] payload_step_one;
  logic [7:0] payload_step_two;

  assign payload_step_one = next_payload_address(payload_read_address_q);
  assign payload_step_two = next_payload_address(payload_step_one);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pop_q                  <= 1'b0;
      header_consumed_q      <= 6'd0;
      payload_consumed_q     <= 9'd0;
      payload_read_address_q <= PAYLOAD_FIRST;
      read_strip_q           <= 10'd0;
      read_word_q            <= 6'd0;
      request_valid_q        <= 1'b0;
      second_valid_q         <= 1'b0;
      data_valid_q           <= 1'b0;
    end else begin
      pop_q <= walk_done || drain_done;

      if (fetch_header || drain_header) begin
        header_consumed_q <= header_consumed_q + 6'd1;
      end

      if (dispatch) begin
        payload_consumed_q     <= payload_consumed_q + {7'd0, tile_two_words, !tile_two_words};
        payload_read_address_q <= tile_two_words ? payload_step_two : payload_step_one;
      end else if (drain_payload) begin
        payload_consumed_q     <= payload_consumed_q + 9'd1;
        payload_read_address_q <= payload_step_one;
      end

      if (walk_done || drain_done) begin
        read_strip_q <= 10'd0;
        read_word_q  <= 6'd0;
      end else if (fetch_header) begin
        if (read_word_q == row_words - 6'd1) begin
          read_word_q  <= 6'd0;
          read_strip_q <= read_strip_q + 10'd1;
        end else begin
          read_word_q <= read_word_q + 6'd1;
        end
      end

      request_valid_q <= second_live || dispatch_reads || fetch_header;
      second_valid_q  <= dispatch_reads && tile_two_words && word1_written;
      data_valid_q    <= request_valid_q && !(kill_valid && (request_id_q == kill_id));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (second_live) begin
      request_address_q <= second_address_q;
      request_kind_q    <= READ_WORD1;
      request_id_q      <= second_id_q;
    end else if (dispatch_reads) begin
      request_address_q <= payload_read_address_q;
      request_kind_q    <= READ_WORD0;
      request_id_q      <= head_id;
    end else if (fetch_header) begin
      request_address_q <= {3'b000, header_consumed_q[4:0]};
      request_kind_q    <= READ_HEADER;
      request_id_q      <= head_id;
      request_tiles_q   <= (read_word_q == row_words - 6'd1) ? last_word_tiles : 4'd8;
    end
    if (dispatch_reads) begin
      second_address_q <= payload_step_one;
      second_id_q      <= head_id;
    end
    data_kind_q  <= request_kind_q;
    data_id_q    <= request_id_q;
    data_tiles_q <= request_tiles_q;
  end

  assign window_read      = request_valid_q;
  assign window_address   = request_address_q;
  assign header_consumed  = header_consumed_q;
  assign payload_consumed = payload_consumed_q;
  assign head_pop         = pop_q;

  // ==========================================================================
  // Header words
  // ==========================================================================

  logic         data_live;
  logic         header_arrival;
  logic         word0_arrival;
  logic         word1_arrival;
  logic [7:0]   arriving_raw;
  logic [7:0]   arriving_two_words;
  logic         info_pop;
  logic [1:0]   info_count_next;
  logic [7:0]   info_raw_next [2];
  logic [7:0]   info_two_words_next [2];
  logic [3:0]   info_tiles_next [2];

  assign data_live      = data_valid_q && !(kill_valid && (data_id_q == kill_id));
  assign header_arrival = data_live && (data_kind_q == READ_HEADER);
  assign word0_arrival  = data_live && (data_kind_q == READ_WORD0);
  assign word1_arrival  = data_live && (data_kind_q == READ_WORD1);

  // Each header word keeps only what the walk needs: raw flag and second word of each tile
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      arriving_raw[slot]       = window_data[32 * slot +: 2] == fbc_pkg::MODE_RAW;
      arriving_two_words[slot] = window_data[32 * slot + 2 +: 10] > 10'd256;
    end
  end

  assign info_pop = dispatch && ({1'b0, info_index_q} + 4'd1 == info_tiles_q[0]);

  always_comb begin
    info_count_next = info_count_q;
    for (int entry = 0; entry < 2; entry++) begin
      info_raw_next[entry]       = info_raw_q[entry];
      info_two_words_next[entry] = info_two_words_q[entry];
      info_tiles_next[entry]     = info_tiles_q[entry];
    end
    if (info_pop) begin
      info_raw_next[0]       = info_raw_q[1];
      info_two_words_next[0] = info_two_words_q[1];
      info_tiles_next[0]     = info_tiles_q[1];
      info_count_next        = info_count_next - 2'd1;
    end
    if (header_arrival) begin
      info_raw_next[info_count_next[0]]       = arriving_raw;
      info_two_words_next[info_count_next[0]] = arriving_two_words;
      info_tiles_next[info_count_next[0]]     = data_tiles_q;
      info_count_next                         = info_count_next + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      info_count_q <= 2'd0;
      info_index_q <= 3'd0;
    end else if (head_killed || walk_done || drain_done) begin
      info_count_q <= 2'd0;
      info_index_q <= 3'd0;
    end else begin
      info_count_q <= info_count_next;
      if (info_pop) begin
        info_index_q <= 3'd0;
      end else if (dispatch) begin
        info_index_q <= info_index_q + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      info_raw_q[entry]       <= info_raw_next[entry];
      info_two_words_q[entry] <= info_two_words_next[entry];
      info_tiles_q[entry]     <= info_tiles_next[entry];
    end
  end

  // ==========================================================================
  // Next code
  // ==========================================================================

  logic       snoop0_hit;
  logic       snoop1_hit;
  logic [1:0] arrivals;
  logic [1:0] next_missing_next;
  logic       next_loading_next;
  logic       next_full_next;
  logic       next_killed;

  assign snoop0_hit = next_snoop_q[0] && snoop_now && (payload_written == next_position_q);
  assign snoop1_hit = next_snoop_q[1] && snoop_now && (payload_written == next_position_q + 9'd1);
  assign arrivals   = {1'b0, word0_arrival || snoop0_hit} + {1'b0, word1_arrival || snoop1_hit};

  always_comb begin
    next_missing_next = next_missing_q - arrivals;
    next_loading_next = next_loading_q && (next_missing_next != 2'd0);
    next_full_next    = (next_full_q && !transfer) || (next_loading_q && (next_missing_next == 2'd0));
    if (dispatch) begin
      next_missing_next = {tile_two_words, !tile_two_words};
      next_loading_next = 1'b1;
      next_full_next    = 1'b0;
    end
  end

  assign next_killed = kill_valid && (kill_id == (dispatch ? head_id : next_id_q));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_loading_q <= 1'b0;
      next_full_q    <= 1'b0;
      next_missing_q <= 2'd0;
      next_snoop_q   <= 2'b00;
    end else begin
      next_missing_q <= next_missing_next;
      next_loading_q <= next_loading_next && !next_killed;
      next_full_q    <= next_full_next && !next_killed;
      if (next_killed) begin
        next_snoop_q <= 2'b00;
      end else if (dispatch) begin
        next_snoop_q[0] <= !word0_written;
        next_snoop_q[1] <= tile_two_words && !word1_written;
      end else begin
        next_snoop_q <= next_snoop_q & ~{snoop1_hit, snoop0_hit};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dispatch) begin
      next_raw_q      <= tile_raw;
      next_position_q <= payload_consumed_q;
      next_id_q       <= head_id;
    end
  end

  // Wide registers load through their own clock gates, not hold muxes
  logic next_low_clk;
  logic next_high_clk;

  fbc_clock_gate u_next_low_clock_gate (
    .clk       (gated_clk),
    .enable    (word0_arrival || snoop0_hit),
    .scan_en   (scan_en),
    .gated_clk (next_low_clk)
  );

  fbc_clock_gate u_next_high_clock_gate (
    .clk       (gated_clk),
    .enable    (word1_arrival || snoop1_hit),
    .scan_en   (scan_en),
    .gated_clk (next_high_clk)
  );

  always_ff @(posedge next_low_clk) begin
    next_low_q <= word0_arrival ? window_data : beat_data;
  end

  always_ff @(posedge next_high_clk) begin
    next_high_q <= word1_arrival ? window_data : beat_data;
  end

  // ==========================================================================
  // Width codes
  // ==========================================================================

  // Subblock b starts at nibble start_q and its samples one nibble later.
  // While subblock b is extracted, the width code of subblock b+1 is read at
  // nibble scan_q, and the first width comes from the next code on transfer.

  logic [3:0] first_width;
  logic [3:0] scan_width;

  assign first_width = clamp_width(next_low_q[3:0]);
  assign scan_width  = clamp_width(cur_code_q[{scan_q, 2'b00} +: 4]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      cur_phase_q <= 2'd0;
    end else if (!stall) begin
      if (transfer) begin
        cur_valid_q <= !(kill_valid && (kill_id == next_id_q));
        cur_phase_q <= 2'd0;
      end else if (cur_valid_q) begin
        cur_valid_q <= !cur_done && !(kill_valid && (kill_id == cur_id_q));
        cur_phase_q <= cur_phase_q + 2'd1;
      end
    end else if (kill_valid && (kill_id == cur_id_q)) begin
      cur_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!stall) begin
      if (transfer) begin
        cur_raw_q  <= next_raw_q;
        cur_id_q   <= next_id_q;
        width_q    <= first_width;
        start_q    <= 7'd0;
        scan_q     <= 7'd1 + {1'b0, first_width, 2'b00};
      end else if (cur_valid_q && !cur_raw_q) begin
        width_q <= scan_width;
        start_q <= scan_q;
        scan_q  <= scan_q + 7'd1 + {1'b0, scan_width, 2'b00};
      end
    end
  end

  logic cur_clk;

  fbc_clock_gate u_cur_clock_gate (
    .clk       (gated_clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_code_q <= {next_high_q, next_low_q};
  end

  // ==========================================================================
  // Sample extraction
  // ==========================================================================

  logic [6:0]   sample_shift;
  logic [651:0] padded_code;
  logic [395:0] shift_256;
  logic [267:0] shift_128;
  logic [203:0] shift_64;
  logic [171:0] shift_32;
  logic [155:0] shift_16;
  logic [147:0] shift_8;
  logic [143:0] sample_bits;
  logic [7:0]   residual [16];
  logic         emit;

  // The samples start one nibble after the width code. The funnel takes the
  // largest step first, so each stage keeps only the bits still reachable.
  assign sample_shift = start_q + 7'd1;
  assign padded_code  = {140'd0, cur_code_q};
  assign shift_256    = sample_shift[6] ? padded_code[256 +: 396] : padded_code[395:0];
  assign shift_128    = sample_shift[5] ? shift_256[128 +: 268] : shift_256[267:0];
  assign shift_64     = sample_shift[4] ? shift_128[64 +: 204] : shift_128[203:0];
  assign shift_32     = sample_shift[3] ? shift_64[32 +: 172] : shift_64[171:0];
  assign shift_16     = sample_shift[2] ? shift_32[16 +: 156] : shift_32[155:0];
  assign shift_8      = sample_shift[1] ? shift_16[8 +: 148] : shift_16[147:0];
  assign sample_bits  = sample_shift[0] ? shift_8[4 +: 144] : shift_8[143:0];

  // Sample j sits at bit j*w; its residual is sign-extended from w bits to 8,
  // which is exact modulo 256 for every width up to 9
  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      residual[sample] = 8'd0;
      for (int width = 1; width <= 9; width++) begin
        if (width_q == 4'(width)) begin
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            residual[sample][bit_index] = sample_bits[sample * width + ((bit_index < width) ? bit_index : width - 1)];
          end
        end
      end
    end
  end

  assign emit = cur_valid_q && (!cur_raw_q || (cur_phase_q == 2'd0));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (!stall) begin
      stage_valid_q <= emit && !(kill_valid && (kill_id == cur_id_q));
    end else if (kill_valid && (kill_id == stage_id_q)) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!stall && emit) begin
      stage_raw_q   <= cur_raw_q;
      stage_block_q <= cur_phase_q;
      stage_id_q    <= cur_id_q;
    end
    if (!stall && emit && !cur_raw_q) begin
      for (int sample = 0; sample < 16; sample++) begin
        stage_residual_q[sample] <= residual[sample];
      end
    end
  end

  // ==========================================================================
  // Intra rebuild
  // ==========================================================================

  // Each row is a running sum from its predictor: 128, or for subblock 1 the
  // row's Y3 from subblock 0
  logic [7:0] sample_value [4][4];

  always_comb begin
    logic [7:0] base;
    logic [7:0] pair_low;
    logic [7:0] pair_high;
    for (int row = 0; row < 4; row++) begin
      base                  = (stage_block_q == 2'd1) ? left_q[row] : 8'd128;
      pair_low              = stage_residual_q[4 * row] + stage_residual_q[4 * row + 1];
      pair_high             = stage_residual_q[4 * row + 2] + stage_residual_q[4 * row + 3];
      sample_value[row][0]  = base + stage_residual_q[4 * row];
      sample_value[row][1]  = base + pair_low;
      sample_value[row][2]  = sample_value[row][1] + stage_residual_q[4 * row + 2];
      sample_value[row][3]  = sample_value[row][1] + pair_high;
    end
  end

  // ==========================================================================
  // Build and output tiles
  // ==========================================================================

  logic build_write;
  logic build_complete;
  logic out_load;
  logic build_full_next;
  logic out_valid_next;
  logic [1:0] build_id_next;
  logic [1:0] out_id_next;

  assign build_write    = stage_valid_q && !stall;
  assign build_complete = build_write && stage_last;
  assign out_load       = build_full_q && (!out_valid_q || ref_ready);

  assign build_full_next = (build_full_q && !out_load) || build_complete;
  assign build_id_next   = build_complete ? stage_id_q : build_id_q;
  assign out_valid_next  = out_load || (out_valid_q && !ref_ready);
  assign out_id_next     = out_load ? build_id_q : out_id_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      build_full_q <= 1'b0;
      build_id_q   <= 2'd0;
      out_valid_q  <= 1'b0;
      out_id_q     <= 2'd0;
    end else begin
      build_full_q <= build_full_next && !(kill_valid && (kill_id == build_id_next));
      build_id_q   <= build_id_next;
      out_valid_q  <= out_valid_next && !(kill_valid && (kill_id == out_id_next));
      out_id_q     <= out_id_next;
    end
  end

  // Each subblock's bytes load through their own gate, from the rebuilt
  // samples or, for a raw tile, from the code. In a row, Y0-Y3 sit at bytes
  // 0, 2, 4, 6, Y4-Y7 at 8 to 14, U at 1, 5, 9, 13 and V at 3, 7, 11, 15.
  logic [3:0] block_clk;

  for (genvar block = 0; block < 4; block++) begin : g_block
    fbc_clock_gate u_build_clock_gate (
      .clk       (gated_clk),
      .enable    (build_write && (stage_raw_q || (stage_block_q == 2'(block)))),
      .scan_en   (scan_en),
      .gated_clk (block_clk[block])
    );

    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_column
        localparam int Position = 128 * row + 8 * byte_of(block, column);

        logic [7:0] byte_q;

        always_ff @(posedge block_clk[block]) begin
          byte_q <= stage_raw_q ? cur_code_q[Position +: 8] : sample_value[row][column];
        end

        assign build_tile[Position +: 8] = byte_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (build_write && !stage_raw_q && (stage_block_q == 2'd0)) begin
      for (int row = 0; row < 4; row++) begin
        left_q[row] <= sample_value[row][3];
      end
    end
  end

  logic out_clk;

  fbc_clock_gate u_out_clock_gate (
    .clk       (gated_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tile_q <= build_tile;
  end

  assign ref_valid = out_valid_q;
  assign ref_tile  = out_tile_q;
  assign ref_id    = out_id_q;

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  assign busy = head_valid || pop_q || request_valid_q || data_valid_q || second_valid_q ||
                next_loading_q || next_full_q || cur_valid_q || stage_valid_q || build_full_q || out_valid_q;

  assign clock_enable = !rst_n || busy || kill_valid;

endmodule
