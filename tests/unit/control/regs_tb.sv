// ============================================================================
// regs_tb.sv  Register file, frame start and camera table
// ============================================================================

`timescale 1ps / 1ps

module regs_tb;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  int   errors = 0;

  initial begin
    forever begin
      #454 clk = 1'b1;
      #455 clk = 1'b0;
    end
  end

  logic             reg_req;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_strb;
  logic [31:0]      reg_rdata;
  logic             irq_core;
  logic             fs_req;
  logic [3:0]       fs_camera;
  logic             fs_ack;
  logic             fs_drop;
  logic             fs_slot;
  logic             fs_key;
  logic [1:0]       fs_ref_id;
  logic [8:0]       fs_width_tiles;
  logic [9:0]       fs_strips;
  logic             line_error;
  logic             line_error_slot;
  logic             former_idle;
  logic             stop;
  logic             job_valid;
  logic             job_ready;
  logic [1:0]       job_id;
  logic [3:0]       job_camera;
  logic [3:0]       job_tag;
  logic [31:0]      job_hdr_base;
  logic [31:0]      job_pay_base;
  logic [8:0]       job_width_tiles;
  logic [9:0]       job_strips;
  logic             job_abort;
  logic [1:0]       job_abort_id;
  logic [3:0]       cam_select;
  logic             cam_valid;
  logic [3:0]       cam_tag;
  logic [9:0]       cam_count;
  logic             fetch_idle;
  logic             read_error;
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

  fbc_regs #(
    .LANES (8)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [11:0] FEATURE       = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] DESC_FRAME    = 12'h010;
  localparam logic [11:0] DESC_SIZE     = 12'h014;
  localparam logic [11:0] DESC_HDR_BASE = 12'h018;
  localparam logic [11:0] DESC_PAY_BASE = 12'h01C;
  localparam logic [11:0] DONE_INFO     = 12'h020;
  localparam logic [11:0] LATENCY_MAX   = 12'h024;
  localparam logic [11:0] FRAME_COUNT   = 12'h028;

  function automatic logic [11:0] cam_register(input int camera, input int field);
    return 12'(12'h100 + 16 * camera + 4 * field);
  endfunction

  localparam int CAM_HDR   = 0;
  localparam int CAM_PAY   = 1;
  localparam int CAM_SIZE  = 2;
  localparam int CAM_STATE = 3;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen,
                              input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: %h, expected %h", what, seen, wanted));
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_strb  = strobes;
    cycles(1);
    reg_req = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    reg_wdata = 32'd0;
    cycles(1);
    reg_req = 1'b0;
    data    = reg_rdata;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    expect_equal($sformatf("register %h", address), data, wanted);
  endtask

  task automatic arm(input int camera, input logic key, input int width, input int height,
                     input logic [31:0] header_base, input logic [31:0] payload_base);
    write_register(DESC_FRAME, {23'd0, key, 4'd0, 4'(camera)});
    write_register(DESC_SIZE, {4'd0, 12'(height), 4'd0, 12'(width)});
    write_register(DESC_HDR_BASE, header_base);
    write_register(DESC_PAY_BASE, payload_base);
    write_register(CTRL, 32'h1);
  endtask

  // Frame start as the tile former does it: fs_req held until fs_ack or
  // fs_drop, lowered in the cycle after
  logic last_slot;
  logic last_key;
  logic [1:0] last_ref_id;
  logic last_dropped;

  task automatic frame_start(input int camera, input int limit = 40);
    int waited;
    fs_req    = 1'b1;
    fs_camera = 4'(camera);
    waited    = 0;
    while (!fs_ack && !fs_drop) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame start of camera %0d not answered", camera));
        fs_req = 1'b0;
        return;
      end
    end
    last_slot    = fs_slot;
    last_key     = fs_key;
    last_ref_id  = fs_ref_id;
    last_dropped = fs_drop;
    cycles(1);
    fs_req = 1'b0;
  endtask

  task automatic pulse_strip_done(input logic slot);
    strip_done      = 1'b1;
    strip_done_slot = slot;
    cycles(1);
    strip_done = 1'b0;
  endtask

  task automatic pulse_frame_done(input logic slot, input logic with_error);
    frame_done       = 1'b1;
    frame_done_slot  = slot;
    frame_done_error = with_error;
    cycles(1);
    frame_done = 1'b0;
  endtask

  task automatic pulse_line_error(input logic slot);
    line_error      = 1'b1;
    line_error_slot = slot;
    cycles(1);
    line_error = 1'b0;
  endtask

  task automatic take_job();
    int waited;
    waited = 0;
    while (!job_valid) begin
      cycles(1);
      waited++;
      if (waited > 20) begin
        fail("no job offered");
        return;
      end
    end
    job_ready = 1'b1;
    cycles(1);
    job_ready = 1'b0;
  endtask

  task automatic expect_camera(input int camera, input logic valid, input int tag,
                               input int count);
    expect_register(cam_register(camera, CAM_STATE),
                    {8'd0, 4'(tag), 3'd0, valid, 6'd0, 10'(count)});
    cam_select = 4'(camera);
    cycles(2);
    if ((cam_valid !== valid) || (cam_tag !== 4'(tag)) || (cam_count !== 10'(count))) begin
      fail($sformatf("cam view of %0d: valid %0d tag %0d count %0d", camera, cam_valid,
                     cam_tag, cam_count));
    end
  endtask

  // Abort pulses are counted as they come
  int          aborts = 0;
  logic [1:0]  abort_id_seen;

  always @(posedge clk) begin
    if (rst_n && job_abort) begin
      aborts++;
      abort_id_seen = job_abort_id;
    end
  end

  task automatic clear_events();
    write_register(STATUS, 32'h1F00);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic case_reset_values();
    expect_register(FEATURE, 32'h0001_0C08);
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h1);
    expect_register(IRQ_ENABLE, 32'h0);
    expect_register(DESC_FRAME, 32'h0);
    expect_register(DESC_SIZE, 32'h0);
    expect_register(DESC_HDR_BASE, 32'h0);
    expect_register(DESC_PAY_BASE, 32'h0);
    expect_register(DONE_INFO, 32'h0);
    expect_register(LATENCY_MAX, 32'h0);
    expect_register(FRAME_COUNT, 32'h0);
    for (int c = 0; c < 12; c++) begin
      for (int f = 0; f < 4; f++) begin
        expect_register(cam_register(c, f), 32'h0);
      end
    end
    expect_register(12'h02C, 32'h0);
    expect_register(12'h1C0, 32'h0);
    expect_register(12'h200, 32'h0);
    expect_register(12'hFFC, 32'h0);
    if (irq_core || job_valid || stop) begin
      fail("control output high after reset");
    end
    $display("case reset_values");
  endtask

  task automatic case_read_write();
    write_register(DESC_HDR_BASE, 32'hFFFF_FFFF);
    expect_register(DESC_HDR_BASE, 32'hFFFF_FFE0);
    write_register(DESC_HDR_BASE, 32'h1234_5678, 4'b0101);
    expect_register(DESC_HDR_BASE, 32'hFF34_FF60);
    write_register(DESC_SIZE, 32'hFFFF_FFFF);
    expect_register(DESC_SIZE, 32'h0FFF_0FFF);
    write_register(DESC_SIZE, 32'h0000_0000, 4'b0010);
    expect_register(DESC_SIZE, 32'h0FFF_00FF);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h0000_1F00);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(CTRL, 32'h2);
    expect_register(CTRL, 32'h2);
    if (!stop) begin
      fail("stop output not set by CTRL.STOP");
    end
    write_register(CTRL, 32'h0);
    write_register(FEATURE, 32'hFFFF_FFFF);
    expect_register(FEATURE, 32'h0001_0C08);
    // Address bits 1:0 are ignored
    expect_register(12'h007, 32'h0);
    $display("case read_write");
  endtask

  // K1 and K2 of one camera, D armed during K2, K1's last strip after K2
  task automatic case_key_key_delta();
    logic [31:0] data;

    arm(3, 1'b1, 64, 8, 32'h0000_1000, 32'h0000_2000);
    frame_start(3);
    if (last_slot !== 1'b0 || last_key !== 1'b1) begin
      fail("K1 start");
    end
    expect_equal("K1 header base", slot_hdr_base[0], 32'h0000_1000);
    expect_equal("K1 width", 32'(slot_width_tiles[0]), 32'd8);
    expect_register(cam_register(3, CAM_HDR), 32'h0000_1000);
    expect_register(cam_register(3, CAM_SIZE), 32'h0008_0040);
    expect_camera(3, 1'b1, 1, 0);
    pulse_strip_done(1'b0);
    expect_camera(3, 1'b1, 1, 1);

    arm(3, 1'b1, 64, 8, 32'h0000_3000, 32'h0000_4000);
    frame_start(3);
    if (last_slot !== 1'b1 || last_key !== 1'b1) begin
      fail("K2 start");
    end
    expect_camera(3, 1'b1, 2, 0);
    expect_register(cam_register(3, CAM_PAY), 32'h0000_4000);

    arm(3, 1'b0, 64, 8, 32'h0000_5000, 32'h0000_6000);
    cycles(3);
    if (!job_valid) begin
      fail("D: no reference job");
    end
    expect_equal("job tag", 32'(job_tag), 32'd2);
    expect_equal("job camera", 32'(job_camera), 32'd3);
    expect_equal("job header base", job_hdr_base, 32'h0000_3000);
    expect_equal("job payload base", job_pay_base, 32'h0000_4000);
    expect_equal("job width", 32'(job_width_tiles), 32'd8);
    expect_equal("job strips", 32'(job_strips), 32'd2);
    take_job();

    // K1's last header row response after K2's tuser leaves the count
    pulse_strip_done(1'b0);
    expect_camera(3, 1'b1, 2, 0);

    // D waits while both frame contexts are busy
    fork
      frame_start(3, 200);
      begin
        cycles(20);
        if (u_dut.fs_ack_q) begin
          fail("D started with both contexts busy");
        end
        read_register(STATUS, data);
        if (data[9]) begin
          fail("DESC_NEEDED set while D waited for a context");
        end
        pulse_strip_done(1'b0);
        pulse_frame_done(1'b0, 1'b0);
      end
    join
    if (last_slot !== 1'b0 || last_key !== 1'b0 || last_ref_id !== job_id) begin
      fail($sformatf("D start: slot %0d key %0d ref %0d", last_slot, last_key, last_ref_id));
    end
    expect_camera(3, 1'b1, 2, 0);
    expect_register(DONE_INFO, 32'h0000_0103);
    expect_register(FRAME_COUNT, 32'd1);

    // K2's own strip 0 raises the count that D's strip 0 waits for
    pulse_strip_done(1'b1);
    expect_camera(3, 1'b1, 2, 1);
    $display("case key_key_delta: K1 late strip ignored, D on K2's tag and count");

    // D ends with an error, so its job is aborted
    aborts = 0;
    pulse_line_error(1'b0);
    cycles(2);
    if ((aborts != 1) || (abort_id_seen !== last_ref_id)) begin
      fail("D's error did not abort its job");
    end
    read_register(STATUS, data);
    if (!data[10]) begin
      fail("FRAME_ERROR not set by a line error");
    end
    pulse_strip_done(1'b1);
    pulse_frame_done(1'b1, 1'b0);
    pulse_frame_done(1'b0, 1'b1);
    expect_register(DONE_INFO, 32'h0000_0403);
    expect_register(FRAME_COUNT, 32'd3);
    expect_camera(3, 1'b1, 2, 2);
    clear_events();
    $display("case delta_error: job aborted, FRAME_ERROR set");
  endtask

  task automatic case_desc_needed();
    logic [31:0] data;
    fork
      frame_start(5, 100);
      begin
        cycles(5);
        read_register(STATUS, data);
        // A waiting tuser beat leaves IDLE set, so STOP and IDLE work while
        // the camera keeps sending
        if (!data[9] || !data[0]) begin
          fail($sformatf("waiting tuser: STATUS %h", data));
        end
        write_register(STATUS, 32'h0200);
        read_register(STATUS, data);
        if (!data[9]) begin
          fail("DESC_NEEDED not set again while the beat waits");
        end
        arm(5, 1'b1, 8, 4, 32'h0000_8000, 32'h0000_9000);
      end
    join
    if (last_dropped || (last_key !== 1'b1)) begin
      fail("frame after DESC_NEEDED");
    end
    pulse_frame_done(last_slot, 1'b0);
    clear_events();
    $display("case desc_needed");
  endtask

  task automatic case_bad_dest();
    logic [31:0] data;
    arm(6, 1'b1, 8, 4, 32'h0000_A000, 32'h0000_B000);
    frame_start(7);
    if (!last_dropped) begin
      fail("camera mismatch not dropped");
    end
    frame_start(12);
    if (!last_dropped) begin
      fail("camera 12 not dropped");
    end
    read_register(STATUS, data);
    if (!data[10] || !data[1]) begin
      fail($sformatf("after drop: STATUS %h", data));
    end
    frame_start(6);
    if (last_dropped) begin
      fail("good frame dropped");
    end
    pulse_frame_done(last_slot, 1'b0);
    clear_events();
    $display("case bad_dest: dropped, descriptor kept");
  endtask

  task automatic case_stop();
    write_register(CTRL, 32'h2);
    arm(6, 1'b1, 8, 4, 32'h0000_A000, 32'h0000_B000);
    fork
      frame_start(6, 100);
      begin
        cycles(30);
        if (u_dut.fs_ack_q) begin
          fail("frame started while STOP");
        end
        write_register(CTRL, 32'h0);
      end
    join
    pulse_frame_done(last_slot, 1'b0);
    clear_events();
    $display("case stop");
  endtask

  // Fallback with no job, with a job not taken and with a job taken
  task automatic case_fallback();
    logic [31:0] data;
    int          jobs_before;

    // Size differs from camera 3's reference: no job, coded as key
    arm(3, 1'b0, 128, 8, 32'h0001_0000, 32'h0002_0000);
    cycles(4);
    if (job_valid) begin
      fail("job offered for a size mismatch");
    end
    frame_start(3);
    if (last_key !== 1'b1) begin
      fail("mismatch did not fall back");
    end
    read_register(STATUS, data);
    if (!data[12]) begin
      fail("KEY_FALLBACK not set");
    end
    expect_camera(3, 1'b1, 3, 0);
    expect_register(cam_register(3, CAM_SIZE), 32'h0008_0080);

    // Delta armed with its job not taken, then the key frame fails
    arm(3, 1'b0, 128, 8, 32'h0003_0000, 32'h0004_0000);
    cycles(3);
    if (!job_valid) begin
      fail("no job for a matching delta");
    end
    pulse_line_error(last_slot);
    expect_camera(3, 1'b0, 3, 0);
    aborts = 0;
    frame_start(3);
    cycles(2);
    if ((last_key !== 1'b1) || job_valid || (aborts != 0)) begin
      fail("fallback with an offered job: not withdrawn");
    end
    expect_camera(3, 1'b1, 4, 0);
    pulse_frame_done(~last_slot, 1'b1);

    // Delta armed and its job taken, then the key frame fails
    arm(3, 1'b0, 128, 8, 32'h0005_0000, 32'h0006_0000);
    take_job();
    jobs_before = int'(job_id);
    pulse_line_error(last_slot);
    aborts = 0;
    frame_start(3);
    cycles(2);
    if ((last_key !== 1'b1) || (aborts != 1) || (int'(abort_id_seen) != jobs_before)) begin
      fail("fallback with a taken job: not aborted");
    end
    pulse_frame_done(~last_slot, 1'b1);
    pulse_frame_done(last_slot, 1'b0);
    read_register(DONE_INFO, data);
    expect_equal("DONE_INFO after fallback", data, 32'h0000_0303);
    clear_events();
    $display("case fallback: mismatch, withdrawn job, aborted job");
  endtask

  // A key frame ends with an error at the tuser of a delta of its camera
  task automatic case_error_at_tuser();
    logic key_slot;
    arm(4, 1'b1, 16, 4, 32'h0007_0000, 32'h0008_0000);
    frame_start(4);
    key_slot = last_slot;
    arm(4, 1'b0, 16, 4, 32'h0009_0000, 32'h000A_0000);
    take_job();
    aborts          = 0;
    line_error      = 1'b1;
    line_error_slot = key_slot;
    fork
      begin
        cycles(1);
        line_error = 1'b0;
      end
      frame_start(4);
    join
    cycles(2);
    if ((last_key !== 1'b1) || (aborts != 1)) begin
      fail("delta after its reference's error: not a key frame");
    end
    pulse_frame_done(key_slot, 1'b1);
    pulse_frame_done(last_slot, 1'b0);
    clear_events();
    $display("case error_at_tuser: delta falls back, job aborted");
  endtask

  task automatic case_interrupt();
    write_register(IRQ_ENABLE, 32'h0100);
    cycles(2);
    if (irq_core) begin
      fail("irq without an event");
    end
    arm(8, 1'b1, 8, 4, 32'h0000_C000, 32'h0000_D000);
    frame_start(8);
    pulse_frame_done(last_slot, 1'b0);
    cycles(2);
    if (!irq_core) begin
      fail("irq not raised by FRAME_DONE");
    end
    write_register(STATUS, 32'h0100);
    cycles(2);
    if (irq_core) begin
      fail("irq not cleared");
    end
    write_register(IRQ_ENABLE, 32'h0);
    $display("case interrupt");
  endtask

  task automatic case_latency();
    lat_valid  = 1'b1;
    lat_cycles = 8'd5;
    cycles(1);
    lat_cycles = 8'd9;
    cycles(1);
    lat_cycles = 8'd3;
    cycles(1);
    lat_valid = 1'b0;
    expect_register(LATENCY_MAX, 32'd9);
    write_register(LATENCY_MAX, 32'h0);
    expect_register(LATENCY_MAX, 32'd0);
    lat_valid  = 1'b1;
    lat_cycles = 8'd7;
    write_register(LATENCY_MAX, 32'h0);
    lat_valid = 1'b0;
    expect_register(LATENCY_MAX, 32'd7);
    write_register(LATENCY_MAX, 32'h0);
    $display("case latency");
  endtask

  task automatic case_arm_at_start();
    logic [31:0] data;
    arm(9, 1'b1, 8, 4, 32'h0000_E000, 32'h0000_F000);
    fs_req    = 1'b1;
    fs_camera = 4'd9;
    write_register(CTRL, 32'h1);
    if (!fs_ack) begin
      fail("frame did not start in the cycle of the ARM write");
    end
    fs_req = 1'b0;
    read_register(CTRL, data);
    if (!data[0]) begin
      fail("ARM in the start cycle did not arm again");
    end
    frame_start(9);
    pulse_frame_done(~last_slot, 1'b0);
    pulse_frame_done(last_slot, 1'b0);
    clear_events();
    $display("case arm_at_start");
  endtask

  task automatic case_idle();
    logic [31:0] data;
    writer_idle = 1'b0;
    cycles(2);
    read_register(STATUS, data);
    if (data[0]) begin
      fail("IDLE with the writer busy");
    end
    writer_idle = 1'b1;
    fetch_idle  = 1'b0;
    cycles(2);
    read_register(STATUS, data);
    if (data[0]) begin
      fail("IDLE with the fetcher busy");
    end
    fetch_idle = 1'b1;
    arm(10, 1'b1, 8, 4, 32'h0, 32'h0);
    cycles(2);
    read_register(STATUS, data);
    if (!data[0] || !data[1]) begin
      fail($sformatf("armed descriptor alone: STATUS %h", data));
    end
    frame_start(10);
    cycles(2);
    read_register(STATUS, data);
    if (data[0] || !data[2 + last_slot]) begin
      fail($sformatf("frame in flight: STATUS %h", data));
    end
    pulse_frame_done(last_slot, 1'b0);
    cycles(2);
    read_register(STATUS, data);
    if (!data[0]) begin
      fail("not IDLE after the frame");
    end
    clear_events();
    $display("case idle");
  endtask

  task automatic case_axi_error();
    logic [31:0] data;
    read_error = 1'b1;
    cycles(1);
    read_error = 1'b0;
    read_register(STATUS, data);
    if (!data[11]) begin
      fail("AXI_ERROR not set by read_error");
    end
    clear_events();
    write_error = 1'b1;
    cycles(1);
    write_error = 1'b0;
    read_register(STATUS, data);
    if (!data[11]) begin
      fail("AXI_ERROR not set by write_error");
    end
    clear_events();
    $display("case axi_error");
  endtask

  // A core reset clears the table, descriptor and status
  task automatic case_reset_clears();
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(1);
    expect_camera(3, 1'b0, 0, 0);
    expect_register(cam_register(3, CAM_HDR), 32'h0);
    expect_register(FRAME_COUNT, 32'h0);
    expect_register(CTRL, 32'h0);
    $display("case reset_clears");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    reg_req          = 1'b0;
    reg_write        = 1'b0;
    reg_addr         = 12'd0;
    reg_wdata        = 32'd0;
    reg_strb         = 4'hF;
    fs_req           = 1'b0;
    fs_camera        = 4'd0;
    line_error       = 1'b0;
    line_error_slot  = 1'b0;
    former_idle      = 1'b1;
    job_ready        = 1'b0;
    cam_select       = 4'd0;
    fetch_idle       = 1'b1;
    read_error       = 1'b0;
    strip_done       = 1'b0;
    strip_done_slot  = 1'b0;
    frame_done       = 1'b0;
    frame_done_slot  = 1'b0;
    frame_done_error = 1'b0;
    write_error      = 1'b0;
    lat_valid        = 1'b0;
    lat_cycles       = 8'd0;
    writer_idle      = 1'b1;
    rst_n            = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(1);

    case_reset_values();
    case_read_write();
    case_key_key_delta();
    case_desc_needed();
    case_bad_dest();
    case_stop();
    case_fallback();
    case_error_at_tuser();
    case_interrupt();
    case_latency();
    case_arm_at_start();
    case_idle();
    case_axi_error();
    case_reset_clears();

    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
