// ============================================================================
// realign_check.sv  Realignment starts with the error reply of a pending access
// ============================================================================

// Specification, section 3.3.1: a core reset clears the live flag, and the
// pclk side then ends a pending access with pslverr and changes its align
// toggle, since the core has echoed the last one whenever an access is
// pending. Both happen at the same pclk edge, so the resynchronization after
// a core reset in an access starts as early as after one between accesses.
// A pending access is one whose request toggle has been sent and whose
// acknowledge has not yet been seen.
//
// Under FORMAL the check is an assertion of the crossing proofs. In
// simulation it counts the pending accesses ended with pslverr and those
// without an align toggle, which the bridge bench reads at its end.

module bridge_realign_check (
  input logic pclk,
  input logic pending,
  input logic pslverr_q,
  input logic align_q
);

  logic pending_past = 1'b0;
  logic align_past   = 1'b0;

  always_ff @(posedge pclk) begin
    pending_past <= pending;
    align_past   <= align_q;
  end

  // pslverr_q is cleared by an APB reset, so it is high only after an edge
  // at which the APB side was out of reset
  wire ended_pending = pending_past && pslverr_q;

`ifdef FORMAL
  always_comb begin
    if (ended_pending) begin
      realign_with_error: assert (align_q != align_past);
    end
  end
`else
  int ended  = 0;
  int misses = 0;

  // Sampled between edges, where every register input has settled
  always @(negedge pclk) begin
    if (ended_pending === 1'b1) begin
      ended++;
      if (align_q === align_past) begin
        misses++;
        $display("ERROR %0t: a pending access ended with pslverr without an align toggle", $time);
      end
    end
  end
`endif

endmodule

bind fbc_apb_bridge bridge_realign_check u_realign_check (
  .pclk      (pclk),
  .pending   (apb_state_q == APB_PENDING),
  .pslverr_q (pslverr_q),
  .align_q   (align_q)
);
