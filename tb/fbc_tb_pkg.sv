// ============================================================================
// fbc_tb_pkg.sv  Testbench memory, frame cases and image decoder
// ============================================================================

package fbc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Bench timing and limits
  // ==========================================================================

  // Bench processes wake on an early strobe ahead of each clock edge, sample,
  // and drive this long after the strobe, which is past the edge.
  localparam real CORE_DRIVE_NS = 0.15;
  localparam real APB_DRIVE_NS  = 2.0;

  localparam int ERROR_LIMIT = 8;
  localparam int CASE_WORDS  = 16384;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] REG_FEATURE       = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_DESC_FRAME    = 12'h010;
  localparam logic [11:0] REG_DESC_SIZE     = 12'h014;
  localparam logic [11:0] REG_DESC_HDR_BASE = 12'h018;
  localparam logic [11:0] REG_DESC_PAY_BASE = 12'h01C;
  localparam logic [11:0] REG_DONE_INFO     = 12'h020;
  localparam logic [11:0] REG_LATENCY_MAX   = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT   = 12'h028;
  localparam logic [11:0] REG_CAMERA        = 12'h100;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_ARMED        = 1;
  localparam int STATUS_SLOT0_BUSY   = 2;
  localparam int STATUS_SLOT1_BUSY   = 3;
  localparam int STATUS_FRAME_DONE   = 8;
  localparam int STATUS_DESC_NEEDED  = 9;
  localparam int STATUS_FRAME_ERROR  = 10;
  localparam int STATUS_AXI_ERROR    = 11;
  localparam int STATUS_KEY_FALLBACK = 12;

  localparam int CAMERAS = 12;

  // ==========================================================================
  // Shared bench state
  // ==========================================================================

  int unsigned error_count = 0;
  longint unsigned core_cycle = 0;
  longint unsigned pclk_cycle = 0;
  bit core_checks_on = 0;
  bit apb_checks_on  = 0;
  int lanes = 8;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  // A stall that leaves nothing further to check ends the run
  bit stop_requested = 0;

  function automatic void fatal(string message);
    fail(message);
    stop_requested = 1;
  endfunction

  // Slave settings, changed by the test between frames
  int  read_latency_min     = 2;
  int  read_latency_max     = 2;
  int  arready_percent      = 100;
  int  rvalid_percent       = 100;
  int  write_latency_min    = 1;
  int  write_latency_max    = 1;
  int  awready_percent      = 100;
  int  wready_percent       = 100;
  int  bvalid_percent       = 100;
  bit  random_ids           = 0;
  bit  random_tdest         = 0;
  bit  read_late            = 0;
  bit  read_paused          = 0;
  int  read_error_beat      = -1;
  int  write_error_burst    = -1;
  bit  slaves_follow_reset  = 1;
  bit  write_paused         = 0;
  bit  hold_b_active        = 0;
  int unsigned hold_b_first = 0;
  int unsigned hold_b_last  = 0;
  longint unsigned read_beats   = 0;
  longint unsigned write_bursts = 0;

  // ==========================================================================
  // Memory behind both masters, by 32-byte word address
  // ==========================================================================

  logic [255:0] memory_word [int unsigned];
  int unsigned  write_count [int unsigned];
  bit           responded   [int unsigned];

  function automatic logic [255:0] poison(int unsigned word);
    return {8{word ^ 32'hDEAD_BEEF}};
  endfunction

  function automatic void clear_words(int unsigned first, int unsigned count);
    for (int unsigned i = 0; i < count; i++) begin
      memory_word.delete(first + i);
      write_count.delete(first + i);
      responded.delete(first + i);
    end
  endfunction

  function automatic logic [255:0] read_memory(int unsigned word);
    if (memory_word.exists(word)) begin
      return memory_word[word];
    end
    return poison(word);
  endfunction

  function automatic int unsigned writes_of(int unsigned word);
    if (write_count.exists(word)) begin
      return write_count[word];
    end
    return 0;
  endfunction

  // ==========================================================================
  // Pixel recipes, shared with tests/gen_cases.py
  // ==========================================================================

  localparam int KIND_COPY    = 0;
  localparam int KIND_NUDGE   = 1;
  localparam int KIND_SMOOTH  = 2;
  localparam int KIND_FLAT    = 3;
  localparam int KIND_EXTREME = 4;
  localparam int KIND_NOISE   = 5;

  // Tile kinds by style, indexed by a 4-bit draw
  function automatic int style_kind(int style, int draw);
    case (style)
      0: return KIND_NOISE;
      1: begin
        if (draw < 7) return KIND_SMOOTH;
        if (draw < 9) return KIND_FLAT;
        if (draw < 11) return KIND_EXTREME;
        return KIND_NOISE;
      end
      2: begin
        if (draw < 8) return KIND_COPY;
        if (draw < 12) return KIND_NUDGE;
        if (draw == 12) return KIND_SMOOTH;
        if (draw == 13) return KIND_FLAT;
        if (draw == 14) return KIND_EXTREME;
        return KIND_NOISE;
      end
      4: return KIND_NUDGE;
      default: begin
        if (draw < 11) return KIND_COPY;
        if (draw < 14) return KIND_NUDGE;
        if (draw == 14) return KIND_SMOOTH;
        return KIND_NOISE;
      end
    endcase
  endfunction

  function automatic int unsigned xorshift(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned fnv1a(const ref byte unsigned data[]);
    int unsigned hash = 32'h811C_9DC5;
    foreach (data[i]) begin
      hash = (hash ^ data[i]) * 32'h0100_0193;
    end
    return hash;
  endfunction

  // ==========================================================================
  // Frame cases from tests/cases
  // ==========================================================================

  class FrameCase;
    int index;
    int width;
    int height;
    int tiles;
    int strips;
    int row_words;
    bit desc_key;
    bit coded_key;
    int style;
    int reference;
    int base;
    int unsigned seed;
    int unsigned checksum;
    int payload_count;
    logic [255:0] header_words[];
    logic [255:0] payload_words[];
    int strip_first[];
    byte unsigned pixels[];

    function automatic int pixel_index(int line, int byte_index);
      return line * 2 * width + byte_index;
    endfunction

    function automatic logic [127:0] beat(int line, int beat_index);
      logic [127:0] data;
      for (int i = 0; i < 16; i++) begin
        data[8*i +: 8] = pixels[pixel_index(line, 16 * beat_index + i)];
      end
      return data;
    endfunction

    function automatic logic [31:0] header(int strip, int tile);
      logic [255:0] word = header_words[strip * row_words + tile / 8];
      return word[32 * (tile % 8) +: 32];
    endfunction
  endclass

  FrameCase cases[$];

  function automatic void generate_pixels(FrameCase frame);
    int unsigned state = frame.seed;
    FrameCase base = (frame.base >= 0) ? cases[frame.base] : null;
    bit has_base = frame.base >= 0;
    frame.pixels = new[2 * frame.width * frame.height];
    for (int s = 0; s < frame.strips; s++) begin
      for (int k = 0; k < frame.tiles; k++) begin
        int kind = style_kind(frame.style, xorshift(state) % 16);
        int amplitude = 0;
        int luma = 0;
        int slope = 0;
        int chroma_u = 0;
        int chroma_v = 0;
        int level = 0;
        if ((kind == KIND_COPY || kind == KIND_NUDGE) && !has_base) begin
          fail($sformatf("case %0d: copy tile without a base frame", frame.index));
          return;
        end
        case (kind)
          KIND_NUDGE: begin
            amplitude = 1 << (xorshift(state) % 4);
          end
          KIND_SMOOTH: begin
            luma     = xorshift(state) & 255;
            slope    = int'(xorshift(state) % 7) - 3;
            chroma_u = xorshift(state) & 255;
            chroma_v = xorshift(state) & 255;
          end
          KIND_FLAT: begin
            case (xorshift(state) % 4)
              0: level = 128;
              1: level = 0;
              2: level = 255;
              default: level = 127;
            endcase
          end
          default: ;
        endcase
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < 16; i++) begin
            int position = frame.pixel_index(4 * s + r, 16 * k + i);
            int value = 0;
            case (kind)
              KIND_COPY: value = base.pixels[position];
              KIND_NUDGE: begin
                value = base.pixels[position] + int'(xorshift(state) % (2 * amplitude + 1)) - amplitude;
                value = (value < 0) ? 0 : (value > 255) ? 255 : value;
              end
              KIND_SMOOTH: begin
                if (i % 2 == 0) value = luma + slope * (i / 2) + r;
                else if (i % 4 == 1) value = chroma_u + r;
                else value = chroma_v - r;
              end
              KIND_FLAT: value = level;
              KIND_EXTREME: value = (xorshift(state) & 1) ? 255 : 0;
              default: value = xorshift(state) & 255;
            endcase
            frame.pixels[position] = byte'(value & 255);
          end
        end
      end
    end
  endfunction

  // Parse one run's case file into frames and check each against its recipe
  function automatic void load_cases(string path);
    logic [255:0] image [CASE_WORDS];
    int count;
    foreach (image[i]) image[i] = '0;
    $readmemh(path, image);
    if (image[0][31:0] != 32'h4642_4343 || image[0][95:64] != 1) begin
      fail($sformatf("%s: not a case file", path));
      return;
    end
    count = image[0][63:32];
    for (int n = 0; n < count; n++) begin
      FrameCase frame = new();
      int start = image[1 + n][31:0];
      logic [255:0] info = image[start];
      int words;
      if (info[31:0] != 32'h4652_4D45) begin
        fail($sformatf("%s: frame %0d record missing", path, n));
        return;
      end
      frame.index     = n;
      frame.width     = info[47:32];
      frame.height    = info[63:48];
      frame.desc_key  = info[64];
      frame.coded_key = info[65];
      frame.style     = info[79:72];
      frame.reference = int'(info[95:80]) - 1;
      frame.base      = int'(info[111:96]) - 1;
      frame.seed      = info[159:128];
      frame.checksum  = info[191:160];
      frame.tiles     = frame.width / 8;
      frame.strips    = frame.height / 4;
      frame.row_words = (frame.tiles + 7) / 8;
      words = info[223:192];
      frame.payload_count = info[255:224];
      if (words != frame.strips * frame.row_words) begin
        fail($sformatf("%s: frame %0d has %0d header words", path, n, words));
        return;
      end
      frame.header_words = new[words];
      frame.payload_words = new[frame.payload_count];
      foreach (frame.header_words[i]) frame.header_words[i] = image[start + 1 + i];
      foreach (frame.payload_words[i]) frame.payload_words[i] = image[start + 1 + words + i];

      // Strip starts from the tile offsets
      frame.strip_first = new[frame.strips + 1];
      for (int s = 0; s < frame.strips; s++) begin
        frame.strip_first[s] = frame.header(s, 0) >> 12;
      end
      frame.strip_first[frame.strips] = frame.payload_count;

      cases.push_back(frame);
      generate_pixels(frame);
      if (fnv1a(frame.pixels) != frame.checksum) begin
        fail($sformatf("%s: frame %0d pixels differ from the generator's", path, n));
      end
    end
  endfunction

  // ==========================================================================
  // Frames placed in memory
  // ==========================================================================

  class FrameArea;
    FrameCase frame;
    string label;
    int camera = 0;
    int unsigned hdr_word = 0;
    int unsigned pay_word = 0;
    int strips_expected = 0;
    bit coded_key = 0;
    bit fell_back = 0;
    int reference = 0;
    int next_payload = 0;

    // Tiles of the unfinished strip coded before a line-3 error; the tile of
    // the error beat itself may be coded too
    int partial_tiles = 0;

    function automatic int strip_of_offset(int offset);
      for (int s = 0; s < frame.strips; s++) begin
        if (offset < frame.strip_first[s + 1]) return s;
      end
      return frame.strips;
    endfunction

    function automatic int payload_end();
      return frame.strip_first[strips_expected];
    endfunction

    function automatic int tile_offset(int strip, int tile);
      if (strip >= frame.strips) return frame.payload_count;
      if (tile >= frame.tiles) return frame.strip_first[strip + 1];
      return frame.header(strip, tile) >> 12;
    endfunction

    // Payload words that must be written, and those that may be
    function automatic int payload_required();
      return (partial_tiles == 0) ? payload_end() : tile_offset(strips_expected, partial_tiles);
    endfunction

    function automatic int payload_allowed();
      return (partial_tiles == 0) ? payload_end() : tile_offset(strips_expected, partial_tiles + 1);
    endfunction
  endclass

  FrameArea areas[$];

  // Area holding a word: 1 for a header row word, 2 for a payload word
  function automatic int locate(int unsigned word, output FrameArea found, output int index);
    found = null;
    index = 0;
    foreach (areas[i]) begin
      FrameArea area = areas[i];
      int unsigned header_words = area.frame.strips * area.frame.row_words;
      if (word - area.hdr_word < header_words) begin
        found = area;
        index = word - area.hdr_word;
        return 1;
      end
      if (word - area.pay_word < area.frame.payload_count) begin
        found = area;
        index = word - area.pay_word;
        return 2;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Stream jobs
  // ==========================================================================

  localparam int STREAM_EARLY_TLAST = 1;
  localparam int STREAM_NO_TLAST    = 2;
  localparam int STREAM_CUT         = 3;

  class StreamJob;
    FrameCase frame;
    FrameArea area;
    bit has_area = 0;
    string label;
    int tdest = 0;
    int gap_percent = 0;
    bit quiet_line3 = 0;
    int error_kind = 0;
    int error_line = 0;
    int error_beat = 0;
    bit expect_drop = 0;
    bit hold = 0;
    bit taken = 0;
    bit error_seen = 0;
    bit reset_hit = 0;
    bit finished = 0;
    int wait_cycles = 0;
    int beats_taken = 0;
    longint unsigned error_cycle = 0;
    longint unsigned strip_start_cycle[];
    longint unsigned strip_end_cycle[];

    function new(FrameCase frame, string label, int tdest);
      this.frame = frame;
      this.label = label;
      this.tdest = tdest;
    endfunction
  endclass

  // ==========================================================================
  // Image checks
  // ==========================================================================

  // Compare the written words with the model's image, and every word of the
  // area outside the expected part must be unwritten.
  function automatic void compare_image(FrameArea area);
    FrameCase frame = area.frame;
    int row_words = frame.row_words;
    int mismatches = 0;
    bit unwritten = 0;
    for (int i = 0; i < frame.strips * row_words; i++) begin
      int unsigned word = area.hdr_word + i;
      int unsigned writes = writes_of(word);
      if (i < area.strips_expected * row_words) begin
        if (writes != 1 || read_memory(word) !== frame.header_words[i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("%s: header row %0d word %0d at 0x%08h written %0d times, expected %h, seen %h",
                           area.label, i / row_words, i % row_words, word << 5, writes,
                           frame.header_words[i], read_memory(word)));
          end
        end
      end else if (writes != 0) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: header row %0d of an unfinished strip written at 0x%08h",
                         area.label, i / row_words, word << 5));
        end
      end
    end
    for (int i = 0; i < frame.payload_count; i++) begin
      int unsigned word = area.pay_word + i;
      int unsigned writes = writes_of(word);
      if (i < area.payload_required()) begin
        if (writes != 1 || read_memory(word) !== frame.payload_words[i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("%s: payload word %0d (strip %0d) at 0x%08h written %0d times, expected %h, seen %h",
                           area.label, i, area.strip_of_offset(i), word << 5, writes,
                           frame.payload_words[i], read_memory(word)));
          end
        end
      end else if (i < area.payload_allowed()) begin
        if (writes == 0) begin
          unwritten = 1;
        end else if (writes != 1 || unwritten || read_memory(word) !== frame.payload_words[i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("%s: payload word %0d of the error beat's tile at 0x%08h written %0d times, expected %h, seen %h",
                           area.label, i, word << 5, writes, frame.payload_words[i], read_memory(word)));
          end
        end
      end else if (writes != 0) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: payload word %0d past the frame's end written at 0x%08h",
                         area.label, i, word << 5));
        end
      end
    end
    if (mismatches > 3) begin
      fail($sformatf("%s: %0d words differ from the model's image", area.label, mismatches));
    end
  endfunction

  function automatic logic [255:0] image_word(FrameArea area, bit from_memory, bit header, int index);
    if (!from_memory) begin
      return header ? area.frame.header_words[index] : area.frame.payload_words[index];
    end
    return read_memory((header ? area.hdr_word : area.pay_word) + index);
  endfunction

  // Byte of a tile row holding sample c of subblock b
  function automatic int subblock_byte(int b, int c);
    case (b)
      0: return 2 * c;
      1: return 8 + 2 * c;
      2: return 4 * c + 1;
      default: return 4 * c + 3;
    endcase
  endfunction

  // Decode the image (the model's or the written one) back to pixels
  function automatic int decode_image(FrameArea area, bit from_memory);
    FrameCase frame = area.frame;
    FrameCase reference = (area.reference >= 0) ? cases[area.reference] : null;
    bit has_reference = area.reference >= 0;
    string source = from_memory ? "written image" : "model image";
    int errors = 0;
    int expected_offset = 0;

    for (int s = 0; s < area.strips_expected && errors == 0; s++) begin
      logic [255:0] last_word = image_word(area, from_memory, 1, (s + 1) * frame.row_words - 1);
      int used = frame.tiles - 8 * (frame.row_words - 1);

      // Unused header slots
      if (used < 8 && (last_word >> (32 * used)) != 0) begin
        fail($sformatf("%s %s: strip %0d unused header slots not zero", area.label, source, s));
        errors++;
      end

      for (int k = 0; k < frame.tiles && errors == 0; k++) begin
        logic [255:0] header_word = image_word(area, from_memory, 1, s * frame.row_words + k / 8);
        logic [31:0] header = header_word[32 * (k % 8) +: 32];
        int offset = header[31:12];
        int size = header[11:2];
        int mode = header[1:0];
        int count = (size + 255) / 256;
        logic [511:0] code = '0;
        byte unsigned tile [64];
        int position = 0;
        string where = $sformatf("%s %s: strip %0d tile %0d", area.label, source, s, k);

        if (offset != expected_offset) begin
          fail($sformatf("%s: word offset %0d, expected %0d", where, offset, expected_offset));
          errors++;
          break;
        end
        if (count > 2 || offset + count > area.payload_end()) begin
          fail($sformatf("%s: %0d-bit code at offset %0d runs past the payload", where, size, offset));
          errors++;
          break;
        end
        for (int w = 0; w < count; w++) begin
          code[256 * w +: 256] = image_word(area, from_memory, 0, offset + w);
        end
        expected_offset = offset + count;

        if (area.coded_key && (mode == 0 || mode == 1)) begin
          fail($sformatf("%s: mode %0d in a key frame", where, mode));
          errors++;
          break;
        end
        if (count * 256 > size && (code >> size) != 0) begin
          fail($sformatf("%s: padding bits not zero", where));
          errors++;
          break;
        end

        case (mode)
          0: begin
            if (size != 0 || !has_reference) begin
              fail($sformatf("%s: skip of %0d bits", where, size));
              errors++;
              break;
            end
            for (int r = 0; r < 4; r++) begin
              for (int i = 0; i < 16; i++) begin
                tile[16 * r + i] = reference.pixels[reference.pixel_index(4 * s + r, 16 * k + i)];
              end
            end
          end
          3: begin
            if (size != 512) begin
              fail($sformatf("%s: raw tile of %0d bits", where, size));
              errors++;
              break;
            end
            for (int i = 0; i < 64; i++) tile[i] = code[8 * i +: 8];
          end
          default: begin
            int residual [4][16];
            bit bad = 0;
            for (int b = 0; b < 4; b++) begin
              int width = (code >> position) & 15;
              position += 4;
              if (width > 9) begin
                fail($sformatf("%s: width code %0d", where, width));
                bad = 1;
                break;
              end
              for (int j = 0; j < 16; j++) begin
                int value = (code >> position) & ((1 << width) - 1);
                if (width != 0 && value >= (1 << (width - 1))) value -= 1 << width;
                residual[b][j] = value;
                position += width;
              end
            end
            if (!bad && position != size) begin
              fail($sformatf("%s: header size %0d, code size %0d", where, size, position));
              bad = 1;
            end
            if (!bad && mode == 1 && !has_reference) begin
              fail($sformatf("%s: delta tile without a reference", where));
              bad = 1;
            end
            if (bad) begin
              errors++;
              break;
            end
            for (int r = 0; r < 4; r++) begin
              int rebuilt [16];
              for (int b = 0; b < 4; b++) begin
                for (int c = 0; c < 4; c++) begin
                  rebuilt[subblock_byte(b, c)] = residual[b][4 * r + c];
                end
              end
              for (int i = 0; i < 16; i++) begin
                int predictor;
                int sample;
                if (mode == 1) begin
                  predictor = reference.pixels[reference.pixel_index(4 * s + r, 16 * k + i)];
                end else begin
                  int left = i - ((i % 2 == 0) ? 2 : 4);
                  predictor = (left < 0) ? 128 : tile[16 * r + left];
                end
                sample = predictor + rebuilt[i];
                if (sample < 0 || sample > 255) begin
                  fail($sformatf("%s: decoded sample %0d out of range", where, sample));
                  bad = 1;
                  break;
                end
                tile[16 * r + i] = byte'(sample);
              end
              if (bad) break;
            end
            if (bad) begin
              errors++;
              break;
            end
          end
        endcase

        // Compare with the source pixels
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < 16; i++) begin
            byte unsigned pixel = frame.pixels[frame.pixel_index(4 * s + r, 16 * k + i)];
            if (tile[16 * r + i] != pixel && errors == 0) begin
              fail($sformatf("%s: mode %0d decodes line %0d byte %0d to %0d, source %0d",
                             where, mode, 4 * s + r, 16 * k + i, tile[16 * r + i], pixel));
              errors++;
            end
          end
        end
      end
    end

    if (errors == 0 && expected_offset != area.payload_end()) begin
      fail($sformatf("%s %s: tiles use %0d payload words, image has %0d",
                     area.label, source, expected_offset, area.payload_end()));
      errors++;
    end
    return errors;
  endfunction

endpackage
