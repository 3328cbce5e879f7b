// ============================================================================
// fbc_tb_axi_checker.sv  Protocol and ordering checks on both masters
// ============================================================================

module fbc_tb_axi_checker (
  input  logic         clk_early,
  input  logic         core_rst_n,

  // Reference read master
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  input  logic         arready,

  // Output write master
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  typedef struct {
    int unsigned word;
    int          length;
  } burst_t;

  burst_t pending_lengths[$];
  burst_t pending_responses[$];
  bit     last_flags[$];
  int     write_beat = 0;

  logic         ar_waiting = 1'b0;
  logic [31:0]  ar_address = '0;
  logic [7:0]   ar_length  = '0;
  logic         aw_waiting = 1'b0;
  logic [31:0]  aw_address = '0;
  logic [7:0]   aw_length  = '0;
  logic         w_waiting  = 1'b0;
  logic [255:0] w_data     = '0;
  logic         w_last     = 1'b0;

  // Burst shape common to both masters
  function automatic void check_shape(string channel, logic [31:0] address, logic [7:0] length);
    if (address[4:0] != 0) begin
      fail($sformatf("%s address 0x%08h not 32-byte aligned", channel, address));
    end
    if (length > 15) begin
      fail($sformatf("%s at 0x%08h has %0d beats", channel, address, length + 1));
    end
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096) begin
      fail($sformatf("%s at 0x%08h of %0d beats crosses 4 KB", channel, address, length + 1));
    end
  endfunction

  // A reference read stays inside one frame and reads only answered words
  function automatic void check_read(logic [31:0] address, logic [7:0] length);
    FrameArea first_area;
    FrameArea area;
    int first_kind;
    int index;
    first_kind = locate(address >> 5, first_area, index);
    for (int i = 0; i <= length; i++) begin
      int unsigned word = (address >> 5) + i;
      int kind = locate(word, area, index);
      if (kind == 0 || area != first_area || kind != first_kind) begin
        fail($sformatf("AR at 0x%08h of %0d beats reads 0x%08h outside one reference frame",
                       address, length + 1, word << 5));
        return;
      end
      if (!responded.exists(word)) begin
        fail($sformatf("AR at 0x%08h reads %s word %0d of %s before its write response",
                       address, (kind == 1) ? "header" : "payload", index, area.label));
        return;
      end
    end
  endfunction

  // A header row goes out after its strip's payload responses; payload in order
  function automatic void check_write(logic [31:0] address, logic [7:0] length);
    FrameArea area;
    FrameArea other;
    int index;
    int other_index;
    int kind = locate(address >> 5, area, index);
    int last_kind = locate((address >> 5) + length, other, other_index);
    if (kind == 0 || last_kind != kind || other != area) begin
      fail($sformatf("AW at 0x%08h of %0d beats writes outside one frame's %s",
                     address, length + 1, (kind == 1) ? "header rows" : "payload"));
      return;
    end
    if (kind == 1) begin
      for (int i = 0; i <= length; i++) begin
        int strip = (index + i) / area.frame.row_words;
        for (int n = area.frame.strip_first[strip]; n < area.frame.strip_first[strip + 1]; n++) begin
          if (!responded.exists(area.pay_word + n)) begin
            fail($sformatf("%s: header row %0d sent before the response of payload word %0d",
                           area.label, strip, n));
            return;
          end
        end
      end
    end else begin
      if (index != area.next_payload) begin
        fail($sformatf("%s: payload burst at word %0d, expected word %0d next",
                       area.label, index, area.next_payload));
      end
      if (area.strip_of_offset(index) != area.strip_of_offset(index + length)) begin
        fail($sformatf("%s: payload burst of words %0d to %0d spans two strips",
                       area.label, index, index + length));
      end
    end
  endfunction

  always @(posedge clk_early) begin
    if (!core_rst_n || !core_checks_on) begin
      pending_lengths.delete();
      pending_responses.delete();
      last_flags.delete();
      write_beat = 0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting  = 1'b0;
    end else begin

      // Constant fields
      if (arid != 0 || arsize != 3'b101 || arburst != 2'b01 || arlock != 0 || arcache != 4'b0011
          || arprot != 0 || arqos != 0) begin
        fail($sformatf("AR constant fields id %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                       arid, arsize, arburst, arlock, arcache, arprot, arqos));
      end
      if (awid != 0 || awsize != 3'b101 || awburst != 2'b01 || awlock != 0 || awcache != 4'b0011
          || awprot != 0 || awqos != 0) begin
        fail($sformatf("AW constant fields id %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                       awid, awsize, awburst, awlock, awcache, awprot, awqos));
      end
      if (wstrb != '1) begin
        fail($sformatf("wstrb 0x%08h", wstrb));
      end

      // Read address
      if (ar_waiting) begin
        if (!arvalid || araddr != ar_address || arlen != ar_length) begin
          fail($sformatf("AR at 0x%08h withdrawn or changed before arready", ar_address));
        end
      end else if (arvalid) begin
        check_shape("AR", araddr, arlen);
        check_read(araddr, arlen);
      end
      ar_waiting = arvalid && !arready;
      ar_address = araddr;
      ar_length  = arlen;

      // Write address
      if (aw_waiting) begin
        if (!awvalid || awaddr != aw_address || awlen != aw_length) begin
          fail($sformatf("AW at 0x%08h withdrawn or changed before awready", aw_address));
        end
      end else if (awvalid) begin
        check_shape("AW", awaddr, awlen);
        check_write(awaddr, awlen);
      end
      if (awvalid && awready) begin
        automatic burst_t burst;
        automatic FrameArea area;
        automatic int index;
        burst.word = awaddr >> 5;
        burst.length = awlen;
        pending_lengths.push_back(burst);
        pending_responses.push_back(burst);
        if (locate(burst.word, area, index) == 2) area.next_payload = index + burst.length + 1;
      end
      aw_waiting = awvalid && !awready;
      aw_address = awaddr;
      aw_length  = awlen;

      // Write data
      if (w_waiting && (!wvalid || wdata != w_data || wlast != w_last)) begin
        fail("W beat withdrawn or changed before wready");
      end
      if (wvalid && wready) begin
        last_flags.push_back(wlast);
      end
      w_waiting = wvalid && !wready;
      w_data    = wdata;
      w_last    = wlast;

      // wlast against the burst lengths, in burst order
      while (pending_lengths.size() != 0 && last_flags.size() != 0) begin
        automatic bit flag = last_flags.pop_front();
        if (flag != (write_beat == pending_lengths[0].length)) begin
          fail($sformatf("wlast %0d on beat %0d of the %0d-beat burst at 0x%08h", flag, write_beat,
                         pending_lengths[0].length + 1, pending_lengths[0].word << 5));
        end
        write_beat++;
        if (write_beat > pending_lengths[0].length) begin
          void'(pending_lengths.pop_front());
          write_beat = 0;
        end
      end

      // Write responses mark their words answered
      if (bvalid && bready) begin
        if (pending_responses.size() == 0) begin
          fail("B response with no burst outstanding");
        end else begin
          automatic burst_t burst = pending_responses.pop_front();
          for (int i = 0; i <= burst.length; i++) begin
            responded[burst.word + i] = 1;
          end
        end
      end
    end
  end

endmodule
