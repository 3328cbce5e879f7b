// ============================================================================
// crossing_release_check.sv  Release 1.1 resync request against accesses
// ============================================================================

module bridge_release_check (
  input logic clk,
  input logic rst_n,
  input logic resync_request_sync,
  input logic core_between_accesses
);

  // Judged from the first core reset, because every flop starts free
  logic judged = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged <= 1'b1;
    end
  end

  always_comb begin
    if (judged && rst_n && resync_request_sync) begin
      resync_between_accesses: assert (core_between_accesses);
    end
  end

endmodule

bind fbc_apb_bridge bridge_release_check u_release_check (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .resync_request_sync   (resync_request_sync),
  .core_between_accesses ((core_state_q == CORE_UNALIGNED) || (core_state_q == CORE_ALIGN) ||
                          (core_state_q == CORE_RUN))
);
