// ============================================================================
// held_check.sv  No line-3 beat waits for its row 3
// ============================================================================

module former_held_check (
  input logic clk,
  input logic rst_n,
  input logic beat_held,
  input logic held_load
);

  // Two reset edges in a row put every flop of the former, gated or not,
  // into its reset state, whatever the clock gate latches held at power-up
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (!rst_n && (reset_edges != 2'd0)) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!beat_held);
      assert (!held_load);
    end
  end

endmodule

bind fbc_tile_former former_held_check u_held_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .beat_held (beat_held_q),
  .held_load (held_load)
);
