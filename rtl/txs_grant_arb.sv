// ---------------------------------------------------------------------------
// txs_grant_arb.sv - credit check and grant register of one sublink
// ---------------------------------------------------------------------------

module txs_grant_arb #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   match_valid,
  input  logic [1:0]             match_engine,
  input  logic [9:0]             match_dest,
  input  logic [1:0]             match_class,
  input  logic [8:0]             match_bytes,
  input  logic [2:0]             match_flits,
  input  logic [NUM_CLASSES-1:0] credit_ok,

  output logic                   take,
  output logic [1:0]             take_engine,
  output logic [1:0]             take_class,
  output logic [2:0]             take_flits,

  output logic                   grant_valid,
  output logic [9:0]             grant_dest,
  output logic [1:0]             grant_class,
  output logic [8:0]             grant_bytes
);

  logic class_has_credit;

  // Credit check of the offer class
  always_comb begin
    class_has_credit = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (match_class == 2'(c)) begin
        class_has_credit = credit_ok[c];
      end
    end
  end

  assign take        = match_valid & class_has_credit;
  assign take_engine = match_engine;
  assign take_class  = match_class;
  assign take_flits  = match_flits;

  // East grant registers
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    grant_dest  <= match_dest;
    grant_class <= match_class;
    grant_bytes <= match_bytes;
  end

endmodule
