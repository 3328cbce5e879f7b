// ============================================================================
// codepath_tb.sv  Residual, mode select and packer against the reference
// ============================================================================

module codepath_tb;

  import fbc_pkg::*;

  parameter int LANES = 8;

  localparam int LATENCY_LIMIT = (LANES == 8) ? 10 : 11;
  localparam int TILE_CYCLES   = 32 / LANES;

  // ==========================================================================
  // Clock, reset, options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  string directory;
  bit    full_rate;
  int    reset_at;
  int    row_gap_percent;
  int    ref_gap_percent;
  int    pk_stall_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    full_rate = $test$plusargs("full_rate");
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    row_gap_percent  = full_rate ? 0 : 30;
    ref_gap_percent  = full_rate ? 0 : 50;
    pk_stall_percent = full_rate ? 0 : 30;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic            row_valid;
  logic            row_ready;
  logic [127:0]    row_data;
  logic [1:0]      row_index;
  tile_ctx_t       row_ctx;
  logic            ref_valid;
  logic            ref_ready;
  logic [511:0]    ref_tile;
  logic [1:0]      ref_id;
  logic            pk_valid;
  logic            pk_ready;
  logic            pk_has_word;
  logic [255:0]    pk_word;
  logic            pk_tile_end;
  logic [1:0]      pk_mode;
  logic [9:0]      pk_size;
  tile_ctx_t       pk_ctx;
  logic            core_clk;
  logic            core_logic_rst_n;

  assign core_clk         = clk;
  assign core_logic_rst_n = rst_n;

  `include "top_snippet.sv"

  // ==========================================================================
  // Vectors
  // ==========================================================================

  typedef struct {
    logic [1:0]   index;
    logic [16:0]  ctx;
    logic [127:0] data;
  } row_item_t;

  typedef struct {
    logic [1:0]   id;
    logic [511:0] tile;
  } ref_item_t;

  typedef struct {
    logic         has_word;
    logic         tile_end;
    logic [1:0]   mode;
    logic [9:0]   size;
    logic [16:0]  ctx;
    logic [255:0] word;
  } expect_item_t;

  row_item_t    rows[$];
  ref_item_t    refs[$];
  expect_item_t expects[$];

  task automatic load_vectors();
    int           file;
    row_item_t    row_item;
    ref_item_t    ref_item;
    expect_item_t expect_item;

    rows.delete();
    refs.delete();
    expects.delete();

    file = $fopen({directory, "/rows.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/rows.hex", directory);
    while ($fscanf(file, "%h %h %h", row_item.index, row_item.ctx, row_item.data) == 3) begin
      rows.push_back(row_item);
    end
    $fclose(file);

    file = $fopen({directory, "/refs.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/refs.hex", directory);
    while ($fscanf(file, "%h %h", ref_item.id, ref_item.tile) == 2) begin
      refs.push_back(ref_item);
    end
    $fclose(file);

    file = $fopen({directory, "/expect.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/expect.hex", directory);
    while ($fscanf(file, "%h %h %h %h %h %h", expect_item.has_word, expect_item.tile_end,
                   expect_item.mode, expect_item.size, expect_item.ctx, expect_item.word) == 6) begin
      expects.push_back(expect_item);
    end
    $fclose(file);

    if (rows.size() == 0 || expects.size() == 0) $fatal(1, "empty vectors in %s", directory);
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // Rows
  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (!row_valid || row_ready) begin
      if (rows.size() != 0 && !chance(row_gap_percent)) begin
        row_item_t item;
        item = rows.pop_front();
        row_valid <= 1'b1;
        row_index <= item.index;
        row_ctx   <= item.ctx;
        row_data  <= item.data;
      end else begin
        row_valid <= 1'b0;
      end
    end
  end

  // Reference tiles
  always @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else if (!ref_valid || ref_ready) begin
      if (refs.size() != 0 && !chance(ref_gap_percent)) begin
        ref_item_t item;
        item = refs.pop_front();
        ref_valid <= 1'b1;
        ref_id    <= item.id;
        ref_tile  <= item.tile;
      end else begin
        ref_valid <= 1'b0;
      end
    end
  end

  // Writer side
  always @(posedge clk) begin
    pk_ready <= !chance(pk_stall_percent);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int tiles_out = 0;
  int latency_max = 0;
  int stalled_tiles = 0;
  int row3_cycles[$];
  int last_row3 = -1;
  int gap_min = 1 << 30;
  int gap_max = 0;

  // Row 3 transfers start the latency count
  always @(posedge clk) begin
    if (rst_n && row_valid && row_ready && !row_ctx.abort && row_index == 2'd3) begin
      row3_cycles.push_back(cycle);
      if (last_row3 >= 0) begin
        gap_min = (cycle - last_row3 < gap_min) ? cycle - last_row3 : gap_min;
        gap_max = (cycle - last_row3 > gap_max) ? cycle - last_row3 : gap_max;
      end
      last_row3 = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && pk_valid && pk_ready) begin
      expect_item_t item;
      tile_ctx_t    expected_ctx;
      tile_ctx_t    seen_ctx;

      if (expects.size() == 0) begin
        $error("pk transfer with nothing expected");
        errors++;
      end else begin
        item         = expects.pop_front();
        expected_ctx = item.ctx;
        seen_ctx     = pk_ctx;

        if (pk_has_word !== item.has_word || pk_tile_end !== item.tile_end) begin
          $error("tile %0d: has_word %b tile_end %b, expected %b %b", tiles_out,
                 pk_has_word, pk_tile_end, item.has_word, item.tile_end);
          errors++;
        end
        if (item.has_word && pk_word !== item.word) begin
          $error("tile %0d: word\n  got      %h\n  expected %h", tiles_out, pk_word, item.word);
          errors++;
        end
        if (item.tile_end && !expected_ctx.abort && (pk_mode !== item.mode || pk_size !== item.size)) begin
          $error("tile %0d: mode %0d size %0d, expected %0d %0d", tiles_out,
                 pk_mode, pk_size, item.mode, item.size);
          errors++;
        end
        seen_ctx.stalled     = 1'b0;
        expected_ctx.stalled = 1'b0;
        if (seen_ctx !== expected_ctx) begin
          $error("tile %0d: context %h, expected %h", tiles_out, pk_ctx, item.ctx);
          errors++;
        end
        if (item.ctx[8] && !pk_ctx.stalled) begin
          $error("tile %0d: incoming stalled flag lost", tiles_out);
          errors++;
        end

        if (item.tile_end && !expected_ctx.abort) begin
          int latency;
          latency = cycle - row3_cycles.pop_front();
          if (pk_ctx.stalled) begin
            stalled_tiles++;
          end else begin
            latency_max = (latency > latency_max) ? latency : latency_max;
            if (latency > LATENCY_LIMIT) begin
              $error("tile %0d: %0d cycles from row 3 without a stall, limit %0d",
                     tiles_out, latency, LATENCY_LIMIT);
              errors++;
            end
          end
        end
        if (item.tile_end) begin
          tiles_out++;
        end
      end
    end
  end

  int idle_edges = 0;

  always @(posedge u_residual.gated_clk) idle_edges++;
  always @(posedge u_mode_select.gated_clk) idle_edges++;
  always @(posedge u_packer.gated_clk) idle_edges++;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int timeout;

    load_vectors();
    timeout = 40 * rows.size() + 1000 + reset_at;
    $display("LANES %0d, %0d rows, %0d reference tiles, %0d transfers expected%s",
             LANES, rows.size(), refs.size(), expects.size(), full_rate ? ", full rate" : "");

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // A reset in mid-traffic drops every tile in flight, so the whole set
    // is run again behind it
    if (reset_at != 0) begin
      while (cycle < reset_at) begin
        @(posedge clk);
      end
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      if (pk_valid || ms_valid || rs_valid) begin
        $error("valid output one cycle into reset");
        errors++;
      end
      repeat (3) @(negedge clk);
      load_vectors();
      row3_cycles.delete();
      last_row3 = -1;
      tiles_out = 0;
      rst_n = 1'b1;
      $display("reset at cycle %0d, vectors restarted", reset_at);
    end

    while (expects.size() != 0 && cycle < timeout) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);

    // Unit clocks must stop once the last tile has left
    idle_edges = 0;
    repeat (20) @(posedge clk);
    if (idle_edges != 0) begin
      $error("%0d gated clock edges with no tile in flight", idle_edges);
      errors++;
    end

    if (expects.size() != 0) begin
      $error("timed out with %0d transfers outstanding", expects.size());
      errors++;
    end
    if (full_rate) begin
      if (stalled_tiles != 0) begin
        $error("%0d tiles marked stalled at full rate", stalled_tiles);
        errors++;
      end
      if (gap_min != TILE_CYCLES || gap_max != TILE_CYCLES) begin
        $error("row 3 every %0d to %0d cycles, expected %0d", gap_min, gap_max, TILE_CYCLES);
        errors++;
      end
    end

    $display("tiles %0d, stalled %0d, latency max %0d (limit %0d), row 3 spacing %0d to %0d",
             tiles_out, stalled_tiles, latency_max, LATENCY_LIMIT, gap_min, gap_max);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
