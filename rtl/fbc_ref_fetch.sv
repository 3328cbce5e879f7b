// ============================================================================
// fbc_ref_fetch.sv  Reference read master and reference window
// ============================================================================

module fbc_ref_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,
  input  logic         scan_en,

  // AR channel
  output logic [3:0]   m_ref_arid,
  output logic [31:0]  m_ref_araddr,
  output logic [7:0]   m_ref_arlen,
  output logic [2:0]   m_ref_arsize,
  output logic [1:0]   m_ref_arburst,
  output logic         m_ref_arlock,
  output logic [3:0]   m_ref_arcache,
  output logic [2:0]   m_ref_arprot,
  output logic [3:0]   m_ref_arqos,
  output logic         m_ref_arvalid,
  input  logic         m_ref_arready,

  // R channel
  input  logic [3:0]   m_ref_rid,
  input  logic [255:0] m_ref_rdata,
  input  logic [1:0]   m_ref_rresp,
  input  logic         m_ref_rlast,
  input  logic         m_ref_rvalid,
  output logic         m_ref_rready,

  // Reference job from the register file
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_id,
  input  logic [3:0]   job_camera,
  input  logic [3:0]   job_tag,
  input  logic [31:0]  job_hdr_base,
  input  logic [31:0]  job_pay_base,
  input  logic [8:0]   job_width_tiles,
  input  logic [9:0]   job_strips,
  input  logic         job_abort,
  input  logic [1:0]   job_abort_id,
  output logic [3:0]   cam_select,
  input  logic         cam_valid,
  input  logic [3:0]   cam_tag,
  input  logic [9:0]   cam_count,
  output logic         fetch_idle,
  output logic         read_error,

  // Job queue head, to the decoder
  output logic         head_valid,
  output logic [1:0]   head_id,
  output logic [8:0]   head_width_tiles,
  output logic [9:0]   head_strips,
  output logic         head_closed,
  output logic         head_aborted,
  output logic [5:0]   head_header_end,
  output logic [8:0]   head_payload_end,
  input  logic         head_pop,
  output logic         kill_valid,
  output logic [1:0]   kill_id,

  // Window rings and read port, to the decoder
  output logic [5:0]   header_written,
  output logic [8:0]   payload_issued,
  output logic [8:0]   payload_written,
  output logic         payload_beat,
  output logic [255:0] beat_data,
  input  logic [5:0]   header_consumed,
  input  logic [8:0]   payload_consumed,
  input  logic         window_read,
  input  logic [7:0]   window_address,
  output logic [255:0] window_data
);

  // Window words 0 to 31 hold the header ring and 32 to 255 the payload ring.
  localparam logic [7:0] PAYLOAD_FIRST = 8'd32;
  localparam logic [7:0] PAYLOAD_LAST  = 8'd255;
  localparam logic [8:0] PAYLOAD_WORDS = 9'd224;
  localparam logic [5:0] HEADER_WORDS  = 6'd32;

  // A burst limited by window space waits until it can carry this many
  // beats. Small steps spread the refill of a draining ring, so that a long
  // header burst does not land on the window port late in line 3, while
  // single-beat bursts are still avoided.
  localparam logic [4:0] PAYLOAD_STEP = 5'd4;
  localparam logic [4:0] HEADER_STEP  = 5'd8;

  localparam int         BURST_SLOTS = 4;

  typedef struct packed {
    logic [1:0] id;
    logic [8:0] width_tiles;
    logic [9:0] strips;
    logic       closed;
    logic       aborted;
    logic [5:0] header_end;
    logic [8:0] payload_end;
  } job_entry_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;
  logic busy;

  fbc_clock_gate u_fetch_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  // Issuing job
  logic        issue_active_q;
  logic        issue_aborted_q;
  logic [3:0]  camera_q;
  logic [3:0]  tag_q;
  logic [9:0]  strips_q;
  logic [8:0]  width_q;
  logic [5:0]  row_words_q;
  logic [9:0]  header_strip_q;
  logic [5:0]  header_word_q;
  logic [26:0] header_address_q;
  logic [26:0] payload_address_q;
  logic [9:0]  payload_pending_q;
  logic [1:0]  cam_wait_q;

  // Ring counters, and free space as last seen from the decoder's counts
  logic [5:0]  header_space_q;
  logic [5:0]  header_seen_q;
  logic [8:0]  payload_space_q;
  logic [8:0]  payload_seen_q;
  logic [5:0]  header_issued_q;
  logic [5:0]  header_written_q;
  logic [8:0]  payload_issued_q;
  logic [8:0]  payload_written_q;
  logic [7:0]  payload_write_address_q;

  // Header bursts in flight, by position in the payload beat stream
  logic [2:0]  burst_count_q;
  logic [8:0]  burst_position_q [BURST_SLOTS];
  logic [4:0]  burst_length_q [BURST_SLOTS];

  // Job queue, the first entry is the decoder's and the last the issuing job
  logic [1:0]  queue_count_q;
  job_entry_t  first_q;
  job_entry_t  second_q;

  logic [1:0]  tail_id;
  logic        abort_q;
  logic [1:0]  abort_id_q;
  logic        dead_valid_q;
  logic [1:0]  dead_id_q;

  logic        ar_valid_q;
  logic [26:0] ar_address_q;
  logic [3:0]  ar_length_q;
  logic        spare_valid_q;
  logic [26:0] spare_address_q;
  logic [3:0]  spare_length_q;
  logic [1:0]  spare_id_q;
  logic        spare_header_q;
  logic [4:0]  spare_beats_q;

  logic [1:0]   skid_count_q;
  logic         rready_q;
  logic [255:0] skid_data_q [2];

  logic        read_error_q;
  logic        fetch_idle_q;

  logic        accept;
  logic        drop;
  logic        push;

  // ==========================================================================
  // Burst selection
  // ==========================================================================

  logic       ar_fire;
  logic       ar_load;
  logic [5:0] header_to_row_end;
  logic [7:0] header_to_boundary;
  logic [4:0] header_reach;
  logic [4:0] header_length;
  logic       cam_ready;
  logic       header_allowed;
  logic       header_candidate_q;
  logic [4:0] header_length_q;
  logic [7:0] payload_to_boundary;
  logic [4:0] payload_reach;
  logic [4:0] payload_length;
  logic       payload_allowed;
  logic       payload_candidate_q;
  logic [4:0] payload_length_q;
  logic       fresh_q;
  logic       header_go;
  logic       issue_header;
  logic       issue_payload;

  // Bursts are chosen in one cycle and issued from flops in the next, at most
  // one every two cycles, which still outruns the R channel. A candidate goes
  // stale only through an issue or a new job, since space and known payload
  // only grow meanwhile. The camera entry is checked again when it issues.

  assign ar_fire = ar_valid_q & port_en & m_ref_arready;
  assign ar_load = !ar_valid_q || ar_fire;

  // Header bursts stay within one row, so one count check covers the burst
  assign header_to_row_end  = row_words_q - header_word_q;
  assign header_to_boundary = 8'd128 - {1'b0, header_address_q[6:0]};

  always_comb begin
    header_reach = 5'd16;
    if (header_to_row_end < 6'd16) begin
      header_reach = header_to_row_end[4:0];
    end
    if (header_to_boundary < {3'b000, header_reach}) begin
      header_reach = header_to_boundary[4:0];
    end
    header_length = header_reach;
    if (header_space_q < {1'b0, header_reach}) begin
      header_length = header_space_q[4:0];
    end
  end

  assign cam_ready = (cam_wait_q == 2'd0) && cam_valid && (cam_tag == tag_q) && (cam_count > header_strip_q);

  assign header_allowed = issue_active_q && !issue_aborted_q && (header_strip_q != strips_q) && cam_ready &&
                          (header_length != 5'd0) && (burst_count_q != 3'(BURST_SLOTS)) &&
                          ((header_length == header_reach) || (header_length >= HEADER_STEP));

  // A key frame's payload is one linear stream of tiles of one or two words.
  // Issuing the header row of strip s makes T more words known, since the
  // first (s+1)T words all belong to strips 0 to s, and each header read adds
  // the second words of its two-word tiles. Payload reads thus start with the
  // header reads instead of one round trip after them.
  assign payload_to_boundary = 8'd128 - {1'b0, payload_address_q[6:0]};

  always_comb begin
    payload_reach = 5'd16;
    if (payload_pending_q < 10'd16) begin
      payload_reach = payload_pending_q[4:0];
    end
    if (payload_to_boundary < {3'b000, payload_reach}) begin
      payload_reach = payload_to_boundary[4:0];
    end
    payload_length = payload_reach;
    if (payload_space_q < {4'b0000, payload_reach}) begin
      payload_length = payload_space_q[4:0];
    end
  end

  assign payload_allowed = issue_active_q && !issue_aborted_q && (payload_length != 5'd0) &&
                           ((payload_length == payload_reach) || (payload_length >= PAYLOAD_STEP));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fresh_q             <= 1'b0;
      header_candidate_q  <= 1'b0;
      payload_candidate_q <= 1'b0;
    end else begin
      fresh_q             <= !issue_header && !issue_payload && !push;
      header_candidate_q  <= header_allowed;
      payload_candidate_q <= payload_allowed;
    end
  end

  always_ff @(posedge gated_clk) begin
    header_length_q  <= header_length;
    payload_length_q <= payload_length;
  end

  assign header_go     = header_candidate_q && cam_valid && (cam_tag == tag_q);

  // An abort stops the issue from the cycle the register file signals it,
  // and drops a burst of the job still waiting in the AR queue's spare entry
  logic abort_now;
  logic abort_tail;
  logic spare_drop;
  logic [5:0] header_give_back;
  logic [8:0] payload_give_back;

  assign abort_now  = (job_abort && (job_abort_id == tail_id)) || (abort_q && (abort_id_q == tail_id));
  assign abort_tail = issue_active_q && abort_now;
  assign spare_drop = spare_valid_q && ((job_abort && (job_abort_id == spare_id_q)) ||
                                        (abort_q && (abort_id_q == spare_id_q)));

  assign header_give_back  = (spare_drop && spare_header_q) ? {1'b0, spare_beats_q} : 6'd0;
  assign payload_give_back = (spare_drop && !spare_header_q) ? {4'd0, spare_beats_q} : 9'd0;

  // A burst is issued into the AR queue's spare entry, so the issue, the
  // address steps and the window reservations never wait on arready
  assign issue_header  = !spare_valid_q && fresh_q && issue_active_q && !issue_aborted_q && !abort_tail &&
                         header_go;
  assign issue_payload = !spare_valid_q && fresh_q && issue_active_q && !issue_aborted_q && !abort_tail &&
                         !header_go && payload_candidate_q;

  // ==========================================================================
  // AR channel
  // ==========================================================================

  // Two-entry AR queue: the output register and a spare behind it. arready
  // only moves the spare into the output register, a plain select.
  logic        issue;
  logic [26:0] issue_address;
  logic [3:0]  issue_length;

  assign issue         = issue_header || issue_payload;
  assign issue_address = issue_header ? header_address_q : payload_address_q;
  assign issue_length  = issue_header ? 4'(header_length_q - 5'd1) : 4'(payload_length_q - 5'd1);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ar_valid_q    <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (spare_drop) begin
      spare_valid_q <= 1'b0;
      if (ar_load) begin
        ar_valid_q <= 1'b0;
      end
    end else if (ar_load) begin
      ar_valid_q    <= spare_valid_q || issue;
      spare_valid_q <= spare_valid_q && issue;
    end else if (issue) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ar_load) begin
      if (spare_valid_q) begin
        ar_address_q <= spare_address_q;
        ar_length_q  <= spare_length_q;
      end else begin
        ar_address_q <= issue_address;
        ar_length_q  <= issue_length;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      spare_address_q <= issue_address;
      spare_length_q  <= issue_length;
      spare_id_q      <= tail_id;
      spare_header_q  <= issue_header;
      spare_beats_q   <= issue_header ? header_length_q : payload_length_q;
    end
  end

  assign m_ref_arid    = 4'd0;
  assign m_ref_araddr  = {ar_address_q, 5'd0};
  assign m_ref_arlen   = {4'd0, ar_length_q};
  assign m_ref_arsize  = 3'b101;
  assign m_ref_arburst = 2'b01;
  assign m_ref_arlock  = 1'b0;
  assign m_ref_arcache = 4'b0011;
  assign m_ref_arprot  = 3'b000;
  assign m_ref_arqos   = 4'd0;
  assign m_ref_arvalid = ar_valid_q & port_en;

  // ==========================================================================
  // R skid buffer
  // ==========================================================================

  logic       r_fire;
  logic       write_now;
  logic [1:0] skid_count_next;
  logic [1:0] skid_slot;

  assign m_ref_rready = rready_q & port_en;
  assign r_fire       = m_ref_rvalid & rready_q & port_en;

  // The decoder owns the window port whenever it reads, and R waits
  assign write_now       = (skid_count_q != 2'd0) && !window_read;
  assign skid_slot       = skid_count_q - {1'b0, write_now};
  assign skid_count_next = r_fire ? skid_slot + 2'd1 : skid_slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      rready_q     <= 1'b1;
      read_error_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      rready_q     <= skid_count_next != 2'd2;
      read_error_q <= r_fire && (m_ref_rresp != 2'b00);
    end
  end

  // The entry at skid_slot takes rdata in every cycle, whether or not a beat
  // arrives, and only the count moves on rvalid. Keep rvalid out of these
  // enables, because it arrives 410 ps into the cycle; as the enable of the
  // 512 data flops it missed setup at global route.
  always_ff @(posedge gated_clk) begin
    if (write_now && (skid_count_q == 2'd2)) begin
      skid_data_q[0] <= skid_data_q[1];
    end else if (skid_slot == 2'd0) begin
      skid_data_q[0] <= m_ref_rdata;
    end
    if (skid_slot == 2'd1) begin
      skid_data_q[1] <= m_ref_rdata;
    end
  end

  assign read_error = read_error_q;

  // ==========================================================================
  // Window writes
  // ==========================================================================

  logic       header_beat;
  logic       header_write;
  logic       payload_write;
  logic [7:0] write_address;
  logic [3:0] header_second_words;
  logic       second_add_q;
  logic [3:0] second_words_q;

  // A beat is a header beat once every payload beat issued ahead of its burst has arrived
  assign header_beat   = (burst_count_q != 3'd0) && (burst_position_q[0] == payload_written_q);
  assign header_write  = write_now && header_beat;
  assign payload_write = write_now && !header_beat;
  assign write_address = header_beat ? {3'b000, header_written_q[4:0]} : payload_write_address_q;

  // Tiles of more than 256 bits take a second word; unused slots are zero
  always_comb begin
    header_second_words = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (skid_data_q[0][32 * slot + 2 +: 10] > 10'd256) begin
        header_second_words = header_second_words + 4'd1;
      end
    end
  end

  // The count joins the known payload one cycle after the beat is written
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      second_add_q <= 1'b0;
    end else begin
      second_add_q <= header_write && !issue_aborted_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_write) begin
      second_words_q <= header_second_words;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic       ram_enable;
  logic [7:0] ram_address;

  assign ram_enable  = window_read || write_now;
  assign ram_address = window_read ? window_address : write_address;

  fbc_sram_256x64 u_window_ram0 (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (skid_data_q[0][63:0]),
    .read_data  (window_data[63:0])
  );

  fbc_sram_256x64 u_window_ram1 (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (skid_data_q[0][127:64]),
    .read_data  (window_data[127:64])
  );

  fbc_sram_256x64 u_window_ram2 (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (skid_data_q[0][191:128]),
    .read_data  (window_data[191:128])
  );

  fbc_sram_256x64 u_window_ram3 (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (skid_data_q[0][255:192]),
    .read_data  (window_data[255:192])
  );

  // ==========================================================================
  // Ring counters and header bursts in flight
  // ==========================================================================

  logic [2:0] burst_count_next;
  logic [8:0] burst_position_next [BURST_SLOTS];
  logic [4:0] burst_length_next [BURST_SLOTS];

  always_comb begin
    burst_count_next = burst_count_q;
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      burst_position_next[slot] = burst_position_q[slot];
      burst_length_next[slot]   = burst_length_q[slot];
    end

    if (header_write) begin
      if (burst_length_q[0] == 5'd1) begin
        for (int slot = 0; slot < BURST_SLOTS - 1; slot++) begin
          burst_position_next[slot] = burst_position_q[slot + 1];
          burst_length_next[slot]   = burst_length_q[slot + 1];
        end
        burst_count_next = burst_count_q - 3'd1;
      end else begin
        burst_length_next[0] = burst_length_q[0] - 5'd1;
      end
    end

    if (spare_drop && spare_header_q) begin
      burst_count_next = burst_count_next - 3'd1;
    end

    if (issue_header) begin
      burst_position_next[burst_count_next[1:0]] = payload_issued_q;
      burst_length_next[burst_count_next[1:0]]   = header_length_q;
      burst_count_next = burst_count_next + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      burst_count_q <= 3'd0;
    end else begin
      burst_count_q <= burst_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      burst_position_q[slot] <= burst_position_next[slot];
      burst_length_q[slot]   <= burst_length_next[slot];
    end
  end

  // Space freed by the decoder counts one cycle late, which is safe
  logic [5:0] header_space_free;
  logic [8:0] payload_space_free;

  assign header_space_free  = header_space_q + (header_consumed - header_seen_q);
  assign payload_space_free = payload_space_q + (payload_consumed - payload_seen_q);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      header_space_q  <= HEADER_WORDS;
      header_seen_q   <= 6'd0;
      payload_space_q <= PAYLOAD_WORDS;
      payload_seen_q  <= 9'd0;
    end else begin
      header_seen_q  <= header_consumed;
      payload_seen_q <= payload_consumed;
      if (issue_header) begin
        header_space_q <= header_space_free - {1'b0, header_length_q};
      end else begin
        header_space_q <= header_space_free + header_give_back;
      end
      if (issue_payload) begin
        payload_space_q <= payload_space_free - {4'd0, payload_length_q};
      end else begin
        payload_space_q <= payload_space_free + payload_give_back;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      header_issued_q         <= 6'd0;
      header_written_q        <= 6'd0;
      payload_issued_q        <= 9'd0;
      payload_written_q       <= 9'd0;
      payload_write_address_q <= PAYLOAD_FIRST;
    end else begin
      if (issue_header) begin
        header_issued_q <= header_issued_q + {1'b0, header_length_q};
      end else begin
        header_issued_q <= header_issued_q - header_give_back;
      end
      if (issue_payload) begin
        payload_issued_q <= payload_issued_q + {4'd0, payload_length_q};
      end else begin
        payload_issued_q <= payload_issued_q - payload_give_back;
      end
      if (header_write) begin
        header_written_q <= header_written_q + 6'd1;
      end
      if (payload_write) begin
        payload_written_q       <= payload_written_q + 9'd1;
        payload_write_address_q <= (payload_write_address_q == PAYLOAD_LAST) ? PAYLOAD_FIRST : payload_write_address_q + 8'd1;
      end
    end
  end

  assign header_written  = header_written_q;
  assign payload_issued  = payload_issued_q;
  assign payload_written = payload_written_q;

  // The skid head is payload word payload_written; the decoder takes it as
  // it is written when it waits for exactly that word
  assign payload_beat = (skid_count_q != 2'd0) && !header_beat;
  assign beat_data    = skid_data_q[0];

  // ==========================================================================
  // Job queue
  // ==========================================================================

  logic       close_now;
  logic       abort_match;
  logic [1:0] queue_count_next;
  job_entry_t first_next;
  job_entry_t second_next;
  job_entry_t new_entry;

  assign job_ready = !issue_active_q && (queue_count_q != 2'd2);
  assign accept    = job_valid && job_ready;

  // An offer aborted before it was taken is taken and dropped
  assign drop = (dead_valid_q && (dead_id_q == job_id)) || (abort_q && (abort_id_q == job_id));
  assign push = accept && !drop;

  assign abort_match = abort_q && (((queue_count_q != 2'd0) && (first_q.id == abort_id_q)) ||
                                   ((queue_count_q == 2'd2) && (second_q.id == abort_id_q)));
  assign tail_id     = (queue_count_q == 2'd2) ? second_q.id : first_q.id;

  // Header beats still in flight belong to this job, so it closes only after them
  assign close_now = issue_active_q && (header_issued_q == header_written_q) && !second_add_q &&
                     (issue_aborted_q || ((header_strip_q == strips_q) && (payload_pending_q == 10'd0)));

  always_comb begin
    new_entry             = '0;
    new_entry.id          = job_id;
    new_entry.width_tiles = job_width_tiles;
    new_entry.strips      = job_strips;
  end

  always_comb begin
    queue_count_next = queue_count_q;
    first_next       = first_q;
    second_next      = second_q;

    if (abort_q && (first_q.id == abort_id_q)) begin
      first_next.aborted = 1'b1;
    end
    if (abort_q && (second_q.id == abort_id_q)) begin
      second_next.aborted = 1'b1;
    end

    // A dropped payload burst of a job that has already closed leaves its end
    if (spare_drop && first_q.closed && (first_q.id == spare_id_q)) begin
      first_next.payload_end = first_q.payload_end - payload_give_back;
    end
    if (spare_drop && second_q.closed && (second_q.id == spare_id_q)) begin
      second_next.payload_end = second_q.payload_end - payload_give_back;
    end

    if (close_now && (queue_count_q == 2'd1)) begin
      first_next.closed      = 1'b1;
      first_next.header_end  = header_issued_q;
      first_next.payload_end = payload_issued_q - payload_give_back;
    end
    if (close_now && (queue_count_q == 2'd2)) begin
      second_next.closed      = 1'b1;
      second_next.header_end  = header_issued_q;
      second_next.payload_end = payload_issued_q - payload_give_back;
    end

    if (head_pop) begin
      first_next       = second_next;
      queue_count_next = queue_count_next - 2'd1;
    end

    if (push && (queue_count_next == 2'd0)) begin
      first_next = new_entry;
    end
    if (push && (queue_count_next == 2'd1)) begin
      second_next = new_entry;
    end
    if (push) begin
      queue_count_next = queue_count_next + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      first_q       <= '0;
      second_q      <= '0;
    end else begin
      queue_count_q <= queue_count_next;
      first_q       <= first_next;
      second_q      <= second_next;
    end
  end

  assign head_valid       = queue_count_q != 2'd0;
  assign head_id          = first_q.id;
  assign head_width_tiles = first_q.width_tiles;
  assign head_strips      = first_q.strips;
  assign head_closed      = first_q.closed;
  assign head_aborted     = first_q.aborted;
  assign head_header_end  = first_q.header_end;
  assign head_payload_end = first_q.payload_end;

  // ==========================================================================
  // Abort
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      abort_q      <= 1'b0;
      abort_id_q   <= 2'd0;
      dead_valid_q <= 1'b0;
      dead_id_q    <= 2'd0;
    end else begin
      abort_q    <= job_abort;
      abort_id_q <= job_abort_id;
      if (abort_q && !abort_match && !(accept && (abort_id_q == job_id))) begin
        dead_valid_q <= 1'b1;
        dead_id_q    <= abort_id_q;
      end else if (accept) begin
        dead_valid_q <= 1'b0;
      end
    end
  end

  assign kill_valid = abort_q;
  assign kill_id    = abort_id_q;

  // ==========================================================================
  // Issuing job
  // ==========================================================================

  logic [5:0]  header_word_next;
  logic [9:0]  pending_common;
  logic [9:0]  pending_after_header;
  logic [9:0]  pending_after_payload;
  logic [7:0]  header_low_sum;
  logic [7:0]  payload_low_sum;
  logic [26:0] header_address_next;
  logic [26:0] payload_address_next;
  logic [19:0] header_page_next_q;
  logic [19:0] payload_page_next_q;

  assign header_word_next = header_word_q + {1'b0, header_length_q};

  // arready has 410 ps of its cycle gone, so every update is computed ahead
  // and the issue only selects it
  assign pending_common        = payload_pending_q + (second_add_q ? {6'd0, second_words_q} : 10'd0);
  assign pending_after_header  = pending_common + ((header_word_q == 6'd0) ? {1'b0, width_q} : 10'd0);
  assign pending_after_payload = pending_common - {5'd0, payload_length_q};

  // A burst never crosses 4 KB, so the address above it only steps by one.
  // That step is registered a cycle ahead: a burst issues only when fresh_q
  // shows the address did not move in between. Synthesis would otherwise fold
  // arready into the 20-bit carry chain, 410 ps into the cycle.
  assign header_low_sum       = {1'b0, header_address_q[6:0]} + {3'd0, header_length_q};
  assign payload_low_sum      = {1'b0, payload_address_q[6:0]} + {3'd0, payload_length_q};
  assign header_address_next  = {header_low_sum[7] ? header_page_next_q : header_address_q[26:7],
                                 header_low_sum[6:0]};
  assign payload_address_next = {payload_low_sum[7] ? payload_page_next_q : payload_address_q[26:7],
                                 payload_low_sum[6:0]};

  always_ff @(posedge gated_clk) begin
    header_page_next_q  <= header_address_q[26:7] + 20'd1;
    payload_page_next_q <= payload_address_q[26:7] + 20'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_active_q    <= 1'b0;
      issue_aborted_q   <= 1'b0;
      camera_q          <= 4'd0;
      tag_q             <= 4'd0;
      strips_q          <= 10'd0;
      width_q           <= 9'd0;
      row_words_q       <= 6'd0;
      header_strip_q    <= 10'd0;
      header_word_q     <= 6'd0;
      payload_pending_q <= 10'd0;
      cam_wait_q        <= 2'd0;
    end else if (push) begin
      issue_active_q    <= 1'b1;
      issue_aborted_q   <= 1'b0;
      camera_q          <= job_camera;
      tag_q             <= job_tag;
      strips_q          <= job_strips;
      width_q           <= job_width_tiles;
      row_words_q       <= 6'((job_width_tiles + 9'd7) >> 3);
      header_strip_q    <= 10'd0;
      header_word_q     <= 6'd0;
      payload_pending_q <= 10'd0;
      cam_wait_q        <= 2'd2;
    end else begin
      if (close_now) begin
        issue_active_q <= 1'b0;
      end
      if (abort_q && issue_active_q && (tail_id == abort_id_q)) begin
        issue_aborted_q <= 1'b1;
      end
      if (cam_wait_q != 2'd0) begin
        cam_wait_q <= cam_wait_q - 2'd1;
      end
      if (issue_header) begin
        if (header_word_next == row_words_q) begin
          header_word_q  <= 6'd0;
          header_strip_q <= header_strip_q + 10'd1;
        end else begin
          header_word_q <= header_word_next;
        end
      end
      if (issue_header) begin
        payload_pending_q <= pending_after_header;
      end else if (issue_payload) begin
        payload_pending_q <= pending_after_payload;
      end else begin
        payload_pending_q <= pending_common;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      header_address_q  <= job_hdr_base[31:5];
      payload_address_q <= job_pay_base[31:5];
    end else begin
      if (issue_header) begin
        header_address_q <= header_address_next;
      end
      if (issue_payload) begin
        payload_address_q <= payload_address_next;
      end
    end
  end

  assign cam_select = camera_q;

  // ==========================================================================
  // Idle and clock enable
  // ==========================================================================

  assign busy = (queue_count_q != 2'd0) || ar_valid_q || spare_valid_q || (burst_count_q != 3'd0) ||
                (payload_issued_q != payload_written_q) || (skid_count_q != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_idle_q <= 1'b1;
    end else begin
      fetch_idle_q <= !busy;
    end
  end

  assign fetch_idle = fetch_idle_q;

  assign clock_enable = !rst_n || busy || !fetch_idle_q || job_valid || job_abort || abort_q ||
                        read_error_q || window_read;

endmodule
