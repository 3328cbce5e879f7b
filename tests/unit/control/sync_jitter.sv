// ============================================================================
// sync_jitter.sv  Synchronizer model with random resolution delay
// ============================================================================

// Replaces rtl/fbc_sync.sv in the bridge bench and the late-sync proofs. A
// first stage that samples a changing input keeps its old value for one more
// cycle at random, as a metastable flop may, so the crossings see every
// order of arrival. Under FORMAL the choice is left free to the solver.
module fbc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_q;
  logic [WIDTH-1:0] sync_q;
  logic [WIDTH-1:0] late_q = '0;
  logic [WIDTH-1:0] late;

`ifdef FORMAL
  (* anyseq *) logic [WIDTH-1:0] resolve_late;
`endif

  // A bit is late at most once, as a metastable stage resolves in a cycle
  always_ff @(posedge clk) begin
`ifdef FORMAL
    late = resolve_late & ~late_q & (async_in ^ stage_q);
`else
    late = WIDTH'($urandom) & ~late_q & (async_in ^ stage_q);
`endif
    for (int i = 0; i < WIDTH; i++) begin
      if (!late[i]) begin
        stage_q[i] <= async_in[i];
      end
    end
    late_q <= late;
    sync_q <= stage_q;
  end

  assign sync_out = sync_q;

endmodule
