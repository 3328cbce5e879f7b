// ============================================================================
// fbc_mode_select.sv  Tile mode by coded size
// ============================================================================

module fbc_mode_select (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               rs_valid,
  output logic               rs_ready,
  input  fbc_pkg::tile_ctx_t rs_ctx,
  input  logic [3:0][3:0]    rs_delta_width,
  input  logic [3:0][3:0]    rs_intra_width,
  input  logic [5:0]         rs_delta_sum,
  input  logic [5:0]         rs_intra_sum,

  output logic               ms_valid,
  input  logic               ms_ready,
  output fbc_pkg::tile_ctx_t ms_ctx,
  output logic [1:0]         ms_mode,
  output logic [9:0]         ms_size,
  output logic [3:0][3:0]    ms_width
);

  import fbc_pkg::*;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;

  fbc_clock_gate u_mode_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || rs_valid || ms_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Mode
  // ==========================================================================

  // Sizes are 16 (1 + sum of widths), so a sum of 31 is exactly 512 bits
  logic       delta_fits;
  logic       intra_fits;
  logic       delta_not_larger;
  logic [1:0] mode;
  logic [9:0] size;

  assign delta_fits       = rs_delta_sum <= 6'd31;
  assign intra_fits       = rs_intra_sum <= 6'd31;
  assign delta_not_larger = rs_delta_sum <= rs_intra_sum;

  always_comb begin
    if (rs_ctx.abort) begin
      mode = MODE_SKIP;
    end else if (rs_ctx.key) begin
      mode = intra_fits ? MODE_INTRA : MODE_RAW;
    end else if (rs_delta_sum == 6'd0) begin
      mode = MODE_SKIP;
    end else if (delta_fits && delta_not_larger) begin
      mode = MODE_DELTA;
    end else if (intra_fits) begin
      mode = MODE_INTRA;
    end else begin
      mode = MODE_RAW;
    end
  end

  always_comb begin
    case (mode)
      MODE_DELTA: size = {rs_delta_sum + 6'd1, 4'd0};
      MODE_INTRA: size = {rs_intra_sum + 6'd1, 4'd0};
      MODE_RAW:   size = 10'd512;
      default:    size = 10'd0;
    endcase
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign rs_ready = !ms_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ms_valid <= 1'b0;
    end else if (rs_ready) begin
      ms_valid <= rs_valid;
    end else if (ms_ready) begin
      ms_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rs_valid && rs_ready) begin
      ms_ctx   <= rs_ctx;
      ms_mode  <= mode;
      ms_size  <= size;
      ms_width <= (mode == MODE_DELTA) ? rs_delta_width : rs_intra_width;
    end else if (ms_valid && !ms_ready) begin
      ms_ctx.stalled <= 1'b1;
    end
  end

endmodule
