// ============================================================================
// held_env.sv  Tile former, with or without the lanes, for the held proof
// ============================================================================

module former_held_env
  import fbc_pkg::*;
#(
  parameter int LANES    = 4,
  parameter bit RESIDUAL = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic [3:0]   s_axis_tdest,
  input  logic         fs_ack,
  input  logic         fs_drop,
  input  logic         fs_slot,
  input  logic         fs_key,
  input  logic [1:0]   fs_ref_id,
  input  logic [8:0]   fs_width_tiles,
  input  logic [9:0]   fs_strips,
  input  logic         stop,
  input  logic         sink_ready,
  input  logic         ref_valid,
  input  logic [511:0] ref_tile,
  input  logic [1:0]   ref_id,
  input  logic         rs_ready,
  input  logic         ms_valid,
  input  logic         ms_ready
);

  // ==========================================================================
  // Tile former
  // ==========================================================================

  logic         s_axis_tready;
  logic         fs_req;
  logic [3:0]   fs_camera;
  logic         line_error;
  logic         line_error_slot;
  logic         former_idle;
  logic         row_valid;
  logic         row_ready;
  logic [127:0] row_data;
  logic [1:0]   row_index;
  tile_ctx_t    row_ctx;
  logic [3:0]   row_abandoned;
  logic [7:0]   stamp_now;

  fbc_tile_former #(
    .LANES (LANES)
  ) u_tile_former (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_en         (port_en),
    .scan_en         (1'b0),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tdest    (s_axis_tdest),
    .fs_req          (fs_req),
    .fs_camera       (fs_camera),
    .fs_ack          (fs_ack),
    .fs_drop         (fs_drop),
    .fs_slot         (fs_slot),
    .fs_key          (fs_key),
    .fs_ref_id       (fs_ref_id),
    .fs_width_tiles  (fs_width_tiles),
    .fs_strips       (fs_strips),
    .stop            (stop),
    .line_error      (line_error),
    .line_error_slot (line_error_slot),
    .former_idle     (former_idle),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .row_index       (row_index),
    .row_ctx         (row_ctx),
    .row_abandoned   (row_abandoned),
    .stamp_now       (stamp_now)
  );

  // ==========================================================================
  // Row sink
  // ==========================================================================

  // Without the residual unit, row_ready is free in every cycle
  if (RESIDUAL) begin : g_residual
    logic            ref_ready;
    logic            rs_valid;
    tile_ctx_t       rs_ctx;
    logic [3:0][3:0] rs_delta_width;
    logic [3:0][3:0] rs_intra_width;
    logic [5:0]      rs_delta_sum;
    logic [5:0]      rs_intra_sum;
    logic [511:0]    rs_pixels;
    logic [511:0]    rs_reference;

    fbc_residual #(
      .LANES (LANES)
    ) u_residual (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .row_valid      (row_valid),
      .row_ready      (row_ready),
      .row_data       (row_data),
      .row_index      (row_index),
      .row_ctx        (row_ctx),
      .row_abandoned  (row_abandoned),
      .ref_valid      (ref_valid),
      .ref_ready      (ref_ready),
      .ref_tile       (ref_tile),
      .ref_id         (ref_id),
      .rs_valid       (rs_valid),
      .rs_ready       (rs_ready),
      .rs_ctx         (rs_ctx),
      .rs_delta_width (rs_delta_width),
      .rs_intra_width (rs_intra_width),
      .rs_delta_sum   (rs_delta_sum),
      .rs_intra_sum   (rs_intra_sum),
      .rs_pixels      (rs_pixels),
      .rs_reference   (rs_reference),
      .ms_valid       (ms_valid),
      .ms_ready       (ms_ready)
    );
  end else begin : g_free_sink
    assign row_ready = sink_ready;
  end

endmodule
