// ---------------------------------------------------------------------------
// txs_engine_tb.sv - engine partition testbench with a model of the top
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module txs_engine_tb;

  localparam int NUM_CLASSES = 4;
  localparam int SLOTS       = 256;
  localparam int LATENCY     = 4;
  localparam int MARK_CREDITS = 8;

  // A refused record goes in at most ROOM_BOUND cycles after the outcome
  // that leaves room for it, while its queue's visit is offered every cycle
  // and nothing else uses its bank: up to 63 more outcomes before the
  // visit's interim settle, then 9 cycles for that settle and the retry.
  localparam longint BACKLOG_LIMIT = 64'd33554431;
  localparam int     ROOM_BOUND    = 72;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                     core_clk = 1'b0;
  logic                     core_rst_n;
  logic                     enq_valid;
  logic [7:0]               enq_slot;
  logic [1:0]               enq_class;
  logic [9:0]               enq_dest;
  logic [3:0]               enq_sublinks;
  logic [15:0]              enq_bytes;
  logic                     enq_credit;
  logic                     mark_valid;
  logic [7:0]               mark_slot;
  logic                     mark_credit;
  logic                     nom_valid;
  logic [9:0]               nom_dest;
  logic [1:0]               nom_class;
  logic [8:0]               nom_bytes;
  logic [1:0]               nom_sublink;
  logic [3:0]               nom_mask;
  logic                     nom_granted;
  logic [4*NUM_CLASSES-1:0] sublink_avail;
  logic [1:0]               sublink_pref;
  logic                     reg_sel;
  logic                     reg_write;
  logic [5:0]               reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic [3:0]               scan_out;

  always #0.5 core_clk = !core_clk;

  txs_engine #(
    .NUM_CLASSES (NUM_CLASSES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .enq_valid     (enq_valid),
    .enq_slot      (enq_slot),
    .enq_class     (enq_class),
    .enq_dest      (enq_dest),
    .enq_sublinks  (enq_sublinks),
    .enq_bytes     (enq_bytes),
    .enq_credit    (enq_credit),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .mark_credit   (mark_credit),
    .nom_valid     (nom_valid),
    .nom_dest      (nom_dest),
    .nom_class     (nom_class),
    .nom_bytes     (nom_bytes),
    .nom_sublink   (nom_sublink),
    .nom_mask      (nom_mask),
    .nom_granted   (nom_granted),
    .sublink_avail (sublink_avail),
    .sublink_pref  (sublink_pref),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Model of the top
  // ---------------------------------------------------------------------------

  longint enqueued [SLOTS][NUM_CLASSES];
  longint granted  [SLOTS][NUM_CLASSES];
  longint flying   [SLOTS][NUM_CLASSES];
  logic [3:0] allowed [SLOTS];

  int     cycle;
  int     failures;
  int     enq_credits;
  int     mark_credits;
  longint offers_seen;
  longint grants_seen;
  longint enqueues_sent;
  longint marks_sent;

  logic        pending_valid   [8];
  logic        pending_granted [8];
  int          pending_slot    [8];
  int          pending_class   [8];
  int          pending_bytes   [8];

  // Traffic controls, set by the test sequence
  int  credits;
  int  enq_mode;
  int  enq_percent;
  int  slot_span;
  int  slot_stride;
  int  class_span;
  int  bytes_max;
  int  big_percent;
  int  grant_percent;
  logic [NUM_CLASSES-1:0] refuse_class;
  int  mark_percent;
  int  mark_fixed;
  int  avail_mode;
  int  credit_delay;
  logic [7:0] credit_line;
  int  list_length;
  int  list_next;
  int  list_slot  [$];
  int  list_class [$];
  int  list_bytes [$];
  logic [4*NUM_CLASSES-1:0] avail_fixed;

  // Records of one watched queue, from its room for the oldest waiting
  // record to the cycle its bank takes that record
  int     room_slot;
  int     room_class;
  int     room_records [$];
  longint room_accepted;
  int     room_since;
  int     room_wait_max;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Offer checks: fields, sublink choice, and bytes against the backlog
  // that the model still holds for the queue.
  function automatic void check_offer();
    int slot;
    int cls;
    longint room;
    slot = int'(nom_dest[7:0]);
    cls  = int'(nom_class);
    if (nom_dest[9:8] != 2'b10) begin
      fail($sformatf("offer names unknown destination %0d", nom_dest));
      return;
    end
    if (cls >= NUM_CLASSES) begin
      fail($sformatf("offer class %0d", cls));
      return;
    end
    if (nom_bytes == 9'd0 || nom_bytes > 9'd256) begin
      fail($sformatf("offer of %0d bytes", nom_bytes));
    end
    if ((nom_mask & ~allowed[slot]) != 4'd0 || nom_mask == 4'd0 || !nom_mask[nom_sublink]) begin
      fail($sformatf("slot %0d mask %b pick %0d allowed %b", slot, nom_mask, nom_sublink, allowed[slot]));
    end
    for (int k = 0; k < 4; k++) begin
      if (nom_mask[(int'(sublink_pref) + k) % 4]) begin
        if (nom_sublink != 2'((int'(sublink_pref) + k) % 4)) begin
          fail($sformatf("mask %b from preferred sublink %0d picks %0d", nom_mask, sublink_pref, nom_sublink));
        end
        break;
      end
    end
    room = enqueued[slot][cls] - granted[slot][cls] - flying[slot][cls];
    if (longint'(nom_bytes) > room) begin
      fail($sformatf("queue %0d.%0d offered %0d bytes with %0d left", slot, cls, nom_bytes, room));
    end
    flying[slot][cls] += longint'(nom_bytes);
  endfunction

  function automatic bit pick_record(output int slot, output int cls, output int bytes);
    slot  = 0;
    cls   = 0;
    bytes = 0;
    case (enq_mode)
      1: begin
        slot  = slot_stride * $urandom_range(slot_span / slot_stride - 1);
        cls   = $urandom_range(class_span - 1);
        bytes = ($urandom_range(99) < big_percent) ? 65535 : $urandom_range(bytes_max, 1);
        return 1'b1;
      end
      2: begin
        if (list_next >= list_length) begin
          return 1'b0;
        end
        slot  = list_slot[list_next];
        cls   = list_class[list_next];
        bytes = list_bytes[list_next];
        list_next++;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Everything at the falling edge: outputs of the last rising edge are
  // read, and inputs for the next one are driven.
  always @(negedge core_clk) begin
    int slot;
    int cls;
    int bytes;
    int n;
    cycle++;
    n = cycle % 8;

    // Credit returns reach the model after credit_delay cycles, as they
    // reach the top's dispatch through its own registers.
    credit_line = {credit_line[6:0], core_rst_n && enq_credit};
    if (core_rst_n) begin
      if (credit_line[credit_delay]) begin
        enq_credits++;
      end
      if (mark_credit) begin
        mark_credits++;
      end
      if (enq_credits > credits || mark_credits > MARK_CREDITS) begin
        fail($sformatf("credits over the limit: enqueue %0d mark %0d", enq_credits, mark_credits));
      end
    end

    // Outcome of the offer seen three falling edges ago
    nom_granted = 1'b0;
    if (pending_valid[(cycle - 3) % 8]) begin
      int k;
      k = (cycle - 3) % 8;
      nom_granted = pending_granted[k];
      flying[pending_slot[k]][pending_class[k]] -= longint'(pending_bytes[k]);
      if (pending_granted[k]) begin
        granted[pending_slot[k]][pending_class[k]] += longint'(pending_bytes[k]);
        grants_seen++;
      end
      pending_valid[k] = 1'b0;
    end

    // Offer of this cycle
    pending_valid[n] = 1'b0;
    if (core_rst_n && nom_valid) begin
      offers_seen++;
      check_offer();
      pending_valid[n]   = 1'b1;
      pending_granted[n] = $urandom_range(99) < grant_percent && !refuse_class[nom_class];
      pending_slot[n]    = int'(nom_dest[7:0]);
      pending_class[n]   = int'(nom_class);
      pending_bytes[n]   = int'(nom_bytes);
    end

    // Enqueue
    enq_valid = 1'b0;
    if (core_rst_n && enq_credits > 0 && $urandom_range(99) < enq_percent) begin
      if (pick_record(slot, cls, bytes)) begin
        enq_valid    = 1'b1;
        enq_slot     = 8'(slot);
        enq_class    = 2'(cls);
        enq_dest     = {2'b10, 8'(slot)};
        enq_sublinks = allowed[slot];
        enq_bytes    = 16'(bytes);
        enqueued[slot][cls] += longint'(bytes);
        enq_credits--;
        enqueues_sent++;
        if (slot == room_slot && cls == room_class) begin
          room_records.push_back(bytes);
        end
      end
    end

    // Wait of the watched queue's oldest record once the granted bytes
    // leave room for it. The bank's push fields name the op that completes.
    if (core_rst_n && room_records.size() != 0) begin
      int bank;
      bank = room_slot % 4;
      if (dut.done_valid[bank] && !dut.done_refused[bank]
          && int'(dut.push_slot[bank]) == room_slot && int'(dut.push_class[bank]) == room_class) begin
        if (room_since < 0) begin
          fail($sformatf("queue %0d.%0d took a record without room for it", room_slot, room_class));
        end else if (cycle - room_since > room_wait_max) begin
          room_wait_max = cycle - room_since;
        end
        room_accepted += longint'(room_records.pop_front());
        room_since = -1;
      end
    end
    if (core_rst_n && room_records.size() != 0 && room_since < 0
        && room_accepted - granted[room_slot][room_class] + longint'(room_records[0]) <= BACKLOG_LIMIT) begin
      room_since = cycle;
    end

    // Marks
    mark_valid = 1'b0;
    if (core_rst_n && mark_credits > 0 && $urandom_range(99) < mark_percent) begin
      mark_valid = 1'b1;
      mark_slot  = (mark_fixed >= 0) ? 8'(mark_fixed) : 8'($urandom_range(slot_span - 1));
      mark_credits--;
      marks_sent++;
    end

    // Sublink availability
    case (avail_mode)
      0: sublink_avail = '1;
      1: sublink_avail = ($urandom_range(3) == 0) ? 16'($urandom()) : sublink_avail;
      default: sublink_avail = avail_fixed;
    endcase
  end

  longint parks_seen;
  longint class_offers [NUM_CLASSES];
  int     watch_class;
  int     watch_last;
  int     watch_gap;

  // Longest run of cycles without an offer of the watched class
  always @(negedge core_clk) begin
    if (core_rst_n && nom_valid) begin
      class_offers[nom_class]++;
      if (int'(nom_class) == watch_class) begin
        if (cycle - watch_last > watch_gap) begin
          watch_gap = cycle - watch_last;
        end
        watch_last = cycle;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n && dut.park_valid) begin
      parks_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Collision counts
  // ---------------------------------------------------------------------------

  longint forward_update;
  longint forward_written;
  longint forward_retired;
  longint follow_refusals;
  longint interim_settles;
  longint parked_enqueues;
  longint paired_pushes;
  longint class_pairs;
  longint relinks;

  // A write two update cycles back is the one that met this op's read at the
  // memory, the case forwarded into the read word.
  for (genvar b = 0; b < 4; b++) begin : g_cover
    logic [1:0]      past_write;
    logic [1:0][6:0] past_word;

    always @(negedge core_clk) begin
      if (core_rst_n && dut.g_bank[b].u_backlog.calc_valid) begin
        if (dut.g_bank[b].u_backlog.update_valid && dut.g_bank[b].u_backlog.update_write
            && dut.g_bank[b].u_backlog.update_word == dut.g_bank[b].u_backlog.calc_word) begin
          forward_update++;
        end else if (dut.g_bank[b].u_backlog.written_write
            && dut.g_bank[b].u_backlog.written_word == dut.g_bank[b].u_backlog.calc_word) begin
          forward_written++;
        end else if (past_write[1] && past_word[1] == dut.g_bank[b].u_backlog.calc_word) begin
          forward_retired++;
        end
        if (dut.g_bank[b].u_backlog.calc_kind == 2'd0 && dut.g_bank[b].u_backlog.follow_refused) begin
          follow_refusals++;
        end
        if (dut.g_bank[b].u_backlog.calc_kind == 2'd2 && dut.g_bank[b].u_backlog.calc_keep) begin
          interim_settles++;
          if (dut.g_bank[b].u_backlog.new_count == 25'd0) begin
            fail($sformatf("an interim settle emptied queue %0d.%0d", dut.g_bank[b].u_backlog.calc_slot, dut.g_bank[b].u_backlog.calc_class));
          end
        end
      end
      past_write <= {past_write[0], dut.g_bank[b].u_backlog.update_valid && dut.g_bank[b].u_backlog.update_write};
      past_word  <= {past_word[0], dut.g_bank[b].u_backlog.update_word};
      if (core_rst_n && dut.g_bank[b].u_backlog.done_valid && !dut.g_bank[b].u_backlog.done_refused
          && dut.u_active.parked[dut.g_bank[b].u_backlog.update_slot[0]][dut.g_bank[b].u_backlog.update_slot[7:1]][dut.g_bank[b].u_backlog.update_class]) begin
        parked_enqueues++;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int m = 0; m < 2; m++) begin
        if ($countones(dut.u_active.buffer_valid[m]) >= 2) begin
          paired_pushes++;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (dut.push_valid[b] && (dut.sched_push_valid && dut.sched_push_class == dut.push_class[b]
            || dut.u_active.relink_push_valid && dut.u_active.relink_push_class == dut.push_class[b])) begin
          class_pairs++;
        end
      end
      if (dut.u_active.relink_push_valid) begin
        relinks++;
      end
    end
  end

  // With every byte granted the engine must hold nothing.
  task automatic check_idle(input string phase);
    int busy;
    busy = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      busy += int'(dut.u_sched.queue_count[c] != 0);
      busy += int'(dut.u_sched.context_used[c] != 0);
      busy += int'(dut.u_sched.front_valid[c]);
      busy += int'(dut.u_active.head_valid[c]);
    end
    busy += int'(dut.u_sched.visit_active);
    busy += int'(dut.u_sched.end_count != 0);
    busy += int'(dut.u_sched.interim_valid);
    busy += int'(dut.u_active.parked_count != 0);
    busy += int'(dut.u_active.relink_count != 0);
    busy += int'(dut.u_active.occupancy[0] != 0);
    busy += int'(dut.u_active.occupancy[1] != 0);
    busy += int'(dut.u_intake.waiting != 0);
    busy += int'(dut.u_intake.flying != 0);
    busy += int'(dut.u_active.g_class[0].u_prefetch.tail != dut.u_active.g_class[0].u_prefetch.next_read);
    busy += int'(dut.u_active.g_class[1].u_prefetch.tail != dut.u_active.g_class[1].u_prefetch.next_read);
    busy += int'(dut.u_active.g_class[2].u_prefetch.tail != dut.u_active.g_class[2].u_prefetch.next_read);
    busy += int'(dut.u_active.g_class[3].u_prefetch.tail != dut.u_active.g_class[3].u_prefetch.next_read);
    if (busy != 0) begin
      fail($sformatf("%s: engine not idle after the drain (%0d places hold something)", phase, busy));
    end
  endtask

  // The fetch lanes must always be taken by their banks
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (dut.g_bank[0].u_backlog.fetch_valid && !dut.g_bank[0].u_backlog.take_fetch
          || dut.g_bank[1].u_backlog.fetch_valid && !dut.g_bank[1].u_backlog.take_fetch
          || dut.g_bank[2].u_backlog.fetch_valid && !dut.g_bank[2].u_backlog.take_fetch
          || dut.g_bank[3].u_backlog.fetch_valid && !dut.g_bank[3].u_backlog.take_fetch) begin
        fail("a fetch lane was refused by its bank");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence tasks
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_access(input logic write, input logic [7:0] offset, input logic [31:0] data, output logic [31:0] value);
    @(negedge core_clk);
    reg_sel   = 1'b1;
    reg_write = write;
    reg_addr  = offset[7:2];
    reg_wdata = data;
    do begin
      @(negedge core_clk);
    end while (!reg_ack);
    value   = reg_rdata;
    reg_sel = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic reg_read_check(input logic [7:0] offset, input longint expect_value, input string name);
    logic [31:0] value;
    reg_access(1'b0, offset, 32'd0, value);
    if (longint'(value) != (expect_value & 64'hFFFF_FFFF)) begin
      fail($sformatf("register %s reads %0d, expected %0d", name, value, expect_value));
    end
  endtask

  function automatic longint backlog_left();
    longint left;
    left = 0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        left += enqueued[s][c] - granted[s][c];
      end
    end
    return left;
  endfunction

  // Stop enqueues, grant everything, and wait until every byte of every
  // queue has been granted exactly once.
  task automatic drain(input string phase, input int limit);
    int waited;
    enq_mode      = 0;
    mark_percent  = 0;
    grant_percent = 100;
    refuse_class  = '0;
    avail_mode    = 0;
    waited        = 0;
    while (backlog_left() != 0 && waited < limit) begin
      wait_cycles(64);
      waited += 64;
    end
    wait_cycles(16);
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (enqueued[s][c] != granted[s][c]) begin
          fail($sformatf("%s: queue %0d.%0d enqueued %0d granted %0d", phase, s, c, enqueued[s][c], granted[s][c]));
        end
      end
    end
    $display("%s: drained after %0d cycles, %0d bytes left", phase, waited, backlog_left());
  endtask

  task automatic measure(input string name, input int window, output int count);
    count = 0;
    repeat (window) begin
      @(negedge core_clk);
      count += int'(nom_valid);
    end
    $display("%s: %0d offers in %0d cycles", name, count, window);
  endtask

  task automatic measure_enqueues(input string name, input int window, output longint count);
    longint start;
    start = enqueues_sent;
    wait_cycles(window);
    count = enqueues_sent - start;
    $display("%s: %0d enqueues in %0d cycles", name, count, window);
  endtask

  task automatic core_reset();
    enq_mode     = 0;
    mark_percent = 0;
    core_rst_n   = 1'b0;
    wait_cycles(40);
    credit_line  = '0;
    enq_credits  = 0;
    mark_credits = 0;
    for (int k = 0; k < 8; k++) begin
      pending_valid[k] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        enqueued[s][c] = 0;
        granted[s][c]  = 0;
        flying[s][c]   = 0;
      end
    end
    room_records.delete();
    room_accepted = 0;
    room_since    = -1;
    offers_seen   = 0;
    parks_seen    = 0;
    grants_seen   = 0;
    enqueues_sent = 0;
    marks_sent    = 0;
    core_rst_n = 1'b1;
    wait_cycles(160);
    if (enq_credits != credits || mark_credits != MARK_CREDITS) begin
      fail($sformatf("after reset %0d enqueue and %0d mark credits", enq_credits, mark_credits));
    end
  endtask

  task automatic check_counters(input string phase);
    check_idle(phase);
    reg_read_check(8'h40, offers_seen, {phase, " OFFERS"});
    reg_read_check(8'h44, grants_seen, {phase, " GRANTED"});
    reg_read_check(8'h48, enqueues_sent, {phase, " ENQUEUES"});
    reg_read_check(8'h54, 0, {phase, " PARKED"});
    reg_read_check(8'h5C, 1, {phase, " STATUS"});
    if (enq_credits != credits || mark_credits != MARK_CREDITS) begin
      fail($sformatf("%s: %0d enqueue and %0d mark credits back", phase, enq_credits, mark_credits));
    end
  endtask

  task automatic list_clear();
    list_slot.delete();
    list_class.delete();
    list_bytes.delete();
    list_next = 0;
  endtask

  task automatic list_add(input int slot, input int cls, input int count, input int bytes);
    repeat (count) begin
      list_slot.push_back(slot);
      list_class.push_back(cls);
      list_bytes.push_back(bytes);
    end
    list_length = list_slot.size();
  endtask

  task automatic watch(input int cls);
    watch_class = cls;
    watch_last  = cycle;
    watch_gap   = 0;
  endtask

  task automatic class_split(input string name);
    string text;
    text = "";
    for (int c = 0; c < NUM_CLASSES; c++) begin
      text = {text, $sformatf(" %0d", class_offers[c])};
      class_offers[c] = 0;
    end
    $display("%s: offers by class%s", name, text);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int      offers_deep;
  int      offers_single;
  int      offers_switch;
  longint  enqueue_rate;
  longint  enqueue_beside;
  longint  enqueue_new;
  longint  enqueue_late;
  int      offers_alone;
  int      offers_per_class;
  longint  enqueue_one_queue;
  longint  enqueue_one_small;
  longint  enqueue_random [4];
  string   where;
  int      gap_outage;
  int      gap_after;
  longint  drain_alone;
  longint  slow_bytes;
  longint  drain_full;
  int      room_wait_full;
  int      room_wait_kept;
  longint  room_retries_kept;
  longint  room_bytes_kept;
  logic [31:0] value;
  int      seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("credits=%d", credits)) begin
      credits = 12;
    end
    void'($urandom(seed));
    failures      = 0;
    cycle         = 0;
    core_rst_n    = 1'b0;
    enq_valid     = 1'b0;
    mark_valid    = 1'b0;
    nom_granted   = 1'b0;
    reg_sel       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    sublink_avail = '1;
    sublink_pref  = 2'd1;
    enq_mode      = 0;
    enq_percent   = 100;
    mark_percent  = 0;
    avail_mode    = 0;
    grant_percent = 100;
    slot_span     = SLOTS;
    slot_stride   = 1;
    class_span    = NUM_CLASSES;
    bytes_max     = 4096;
    big_percent   = 0;
    refuse_class  = '0;
    credit_delay  = 0;
    mark_fixed    = -1;
    room_slot     = -1;
    room_class    = -1;
    room_wait_max = 0;
    watch(0);
    for (int s = 0; s < SLOTS; s++) begin
      allowed[s] = 4'($urandom_range(15, 1));
    end

    // Random traffic: random grants, availability and marks, slow rates
    // so that queues are parked and relinked.
    core_reset();
    reg_access(1'b1, 8'h10, 32'd96, value);
    reg_access(1'b1, 8'h28, 32'd2048, value);
    enq_mode      = 1;
    enq_percent   = 20;
    slot_span     = 24;
    bytes_max     = 2000;
    big_percent   = 1;
    grant_percent = 70;
    mark_percent  = 20;
    avail_mode    = 1;
    wait_cycles(20000);
    drain("random traffic", 400000);
    check_counters("random traffic");
    reg_access(1'b0, 8'h58, 32'd0, value);
    $display("random traffic: %0d offers, %0d grants, %0d enqueues, %0d marks, %0d parks, %0d refused enqueues", offers_seen, grants_seen, enqueues_sent, marks_sent, parks_seen, value);
    if (parks_seen == 0) begin
      fail("random traffic parked no queue");
    end

    // Many queues, short records, every grant refused half the time
    core_reset();
    enq_mode      = 1;
    enq_percent   = 100;
    slot_span     = SLOTS;
    bytes_max     = 300;
    big_percent   = 0;
    grant_percent = 50;
    mark_percent  = 10;
    avail_mode    = 1;
    wait_cycles(20000);
    drain("short records", 200000);
    check_counters("short records");

    // Deep backlog in all classes, every offer granted
    core_reset();
    list_slot.delete();
    list_class.delete();
    list_bytes.delete();
    for (int r = 0; r < 4; r++) begin
      for (int q = 0; q < 64; q++) begin
        list_slot.push_back((q * 4 + 1) % SLOTS);
        list_class.push_back(q % NUM_CLASSES);
        list_bytes.push_back(65535);
      end
    end
    list_length   = list_slot.size();
    list_next     = 0;
    enq_mode      = 2;
    enq_percent   = 100;
    grant_percent = 100;
    avail_mode    = 0;
    wait_cycles(2000);
    measure("deep backlog", 1000, offers_deep);
    if (offers_deep != 1000) begin
      fail($sformatf("deep backlog: %0d offers per 1000 cycles", offers_deep));
    end
    drain("deep backlog", 200000);
    check_counters("deep backlog");

    // One 64-byte record in each of 1024 queues, held back until all are in
    core_reset();
    list_slot.delete();
    list_class.delete();
    list_bytes.delete();
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        list_slot.push_back(s);
        list_class.push_back(c);
        list_bytes.push_back(64);
      end
    end
    list_length = list_slot.size();
    list_next   = 0;
    avail_fixed = '0;
    avail_mode  = 2;
    enq_mode    = 2;
    measure_enqueues("one record per queue", 1000, enqueue_rate);
    wait_cycles(200);
    avail_mode = 0;
    wait_cycles(8);
    measure("one record per queue", 1000, offers_single);
    drain("one record per queue", 20000);
    check_counters("one record per queue");

    // One class, each enqueue a new queue of one 64-byte record
    core_reset();
    list_slot.delete();
    list_class.delete();
    list_bytes.delete();
    for (int r = 0; r < 6; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        list_slot.push_back(s);
        list_class.push_back(0);
        list_bytes.push_back(64);
      end
    end
    list_length   = list_slot.size();
    list_next     = 0;
    enq_mode      = 2;
    enq_percent   = 100;
    avail_mode    = 0;
    grant_percent = 100;
    wait_cycles(300);
    fork
      measure("one class, a new queue per enqueue", 1000, offers_switch);
      measure_enqueues("one class, a new queue per enqueue", 1000, enqueue_new);
    join
    drain("one class, a new queue per enqueue", 20000);
    check_counters("one class, a new queue per enqueue");

    // The same with credit returns seen three cycles later, as at the top
    credit_delay = 3;
    core_reset();
    list_next = 0;
    enq_mode  = 2;
    wait_cycles(300);
    measure_enqueues("credits seen three cycles later", 1000, enqueue_late);
    drain("credits seen three cycles later", 20000);
    check_counters("credits seen three cycles later");
    credit_delay = 0;

    // A core reset in the middle of traffic, then a clean run after it
    core_reset();
    enq_mode      = 1;
    enq_percent   = 50;
    slot_span     = 64;
    class_span    = NUM_CLASSES;
    bytes_max     = 1000;
    big_percent   = 0;
    grant_percent = 80;
    mark_percent  = 20;
    avail_mode    = 1;
    wait_cycles(3000);
    core_reset();
    enq_mode      = 1;
    mark_percent  = 20;
    avail_mode    = 1;
    wait_cycles(3000);
    drain("after a reset in traffic", 100000);
    check_counters("after a reset in traffic");

    // A queue filled to its 25-bit limit while other queues keep going. Its
    // refused records must go in soon after the grants leave room for them.
    core_reset();
    room_slot     = 7;
    room_class    = 3;
    room_wait_max = 0;
    avail_fixed = '1;
    for (int s = 0; s < 4; s++) begin
      avail_fixed[s * NUM_CLASSES + 3] = 1'b0;
    end
    avail_mode    = 2;
    list_slot.delete();
    list_class.delete();
    list_bytes.delete();
    for (int r = 0; r < 514; r++) begin
      list_slot.push_back(7);
      list_class.push_back(3);
      list_bytes.push_back(65535);
    end
    list_length   = list_slot.size();
    list_next     = 0;
    enq_mode      = 2;
    enq_percent   = 100;
    grant_percent = 100;
    wait_cycles(700);
    class_span  = 3;
    slot_span   = 64;
    bytes_max   = 2000;
    enq_mode    = 1;
    measure_enqueues("beside a full queue", 2000, enqueue_beside);
    reg_access(1'b0, 8'h58, 32'd0, value);
    $display("full queue: %0d refused enqueues, queue 7.3 holds %0d bytes", value, enqueued[7][3] - granted[7][3]);
    if (value == 0) begin
      fail("no enqueue was refused for a full count");
    end
    class_span = NUM_CLASSES;
    drain_full = cycle;
    drain("full queue", 1500000);
    drain_full = cycle - drain_full;
    check_counters("full queue");
    $display("full queue: refused records went in at most %0d cycles after their queue had room", room_wait_max);
    if (room_wait_max > ROOM_BOUND) begin
      fail($sformatf("full queue: a refused record waited %0d cycles with room in its queue", room_wait_max));
    end
    room_wait_full = room_wait_max;

    // A queue kept at its limit while it drains: short records arrive faster
    // than its one long visit is granted bytes, so nearly every record is
    // refused and goes in once the grants leave room for it. Random sizes
    // and refused offers spread the room over every phase of the visit's
    // settles.
    core_reset();
    room_slot     = 9;
    room_class    = 2;
    room_wait_max = 0;
    avail_fixed   = '1;
    for (int s = 0; s < 4; s++) begin
      avail_fixed[s * NUM_CLASSES + 2] = 1'b0;
    end
    avail_mode    = 2;
    list_clear();
    list_add(9, 2, 512, 65535);
    for (int r = 0; r < 12000; r++) begin
      list_add(9, 2, 1, $urandom_range(2048, 1));
    end
    enq_mode      = 2;
    enq_percent   = 100;
    grant_percent = 100;
    wait_cycles(800);
    avail_mode    = 0;
    grant_percent = 90;
    wait_cycles(6000);
    reg_access(1'b0, 8'h58, 32'd0, value);
    room_bytes_kept = room_accepted - 64'd512 * 64'd65535;
    drain("queue kept at its limit", 1500000);
    check_counters("queue kept at its limit");
    $display("queue kept at its limit: %0d refused enqueues, refused records in at most %0d cycles after room", value, room_wait_max);
    if (room_wait_max > ROOM_BOUND) begin
      fail($sformatf("queue kept at its limit: a refused record waited %0d cycles with room in its queue", room_wait_max));
    end
    room_wait_kept    = room_wait_max;
    room_retries_kept = value;
    room_slot = -1;

    // A lone queue with deep backlog must be offered every cycle, and so
    // must one queue in each class.
    core_reset();
    list_clear();
    list_add(5, 0, 64, 65535);
    enq_mode      = 2;
    enq_percent   = 100;
    grant_percent = 100;
    avail_mode    = 0;
    wait_cycles(400);
    measure("one queue alone", 1000, offers_alone);
    if (offers_alone != 1000) begin
      fail($sformatf("one queue alone: %0d offers per 1000 cycles", offers_alone));
    end
    drain_alone = cycle;
    drain("one queue alone", 300000);
    drain_alone = cycle - drain_alone;
    check_counters("one queue alone");

    // The same queue after marks have cut its slot's rate to the minimum: a
    // visit must stop when the slot runs out of tokens.
    core_reset();
    mark_fixed   = 5;
    mark_percent = 50;
    wait_cycles(500);
    mark_percent = 0;
    mark_fixed   = -1;
    list_clear();
    list_add(5, 0, 4, 65535);
    enq_mode = 2;
    wait_cycles(3000);
    slow_bytes = granted[5][0];
    $display("one queue alone at the minimum rate: %0d bytes granted in 3000 cycles", slow_bytes);
    if (slow_bytes > 40000) begin
      fail($sformatf("one queue alone at the minimum rate: %0d bytes granted in 3000 cycles", slow_bytes));
    end
    drain("one queue alone at the minimum rate", 600000);
    check_counters("one queue alone at the minimum rate");

    core_reset();
    list_clear();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      list_add(5 + c, c, 16, 65535);
    end
    enq_mode = 2;
    wait_cycles(400);
    class_offers = '{default: 0};
    measure("one queue per class", 1000, offers_per_class);
    class_split("one queue per class");
    if (offers_per_class != 1000) begin
      fail($sformatf("one queue per class: %0d offers per 1000 cycles", offers_per_class));
    end
    drain("one queue per class", 300000);
    check_counters("one queue per class");

    // One queue fed a descriptor every cycle through the top's credit loop,
    // while its bytes are offered and granted
    credit_delay = 3;
    core_reset();
    list_clear();
    list_add(6, 1, 3000, 1024);
    enq_mode = 2;
    wait_cycles(300);
    measure_enqueues("one queue, 1024-byte records", 1000, enqueue_one_queue);
    if (enqueue_one_queue < 990) begin
      fail($sformatf("one queue, 1024-byte records: %0d enqueues per 1000 cycles", enqueue_one_queue));
    end
    drain("one queue, 1024-byte records", 100000);
    check_counters("one queue, 1024-byte records");

    core_reset();
    list_clear();
    list_add(6, 1, 3000, 64);
    enq_mode = 2;
    wait_cycles(300);
    measure_enqueues("one queue, 64-byte records", 1000, enqueue_one_small);
    if (enqueue_one_small < 990) begin
      fail($sformatf("one queue, 64-byte records: %0d enqueues per 1000 cycles", enqueue_one_small));
    end
    drain("one queue, 64-byte records", 100000);
    check_counters("one queue, 64-byte records");

    // Random slots at one descriptor a cycle through the top's credit loop,
    // with short records (nearly every enqueue starts a queue, so it costs
    // an enqueue, a fetch and a settle) and with long ones, then every slot
    // in one bank
    for (int r = 0; r < 4; r++) begin
      core_reset();
      enq_mode      = 1;
      enq_percent   = 100;
      slot_span     = SLOTS;
      slot_stride   = (r < 2) ? 1 : 4;
      class_span    = NUM_CLASSES;
      bytes_max     = (r % 2 == 0) ? 64 : 2000;
      big_percent   = 0;
      grant_percent = 100;
      mark_percent  = 0;
      avail_mode    = 0;
      wait_cycles(300);
      where = (r < 2) ? "random slots" : "every slot in bank 0";
      measure_enqueues($sformatf("%s, records of 1 to %0d bytes", where, bytes_max), 1000, enqueue_random[r]);
      if (r < 2 && enqueue_random[r] < 990) begin
        fail($sformatf("random slots: %0d enqueues per 1000 cycles", enqueue_random[r]));
      end
      drain(where, 100000);
      check_counters(where);
    end
    slot_stride  = 1;
    credit_delay = 0;

    // Class 1 without credit for 10,000 cycles beside class 0: first its
    // offers are refused (as when other engines take its sublinks), then
    // its sublinks show no credit. Class 0 must not be starved during the
    // outage nor after credit returns.
    core_reset();
    list_clear();
    for (int q = 0; q < 16; q++) begin
      list_add(4 * q + 1, 0, 4, 65535);
      list_add(4 * q + 2, 1, 4, 65535);
    end
    enq_mode      = 2;
    grant_percent = 100;
    refuse_class  = 4'b0010;
    avail_mode    = 0;
    watch(0);
    wait_cycles(5000);
    avail_fixed = '1;
    for (int s = 0; s < 4; s++) begin
      avail_fixed[s * NUM_CLASSES + 1] = 1'b0;
    end
    avail_mode = 2;
    wait_cycles(5000);
    gap_outage   = watch_gap;
    refuse_class = '0;
    avail_mode   = 0;
    watch(0);
    class_offers = '{default: 0};
    wait_cycles(3000);
    gap_after = watch_gap;
    class_split("after the class 1 outage");
    $display("class 1 outage: longest gap between class 0 offers %0d cycles during, %0d after", gap_outage, gap_after);
    if (gap_outage > 24 || gap_after > 24) begin
      fail($sformatf("class 0 starved beside class 1: gaps of %0d and %0d cycles", gap_outage, gap_after));
    end
    drain("class 1 outage", 200000);
    check_counters("class 1 outage");

    $display("collisions: forwarded from update %0d, written %0d, retired %0d; enqueues refused behind a refused one %0d",
             forward_update, forward_written, forward_retired, follow_refusals);
    $display("interim settles of long visits: %0d", interim_settles);
    $display("collisions: enqueues to a parked queue %0d; cycles with two or more pushes to one ring macro %0d; bank push and scheduler or relink push to one class %0d; relinks %0d",
             parked_enqueues, paired_pushes, class_pairs, relinks);
    $display("deep backlog offers per 1000 cycles: %0d", offers_deep);
    $display("one record per queue, four classes, offers per 1000 cycles: %0d", offers_single);
    $display("one record per queue, enqueues per 1000 cycles: %0d", enqueue_rate);
    $display("one class, a new queue per enqueue: %0d offers and %0d enqueues per 1000 cycles", offers_switch, enqueue_new);
    $display("enqueues per 1000 cycles with credits seen three cycles later: %0d", enqueue_late);
    $display("enqueues to other queues beside a full one, per 2000 cycles: %0d", enqueue_beside);
    $display("full queue of 33.7 MB drained in %0d cycles, its refused records in at most %0d cycles after room",
             drain_full, room_wait_full);
    $display("queue kept at its limit: refused records in at most %0d cycles after room, %0d bytes of short records in and %0d refusals in 6000 cycles",
             room_wait_kept, room_bytes_kept, room_retries_kept);
    $display("one queue alone: %0d offers per 1000 cycles, 64 x 65535 bytes drained in %0d cycles", offers_alone, drain_alone);
    $display("one queue alone at the minimum rate: %0d bytes granted in 3000 cycles", slow_bytes);
    $display("one queue per class: %0d offers per 1000 cycles", offers_per_class);
    $display("one queue at one descriptor a cycle, top credit loop: %0d (1024-byte records) and %0d (64-byte records) enqueues per 1000 cycles",
             enqueue_one_queue, enqueue_one_small);
    $display("random slots, top credit loop: %0d (1 to 64 bytes) and %0d (1 to 2000 bytes) enqueues per 1000 cycles",
             enqueue_random[0], enqueue_random[1]);
    $display("every slot in bank 0, top credit loop: %0d (1 to 64 bytes) and %0d (1 to 2000 bytes) enqueues per 1000 cycles",
             enqueue_random[2], enqueue_random[3]);
    $display("class 1 outage: longest class 0 gap %0d cycles during, %0d after", gap_outage, gap_after);
    if (failures == 0) begin
      $display("ENGINE TEST PASS");
    end else begin
      $display("ENGINE TEST FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
