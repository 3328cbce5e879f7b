// ============================================================================
// held_start.sv  Held APB fields start without the access mark
// ============================================================================

module bridge_held_start (
  input logic pclk,
  input logic take_access,
  input logic access_marked,
  input logic held_marked
);

  logic marked_taken = 1'b0;

  always_ff @(posedge pclk) begin
    if (take_access && access_marked) begin
      marked_taken <= 1'b1;
    end
  end

  // The held fields are not reset, so a mark in them at power-up would let
  // the solver perform fields that no access carried
  always_comb begin
    if (!marked_taken) begin
      assume (!held_marked);
    end
  end

endmodule

bind fbc_apb_bridge bridge_held_start u_held_start (
  .pclk          (pclk),
  .take_access   (take_access),
  .access_marked (apb_pwdata[31]),
  .held_marked   (held_wdata_q[31])
);
