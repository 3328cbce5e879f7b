// ============================================================================
// fbc_tb_reset_checker.sv  Ports closed while each domain is in reset
// ============================================================================

module fbc_tb_reset_checker (
  input  logic core_early,
  input  logic core_rst_n,
  input  logic tready,
  input  logic arvalid,
  input  logic rready,
  input  logic awvalid,
  input  logic wvalid,
  input  logic bready,
  input  logic pclk_early,
  input  logic presetn,
  input  logic pready,
  input  logic pslverr,
  input  logic irq
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  // Reset input at the last five samples, bit 1 the latest
  logic [5:1] core_low = '0;
  logic [5:1] apb_low  = '0;

  // Closed from the third edge after the fall until at least the second edge
  // after the rise, since the domain leaves reset on the third or fourth.
  function automatic bit closed(logic [5:1] low);
    return (low[1] & low[2] & low[3]) | (low[2] & low[3] & low[4]) | (low[3] & low[4] & low[5]);
  endfunction

  always @(posedge core_early) begin
    if (closed(core_low) && (tready || arvalid || rready || awvalid || wvalid || bready)) begin
      fail($sformatf("core reset: tready %0d arvalid %0d rready %0d awvalid %0d wvalid %0d bready %0d",
                     tready, arvalid, rready, awvalid, wvalid, bready));
    end
    core_low = {core_low[4:1], !core_rst_n};
  end

  always @(posedge pclk_early) begin
    if (closed(apb_low) && (pready || pslverr || irq)) begin
      fail($sformatf("APB reset: pready %0d pslverr %0d irq %0d", pready, pslverr, irq));
    end
    apb_low = {apb_low[4:1], !presetn};
  end

endmodule
