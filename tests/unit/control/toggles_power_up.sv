// ============================================================================
// toggles_power_up.sv  Power-up values of the bridge's unreset toggles
// ============================================================================

// Icarus starts every flop unknown. The request, align, acknowledge and echo
// toggles have no reset by design and a real flop powers up at 0 or 1, so
// each gets a random value here. Every other flop stays unknown.
module toggles_power_up;

  initial begin
    bridge_tb.u_dut.request_q     = $urandom;
    bridge_tb.u_dut.align_q       = $urandom;
    bridge_tb.u_dut.acknowledge_q = $urandom;
    bridge_tb.u_dut.echo_q        = $urandom;
  end

endmodule
