// ============================================================================
// fields_loaded.sv  Core accesses start only from loaded held fields
// ============================================================================

module bridge_fields_loaded (
  input logic pclk,
  input logic clk,
  input logic rst_n,
  input logic take_access,
  input logic start_access
);

  logic taken           = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (take_access) begin
      taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // The held fields are not reset. A start before the first core reset
  // reaches the core is cut off by that reset, so it is not checked.
  always_comb begin
    if (core_reset_seen && rst_n && start_access) begin
      fields_loaded: assert (taken);
    end
  end

endmodule

bind fbc_apb_bridge bridge_fields_loaded u_fields_loaded (
  .pclk         (pclk),
  .clk          (clk),
  .rst_n        (rst_n),
  .take_access  (take_access),
  .start_access (start_access)
);
