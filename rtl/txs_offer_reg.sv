// ---------------------------------------------------------------------------
// txs_offer_reg.sv - east-strip offer register and outcome of one engine
// ---------------------------------------------------------------------------

module txs_offer_reg #(
  parameter int ENGINE = 0
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       nom_valid,
  input  logic [9:0] nom_dest,
  input  logic [1:0] nom_class,
  input  logic [8:0] nom_bytes,
  input  logic [1:0] nom_sublink,
  input  logic [3:0] nom_mask,
  output logic       nom_granted,

  output logic       offer_valid,
  output logic [9:0] offer_dest,
  output logic [1:0] offer_class,
  output logic [8:0] offer_bytes,
  output logic [1:0] offer_sublink,
  output logic [3:0] offer_mask,

  input  logic [3:0] take,
  input  logic [7:0] take_engine
);

  logic granted;

  // Offer from the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= nom_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_dest    <= nom_dest;
    offer_class   <= nom_class;
    offer_bytes   <= nom_bytes;
    offer_sublink <= nom_sublink;
    offer_mask    <= nom_mask;
  end

  // Outcome to the engine
  always_comb begin
    granted = 1'b0;
    for (int s = 0; s < 4; s++) begin
      granted = granted | (take[s] & (take_engine[2*s+:2] == 2'(ENGINE)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nom_granted <= 1'b0;
    end else begin
      nom_granted <= granted;
    end
  end

endmodule
