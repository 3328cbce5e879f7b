// ============================================================================
// refpath_tb.sv  Unit testbench of the reference fetcher and decoder
// ============================================================================

module refpath_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock, reset and the two units
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic port_en;

  always #0.5 clk = ~clk;

  logic [3:0]   m_ref_arid;
  logic [31:0]  m_ref_araddr;
  logic [7:0]   m_ref_arlen;
  logic [2:0]   m_ref_arsize;
  logic [1:0]   m_ref_arburst;
  logic         m_ref_arlock;
  logic [3:0]   m_ref_arcache;
  logic [2:0]   m_ref_arprot;
  logic [3:0]   m_ref_arqos;
  logic         m_ref_arvalid;
  logic         m_ref_arready;
  logic [255:0] m_ref_rdata;
  logic [1:0]   m_ref_rresp;
  logic         m_ref_rlast;
  logic         m_ref_rvalid;
  logic         m_ref_rready;

  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_id;
  logic [3:0]   job_camera;
  logic [3:0]   job_tag;
  logic [31:0]  job_hdr_base;
  logic [31:0]  job_pay_base;
  logic [8:0]   job_width_tiles;
  logic [9:0]   job_strips;
  logic         job_abort;
  logic [1:0]   job_abort_id;
  logic [3:0]   cam_select;
  logic         cam_valid;
  logic [3:0]   cam_tag;
  logic [9:0]   cam_count;
  logic         fetch_idle;
  logic         read_error;

  logic         ref_valid;
  logic         ref_ready;
  logic [511:0] ref_tile;
  logic [1:0]   ref_id;

  logic         head_valid;
  logic [1:0]   head_id;
  logic [8:0]   head_width_tiles;
  logic [9:0]   head_strips;
  logic         head_closed;
  logic         head_aborted;
  logic [5:0]   head_header_end;
  logic [8:0]   head_payload_end;
  logic         head_pop;
  logic         kill_valid;
  logic [1:0]   kill_id;
  logic [5:0]   header_written;
  logic [8:0]   payload_issued;
  logic [8:0]   payload_written;
  logic         payload_beat;
  logic [255:0] beat_data;
  logic [5:0]   header_consumed;
  logic [8:0]   payload_consumed;
  logic         window_read;
  logic [7:0]   window_address;
  logic [255:0] window_data;

  fbc_ref_fetch u_ref_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_en          (port_en),
    .scan_en          (1'b0),
    .m_ref_arid       (m_ref_arid),
    .m_ref_araddr     (m_ref_araddr),
    .m_ref_arlen      (m_ref_arlen),
    .m_ref_arsize     (m_ref_arsize),
    .m_ref_arburst    (m_ref_arburst),
    .m_ref_arlock     (m_ref_arlock),
    .m_ref_arcache    (m_ref_arcache),
    .m_ref_arprot     (m_ref_arprot),
    .m_ref_arqos      (m_ref_arqos),
    .m_ref_arvalid    (m_ref_arvalid),
    .m_ref_arready    (m_ref_arready),
    .m_ref_rid        (4'd0),
    .m_ref_rdata      (m_ref_rdata),
    .m_ref_rresp      (m_ref_rresp),
    .m_ref_rlast      (m_ref_rlast),
    .m_ref_rvalid     (m_ref_rvalid),
    .m_ref_rready     (m_ref_rready),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_id           (job_id),
    .job_camera       (job_camera),
    .job_tag          (job_tag),
    .job_hdr_base     (job_hdr_base),
    .job_pay_base     (job_pay_base),
    .job_width_tiles  (job_width_tiles),
    .job_strips       (job_strips),
    .job_abort        (job_abort),
    .job_abort_id     (job_abort_id),
    .cam_select       (cam_select),
    .cam_valid        (cam_valid),
    .cam_tag          (cam_tag),
    .cam_count        (cam_count),
    .fetch_idle       (fetch_idle),
    .read_error       (read_error),
    .head_valid       (head_valid),
    .head_id          (head_id),
    .head_width_tiles (head_width_tiles),
    .head_strips      (head_strips),
    .head_closed      (head_closed),
    .head_aborted     (head_aborted),
    .head_header_end  (head_header_end),
    .head_payload_end (head_payload_end),
    .head_pop         (head_pop),
    .kill_valid       (kill_valid),
    .kill_id          (kill_id),
    .header_written   (header_written),
    .payload_issued   (payload_issued),
    .payload_written  (payload_written),
    .payload_beat     (payload_beat),
    .beat_data        (beat_data),
    .header_consumed  (header_consumed),
    .payload_consumed (payload_consumed),
    .window_read      (window_read),
    .window_address   (window_address),
    .window_data      (window_data)
  );

  fbc_ref_decoder u_ref_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ref_valid        (ref_valid),
    .ref_ready        (ref_ready),
    .ref_tile         (ref_tile),
    .ref_id           (ref_id),
    .head_valid       (head_valid),
    .head_id          (head_id),
    .head_width_tiles (head_width_tiles),
    .head_strips      (head_strips),
    .head_closed      (head_closed),
    .head_aborted     (head_aborted),
    .head_header_end  (head_header_end),
    .head_payload_end (head_payload_end),
    .head_pop         (head_pop),
    .kill_valid       (kill_valid),
    .kill_id          (kill_id),
    .header_written   (header_written),
    .payload_issued   (payload_issued),
    .payload_written  (payload_written),
    .payload_beat     (payload_beat),
    .beat_data        (beat_data),
    .header_consumed  (header_consumed),
    .payload_consumed (payload_consumed),
    .window_read      (window_read),
    .window_address   (window_address),
    .window_data      (window_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {TILES_MIXED, TILES_RAW, TILES_INTRA} tile_mix_t;

  typedef struct {
    int          camera;
    int          tag;
    int unsigned header_base;
    int unsigned payload_base;
    int          width_tiles;
    int          strips;
    int          payload_words;
    int          count_start;
    int          count_period;
  } reference_t;

  int          errors = 0;
  longint      cycle = 0;
  reference_t  references[$];
  logic [511:0] reference_tiles[$][$];
  int           strip_first_word[$][$];
  logic [255:0] memory [int unsigned];

  // Slave and consumer settings, changed per test
  int latency       = 20;
  int latency_spread = 0;
  int arready_percent = 100;
  int rvalid_percent  = 100;
  int ready_percent   = 100;
  bit paced_consumer  = 1'b0;
  int error_beat      = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A hung unit is a failure, never a stall of the bench
  localparam longint CYCLE_LIMIT = 400000;

  always @(negedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL refpath: no end after %0d cycles, %0d errors before", CYCLE_LIMIT, errors);
      $finish;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Reference coder (written from the coding rules, independent of the RTL)
  // ==========================================================================

  function automatic int sample_byte(input int block, input int row, input int column);
    case (block)
      0:       return 16 * row + 2 * column;
      1:       return 16 * row + 8 + 2 * column;
      2:       return 16 * row + 4 * column + 1;
      default: return 16 * row + 4 * column + 3;
    endcase
  endfunction

  function automatic int pixel(input logic [511:0] tile, input int byte_index);
    return int'(tile[8 * byte_index +: 8]);
  endfunction

  function automatic int predictor(input logic [511:0] tile, input int block, input int row, input int column);
    if (block == 1) begin
      return pixel(tile, sample_byte(0, row, 3) + 2 * column);
    end
    if (column == 0) begin
      return 128;
    end
    return pixel(tile, sample_byte(block, row, column - 1));
  endfunction

  function automatic int bits_needed(input int value);
    int width;
    if (value == 0) begin
      return 0;
    end
    width = 1;
    while (value < -(1 <<< (width - 1)) || value > (1 <<< (width - 1)) - 1) begin
      width++;
    end
    return width;
  endfunction

  // Codes one tile; returns its code words and the header fields
  task automatic code_tile(input logic [511:0] tile, output logic [511:0] code, output int size, output int mode);
    int residuals[4][16];
    int widths[4];
    int position;
    size = 0;
    for (int block = 0; block < 4; block++) begin
      widths[block] = 0;
      for (int sample = 0; sample < 16; sample++) begin
        residuals[block][sample] = pixel(tile, sample_byte(block, sample / 4, sample % 4)) -
                                   predictor(tile, block, sample / 4, sample % 4);
        if (bits_needed(residuals[block][sample]) > widths[block]) begin
          widths[block] = bits_needed(residuals[block][sample]);
        end
      end
      size += 4 + 16 * widths[block];
    end
    code = '0;
    if (size > 512) begin
      code = tile;
      size = 512;
      mode = 3;
      return;
    end
    mode = 2;
    position = 0;
    for (int block = 0; block < 4; block++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        code[position] = widths[block][bit_index];
        position++;
      end
      for (int sample = 0; sample < 16; sample++) begin
        for (int bit_index = 0; bit_index < widths[block]; bit_index++) begin
          code[position] = residuals[block][sample][bit_index];
          position++;
        end
      end
    end
  endtask

  // Random tile: each subblock drawn at a random residual width, raw tiles from noise
  function automatic logic [511:0] random_tile(input tile_mix_t mix);
    logic [511:0] tile;
    int target;
    int value;
    int previous;
    int step;
    bit noisy;
    tile  = '0;
    noisy = (mix == TILES_RAW) || ((mix == TILES_MIXED) && ($urandom_range(0, 3) == 0));
    for (int block = 0; block < 4; block++) begin
      target = noisy ? 9 : $urandom_range(0, (mix == TILES_INTRA) ? 7 : 9);
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          previous = predictor(tile, block, row, column);
          if (noisy) begin
            value = (column % 2 == 0) ? $urandom_range(230, 255) : $urandom_range(0, 25);
          end else begin
            step  = (target == 0) ? 0 : int'($urandom_range(0, (1 << target) - 1)) - (1 << (target - 1));
            value = previous + step;
          end
          if (value < 0) begin
            value = 0;
          end
          if (value > 255) begin
            value = 255;
          end
          tile[8 * sample_byte(block, row, column) +: 8] = 8'(value);
        end
      end
    end
    return tile;
  endfunction

  // Places a coded reference frame in memory: payload from word 0, header rows after
  task automatic make_reference(input int camera, input int tag, input int unsigned header_base,
                                input int unsigned payload_base, input int width_tiles, input int strips,
                                input tile_mix_t mix, output int index);
    reference_t   reference;
    logic [511:0] tiles[$];
    int           strip_words[$];
    logic [511:0] code;
    logic [255:0] header_word;
    int size;
    int mode;
    int words;
    int offset;
    int row_words;
    offset    = 0;
    row_words = (width_tiles + 7) / 8;
    for (int strip = 0; strip < strips; strip++) begin
      strip_words.push_back(offset);
      for (int tile_index = 0; tile_index < width_tiles; tile_index++) begin
        logic [511:0] tile;
        tile = random_tile(mix);
        tiles.push_back(tile);
        code_tile(tile, code, size, mode);
        words = (size + 255) / 256;
        for (int word = 0; word < words; word++) begin
          memory[(payload_base >> 5) + offset + word] = code[256 * word +: 256];
        end
        if (tile_index % 8 == 0) begin
          header_word = '0;
        end
        header_word[32 * (tile_index % 8) +: 32] = {20'(offset), 10'(size), 2'(mode)};
        if ((tile_index % 8 == 7) || (tile_index == width_tiles - 1)) begin
          memory[(header_base >> 5) + row_words * strip + tile_index / 8] = header_word;
        end
        offset += words;
      end
    end
    reference.camera        = camera;
    reference.tag           = tag;
    reference.header_base   = header_base;
    reference.payload_base  = payload_base;
    reference.width_tiles   = width_tiles;
    reference.strips        = strips;
    reference.payload_words = offset;
    reference.count_start   = 0;
    reference.count_period  = 0;
    index = references.size();
    references.push_back(reference);
    reference_tiles.push_back(tiles);
    strip_first_word.push_back(strip_words);
  endtask

  // Strips of a reference whose header rows have their write responses
  function automatic int strip_count(input int index);
    int count;
    if (references[index].count_period == 0) begin
      return references[index].strips;
    end
    count = (int'(cycle) - references[index].count_start) / references[index].count_period;
    if (count < 0) begin
      count = 0;
    end
    if (count > references[index].strips) begin
      count = references[index].strips;
    end
    return count;
  endfunction

  // ==========================================================================
  // Jobs (register file side)
  // ==========================================================================

  typedef struct {
    int     id;
    int     reference;
    int     next_tile;
    bit     aborted;
    longint abort_cycle;
    longint ar_after_abort;
  } job_t;

  job_t jobs[$];
  int   next_job_id = 0;

  task automatic offer_job(input int reference, output int job_index);
    job_t job;
    job.id             = next_job_id;
    job.reference      = reference;
    job.next_tile      = 0;
    job.aborted        = 1'b0;
    job.abort_cycle    = 0;
    job.ar_after_abort = 0;
    job_index          = jobs.size();
    jobs.push_back(job);
    next_job_id = (next_job_id + 1) % 4;
    @(negedge clk);
    job_valid       <= 1'b1;
    job_id          <= 2'(job.id);
    job_camera      <= 4'(references[reference].camera);
    job_tag         <= 4'(references[reference].tag);
    job_hdr_base    <= references[reference].header_base;
    job_pay_base    <= references[reference].payload_base;
    job_width_tiles <= 9'(references[reference].width_tiles);
    job_strips      <= 10'(references[reference].strips);
    forever begin
      logic ready_seen;
      ready_seen = job_ready;
      @(negedge clk);
      if (ready_seen) begin
        break;
      end
    end
    job_valid <= 1'b0;
  endtask

  task automatic abort_job(input int job_index);
    @(negedge clk);
    job_abort    <= 1'b1;
    job_abort_id <= 2'(jobs[job_index].id);
    jobs[job_index].aborted     = 1'b1;
    jobs[job_index].abort_cycle = cycle;
    @(negedge clk);
    job_abort <= 1'b0;
  endtask

  // Camera view, one cycle behind cam_select as in the register file
  always @(negedge clk) begin
    int found;
    found = -1;
    foreach (references[index]) begin
      if (references[index].camera == int'(cam_select)) begin
        found = index;
      end
    end
    cam_valid <= found >= 0;
    cam_tag   <= (found >= 0) ? 4'(references[found].tag) : 4'd0;
    cam_count <= (found >= 0) ? 10'(strip_count(found)) : 10'd0;
  end

  // ==========================================================================
  // AXI read slave
  // ==========================================================================

  typedef struct {
    longint      due;
    int unsigned word;
    int          beats;
  } burst_t;

  burst_t bursts[$];
  int     beat = 0;
  int     beat_total = 0;
  int     ar_total = 0;
  int     port_waits = 0;
  longint last_due = 0;

  function automatic void check_burst(input int unsigned address, input int beats);
    int unsigned word;
    bit found;
    word  = address >> 5;
    found = 1'b0;
    if (address[4:0] != 5'd0) begin
      fail($sformatf("AR address %h not 32-byte aligned", address));
    end
    if ((address >> 12) != ((address + 32 * beats - 1) >> 12)) begin
      fail($sformatf("AR burst at %h of %0d beats crosses 4 KB", address, beats));
    end
    foreach (references[index]) begin
      int unsigned header_word;
      int unsigned payload_word;
      int row_words;
      header_word  = references[index].header_base >> 5;
      payload_word = references[index].payload_base >> 5;
      row_words    = (references[index].width_tiles + 7) / 8;
      if ((word >= header_word) && (word < header_word + row_words * references[index].strips)) begin
        found = 1'b1;
        if ((word + beats - 1 - header_word) / row_words >= strip_count(index)) begin
          fail($sformatf("header row read at %h before its strip count allows", address));
        end
        if (word + beats > header_word + row_words * references[index].strips) begin
          fail($sformatf("header burst at %h runs past the rows", address));
        end
      end
      if ((word >= payload_word) && (word < payload_word + references[index].payload_words)) begin
        found = 1'b1;
        if (word + beats > payload_word + references[index].payload_words) begin
          fail($sformatf("payload burst at %h runs past the payload", address));
        end
        foreach (strip_first_word[index][strip]) begin
          if ((word + beats - 1 - payload_word >= strip_first_word[index][strip]) && (strip >= strip_count(index))) begin
            fail($sformatf("payload read at %h before strip %0d is counted", address, strip));
            break;
          end
        end
      end
      foreach (jobs[job_index]) begin
        if (jobs[job_index].aborted && (jobs[job_index].reference == index) &&
            (cycle > jobs[job_index].abort_cycle + 3) &&
            (((word >= header_word) && (word < header_word + row_words * references[index].strips)) ||
             ((word >= payload_word) && (word < payload_word + references[index].payload_words)))) begin
          jobs[job_index].ar_after_abort++;
        end
      end
    end
    if (!found) begin
      fail($sformatf("AR address %h outside every reference", address));
    end
  endfunction

  // Every decision is made at the falling edge for the coming rising edge,
  // so a handshake is the value driven now with the unit's output seen now
  logic        r_presented = 1'b0;
  logic        r_taken = 1'b0;
  logic        ar_held = 1'b0;
  logic [31:0] held_address;
  logic [7:0]  held_length;

  always @(negedge clk) begin
    logic next_arready;
    logic next_rvalid;
    if (!rst_n) begin
      bursts.delete();
      beat          = 0;
      r_presented   = 1'b0;
      r_taken       = 1'b0;
      ar_held       = 1'b0;
      m_ref_arready <= 1'b0;
      m_ref_rvalid  <= 1'b0;
    end else begin
      // R: a beat presented and not taken stays on the bus
      if (r_presented && !r_taken) begin
        next_rvalid = 1'b1;
        port_waits++;
      end else begin
        next_rvalid = (bursts.size() != 0) && (bursts[0].due <= cycle) && ($urandom_range(1, 100) <= rvalid_percent);
      end
      m_ref_rvalid <= next_rvalid;
      if (next_rvalid) begin
        m_ref_rdata <= memory.exists(bursts[0].word + beat) ? memory[bursts[0].word + beat] : 256'hx;
        m_ref_rlast <= beat == bursts[0].beats - 1;
        m_ref_rresp <= (beat_total == error_beat) ? 2'b10 : 2'b00;
      end
      r_presented = next_rvalid;
      r_taken     = next_rvalid && m_ref_rready;
      if (r_taken) begin
        beat++;
        beat_total++;
        if (beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end

      // AR: an address held without arready keeps its fields
      if (ar_held && port_en && (!m_ref_arvalid || (m_ref_araddr != held_address) || (m_ref_arlen != held_length))) begin
        fail("AR changed before arready");
      end
      next_arready = $urandom_range(1, 100) <= arready_percent;
      m_ref_arready <= next_arready;
      ar_held      = m_ref_arvalid && !next_arready;
      held_address = m_ref_araddr;
      held_length  = m_ref_arlen;
      if (m_ref_arvalid && next_arready) begin
        burst_t burst;
        if ((m_ref_arsize != 3'b101) || (m_ref_arburst != 2'b01) || (m_ref_arid != 4'd0) ||
            (m_ref_arcache != 4'b0011) || m_ref_arlock || (m_ref_arprot != 3'd0) || (m_ref_arqos != 4'd0)) begin
          fail("AR constant fields wrong");
        end
        if (m_ref_arlen > 8'd15) begin
          fail($sformatf("AR length %0d", m_ref_arlen));
        end
        check_burst(m_ref_araddr, int'(m_ref_arlen) + 1);
        burst.due = cycle + 1 + latency + $urandom_range(0, latency_spread);
        // Responses return in order on one ID
        if (burst.due < last_due) begin
          burst.due = last_due;
        end
        last_due    = burst.due;
        burst.word  = m_ref_araddr >> 5;
        burst.beats = int'(m_ref_arlen) + 1;
        bursts.push_back(burst);
        ar_total++;
      end
    end
  end

  // ==========================================================================
  // Consumer (residual unit side)
  // ==========================================================================

  int     taken = 0;
  longint pace_next = 0;
  int     pace_tiles = 0;
  int     pace_width = 0;
  longint pace_stall = 0;

  // The paced consumer takes tiles as line 3 does: after 3T cycles of lines
  // 0 to 2, one tile every four cycles, waiting when a tile is late
  always @(negedge clk) begin
    logic next_ready;
    if (!rst_n) begin
      ref_ready <= 1'b0;
    end else begin
      if (paced_consumer) begin
        next_ready = cycle >= pace_next;
        if (next_ready && !ref_valid) begin
          pace_stall++;
          if ($test$plusargs("trace")) begin
            $display("late cycle %0d tile %0d", cycle, pace_tiles);
          end
        end
      end else begin
        next_ready = $urandom_range(1, 100) <= ready_percent;
      end
      ref_ready <= next_ready;
      if (next_ready && ref_valid) begin
        take_tile();
      end
    end
  end

  function automatic void take_tile();
    int match;
    match = -1;
    foreach (jobs[index]) begin
      if ((match < 0) && (jobs[index].id == int'(ref_id)) &&
          (jobs[index].next_tile < reference_tiles[jobs[index].reference].size())) begin
        match = index;
      end
    end
    if (match < 0) begin
      fail($sformatf("tile of job %0d not expected", ref_id));
      return;
    end
    foreach (jobs[index]) begin
      if ((index < match) && !jobs[index].aborted &&
          (jobs[index].next_tile < reference_tiles[jobs[index].reference].size())) begin
        fail($sformatf("tile of job %0d before job %0d finished", ref_id, jobs[index].id));
      end
    end
    if (jobs[match].aborted && (cycle > jobs[match].abort_cycle + 3)) begin
      fail($sformatf("tile of aborted job %0d after the abort", ref_id));
    end
    if (ref_tile !== reference_tiles[jobs[match].reference][jobs[match].next_tile]) begin
      fail($sformatf("job %0d tile %0d decoded wrong", ref_id, jobs[match].next_tile));
    end
    jobs[match].next_tile++;
    taken++;
    if (paced_consumer) begin
      pace_tiles++;
      pace_next = cycle + 4;
      if (pace_tiles % pace_width == 0) begin
        pace_next += 3 * pace_width;
      end
    end
  endfunction

  // ==========================================================================
  // Checks on the units' own outputs
  // ==========================================================================

  int read_errors = 0;

  always @(negedge clk) begin
    if (rst_n && read_error) begin
      read_errors++;
    end
    if (rst_n && port_en && m_ref_arvalid === 1'bx) begin
      fail("arvalid unknown");
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic reset_units();
    rst_n        = 1'b0;
    port_en      = 1'b0;
    job_valid    = 1'b0;
    job_abort    = 1'b0;
    job_abort_id = 2'd0;
    repeat (5) @(negedge clk);
    references.delete();
    reference_tiles.delete();
    strip_first_word.delete();
    jobs.delete();
    memory.delete();
    next_job_id    = 0;
    taken          = 0;
    pace_tiles     = 0;
    pace_stall     = 0;
    beat_total     = 0;
    ar_total       = 0;
    port_waits     = 0;
    last_due       = 0;
    paced_consumer = 1'b0;
    error_beat     = -1;
    read_errors    = 0;
    rst_n   = 1'b1;
    port_en = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_done(input int limit);
    int expected;
    longint start;
    start = cycle;
    do begin
      @(negedge clk);
      expected = 0;
      foreach (jobs[index]) begin
        if (!jobs[index].aborted) begin
          expected += reference_tiles[jobs[index].reference].size() - jobs[index].next_tile;
        end
      end
    end while (((expected != 0) || !fetch_idle || ref_valid) && (cycle - start < limit));
    if (expected != 0) begin
      fail($sformatf("%0d tiles missing after %0d cycles", expected, limit));
    end
    if (!fetch_idle) begin
      fail("fetcher not idle at the end");
    end
  endtask

  // Mixed tiles at several widths, random handshakes and latencies, jobs back to back
  task automatic test_mixed();
    int reference;
    int job_index;
    $display("test mixed");
    reset_units();
    latency         = 30;
    latency_spread  = 40;
    arready_percent = 60;
    rvalid_percent  = 70;
    ready_percent   = 50;
    make_reference(1, 3, 32'h0001_0000, 32'h0010_0000, 5, 3, TILES_MIXED, reference);
    make_reference(2, 5, 32'h0002_0fe0, 32'h0020_0fa0, 40, 2, TILES_MIXED, reference);
    make_reference(3, 7, 32'h0003_0000, 32'h0030_0000, 256, 2, TILES_MIXED, reference);
    make_reference(4, 9, 32'h0004_0000, 32'h0040_0000, 1, 4, TILES_INTRA, reference);
    make_reference(5, 2, 32'h0005_0000, 32'h0050_0000, 13, 3, TILES_RAW, reference);
    for (int index = 0; index < references.size(); index++) begin
      offer_job(index, job_index);
    end
    offer_job(1, job_index);
    wait_done(200000);
    $display("  %0d tiles, %0d bursts, %0d beats", taken, ar_total, beat_total);
  endtask

  // Header rows of a reference still being written are read only as its count rises
  task automatic test_count();
    int reference;
    int job_index;
    $display("test count");
    reset_units();
    latency         = 10;
    latency_spread  = 5;
    arready_percent = 100;
    rvalid_percent  = 100;
    ready_percent   = 100;
    make_reference(6, 1, 32'h0006_0000, 32'h0060_0000, 24, 6, TILES_MIXED, reference);
    references[reference].count_start  = int'(cycle) + 50;
    references[reference].count_period = 300;
    offer_job(reference, job_index);
    wait_done(100000);
    $display("  %0d tiles", taken);
  endtask

  // A job dropped in mid-frame: no reads after it, its tiles gone, the next job exact
  task automatic test_abort();
    int reference;
    int first;
    int second;
    int third;
    $display("test abort");
    reset_units();
    latency         = 60;
    latency_spread  = 20;
    arready_percent = 80;
    rvalid_percent  = 80;
    ready_percent   = 30;
    make_reference(7, 1, 32'h0007_0000, 32'h0070_0000, 64, 4, TILES_MIXED, reference);
    make_reference(8, 2, 32'h0008_0000, 32'h0080_0000, 64, 4, TILES_MIXED, reference);
    make_reference(9, 3, 32'h0009_0000, 32'h0090_0000, 16, 3, TILES_MIXED, reference);
    offer_job(0, first);
    offer_job(1, second);
    while (jobs[second].next_tile < 40) begin
      @(negedge clk);
    end
    abort_job(second);
    offer_job(2, third);
    wait_done(200000);
    if (jobs[second].ar_after_abort > 1) begin
      fail($sformatf("%0d bursts of the aborted job issued after the abort", jobs[second].ar_after_abort));
    end
    $display("  %0d tiles, aborted job took %0d tiles", taken, jobs[second].next_tile);

    // Abort of a job whose reads are all issued but not yet decoded
    reset_units();
    ready_percent = 5;
    make_reference(7, 1, 32'h0007_0000, 32'h0070_0000, 8, 2, TILES_MIXED, reference);
    make_reference(8, 2, 32'h0008_0000, 32'h0080_0000, 8, 2, TILES_RAW, reference);
    offer_job(0, first);
    repeat (400) @(negedge clk);
    abort_job(first);
    offer_job(1, second);
    ready_percent = 50;
    wait_done(100000);
    $display("  late abort: %0d tiles", taken);
  endtask

  // An error response is reported and its data used as returned
  task automatic test_read_error();
    int reference;
    int job_index;
    $display("test read error");
    reset_units();
    latency         = 5;
    latency_spread  = 0;
    arready_percent = 100;
    rvalid_percent  = 100;
    ready_percent   = 100;
    error_beat      = 3;
    make_reference(1, 1, 32'h0001_0000, 32'h0010_0000, 8, 1, TILES_MIXED, reference);
    offer_job(reference, job_index);
    wait_done(10000);
    if (read_errors != 1) begin
      fail($sformatf("%0d read_error pulses for one error beat", read_errors));
    end
  endtask

  // Sustained rate: tiles taken on the line-3 schedule with reads answered 400 cycles late
  task automatic test_rate(input int width_tiles, input int strips, input tile_mix_t mix, input int lead);
    int reference;
    int job_index;
    longint start;
    real per_tile;
    reset_units();
    if (!$value$plusargs("rate_latency=%d", latency)) begin
      latency = 400;
    end
    latency_spread  = 0;
    arready_percent = 100;
    rvalid_percent  = 100;
    make_reference(1, 1, 32'h0010_0000, 32'h0100_0000, width_tiles, strips, mix, reference);
    pace_width     = width_tiles;
    pace_next      = 64'h7fff_ffff_ffff;
    paced_consumer = 1'b1;
    offer_job(reference, job_index);
    void'($value$plusargs("rate_lead=%d", lead));
    repeat (lead) @(negedge clk);
    start     = cycle;
    pace_next = cycle + 3 * width_tiles;
    wait_done(50 * width_tiles * strips + 10000);
    per_tile = real'(pace_next - 3 * width_tiles - start) / real'(width_tiles * strips);
    $display("  rate T=%0d S=%0d %s lead %0d: %0.3f cycles per tile (target 7.000), %0d late cycles, %0d R waits, %0d bursts",
             width_tiles, strips, mix.name(), lead, per_tile, pace_stall, port_waits, ar_total);
    if (pace_stall != 0) begin
      fail($sformatf("decoder late by %0d cycles", pace_stall));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$test$plusargs("rate_only")) begin
      test_mixed();
      test_count();
      test_abort();
      test_read_error();
    end

    // A 2,048-pixel strip takes 768 cycles to line 3, enough for one round
    // trip, so the job may start at tuser. A 320-pixel strip takes 120 and
    // needs the job armed about one read latency ahead.
    $display("test rate");
    test_rate(256, 4, TILES_RAW, 0);
    test_rate(256, 4, TILES_MIXED, 0);
    test_rate(40, 24, TILES_RAW, 400);
    if (errors == 0) begin
      $display("PASS refpath");
    end else begin
      $display("FAIL refpath: %0d errors", errors);
    end
    $finish;
  end

endmodule
