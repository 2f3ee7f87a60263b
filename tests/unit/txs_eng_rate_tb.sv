// ---------------------------------------------------------------------------
// txs_eng_rate_tb.sv - unit testbench of the engine rate lanes
// ---------------------------------------------------------------------------

`define RATE_PROBE(L) \
  assign probe_access_valid[L]  = dut.u_lane_``L``.access_valid; \
  assign probe_access_index[L]  = dut.u_lane_``L``.access_index; \
  assign probe_access_mark[L]   = dut.u_lane_``L``.access_mark; \
  assign probe_access_debit[L]  = dut.u_lane_``L``.access_debit; \
  assign probe_access_bytes[L]  = dut.u_lane_``L``.access_bytes; \
  assign probe_access_hit[L]    = dut.u_lane_``L``.access_hit_written; \
  assign probe_fetch_hit_u[L]   = dut.u_lane_``L``.fetch_hit_update; \
  assign probe_fetch_hit_w[L]   = dut.u_lane_``L``.fetch_hit_written; \
  assign probe_update_valid[L]  = dut.u_lane_``L``.update_valid; \
  assign probe_update_index[L]  = dut.u_lane_``L``.update_index; \
  assign probe_update_mark[L]   = dut.u_lane_``L``.update_mark; \
  assign probe_update_word[L]   = dut.u_lane_``L``.update_word; \
  assign probe_park_waiting[L]  = dut.u_lane_``L``.park_waiting; \
  assign probe_park_head[L]     = dut.u_lane_``L``.park_entry_index[dut.u_lane_``L``.park_head]; \
  assign probe_mark_waiting[L]  = dut.u_lane_``L``.mark_waiting; \
  assign probe_mark_head[L]     = dut.u_lane_``L``.mark_entry_index[dut.u_lane_``L``.mark_head]; \
  assign probe_scan_index[L]    = dut.u_lane_``L``.scan_index; \
  assign probe_scan_skip[L]     = dut.u_lane_``L``.scan_skip; \
  assign probe_overdue[L]       = dut.u_lane_``L``.overdue;

module txs_eng_rate_tb;

  localparam int     SLOTS         = 256;
  localparam longint REVISIT       = 896;
  localparam int     CREDITS       = 8;
  localparam int     NOM_LATENCY   = 4;
  localparam int     DEBIT_DEPTH   = 8;
  localparam int     DEBIT_CROWDED = 4;
  localparam int     DEBIT_DEEP    = 6;
  localparam longint DEBIT_AGED    = 8;

  // With the scheduler stopping one cycle after it sees debit_hold, five
  // debits can follow the fourth entry, and an overdue revisit can delay one
  // forced take, so a lane holds at most 4 + 5 - 2 = 7 entries. A debit is
  // aged after 8 cycles, and then at most 6 older entries and 2 overdue
  // revisits go ahead of it.
  localparam int     DEBIT_PEAK    = 7;
  localparam longint DEBIT_WAIT    = 16;

  // The scanner skips a word only when an op was issued on it in the last
  // 256 cycles, and spends an overdue op only on a word without an op in the
  // last 128 cycles (ops of the two cycles before the decision aside, which
  // reach the lane's record too late).
  localparam longint SKIP_AGE      = 256;
  localparam longint NEEDED_AGE    = 128;

  // With marks alone in a lane, a mark has at most 7 others ahead of it and
  // an overdue revisit takes at most one cycle in 5, so it is taken within
  // 7 + 2 = 9 cycles of its arrival.
  localparam longint MARK_WAIT     = 9;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reset;
  logic         clear_busy;
  logic [6:0]   clear_index;
  logic         mark_valid;
  logic [7:0]   mark_slot;
  logic         mark_free;
  logic         debit_valid;
  logic [7:0]   debit_slot;
  logic [8:0]   debit_bytes;
  logic         park_valid;
  logic [7:0]   park_slot;
  logic [255:0] eligible;
  logic [1:0]   op_valid;
  logic [15:0]  op_slot;
  logic [1:0]   op_eligible;
  logic [11:0]  rate_max;
  logic [11:0]  rate_min;
  logic [11:0]  rate_increase;
  logic [3:0]   mark_gain;
  logic [15:0]  recovery_period;
  logic [2:0]   fast_stages;
  logic [13:0]  bucket;
  logic [1:0]   marks_done;
  logic [9:0]   revisit_max;
  logic         revisit_max_clear;
  logic         debit_hold;

  always #5 clk = ~clk;

  txs_eng_rate dut (.*);

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  logic        probe_access_valid  [2];
  logic [6:0]  probe_access_index  [2];
  logic        probe_access_mark   [2];
  logic        probe_access_debit  [2];
  logic [12:0] probe_access_bytes  [2];
  logic        probe_access_hit    [2];
  logic        probe_fetch_hit_u   [2];
  logic        probe_fetch_hit_w   [2];
  logic        probe_update_valid  [2];
  logic [6:0]  probe_update_index  [2];
  logic        probe_update_mark   [2];
  logic [63:0] probe_update_word   [2];
  logic        probe_park_waiting  [2];
  logic [6:0]  probe_park_head     [2];
  logic        probe_mark_waiting  [2];
  logic [6:0]  probe_mark_head     [2];
  logic [6:0]  probe_scan_index    [2];
  logic        probe_scan_skip     [2];
  logic        probe_overdue       [2];

  `RATE_PROBE(0)
  `RATE_PROBE(1)

  function automatic logic [63:0] memory_word(input int slot);
    if (slot[0]) begin
      return dut.u_lane_1.u_sram.u_macro.memory[slot >> 1];
    end
    return dut.u_lane_0.u_sram.u_macro.memory[slot >> 1];
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of one rate word
  // ---------------------------------------------------------------------------

  typedef struct {
    bit reset;
    bit clear_busy;
    int clear_index;
    bit mark_valid;
    int mark_slot;
    bit debit_valid;
    int debit_slot;
    int debit_bytes;
    bit park_valid;
    int park_slot;
    bit revisit_max_clear;
    int rate_max;
    int rate_min;
    int rate_increase;
    int mark_gain;
    int recovery_period;
    int fast_stages;
    int bucket;
  } inputs_t;

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [63:0] initial_word(input int rate);
    return {3'd0, 2'd0, 10'd0, 15'd0, 10'd0, rate[11:0], rate[11:0]};
  endfunction

  // Update rules 1 to 5 of one op, as the specification lists them.
  function automatic logic [63:0] model_update(input logic [63:0] word, input bit mark, input bit debit,
                                               input int bytes, input int now, input int epoch,
                                               input inputs_t p);
    int rate_current;
    int rate_target;
    int fraction;
    int tokens;
    int stamp;
    int word_epoch;
    int stage;
    int elapsed;
    rate_current = int'(word[11:0]);
    rate_target  = int'(word[23:12]);
    fraction     = int'(word[33:24]);
    tokens       = int'($signed(word[48:34]));
    stamp        = int'(word[58:49]);
    word_epoch   = int'(word[60:59]);
    stage        = int'(word[63:61]);

    elapsed = (now - stamp + 1024) % 1024;
    tokens  = min_int(p.bucket, tokens + (rate_current * elapsed) / 8);

    if (!mark && word_epoch != epoch) begin
      fraction = fraction - (fraction >> p.mark_gain);
      if (stage < p.fast_stages) begin
        stage = stage + 1;
      end else begin
        rate_target = min_int(p.rate_max, rate_target + p.rate_increase);
      end
      rate_current = (rate_current + rate_target) / 2;
      word_epoch   = epoch;
    end

    if (mark) begin
      rate_target  = rate_current;
      rate_current = max_int(p.rate_min, rate_current - ((rate_current * (fraction >> 6)) >> 5));
      fraction     = min_int(1023, fraction - (fraction >> p.mark_gain) + (1023 >> p.mark_gain));
      stage        = 0;
      word_epoch   = epoch;
    end

    if (debit) begin
      tokens = max_int(-16384, tokens - bytes);
    end

    stamp = now;
    return {stage[2:0], word_epoch[1:0], stamp[9:0], tokens[14:0], fraction[9:0], rate_target[11:0],
            rate_current[11:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Checker state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit valid;
    int slot;
    bit mark;
    bit debit;
    int bytes;
    bit hit_access;
    bit hit_update;
    bit hit_written;
  } op_t;

  typedef struct {
    int     slot;
    longint arrival;
  } debit_entry_t;

  typedef struct {
    longint cycle;
    int     slot;
    bit     mark;
    bit     debit;
    int     bytes;
    logic [63:0] word;
    bit     hit_access;
    bit     hit_update;
    bit     hit_written;
  } event_t;

  logic [63:0] model_word     [SLOTS];
  logic [63:0] model_written  [SLOTS];
  bit          model_eligible [SLOTS];
  bit          pending_mark   [SLOTS];
  longint      mark_arrival   [SLOTS];
  bit          mark_alone     [SLOTS];
  longint      issue_history  [SLOTS][$];
  int          pending_debit  [SLOTS];
  longint      last_update    [SLOTS];
  bit          gap_armed      [SLOTS];
  int          model_revisit_max;

  op_t         stage_access   [2];
  op_t         stage_fetch    [2];
  op_t         predicted      [2];
  op_t         landed         [2];
  int          landed_elapsed [2];

  inputs_t     in_last;
  inputs_t     in_now;
  longint      cycle_count;
  longint      since_clear_last;
  longint      since_clear_now;
  int          period_count;
  int          epoch_now;
  int          credits;
  bit          check_gaps;
  bit          cleared;
  int          errors;
  int          error_prints;
  longint      worst_gap;
  longint      mark_wait_max;
  longint      skip_age_max;
  longint      mark_wait_limit;
  event_t      update_log [$];

  debit_entry_t debit_queue [2][$];
  int           debit_peak;
  longint       debit_wait_max;
  longint       debit_wait_limit;
  longint       debit_bytes_sent;
  longint       debit_bytes_taken;

  int          count_ops;
  int          count_marks;
  int          count_debits;
  int          count_hit_access;
  int          count_hit_update;
  int          count_hit_written;
  int          count_take_deep;
  int          count_take_aged;
  int          count_hold;
  int          count_take_overdue;
  int          count_take_park;
  int          count_mark_merged;
  int          count_mark_alone;
  int          count_skip;
  int          count_lane_overdue [2];

  function automatic inputs_t sample_inputs();
    inputs_t s;
    s.reset             = reset;
    s.clear_busy        = clear_busy;
    s.clear_index       = int'(clear_index);
    s.mark_valid        = mark_valid;
    s.mark_slot         = int'(mark_slot);
    s.debit_valid       = debit_valid;
    s.debit_slot        = int'(debit_slot);
    s.debit_bytes       = int'(debit_bytes);
    s.park_valid        = park_valid;
    s.park_slot         = int'(park_slot);
    s.revisit_max_clear = revisit_max_clear;
    s.rate_max          = int'(rate_max);
    s.rate_min          = int'(rate_min);
    s.rate_increase     = int'(rate_increase);
    s.mark_gain         = int'(mark_gain);
    s.recovery_period   = int'(recovery_period);
    s.fast_stages       = int'(fast_stages);
    s.bucket            = int'(bucket);
    return s;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (error_prints < 20) begin
      error_prints++;
      $display("ERROR cycle %0d: %s", cycle_count, message);
    end
  endtask

  task automatic compare_memory();
    for (int s = 0; s < SLOTS; s++) begin
      if (memory_word(s) !== model_written[s]) begin
        fail($sformatf("macro word of slot %0d is %h, model %h", s, memory_word(s), model_written[s]));
      end
    end
  endtask

  // Latest op issued on a slot at or before a cycle, -1000 if none is known
  function automatic longint issued_by(input int slot, input longint at);
    longint latest;
    latest = -1000;
    foreach (issue_history[slot][i]) begin
      if (issue_history[slot][i] <= at) begin
        latest = issue_history[slot][i];
      end
    end
    return latest;
  endfunction

  // A debit op takes its slot's entry, whose wait counts from the first debit
  // merged into it to the cycle the op was issued.
  task automatic take_debit_entry(input int lane, input int slot);
    int     found [$];
    longint waited;
    found = debit_queue[lane].find_first_index(entry) with (entry.slot == slot);
    if (found.size() == 0) begin
      fail($sformatf("debit op on slot %0d without a buffered entry", slot));
      return;
    end
    waited = cycle_count - 1 - debit_queue[lane][found[0]].arrival;
    if (waited > debit_wait_limit) begin
      fail($sformatf("debit of slot %0d taken after %0d cycles, bound %0d", slot, waited, debit_wait_limit));
    end
    debit_wait_max = (waited > debit_wait_max) ? waited : debit_wait_max;
    debit_queue[lane].delete(found[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------

  // Registers are read at the falling edge. The update register then holds
  // the op that the access register held two edges earlier, computed from
  // the inputs of the previous cycle.
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  always @(negedge clk) begin
    int     now;
    int     epoch;
    longint time_abs;
    bit     crowded;

    // Time of the last cycle, -2 in the first cycle after the clear
    in_now           = sample_inputs();
    since_clear_last = since_clear_now;
    since_clear_now  = (in_last.reset || in_last.clear_busy) ? 0 : since_clear_now + 1;
    time_abs         = since_clear_last - 2;
    now              = int'((time_abs + 1024) % 1024);

    // The epoch advances every RECOVERY_PERIOD cycles (1024 at least) from
    // the end of the clear. A new period takes effect at the next advance.
    epoch = epoch_now;
    if (in_last.reset || in_last.clear_busy) begin
      period_count = max_int(in_last.recovery_period, 1024) - 1;
      epoch_now    = 0;
    end else if (period_count == 0) begin
      period_count = max_int(in_last.recovery_period, 1024) - 1;
      epoch_now    = (epoch_now + 1) % 4;
    end else begin
      period_count--;
    end

    // Credit returns
    if (mark_free) begin
      credits++;
    end
    if (credits > CREDITS) begin
      fail("more mark credits returned than taken");
    end

    // Writes, eligibility and the longest revisit of the last edge
    for (int l = 0; l < 2; l++) begin
      if (landed[l].valid) begin
        model_written[landed[l].slot] = model_word[landed[l].slot];
      end
    end
    if (in_last.clear_busy) begin
      model_written[2 * in_last.clear_index]     = initial_word(in_last.rate_max);
      model_written[2 * in_last.clear_index + 1] = initial_word(in_last.rate_max);
    end
    if (in_last.reset) begin
      for (int s = 0; s < SLOTS; s++) begin
        model_eligible[s] = 1'b1;
      end
      model_revisit_max = 0;
    end else begin
      if (in_last.revisit_max_clear) begin
        model_revisit_max = 0;
      end
      for (int l = 0; l < 2; l++) begin
        if (landed[l].valid) begin
          model_eligible[landed[l].slot] = !model_word[landed[l].slot][48];
          model_revisit_max              = max_int(model_revisit_max, landed_elapsed[l]);
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (eligible[s] !== model_eligible[s]) begin
        fail($sformatf("eligible[%0d] is %b, model %b", s, eligible[s], model_eligible[s]));
      end
    end
    if (int'(revisit_max) != model_revisit_max) begin
      fail($sformatf("revisit_max is %0d, model %0d", revisit_max, model_revisit_max));
    end
    if (cycle_count % 64 == 0) begin
      compare_memory();
    end

    // Update register
    if (in_last.reset) begin
      stage_access[0].valid = 1'b0;
      stage_access[1].valid = 1'b0;
      stage_fetch[0].valid  = 1'b0;
      stage_fetch[1].valid  = 1'b0;
    end
    for (int l = 0; l < 2; l++) begin
      landed[l].valid = 1'b0;
      if (probe_update_valid[l] !== stage_fetch[l].valid) begin
        fail($sformatf("lane %0d update register valid is %b, expected %b", l, probe_update_valid[l],
                       stage_fetch[l].valid));
      end else if (stage_fetch[l].valid) begin
        op_t         op;
        logic [63:0] expected;
        int          elapsed;
        event_t      entry;
        op       = stage_fetch[l];
        elapsed  = (now - int'(model_word[op.slot][58:49]) + 1024) % 1024;
        expected = model_update(model_word[op.slot], op.mark, op.debit, op.bytes, now, epoch, in_last);
        if ({probe_update_index[l], 1'(l)} != 8'(op.slot)) begin
          fail($sformatf("lane %0d update register holds slot %0d, expected %0d", l,
                         {probe_update_index[l], 1'(l)}, op.slot));
        end else if (probe_update_word[l] !== expected) begin
          fail($sformatf("slot %0d word %h, model %h (mark %b debit %b bytes %0d now %0d epoch %0d)",
                         op.slot, probe_update_word[l], expected, op.mark, op.debit, op.bytes, now, epoch));
        end
        if (probe_update_mark[l] !== op.mark) begin
          fail($sformatf("lane %0d update register mark flag is %b", l, probe_update_mark[l]));
        end
        if (op_valid[l] !== 1'b1 || op_slot[8*l +: 8] !== 8'(op.slot) || op_eligible[l] !== !expected[48]) begin
          fail($sformatf("lane %0d op outputs %b %0d %b", l, op_valid[l], op_slot[8*l +: 8], op_eligible[l]));
        end
        if (marks_done[l] !== op.mark) begin
          fail($sformatf("lane %0d marks_done is %b", l, marks_done[l]));
        end
        if (check_gaps && gap_armed[op.slot] && time_abs - last_update[op.slot] > REVISIT) begin
          fail($sformatf("slot %0d revisited after %0d cycles", op.slot, time_abs - last_update[op.slot]));
        end
        if (gap_armed[op.slot] && time_abs - last_update[op.slot] > worst_gap) begin
          worst_gap = time_abs - last_update[op.slot];
        end
        last_update[op.slot] = time_abs;
        gap_armed[op.slot]   = 1'b1;
        model_word[op.slot]  = expected;
        landed[l]            = op;
        landed_elapsed[l]    = elapsed;
        count_ops++;
        count_marks       += int'(op.mark);
        count_debits      += int'(op.debit);
        count_hit_access  += int'(op.hit_access);
        count_hit_update  += int'(op.hit_update);
        count_hit_written += int'(op.hit_written);
        entry.cycle       = cycle_count;
        entry.slot        = op.slot;
        entry.mark        = op.mark;
        entry.debit       = op.debit;
        entry.bytes       = op.bytes;
        entry.word        = expected;
        entry.hit_access  = op.hit_access;
        entry.hit_update  = op.hit_update;
        entry.hit_written = op.hit_written;
        update_log.push_back(entry);
      end else if (op_valid[l] !== 1'b0 || marks_done[l] !== 1'b0) begin
        fail($sformatf("lane %0d reports an op while its update register is empty", l));
      end
    end

    // Fetch stage
    for (int l = 0; l < 2; l++) begin
      stage_fetch[l]             = stage_access[l];
      stage_fetch[l].hit_update  = probe_fetch_hit_u[l];
      stage_fetch[l].hit_written = probe_fetch_hit_w[l];
    end

    // Access stage against the arbiter prediction
    for (int l = 0; l < 2; l++) begin
      op_t op;
      op.valid       = probe_access_valid[l];
      op.slot        = int'({probe_access_index[l], 1'(l)});
      op.mark        = probe_access_mark[l];
      op.debit       = probe_access_debit[l];
      op.bytes       = op.debit ? int'(probe_access_bytes[l]) : 0;
      op.hit_access  = probe_access_hit[l];
      op.hit_update  = 1'b0;
      op.hit_written = 1'b0;
      if (in_last.reset) begin
        predicted[l].valid = 1'b0;
      end
      if (op.valid !== predicted[l].valid) begin
        fail($sformatf("lane %0d access valid is %b, expected %b", l, op.valid, predicted[l].valid));
      end else if (op.valid && (op.slot != predicted[l].slot || op.mark != predicted[l].mark ||
                                op.debit != predicted[l].debit)) begin
        fail($sformatf("lane %0d took slot %0d mark %b debit %b, priority gives slot %0d mark %b debit %b",
                       l, op.slot, op.mark, op.debit, predicted[l].slot, predicted[l].mark,
                       predicted[l].debit));
      end
      if (op.valid && op.mark) begin
        longint waited;
        waited = cycle_count - 1 - mark_arrival[op.slot];
        if (!pending_mark[op.slot]) begin
          fail($sformatf("mark op on slot %0d without a waiting mark", op.slot));
        end else if (mark_alone[op.slot] && waited != 0) begin
          fail($sformatf("mark of slot %0d met no other op but waited %0d cycles", op.slot, waited));
        end else if (waited > mark_wait_limit) begin
          fail($sformatf("mark of slot %0d taken after %0d cycles, bound %0d", op.slot, waited,
                         mark_wait_limit));
        end
        mark_wait_max         = (waited > mark_wait_max) ? waited : mark_wait_max;
        pending_mark[op.slot] = 1'b0;
        mark_alone[op.slot]   = 1'b0;
      end
      if (op.valid) begin
        issue_history[op.slot].push_back(cycle_count - 1);
        if (issue_history[op.slot].size() > 3) begin
          void'(issue_history[op.slot].pop_front());
        end
      end
      if (op.valid && op.debit) begin
        if (op.bytes <= 0 || op.bytes != pending_debit[op.slot]) begin
          fail($sformatf("debit op of %0d bytes on slot %0d, %0d waiting", op.bytes, op.slot,
                         pending_debit[op.slot]));
          pending_debit[op.slot] = 0;
        end else begin
          pending_debit[op.slot] -= op.bytes;
        end
        debit_bytes_taken += longint'(op.bytes);
        take_debit_entry(l, op.slot);
      end
      stage_access[l] = op;
    end

    // Debit buffers and debit_hold in this cycle
    for (int l = 0; l < 2; l++) begin
      if (debit_queue[l].size() > DEBIT_DEPTH) begin
        fail($sformatf("lane %0d holds %0d debit entries, a debit is lost", l, debit_queue[l].size()));
      end
      debit_peak = max_int(debit_peak, debit_queue[l].size());
    end
    crowded = debit_queue[0].size() >= DEBIT_CROWDED || debit_queue[1].size() >= DEBIT_CROWDED;
    if (debit_hold !== crowded) begin
      fail($sformatf("debit_hold is %b with %0d and %0d debit entries", debit_hold, debit_queue[0].size(),
                     debit_queue[1].size()));
    end
    count_hold += int'(debit_hold === 1'b1);

    // Arrivals of this cycle
    if (in_now.mark_valid && !in_now.reset) begin
      if (credits == 0) begin
        fail("mark sent without credit");
      end
      credits--;
      if (pending_mark[in_now.mark_slot]) begin
        count_mark_merged++;
      end else begin
        mark_arrival[in_now.mark_slot] = cycle_count;
      end
      pending_mark[in_now.mark_slot] = 1'b1;
    end
    if (in_now.debit_valid && !in_now.reset) begin
      pending_debit[in_now.debit_slot] += in_now.debit_bytes;
    end

    // Arbiter prediction for the op issued in this cycle
    for (int l = 0; l < 2; l++) begin
      bit incoming;
      bit waiting;
      bit deep;
      bit aged;
      incoming           = in_now.mark_valid && in_now.mark_slot % 2 == l;
      waiting            = debit_queue[l].size() > 0;
      deep               = debit_queue[l].size() >= DEBIT_DEEP;
      aged               = waiting && cycle_count - debit_queue[l][0].arrival >= DEBIT_AGED;
      predicted[l].valid = !in_now.reset && !in_now.clear_busy;
      predicted[l].mark  = 1'b0;
      predicted[l].debit = 1'b0;

      // Scanner skips and overdue ops against the ops issued so far
      if (predicted[l].valid && probe_scan_skip[l] === 1'b1) begin
        int     slot;
        longint latest;
        slot   = int'({probe_scan_index[l], 1'(l)});
        latest = issued_by(slot, cycle_count - 2);
        count_skip++;
        skip_age_max = (cycle_count - latest > skip_age_max) ? cycle_count - latest : skip_age_max;
        if (cycle_count - latest > SKIP_AGE) begin
          fail($sformatf("scanner skips slot %0d, last op %0d cycles ago", slot, cycle_count - latest));
        end
      end
      if (predicted[l].valid && probe_overdue[l] === 1'b1) begin
        int     slot;
        longint latest;
        slot   = int'({probe_scan_index[l], 1'(l)});
        latest = issued_by(slot, cycle_count - 3);
        if (cycle_count - latest <= NEEDED_AGE) begin
          fail($sformatf("overdue revisit of slot %0d, last op %0d cycles ago", slot, cycle_count - latest));
        end
      end

      // A mark that finds no other mark waiting, no debit that must go and
      // no overdue revisit is taken at once
      if (incoming && !probe_overdue[l] && !deep && !aged && !probe_mark_waiting[l] &&
          !in_now.reset && !in_now.clear_busy) begin
        mark_alone[in_now.mark_slot] = 1'b1;
        count_mark_alone++;
      end

      if (probe_overdue[l]) begin
        predicted[l].slot      = int'({probe_scan_index[l], 1'(l)});
        count_take_overdue    += int'(predicted[l].valid);
        count_lane_overdue[l] += int'(predicted[l].valid);
      end else if (deep || aged) begin
        predicted[l].debit = 1'b1;
        predicted[l].slot  = debit_queue[l][0].slot;
        count_take_deep   += int'(predicted[l].valid && deep);
        count_take_aged   += int'(predicted[l].valid && !deep);
      end else if (probe_mark_waiting[l]) begin
        predicted[l].mark = 1'b1;
        predicted[l].slot = int'({probe_mark_head[l], 1'(l)});
      end else if (incoming) begin
        predicted[l].mark = 1'b1;
        predicted[l].slot = in_now.mark_slot;
      end else if (probe_park_waiting[l]) begin
        predicted[l].slot = int'({probe_park_head[l], 1'(l)});
        count_take_park  += int'(predicted[l].valid);
      end else if (waiting) begin
        predicted[l].debit = 1'b1;
        predicted[l].slot  = debit_queue[l][0].slot;
      end else begin
        predicted[l].slot = int'({probe_scan_index[l], 1'(l)});
      end
    end

    // Debit arrivals of this cycle, merged per slot
    if (in_now.debit_valid && !in_now.reset) begin
      int lane;
      int found [$];
      lane  = in_now.debit_slot % 2;
      found = debit_queue[lane].find_first_index(entry) with (entry.slot == in_now.debit_slot);
      if (found.size() == 0) begin
        debit_queue[lane].push_back('{in_now.debit_slot, cycle_count});
      end
      debit_bytes_sent += longint'(in_now.debit_bytes);
    end

    // Reset and the end of the clear
    if (in_now.reset) begin
      for (int s = 0; s < SLOTS; s++) begin
        pending_mark[s]  = 1'b0;
        mark_alone[s]    = 1'b0;
        pending_debit[s] = 0;
        issue_history[s].delete();
      end
      debit_queue[0].delete();
      debit_queue[1].delete();
      credits = CREDITS;
      cleared = 1'b0;
    end
    if (!in_now.reset && !in_now.clear_busy && in_last.clear_busy) begin
      for (int s = 0; s < SLOTS; s++) begin
        model_word[s]  = initial_word(in_last.rate_max);
        last_update[s] = 0;
        gap_armed[s]   = 1'b1;
      end
      cleared = 1'b1;
    end

    in_last = in_now;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  typedef struct {
    longint due;
    int     slot;
    int     bytes;
  } flight_t;

  int      tests_passed;
  int      tests_failed;
  int      phase_errors;
  bit      hold_seen;
  flight_t flight [$];
  int      offers_held;

  task automatic next_cycle();
    hold_seen = debit_hold;
    @(posedge clk);
    #1;
    mark_valid        = 1'b0;
    debit_valid       = 1'b0;
    park_valid        = 1'b0;
    revisit_max_clear = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic begin_test();
    phase_errors = errors;
    error_prints = 0;
  endtask

  // The model of the macro follows its writes at the falling edge, and
  // inputs change only after a rising edge.
  task automatic settle();
    @(negedge clk);
    #1;
    compare_memory();
    @(posedge clk);
    #1;
  endtask

  task automatic end_test(input string name, input bit condition);
    if (condition && errors == phase_errors) begin
      tests_passed++;
      $display("test %-28s passed", name);
    end else begin
      tests_failed++;
      $display("test %-28s FAILED (%0d checker errors)", name, errors - phase_errors);
    end
  endtask

  task automatic reset_and_clear(input bit with_mark);
    next_cycle();
    reset = 1'b1;
    cycles(4);
    next_cycle();
    reset      = 1'b0;
    clear_busy = 1'b1;
    for (int i = 0; i < 128; i++) begin
      clear_index = 7'(i);
      if (i < 127) begin
        next_cycle();
      end
    end
    next_cycle();
    clear_busy = 1'b0;
    if (with_mark) begin
      mark_valid = 1'b1;
      mark_slot  = 8'd6;
    end
  endtask

  task automatic send_mark(input int slot);
    mark_valid = 1'b1;
    mark_slot  = 8'(slot);
  endtask

  task automatic send_debit(input int slot, input int bytes);
    debit_valid = 1'b1;
    debit_slot  = 8'(slot);
    debit_bytes = 9'(bytes);
  endtask

  // Scheduler model. It makes no offer in a cycle after one in which it saw
  // debit_hold high, and an offer comes back as a debit NOM_LATENCY cycles
  // later whatever debit_hold does meanwhile.
  task automatic offer_debit(input bit offer, input int slot, input int bytes);
    if (flight.size() > 0 && flight[0].due == cycle_count) begin
      send_debit(flight[0].slot, flight[0].bytes);
      void'(flight.pop_front());
    end
    if (offer && hold_seen) begin
      offers_held++;
    end else if (offer) begin
      flight.push_back('{cycle_count + longint'(NOM_LATENCY), slot, bytes});
    end
  endtask

  task automatic land_offers();
    repeat (NOM_LATENCY + 1) begin
      next_cycle();
      offer_debit(1'b0, 0, 0);
    end
  endtask

  task automatic send_park(input int slot);
    park_valid = 1'b1;
    park_slot  = 8'(slot);
  endtask

  function automatic bit logged(input longint at, input int slot, input bit mark, input bit debit);
    foreach (update_log[i]) begin
      if (update_log[i].cycle == at && update_log[i].slot == slot && update_log[i].mark == mark &&
          update_log[i].debit == debit) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic event_t find_log(input longint at, input int slot);
    event_t none;
    foreach (update_log[i]) begin
      if (update_log[i].cycle == at && update_log[i].slot == slot) begin
        return update_log[i];
      end
    end
    none.cycle = -1;
    return none;
  endfunction

  task automatic random_traffic(input int count, input int mark_percent, input int debit_percent,
                                input int park_percent, input int hot_percent, input int hot_lane);
    for (int i = 0; i < count; i++) begin
      next_cycle();
      if (credits > 0 && $urandom_range(99) < mark_percent) begin
        send_mark(($urandom_range(99) < hot_percent) ? 2 * $urandom_range(2) + hot_lane : $urandom_range(255));
      end
      if (!hold_seen && $urandom_range(99) < debit_percent) begin
        send_debit(($urandom_range(99) < hot_percent) ? 2 * $urandom_range(2) + hot_lane : $urandom_range(255),
                   $urandom_range(256, 1));
      end
      if ($urandom_range(99) < park_percent) begin
        send_park(($urandom_range(99) < hot_percent) ? 2 * $urandom_range(2) + hot_lane : $urandom_range(255));
      end
    end
  endtask

  task automatic drain(input int count);
    bit idle;
    cycles(count);
    idle = (credits == CREDITS);
    for (int s = 0; s < SLOTS; s++) begin
      if (pending_mark[s] || pending_debit[s] != 0) begin
        idle = 1'b0;
        if (error_prints < 20) begin
          $display("slot %0d still has mark %b, debit %0d", s, pending_mark[s], pending_debit[s]);
        end
      end
    end
    if (!idle) begin
      fail($sformatf("requests left after draining, %0d credits", credits));
    end
    settle();
  endtask

  task automatic start_figures();
    revisit_max_clear = 1'b1;
    check_gaps        = 1'b1;
    worst_gap         = 0;
    debit_peak        = 0;
    debit_wait_max    = 0;
    mark_wait_max     = 0;
    skip_age_max      = 0;
  endtask

  task automatic set_rates(input int gain, input int fast, input int bucket_bytes, input int period,
                           input int minimum, input int maximum, input int increase);
    mark_gain       = 4'(gain);
    fast_stages     = 3'(fast);
    bucket          = 14'(bucket_bytes);
    recovery_period = 16'(period);
    rate_min        = 12'(minimum);
    rate_max        = 12'(maximum);
    rate_increase   = 12'(increase);
  endtask

  initial begin
    int     seed;
    int     count;
    longint start;
    bit     ok;
    event_t entry;
    longint sent;
    longint taken;
    longint lost;
    int     deep;
    int     aged;
    int     held;
    int     offers;
    int     largest;
    int     order [$];
    int     merged;
    int     overdue;
    int     skips;
    int     shortfall;
    int     position;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset             = 1'b1;
    clear_busy        = 1'b0;
    clear_index       = '0;
    mark_valid        = 1'b0;
    mark_slot         = '0;
    debit_valid       = 1'b0;
    debit_slot        = '0;
    debit_bytes       = 9'd1;
    park_valid        = 1'b0;
    park_slot         = '0;
    revisit_max_clear = 1'b0;
    set_rates(4, 5, 8192, 2048, 8, 2048, 64);
    cycle_count       = 0;
    credits           = CREDITS;
    check_gaps        = 1'b1;
    debit_wait_limit  = DEBIT_WAIT;
    mark_wait_limit   = 1 << 30;
    hold_seen         = 1'b0;
    in_last           = sample_inputs();
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] garbage;
      garbage          = {$urandom, $urandom};
      model_written[s] = garbage;
      if (s % 2 == 0) begin
        dut.u_lane_0.u_sram.u_macro.memory[s / 2] = garbage;
      end else begin
        dut.u_lane_1.u_sram.u_macro.memory[s / 2] = garbage;
      end
    end

    // Memory clear after reset
    begin_test();
    reset_and_clear(1'b0);
    next_cycle();
    ok = eligible == '1;
    for (int s = 0; s < SLOTS; s++) begin
      ok &= memory_word(s) == initial_word(2048);
    end
    end_test("clear after reset", ok && cleared);

    // Mark latency on an idle lane
    begin_test();
    cycles(20);
    start = cycle_count;
    send_mark(10);
    next_cycle();
    send_mark(21);
    cycles(6);
    ok = logged(start + 3, 10, 1'b1, 1'b0) && logged(start + 4, 21, 1'b1, 1'b0);
    end_test("mark to update in 3 edges", ok);

    // Mark then debit on one slot in consecutive cycles
    begin_test();
    cycles(10);
    send_debit(40, 100);
    next_cycle();
    start = cycle_count;
    send_mark(40);
    cycles(8);
    entry = find_log(start + 4, 40);
    ok    = logged(start + 3, 40, 1'b1, 1'b0) && entry.cycle == start + 4 && entry.debit && entry.hit_update;
    end_test("mark, debit back to back", ok);

    // Mark, other slot, debit
    begin_test();
    cycles(10);
    send_debit(42, 200);
    next_cycle();
    start = cycle_count;
    send_mark(42);
    next_cycle();
    send_mark(44);
    cycles(8);
    entry = find_log(start + 5, 42);
    ok    = logged(start + 3, 42, 1'b1, 1'b0) && entry.cycle == start + 5 && entry.debit && entry.hit_written;
    end_test("mark, other, debit", ok);

    // Mark, two others, debit
    begin_test();
    cycles(10);
    send_debit(46, 256);
    next_cycle();
    start = cycle_count;
    send_mark(46);
    next_cycle();
    send_mark(48);
    next_cycle();
    send_mark(50);
    cycles(8);
    entry = find_log(start + 6, 46);
    ok    = logged(start + 3, 46, 1'b1, 1'b0) && entry.cycle == start + 6 && entry.debit && entry.hit_access;
    end_test("mark, two others, debit", ok);

    // Marks on one slot back to back and two apart
    begin_test();
    cycles(10);
    start = cycle_count;
    send_mark(61);
    next_cycle();
    send_mark(61);
    next_cycle();
    next_cycle();
    send_mark(61);
    cycles(8);
    entry = find_log(start + 4, 61);
    ok    = entry.cycle == start + 4 && entry.mark && entry.hit_update;
    entry = find_log(start + 6, 61);
    ok   &= entry.cycle == start + 6 && entry.mark && entry.hit_written;
    end_test("marks back to back", ok);

    // Parked revisit on an idle lane
    begin_test();
    cycles(10);
    start = cycle_count;
    send_park(77);
    cycles(6);
    ok = logged(start + 4, 77, 1'b0, 1'b0);
    end_test("parked revisit latency", ok);

    // Marks go ahead of parked requests. Marks hold lane 1 while four
    // requests arrive, and a later mark passes the three still waiting.
    begin_test();
    cycles(10);
    start = cycle_count;
    for (int i = 0; i < 4; i++) begin
      send_mark(101 + 2 * i);
      send_park(81 + 2 * i);
      next_cycle();
    end
    next_cycle();
    send_mark(109);
    cycles(12);
    ok = logged(start + 8, 109, 1'b1, 1'b0) && logged(start + 7, 81, 1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      ok &= logged(start + 3 + longint'(i), 101 + 2 * i, 1'b1, 1'b0);
    end
    for (int i = 1; i < 4; i++) begin
      ok &= logged(start + 8 + longint'(i), 81 + 2 * i, 1'b0, 1'b0);
    end
    end_test("mark ahead of parked requests", ok);

    // Mixed traffic on few slots
    begin_test();
    random_traffic(6000, 35, 30, 5, 60, 0);
    drain(200);
    end_test("random, hot slots", count_hit_update > 0 && count_hit_written > 0 && count_hit_access > 0);

    // Worst lane of the budget: one slot marked every other cycle, merged
    // debits and the revisit scan
    begin_test();
    revisit_max_clear = 1'b1;
    for (int i = 0; i < 4000; i++) begin
      next_cycle();
      if (i % 2 == 0 && credits > 0) begin
        send_mark(8);
      end
      if (!hold_seen) begin
        send_debit(2 * ((i / 4) % 64), 256);
      end
    end
    drain(100);
    ok = revisit_max <= 10'(REVISIT) && worst_gap <= REVISIT;
    $display("worst lane load: longest revisit %0d cycles", revisit_max);
    end_test("revisit bound under budget", ok);

    // Longest revisit register cleared by a write
    // Longest revisit register cleared by a write, on idle lanes that scan
    // every word each 128 cycles
    begin_test();
    cycles(300);
    ok = revisit_max >= 10'd500;
    revisit_max_clear = 1'b1;
    cycles(2);
    ok &= revisit_max == 10'd128;
    end_test("longest revisit clear", ok);

    // Reset in mid-traffic, then an access in the first cycle after the clear
    begin_test();
    random_traffic(500, 40, 40, 10, 30, 1);
    reset_and_clear(1'b1);
    start = cycle_count;
    next_cycle();
    ok = eligible == '1;
    cycles(6);
    ok &= logged(start + 3, 6, 1'b1, 1'b0);
    settle();
    end_test("reset in traffic", ok && cleared);

    // Other rate settings
    begin_test();
    set_rates(1, 0, 600, 100, 900, 3000, 500);
    reset_and_clear(1'b0);
    random_traffic(5000, 40, 40, 5, 50, 1);
    drain(200);
    set_rates(10, 7, 16383, 1500, 1, 4095, 4095);
    random_traffic(5000, 30, 50, 5, 50, 0);
    drain(200);
    set_rates(0, 2, 2000, 1024, 8, 2048, 64);
    random_traffic(2000, 40, 40, 5, 50, 1);
    set_rates(15, 3, 4000, 1024, 8, 2048, 64);
    random_traffic(2000, 40, 40, 5, 50, 0);
    drain(200);
    end_test("random, other settings", 1'b1);

    // Marks to other slots hold back ordinary debits of one slot, so they
    // merge until the age rule takes them, 9 or 10 debits of 256 bytes. The
    // slot is first marked down to the lowest rate, so its balance reaches
    // the floor.
    begin_test();
    set_rates(1, 5, 8192, 8192, 8, 2048, 64);
    for (int i = 0; i < 40; i++) begin
      next_cycle();
      if (i % 2 == 0) begin
        send_mark(10);
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 200; i++) begin
        next_cycle();
        if (credits > 0) begin
          send_mark(2 * (20 + i % 50));
        end
        send_debit(10, 256);
      end
      cycles(10);
    end
    drain(200);
    count   = 0;
    largest = 0;
    foreach (update_log[i]) begin
      if (update_log[i].slot == 10 && update_log[i].debit) begin
        largest = max_int(largest, update_log[i].bytes);
        if (update_log[i].word[48:34] == 15'h4000) begin
          count++;
        end
      end
    end
    $display("debit merge: largest merged debit %0d bytes, %0d results at the floor", largest, count);
    end_test("debit merge and floor", count > 0 && (largest == 2304 || largest == 2560));

    // Offers in every cycle that the scheduler may offer, whose debits go to
    // one lane and mostly to new slots, with marks and parked requests on
    // that lane
    begin_test();
    set_rates(4, 5, 8192, 2048, 8, 2048, 64);
    start_figures();
    sent   = debit_bytes_sent;
    taken  = debit_bytes_taken;
    deep   = count_take_deep;
    aged   = count_take_aged;
    held   = count_hold;
    offers = offers_held;
    for (int i = 0; i < 4000; i++) begin
      next_cycle();
      offer_debit(1'b1, ($urandom_range(9) == 0) ? 2 * ((i + 127 - $urandom_range(6)) % 128) : 2 * (i % 128),
                  $urandom_range(256, 1));
      if (credits > 0) begin
        send_mark(2 * $urandom_range(127));
      end
      if ($urandom_range(3) == 0) begin
        send_park(2 * $urandom_range(127));
      end
    end
    land_offers();
    drain(1500);
    lost = (debit_bytes_sent - sent) - (debit_bytes_taken - taken);
    $display("debit overload: debit_hold high %0d cycles, %0d offers held back", count_hold - held,
             offers_held - offers);
    $display("debit overload: debit takes for depth %0d, for age %0d", count_take_deep - deep,
             count_take_aged - aged);
    $display("debit overload: longest revisit %0d cycles, longest debit wait %0d cycles, most entries %0d",
             worst_gap, debit_wait_max, debit_peak);
    $display("debit overload: %0d bytes lost", lost);
    ok = worst_gap <= REVISIT && revisit_max <= 10'(REVISIT) && debit_peak <= DEBIT_PEAK && lost == 0;
    ok &= count_hold > held && count_take_deep > deep && count_take_aged > aged;
    end_test("debit overload", ok);

    // One slot marked and debited in every cycle. Marks go ahead of ordinary
    // debits, so a debit waits for the age rule, 8 cycles, or 9 when an
    // overdue revisit takes that cycle. Its result is in the update register
    // 3 cycles after it is taken, at most 12 cycles after it arrives.
    begin_test();
    start_figures();
    debit_wait_limit = 9;
    sent  = debit_bytes_sent;
    taken = debit_bytes_taken;
    aged  = count_take_aged;
    count = 0;
    for (int i = 0; i < 3000; i++) begin
      next_cycle();
      offer_debit(1'b1, 12, $urandom_range(256, 1));
      if (credits > 0) begin
        send_mark(12);
        count++;
      end
    end
    land_offers();
    drain(200);
    debit_wait_limit = DEBIT_WAIT;
    lost = (debit_bytes_sent - sent) - (debit_bytes_taken - taken);
    $display("marks and debits on one slot: %0d marks, %0d debit takes for age", count, count_take_aged - aged);
    $display("marks and debits on one slot: longest debit wait %0d cycles, %0d bytes lost", debit_wait_max, lost);
    ok = count == 3000 && count_take_aged - aged >= 3000 / 10 && debit_wait_max >= DEBIT_AGED && lost == 0;
    ok &= worst_gap <= REVISIT;
    end_test("marks and debits on one slot", ok);

    // Marks to slot 0 take lane 0 in every cycle, so the scanner spends 5
    // cycles at each other word. Another word is marked in the last cycle of
    // a window, 36 to 56 words ahead of the scanner, so that in one of the
    // trials the scanner reaches it close to 256 cycles later. It is still
    // recent then and skipped, and its next op is a whole pass later.
    begin_test();
    start_figures();
    for (int distance = 36; distance <= 56; distance++) begin
      count = 0;
      while (count < 700 || dut.now[6:0] != 7'h7F) begin
        next_cycle();
        if (credits > 0) begin
          send_mark(0);
        end
        count++;
      end
      if (credits > 0) begin
        send_mark(2 * ((int'(probe_scan_index[0]) + distance) % 127 + 1));
      end
      for (int i = 0; i < 1100; i++) begin
        next_cycle();
        if (credits > 0) begin
          send_mark(0);
        end
      end
    end
    drain(20);
    $display("oldest skip: %0d cycles after the op, longest revisit %0d cycles", skip_age_max, worst_gap);
    end_test("revisit bound after an old skip", skip_age_max >= 250 && worst_gap <= REVISIT);

    // One mark a cycle to lane 0, each word once in every 128 cycles in a
    // shuffled order. The idle lane has revisited every word in the last 128
    // cycles, so every word stays recent, the scanner only skips, and the
    // lane takes a mark in every cycle.
    begin_test();
    cycles(300);
    start_figures();
    mark_wait_limit = MARK_WAIT;
    for (int i = 0; i < 128; i++) begin
      order[i] = i;
    end
    order.shuffle();
    merged    = count_mark_merged;
    overdue   = count_lane_overdue[0];
    skips     = count_skip;
    shortfall = 0;
    count     = 0;
    for (int i = 0; i < 4096; i++) begin
      next_cycle();
      if (credits > 0) begin
        send_mark(2 * order[i % 128]);
        count++;
      end else begin
        shortfall++;
      end
    end
    drain(20);
    mark_wait_limit = 1 << 30;
    $display("marks on every word: %0d marks in 4096 cycles, %0d cycles short of credit, %0d merged",
             count, shortfall, count_mark_merged - merged);
    $display("marks on every word: longest mark wait %0d cycles", mark_wait_max);
    $display("marks on every word: %0d skips, %0d overdue revisits, longest revisit %0d cycles",
             count_skip - skips, count_lane_overdue[0] - overdue, worst_gap);
    ok = shortfall == 0 && count_mark_merged == merged && count_lane_overdue[0] == overdue;
    ok &= count_skip > skips && mark_wait_max == 0 && worst_gap <= REVISIT;
    end_test("marks every cycle, all words", ok);

    // One mark a cycle to lane 1 while it has credit: 8 words never marked,
    // 8 marked once in 1024 cycles, 112 in a shuffled rotation. The lane
    // must still revisit the 16 words that marks leave alone, and each such
    // op costs the mark stream a cycle.
    begin_test();
    start_figures();
    mark_wait_limit = MARK_WAIT;
    order.delete();
    for (int i = 16; i < 128; i++) begin
      order.push_back(i);
    end
    order.shuffle();
    merged    = count_mark_merged;
    overdue   = count_lane_overdue[1];
    skips     = count_skip;
    shortfall = 0;
    count     = 0;
    position  = 0;
    for (int i = 0; i < 6144; i++) begin
      next_cycle();
      if (credits == 0) begin
        shortfall++;
      end else if (i % 128 == 0) begin
        send_mark(2 * (8 + (i / 128) % 8) + 1);
        count++;
      end else begin
        send_mark(2 * order[position % 112] + 1);
        position++;
        count++;
      end
    end
    drain(20);
    mark_wait_limit = 1 << 30;
    $display("marks leaving words out: %0d marks in 6144 cycles, %0d cycles short of credit, %0d merged",
             count, shortfall, count_mark_merged - merged);
    $display("marks leaving words out: longest mark wait %0d cycles", mark_wait_max);
    $display("marks leaving words out: %0d skips, %0d overdue revisits, longest revisit %0d cycles",
             count_skip - skips, count_lane_overdue[1] - overdue, worst_gap);
    ok = count_mark_merged == merged && shortfall <= count_lane_overdue[1] - overdue && count_skip > skips;
    ok &= mark_wait_max <= MARK_WAIT && worst_gap <= REVISIT;
    end_test("marks every cycle, words left out", ok);

    $display("ops %0d, marks %0d (%0d merged), debits %0d, forwarded from update %0d, write %0d, read %0d",
             count_ops, count_marks, count_mark_merged, count_debits, count_hit_update, count_hit_written,
             count_hit_access);
    $display("overdue revisits %0d, scanner skips %0d, parked revisits %0d, debit takes for depth %0d, for age %0d",
             count_take_overdue, count_skip, count_take_park, count_take_deep, count_take_aged);
    $display("marks taken alone %0d", count_mark_alone);
    $display("checker errors %0d", errors);
    $display("rate: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed == 0 && errors == 0) begin
      $display("PASS txs_eng_rate_tb");
      $finish;
    end else begin
      $display("FAIL txs_eng_rate_tb");
      $fatal(1, "rate lane unit test failed");
    end
  end

endmodule
