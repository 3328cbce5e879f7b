// ============================================================================
// fbc_tb_axi_read_slave.sv  Reference read slave with set latency
// ============================================================================

module fbc_tb_axi_read_slave (
  input  logic         clk_early,
  input  logic         core_rst_n,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  typedef struct {
    int unsigned     word;
    int              length;
    longint unsigned due;
  } burst_t;

  burst_t bursts[$];
  int beat = 0;
  longint unsigned last_due = 0;

  // With read_late, each burst's due cycle is its deadline, and a beat goes
  // out only when waiting one more cycle would leave some beat queued behind
  // it past its own burst's deadline, so every beat is as late as allowed.
  function automatic bit beat_forced();
    longint unsigned position = 0;
    foreach (bursts[i]) begin
      position += bursts[i].length + 1 - ((i == 0) ? beat : 0);
      if (core_cycle + position > bursts[i].due) return 1;
    end
    return 0;
  endfunction

  initial begin
    arready = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    rvalid  = 1'b0;
  end

  always @(posedge clk_early) begin
    automatic bit in_reset = !core_rst_n && slaves_follow_reset;
    automatic bit next_arready = 0;
    automatic bit next_rvalid = 0;
    automatic logic [255:0] next_data = '0;
    automatic logic [1:0] next_resp = 2'b00;
    automatic bit next_last = 0;
    automatic logic [3:0] next_id = '0;

    if (in_reset || !core_checks_on) begin
      bursts.delete();
      beat = 0;
      last_due = 0;
    end else begin

      // Beat taken at this edge
      if (rvalid && rready && bursts.size() != 0) begin
        beat++;
        if (beat > bursts[0].length) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end

      // Address taken at this edge; data starts the set number of cycles later
      if (arvalid && arready) begin
        automatic burst_t burst;
        automatic int latency = $urandom_range(read_latency_max, read_latency_min);
        burst.word = araddr >> 5;
        burst.length = arlen;
        burst.due = core_cycle + latency - 1;
        if (burst.due < last_due && !read_late) burst.due = last_due;
        last_due = burst.due;
        bursts.push_back(burst);
      end

      // Next beat, held until taken
      if (rvalid && !rready) begin
        next_rvalid = 1;
        next_data = rdata;
        next_resp = rresp;
        next_last = rlast;
        next_id = rid;
      end else if (bursts.size() != 0 && (read_late ? beat_forced()
                                          : bursts[0].due <= core_cycle && $urandom_range(99) < rvalid_percent)) begin
        next_rvalid = 1;
        next_data = read_memory(bursts[0].word + beat);
        next_resp = (read_beats == read_error_beat) ? 2'b10 : 2'b00;
        next_last = (beat == bursts[0].length);
        next_id = random_ids ? 4'($urandom) : 4'd0;
        read_beats++;
      end
      next_arready = $urandom_range(99) < arready_percent && !read_paused;
    end

    #(CORE_DRIVE_NS);
    arready = next_arready;
    rvalid  = next_rvalid;
    if (next_rvalid) begin
      rdata = next_data;
      rresp = next_resp;
      rlast = next_last;
      rid   = next_id;
    end else begin
      rdata = {8{$urandom}};
      rresp = 2'($urandom);
      rlast = 1'($urandom);
      rid   = 4'($urandom);
    end
  end

endmodule
