// ---------------------------------------------------------------------------
// txs_reset_sync.sv - two-flop synchronizer for an active-low reset
// ---------------------------------------------------------------------------

// Assertion and release both take two clock edges. The flops have no reset
// of their own, so the clock must run while the reset is asserted.

module txs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = second_stage;

endmodule
