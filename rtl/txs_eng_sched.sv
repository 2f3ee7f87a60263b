// ---------------------------------------------------------------------------
// txs_eng_sched.sv - fetch, class round robin, offers and their outcomes
// ---------------------------------------------------------------------------

module txs_eng_sched #(
  parameter int NUM_CLASSES     = 4,
  parameter int CONTEXT_DEPTH   = 7,
  parameter int VISIT_DEPTH     = 10,
  parameter int SETTLE_INTERVAL = 64
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [NUM_CLASSES-1:0]        head_valid,
  input  logic [NUM_CLASSES-1:0][7:0]   head_slot,
  output logic [NUM_CLASSES-1:0]        head_take,

  input  logic [3:0]                    bank_reserved_next,
  input  logic [3:0]                    bank_reserved,
  output logic [1:0]                    lane_valid,
  output logic [1:0][7:0]               lane_slot,
  output logic [1:0][1:0]               lane_class,

  input  logic [3:0][9:0]               result_dest,
  input  logic [3:0][3:0]               result_sublinks,
  input  logic [3:0][24:0]              result_backlog,

  input  logic [3:0]                    activate_valid,
  input  logic [3:0]                    leave_valid,
  input  logic [3:0][1:0]               change_class,

  output logic                          settle_valid,
  output logic [7:0]                    settle_slot,
  output logic [1:0]                    settle_class,
  output logic [24:0]                   settle_bytes,
  output logic                          settle_keep,

  input  logic [1:0]                    admit,
  output logic                          push_admit_valid,
  output logic                          push_admit_macro,
  output logic                          push_valid,
  output logic [7:0]                    push_slot,
  output logic [1:0]                    push_class,

  output logic                          park_valid,
  output logic [7:0]                    park_slot,
  output logic [1:0]                    park_class,

  input  logic [255:0]                  eligible,
  input  logic [1:0]                    op_valid,
  input  logic [15:0]                   op_slot,
  input  logic [1:0]                    op_eligible,
  input  logic [4*NUM_CLASSES-1:0]      sublink_avail,
  input  logic [1:0]                    sublink_pref,
  input  logic [NUM_CLASSES-1:0][15:0]  quantum,

  output logic                          nom_valid,
  output logic [9:0]                    nom_dest,
  output logic [1:0]                    nom_class,
  output logic [8:0]                    nom_bytes,
  output logic [1:0]                    nom_sublink,
  output logic [3:0]                    nom_mask,
  input  logic                          nom_granted,
  input  logic                          debit_hold,

  output logic                          debit_valid,
  output logic [7:0]                    debit_slot,
  output logic [8:0]                    debit_bytes,

  output logic                          granted_pulse
);

  localparam int CONTEXT_W = $clog2(CONTEXT_DEPTH + 1);
  localparam int VISIT_W   = $clog2(VISIT_DEPTH + 1);
  localparam int OUTCOME_W = $clog2(SETTLE_INTERVAL);
  localparam int KEEP_W    = $clog2(VISIT_DEPTH + 8);
  localparam int ROOM_WAIT = 8;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [NUM_CLASSES-1:0][3:0]          class_avail;
  logic [NUM_CLASSES-1:0][15:0]         quantum_used;

  logic [NUM_CLASSES-1:0]               fetch_candidate;
  logic [NUM_CLASSES-1:0][1:0]          order;
  logic [NUM_CLASSES-1:0]               order_fetch;
  logic [NUM_CLASSES-1:0][1:0]          order_bank;
  logic [NUM_CLASSES-1:0]               order_ready;
  logic [1:0]                           lane_pick_bank;
  logic [1:0]                           lane_pick_valid;
  logic [1:0][1:0]                      lane_pick_class;
  logic [3:0]                           lane_banks;
  logic [NUM_CLASSES-1:0][CONTEXT_W-1:0] context_used;
  logic [NUM_CLASSES-1:0]               context_room;

  logic [1:0]                           track1_valid;
  logic [1:0][1:0]                      track1_class;
  logic [1:0][7:0]                      track1_slot;
  logic [1:0]                           track2_valid;
  logic [1:0][1:0]                      track2_class;
  logic [1:0][7:0]                      track2_slot;
  logic [1:0]                           track2_eligible;
  logic [1:0]                           track3_valid;
  logic [1:0][1:0]                      track3_class;
  logic [1:0][7:0]                      track3_slot;
  logic [1:0]                           track3_eligible;
  logic [1:0]                           track1_hit;
  logic [1:0]                           track2_hit;
  logic [NUM_CLASSES-1:0][3:0]          room_wait;
  logic [NUM_CLASSES-1:0]               ring_pressure;

  logic [3:1]                           refresh_valid;
  logic [3:1]                           refresh_last;
  logic                                 refresh_final;
  logic [3:1][7:0]                      refresh_slot;
  logic [3:1][1:0]                      refresh_class;
  logic [3:1][24:0]                     refresh_bytes;
  logic                                 refresh_ready;
  logic [7:0]                           refresh_ready_slot;
  logic [1:0]                           refresh_ready_class;
  logic [3:0]                           refresh_sublinks;
  logic [24:0]                          refresh_backlog;
  logic [24:0]                          refresh_total;
  logic [24:0]                          refresh_added;
  logic [24:0]                          refresh_front_plus;
  logic [24:0]                          refresh_consume_plus;
  logic [NUM_CLASSES-1:0][24:0]         refresh_base;
  logic [NUM_CLASSES-1:0][24:0]         consume_rest;
  logic [NUM_CLASSES-1:0]               refresh_late;

  logic [NUM_CLASSES-1:0]               context_write;
  logic [NUM_CLASSES-1:0][7:0]          context_slot;
  logic [NUM_CLASSES-1:0][9:0]          context_dest;
  logic [NUM_CLASSES-1:0][3:0]          context_sublinks;
  logic [NUM_CLASSES-1:0][24:0]         context_amount;
  logic [NUM_CLASSES-1:0]               context_eligible;
  logic [NUM_CLASSES-1:0]               context_pop;
  logic [NUM_CLASSES-1:0]               context_consume;
  logic [NUM_CLASSES-1:0]               context_drop;
  logic [NUM_CLASSES-1:0]               context_requeue;

  logic [NUM_CLASSES-1:0]               front_valid;
  logic [NUM_CLASSES-1:0]               front_standby;
  logic [NUM_CLASSES-1:0]               front_oldest;
  logic [NUM_CLASSES-1:0]               take_merge;
  logic [NUM_CLASSES-1:0]               standby_promote;
  logic [NUM_CLASSES-1:0]               standby_allowed;
  logic [NUM_CLASSES-1:0]               standby_swap;
  logic [1:0]                           lane_merge;
  logic [1:0]                           track1_merge;
  logic [1:0]                           track2_merge;
  logic [1:0]                           track3_merge;
  logic [NUM_CLASSES-1:0]               ring_hold;
  logic [NUM_CLASSES-1:0][7:0]          hold_slot;
  logic [NUM_CLASSES-1:0][KEEP_W-1:0]   standby_ends;
  logic [NUM_CLASSES-1:0]               standby_drop;
  logic [NUM_CLASSES-1:0]               standby_stuck;
  logic [NUM_CLASSES-1:0]               class_drop;
  logic                                 offer_drop;
  logic                                 offer_standby;
  logic                                 standby_settle;
  logic [NUM_CLASSES-1:0]               front_ready;
  logic [NUM_CLASSES-1:0]               second_ready;
  logic [NUM_CLASSES-1:0]               second_valid;
  logic [NUM_CLASSES-1:0]               second_eligible;
  logic [NUM_CLASSES-1:0]               second_blocked;
  logic [NUM_CLASSES-1:0]               second_visited;
  logic [NUM_CLASSES-1:0][7:0]          second_slot;
  logic [NUM_CLASSES-1:0][3:0]          second_sublinks;
  logic [NUM_CLASSES-1:0]               front_eligible;
  logic [NUM_CLASSES-1:0]               front_visited;
  logic [NUM_CLASSES-1:0][7:0]          front_slot;
  logic [NUM_CLASSES-1:0][9:0]          front_dest;
  logic [NUM_CLASSES-1:0][3:0]          front_sublinks;
  logic [NUM_CLASSES-1:0][3:0]          front_mask;
  logic [NUM_CLASSES-1:0][1:0]          front_pick;
  logic [NUM_CLASSES-1:0][8:0]          front_bytes;
  logic [NUM_CLASSES-1:0][1:0]          front_count;
  logic [NUM_CLASSES-1:0][24:0]         front_rest;

  logic [1:0]                           current;
  logic                                 turn_over;
  logic                                 visit_active;

  logic                                 start_current;
  logic [NUM_CLASSES-1:0]               current_onehot;
  logic [NUM_CLASSES-1:0]               chosen_onehot;
  logic                                 any_ready;
  logic [1:0]                           next_class;
  logic                                 offering;
  logic [1:0]                           chosen;
  logic [7:0]                           offer_slot;
  logic [9:0]                           offer_dest;
  logic [3:0]                           offer_mask;
  logic [1:0]                           offer_pick;
  logic [8:0]                           offer_bytes;
  logic                                 visit_eligible;
  logic [7:0]                           watch_slot;
  logic                                 watch_hit;
  logic [NUM_CLASSES-1:0][3:0]          class_mask;
  logic [NUM_CLASSES-1:0][1:0]          class_pick;
  logic [NUM_CLASSES-1:0][8:0]          class_bytes;
  logic [NUM_CLASSES-1:0]               class_spent;
  logic [NUM_CLASSES-1:0][15:0]         class_spend;
  logic [NUM_CLASSES-1:0]               class_stop;
  logic [NUM_CLASSES-1:0]               class_fourth;
  logic [NUM_CLASSES-1:0]               class_end;
  logic [NUM_CLASSES-1:0]               class_requeue;
  logic [NUM_CLASSES-1:0]               class_leave;
  logic [NUM_CLASSES-1:0]               front_stuck;
  logic [NUM_CLASSES-1:0]               class_yield;
  logic                                 deficit_spent;
  logic                                 offer_end;
  logic                                 offer_requeue;
  logic                                 offer_last;
  logic                                 offer_keep;

  logic [NUM_CLASSES-1:0][15:0]         deficit;
  logic [NUM_CLASSES-1:0][16:0]         refilled;
  logic [NUM_CLASSES-1:0][15:0]         refund;
  logic [NUM_CLASSES-1:0][16:0]         refund_sum;
  logic [NUM_CLASSES-1:0][15:0]         refund_in;
  logic [NUM_CLASSES-1:0][8:0]          queue_count;
  logic [NUM_CLASSES-1:0][8:0]          queue_count_next;

  logic [7:0]                           stage0_slot;
  logic                                 stage0_last;
  logic                                 stage0_keep;
  logic [4:1]                           stage_valid;
  logic [4:1][7:0]                      stage_slot;
  logic [4:1][1:0]                      stage_class;
  logic [4:1][8:0]                      stage_bytes;
  logic [4:1]                           stage_last;
  logic [4:1]                           stage_keep;
  logic                                 stage0_standby;
  logic [4:1]                           stage_standby;
  logic                                 granted;
  logic                                 outcome_granted;
  logic                                 end_enter;
  logic [24:0]                          gathered;
  logic [24:0]                          visit_total;

  logic [VISIT_DEPTH-1:0]               end_valid;
  logic [VISIT_DEPTH-1:0][7:0]          end_slot;
  logic [VISIT_DEPTH-1:0][1:0]          end_class;
  logic [VISIT_DEPTH-1:0][24:0]         end_total;
  logic [VISIT_DEPTH-1:0]               end_granted;
  logic [VISIT_DEPTH-1:0]               end_keep;
  logic [VISIT_DEPTH-1:0]               end_standby;
  logic                                 keep_waiting;
  logic                                 keep_issue;
  logic [VISIT_DEPTH-1:0]               end_free;
  logic [VISIT_DEPTH-1:0]               end_write;
  logic [VISIT_DEPTH-1:0]               end_settle;
  logic [VISIT_DEPTH-1:0]               end_rotate;
  logic [VISIT_W-1:0]                   end_count;
  logic [VISIT_W-1:0]                   end_count_next;
  logic [VISIT_W-1:0]                   ends_pending;
  logic [VISIT_W-1:0]                   ends_kept;
  logic [VISIT_W-1:0]                   ends_held;
  logic                                 visit_room;
  logic                                 settle_issue;
  logic                                 rotate_issue;
  logic [7:0]                           rotate_slot;
  logic [1:0]                           rotate_class;

  logic [OUTCOME_W-1:0]                 unsettled;
  logic                                 interim_write;
  logic                                 interim_valid;
  logic                                 interim_issue;
  logic [7:0]                           interim_slot;
  logic [1:0]                           interim_class;
  logic [24:0]                          interim_bytes;

  logic [NUM_CLASSES-1:0][KEEP_W-1:0]  keep_count;
  logic [NUM_CLASSES-1:0]               dispose_behind;
  logic [NUM_CLASSES-1:0]               disposable;
  logic [NUM_CLASSES-1:0]               aside_eligible;
  logic [NUM_CLASSES-1:0]               aside_blocked;
  logic [NUM_CLASSES-1:0][3:0]          aside_sublinks;
  logic [NUM_CLASSES-1:0][7:0]          aside_slot;
  logic [NUM_CLASSES-1:0]               park_candidate;
  logic [NUM_CLASSES-1:0]               move_candidate;
  logic                                 dispose_park;
  logic                                 dispose_move;
  logic [1:0]                           dispose_class;
  logic [1:0]                           push_admit_class;

  // ---------------------------------------------------------------------------
  // Configuration views
  // ---------------------------------------------------------------------------

  // A quantum below one full offer would let a class end a turn with no
  // deficit left for the next, so quanta below 256 act as 256.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int s = 0; s < 4; s++) begin
        class_avail[c][s] = sublink_avail[s * NUM_CLASSES + c];
      end
      quantum_used[c] = (quantum[c] < 16'd256) ? 16'd256 : quantum[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch lanes
  // ---------------------------------------------------------------------------

  // Two heads a cycle, from two classes and two banks, starting with the
  // current class. They are chosen a cycle ahead into the lane registers,
  // away from banks held for an aged enqueue in that cycle, and settles are
  // steered around the lane banks. A queue whose standby context leaves is
  // not fetched in that cycle, nor until that context's settles are issued.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      fetch_candidate[c] = head_valid[c] && context_room[c] && !bank_reserved_next[head_slot[c][1:0]]
                        && !(ring_hold[c] && head_slot[c] == hold_slot[c])
                        && !(standby_drop[c] && head_slot[c] == front_slot[c]);
    end
  end

  // Classes in round-robin order from the current one
  always_comb begin
    for (int k = 0; k < NUM_CLASSES; k++) begin
      order[k]       = (int'(current) + k < NUM_CLASSES) ? 2'(int'(current) + k) : 2'(int'(current) + k - NUM_CLASSES);
      order_fetch[k] = 1'b0;
      order_bank[k]  = '0;
      order_ready[k] = 1'b0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (order[k] == c[1:0]) begin
          order_fetch[k] = fetch_candidate[c];
          order_bank[k]  = head_slot[c][1:0];
          order_ready[k] = front_ready[c];
        end
      end
    end
  end

  always_comb begin
    lane_pick_valid = '0;
    lane_pick_class = '0;
    lane_pick_bank  = '0;
    for (int k = NUM_CLASSES - 1; k >= 0; k--) begin
      if (order_fetch[k]) begin
        lane_pick_valid[0] = 1'b1;
        lane_pick_class[0] = order[k];
        lane_pick_bank     = order_bank[k];
      end
    end
    for (int k = NUM_CLASSES - 1; k >= 0; k--) begin
      if (order_fetch[k] && order[k] != lane_pick_class[0] && order_bank[k] != lane_pick_bank) begin
        lane_pick_valid[1] = lane_pick_valid[0];
        lane_pick_class[1] = order[k];
      end
    end
  end

  always_comb begin
    head_take = '0;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (lane_pick_valid[l] && lane_pick_class[l] == c[1:0]) begin
          head_take[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_pick_valid;
    end
  end

  // A fetch of a queue whose standby context offers is read and dropped
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_merge[l] <= take_merge[lane_pick_class[l]];
    end
    track1_merge <= lane_merge;
    track2_merge <= track1_merge;
    track3_merge <= track2_merge;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_class[l] <= lane_pick_class[l];
      lane_slot[l]  <= head_slot[lane_pick_class[l]];
    end
  end

  always_comb begin
    lane_banks = '0;
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l]) begin
        lane_banks[lane_slot[l][1:0]] = 1'b1;
      end
    end
  end

  // The eligibility of a fetched slot is looked up one cycle after the fetch
  // and travels beside the bank pipeline.
  always_ff @(posedge clk) begin
    if (reset) begin
      track1_valid <= '0;
      track2_valid <= '0;
      track3_valid <= '0;
    end else begin
      track1_valid <= lane_valid;
      track2_valid <= track1_valid;
      track3_valid <= track2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      track1_class[l]    <= lane_class[l];
      track1_slot[l]     <= lane_slot[l];
      track2_class[l]    <= track1_class[l];
      track2_slot[l]     <= track1_slot[l];
      track2_eligible[l] <= track1_hit[l] ? op_eligible[track1_slot[l][0]] : eligible[track1_slot[l]];
      track3_class[l]    <= track2_class[l];
      track3_slot[l]     <= track2_slot[l];
      track3_eligible[l] <= track2_hit[l] ? op_eligible[track2_slot[l][0]] : track2_eligible[l];
    end
  end

  // The eligible bits are written a cycle after the rate lanes' results,
  // so a slot on its way to a context takes those results as they come.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      track1_hit[l] = op_valid[track1_slot[l][0]] && op_slot[8*track1_slot[l][0] +: 8] == track1_slot[l];
      track2_hit[l] = op_valid[track2_slot[l][0]] && op_slot[8*track2_slot[l][0] +: 8] == track2_slot[l];
    end
  end

  // A settle that leaves its queue in a context reads the backlog back at
  // the bank's update stage, three cycles after it issues, as a fetch does.
  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_valid <= '0;
      refresh_ready <= 1'b0;
    end else begin
      refresh_valid <= {refresh_valid[2:1], settle_valid && settle_keep};
      refresh_ready <= refresh_valid[3];
    end
  end

  // Settles of ended visits, as against interim ones
  always_ff @(posedge clk) begin
    refresh_last  <= {refresh_last[2:1], keep_issue};
    refresh_final <= refresh_last[3];
  end

  always_ff @(posedge clk) begin
    refresh_slot        <= {refresh_slot[2:1], settle_slot};
    refresh_class       <= {refresh_class[2:1], settle_class};
    refresh_bytes       <= {refresh_bytes[2:1], settle_bytes};
    refresh_ready_slot  <= refresh_slot[3];
    refresh_ready_class <= refresh_class[3];
    refresh_sublinks    <= result_sublinks[refresh_slot[3][1:0]];
    refresh_backlog     <= result_backlog[refresh_slot[3][1:0]];
    refresh_total       <= result_backlog[refresh_slot[3][1:0]] + refresh_bytes[3];
  end

  // Only the settled queue's front returns its base, and the sums are
  // formed once for the settled class.
  always_comb begin
    refresh_added = (refresh_late != '0) ? refresh_backlog : refresh_total;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      refresh_added = refresh_added - refresh_base[c];
    end
  end

  assign refresh_front_plus   = front_rest[refresh_ready_class] + refresh_added;
  assign refresh_consume_plus = consume_rest[refresh_ready_class] + refresh_added;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      context_write[c]    = 1'b0;
      context_slot[c]     = track3_slot[0];
      context_dest[c]     = result_dest[track3_slot[0][1:0]];
      context_sublinks[c] = result_sublinks[track3_slot[0][1:0]];
      context_amount[c]   = result_backlog[track3_slot[0][1:0]];
      context_eligible[c] = track3_eligible[0];
      for (int l = 0; l < 2; l++) begin
        if (track3_valid[l] && track3_class[l] == c[1:0] && !track3_merge[l]) begin
          context_write[c]    = 1'b1;
          context_slot[c]     = track3_slot[l];
          context_dest[c]     = result_dest[track3_slot[l][1:0]];
          context_sublinks[c] = result_sublinks[track3_slot[l][1:0]];
          context_amount[c]   = result_backlog[track3_slot[l][1:0]];
          context_eligible[c] = track3_eligible[l];
        end
      end
    end
  end

  // Contexts of a class are counted from the fetch to the end of their use,
  // so every fetched context finds a place. A standby context comes back
  // into a class with no other context counted, or in place of a front
  // moved aside.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      standby_allowed[c] = !ring_hold[c] && context_used[c] == CONTEXT_W'(context_pop[c] || context_drop[c]);
      standby_swap[c]    = !ring_hold[c] && !second_ready[c]
                        && (dispose_park || dispose_move) && dispose_class == c[1:0] && !dispose_behind[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_used <= '0;
      context_room <= '1;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        context_used[c] <= context_used[c] + CONTEXT_W'(head_take[c] && !take_merge[c]) + CONTEXT_W'(standby_promote[c])
                         - CONTEXT_W'(context_pop[c] || context_drop[c]);
        context_room[c] <= context_used[c] + CONTEXT_W'(head_take[c] && !take_merge[c]) + CONTEXT_W'(standby_promote[c])
                         - CONTEXT_W'(context_pop[c] || context_drop[c])
                         < CONTEXT_W'(CONTEXT_DEPTH);
      end
    end
  end

  // Ring pressure. Contexts that stop on their own make room first, so a
  // head puts its ring under pressure only after ROOM_WAIT cycles without
  // room.
  always_ff @(posedge clk) begin
    if (reset) begin
      room_wait     <= '0;
      ring_pressure <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (!head_valid[c] || context_room[c]) begin
          room_wait[c] <= '0;
        end else if (room_wait[c] != 4'(ROOM_WAIT)) begin
          room_wait[c] <= room_wait[c] + 4'd1;
        end
        ring_pressure[c] <= head_valid[c] && !context_room[c] && room_wait[c] == 4'(ROOM_WAIT);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context buffers
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_context
    txs_eng_context #(
      .DEPTH (CONTEXT_DEPTH)
    ) u_context (
      .clk            (clk),
      .reset          (reset),
      .write_valid    (context_write[c]),
      .write_slot     (context_slot[c]),
      .write_dest     (context_dest[c]),
      .write_sublinks (context_sublinks[c]),
      .write_amount   (context_amount[c]),
      .write_eligible (context_eligible[c]),
      .pop            (context_pop[c]),
      .leave          (offering && chosen == c[1:0] && class_leave[c] && !class_stop[c]),
      .requeue        (context_requeue[c]),
      .visit_kept     (offering && chosen == c[1:0] && offer_keep),
      .drop_second    (context_drop[c]),
      .consume        (context_consume[c]),
      .available      (class_avail[c]),
      .preferred      (sublink_pref),
      .take_valid     (head_take[c]),
      .take_slot      (head_slot[c]),
      .standby_allowed (standby_allowed[c]),
      .standby_swap   (standby_swap[c]),
      .take_merge     (take_merge[c]),
      .promote        (standby_promote[c]),
      .op_valid       (op_valid),
      .op_slot        (op_slot),
      .op_eligible    (op_eligible),
      .refresh_valid  (refresh_ready && refresh_ready_class == c[1:0]),
      .refresh_final  (refresh_final),
      .refresh_slot   (refresh_ready_slot),
      .refresh_sublinks (refresh_sublinks),
      .refresh_backlog (refresh_backlog),
      .front_plus     (refresh_front_plus),
      .consume_plus   (refresh_consume_plus),
      .refresh_base   (refresh_base[c]),
      .consume_rest   (consume_rest[c]),
      .refresh_late   (refresh_late[c]),
      .front_valid    (front_valid[c]),
      .front_standby  (front_standby[c]),
      .front_oldest   (front_oldest[c]),
      .front_ready    (front_ready[c]),
      .second_ready   (second_ready[c]),
      .second_valid   (second_valid[c]),
      .second_eligible (second_eligible[c]),
      .second_blocked (second_blocked[c]),
      .second_visited (second_visited[c]),
      .second_slot    (second_slot[c]),
      .second_sublinks (second_sublinks[c]),
      .front_eligible (front_eligible[c]),
      .front_visited  (front_visited[c]),
      .front_slot     (front_slot[c]),
      .front_dest     (front_dest[c]),
      .front_sublinks (front_sublinks[c]),
      .front_mask     (front_mask[c]),
      .front_pick     (front_pick[c]),
      .front_bytes    (front_bytes[c]),
      .front_count    (front_count[c]),
      .front_rest     (front_rest[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Offer selection
  // ---------------------------------------------------------------------------

  // A visit offers from its class's front in consecutive cycles. Between
  // visits the current class goes on while its turn lasts, and otherwise the
  // next ready class in round-robin order takes over in the same cycle. A
  // class whose turn ended has its quantum already added, so it goes on at
  // once when it is alone.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      current_onehot[c] = current == c[1:0];
      chosen_onehot[c]  = chosen == c[1:0];
    end
  end

  // The current class itself is the last choice, taken when no other class
  // is ready.
  always_comb begin
    next_class = current;
    for (int k = NUM_CLASSES - 1; k >= 1; k--) begin
      if (order_ready[k]) begin
        next_class = order[k];
      end
    end
  end

  // Offers pause while a rate lane's debit buffer is crowded, so the debits
  // of the offers in flight still find room there. Readiness is registered,
  // and a front whose sublinks lost their credit in this cycle still offers
  // with its registered mask. Credit returned before the matching stage can
  // grant it, so the offer is not held back.
  assign any_ready     = |front_ready;
  assign start_current = !visit_active && !turn_over && |(front_ready & current_onehot);
  assign offering      = visit_room && !debit_hold && (visit_active || any_ready);
  assign chosen        = (visit_active || start_current) ? current : next_class;

  assign offer_slot     = front_slot[chosen];
  assign offer_dest     = front_dest[chosen];
  assign offer_mask     = front_mask[chosen];
  assign offer_pick     = front_pick[chosen];
  assign offer_bytes    = front_bytes[chosen];

  // Each class works out its offer as if it were chosen, so the choice only
  // selects. A fourth-offer end moves the front behind the contexts in its
  // buffer, so the queue stays ready without a return through its ring. It
  // pops the front only while a head of the class waits for room and no
  // context in the buffer has had more turns than the front.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_mask[c]  = front_sublinks[c] & class_avail[c];
      class_pick[c]  = sublink_pref + 2'd3;
      for (int k = 2; k >= 0; k--) begin
        if (class_mask[c][2'(sublink_pref + 2'(k))]) begin
          class_pick[c] = sublink_pref + 2'(k);
        end
      end
      class_bytes[c] = front_bytes[c];
      class_spent[c] = deficit[c][15:9] == 7'd0 && deficit[c][8:0] <= class_bytes[c];
      class_spend[c] = class_spent[c] ? deficit[c] - {7'd0, class_bytes[c]} + quantum_used[c] : deficit[c] - {7'd0, class_bytes[c]};
      class_stop[c]    = front_rest[c] == 25'd0
                      || (visit_active && !visit_eligible)
                      || class_mask[c] == 4'd0;
      class_fourth[c]  = front_count[c] == 2'd3 && second_ready[c];
      class_leave[c]   = class_fourth[c] && ring_pressure[c] && front_oldest[c] && !front_standby[c];
      class_end[c]     = (class_stop[c] || class_leave[c]) && !front_standby[c];
      class_requeue[c] = class_fourth[c] && !class_stop[c] && !class_leave[c] && !front_standby[c];
      class_drop[c]    = (class_stop[c] || class_fourth[c]) && front_standby[c];
      class_yield[c]   = class_spent[c] && (front_ready & ~(NUM_CLASSES'(1) << c)) != '0;
    end
  end

  assign deficit_spent = |(class_spent & chosen_onehot);
  assign offer_end     = |(class_end & chosen_onehot);
  assign offer_requeue = |(class_requeue & chosen_onehot);
  assign offer_drop    = |(class_drop & chosen_onehot);
  assign offer_standby = |(front_standby & chosen_onehot);
  assign offer_last    = offer_end || offer_requeue || offer_drop || |(class_yield & chosen_onehot);
  assign offer_keep    = offer_last && !offer_end;

  // Front pops and refreshes. A kept front that cannot offer is moved
  // aside only once its settles are issued, so until then it steps behind
  // a ready context of its class. A standby front gives way to a ready
  // context behind it, and leaves the buffer with its queue on the ring.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      front_stuck[c]     = front_valid[c] && !front_ready[c] && front_visited[c] && keep_count[c] != '0
                        && second_ready[c] && !(visit_active && current == c[1:0]) && !front_standby[c];
      standby_stuck[c]   = front_standby[c] && !front_ready[c] && second_ready[c] && !(visit_active && current == c[1:0]);
      standby_drop[c]    = (offering && chosen == c[1:0] && offer_drop) || standby_stuck[c];
      context_pop[c]     = (offering && chosen == c[1:0] && offer_end) || standby_drop[c]
                        || ((dispose_park || dispose_move) && dispose_class == c[1:0] && !dispose_behind[c]);
      context_drop[c]    = (dispose_park || dispose_move) && dispose_class == c[1:0] && dispose_behind[c];
      context_consume[c] = offering && chosen == c[1:0] && !offer_end;
      context_requeue[c] = (offering && chosen == c[1:0] && offer_requeue) || front_stuck[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current      <= '0;
      turn_over    <= 1'b0;
      visit_active <= 1'b0;
    end else if (offering) begin
      current      <= chosen;
      turn_over    <= deficit_spent;
      visit_active <= !offer_last;
    end
  end

  // A visit starts from an eligible front and then follows the rate lanes'
  // results for its slot, the same results that set the eligible bits.
  assign watch_slot = offer_slot;
  assign watch_hit  = op_valid[watch_slot[0]] && op_slot[8*watch_slot[0] +: 8] == watch_slot;

  always_ff @(posedge clk) begin
    if (watch_hit) begin
      visit_eligible <= op_eligible[watch_slot[0]];
    end else if (offering && !visit_active) begin
      visit_eligible <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Deficits
  // ---------------------------------------------------------------------------

  // Refunds of refused offers wait one cycle and are added while the class is
  // not offering. A deficit never passes its quantum, and a class gets its
  // quantum only when an offer has spent its deficit, so refused offers in a
  // credit outage cannot build up a deficit. A class with no queue left
  // restarts from its quantum.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      refund_in[c] = '0;
      if (stage_valid[4] && !granted && stage_class[4] == c[1:0]) begin
        refund_in[c] = {7'd0, stage_bytes[4]};
      end
      refilled[c]   = {1'b0, deficit[c]} + {1'b0, refund[c]};
      refund_sum[c] = {1'b0, refund[c]} + {1'b0, refund_in[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deficit <= '0;
      refund  <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (queue_count[c] == 9'd0) begin
          deficit[c] <= quantum_used[c];
          refund[c]  <= '0;
        end else if (offering && chosen == c[1:0]) begin
          deficit[c] <= class_spend[c];
          refund[c]  <= refund_sum[c][16] ? 16'hFFFF : refund_sum[c][15:0];
        end else begin
          deficit[c] <= (refilled[c] > {1'b0, quantum_used[c]}) ? quantum_used[c] : refilled[c][15:0];
          refund[c]  <= refund_in[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      queue_count_next[c] = queue_count[c];
      for (int b = 0; b < 4; b++) begin
        if (change_class[b] == c[1:0]) begin
          queue_count_next[c] = queue_count_next[c] + {8'd0, activate_valid[b]} - {8'd0, leave_valid[b]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Offer register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      nom_valid   <= 1'b0;
      nom_dest    <= '0;
      nom_class   <= '0;
      nom_bytes   <= '0;
      nom_sublink <= '0;
      nom_mask    <= '0;
      stage0_slot <= '0;
      stage0_last <= 1'b0;
      stage0_keep <= 1'b0;
      stage0_standby <= 1'b0;
    end else begin
      nom_valid   <= offering;
      nom_dest    <= offer_dest;
      nom_class   <= chosen;
      nom_bytes   <= offer_bytes;
      nom_sublink <= offer_pick;
      nom_mask    <= offer_mask;
      stage0_slot <= offer_slot;
      stage0_last <= offer_last;
      stage0_keep <= offer_keep;
      stage0_standby <= offer_standby;
    end
  end

  // ---------------------------------------------------------------------------
  // Outcomes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], nom_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot  <= {stage_slot[3:1], stage0_slot};
    stage_class <= {stage_class[3:1], nom_class};
    stage_bytes <= {stage_bytes[3:1], nom_bytes};
    stage_last  <= {stage_last[3:1], stage0_last};
    stage_keep  <= {stage_keep[3:1], stage0_keep};
    stage_standby <= {stage_standby[3:1], stage0_standby};
  end

  assign granted         = nom_granted && stage_valid[4];
  assign visit_total     = gathered + (granted ? {16'd0, stage_bytes[4]} : 25'd0);
  assign outcome_granted = gathered != 25'd0 || granted;

  // A visit that kept its context settles even when nothing was granted,
  // so its context sees the settle read back.
  assign end_enter    = stage_valid[4] && stage_last[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      gathered      <= '0;
      debit_valid   <= 1'b0;
      granted_pulse <= 1'b0;
    end else begin
      if (stage_valid[4]) begin
        gathered <= (stage_last[4] || interim_write) ? 25'd0 : visit_total;
      end
      debit_valid   <= granted;
      granted_pulse <= granted;
    end
  end

  always_ff @(posedge clk) begin
    debit_slot  <= stage_slot[4];
    debit_bytes <= stage_bytes[4];
  end

  // ---------------------------------------------------------------------------
  // Ended visits
  // ---------------------------------------------------------------------------

  // An ended visit waits here for its settle, or for its push when nothing
  // was granted. Offers stop while the visits that may still end could not
  // all find a place. A visit that kept its queue at the front settles as an
  // interim settle does, and other ends wait behind it, so a queue's settles
  // stay in order.
  always_comb begin
    end_free  = ~end_valid;
    end_write = '0;
    for (int i = VISIT_DEPTH - 1; i >= 0; i--) begin
      if (end_free[i]) begin
        end_write = '0;
        end_write[i] = end_enter;
      end
    end
  end

  assign keep_waiting = |(end_valid & end_keep);

  always_comb begin
    end_settle = '0;
    end_rotate = '0;
    for (int i = VISIT_DEPTH - 1; i >= 0; i--) begin
      if (end_valid[i] && (end_granted[i] || end_keep[i]) && admit[end_class[i][1]] && !interim_valid
          && (end_keep[i] || !keep_waiting)
          && !lane_banks[end_slot[i][1:0]] && !bank_reserved[end_slot[i][1:0]]) begin
        end_settle = '0;
        end_settle[i] = 1'b1;
      end
      if (end_valid[i] && !end_granted[i] && !end_keep[i] && admit[end_class[i][1]] && !interim_valid && !keep_waiting) begin
        end_rotate = '0;
        end_rotate[i] = 1'b1;
      end
    end
  end

  assign settle_issue = |end_settle;
  assign rotate_issue = |end_rotate;
  assign keep_issue   = |(end_settle & end_keep);
  assign standby_settle = |(end_settle & end_standby);

  always_comb begin
    settle_slot  = '0;
    settle_class = '0;
    settle_bytes = '0;
    rotate_slot  = '0;
    rotate_class = '0;
    for (int i = 0; i < VISIT_DEPTH; i++) begin
      if (end_settle[i]) begin
        settle_slot  = end_slot[i];
        settle_class = end_class[i];
        settle_bytes = end_total[i];
      end
      if (end_rotate[i]) begin
        rotate_slot  = end_slot[i];
        rotate_class = end_class[i];
      end
    end
    if (interim_valid) begin
      settle_slot  = interim_slot;
      settle_class = interim_class;
      settle_bytes = interim_bytes;
    end
  end

  assign settle_valid = settle_issue || interim_issue;
  assign settle_keep  = interim_valid || keep_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= '0;
    end else begin
      end_valid <= (end_valid & ~end_settle & ~end_rotate) | end_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VISIT_DEPTH; i++) begin
      if (end_write[i]) begin
        end_slot[i]    <= stage_slot[4];
        end_class[i]   <= stage_class[4];
        end_total[i]   <= visit_total;
        end_granted[i] <= outcome_granted;
        end_keep[i]    <= stage_keep[4];
        end_standby[i] <= stage_standby[4];
      end
    end
  end

  always_comb begin
    end_count_next = end_count + VISIT_W'(end_enter) - VISIT_W'(settle_issue) - VISIT_W'(rotate_issue);
    ends_kept      = ends_pending - VISIT_W'(stage_valid[4] && stage_last[4]);
    ends_held      = end_count_next + ends_kept;
  end

  // The room is worked out for both outcomes of this cycle's offer, which
  // arrives late and only selects.
  always_ff @(posedge clk) begin
    if (reset) begin
      end_count    <= '0;
      ends_pending <= '0;
      visit_room   <= 1'b1;
    end else begin
      end_count    <= end_count_next;
      ends_pending <= ends_kept + VISIT_W'(offering && offer_last);
      visit_room   <= (offering && offer_last) ? ends_held < VISIT_W'(VISIT_DEPTH - 1) : ends_held < VISIT_W'(VISIT_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Interim settles
  // ---------------------------------------------------------------------------

  // A visit settles its granted total after every SETTLE_INTERVAL outcomes
  // and goes on, so a refused enqueue of its queue is retried while the
  // queue drains. The queue keeps the bytes of the visit's later offers, so
  // such a settle neither pushes nor empties it, and ended visits wait
  // behind it to keep one queue's settles in order.
  assign interim_write = stage_valid[4] && !stage_last[4] && unsettled == '1
                      && outcome_granted && !interim_valid;
  assign interim_issue = interim_valid && admit[interim_class[1]]
                      && !lane_banks[interim_slot[1:0]] && !bank_reserved[interim_slot[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      unsettled     <= '0;
      interim_valid <= 1'b0;
    end else begin
      if (stage_valid[4]) begin
        if (stage_last[4] || interim_write) begin
          unsettled <= '0;
        end else if (unsettled != '1) begin
          unsettled <= unsettled + OUTCOME_W'(1);
        end
      end
      interim_valid <= interim_write || (interim_valid && !interim_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (interim_write) begin
      interim_slot  <= stage_slot[4];
      interim_class <= stage_class[4];
      interim_bytes <= visit_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Fronts that cannot offer
  // ---------------------------------------------------------------------------

  // A context kept by a visit leaves only once that visit's settles are
  // issued, so a fetch of its queue finds them done. Kept contexts are
  // counted from the offer to the settle.
  always_ff @(posedge clk) begin
    if (reset) begin
      keep_count <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        keep_count[c] <= keep_count[c]
                       + KEEP_W'(offering && offer_keep && chosen == c[1:0])
                       - KEEP_W'(keep_issue && settle_class == c[1:0]);
      end
    end
  end

  // A dropped standby context's queue is fetched only once the settles of
  // its offers are issued, and no other standby offers meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      standby_ends <= '0;
      ring_hold    <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        standby_ends[c] <= standby_ends[c]
                         + KEEP_W'(offering && offer_keep && offer_standby && chosen == c[1:0])
                         - KEEP_W'(standby_settle && settle_class == c[1:0]);
        if (standby_drop[c]) begin
          ring_hold[c] <= 1'b1;
        end else if (standby_ends[c] == '0) begin
          ring_hold[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (standby_drop[c]) begin
        hold_slot[c] <= front_slot[c];
      end
    end
  end

  // A head whose slot is not eligible is parked. A head with none of its
  // sublinks available goes to the tail while other sublinks of its class
  // are available, and waits when none is. Its registered mask and the
  // availability of this cycle must both be empty, or a head whose credit
  // has just returned would be moved in the cycle it becomes ready.
  //
  // While a visit offers from its class's front, the context behind it is
  // judged instead, in cycles whose offer cannot end the visit.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      dispose_behind[c] = visit_active && current == c[1:0];
      disposable[c]     = dispose_behind[c]
                        ? second_valid[c] && front_rest[c] != 25'd0 && visit_eligible
                          && front_count[c] != 2'd3 && class_mask[c] != 4'd0
                          && (!second_visited[c] || keep_count[c] == '0)
                        : front_valid[c] && (!front_visited[c] || keep_count[c] == '0) && !interim_valid && !front_standby[c];
      aside_eligible[c] = dispose_behind[c] ? second_eligible[c] : front_eligible[c];
      aside_blocked[c]  = dispose_behind[c] ? second_blocked[c] : front_eligible[c] && front_mask[c] == 4'd0;
      aside_sublinks[c] = dispose_behind[c] ? second_sublinks[c] : front_sublinks[c];
      aside_slot[c]     = dispose_behind[c] ? second_slot[c] : front_slot[c];
      park_candidate[c] = disposable[c] && !aside_eligible[c];
      move_candidate[c] = disposable[c] && aside_blocked[c] && (aside_sublinks[c] & class_avail[c]) == 4'd0
                       && class_avail[c] != 4'd0 && admit[c / 2] && !rotate_issue;
    end
  end

  always_comb begin
    dispose_park  = 1'b0;
    dispose_move  = 1'b0;
    dispose_class = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (park_candidate[c] || move_candidate[c]) begin
        dispose_park  = park_candidate[c];
        dispose_move  = move_candidate[c];
        dispose_class = 2'(c);
      end
    end
  end

  assign push_admit_valid = rotate_issue || dispose_move;
  assign push_admit_class = rotate_issue ? rotate_class : dispose_class;
  assign push_admit_macro = push_admit_class[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      push_valid <= push_admit_valid;
      park_valid <= dispose_park;
    end
  end

  always_ff @(posedge clk) begin
    push_slot  <= rotate_issue ? rotate_slot : aside_slot[dispose_class];
    push_class <= push_admit_class;
    park_slot  <= aside_slot[dispose_class];
    park_class <= dispose_class;
  end

endmodule
