// ============================================================================
// fbc_pkg.sv  Shared types and codes of the block
// ============================================================================

package fbc_pkg;

  // Tile modes
  localparam logic [1:0] MODE_SKIP  = 2'd0;
  localparam logic [1:0] MODE_DELTA = 2'd1;
  localparam logic [1:0] MODE_INTRA = 2'd2;
  localparam logic [1:0] MODE_RAW   = 2'd3;

  localparam int CAMERAS = 12;

  // Tile context
  typedef struct packed {
    logic       slot;
    logic       key;
    logic [1:0] ref_id;
    logic       first_in_strip;
    logic       last_in_strip;
    logic       last_in_frame;
    logic       abort;
    logic       stalled;
    logic [7:0] stamp;
  } tile_ctx_t;

endpackage
