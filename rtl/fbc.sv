// ============================================================================
// fbc.sv  Rudderfish-FBC top level
// ============================================================================

module fbc #(
  parameter int LANES = 4
) (
  // Clocks, resets, test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Pixel stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic [3:0]   s_axis_tdest,

  // Reference read master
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
  input  logic [3:0]   m_ref_rid,
  input  logic [255:0] m_ref_rdata,
  input  logic [1:0]   m_ref_rresp,
  input  logic         m_ref_rlast,
  input  logic         m_ref_rvalid,
  output logic         m_ref_rready,

  // Output write master
  output logic [3:0]   m_out_awid,
  output logic [31:0]  m_out_awaddr,
  output logic [7:0]   m_out_awlen,
  output logic [2:0]   m_out_awsize,
  output logic [1:0]   m_out_awburst,
  output logic         m_out_awlock,
  output logic [3:0]   m_out_awcache,
  output logic [2:0]   m_out_awprot,
  output logic [3:0]   m_out_awqos,
  output logic         m_out_awvalid,
  input  logic         m_out_awready,
  output logic [255:0] m_out_wdata,
  output logic [31:0]  m_out_wstrb,
  output logic         m_out_wlast,
  output logic         m_out_wvalid,
  input  logic         m_out_wready,
  input  logic [3:0]   m_out_bid,
  input  logic [1:0]   m_out_bresp,
  input  logic         m_out_bvalid,
  output logic         m_out_bready,

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  import fbc_pkg::*;

  // Chains are stitched in the layout
  assign scan_out = 16'h0000;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_port_en;
  logic core_logic_rst_n;
  logic apb_port_en;
  logic apb_logic_rst_n;

  fbc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .port_en    (core_port_en),
    .rst_n      (core_logic_rst_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .port_en    (apb_port_en),
    .rst_n      (apb_logic_rst_n)
  );

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  // Frame start
  logic        fs_req;
  logic [3:0]  fs_camera;
  logic        fs_ack;
  logic        fs_drop;
  logic        fs_slot;
  logic        fs_key;
  logic [1:0]  fs_ref_id;
  logic [8:0]  fs_width_tiles;
  logic [9:0]  fs_strips;
  logic        line_error;
  logic        line_error_slot;
  logic        former_idle;
  logic        stop;
  logic [7:0]  stamp_now;

  // Reference job
  logic        job_valid;
  logic        job_ready;
  logic [1:0]  job_id;
  logic [3:0]  job_camera;
  logic [3:0]  job_tag;
  logic [31:0] job_hdr_base;
  logic [31:0] job_pay_base;
  logic [8:0]  job_width_tiles;
  logic [9:0]  job_strips;
  logic        job_abort;
  logic [1:0]  job_abort_id;
  logic [3:0]  cam_select;
  logic        cam_valid;
  logic [3:0]  cam_tag;
  logic [9:0]  cam_count;
  logic        fetch_idle;
  logic        read_error;

  // Rows
  logic        row_valid;
  logic        row_ready;
  logic [127:0] row_data;
  logic [1:0]  row_index;
  tile_ctx_t   row_ctx;
  logic [3:0]  row_abandoned;

  // Reference tiles
  logic        ref_valid;
  logic        ref_ready;
  logic [511:0] ref_tile;
  logic [1:0]  ref_id;

  // Coded words
  logic        pk_valid;
  logic        pk_ready;
  logic        pk_has_word;
  logic [255:0] pk_word;
  logic        pk_tile_end;
  logic [1:0]  pk_mode;
  logic [9:0]  pk_size;
  tile_ctx_t   pk_ctx;

  // Writer and register file
  logic [1:0][31:0] slot_hdr_base;
  logic [1:0][31:0] slot_pay_base;
  logic [1:0][8:0]  slot_width_tiles;
  logic        strip_done;
  logic        strip_done_slot;
  logic        frame_done;
  logic        frame_done_slot;
  logic        frame_done_error;
  logic        write_error;
  logic        lat_valid;
  logic [7:0]  lat_cycles;
  logic        writer_idle;

  // Register access
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;
  logic        irq_core;

  // Coding path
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

  // Fetch to decoder
  logic head_valid;
  logic [1:0] head_id;
  logic [8:0] head_width_tiles;
  logic [9:0] head_strips;
  logic head_closed;
  logic head_aborted;
  logic [5:0] head_header_end;
  logic [8:0] head_payload_end;
  logic head_pop;
  logic kill_valid;
  logic [1:0] kill_id;
  logic [5:0] header_written;
  logic [8:0] payload_issued;
  logic [8:0] payload_written;
  logic payload_beat;
  logic [255:0] beat_data;
  logic [5:0] header_consumed;
  logic [8:0] payload_consumed;
  logic window_read;
  logic [7:0] window_address;
  logic [255:0] window_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  fbc_tile_former #(
    .LANES (LANES)
  ) u_tile_former (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .port_en         (core_port_en),
    .scan_en         (scan_en),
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
    .line_error      (line_error),
    .line_error_slot (line_error_slot),
    .former_idle     (former_idle),
    .stop            (stop),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .row_data        (row_data),
    .row_index       (row_index),
    .row_ctx         (row_ctx),
    .row_abandoned   (row_abandoned),
    .stamp_now       (stamp_now)
  );

  fbc_ref_fetch u_ref_fetch (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .port_en         (core_port_en),
    .scan_en         (scan_en),
    .m_ref_arid      (m_ref_arid),
    .m_ref_araddr    (m_ref_araddr),
    .m_ref_arlen     (m_ref_arlen),
    .m_ref_arsize    (m_ref_arsize),
    .m_ref_arburst   (m_ref_arburst),
    .m_ref_arlock    (m_ref_arlock),
    .m_ref_arcache   (m_ref_arcache),
    .m_ref_arprot    (m_ref_arprot),
    .m_ref_arqos     (m_ref_arqos),
    .m_ref_arvalid   (m_ref_arvalid),
    .m_ref_arready   (m_ref_arready),
    .m_ref_rid       (m_ref_rid),
    .m_ref_rdata     (m_ref_rdata),
    .m_ref_rresp     (m_ref_rresp),
    .m_ref_rlast     (m_ref_rlast),
    .m_ref_rvalid    (m_ref_rvalid),
    .m_ref_rready    (m_ref_rready),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_id          (job_id),
    .job_camera      (job_camera),
    .job_tag         (job_tag),
    .job_hdr_base    (job_hdr_base),
    .job_pay_base    (job_pay_base),
    .job_width_tiles (job_width_tiles),
    .job_strips      (job_strips),
    .job_abort       (job_abort),
    .job_abort_id    (job_abort_id),
    .cam_select      (cam_select),
    .cam_valid       (cam_valid),
    .cam_tag         (cam_tag),
    .cam_count       (cam_count),
    .fetch_idle      (fetch_idle),
    .read_error      (read_error),
    .head_valid      (head_valid),
    .head_id         (head_id),
    .head_width_tiles (head_width_tiles),
    .head_strips     (head_strips),
    .head_closed     (head_closed),
    .head_aborted    (head_aborted),
    .head_header_end (head_header_end),
    .head_payload_end (head_payload_end),
    .head_pop        (head_pop),
    .kill_valid      (kill_valid),
    .kill_id         (kill_id),
    .header_written  (header_written),
    .payload_issued  (payload_issued),
    .payload_written (payload_written),
    .payload_beat    (payload_beat),
    .beat_data       (beat_data),
    .header_consumed (header_consumed),
    .payload_consumed (payload_consumed),
    .window_read     (window_read),
    .window_address  (window_address),
    .window_data     (window_data)
  );

  fbc_ref_decoder u_ref_decoder (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .scan_en         (scan_en),
    .ref_valid       (ref_valid),
    .ref_ready       (ref_ready),
    .ref_tile        (ref_tile),
    .ref_id          (ref_id),
    .head_valid      (head_valid),
    .head_id         (head_id),
    .head_width_tiles (head_width_tiles),
    .head_strips     (head_strips),
    .head_closed     (head_closed),
    .head_aborted    (head_aborted),
    .head_header_end (head_header_end),
    .head_payload_end (head_payload_end),
    .head_pop        (head_pop),
    .kill_valid      (kill_valid),
    .kill_id         (kill_id),
    .header_written  (header_written),
    .payload_issued  (payload_issued),
    .payload_written (payload_written),
    .payload_beat    (payload_beat),
    .beat_data       (beat_data),
    .header_consumed (header_consumed),
    .payload_consumed (payload_consumed),
    .window_read     (window_read),
    .window_address  (window_address),
    .window_data     (window_data)
  );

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

  fbc_writer u_writer (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .port_en          (core_port_en),
    .scan_en          (scan_en),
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

  fbc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_strb         (reg_strb),
    .reg_rdata        (reg_rdata),
    .irq_core         (irq_core),
    .fs_req           (fs_req),
    .fs_camera        (fs_camera),
    .fs_ack           (fs_ack),
    .fs_drop          (fs_drop),
    .fs_slot          (fs_slot),
    .fs_key           (fs_key),
    .fs_ref_id        (fs_ref_id),
    .fs_width_tiles   (fs_width_tiles),
    .fs_strips        (fs_strips),
    .line_error       (line_error),
    .line_error_slot  (line_error_slot),
    .former_idle      (former_idle),
    .stop             (stop),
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

  fbc_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .p_rst_n     (apb_logic_rst_n),
    .p_port_en   (apb_port_en),
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_rdata   (reg_rdata),
    .irq_core    (irq_core)
  );

endmodule
