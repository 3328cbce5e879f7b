// ============================================================================
// fbc_packer.sv  Subblock codes into the tile image and words
// ============================================================================

module fbc_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ms_valid,
  output logic               ms_ready,
  input  fbc_pkg::tile_ctx_t ms_ctx,
  input  logic [1:0]         ms_mode,
  input  logic [9:0]         ms_size,
  input  logic [3:0][3:0]    ms_width,
  input  logic [511:0]       rs_pixels,
  input  logic [511:0]       rs_reference,

  output logic               pk_valid,
  input  logic               pk_ready,
  output logic               pk_has_word,
  output logic [255:0]       pk_word,
  output logic               pk_tile_end,
  output logic [1:0]         pk_mode,
  output logic [9:0]         pk_size,
  output fbc_pkg::tile_ctx_t pk_ctx
);

  import fbc_pkg::*;

  // ==========================================================================
  // Sample layout
  // ==========================================================================

  // Byte of a tile row holding sample c of a subblock (YUYV order)
  function automatic int sample_byte(input int block, input int column);
    case (block)
      0:       return 2 * column;
      1:       return 8 + 2 * column;
      2:       return 4 * column + 1;
      default: return 4 * column + 3;
    endcase
  endfunction

  // Same component one sample to the left, -1 at the row start
  function automatic int left_byte(input int byte_index);
    int step;
    step = (byte_index % 2 == 0) ? 2 : 4;
    return (byte_index >= step) ? byte_index - step : -1;
  endfunction

  // Shifts of 0 to 18 units of 16 bits as one-hot base-3 digits, so each
  // shifter stage is a three-way AND-OR (AO222)
  typedef struct packed {
    logic [2:0] ones;
    logic [2:0] threes;
    logic [2:0] nines;
  } shift_t;

  function automatic shift_t shift_digits(input logic [4:0] units);
    shift_t digits;
    digits = '0;
    for (int d = 0; d < 3; d++) begin
      digits.ones[d]   = (units % 5'd3) == 5'(d);
      digits.threes[d] = ((units / 5'd3) % 5'd3) == 5'(d);
      digits.nines[d]  = (units / 5'd9) == 5'(d);
    end
    return digits;
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic gated_clk;
  logic residual_valid;
  logic image_valid;

  fbc_clock_gate u_packer_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || ms_valid || residual_valid || image_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Stage 1: residuals of the chosen mode
  // ==========================================================================

  logic                  take;
  logic                  image_load;
  logic [3:0][15:0][8:0] residual;
  logic [3:0][15:0][8:0] residual_q;
  logic [3:0][9:1]       residual_width_hot;
  logic [3:0][3:0]       residual_width;
  shift_t                residual_shift_low;
  shift_t                residual_shift_high;
  shift_t                residual_shift_pair;
  logic                  residual_raw;
  logic [1:0]            residual_words;
  logic [1:0]            residual_mode;
  logic [9:0]            residual_size;
  tile_ctx_t             residual_ctx;

  assign ms_ready = !(residual_valid && image_valid);
  assign take     = ms_valid && ms_ready;

  // Raw tiles pass their samples through with a zero predictor
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 16; j++) begin
        logic [7:0] sample;
        logic [7:0] predictor;
        logic [8:0] position;
        int         left;

        position = 9'(128 * (j / 4) + 8 * sample_byte(s, j % 4));
        left     = left_byte(sample_byte(s, j % 4));
        sample   = rs_pixels[position +: 8];

        if (ms_mode == MODE_DELTA) begin
          predictor = rs_reference[position +: 8];
        end else if (ms_mode == MODE_INTRA && left < 0) begin
          predictor = 8'd128;
        end else if (ms_mode == MODE_INTRA) begin
          predictor = rs_pixels[128 * (j / 4) + 8 * left +: 8];
        end else begin
          predictor = 8'd0;
        end

        residual[s][j] = {1'b0, sample} - {1'b0, predictor};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (take) begin
      residual_valid <= 1'b1;
    end else if (image_load) begin
      residual_valid <= 1'b0;
    end
  end

  logic residual_clk;

  fbc_clock_gate u_residual_clock_gate (
    .clk       (clk),
    .enable    ((take && ms_mode != MODE_SKIP) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_q <= residual;
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      residual_width      <= ms_width;
      residual_shift_low  <= shift_digits(5'(ms_width[0]));
      residual_shift_high <= shift_digits(5'(ms_width[2]));
      residual_shift_pair <= shift_digits(5'(ms_width[0]) + 5'(ms_width[1]));
      residual_raw        <= ms_mode == MODE_RAW;
      residual_mode       <= ms_mode;
      residual_size       <= ms_size;
      residual_ctx        <= ms_ctx;
      for (int s = 0; s < 4; s++) begin
        for (int w = 1; w <= 9; w++) begin
          residual_width_hot[s][w] <= ms_width[s] == 4'(w);
        end
      end
      if (ms_mode == MODE_SKIP || ms_ctx.abort) begin
        residual_words <= 2'd0;
      end else if (ms_size > 10'd256) begin
        residual_words <= 2'd2;
      end else begin
        residual_words <= 2'd1;
      end
    end else if (residual_valid && !image_load) begin
      residual_ctx.stalled <= 1'b1;
    end
  end

  // ==========================================================================
  // Stage 2: subblock codes placed into the tile image
  // ==========================================================================

  // Width code, then sample j at bit 4 + j w, least significant bit first
  function automatic logic [147:0] subblock_code(
    input logic [15:0][8:0] samples,
    input logic [3:0]       width,
    input logic [9:1]       width_hot
  );
    logic [147:0] code;
    code = 148'(width);
    for (int w = 1; w <= 9; w++) begin
      for (int j = 0; j < 16; j++) begin
        for (int b = 0; b < w; b++) begin
          code[4 + j * w + b] = code[4 + j * w + b] | (width_hot[w] & samples[j][b]);
        end
      end
    end
    return code;
  endfunction

  // Code pairs 0 and 1, 2 and 3, then the pairs. A code of width w is
  // 4 + 16 w bits, so every shift is 4 or 8 bits plus 16-bit units.
  function automatic logic [511:0] shift_units(input logic [511:0] value, input shift_t digits);
    logic [511:0] shifted;
    shifted = ({512{digits.ones[0]}} & value) |
              ({512{digits.ones[1]}} & (value << 16)) |
              ({512{digits.ones[2]}} & (value << 32));
    shifted = ({512{digits.threes[0]}} & shifted) |
              ({512{digits.threes[1]}} & (shifted << 48)) |
              ({512{digits.threes[2]}} & (shifted << 96));
    shifted = ({512{digits.nines[0]}} & shifted) |
              ({512{digits.nines[1]}} & (shifted << 144)) |
              ({512{digits.nines[2]}} & (shifted << 288));
    return shifted;
  endfunction

  logic [3:0][147:0] code;
  logic [295:0]      pair_low;
  logic [295:0]      pair_high;
  logic [511:0]      raw_image;
  logic [511:0]      packed_image;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      code[s] = subblock_code(residual_q[s], residual_width[s], residual_width_hot[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 16; j++) begin
        raw_image[128 * (j / 4) + 8 * sample_byte(s, j % 4) +: 8] = residual_q[s][j][7:0];
      end
    end
  end

  assign pair_low     = 296'(shift_units(512'(code[1]) << 4, residual_shift_low)) | 296'(code[0]);
  assign pair_high    = 296'(shift_units(512'(code[3]) << 4, residual_shift_high)) | 296'(code[2]);
  assign packed_image = shift_units(512'(pair_high) << 8, residual_shift_pair) | 512'(pair_low);

  // ==========================================================================
  // Stage 3: words to the writer
  // ==========================================================================

  logic [255:0] image_low;
  logic [255:0] image_high;
  logic         image_low_clk;
  logic         image_high_clk;
  logic         word_shift;
  logic [511:0] image_next;

  assign image_load = residual_valid && (!image_valid || (pk_ready && pk_tile_end));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      image_valid <= 1'b0;
    end else if (image_load) begin
      image_valid <= 1'b1;
    end else if (pk_ready && pk_tile_end) begin
      image_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (image_load) begin
      pk_has_word <= residual_words != 2'd0;
      pk_tile_end <= residual_words != 2'd2;
      pk_mode     <= residual_mode;
      pk_size     <= residual_size;
      pk_ctx      <= residual_ctx;
    end else if (pk_valid && pk_ready) begin
      pk_tile_end <= 1'b1;
    end else if (pk_valid) begin
      pk_ctx.stalled <= 1'b1;
    end
  end

  // The upper word is loaded only for two-word tiles and moves down once
  // the lower word is taken
  assign word_shift = pk_valid && pk_ready && !pk_tile_end;
  assign image_next = residual_raw ? raw_image : packed_image;

  fbc_clock_gate u_image_low_clock_gate (
    .clk       (clk),
    .enable    ((image_load && residual_words != 2'd0) || word_shift || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (image_low_clk)
  );

  fbc_clock_gate u_image_high_clock_gate (
    .clk       (clk),
    .enable    ((image_load && residual_words == 2'd2) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (image_high_clk)
  );

  always_ff @(posedge image_low_clk) begin
    image_low <= word_shift ? image_high : image_next[255:0];
  end

  always_ff @(posedge image_high_clk) begin
    image_high <= image_next[511:256];
  end

  assign pk_valid = image_valid;
  assign pk_word  = image_low;

endmodule
