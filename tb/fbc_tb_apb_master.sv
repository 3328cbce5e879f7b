// ============================================================================
// fbc_tb_apb_master.sv  APB4 master for register accesses
// ============================================================================

module fbc_tb_apb_master (
  input  logic        clk_early,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  // Bus values set by the access task. They reach the ports from a module
  // process, because Verilator does not wake combinational logic for values
  // written by a task that a class calls, and the bridge would then sample a
  // stale decode of the bus.
  logic        drive_psel;
  logic        drive_penable;
  logic        drive_pwrite;
  logic [11:0] drive_paddr;
  logic [31:0] drive_pwdata;
  logic [3:0]  drive_pstrb;

  always @(negedge clk_early) begin
    psel    <= drive_psel;
    penable <= drive_penable;
    pwrite  <= drive_pwrite;
    paddr   <= drive_paddr;
    pwdata  <= drive_pwdata;
    pstrb   <= drive_pstrb;
  end

  bit busy = 0;

  // Outcome of the last access
  logic [31:0] result_data    = '0;
  bit          result_error   = 0;
  int          result_cycles  = 0;
  bit          result_aborted = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    drive_psel    = 1'b0;
    drive_penable = 1'b0;
    drive_pwrite  = 1'b0;
    drive_paddr   = '0;
    drive_pwdata  = '0;
    drive_pstrb   = '0;
  end

  task automatic release_bus();
    drive_psel    = 1'b0;
    drive_penable = 1'b0;
    drive_pwrite  = 1'($urandom);
    drive_paddr   = 12'($urandom);
    drive_pwdata  = $urandom;
    drive_pstrb   = 4'($urandom);
  endtask

  // One access from the next pclk edge. The cycles count the setup phase and
  // every access-phase cycle; aborted means presetn fell during it. Results
  // are left in module variables because Verilator loses output arguments of
  // timed tasks in some callers.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobes);
    bit done;
    while (busy) @(posedge clk_early);
    busy = 1;
    result_data = '0;
    result_error = 0;
    result_cycles = 1;
    result_aborted = 0;

    // Setup phase
    @(posedge clk_early);
    #(APB_DRIVE_NS);
    drive_psel    = 1'b1;
    drive_penable = 1'b0;
    drive_pwrite  = write;
    drive_paddr   = address;
    drive_pwdata  = write ? data : $urandom;
    drive_pstrb   = write ? strobes : 4'b0000;

    // Access phase until pready
    @(posedge clk_early);
    if (!presetn) begin
      result_aborted = 1;
    end else begin
      #(APB_DRIVE_NS);
      drive_penable = 1'b1;
      done = 0;
      while (!done) begin
        @(posedge clk_early);
        result_cycles++;
        if (!presetn) begin
          result_aborted = 1;
          done = 1;
        end else if (pready) begin
          result_data = prdata;
          result_error = pslverr;
          done = 1;
        end else if (result_cycles > 200) begin
          fatal($sformatf("APB access to 0x%03h gets no pready", address));
          result_aborted = 1;
          done = 1;
        end
      end
    end
    #(APB_DRIVE_NS);
    release_bus();
    busy = 0;
  endtask

endmodule
