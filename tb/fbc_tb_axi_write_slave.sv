// ============================================================================
// fbc_tb_axi_write_slave.sv  Output write slave storing into memory
// ============================================================================

module fbc_tb_axi_write_slave (
  input  logic         clk_early,
  input  logic         core_rst_n,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  typedef struct {
    int unsigned     word;
    int              length;
    int              done;
    longint unsigned due;
  } burst_t;

  burst_t addresses[$];
  burst_t responses[$];
  logic [255:0] beats[$];

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bid     = '0;
    bresp   = '0;
    bvalid  = 1'b0;
  end

  function automatic bit held(burst_t burst);
    if (!hold_b_active) return 0;
    return burst.word <= hold_b_last && burst.word + burst.length >= hold_b_first;
  endfunction

  always @(posedge clk_early) begin
    automatic bit in_reset = !core_rst_n && slaves_follow_reset;
    automatic bit next_awready = 0;
    automatic bit next_wready = 0;
    automatic bit next_bvalid = 0;
    automatic logic [1:0] next_resp = 2'b00;
    automatic logic [3:0] next_id = '0;

    if (in_reset || !core_checks_on) begin
      addresses.delete();
      responses.delete();
      beats.delete();
    end else begin

      // Handshakes at this edge
      if (bvalid && bready && responses.size() != 0) begin
        void'(responses.pop_front());
      end
      if (awvalid && awready) begin
        automatic burst_t burst;
        burst.word = awaddr >> 5;
        burst.length = awlen;
        burst.done = 0;
        burst.due = 0;
        addresses.push_back(burst);
      end
      if (wvalid && wready) begin
        beats.push_back(wdata);
      end

      // Data beats may come ahead of their address
      while (addresses.size() != 0 && beats.size() != 0) begin
        automatic int unsigned word = addresses[0].word + addresses[0].done;
        memory_word[word] = beats.pop_front();
        write_count[word] = writes_of(word) + 1;
        addresses[0].done++;
        if (addresses[0].done > addresses[0].length) begin
          automatic burst_t burst = addresses.pop_front();
          burst.due = core_cycle + $urandom_range(write_latency_max, write_latency_min) - 1;
          responses.push_back(burst);
        end
      end

      // Response, held until taken
      if (bvalid && !bready) begin
        next_bvalid = 1;
        next_resp = bresp;
        next_id = bid;
      end else if (responses.size() != 0 && responses[0].due <= core_cycle && !held(responses[0])
                   && $urandom_range(99) < bvalid_percent) begin
        next_bvalid = 1;
        next_resp = (write_bursts == write_error_burst) ? 2'b10 : 2'b00;
        next_id = random_ids ? 4'($urandom) : 4'd0;
        write_bursts++;
      end
      next_awready = $urandom_range(99) < awready_percent && !write_paused;
      next_wready = $urandom_range(99) < wready_percent && !write_paused;
    end

    #(CORE_DRIVE_NS);
    awready = next_awready;
    wready  = next_wready;
    bvalid  = next_bvalid;
    if (next_bvalid) begin
      bresp = next_resp;
      bid   = next_id;
    end else begin
      bresp = 2'($urandom);
      bid   = 4'($urandom);
    end
  end

endmodule
