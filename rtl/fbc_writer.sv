// ============================================================================
// fbc_writer.sv  Staging buffer and output write master
// ============================================================================

module fbc_writer
  import fbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_en,
  input  logic             scan_en,

  // Coded words
  input  logic             pk_valid,
  output logic             pk_ready,
  input  logic             pk_has_word,
  input  logic [255:0]     pk_word,
  input  logic             pk_tile_end,
  input  logic [1:0]       pk_mode,
  input  logic [9:0]       pk_size,
  input  tile_ctx_t        pk_ctx,
  input  logic [7:0]       stamp_now,

  // Output write master
  output logic [3:0]       m_out_awid,
  output logic [31:0]      m_out_awaddr,
  output logic [7:0]       m_out_awlen,
  output logic [2:0]       m_out_awsize,
  output logic [1:0]       m_out_awburst,
  output logic             m_out_awlock,
  output logic [3:0]       m_out_awcache,
  output logic [2:0]       m_out_awprot,
  output logic [3:0]       m_out_awqos,
  output logic             m_out_awvalid,
  input  logic             m_out_awready,
  output logic [255:0]     m_out_wdata,
  output logic [31:0]      m_out_wstrb,
  output logic             m_out_wlast,
  output logic             m_out_wvalid,
  input  logic             m_out_wready,
  input  logic [3:0]       m_out_bid,
  input  logic [1:0]       m_out_bresp,
  input  logic             m_out_bvalid,
  output logic             m_out_bready,

  // Frame contexts
  input  logic [1:0][31:0] slot_hdr_base,
  input  logic [1:0][31:0] slot_pay_base,
  input  logic [1:0][8:0]  slot_width_tiles,
  output logic             strip_done,
  output logic             strip_done_slot,
  output logic             frame_done,
  output logic             frame_done_slot,
  output logic             frame_done_error,
  output logic             write_error,
  output logic             lat_valid,
  output logic [7:0]       lat_cycles,
  output logic             writer_idle
);

  localparam int PAYLOAD_WORDS  = 192;
  localparam int HEADER_WORDS   = 64;
  localparam int ADDRESS_SLOTS  = 4;
  localparam int BEAT_SLOTS     = 16;
  localparam int RESPONSE_SLOTS = 32;

  // Bursts wait in order for AW and W, and their responses in order for B
  typedef struct packed {
    logic        header;
    logic [26:0] address;
    logic [3:0]  length;
  } burst_t;

  typedef enum logic [1:0] {
    RESPONSE_PAYLOAD,
    RESPONSE_HEADER,
    RESPONSE_ROW_END,
    RESPONSE_RELEASE
  } response_kind_t;

  typedef struct packed {
    response_kind_t kind;
    logic           slot;
  } response_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic writer_clk;
  logic writer_enable;
  logic [1:0] open_q;
  logic frame_done_q;

  assign writer_enable = !rst_n || pk_valid || (|open_q) || frame_done_q;

  fbc_clock_gate u_writer_clock_gate (
    .clk       (clk),
    .enable    (writer_enable),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Ingest
  logic          pk_ready_q;
  logic          frame_open_q;
  logic [19:0]   offset_q;
  logic [19:0]   tile_offset_q;
  logic [26:0]   word_address_q;
  logic          burst_open_q;
  logic [26:0]   burst_start_q;
  logic [3:0]    burst_length_q;
  logic [7:0][31:0] gather_q;
  logic [2:0]    gather_position_q;
  logic [5:0]    row_words_q;
  logic          header_write_q;
  logic          release_append_q;
  logic          release_slot_q;

  // Staging rings
  logic [7:0]    payload_write_q;
  logic [7:0]    payload_read_q;
  logic [7:0]    payload_count_q;
  logic [5:0]    header_write_pointer_q;
  logic [5:0]    header_read_q;
  logic [6:0]    header_count_q;

  // Frame contexts
  logic [1:0]    ended_q;
  logic [1:0]    failed_q;
  logic          older_q;
  logic [1:0][6:0]  work_q;
  logic [1:0][26:0] row_address_q;

  // Header rows
  logic [1:0][6:0] released_q;
  logic          generator_active_q;
  logic          generator_slot_q;
  logic [5:0]    generator_remaining_q;
  logic [26:0]   generator_address_q;

  // Burst and response queues
  burst_t [ADDRESS_SLOTS-1:0]     address_queue_q;
  logic [2:0]    address_tail_q;
  logic [2:0]    address_head_q;
  logic [BEAT_SLOTS-1:0]          beat_header_q;
  logic [BEAT_SLOTS-1:0][3:0]     beat_length_q;
  logic [4:0]    beat_tail_q;
  logic [4:0]    beat_head_q;
  logic [3:0]    w_beat_q;
  response_t [RESPONSE_SLOTS-1:0] response_queue_q;
  logic [5:0]    response_tail_q;
  logic [5:0]    response_head_q;

  // AW and W output
  logic          aw_valid_q;
  logic [26:0]   aw_address_q;
  logic [3:0]    aw_length_q;
  logic          read_inflight_q;
  logic          read_last_q;
  logic [2:0][255:0] w_ring_data_q;
  logic [2:0]    w_ring_last_q;
  logic [2:0]    w_head_q;
  logic [2:0]    w_tail_q;
  logic [1:0]    w_count_q;

  // B input
  logic          bready_q;
  logic          b_head_valid_q;
  logic          b_spare_valid_q;
  logic [1:0]    b_head_resp_q;
  logic [1:0]    b_spare_resp_q;

  // Status pulses
  logic          strip_done_q;
  logic          strip_done_slot_q;
  logic          frame_done_slot_q;
  logic          frame_done_error_q;
  logic          write_error_q;
  logic          lat_valid_q;
  logic [7:0]    lat_cycles_q;

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic        transfer;
  logic        slot;
  logic        abort_record;
  logic        word_write;
  logic        tile_end;
  logic        strip_end;
  logic        frame_end;
  logic        new_frame;
  logic [26:0] current_address;
  logic [26:0] burst_start;
  logic [3:0]  burst_length;
  logic        close_with_word;
  logic        close_without_word;
  logic        ingest_append;
  burst_t      ingest_burst;
  logic        word_complete;
  logic [31:0] tile_header;
  logic [19:0] offset_next;

  assign transfer     = pk_valid && pk_ready_q;
  assign slot         = pk_ctx.slot;
  assign abort_record = transfer && pk_ctx.abort;
  assign word_write   = transfer && pk_has_word && !pk_ctx.abort;
  assign tile_end     = transfer && pk_tile_end && !pk_ctx.abort;
  assign strip_end    = tile_end && pk_ctx.last_in_strip;
  assign frame_end    = tile_end && pk_ctx.last_in_frame;
  assign new_frame    = transfer && !frame_open_q;

  // Offsets restart at zero with every frame, and word addresses at the
  // payload base of the frame's slot
  logic [26:0] pay_base_words;

  assign pay_base_words  = slot ? slot_pay_base[1][31:5] : slot_pay_base[0][31:5];
  assign current_address = new_frame ? pay_base_words : word_address_q;
  assign offset_next     = offset_q + 20'(word_write);

  // A burst closes at 16 beats, at the last word of a 4 KB page and at the
  // end of its strip
  assign burst_start        = burst_open_q ? burst_start_q : current_address;
  assign burst_length       = burst_open_q ? burst_length_q + 4'd1 : 4'd0;
  assign close_with_word    = word_write &&
                              ((burst_length == 4'd15) || (current_address[6:0] == 7'h7f) || strip_end);
  assign close_without_word = !word_write && burst_open_q && (strip_end || abort_record);
  assign ingest_append      = close_with_word || close_without_word;

  assign ingest_burst.header  = 1'b0;
  assign ingest_burst.address = burst_start;
  assign ingest_burst.length  = word_write ? burst_length : burst_length_q;

  assign tile_header   = {tile_offset_q, pk_size, pk_mode};
  assign word_complete = tile_end && ((gather_position_q == 3'd7) || pk_ctx.last_in_strip);

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      frame_open_q      <= 1'b0;
      offset_q          <= '0;
      tile_offset_q     <= '0;
      burst_open_q      <= 1'b0;
      gather_position_q <= '0;
      row_words_q       <= '0;
      header_write_q    <= 1'b0;
      release_append_q  <= 1'b0;
    end else begin
      header_write_q   <= word_complete;
      release_append_q <= strip_end;

      if (transfer) begin
        frame_open_q <= !(frame_end || abort_record);
      end

      if (frame_end || abort_record) begin
        offset_q      <= '0;
        tile_offset_q <= '0;
      end else begin
        offset_q <= offset_next;
        if (tile_end) begin
          tile_offset_q <= offset_next;
        end
      end

      if (word_write) begin
        burst_open_q <= !close_with_word;
      end else if (close_without_word) begin
        burst_open_q <= 1'b0;
      end

      if (abort_record || word_complete) begin
        gather_position_q <= '0;
      end else if (tile_end) begin
        gather_position_q <= gather_position_q + 3'd1;
      end

      if (abort_record || strip_end) begin
        row_words_q <= '0;
      end else if (word_complete) begin
        row_words_q <= row_words_q + 6'd1;
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (word_write || new_frame) begin
      word_address_q <= current_address + 27'(word_write);
    end
    if (word_write) begin
      burst_start_q  <= burst_start;
      burst_length_q <= burst_length;
    end
    if (strip_end) begin
      release_slot_q <= slot;
    end
  end

  // Header words are gathered whole, because the macro has no write mask
  always_ff @(posedge writer_clk) begin
    if (!rst_n || abort_record || header_write_q) begin
      gather_q <= '0;
    end else if (tile_end) begin
      gather_q[gather_position_q] <= tile_header;
    end
  end

  // ==========================================================================
  // Header row generator
  // ==========================================================================

  logic        response_release;
  logic        response_slot;
  logic        generator_start;
  logic        generator_pick;
  logic [5:0]  generator_row_words;
  logic        generator_append;
  logic        generator_row_end;
  logic [7:0]  page_room;
  logic [5:0]  generator_length;
  burst_t      generator_burst;
  logic        burst_room;
  logic        response_room;

  // Rows of the older frame are all released before any of the younger one
  assign generator_pick      = (released_q[generator_slot_q] != '0) ? generator_slot_q : !generator_slot_q;
  assign generator_start     = !generator_active_q && (released_q[generator_pick] != '0);
  assign generator_row_words = 6'((10'(slot_width_tiles[generator_pick]) + 10'd7) >> 3);

  assign page_room = 8'd128 - {1'b0, generator_address_q[6:0]};

  always_comb begin
    generator_length = generator_remaining_q;
    if (generator_length > 6'd16) begin
      generator_length = 6'd16;
    end
    if (8'(generator_length) > page_room) begin
      generator_length = page_room[5:0];
    end
  end

  assign generator_append  = generator_active_q && !ingest_append && !release_append_q &&
                             burst_room && response_room;
  assign generator_row_end = generator_append && (generator_length == generator_remaining_q);

  assign generator_burst.header  = 1'b1;
  assign generator_burst.address = generator_address_q;
  assign generator_burst.length  = 4'(generator_length - 6'd1);

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      generator_active_q <= 1'b0;
      generator_slot_q   <= 1'b0;
    end else if (generator_start) begin
      generator_active_q <= 1'b1;
      generator_slot_q   <= generator_pick;
    end else if (generator_row_end) begin
      generator_active_q <= 1'b0;
    end
  end

  always_ff @(posedge writer_clk) begin
    if (generator_start) begin
      generator_remaining_q <= generator_row_words;
      generator_address_q   <= row_address_q[generator_pick];
    end else if (generator_append) begin
      generator_remaining_q <= generator_remaining_q - generator_length;
      generator_address_q   <= generator_address_q + 27'(generator_length);
    end
  end

  logic [1:0][26:0] hdr_base_words;

  assign hdr_base_words[0] = slot_hdr_base[0][31:5];
  assign hdr_base_words[1] = slot_hdr_base[1][31:5];

  always_ff @(posedge writer_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (new_frame && (slot == 1'(index))) begin
        row_address_q[index] <= hdr_base_words[index];
      end else if (generator_row_end && (generator_slot_q == 1'(index))) begin
        row_address_q[index] <= generator_address_q + 27'(generator_length);
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      released_q <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        released_q[index] <= released_q[index]
                             + 7'(response_release && (response_slot == 1'(index)))
                             - 7'(generator_start && (generator_pick == 1'(index)));
      end
    end
  end

  // ==========================================================================
  // Burst queues
  // ==========================================================================

  // AW and W take the bursts in the same order but at their own pace, and W
  // may run ahead of AW. W keeps only the length, so its queue covers a
  // payload ring full of 16-beat bursts.
  logic [2:0] aw_pending;
  logic [4:0] w_pending;
  logic       burst_append;
  burst_t     append_burst;
  logic       aw_free;
  logic       aw_take;
  logic       w_read_last;
  logic       read_issue;
  logic       w_header;
  logic [3:0] w_length;

  assign aw_pending   = address_tail_q - address_head_q;
  assign w_pending    = beat_tail_q - beat_head_q;
  assign burst_room   = (aw_pending < 3'(ADDRESS_SLOTS)) && (w_pending < 5'(BEAT_SLOTS));
  assign burst_append = ingest_append || generator_append;
  assign append_burst = ingest_append ? ingest_burst : generator_burst;

  assign aw_free = !aw_valid_q || (m_out_awvalid && m_out_awready);
  assign aw_take = aw_free && (aw_pending != 3'd0);

  assign w_header    = beat_header_q[beat_head_q[3:0]];
  assign w_length    = beat_length_q[beat_head_q[3:0]];
  assign w_read_last = w_beat_q == w_length;

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      address_tail_q <= '0;
      address_head_q <= '0;
      beat_tail_q    <= '0;
      beat_head_q    <= '0;
      w_beat_q       <= '0;
    end else begin
      if (burst_append) begin
        address_tail_q <= address_tail_q + 3'd1;
        beat_tail_q    <= beat_tail_q + 5'd1;
      end
      if (aw_take) begin
        address_head_q <= address_head_q + 3'd1;
      end
      if (read_issue) begin
        if (w_read_last) begin
          beat_head_q <= beat_head_q + 5'd1;
          w_beat_q    <= '0;
        end else begin
          w_beat_q <= w_beat_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (burst_append) begin
      address_queue_q[address_tail_q[1:0]] <= append_burst;
      beat_header_q[beat_tail_q[3:0]]      <= append_burst.header;
      beat_length_q[beat_tail_q[3:0]]      <= append_burst.length;
    end
  end

  // ==========================================================================
  // AW channel
  // ==========================================================================

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
    end else if (aw_free) begin
      aw_valid_q <= aw_pending != 3'd0;
    end
  end

  always_ff @(posedge writer_clk) begin
    if (aw_take) begin
      aw_address_q <= address_queue_q[address_head_q[1:0]].address;
      aw_length_q  <= address_queue_q[address_head_q[1:0]].length;
    end
  end

  assign m_out_awid    = 4'd0;
  assign m_out_awaddr  = {aw_address_q, 5'd0};
  assign m_out_awlen   = {4'd0, aw_length_q};
  assign m_out_awsize  = 3'b101;
  assign m_out_awburst = 2'b01;
  assign m_out_awlock  = 1'b0;
  assign m_out_awcache = 4'b0011;
  assign m_out_awprot  = 3'b000;
  assign m_out_awqos   = 4'd0;
  assign m_out_awvalid = aw_valid_q && port_en;

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  // Payload ring at words 0 to 191, header ring at 192 to 255. The packer's
  // write wins the port, and W reads take the cycles left over.
  logic         staging_enable;
  logic         staging_write;
  logic [7:0]   staging_address;
  logic [255:0] staging_write_data;
  logic [255:0] staging_read_data;
  logic [7:0]   read_address;
  logic [7:0]   payload_write_next;
  logic [7:0]   payload_read_next;

  assign read_issue = (w_pending != 5'd0) && !word_write && !header_write_q &&
                      (3'(w_count_q) + 3'(read_inflight_q) < 3'd3);

  assign read_address = w_header ? {2'b11, header_read_q} : payload_read_q;

  assign staging_enable     = word_write || header_write_q || read_issue;
  assign staging_write      = word_write || header_write_q;
  assign staging_write_data = header_write_q ? gather_q : pk_word;

  always_comb begin
    if (word_write) begin
      staging_address = payload_write_q;
    end else if (header_write_q) begin
      staging_address = {2'b11, header_write_pointer_q};
    end else begin
      staging_address = read_address;
    end
  end

  fbc_sram_256x64 u_staging_ram0 (
    .clk        (writer_clk),
    .enable     (staging_enable),
    .write      (staging_write),
    .address    (staging_address),
    .write_data (staging_write_data[63:0]),
    .read_data  (staging_read_data[63:0])
  );

  fbc_sram_256x64 u_staging_ram1 (
    .clk        (writer_clk),
    .enable     (staging_enable),
    .write      (staging_write),
    .address    (staging_address),
    .write_data (staging_write_data[127:64]),
    .read_data  (staging_read_data[127:64])
  );

  fbc_sram_256x64 u_staging_ram2 (
    .clk        (writer_clk),
    .enable     (staging_enable),
    .write      (staging_write),
    .address    (staging_address),
    .write_data (staging_write_data[191:128]),
    .read_data  (staging_read_data[191:128])
  );

  fbc_sram_256x64 u_staging_ram3 (
    .clk        (writer_clk),
    .enable     (staging_enable),
    .write      (staging_write),
    .address    (staging_address),
    .write_data (staging_write_data[255:192]),
    .read_data  (staging_read_data[255:192])
  );

  assign payload_write_next = (payload_write_q == 8'(PAYLOAD_WORDS - 1)) ? 8'd0 : payload_write_q + 8'd1;
  assign payload_read_next  = (payload_read_q == 8'(PAYLOAD_WORDS - 1)) ? 8'd0 : payload_read_q + 8'd1;

  logic       payload_read;
  logic       header_read;
  logic [7:0] payload_count_next;
  logic [6:0] header_count_next;

  assign payload_read = read_issue && !w_header;
  assign header_read  = read_issue && w_header;

  assign payload_count_next = payload_count_q + 8'(word_write) - 8'(payload_read);
  assign header_count_next  = header_count_q + 7'(word_complete) - 7'(header_read)
                              - (abort_record ? 7'(row_words_q) : 7'd0);

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      payload_write_q        <= '0;
      payload_read_q         <= '0;
      payload_count_q        <= '0;
      header_write_pointer_q <= '0;
      header_read_q          <= '0;
      header_count_q         <= '0;
    end else begin
      payload_count_q <= payload_count_next;
      header_count_q  <= header_count_next;
      if (word_write) begin
        payload_write_q <= payload_write_next;
      end
      if (payload_read) begin
        payload_read_q <= payload_read_next;
      end
      if (header_read) begin
        header_read_q <= header_read_q + 6'd1;
      end
      // An aborted strip's header words are dropped from the ring
      if (abort_record) begin
        header_write_pointer_q <= header_write_pointer_q - row_words_q;
      end else if (header_write_q) begin
        header_write_pointer_q <= header_write_pointer_q + 6'd1;
      end
    end
  end

  // ==========================================================================
  // W channel
  // ==========================================================================

  // Three words in a ring, in the order they were read from the staging
  // buffer. The W channel presents the word at the head through a three-way
  // select, and a read lands at the tail. A read is issued only while the
  // ring has room for it and for the read already in flight, so a landing
  // word always finds a free slot.
  //
  // Only the head pointer and the count depend on m_out_wready. No data
  // register is enabled by it: a ready input that arrives late in the cycle
  // then reaches three small registers instead of 256 bits (the setup path
  // that sign-off of run 6 found at -30.9 ps).
  logic       w_fire;
  logic       w_push;
  logic [2:0] w_head_next;
  logic [2:0] w_tail_next;

  assign w_fire      = m_out_wvalid && m_out_wready;
  assign w_push      = read_inflight_q;
  assign w_head_next = {w_head_q[1:0], w_head_q[2]};
  assign w_tail_next = {w_tail_q[1:0], w_tail_q[2]};

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      read_inflight_q <= 1'b0;
      w_head_q        <= 3'b001;
      w_tail_q        <= 3'b001;
      w_count_q       <= '0;
    end else begin
      read_inflight_q <= read_issue;
      if (w_fire) begin
        w_head_q <= w_head_next;
      end
      if (w_push) begin
        w_tail_q <= w_tail_next;
      end
      w_count_q <= w_count_q + 2'(w_push) - 2'(w_fire);
    end
  end

  always_ff @(posedge writer_clk) begin
    if (read_issue) begin
      read_last_q <= w_read_last;
    end
    for (int entry = 0; entry < 3; entry++) begin
      if (w_push && w_tail_q[entry]) begin
        w_ring_data_q[entry] <= staging_read_data;
        w_ring_last_q[entry] <= read_last_q;
      end
    end
  end

  always_comb begin
    m_out_wdata = '0;
    m_out_wlast = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      m_out_wdata = m_out_wdata | ({256{w_head_q[entry]}} & w_ring_data_q[entry]);
      m_out_wlast = m_out_wlast | (w_head_q[entry] & w_ring_last_q[entry]);
    end
  end

  assign m_out_wstrb  = '1;
  assign m_out_wvalid = (w_count_q != 2'd0) && port_en;

  // ==========================================================================
  // B channel
  // ==========================================================================

  logic      b_accept;
  logic      b_pop;
  response_t response_head;
  logic      response_valid;
  logic      response_pop;
  logic      response_append;
  response_t append_response;
  logic [5:0] response_count;
  logic      b_head_valid_next;
  logic      b_spare_valid_next;

  assign m_out_bready = bready_q && port_en;
  assign b_accept     = m_out_bvalid && m_out_bready;

  assign response_count   = response_tail_q - response_head_q;
  assign response_room    = response_count < 6'(RESPONSE_SLOTS);
  assign response_valid   = response_count != 6'd0;
  assign response_head    = response_queue_q[response_head_q[4:0]];
  assign response_slot    = response_head.slot;
  assign response_release = response_valid && (response_head.kind == RESPONSE_RELEASE);
  assign b_pop            = response_valid && (response_head.kind != RESPONSE_RELEASE) && b_head_valid_q;
  assign response_pop     = response_release || b_pop;

  assign response_append = ingest_append || release_append_q || generator_append;

  always_comb begin
    append_response.slot = slot;
    append_response.kind  = RESPONSE_PAYLOAD;
    if (release_append_q) begin
      append_response.slot = release_slot_q;
      append_response.kind = RESPONSE_RELEASE;
    end else if (!ingest_append) begin
      append_response.slot = generator_slot_q;
      append_response.kind = RESPONSE_HEADER;
      if (generator_row_end) begin
        append_response.kind = RESPONSE_ROW_END;
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      response_tail_q <= '0;
      response_head_q <= '0;
    end else begin
      if (response_append) begin
        response_tail_q <= response_tail_q + 6'd1;
      end
      if (response_pop) begin
        response_head_q <= response_head_q + 6'd1;
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (response_append) begin
      response_queue_q[response_tail_q[4:0]] <= append_response;
    end
  end

  logic [1:0] b_head_resp_next;
  logic [1:0] b_spare_resp_next;

  always_comb begin
    b_head_valid_next  = b_head_valid_q;
    b_spare_valid_next = b_spare_valid_q;
    b_head_resp_next   = b_head_resp_q;
    b_spare_resp_next  = b_spare_resp_q;
    if (b_pop) begin
      b_head_valid_next  = b_spare_valid_q;
      b_head_resp_next   = b_spare_resp_q;
      b_spare_valid_next = 1'b0;
    end
    if (b_accept) begin
      if (b_head_valid_next) begin
        b_spare_valid_next = 1'b1;
        b_spare_resp_next  = m_out_bresp;
      end else begin
        b_head_valid_next = 1'b1;
        b_head_resp_next  = m_out_bresp;
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      bready_q        <= 1'b0;
      b_head_valid_q  <= 1'b0;
      b_spare_valid_q <= 1'b0;
    end else begin
      bready_q        <= !b_spare_valid_next;
      b_head_valid_q  <= b_head_valid_next;
      b_spare_valid_q <= b_spare_valid_next;
    end
  end

  always_ff @(posedge writer_clk) begin
    b_head_resp_q  <= b_head_resp_next;
    b_spare_resp_q <= b_spare_resp_next;
  end

  // ==========================================================================
  // Frame contexts
  // ==========================================================================

  logic oldest;
  logic finish;

  // Frames finish in the order they opened
  assign oldest = open_q[older_q] ? older_q : !older_q;
  assign finish = open_q[oldest] && ended_q[oldest] && (work_q[oldest] == 7'd0);

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      open_q   <= '0;
      ended_q  <= '0;
      failed_q <= '0;
      older_q  <= 1'b0;
      work_q   <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (finish && (oldest == 1'(index))) begin
          open_q[index]   <= 1'b0;
          ended_q[index]  <= 1'b0;
          failed_q[index] <= 1'b0;
        end else if (transfer && (slot == 1'(index))) begin
          if (new_frame) begin
            open_q[index] <= 1'b1;
          end
          if (frame_end || abort_record) begin
            ended_q[index] <= 1'b1;
          end
          if (abort_record) begin
            failed_q[index] <= 1'b1;
          end
        end

        work_q[index] <= work_q[index]
                         + 7'(ingest_append && (slot == 1'(index)))
                         + 7'(strip_end && (slot == 1'(index)))
                         + 7'(generator_append && (generator_slot_q == 1'(index)))
                         - 7'(generator_row_end && (generator_slot_q == 1'(index)))
                         - 7'(b_pop && (response_slot == 1'(index)));
      end

      if (finish) begin
        older_q <= !oldest;
      end else if (new_frame && !open_q[!slot]) begin
        older_q <= slot;
      end
    end
  end

  // ==========================================================================
  // Ready, status and latency
  // ==========================================================================

  logic [2:0] aw_pending_next;
  logic [4:0] w_pending_next;
  logic [5:0] response_count_next;

  assign aw_pending_next     = aw_pending + 3'(burst_append) - 3'(aw_take);
  assign w_pending_next      = w_pending + 5'(burst_append) - 5'(read_issue && w_read_last);
  assign response_count_next = response_count + 6'(response_append) - 6'(response_pop);

  // A completed header word takes the next cycle of the port. A strip end
  // can add a burst and a release, so two response slots are kept free.
  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      pk_ready_q <= 1'b0;
    end else begin
      pk_ready_q <= !word_complete &&
                    (payload_count_next < 8'(PAYLOAD_WORDS)) &&
                    (header_count_next < 7'(HEADER_WORDS)) &&
                    (aw_pending_next < 3'(ADDRESS_SLOTS)) &&
                    (w_pending_next < 5'(BEAT_SLOTS)) &&
                    (response_count_next <= 6'(RESPONSE_SLOTS - 2));
    end
  end

  assign pk_ready = pk_ready_q;

  always_ff @(posedge writer_clk) begin
    if (!rst_n) begin
      strip_done_q  <= 1'b0;
      frame_done_q  <= 1'b0;
      write_error_q <= 1'b0;
      lat_valid_q   <= 1'b0;
    end else begin
      strip_done_q  <= b_pop && (response_head.kind == RESPONSE_ROW_END);
      frame_done_q  <= finish;
      write_error_q <= b_pop && (b_head_resp_q != 2'b00);
      lat_valid_q   <= tile_end && !pk_ctx.stalled;
    end
  end

  // The last word of a tile is written in its transfer cycle, and a skipped
  // tile's header enters the header row then too
  always_ff @(posedge writer_clk) begin
    if (b_pop) begin
      strip_done_slot_q <= response_slot;
    end
    if (finish) begin
      frame_done_slot_q  <= oldest;
      frame_done_error_q <= failed_q[oldest];
    end
    if (tile_end) begin
      lat_cycles_q <= stamp_now - pk_ctx.stamp;
    end
  end

  always_ff @(posedge writer_clk) begin
    if (rst_n && lat_valid_q) begin
      assert (lat_cycles_q <= 8'd16);
    end
  end

  assign strip_done       = strip_done_q;
  assign strip_done_slot  = strip_done_slot_q;
  assign frame_done       = frame_done_q;
  assign frame_done_slot  = frame_done_slot_q;
  assign frame_done_error = frame_done_error_q;
  assign write_error      = write_error_q;
  assign lat_valid        = lat_valid_q;
  assign lat_cycles       = lat_cycles_q;
  assign writer_idle      = !(|open_q);

endmodule
