// ============================================================================
// fbc_regs.sv  Register file, frame start and camera table
// ============================================================================

module fbc_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Register access
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_strb,
  output logic [31:0]      reg_rdata,
  output logic             irq_core,

  // Frame start
  input  logic             fs_req,
  input  logic [3:0]       fs_camera,
  output logic             fs_ack,
  output logic             fs_drop,
  output logic             fs_slot,
  output logic             fs_key,
  output logic [1:0]       fs_ref_id,
  output logic [8:0]       fs_width_tiles,
  output logic [9:0]       fs_strips,
  input  logic             line_error,
  input  logic             line_error_slot,
  input  logic             former_idle,
  output logic             stop,

  // Reference jobs
  output logic             job_valid,
  input  logic             job_ready,
  output logic [1:0]       job_id,
  output logic [3:0]       job_camera,
  output logic [3:0]       job_tag,
  output logic [31:0]      job_hdr_base,
  output logic [31:0]      job_pay_base,
  output logic [8:0]       job_width_tiles,
  output logic [9:0]       job_strips,
  output logic             job_abort,
  output logic [1:0]       job_abort_id,
  input  logic [3:0]       cam_select,
  output logic             cam_valid,
  output logic [3:0]       cam_tag,
  output logic [9:0]       cam_count,
  input  logic             fetch_idle,
  input  logic             read_error,

  // Writer
  output logic [1:0][31:0] slot_hdr_base,
  output logic [1:0][31:0] slot_pay_base,
  output logic [1:0][8:0]  slot_width_tiles,
  input  logic             strip_done,
  input  logic             strip_done_slot,
  input  logic             frame_done,
  input  logic             frame_done_slot,
  input  logic             frame_done_error,
  input  logic             write_error,
  input  logic             lat_valid,
  input  logic [7:0]       lat_cycles,
  input  logic             writer_idle
);

  import fbc_pkg::CAMERAS;

  // ==========================================================================
  // Register decode
  // ==========================================================================

  localparam logic [9:0] INDEX_FEATURE     = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_STATUS      = 10'h002;
  localparam logic [9:0] INDEX_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0] INDEX_DESC_FRAME  = 10'h004;
  localparam logic [9:0] INDEX_DESC_SIZE   = 10'h005;
  localparam logic [9:0] INDEX_DESC_HDR    = 10'h006;
  localparam logic [9:0] INDEX_DESC_PAY    = 10'h007;
  localparam logic [9:0] INDEX_DONE_INFO   = 10'h008;
  localparam logic [9:0] INDEX_LATENCY_MAX = 10'h009;
  localparam logic [9:0] INDEX_FRAME_COUNT = 10'h00A;

  logic [9:0]  index;
  logic        write_access;

  // Address bits 1:0 are ignored
  assign index        = reg_addr[11:2];
  assign write_access = reg_req & reg_write;

  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_desc_frame;
  logic write_desc_size;
  logic write_desc_hdr;
  logic write_desc_pay;
  logic write_latency;

  assign write_ctrl       = write_access & (index == INDEX_CTRL);
  assign write_status     = write_access & (index == INDEX_STATUS);
  assign write_irq_enable = write_access & (index == INDEX_IRQ_ENABLE);
  assign write_desc_frame = write_access & (index == INDEX_DESC_FRAME);
  assign write_desc_size  = write_access & (index == INDEX_DESC_SIZE);
  assign write_desc_hdr   = write_access & (index == INDEX_DESC_HDR);
  assign write_desc_pay   = write_access & (index == INDEX_DESC_PAY);
  assign write_latency    = write_access & (index == INDEX_LATENCY_MAX);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        config_clk;
  logic        config_write;
  logic [3:0]  desc_camera_q;
  logic        desc_key_q;
  logic [11:0] desc_width_q;
  logic [11:0] desc_height_q;
  logic [26:0] desc_hdr_base_q;
  logic [26:0] desc_pay_base_q;
  logic [4:0]  irq_enable_q;
  logic        stop_q;

  assign config_write = write_ctrl | write_irq_enable | write_desc_frame
                      | write_desc_size | write_desc_hdr | write_desc_pay;

  fbc_clock_gate u_config_clock_gate (
    .clk       (clk),
    .enable    (config_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      desc_camera_q   <= 4'd0;
      desc_key_q      <= 1'b0;
      desc_width_q    <= 12'd0;
      desc_height_q   <= 12'd0;
      desc_hdr_base_q <= 27'd0;
      desc_pay_base_q <= 27'd0;
      irq_enable_q    <= 5'd0;
      stop_q          <= 1'b0;
    end else begin
      if (write_desc_frame && reg_strb[0]) begin
        desc_camera_q <= reg_wdata[3:0];
      end
      if (write_desc_frame && reg_strb[1]) begin
        desc_key_q <= reg_wdata[8];
      end

      if (write_desc_size && reg_strb[0]) begin
        desc_width_q[7:0] <= reg_wdata[7:0];
      end
      if (write_desc_size && reg_strb[1]) begin
        desc_width_q[11:8] <= reg_wdata[11:8];
      end
      if (write_desc_size && reg_strb[2]) begin
        desc_height_q[7:0] <= reg_wdata[23:16];
      end
      if (write_desc_size && reg_strb[3]) begin
        desc_height_q[11:8] <= reg_wdata[27:24];
      end

      if (write_desc_hdr && reg_strb[0]) begin
        desc_hdr_base_q[2:0] <= reg_wdata[7:5];
      end
      if (write_desc_hdr && reg_strb[1]) begin
        desc_hdr_base_q[10:3] <= reg_wdata[15:8];
      end
      if (write_desc_hdr && reg_strb[2]) begin
        desc_hdr_base_q[18:11] <= reg_wdata[23:16];
      end
      if (write_desc_hdr && reg_strb[3]) begin
        desc_hdr_base_q[26:19] <= reg_wdata[31:24];
      end

      if (write_desc_pay && reg_strb[0]) begin
        desc_pay_base_q[2:0] <= reg_wdata[7:5];
      end
      if (write_desc_pay && reg_strb[1]) begin
        desc_pay_base_q[10:3] <= reg_wdata[15:8];
      end
      if (write_desc_pay && reg_strb[2]) begin
        desc_pay_base_q[18:11] <= reg_wdata[23:16];
      end
      if (write_desc_pay && reg_strb[3]) begin
        desc_pay_base_q[26:19] <= reg_wdata[31:24];
      end

      if (write_irq_enable && reg_strb[1]) begin
        irq_enable_q <= reg_wdata[12:8];
      end
      if (write_ctrl && reg_strb[0]) begin
        stop_q <= reg_wdata[1];
      end
    end
  end

  assign stop = stop_q;

  logic [8:0] desc_width_tiles;
  logic [9:0] desc_strips;

  assign desc_width_tiles = desc_width_q[11:3];
  assign desc_strips      = desc_height_q[11:2];

  // ==========================================================================
  // Camera table
  // ==========================================================================

  logic [26:0] entry_hdr_base    [CAMERAS];
  logic [26:0] entry_pay_base    [CAMERAS];
  logic [8:0]  entry_width_tiles [CAMERAS];
  logic [9:0]  entry_strips      [CAMERAS];
  logic [3:0]  entry_tag         [CAMERAS];
  logic [9:0]  entry_count       [CAMERAS];
  logic        entry_valid       [CAMERAS];

  // Entry of the descriptor's camera
  logic        desc_entry_valid;
  logic [3:0]  desc_entry_tag;
  logic [26:0] desc_entry_hdr_base;
  logic [26:0] desc_entry_pay_base;
  logic        desc_size_match_q;

  always_comb begin
    desc_entry_valid    = 1'b0;
    desc_entry_tag      = 4'd0;
    desc_entry_hdr_base = 27'd0;
    desc_entry_pay_base = 27'd0;
    for (int c = 0; c < CAMERAS; c++) begin
      if (desc_camera_q == 4'(c)) begin
        desc_entry_valid    = entry_valid[c];
        desc_entry_tag      = entry_tag[c];
        desc_entry_hdr_base = entry_hdr_base[c];
        desc_entry_pay_base = entry_pay_base[c];
      end
    end
  end

  // The size compare is registered. An entry's size changes only at a key
  // frame start, which disarms, and a new arming is compared a cycle later.
  logic desc_size_match;

  always_comb begin
    desc_size_match = 1'b0;
    for (int c = 0; c < CAMERAS; c++) begin
      if (desc_camera_q == 4'(c)) begin
        desc_size_match = (entry_width_tiles[c] == desc_width_tiles)
                        & (entry_strips[c] == desc_strips);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_size_match_q <= 1'b0;
    end else begin
      desc_size_match_q <= desc_size_match;
    end
  end

  // ==========================================================================
  // Frame contexts
  // ==========================================================================

  logic [1:0]  slot_busy_q;
  logic        next_slot_q;
  logic [3:0]  slot_camera   [2];
  logic        slot_key      [2];
  logic        slot_fallback [2];
  logic [3:0]  slot_tag      [2];
  logic [1:0]  slot_ref_id   [2];

  // ==========================================================================
  // Frame start
  // ==========================================================================

  logic       armed_q;
  logic       desc_job_offered_q;
  logic [1:0] desc_ref_id_q;
  logic       fs_ack_q;
  logic       fs_drop_q;
  logic       fs_slot_q;
  logic       fs_key_q;

  logic       fs_pending;
  logic       decide;
  logic       bad_dest;
  logic       fallback;
  logic       coded_key;
  logic       start;
  logic       drop;
  logic       table_load;
  logic [3:0] new_tag;

  // fs_req is still high in the cycle of fs_ack or fs_drop
  assign fs_pending = fs_req & ~fs_ack_q & ~fs_drop_q;

  // A line error is taken first, so its table change is seen by the start
  assign decide    = fs_pending & armed_q & ~stop_q & ~slot_busy_q[next_slot_q]
                   & ~line_error;
  assign bad_dest  = (fs_camera >= 4'(CAMERAS)) | (fs_camera != desc_camera_q);
  assign fallback  = ~desc_key_q & ~(desc_entry_valid & desc_size_match_q);
  assign coded_key = desc_key_q | fallback;

  // A delta frame also waits until its reference job has been offered
  assign drop       = decide & bad_dest;
  assign start      = decide & ~bad_dest & (coded_key | desc_job_offered_q);
  assign table_load = start & coded_key;
  assign new_tag    = desc_entry_tag + 4'd1;

  logic arm_write;
  logic rearm;

  // ARM written in the cycle of a start arms the same descriptor again
  assign arm_write = write_ctrl & reg_strb[0] & reg_wdata[0];
  assign rearm     = arm_write & (~armed_q | start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q     <= 1'b0;
      next_slot_q <= 1'b0;
      fs_ack_q    <= 1'b0;
      fs_drop_q   <= 1'b0;
      fs_slot_q   <= 1'b0;
      fs_key_q    <= 1'b0;
    end else begin
      armed_q   <= rearm | (armed_q & ~start);
      fs_ack_q  <= start;
      fs_drop_q <= drop;
      fs_slot_q <= next_slot_q;
      fs_key_q  <= coded_key;
      if (start) begin
        next_slot_q <= ~next_slot_q;
      end
    end
  end

  assign fs_ack         = fs_ack_q;
  assign fs_drop        = fs_drop_q;
  assign fs_slot        = fs_slot_q;
  assign fs_key         = fs_key_q;
  assign fs_ref_id      = desc_ref_id_q;
  assign fs_width_tiles = desc_width_tiles;
  assign fs_strips      = desc_strips;

  // ==========================================================================
  // Frame context registers
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic        slot_clk;
    logic [3:0]  camera_q;
    logic        key_q;
    logic        fallback_q;
    logic [3:0]  tag_q;
    logic [1:0]  ref_id_q;
    logic [26:0] hdr_base_q;
    logic [26:0] pay_base_q;
    logic [8:0]  width_tiles_q;

    fbc_clock_gate u_slot_clock_gate (
      .clk       (clk),
      .enable    ((start & (next_slot_q == 1'(s))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        camera_q   <= 4'd0;
        key_q      <= 1'b0;
        fallback_q <= 1'b0;
        tag_q      <= 4'd0;
        ref_id_q   <= 2'd0;
      end else begin
        camera_q   <= desc_camera_q;
        key_q      <= coded_key;
        fallback_q <= fallback;
        tag_q      <= new_tag;
        ref_id_q   <= desc_ref_id_q;
      end
    end

    // Bases need no reset, as they take the reset descriptor while reset holds
    always_ff @(posedge slot_clk) begin
      hdr_base_q    <= desc_hdr_base_q;
      pay_base_q    <= desc_pay_base_q;
      width_tiles_q <= desc_width_tiles;
    end

    assign slot_camera[s]      = camera_q;
    assign slot_key[s]         = key_q;
    assign slot_fallback[s]    = fallback_q;
    assign slot_tag[s]         = tag_q;
    assign slot_ref_id[s]      = ref_id_q;
    assign slot_hdr_base[s]    = {hdr_base_q, 5'd0};
    assign slot_pay_base[s]    = {pay_base_q, 5'd0};
    assign slot_width_tiles[s] = width_tiles_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start && (next_slot_q == 1'(s))) begin
          slot_busy_q[s] <= 1'b1;
        end else if (frame_done && (frame_done_slot == 1'(s))) begin
          slot_busy_q[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Table updates from frame events
  // ==========================================================================

  logic [3:0] strip_camera;
  logic [3:0] strip_tag;
  logic       strip_key;
  logic [3:0] error_camera;
  logic [3:0] error_tag;
  logic       error_key;
  logic [1:0] error_ref_id;

  assign strip_camera = slot_camera[strip_done_slot];
  assign strip_tag    = slot_tag[strip_done_slot];
  assign strip_key    = slot_key[strip_done_slot];
  assign error_camera = slot_camera[line_error_slot];
  assign error_tag    = slot_tag[line_error_slot];
  assign error_key    = slot_key[line_error_slot];
  assign error_ref_id = slot_ref_id[line_error_slot];

  for (genvar c = 0; c < CAMERAS; c++) begin : gen_camera
    logic        entry_clk;
    logic        load;
    logic        count_up;
    logic        invalidate;
    logic [26:0] hdr_base_q;
    logic [26:0] pay_base_q;
    logic [8:0]  width_tiles_q;
    logic [9:0]  strips_q;
    logic [3:0]  tag_q;
    logic [9:0]  count_q;
    logic        valid_q;

    assign load       = table_load & (desc_camera_q == 4'(c));
    assign count_up   = strip_done & strip_key & (strip_camera == 4'(c))
                      & (tag_q == strip_tag);
    assign invalidate = line_error & error_key & (error_camera == 4'(c))
                      & (tag_q == error_tag);

    fbc_clock_gate u_entry_clock_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        tag_q <= 4'd0;
      end else begin
        tag_q <= new_tag;
      end
    end

    // Bases and size need no reset. They take the reset descriptor while
    // reset holds, so they read as zero after a reset of two cycles.
    always_ff @(posedge entry_clk) begin
      hdr_base_q    <= desc_hdr_base_q;
      pay_base_q    <= desc_pay_base_q;
      width_tiles_q <= desc_width_tiles;
      strips_q      <= desc_strips;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 10'd0;
        valid_q <= 1'b0;
      end else if (load) begin
        count_q <= 10'd0;
        valid_q <= 1'b1;
      end else begin
        if (count_up) begin
          count_q <= count_q + 10'd1;
        end
        if (invalidate) begin
          valid_q <= 1'b0;
        end
      end
    end

    assign entry_hdr_base[c]    = hdr_base_q;
    assign entry_pay_base[c]    = pay_base_q;
    assign entry_width_tiles[c] = width_tiles_q;
    assign entry_strips[c]      = strips_q;
    assign entry_tag[c]         = tag_q;
    assign entry_count[c]       = count_q;
    assign entry_valid[c]       = valid_q;
  end

  // Registered view for the fetcher
  logic       cam_valid_q;
  logic [3:0] cam_tag_q;
  logic [9:0] cam_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cam_valid_q <= 1'b0;
      cam_tag_q   <= 4'd0;
      cam_count_q <= 10'd0;
    end else begin
      cam_valid_q <= 1'b0;
      cam_tag_q   <= 4'd0;
      cam_count_q <= 10'd0;
      for (int c = 0; c < CAMERAS; c++) begin
        if (cam_select == 4'(c)) begin
          cam_valid_q <= entry_valid[c];
          cam_tag_q   <= entry_tag[c];
          cam_count_q <= entry_count[c];
        end
      end
    end
  end

  assign cam_valid = cam_valid_q;
  assign cam_tag   = cam_tag_q;
  assign cam_count = cam_count_q;

  // ==========================================================================
  // Reference jobs
  // ==========================================================================

  logic       job_valid_q;
  logic [1:0] job_id_q;
  logic       job_abort_q;
  logic [1:0] job_abort_id_q;
  logic       offer;
  logic       cancel;
  logic [1:0] cancel_id;
  logic       withdraw;
  logic       stop_cancel;

  // One offer for each arming, while the camera has a matching reference
  assign offer = armed_q & ~desc_key_q & desc_entry_valid & desc_size_match_q
               & ~desc_job_offered_q & ~job_valid_q & ~stop_q;

  // STOP drops the prefetch of a frame that has not started, so IDLE can
  // rise and stay, and the job is offered again once STOP is cleared
  assign stop_cancel = stop_q & armed_q & desc_job_offered_q & ~line_error;

  // A job not yet taken is withdrawn, and a job taken is aborted
  assign cancel    = (start & fallback & desc_job_offered_q)
                   | (line_error & ~error_key)
                   | stop_cancel;
  assign cancel_id = line_error ? error_ref_id : desc_ref_id_q;
  assign withdraw  = cancel & job_valid_q & (job_id_q == cancel_id) & ~job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q        <= 1'b0;
      desc_job_offered_q <= 1'b0;
      desc_ref_id_q      <= 2'd0;
      job_abort_q        <= 1'b0;
      job_abort_id_q     <= 2'd0;
    end else begin
      if (offer) begin
        job_valid_q <= 1'b1;
      end else if (job_ready || withdraw) begin
        job_valid_q <= 1'b0;
      end

      if (rearm || stop_cancel) begin
        desc_job_offered_q <= 1'b0;
      end else if (offer) begin
        desc_job_offered_q <= 1'b1;
      end

      if (offer) begin
        desc_ref_id_q <= job_id_q + 2'd1;
      end

      job_abort_q <= cancel & ~withdraw;
      if (cancel) begin
        job_abort_id_q <= cancel_id;
      end
    end
  end

  logic        job_clk;
  logic [3:0]  job_camera_q;
  logic [3:0]  job_tag_q;
  logic [26:0] job_hdr_base_q;
  logic [26:0] job_pay_base_q;
  logic [8:0]  job_width_tiles_q;
  logic [9:0]  job_strips_q;

  fbc_clock_gate u_job_clock_gate (
    .clk       (clk),
    .enable    (offer | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      job_id_q <= 2'd0;
    end else begin
      job_id_q <= job_id_q + 2'd1;
    end
  end

  always_ff @(posedge job_clk) begin
    job_camera_q      <= desc_camera_q;
    job_tag_q         <= desc_entry_tag;
    job_hdr_base_q    <= desc_entry_hdr_base;
    job_pay_base_q    <= desc_entry_pay_base;
    job_width_tiles_q <= desc_width_tiles;
    job_strips_q      <= desc_strips;
  end

  assign job_valid       = job_valid_q;
  assign job_id          = job_id_q;
  assign job_camera      = job_camera_q;
  assign job_tag         = job_tag_q;
  assign job_hdr_base    = {job_hdr_base_q, 5'd0};
  assign job_pay_base    = {job_pay_base_q, 5'd0};
  assign job_width_tiles = job_width_tiles_q;
  assign job_strips      = job_strips_q;
  assign job_abort       = job_abort_q;
  assign job_abort_id    = job_abort_id_q;

  // ==========================================================================
  // Status, interrupt and counters
  // ==========================================================================

  logic [4:0]  event_q;
  logic [4:0]  event_set;
  logic [4:0]  event_clear;
  logic        idle_q;
  logic        irq_core_q;
  logic [3:0]  done_camera_q;
  logic        done_key_q;
  logic        done_fallback_q;
  logic        done_error_q;
  logic [7:0]  latency_max_q;
  logic [15:0] frame_count_q;

  // FRAME_DONE, DESC_NEEDED, FRAME_ERROR, AXI_ERROR, KEY_FALLBACK
  assign event_set = {start & fallback,
                      read_error | write_error,
                      drop | line_error,
                      fs_pending & ~armed_q,
                      frame_done};

  assign event_clear = (write_status & reg_strb[1]) ? reg_wdata[12:8] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q    <= 5'd0;
      idle_q     <= 1'b1;
      irq_core_q <= 1'b0;
    end else begin
      event_q    <= (event_q & ~event_clear) | event_set;
      idle_q     <= ~slot_busy_q[0] & ~slot_busy_q[1]
                  & former_idle & writer_idle & fetch_idle;
      irq_core_q <= |(event_q & irq_enable_q);
    end
  end

  assign irq_core = irq_core_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_camera_q   <= 4'd0;
      done_key_q      <= 1'b0;
      done_fallback_q <= 1'b0;
      done_error_q    <= 1'b0;
      frame_count_q   <= 16'd0;
    end else if (frame_done) begin
      done_camera_q   <= slot_camera[frame_done_slot];
      done_key_q      <= slot_key[frame_done_slot];
      done_fallback_q <= slot_fallback[frame_done_slot];
      done_error_q    <= frame_done_error;
      frame_count_q   <= frame_count_q + 16'd1;
    end
  end

  // A write clears LATENCY_MAX but keeps a latency that arrives with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max_q <= 8'd0;
    end else if (write_latency) begin
      latency_max_q <= lat_valid ? lat_cycles : 8'd0;
    end else if (lat_valid && (lat_cycles > latency_max_q)) begin
      latency_max_q <= lat_cycles;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] camera_value;
  logic [3:0]  read_camera;

  assign read_camera = reg_addr[7:4];

  always_comb begin
    camera_value = 32'd0;
    for (int c = 0; c < CAMERAS; c++) begin
      if (read_camera == 4'(c)) begin
        unique case (reg_addr[3:2])
          2'd0: camera_value = {entry_hdr_base[c], 5'd0};
          2'd1: camera_value = {entry_pay_base[c], 5'd0};
          2'd2: camera_value = {4'd0, entry_strips[c], 2'd0,
                                4'd0, entry_width_tiles[c], 3'd0};
          2'd3: camera_value = {8'd0, entry_tag[c], 3'd0, entry_valid[c],
                                6'd0, entry_count[c]};
          default: camera_value = 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (reg_addr[11:8] == 4'h1) begin
      read_value = camera_value;
    end else begin
      unique case (index)
        INDEX_FEATURE:     read_value = {8'd0, 8'd1, 8'(CAMERAS), 8'(LANES)};
        INDEX_CTRL:        read_value = {30'd0, stop_q, armed_q};
        INDEX_STATUS:      read_value = {19'd0, event_q, 4'd0, slot_busy_q,
                                         armed_q, idle_q};
        INDEX_IRQ_ENABLE:  read_value = {19'd0, irq_enable_q, 8'd0};
        INDEX_DESC_FRAME:  read_value = {23'd0, desc_key_q, 4'd0, desc_camera_q};
        INDEX_DESC_SIZE:   read_value = {4'd0, desc_height_q, 4'd0, desc_width_q};
        INDEX_DESC_HDR:    read_value = {desc_hdr_base_q, 5'd0};
        INDEX_DESC_PAY:    read_value = {desc_pay_base_q, 5'd0};
        INDEX_DONE_INFO:   read_value = {21'd0, done_error_q, done_fallback_q,
                                         done_key_q, 4'd0, done_camera_q};
        INDEX_LATENCY_MAX: read_value = {24'd0, latency_max_q};
        INDEX_FRAME_COUNT: read_value = {16'd0, frame_count_q};
        default:           read_value = 32'd0;
      endcase
    end
  end

  // Read data is registered for the cycle after reg_req
  always_ff @(posedge clk) begin
    reg_rdata <= read_value;
  end

endmodule
