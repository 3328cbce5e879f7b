// ============================================================================
// fbc_reset_sync.sv  Reset synchronizer with early port gate
// ============================================================================

module fbc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic port_en,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Assertion is synchronized too, so ready and valid outputs fall on an edge
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // Ports close one cycle before the logic resets
  assign port_en = test_mode ? reset_in_n : (stage2_q & stage3_q);
  assign rst_n   = test_mode ? reset_in_n : stage3_q;

endmodule
