  logic            rs_valid;
  logic            rs_ready;
  tile_ctx_t       rs_ctx;
  logic [3:0][3:0] rs_delta_width;
  logic [3:0][3:0] rs_intra_width;
  logic [5:0]      rs_delta_sum;
  logic [5:0]      rs_intra_sum;
  logic [511:0]    rs_pixels;
  logic [511:0]    rs_reference;
  logic            ms_valid;
  logic            ms_ready;
  tile_ctx_t       ms_ctx;
  logic [1:0]      ms_mode;
  logic [9:0]      ms_size;
  logic [3:0][3:0] ms_width;

  fbc_residual #(
    .LANES (LANES)
  ) u_residual (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .row_index      (row_index),
    .row_ctx        (row_ctx),
    .row_abandoned  (4'd0),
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

  fbc_mode_select u_mode_select (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_ctx         (rs_ctx),
    .rs_delta_width (rs_delta_width),
    .rs_intra_width (rs_intra_width),
    .rs_delta_sum   (rs_delta_sum),
    .rs_intra_sum   (rs_intra_sum),
    .ms_valid       (ms_valid),
    .ms_ready       (ms_ready),
    .ms_ctx         (ms_ctx),
    .ms_mode        (ms_mode),
    .ms_size        (ms_size),
    .ms_width       (ms_width)
  );

  fbc_packer u_packer (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .scan_en        (scan_en),
    .ms_valid       (ms_valid),
    .ms_ready       (ms_ready),
    .ms_ctx         (ms_ctx),
    .ms_mode        (ms_mode),
    .ms_size        (ms_size),
    .ms_width       (ms_width),
    .rs_pixels      (rs_pixels),
    .rs_reference   (rs_reference),
    .pk_valid       (pk_valid),
    .pk_ready       (pk_ready),
    .pk_has_word    (pk_has_word),
    .pk_word        (pk_word),
    .pk_tile_end    (pk_tile_end),
    .pk_mode        (pk_mode),
    .pk_size        (pk_size),
    .pk_ctx         (pk_ctx)
  );
