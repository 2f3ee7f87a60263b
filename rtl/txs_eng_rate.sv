// ---------------------------------------------------------------------------
// txs_eng_rate.sv - rate lanes of one engine
// ---------------------------------------------------------------------------

module txs_eng_rate (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_busy,
  input  logic [6:0]   clear_index,
  input  logic         mark_valid,
  input  logic [7:0]   mark_slot,
  output logic         mark_free,
  input  logic         debit_valid,
  input  logic [7:0]   debit_slot,
  input  logic [8:0]   debit_bytes,
  input  logic         park_valid,
  input  logic [7:0]   park_slot,
  output logic [255:0] eligible,
  output logic [1:0]   op_valid,
  output logic [15:0]  op_slot,
  output logic [1:0]   op_eligible,
  input  logic [11:0]  rate_max,
  input  logic [11:0]  rate_min,
  input  logic [11:0]  rate_increase,
  input  logic [3:0]   mark_gain,
  input  logic [15:0]  recovery_period,
  input  logic [2:0]   fast_stages,
  input  logic [13:0]  bucket,
  output logic [1:0]   marks_done,
  output logic [9:0]   revisit_max,
  input  logic         revisit_max_clear,
  output logic         debit_hold
);

  logic [9:0]   now;
  logic [9:0]   now_next;
  logic [15:0]  period_count;
  logic [15:0]  period_last;
  logic [1:0]   epoch;

  logic [1:0]   mark_taken;
  logic [1:0]   mark_merged;
  logic [3:0]   mark_owed;
  logic [3:0]   mark_total;

  logic [1:0]   debit_crowded;

  logic [127:0] lane_eligible [2];
  logic [9:0]   op_elapsed    [2];
  logic [9:0]   elapsed_0;
  logic [9:0]   elapsed_1;
  logic [9:0]   elapsed_pair;
  logic [9:0]   revisit_base;

  // ---------------------------------------------------------------------------
  // Cycle count and recovery epoch
  // ---------------------------------------------------------------------------

  // The time is held at -2 during the clear, so an op issued in the first
  // cycle after it is updated at time 0, the cleared timestamp, and the first
  // scan pass stays within 896 cycles. The period counts down, and a new
  // period length takes effect at the next epoch.
  assign now_next    = now + 10'd1;
  assign period_last = (recovery_period < 16'd1024) ? 16'd1023 : recovery_period - 16'd1;

  always_ff @(posedge clk) begin
    if (reset || clear_busy) begin
      now          <= 10'h3FE;
      period_count <= period_last;
      epoch        <= '0;
    end else begin
      now <= now_next;
      if (period_count == 16'd0) begin
        period_count <= period_last;
        epoch        <= epoch + 2'd1;
      end else begin
        period_count <= period_count - 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  txs_eng_rate_lane #(
    .LANE (1'b0)
  ) u_lane_0 (
    .clk           (clk),
    .reset         (reset),
    .clear_busy    (clear_busy),
    .clear_index   (clear_index),
    .now           (now),
    .now_next      (now_next),
    .epoch         (epoch),
    .mark_valid    (mark_valid && !mark_slot[0]),
    .mark_index    (mark_slot[7:1]),
    .mark_taken    (mark_taken[0]),
    .mark_merged   (mark_merged[0]),
    .debit_valid   (debit_valid && !debit_slot[0]),
    .debit_index   (debit_slot[7:1]),
    .debit_bytes   (debit_bytes),
    .debit_crowded (debit_crowded[0]),
    .park_valid    (park_valid && !park_slot[0]),
    .park_index    (park_slot[7:1]),
    .eligible      (lane_eligible[0]),
    .op_valid      (op_valid[0]),
    .op_slot       (op_slot[7:0]),
    .op_eligible   (op_eligible[0]),
    .mark_done     (marks_done[0]),
    .op_elapsed    (op_elapsed[0]),
    .rate_max      (rate_max),
    .rate_min      (rate_min),
    .rate_increase (rate_increase),
    .mark_gain     (mark_gain),
    .fast_stages   (fast_stages),
    .bucket        (bucket)
  );

  txs_eng_rate_lane #(
    .LANE (1'b1)
  ) u_lane_1 (
    .clk           (clk),
    .reset         (reset),
    .clear_busy    (clear_busy),
    .clear_index   (clear_index),
    .now           (now),
    .now_next      (now_next),
    .epoch         (epoch),
    .mark_valid    (mark_valid && mark_slot[0]),
    .mark_index    (mark_slot[7:1]),
    .mark_taken    (mark_taken[1]),
    .mark_merged   (mark_merged[1]),
    .debit_valid   (debit_valid && debit_slot[0]),
    .debit_index   (debit_slot[7:1]),
    .debit_bytes   (debit_bytes),
    .debit_crowded (debit_crowded[1]),
    .park_valid    (park_valid && park_slot[0]),
    .park_index    (park_slot[7:1]),
    .eligible      (lane_eligible[1]),
    .op_valid      (op_valid[1]),
    .op_slot       (op_slot[15:8]),
    .op_eligible   (op_eligible[1]),
    .mark_done     (marks_done[1]),
    .op_elapsed    (op_elapsed[1]),
    .rate_max      (rate_max),
    .rate_min      (rate_min),
    .rate_increase (rate_increase),
    .mark_gain     (mark_gain),
    .fast_stages   (fast_stages),
    .bucket        (bucket)
  );

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      eligible[2*i]   = lane_eligible[0][i];
      eligible[2*i+1] = lane_eligible[1][i];
    end
  end

  // ---------------------------------------------------------------------------
  // Mark buffer credit
  // ---------------------------------------------------------------------------

  // Up to three entries can be freed in one cycle (a mark taken in each lane
  // and an arriving mark merged), so the owed returns are counted and sent
  // one a cycle. No more than 8 can be owed.
  assign mark_total = mark_owed
                    + {3'd0, mark_taken[0]}
                    + {3'd0, mark_taken[1]}
                    + {3'd0, mark_merged[0]}
                    + {3'd0, mark_merged[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_owed <= '0;
      mark_free <= 1'b0;
    end else begin
      mark_owed <= (mark_total != 4'd0) ? mark_total - 4'd1 : 4'd0;
      mark_free <= mark_total != 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Debit hold
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      debit_hold <= 1'b0;
    end else begin
      debit_hold <= |debit_crowded;
    end
  end

  // ---------------------------------------------------------------------------
  // Longest revisit
  // ---------------------------------------------------------------------------

  assign elapsed_0    = op_valid[0] ? op_elapsed[0] : 10'd0;
  assign elapsed_1    = op_valid[1] ? op_elapsed[1] : 10'd0;
  assign elapsed_pair = (elapsed_0 > elapsed_1) ? elapsed_0 : elapsed_1;
  assign revisit_base = revisit_max_clear ? 10'd0 : revisit_max;

  always_ff @(posedge clk) begin
    if (reset) begin
      revisit_max <= '0;
    end else begin
      revisit_max <= (elapsed_pair > revisit_base) ? elapsed_pair : revisit_base;
    end
  end

endmodule
