// ============================================================================
// fbc_residual.sv  Tile residuals, subblock widths and tile store
// ============================================================================

module fbc_residual #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               row_valid,
  output logic               row_ready,
  input  logic [127:0]       row_data,
  input  logic [1:0]         row_index,
  input  fbc_pkg::tile_ctx_t row_ctx,
  input  logic [3:0]         row_abandoned,

  input  logic               ref_valid,
  output logic               ref_ready,
  input  logic [511:0]       ref_tile,
  input  logic [1:0]         ref_id,

  output logic               rs_valid,
  input  logic               rs_ready,
  output fbc_pkg::tile_ctx_t rs_ctx,
  output logic [3:0][3:0]    rs_delta_width,
  output logic [3:0][3:0]    rs_intra_width,
  output logic [5:0]         rs_delta_sum,
  output logic [5:0]         rs_intra_sum,
  output logic [511:0]       rs_pixels,
  output logic [511:0]       rs_reference,

  input  logic               ms_valid,
  input  logic               ms_ready
);

  localparam int HALVES = 8 / LANES;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Control runs on the unit gate. Wide registers load through gates of
  // their own rather than through enable muxes.
  logic gated_clk;
  logic clock_enable;
  logic row_q_valid;
  logic ref_q_valid;
  logic out_valid;

  assign clock_enable = !rst_n || row_valid || row_q_valid || out_valid ||
                        (ref_valid && !ref_q_valid);

  fbc_clock_gate u_lanes_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Row register
  // ==========================================================================

  logic [127:0]       row_q_data;
  logic [1:0]         row_q_index;
  fbc_pkg::tile_ctx_t row_q_ctx;
  logic               row_done;

  assign row_ready = !row_q_valid || row_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      row_q_valid <= 1'b0;
    end else if (row_ready) begin
      row_q_valid <= row_valid;
    end
  end

  logic row_clk;

  fbc_clock_gate u_row_clock_gate (
    .clk       (clk),
    .enable    ((row_valid && row_ready) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q_data  <= row_data;
    row_q_index <= row_index;
    row_q_ctx   <= row_ctx;
  end

  // ==========================================================================
  // Reference register
  // ==========================================================================

  logic [511:0] ref_q_tile;
  logic [1:0]   ref_q_id;
  logic         needs_reference;
  logic         waits_reference;
  logic         reference_match;
  logic         reference_drop;
  logic         reference_consume;
  logic         tile_done;

  // A row of an abandoned job uses its reference if it is already held, and
  // otherwise goes on without it, because the job's data is discarded
  assign needs_reference   = !row_q_ctx.key && !row_q_ctx.abort;
  assign waits_reference   = needs_reference && !row_abandoned[row_q_ctx.ref_id];
  assign reference_match   = ref_q_valid && (ref_q_id == row_q_ctx.ref_id);
  assign reference_drop    = row_q_valid && waits_reference && ref_q_valid && !reference_match;
  assign reference_consume = tile_done && needs_reference && reference_match;
  assign ref_ready         = !ref_q_valid || reference_drop || reference_consume;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ref_q_valid <= 1'b0;
    end else if (ref_ready) begin
      ref_q_valid <= ref_valid;
    end
  end

  logic reference_clk;

  fbc_clock_gate u_reference_clock_gate (
    .clk       (clk),
    .enable    ((ref_valid && ref_ready) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    ref_q_tile <= ref_tile;
    ref_q_id   <= ref_id;
  end

  // ==========================================================================
  // Lane control
  // ==========================================================================

  logic tile_end;
  logic lane_step;
  logic upper_half;

  // Row 3 and abort markers close a record, which needs the output slot
  assign tile_end  = row_q_ctx.abort || (row_q_index == 2'd3);
  assign lane_step = row_q_valid && (reference_match || !waits_reference) &&
                     !(tile_end && out_valid);
  assign row_done  = lane_step && (HALVES == 1 || upper_half || row_q_ctx.abort);
  assign tile_done = row_done && tile_end;

  if (HALVES == 2) begin : g_halves
    logic upper_half_q;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        upper_half_q <= 1'b0;
      end else if (lane_step) begin
        upper_half_q <= !row_done;
      end
    end

    assign upper_half = upper_half_q;
  end else begin : g_whole_row
    assign upper_half = 1'b0;
  end

  // ==========================================================================
  // Residual lanes
  // ==========================================================================

  // Lane l takes pixel LANES*h + l of the row in half h, its Y byte and its
  // chroma byte (U for even pixels, V for odd ones)
  logic [127:0] reference_row;
  logic [HALVES-1:0][LANES-1:0][7:0] luma_sample;
  logic [HALVES-1:0][LANES-1:0][7:0] luma_left;
  logic [HALVES-1:0][LANES-1:0][7:0] luma_reference;
  logic [HALVES-1:0][LANES-1:0][7:0] chroma_sample;
  logic [HALVES-1:0][LANES-1:0][7:0] chroma_left;
  logic [HALVES-1:0][LANES-1:0][7:0] chroma_reference;

  assign reference_row = ref_q_tile[128 * row_q_index +: 128];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int PIXEL = LANES * h + l;

      assign luma_sample[h][l]      = row_q_data[16 * PIXEL +: 8];
      assign luma_reference[h][l]   = reference_row[16 * PIXEL +: 8];
      assign chroma_sample[h][l]    = row_q_data[16 * PIXEL + 8 +: 8];
      assign chroma_reference[h][l] = reference_row[16 * PIXEL + 8 +: 8];

      if (PIXEL >= 1) begin : g_luma_left
        assign luma_left[h][l] = row_q_data[16 * PIXEL - 16 +: 8];
      end else begin : g_luma_origin
        assign luma_left[h][l] = 8'd128;
      end

      if (PIXEL >= 2) begin : g_chroma_left
        assign chroma_left[h][l] = row_q_data[16 * PIXEL - 24 +: 8];
      end else begin : g_chroma_origin
        assign chroma_left[h][l] = 8'd128;
      end
    end
  end

  // A residual r needs width 0 when zero, else one more than the bit length
  // of r XOR its sign, so each subblock keeps an OR of those magnitudes and
  // an OR of the signs
  logic [3:0][7:0] delta_row_mask;
  logic [3:0]      delta_row_negative;
  logic [3:0][7:0] intra_row_mask;
  logic [3:0]      intra_row_negative;

  always_comb begin
    delta_row_mask     = '0;
    delta_row_negative = '0;
    intra_row_mask     = '0;
    intra_row_negative = '0;

    for (int l = 0; l < LANES; l++) begin
      logic [7:0] luma;
      logic [7:0] luma_pred_left;
      logic [7:0] luma_pred_reference;
      logic [7:0] chroma;
      logic [7:0] chroma_pred_left;
      logic [7:0] chroma_pred_reference;
      logic [8:0] luma_delta;
      logic [8:0] luma_intra;
      logic [8:0] chroma_delta;
      logic [8:0] chroma_intra;
      int         luma_block;
      int         chroma_block;

      if (HALVES == 2 && upper_half) begin
        luma                  = luma_sample[HALVES-1][l];
        luma_pred_left        = luma_left[HALVES-1][l];
        luma_pred_reference   = luma_reference[HALVES-1][l];
        chroma                = chroma_sample[HALVES-1][l];
        chroma_pred_left      = chroma_left[HALVES-1][l];
        chroma_pred_reference = chroma_reference[HALVES-1][l];
      end else begin
        luma                  = luma_sample[0][l];
        luma_pred_left        = luma_left[0][l];
        luma_pred_reference   = luma_reference[0][l];
        chroma                = chroma_sample[0][l];
        chroma_pred_left      = chroma_left[0][l];
        chroma_pred_reference = chroma_reference[0][l];
      end

      luma_delta   = {1'b0, luma} - {1'b0, luma_pred_reference};
      luma_intra   = {1'b0, luma} - {1'b0, luma_pred_left};
      chroma_delta = {1'b0, chroma} - {1'b0, chroma_pred_reference};
      chroma_intra = {1'b0, chroma} - {1'b0, chroma_pred_left};

      // Subblocks: Y0-Y3, Y4-Y7, U, V
      luma_block   = ((LANES == 8 && l >= 4) || (LANES == 4 && upper_half)) ? 1 : 0;
      chroma_block = (l % 2 == 0) ? 2 : 3;

      delta_row_mask[luma_block]       |= luma_delta[7:0] ^ {8{luma_delta[8]}};
      delta_row_negative[luma_block]   |= luma_delta[8];
      intra_row_mask[luma_block]       |= luma_intra[7:0] ^ {8{luma_intra[8]}};
      intra_row_negative[luma_block]   |= luma_intra[8];
      delta_row_mask[chroma_block]     |= chroma_delta[7:0] ^ {8{chroma_delta[8]}};
      delta_row_negative[chroma_block] |= chroma_delta[8];
      intra_row_mask[chroma_block]     |= chroma_intra[7:0] ^ {8{chroma_intra[8]}};
      intra_row_negative[chroma_block] |= chroma_intra[8];
    end
  end

  // ==========================================================================
  // Tile accumulation
  // ==========================================================================

  logic [3:0][7:0]   delta_mask;
  logic [3:0]        delta_negative;
  logic [3:0][7:0]   intra_mask;
  logic [3:0]        intra_negative;
  logic [2:0][127:0] tile_rows;
  logic              tile_stalled;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      delta_mask     <= '0;
      delta_negative <= '0;
      intra_mask     <= '0;
      intra_negative <= '0;
    end else if (tile_done) begin
      delta_mask     <= '0;
      delta_negative <= '0;
      intra_mask     <= '0;
      intra_negative <= '0;
    end else if (lane_step) begin
      delta_mask     <= delta_mask | delta_row_mask;
      delta_negative <= delta_negative | delta_row_negative;
      intra_mask     <= intra_mask | intra_row_mask;
      intra_negative <= intra_negative | intra_row_negative;
    end
  end

  // Waits on a reference or on the output slot mark the tile
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tile_stalled <= 1'b0;
    end else if (tile_done) begin
      tile_stalled <= 1'b0;
    end else if (row_q_valid && !lane_step) begin
      tile_stalled <= 1'b1;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_tile_row
    logic         tile_row_clk;
    logic [127:0] tile_row_q;

    fbc_clock_gate u_tile_row_clock_gate (
      .clk       (clk),
      .enable    ((row_done && !tile_end && row_q_index == 2'(r)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (tile_row_clk)
    );

    always_ff @(posedge tile_row_clk) begin
      tile_row_q <= row_q_data;
    end

    assign tile_rows[r] = tile_row_q;
  end

  // ==========================================================================
  // Output slot
  // ==========================================================================

  // The slot keeps pixels and reference until the tile leaves mode select,
  // because the packer reads them then.
  logic [3:0][7:0] out_delta_mask;
  logic [3:0]      out_delta_negative;
  logic [3:0][7:0] out_intra_mask;
  logic [3:0]      out_intra_negative;
  logic            widths_pending;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      widths_pending <= 1'b0;
    end else if (tile_done) begin
      out_valid      <= 1'b1;
      widths_pending <= 1'b1;
    end else begin
      if (ms_valid && ms_ready) begin
        out_valid <= 1'b0;
      end
      widths_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_done) begin
      out_delta_mask     <= delta_mask | delta_row_mask;
      out_delta_negative <= delta_negative | delta_row_negative;
      out_intra_mask     <= intra_mask | intra_row_mask;
      out_intra_negative <= intra_negative | intra_row_negative;
    end
  end

  logic pixels_clk;
  logic store_reference_clk;

  fbc_clock_gate u_pixels_clock_gate (
    .clk       (clk),
    .enable    ((tile_done && !row_q_ctx.abort) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pixels_clk)
  );

  fbc_clock_gate u_store_reference_clock_gate (
    .clk       (clk),
    .enable    (reference_consume || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (store_reference_clk)
  );

  always_ff @(posedge pixels_clk) begin
    rs_pixels <= {row_q_data, tile_rows};
  end

  always_ff @(posedge store_reference_clk) begin
    rs_reference <= ref_q_tile;
  end

  // ==========================================================================
  // Widths and sizes
  // ==========================================================================

  function automatic logic [3:0] subblock_width(input logic [7:0] mask, input logic negative);
    logic [3:0] width;
    width = negative ? 4'd1 : 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        width = 4'(b + 2);
      end
    end
    return width;
  endfunction

  logic [3:0][3:0] delta_width;
  logic [3:0][3:0] intra_width;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      delta_width[s] = subblock_width(out_delta_mask[s], out_delta_negative[s]);
      intra_width[s] = subblock_width(out_intra_mask[s], out_intra_negative[s]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (widths_pending) begin
      rs_delta_width <= delta_width;
      rs_intra_width <= intra_width;
      rs_delta_sum   <= 6'(delta_width[0]) + 6'(delta_width[1]) +
                        6'(delta_width[2]) + 6'(delta_width[3]);
      rs_intra_sum   <= 6'(intra_width[0]) + 6'(intra_width[1]) +
                        6'(intra_width[2]) + 6'(intra_width[3]);
    end
  end

  // ==========================================================================
  // Summary handshake
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else if (widths_pending) begin
      rs_valid <= 1'b1;
    end else if (rs_ready) begin
      rs_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_done) begin
      rs_ctx         <= row_q_ctx;
      rs_ctx.stalled <= row_q_ctx.stalled || tile_stalled;
    end else if (rs_valid && !rs_ready) begin
      rs_ctx.stalled <= 1'b1;
    end
  end

endmodule
