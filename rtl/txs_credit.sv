// ---------------------------------------------------------------------------
// txs_credit.sv - per-sublink, per-class flit credit counters
// ---------------------------------------------------------------------------

module txs_credit #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        init_done,

  input  logic [3:0]                  credit_valid,
  input  logic [11:0]                 credit_class,
  input  logic [11:0]                 credit_flits,
  output logic                        credit_ready,

  input  logic [3:0]                  take,
  input  logic [7:0]                  take_class,
  input  logic [11:0]                 take_flits,
  input  logic [11:0]                 credit_limit,

  output logic [4*NUM_CLASSES-1:0]    credit_ok,
  output logic [4*NUM_CLASSES-1:0]    credit_plenty,
  output logic [48*NUM_CLASSES-1:0]   credit_count,
  output logic                        overflow,
  output logic                        class_error
);

  logic        accepting;
  logic [3:0]  return_valid;
  logic [11:0] return_class;
  logic [11:0] return_flits;

  logic [11:0] count      [4][NUM_CLASSES];
  logic [11:0] count_next [4][NUM_CLASSES];
  logic        saturated  [4][NUM_CLASSES];
  logic        any_saturated;
  logic [3:0]  class_bad;

  // ---------------------------------------------------------------------------
  // Return registers at the east pins
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting    <= 1'b0;
      return_valid <= '0;
    end else begin
      accepting    <= init_done;
      return_valid <= credit_valid & {4{accepting}};
    end
  end

  // The reset itself holds credit_ready low in the cycle before the
  // register clears, so no return is taken while the reset is asserted.
  assign credit_ready = accepting & !reset;

  always_ff @(posedge clk) begin
    return_class <= credit_class;
    return_flits <= credit_flits;
  end

  // ---------------------------------------------------------------------------
  // Counter update
  // ---------------------------------------------------------------------------

  // The sums with and without the grant are formed ahead of the credit check,
  // so the late take signal only selects between them.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      class_bad[s] = return_valid[s] & (return_class[3*s+:3] >= 3'(NUM_CLASSES));
      for (int c = 0; c < NUM_CLASSES; c++) begin
        logic        adding;
        logic [12:0] with_return;
        logic [12:0] with_grant;
        logic        over_plain;
        logic        over_granted;
        adding       = return_valid[s] & (return_class[3*s+:3] == 3'(c));
        with_return  = {1'b0, count[s][c]} + (adding ? 13'(return_flits[3*s+:3]) : 13'd0);
        with_grant   = with_return - 13'(take_flits[3*s+:3]);
        over_plain   = adding & (with_return > {1'b0, credit_limit});
        over_granted = adding & (with_grant > {1'b0, credit_limit});
        if (take[s] && take_class[2*s+:2] == 2'(c)) begin
          count_next[s][c] = over_granted ? credit_limit : with_grant[11:0];
          saturated[s][c]  = over_granted;
        end else begin
          count_next[s][c] = over_plain ? credit_limit : with_return[11:0];
          saturated[s][c]  = over_plain;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (reset) begin
          count[s][c] <= '0;
        end else begin
          count[s][c] <= count_next[s][c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit flags and status events
  // ---------------------------------------------------------------------------

  // The flags are registered from the next counter values, so they match the
  // counters in every cycle and the matching and arbiters start at a flop.
  // The same credit flags go to the engines as sublink_avail, and the plenty
  // flags (8 flits or more) cover the largest grant.
  always_comb begin
    any_saturated = 1'b0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit_count[12*(s*NUM_CLASSES+c)+:12] = count[s][c];
        any_saturated                          = any_saturated | saturated[s][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (reset) begin
          credit_ok[s*NUM_CLASSES+c]     <= 1'b0;
          credit_plenty[s*NUM_CLASSES+c] <= 1'b0;
        end else begin
          credit_ok[s*NUM_CLASSES+c]     <= |count_next[s][c][11:2];
          credit_plenty[s*NUM_CLASSES+c] <= |count_next[s][c][11:3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow    <= 1'b0;
      class_error <= 1'b0;
    end else begin
      overflow    <= any_saturated;
      class_error <= |class_bad;
    end
  end

endmodule
