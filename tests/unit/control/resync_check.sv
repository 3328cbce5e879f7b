// ============================================================================
// resync_check.sv  Resync request against core accesses
// ============================================================================

module bridge_resync_check (
  input logic rst_n,
  input logic resync_request_sync,
  input logic core_between_accesses
);

  // The acknowledge follows the request only between accesses, so a resync
  // request must not reach the core side during one
  always_comb begin
    if (rst_n && resync_request_sync) begin
      assert (core_between_accesses);
    end
  end

endmodule

bind fbc_apb_bridge bridge_resync_check u_resync_check (
  .rst_n                 (rst_n),
  .resync_request_sync   (resync_request_sync),
  .core_between_accesses ((core_state_q == CORE_UNALIGNED) || (core_state_q == CORE_ALIGN) ||
                          (core_state_q == CORE_RUN))
);
