// ============================================================================
// crossing_check.sv  Acknowledge and align echo against core accesses
// ============================================================================

module bridge_crossing_check (
  input logic clk,
  input logic rst_n,
  input logic reg_req,
  input logic acknowledge_q,
  input logic copy_request,
  input logic answering,
  input logic access_idle,
  input logic echo_q,
  input logic live_q
);

  logic judged         = 1'b0;
  logic performed_open = 1'b0;
  logic acknowledge_past;
  logic copy_past;
  logic answer_past;
  logic echo_past;
  logic live_past;
  logic idle_past;

  // The acknowledge is not reset, so it is judged from the first core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged <= 1'b1;
    end
    if (!rst_n || answering) begin
      performed_open <= 1'b0;
    end else if (reg_req) begin
      performed_open <= 1'b1;
    end
    acknowledge_past <= acknowledge_q;
    copy_past        <= judged && copy_request;
    answer_past      <= judged && rst_n && answering && performed_open;
    echo_past        <= echo_q;
    live_past        <= live_q;
    idle_past        <= access_idle;
  end

  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    checked <= judged;
  end

  // The acknowledge moves only to answer a performed access or by the copy
  // of a realignment, and a realignment never meets an access
  always_comb begin
    if (checked) begin
      acknowledge_source:  assert ((acknowledge_q == acknowledge_past) || copy_past || answer_past);
      align_during_access: assert (((echo_q == echo_past) && (live_q <= live_past)) || idle_past);
    end
    if (judged && rst_n) begin
      copy_between_access: assert (!copy_request || (access_idle && !performed_open));
    end
  end

endmodule

bind fbc_apb_bridge bridge_crossing_check u_crossing_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .reg_req       (reg_req),
  .acknowledge_q (acknowledge_q),
  .copy_request  (copy_request),
  .answering     (access_state_q == ACCESS_ANSWER),
  .access_idle   (access_state_q == ACCESS_IDLE),
  .echo_q        (echo_q),
  .live_q        (live_q)
);
