// ============================================================================
// writer_tb.sv  Unit testbench of the writer
// ============================================================================

`timescale 1ns/1ps

module writer_tb;

  import fbc_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             clk = 1'b0;
  logic             rst_n;
  logic             port_en;
  logic             pk_valid;
  logic             pk_ready;
  logic             pk_has_word;
  logic [255:0]     pk_word;
  logic             pk_tile_end;
  logic [1:0]       pk_mode;
  logic [9:0]       pk_size;
  tile_ctx_t        pk_ctx;
  logic [7:0]       stamp_now;
  logic [3:0]       m_out_awid;
  logic [31:0]      m_out_awaddr;
  logic [7:0]       m_out_awlen;
  logic [2:0]       m_out_awsize;
  logic [1:0]       m_out_awburst;
  logic             m_out_awlock;
  logic [3:0]       m_out_awcache;
  logic [2:0]       m_out_awprot;
  logic [3:0]       m_out_awqos;
  logic             m_out_awvalid;
  logic             m_out_awready;
  logic [255:0]     m_out_wdata;
  logic [31:0]      m_out_wstrb;
  logic             m_out_wlast;
  logic             m_out_wvalid;
  logic             m_out_wready;
  logic [3:0]       m_out_bid;
  logic [1:0]       m_out_bresp;
  logic             m_out_bvalid;
  logic             m_out_bready;
  logic [1:0][31:0] slot_hdr_base;
  logic [1:0][31:0] slot_pay_base;
  logic [1:0][8:0]  slot_width_tiles;
  logic             strip_done;
  logic             strip_done_slot;
  logic             frame_done;
  logic             frame_done_slot;
  logic             frame_done_error;
  logic             write_error;
  logic             lat_valid;
  logic [7:0]       lat_cycles;
  logic             writer_idle;

  always #0.5 clk = !clk;

  fbc_writer u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_en          (port_en),
    .scan_en          (1'b0),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_has_word      (pk_has_word),
    .pk_word          (pk_word),
    .pk_tile_end      (pk_tile_end),
    .pk_mode          (pk_mode),
    .pk_size          (pk_size),
    .pk_ctx           (pk_ctx),
    .stamp_now        (stamp_now),
    .m_out_awid       (m_out_awid),
    .m_out_awaddr     (m_out_awaddr),
    .m_out_awlen      (m_out_awlen),
    .m_out_awsize     (m_out_awsize),
    .m_out_awburst    (m_out_awburst),
    .m_out_awlock     (m_out_awlock),
    .m_out_awcache    (m_out_awcache),
    .m_out_awprot     (m_out_awprot),
    .m_out_awqos      (m_out_awqos),
    .m_out_awvalid    (m_out_awvalid),
    .m_out_awready    (m_out_awready),
    .m_out_wdata      (m_out_wdata),
    .m_out_wstrb      (m_out_wstrb),
    .m_out_wlast      (m_out_wlast),
    .m_out_wvalid     (m_out_wvalid),
    .m_out_wready     (m_out_wready),
    .m_out_bid        (m_out_bid),
    .m_out_bresp      (m_out_bresp),
    .m_out_bvalid     (m_out_bvalid),
    .m_out_bready     (m_out_bready),
    .slot_hdr_base    (slot_hdr_base),
    .slot_pay_base    (slot_pay_base),
    .slot_width_tiles (slot_width_tiles),
    .strip_done       (strip_done),
    .strip_done_slot  (strip_done_slot),
    .frame_done       (frame_done),
    .frame_done_slot  (frame_done_slot),
    .frame_done_error (frame_done_error),
    .write_error      (write_error),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .writer_idle      (writer_idle)
  );

  // ==========================================================================
  // Test plan
  // ==========================================================================

  typedef struct {
    bit           has_word;
    logic [255:0] word;
    bit           tile_end;
    logic [1:0]   mode;
    logic [9:0]   size;
    bit           first_in_strip;
    bit           last_in_strip;
    bit           last_in_frame;
    bit           abort;
    int           frame;
  } record_t;

  typedef struct {
    int          width;
    int          strips;
    int          complete_strips;
    bit          aborted;
    int          slot;
    logic [31:0] hdr_base;
    logic [31:0] pay_base;
    int          words;
    int          strip_done_count;
    bit          done;
  } frame_t;

  string        mode;
  record_t      records[$];
  frame_t       frames[$];
  logic [255:0] expected_memory[longint];
  int           strip_of_word[longint];
  int           frame_of_word[longint];
  int           strip_words[longint];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32 * part +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic longint strip_key(int frame, int strip);
    return longint'(frame) * 1024 + longint'(strip);
  endfunction

  // Queue one frame's records and its expected memory image
  function automatic void add_frame(int width, int strips, int abort_tile);
    frame_t       frame;
    int           number;
    int           offset;
    int           row_words;
    logic [255:0] row[$];

    if (abort_tile >= width * strips) begin
      abort_tile = -1;
    end

    number                 = frames.size();
    frame.width            = width;
    frame.strips           = strips;
    frame.aborted          = abort_tile >= 0;
    frame.complete_strips  = frame.aborted ? abort_tile / width : strips;
    frame.slot             = number % 2;
    frame.strip_done_count = 0;
    frame.done             = 1'b0;

    // Bases in their own megabyte, some close below a 4 KB page end
    frame.pay_base = 32'((2 * number + 1) << 20) + 32'(($urandom % 256) * 32);
    frame.hdr_base = 32'((2 * number + 2) << 20) + 32'(($urandom % 128) * 32);
    if (($urandom % 2) == 0) begin
      frame.pay_base = 32'((2 * number + 1) << 20) + 32'h1000 - 32'(32 * (1 + $urandom % 20));
      frame.hdr_base = 32'((2 * number + 2) << 20) + 32'h1000 - 32'(32 * (1 + $urandom % 40));
    end

    row_words = (width + 7) / 8;
    offset    = 0;
    for (int tile = 0; tile < width * strips; tile++) begin
      int      strip;
      int      position;
      int      words;
      record_t record;
      logic [31:0] header;

      strip    = tile / width;
      position = tile % width;
      if (tile == abort_tile) begin
        record          = '{default: 0};
        record.tile_end = 1'b1;
        record.abort    = 1'b1;
        record.frame    = number;
        records.push_back(record);
        break;
      end

      if (position == 0) begin
        row.delete();
        for (int index = 0; index < row_words; index++) begin
          row.push_back('0);
        end
      end

      words           = $urandom % 3;
      record          = '{default: 0};
      record.frame    = number;
      record.first_in_strip = position == 0;
      record.last_in_strip  = position == width - 1;
      record.last_in_frame  = tile == width * strips - 1;
      case (words)
        0: begin
          record.mode = MODE_SKIP;
          record.size = 10'd0;
        end
        1: begin
          record.mode = 2'(1 + $urandom % 2);
          record.size = 10'(16 + $urandom % 241);
        end
        default: begin
          record.mode = ($urandom % 2) ? MODE_RAW : MODE_DELTA;
          record.size = (record.mode == MODE_RAW) ? 10'd512 : 10'(257 + $urandom % 255);
        end
      endcase
      header = {20'(offset), record.size, record.mode};

      if (words == 0) begin
        record.tile_end = 1'b1;
        records.push_back(record);
      end
      for (int word = 0; word < words; word++) begin
        longint address;
        record.has_word = 1'b1;
        record.word     = random_word();
        record.tile_end = word == words - 1;
        records.push_back(record);
        address = longint'(frame.pay_base) + 32 * longint'(offset);
        expected_memory[address] = record.word;
        strip_of_word[address]   = strip;
        frame_of_word[address]   = number;
        strip_words[strip_key(number, strip)] += 1;
        offset += 1;
      end

      row[position / 8][32 * (position % 8) +: 32] = header;
      if (position == width - 1) begin
        for (int index = 0; index < row_words; index++) begin
          longint address;
          address = longint'(frame.hdr_base) + 32 * longint'(row_words * strip + index);
          expected_memory[address] = row[index];
        end
      end
    end
    frame.words = offset;
    frames.push_back(frame);
  endfunction

  // ==========================================================================
  // Packer source
  // ==========================================================================

  int          cycle;
  int          failures;
  int          record_index;
  bit          record_taken;
  bit          source_gaps;
  bit          tile_stalled;
  logic [7:0]  tile_stamp;
  bit          tile_open;
  int          frames_started;
  int          frames_finished;
  int          latencies[$];
  int          latency_count;
  int          latency_worst;
  bit [1:0]    slot_busy;
  int          slot_frame[2];
  int          pk_words_in_window;
  bit          ring_full_seen;

  task automatic fail(string message);
    failures += 1;
    if (failures <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic drive_packer();
    record_t record;
    if (record_taken) begin
      record_taken = 1'b0;
      record_index += 1;
      pk_valid = 1'b0;
    end
    if (record_index >= records.size()) begin
      pk_valid = 1'b0;
      return;
    end
    record = records[record_index];

    // A frame starts only in a free context, as the register file would
    // have it
    if (record.frame == frames_started) begin
      frame_t frame;
      frame = frames[record.frame];
      if (slot_busy[frame.slot]) begin
        pk_valid = 1'b0;
        return;
      end
      slot_busy[frame.slot]        = 1'b1;
      slot_frame[frame.slot]       = record.frame;
      slot_hdr_base[frame.slot]    = frame.hdr_base;
      slot_pay_base[frame.slot]    = frame.pay_base;
      slot_width_tiles[frame.slot] = 9'(frame.width);
      frames_started += 1;
    end

    if (!tile_open) begin
      tile_open    = 1'b1;
      tile_stalled = 1'b0;
      tile_stamp   = stamp_now - 8'($urandom % 6);
    end

    if (!pk_valid) begin
      pk_valid = !source_gaps || ($urandom % 3) != 0;
    end
    pk_has_word           = record.has_word;
    pk_word               = record.word;
    pk_tile_end           = record.tile_end;
    pk_mode               = record.mode;
    pk_size               = record.size;
    pk_ctx                = '0;
    pk_ctx.slot           = 1'(frames[record.frame].slot);
    pk_ctx.first_in_strip = record.first_in_strip;
    pk_ctx.last_in_strip  = record.last_in_strip;
    pk_ctx.last_in_frame  = record.last_in_frame;
    pk_ctx.abort          = record.abort;
    pk_ctx.stamp          = tile_stamp;
    pk_ctx.stalled        = tile_stalled;

    if (pk_valid && !pk_ready) begin
      tile_stalled = 1'b1;
    end
    if (pk_valid && pk_ready) begin
      record_taken = 1'b1;
      if (record.has_word) begin
        pk_words_in_window += 1;
      end
      if (record.tile_end) begin
        tile_open = 1'b0;
        if (!record.abort && !tile_stalled) begin
          latencies.push_back(int'(8'(stamp_now - tile_stamp)));
        end
      end
    end
  endtask

  // ==========================================================================
  // AXI write slave
  // ==========================================================================

  typedef struct {
    longint address;
    int     beats;
    int     aw_cycle;
  } burst_t;

  typedef struct {
    longint address;
    int     beats;
    int     due;
    logic [1:0] resp;
  } response_t;

  burst_t       aw_queue[$];
  logic [255:0] w_data[$];
  bit           w_last[$];
  int           w_cycle[$];
  response_t    b_queue[$];
  int           written[longint];
  bit           responded[longint];
  int           strip_released[longint];
  int           responded_words[longint];
  int           ready_percent;
  int           b_latency_min;
  int           b_latency_span;
  bit           b_errors;
  int           error_responses;
  int           write_errors_seen;
  bit           w_stalled_window;
  int           bursts;

  // Which frame and strip an address belongs to, and whether it is a header
  function automatic void locate(longint address, output int frame, output int strip,
                                 output bit header);
    frame  = -1;
    strip  = -1;
    header = 1'b0;
    for (int index = 0; index < frames.size(); index++) begin
      longint row_bytes;
      row_bytes = 32 * longint'((frames[index].width + 7) / 8);
      if (address >= longint'(frames[index].hdr_base) &&
          address < longint'(frames[index].hdr_base) + row_bytes * frames[index].strips) begin
        frame  = index;
        strip  = int'((address - longint'(frames[index].hdr_base)) / row_bytes);
        header = 1'b1;
      end
    end
    if (frame_of_word.exists(address)) begin
      frame = frame_of_word[address];
      strip = strip_of_word[address];
    end
  endfunction

  task automatic drive_slave();
    bit aw_take;
    bit w_take;

    m_out_awready = ($urandom % 100) < ready_percent;
    m_out_wready  = !w_stalled_window && (($urandom % 100) < ready_percent);
    aw_take = m_out_awvalid && m_out_awready;
    w_take  = m_out_wvalid && m_out_wready;

    if (aw_take) begin
      burst_t burst;
      longint address;
      int     frame;
      int     strip;
      bit     header;
      address = longint'(m_out_awaddr);
      burst   = '{address, int'(m_out_awlen) + 1, cycle};
      if (m_out_awsize != 3'b101 || m_out_awburst != 2'b01 || m_out_awid != 4'd0 ||
          m_out_awlock != 1'b0 || m_out_awcache != 4'b0011 || m_out_awprot != 3'b000 ||
          m_out_awqos != 4'd0) begin
        fail("constant AW field wrong");
      end
      if (m_out_awlen > 8'd15 || m_out_awaddr[4:0] != 5'd0) begin
        fail($sformatf("burst length %0d at %h", m_out_awlen, m_out_awaddr));
      end
      if ((address % 4096) + 32 * burst.beats > 4096) begin
        fail($sformatf("burst of %0d beats at %h crosses 4 KB", burst.beats, m_out_awaddr));
      end
      locate(address, frame, strip, header);
      if (frame < 0) begin
        fail($sformatf("burst to %h outside every frame", m_out_awaddr));
      end else if (header) begin
        longint key;
        key = strip_key(frame, strip);
        if (strip_words[key] != responded_words[key]) begin
          fail($sformatf("header row of frame %0d strip %0d sent with %0d of %0d payload words answered",
                         frame, strip, responded_words[key], strip_words[key]));
        end
      end
      aw_queue.push_back(burst);
      bursts += 1;
    end

    if (w_take) begin
      if (m_out_wstrb != '1) begin
        fail("wstrb not all ones");
      end
      w_data.push_back(m_out_wdata);
      w_last.push_back(m_out_wlast);
      w_cycle.push_back(cycle);
    end

    // A burst is written once its address and all its beats are in
    while (aw_queue.size() != 0 && w_data.size() >= aw_queue[0].beats) begin
      burst_t    burst;
      response_t response;
      int        frame;
      int        strip;
      bit        header;
      burst = aw_queue.pop_front();
      locate(burst.address, frame, strip, header);
      for (int beat = 0; beat < burst.beats; beat++) begin
        longint address;
        logic [255:0] data;
        bit     last;
        int     beat_cycle;
        address    = burst.address + 32 * beat;
        data       = w_data.pop_front();
        last       = w_last.pop_front();
        beat_cycle = w_cycle.pop_front();
        if (last != (beat == burst.beats - 1)) begin
          fail($sformatf("wlast %0d on beat %0d of %0d", last, beat, burst.beats));
        end
        if (header && frame >= 0 && beat_cycle <= strip_released[strip_key(frame, strip)]) begin
          fail($sformatf("header beat of frame %0d strip %0d before its payload responses", frame, strip));
        end
        if (written.exists(address)) begin
          fail($sformatf("address %h written twice", address));
        end
        written[address] = 1;
        if (!expected_memory.exists(address)) begin
          fail($sformatf("unexpected write to %h", address));
        end else if (expected_memory[address] != data) begin
          fail($sformatf("data mismatch at %h (frame %0d strip %0d header %0d)", address, frame,
                         strip, header));
        end
      end
      response.address = burst.address;
      response.beats   = burst.beats;
      response.due     = cycle + b_latency_min + int'($urandom % b_latency_span);
      response.resp    = (b_errors && ($urandom % 40) == 0) ? 2'b10 : 2'b00;
      b_queue.push_back(response);
    end

    // Responses in order, each held until bready
    if (m_out_bvalid && m_out_bready) begin
      response_t response;
      response = b_queue.pop_front();
      if (response.resp != 2'b00) begin
        error_responses += 1;
      end
      for (int beat = 0; beat < response.beats; beat++) begin
        longint address;
        int     frame;
        int     strip;
        bit     header;
        address = response.address + 32 * beat;
        responded[address] = 1'b1;
        locate(address, frame, strip, header);
        if (!header && frame >= 0) begin
          longint key;
          key = strip_key(frame, strip);
          responded_words[key] += 1;
          if (responded_words[key] == strip_words[key]) begin
            strip_released[key] = cycle;
          end
        end
      end
    end
    m_out_bvalid = b_queue.size() != 0 && b_queue[0].due <= cycle;
    m_out_bresp  = m_out_bvalid ? b_queue[0].resp : 2'b00;
  endtask

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  task automatic check_status();
    if (lat_valid) begin
      if (latencies.size() == 0) begin
        fail("lat_valid with none expected");
      end else begin
        int expected;
        expected = latencies.pop_front();
        if (int'(lat_cycles) != expected) begin
          fail($sformatf("lat_cycles %0d, expected %0d", lat_cycles, expected));
        end
        latency_count += 1;
        if (expected > latency_worst) begin
          latency_worst = expected;
        end
      end
    end

    if (write_error) begin
      write_errors_seen += 1;
    end

    if (strip_done) begin
      int number;
      number = slot_frame[strip_done_slot];
      frames[number].strip_done_count += 1;
      if (frames[number].strip_done_count > frames[number].complete_strips) begin
        fail($sformatf("frame %0d: more strip_done than complete strips", number));
      end
    end

    if (frame_done) begin
      int number;
      number = frames_finished;
      if (number >= frames_started || int'(frame_done_slot) != frames[number].slot) begin
        fail($sformatf("frame_done for slot %0d, expected frame %0d", frame_done_slot, number));
      end else begin
        if (frame_done_error != frames[number].aborted) begin
          fail($sformatf("frame %0d done with error %0d", number, frame_done_error));
        end
        if (frames[number].strip_done_count != frames[number].complete_strips) begin
          fail($sformatf("frame %0d done after %0d of %0d strips", number,
                         frames[number].strip_done_count, frames[number].complete_strips));
        end
        // Every write of the frame has its response by now
        foreach (expected_memory[address]) begin
          int frame;
          int strip;
          bit header;
          locate(address, frame, strip, header);
          if (frame == number && written.exists(address) && !responded.exists(address)) begin
            fail($sformatf("frame %0d done before the response for %h", number, address));
            break;
          end
        end
        slot_busy[frames[number].slot] = 1'b0;
        frames_finished += 1;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int timeout;
    int frame_total;
    int expected_writes;

    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end

    source_gaps    = mode != "steady";
    ready_percent  = (mode == "steady") ? 95 : 60;
    b_latency_min  = (mode == "narrow") ? 200 : 1;
    b_latency_span = (mode == "narrow") ? 200 : ((mode == "steady") ? 8 : 120);
    b_errors       = mode == "random";

    case (mode)
      "steady": begin
        add_frame(256, 2, -1);
        add_frame(64, 3, -1);
        add_frame(3, 4, -1);
        add_frame(40, 2, -1);
      end
      "narrow": begin
        for (int index = 0; index < 16; index++) begin
          add_frame(1 + $urandom % 3, 1 + $urandom % 12, -1);
        end
        add_frame(40, 6, -1);
      end
      "abort": begin
        for (int index = 0; index < 24; index++) begin
          int width;
          int strips;
          width  = 1 + $urandom % 20;
          strips = 1 + $urandom % 3;
          add_frame(width, strips, ($urandom % 3 == 0) ? -1 : int'($urandom % (width * strips)));
        end
      end
      default: begin
        for (int index = 0; index < 24; index++) begin
          add_frame(1 + $urandom % 40, 1 + $urandom % 3,
                    ($urandom % 6 == 0) ? int'($urandom % 8) : -1);
        end
      end
    endcase
    frame_total = frames.size();

    rst_n            = 1'b0;
    port_en          = 1'b0;
    pk_valid         = 1'b0;
    pk_has_word      = 1'b0;
    pk_word          = '0;
    pk_tile_end      = 1'b0;
    pk_mode          = '0;
    pk_size          = '0;
    pk_ctx           = '0;
    stamp_now        = '0;
    slot_hdr_base    = '0;
    slot_pay_base    = '0;
    slot_width_tiles = '0;
    m_out_awready    = 1'b0;
    m_out_wready     = 1'b0;
    m_out_bvalid     = 1'b0;
    m_out_bresp      = '0;
    m_out_bid        = '0;
    repeat (6) @(negedge clk);
    rst_n   = 1'b1;
    port_en = 1'b1;

    timeout = 400000;
    while ((frames_finished < frame_total || record_index < records.size()) && timeout > 0) begin
      @(negedge clk);
      cycle     += 1;
      timeout   -= 1;
      stamp_now  = stamp_now + 8'd1;

      // A long stop on W fills the payload ring, which must then hold pk_ready low
      if (mode == "steady") begin
        if (cycle == 200) begin
          w_stalled_window   = 1'b1;
          pk_words_in_window = 0;
          ring_full_seen     = 1'b0;
        end
        if (w_stalled_window && pk_valid && !pk_ready) begin
          ring_full_seen = 1'b1;
        end
        if (cycle == 1200) begin
          w_stalled_window = 1'b0;
          if (pk_words_in_window > 192 + 3 || !ring_full_seen) begin
            fail($sformatf("%0d words taken while W was stopped", pk_words_in_window));
          end
          $display("W stopped for 1000 cycles: %0d words taken, then pk_ready low", pk_words_in_window);
        end
      end

      drive_packer();
      drive_slave();
      check_status();
    end

    if (timeout == 0) begin
      fail($sformatf("timed out with %0d of %0d frames finished", frames_finished, frame_total));
    end

    expected_writes = expected_memory.size();
    foreach (expected_memory[address]) begin
      int  frame;
      int  strip;
      bit  header;
      bit  wanted;
      locate(address, frame, strip, header);
      wanted = !header || strip < frames[frame].complete_strips;
      if (!header && frames[frame].aborted) begin
        wanted = 1'b1;
      end
      if (!wanted) begin
        expected_writes -= 1;
        if (written.exists(address)) begin
          fail($sformatf("header row of unfinished strip %0d of frame %0d written", strip, frame));
        end
      end else if (!written.exists(address)) begin
        fail($sformatf("address %h never written (frame %0d strip %0d header %0d)", address, frame,
                       strip, header));
      end
    end
    if (written.size() != expected_writes) begin
      fail($sformatf("%0d words written, %0d expected", written.size(), expected_writes));
    end
    if (latencies.size() != 0) begin
      fail($sformatf("%0d latency reports missing", latencies.size()));
    end
    if (write_errors_seen != error_responses) begin
      fail($sformatf("%0d write_error pulses for %0d error responses", write_errors_seen,
                     error_responses));
    end
    repeat (4) @(negedge clk);
    if (!writer_idle) begin
      fail("writer not idle at the end");
    end

    $display("mode %s: %0d frames, %0d bursts, %0d words, %0d latencies (worst %0d), %0d cycles",
             mode, frame_total, bursts, written.size(), latency_count, latency_worst, cycle);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", failures);
    end
    $finish;
  end

endmodule
