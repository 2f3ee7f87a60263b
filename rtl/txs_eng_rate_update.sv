// ---------------------------------------------------------------------------
// txs_eng_rate_update.sv - update stage of one rate lane
// ---------------------------------------------------------------------------

module txs_eng_rate_update (
  input  logic [53:0] fetch_state,
  input  logic [18:0] fetch_refill,
  input  logic [9:0]  fetch_elapsed,
  input  logic [53:0] update_state,
  input  logic [53:0] written_state,
  input  logic        hit_update,
  input  logic        hit_written,
  input  logic        mark,
  input  logic        debit,
  input  logic [12:0] debit_bytes,
  input  logic [9:0]  now,
  input  logic [1:0]  epoch,
  input  logic [11:0] rate_max,
  input  logic [11:0] rate_min,
  input  logic [11:0] rate_increase,
  input  logic [3:0]  mark_gain,
  input  logic [2:0]  fast_stages,
  input  logic [13:0] bucket,
  output logic [63:0] new_word,
  output logic [9:0]  elapsed
);

  logic [53:0] state;
  logic [18:0] refill;

  logic [11:0] rate_current;
  logic [11:0] rate_target;
  logic [9:0]  fraction;
  logic [14:0] tokens;
  logic [1:0]  word_epoch;
  logic [2:0]  stage;

  logic        recover;
  logic        fast;

  logic [19:0] refilled;
  logic        over_bucket;
  logic [14:0] capped;
  logic [15:0] debited;
  logic        below_floor;
  logic [14:0] tokens_new;

  logic [12:0] target_raised;
  logic [11:0] target_recovered;
  logic [11:0] rate_recovered;

  logic [11:0] rate_cut;
  logic [11:0] rate_decreased;

  logic [9:0]  fraction_decayed;
  logic [9:0]  fraction_marked;

  logic [11:0] rate_current_new;
  logic [11:0] rate_target_new;
  logic [9:0]  fraction_new;
  logic [1:0]  epoch_new;
  logic [2:0]  stage_new;

  // Source word
  // A forwarded word was updated one or two cycles ago, so its refill is a
  // shift of its rate. The product from the read cycle serves every other op.
  always_comb begin
    if (hit_update) begin
      state   = update_state;
      refill  = {10'd0, update_state[11:3]};
      elapsed = 10'd1;
    end else if (hit_written) begin
      state   = written_state;
      refill  = {9'd0, written_state[11:2]};
      elapsed = 10'd2;
    end else begin
      state   = fetch_state;
      refill  = fetch_refill;
      elapsed = fetch_elapsed;
    end
  end

  assign rate_current = state[11:0];
  assign rate_target  = state[23:12];
  assign fraction     = state[33:24];
  assign tokens       = state[48:34];
  assign word_epoch   = state[50:49];
  assign stage        = state[53:51];

  assign recover = !mark && (word_epoch != epoch);
  assign fast    = stage < fast_stages;

  // Token refill and debit
  assign refilled    = {{5{tokens[14]}}, tokens} + {1'b0, refill};
  assign over_bucket = !refilled[19] && (refilled[18:0] > {5'd0, bucket});
  assign capped      = over_bucket ? {1'b0, bucket} : refilled[14:0];
  assign debited     = {capped[14], capped} - {3'd0, (debit ? debit_bytes : 13'd0)};
  assign below_floor = debited[15] && !debited[14];
  assign tokens_new  = below_floor ? 15'h4000 : debited[14:0];

  // Timed recovery and increase
  assign target_raised    = {1'b0, rate_target} + {1'b0, rate_increase};
  assign target_recovered = fast ? rate_target
                          : (target_raised > {1'b0, rate_max}) ? rate_max
                          : target_raised[11:0];
  assign rate_recovered   = 12'(({1'b0, rate_current} + {1'b0, target_recovered}) >> 1);

  // Multiplicative decrease
  assign rate_cut       = rate_current - 12'((16'(rate_current) * 16'(fraction[9:6])) >> 5);
  assign rate_decreased = (rate_cut < rate_min) ? rate_min : rate_cut;

  // Mark fraction average
  // The marked sum cannot pass 1023, so it needs no limit.
  assign fraction_decayed = fraction - (fraction >> mark_gain);
  assign fraction_marked  = fraction_decayed + (10'h3FF >> mark_gain);

  // New word
  always_comb begin
    rate_current_new = rate_current;
    rate_target_new  = rate_target;
    fraction_new     = fraction;
    epoch_new        = word_epoch;
    stage_new        = stage;
    if (mark) begin
      rate_current_new = rate_decreased;
      rate_target_new  = rate_current;
      fraction_new     = fraction_marked;
      epoch_new        = epoch;
      stage_new        = 3'd0;
    end else if (recover) begin
      rate_current_new = rate_recovered;
      rate_target_new  = target_recovered;
      fraction_new     = fraction_decayed;
      epoch_new        = epoch;
      stage_new        = fast ? stage + 3'd1 : stage;
    end
  end

  assign new_word = {stage_new, epoch_new, now, tokens_new, fraction_new, rate_target_new, rate_current_new};

endmodule
