// ---------------------------------------------------------------------------
// txs_sublink_match_tb.sv - sublink matching against a sequential model
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module txs_sublink_match_tb;

  localparam int NUM_CLASSES = 4;
  localparam int CYCLES      = 200000;
  localparam int WIDE_BOUND  = 5;
  localparam int LONE_CYCLES = 4000;
  localparam int LONE_BOUND  = 100;

  logic                      clk = 1'b0;
  logic                      reset;
  logic [3:0]                offer_valid;
  logic [39:0]               offer_dest;
  logic [7:0]                offer_class;
  logic [35:0]               offer_bytes;
  logic [7:0]                offer_sublink;
  logic [15:0]               offer_mask;
  logic [4*NUM_CLASSES-1:0]  credit_ok;
  logic [4*NUM_CLASSES-1:0]  credit_plenty;
  logic [3:0]                match_valid;
  logic [7:0]                match_engine;
  logic [39:0]               match_dest;
  logic [7:0]                match_class;
  logic [35:0]               match_bytes;
  logic [11:0]               match_flits;

  int errors;
  int rotation;
  int assigned_total;
  int moved_total;
  int refused_total;
  int full_cycles;
  int priority_offers;
  int priority_behind;
  int hint_cuts;
  int waits_started;
  int held_cuts;
  int spare_matches;
  int waits_lapsed;

  // Credit counters as the stage sees them
  int credit [4][NUM_CLASSES];

  // Model state: refusals since the last match, credit waits, and the
  // registered match
  int         refusals    [4];
  logic       waiting     [4];
  int         wait_class  [4];
  logic [3:0] wait_mask   [4];
  int         wait_idle   [4];
  int         wait_since  [4];
  int         model_cycle;
  int         holder      [4][NUM_CLASSES];
  logic [3:0] last_valid;
  int         last_class  [4];

  logic [3:0] expected_valid;
  int         expected_engine [4];

  always #1 clk = !clk;

  txs_sublink_match #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_dut (
    .clk          (clk),
    .reset        (reset),
    .offer_valid  (offer_valid),
    .offer_dest   (offer_dest),
    .offer_class  (offer_class),
    .offer_bytes  (offer_bytes),
    .offer_sublink(offer_sublink),
    .offer_mask   (offer_mask),
    .credit_ok    (credit_ok),
    .credit_plenty(credit_plenty),
    .match_valid  (match_valid),
    .match_engine (match_engine),
    .match_dest   (match_dest),
    .match_class  (match_class),
    .match_bytes  (match_bytes),
    .match_flits  (match_flits)
  );

  function automatic int flits_of(input logic [8:0] bytes);
    return (int'(bytes) + 63) / 64;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequential model
  // ---------------------------------------------------------------------------

  // Offers are taken one at a time: engines refused four times since their
  // last match first, then fewest usable sublinks, then the rotating order.
  // A class needs 4 flits on a sublink, or 8 while that sublink is granting
  // to it, because the grant may take up to 4. Where the sublink and class
  // are kept for another engine, which began waiting there first as of the
  // cycle before, an offer needs 8 flits and a sublink that is not granting
  // to that class.
  task automatic model(input int tie_start);
    logic [3:0] usable  [4];
    int         width   [4];
    int         order   [4];
    logic       starved [4];
    logic [3:0] free;
    logic [3:0] matched;
    logic       start   [4];
    for (int i = 0; i < 4; i++) begin
      width[i]   = 0;
      starved[i] = refusals[i] >= 4;
      for (int s = 0; s < 4; s++) begin
        int   c;
        int   needed;
        logic held;
        logic granting;
        c        = int'(offer_class[2*i+:2]);
        granting = last_valid[s] && last_class[s] == c;
        held     = holder[s][c] >= 0 && holder[s][c] != i;
        if (held) begin
          usable[i][s] = offer_valid[i] && offer_mask[4*i+s] && credit[s][c] >= 8 && !granting;
          if (offer_valid[i] && offer_mask[4*i+s] && credit[s][c] >= 4 && !usable[i][s]) begin
            held_cuts++;
          end
          if (usable[i][s]) begin
            spare_matches++;
          end
        end else begin
          needed = granting ? 8 : 4;
          usable[i][s] = offer_valid[i] && offer_mask[4*i+s] && credit[s][c] >= needed;
          if (offer_valid[i] && offer_mask[4*i+s] && credit[s][c] >= 4 && credit[s][c] < needed) begin
            hint_cuts++;
          end
        end
        width[i] += int'(usable[i][s]);
      end
      order[i] = (i - tie_start + 4) % 4;
      start[i] = offer_valid[i] && offer_mask[4*i+:4] != 4'd0 && width[i] == 0 && !waiting[i];
    end
    expected_valid = '0;
    matched        = '0;
    free           = 4'b1111;
    for (int position = 0; position < 4; position++) begin
      int chosen;
      chosen = -1;
      for (int i = 0; i < 4; i++) begin
        int ahead;
        ahead = 0;
        for (int j = 0; j < 4; j++) begin
          if (j != i && ((starved[j] && !starved[i])
                         || (starved[j] == starved[i]
                             && (width[j] < width[i] || (width[j] == width[i] && order[j] < order[i]))))) begin
            ahead++;
          end
        end
        if (ahead == position) begin
          chosen = i;
        end
      end
      if (starved[chosen] && usable[chosen] != 4'd0) begin
        priority_offers++;
        if (position > 0) begin
          priority_behind++;
        end
      end
      for (int d = 0; d < 4; d++) begin
        int s;
        s = (int'(offer_sublink[2*chosen+:2]) + d) % 4;
        if (usable[chosen][s] && free[s]) begin
          free[s]            = 1'b0;
          expected_valid[s]  = 1'b1;
          expected_engine[s] = chosen;
          matched[chosen]    = 1'b1;
          assigned_total++;
          if (d != 0) begin
            moved_total++;
          end
          break;
        end
      end
    end

    // Next state. The holders come from the waits before this cycle's
    // changes. A wait lapses after 31 cycles with credit ready on one of its
    // sublinks and no offer of its class to them.
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        holder[s][c] = -1;
        for (int e = 3; e >= 0; e--) begin
          if (waiting[e] && wait_mask[e][s] && wait_class[e] == c
              && (holder[s][c] < 0 || wait_since[e] <= wait_since[holder[s][c]])) begin
            holder[s][c] = e;
          end
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic present;
      logic idle_credit;
      logic lapse;
      present     = offer_valid[i] && int'(offer_class[2*i+:2]) == wait_class[i]
                 && (offer_mask[4*i+:4] & wait_mask[i]) != 4'd0;
      idle_credit = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (wait_mask[i][s] && credit[s][wait_class[i]] >= 4) begin
          idle_credit = 1'b1;
        end
      end
      if (width[i] > 0 && !matched[i]) begin
        refused_total++;
      end
      if (matched[i]) begin
        refusals[i] = 0;
      end else if (offer_valid[i] && refusals[i] < 4) begin
        refusals[i]++;
      end
      lapse = waiting[i] && wait_idle[i] == 31;
      if (lapse && !matched[i]) begin
        waits_lapsed++;
      end
      if (!waiting[i] || present) begin
        wait_idle[i] = 0;
      end else if (idle_credit) begin
        wait_idle[i] = (wait_idle[i] + 1) % 32;
      end
      if (start[i]) begin
        waiting[i]    = 1'b1;
        wait_class[i] = int'(offer_class[2*i+:2]);
        wait_mask[i]  = offer_mask[4*i+:4];
        wait_since[i] = model_cycle;
        waits_started++;
      end else if (matched[i] || lapse) begin
        waiting[i] = 1'b0;
      end
    end
    model_cycle++;
    for (int s = 0; s < 4; s++) begin
      if (expected_valid[s]) begin
        last_class[s] = int'(offer_class[2*expected_engine[s]+:2]);
      end
    end
    last_valid = expected_valid;
    if (expected_valid == 4'b1111) begin
      full_cycles++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // One cycle: drive, model, compare
  // ---------------------------------------------------------------------------

  task automatic drive_credit();
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit_ok[s*NUM_CLASSES+c]     = credit[s][c] >= 4;
        credit_plenty[s*NUM_CLASSES+c] = credit[s][c] >= 8;
      end
    end
  endtask

  task automatic step(input int cycle);
    logic [3:0] saved_valid;
    int         saved_engine [4];
    logic [9:0] saved_dest   [4];
    logic [1:0] saved_class  [4];
    logic [8:0] saved_bytes  [4];
    drive_credit();
    model(rotation);
    for (int s = 0; s < 4; s++) begin
      saved_engine[s] = expected_engine[s];
      saved_dest[s]   = offer_dest[10*expected_engine[s]+:10];
      saved_class[s]  = offer_class[2*expected_engine[s]+:2];
      saved_bytes[s]  = offer_bytes[9*expected_engine[s]+:9];
    end
    saved_valid = expected_valid;
    @(negedge clk);
    rotation = (rotation + 1) % 4;
    for (int s = 0; s < 4; s++) begin
      if (match_valid[s] != saved_valid[s]) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL cycle %0d sublink %0d: valid %0b, model %0b", cycle, s, match_valid[s], saved_valid[s]);
        end
      end else if (saved_valid[s]) begin
        if (int'(match_engine[2*s+:2]) != saved_engine[s] || match_dest[10*s+:10] != saved_dest[s]
            || match_class[2*s+:2] != saved_class[s] || match_bytes[9*s+:9] != saved_bytes[s]
            || int'(match_flits[3*s+:3]) != flits_of(saved_bytes[s])) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL cycle %0d sublink %0d: engine %0d, model %0d", cycle, s,
                     match_engine[2*s+:2], saved_engine[s]);
          end
        end
      end
    end
  endtask

  task automatic restart();
    reset       = 1'b1;
    offer_valid = '0;
    @(negedge clk);
    @(negedge clk);
    reset       = 1'b0;
    rotation    = 0;
    last_valid  = '0;
    model_cycle = 0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        holder[s][c] = -1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      refusals[i]   = 0;
      waiting[i]    = 1'b0;
      wait_class[i] = 0;
      wait_mask[i]  = '0;
      wait_idle[i]  = 0;
      wait_since[i] = 0;
    end
  endtask

  task automatic set_offer(input int engine, input logic [3:0] mask, input int named, input int class_index,
                           input int bytes);
    offer_valid[engine]            = 1'b1;
    offer_dest[10*engine+:10]      = 10'(engine * 100 + class_index);
    offer_class[2*engine+:2]       = 2'(class_index);
    offer_bytes[9*engine+:9]       = 9'(bytes);
    offer_sublink[2*engine+:2]     = 2'(named);
    offer_mask[4*engine+:4]        = mask;
  endtask

  function automatic int sublink_of(input int engine);
    for (int s = 0; s < 4; s++) begin
      if (match_valid[s] && int'(match_engine[2*s+:2]) == engine) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lone queue beside a busy engine
  // ---------------------------------------------------------------------------

  // Sublink 0, class 0, with 8 flits of link buffer. Granted flits leave the
  // buffer 4 cycles after their grant and come back one a cycle. The test
  // plays the arbiter: a registered match takes its flits in the next cycle.
  // The engines see the credit flag 2 cycles late and their offers reach the
  // stage 2 cycles later. Engine 0 has a queue ready whenever it
  // sees credit. The lone queue of engine 1 comes to the front of its engine
  // every 13 cycles, or 25 after a visit with a grant, offers in every cycle
  // while it sees credit, and otherwise goes round again.
  task automatic lone_queue_case(output int longest, output int lone_grants, output int busy_grants);
    int   count;
    int   due   [$];
    int   free;
    logic seen  [$];
    int   next_check;
    logic visiting;
    logic visit_granted;
    int   last_grant;
    restart();
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit[s][c] = 0;
      end
    end
    count         = 8;
    free          = 0;
    next_check    = 7;
    visiting      = 1'b0;
    visit_granted = 1'b0;
    last_grant    = 0;
    longest       = 0;
    lone_grants   = 0;
    busy_grants   = 0;
    for (int k = 0; k < 4; k++) begin
      seen.push_back(1'b0);
    end

    for (int cycle = 0; cycle < LONE_CYCLES; cycle++) begin
      int   taken;
      logic view;

      // Arbiter and link
      taken = 0;
      if (match_valid[0]) begin
        check(count >= 4, $sformatf("lone queue case: match with %0d flits at cycle %0d", count, cycle));
        taken = int'(match_flits[2:0]);
        for (int k = 0; k < taken; k++) begin
          due.push_back(cycle + 4);
        end
        if (match_engine[1:0] == 2'd1) begin
          lone_grants++;
          visit_granted = 1'b1;
          longest       = (cycle - last_grant > longest) ? cycle - last_grant : longest;
          last_grant    = cycle;
        end else begin
          busy_grants++;
        end
      end
      while (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        free++;
      end

      // Offers
      seen.push_back(count >= 4);
      view        = seen.pop_front();
      offer_valid = '0;
      if (view) begin
        set_offer(0, 4'b0001, 0, 0, 256);
      end
      if (visiting && !view) begin
        visiting   = 1'b0;
        next_check = cycle + (visit_granted ? 25 : 13);
      end else if (!visiting && cycle == next_check) begin
        visiting      = view;
        visit_granted = 1'b0;
        next_check    = cycle + 13;
      end
      if (visiting) begin
        set_offer(1, 4'b0001, 0, 0, 256);
      end

      credit[0][0] = count;
      step(CYCLES + 300 + cycle);
      count = count - taken + int'(free > 0);
      free  = (free > 0) ? free - 1 : 0;
    end
    longest = (LONE_CYCLES - last_grant > longest) ? LONE_CYCLES - last_grant : longest;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors          = 0;
    assigned_total  = 0;
    moved_total     = 0;
    refused_total   = 0;
    full_cycles     = 0;
    priority_offers = 0;
    priority_behind = 0;
    hint_cuts       = 0;
    waits_started   = 0;
    waits_lapsed    = 0;
    held_cuts       = 0;
    spare_matches   = 0;
    offer_valid     = '0;
    offer_dest      = '0;
    offer_class     = '0;
    offer_bytes     = '0;
    offer_sublink   = '0;
    offer_mask      = '0;
    credit_ok       = '0;
    credit_plenty   = '0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit[s][c] = 0;
      end
    end
    restart();

    // Random offers and credit. Every other block of 1000 cycles has narrow
    // masks on few sublinks, so that refusals run long.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic crowded;
      crowded = (cycle / 1000) % 2 == 1;
      for (int i = 0; i < 4; i++) begin
        offer_valid[i]         = crowded ? (($urandom % 16) != 0) : (($urandom % 8) != 0);
        offer_dest[10*i+:10]   = 10'($urandom);
        offer_class[2*i+:2]    = 2'($urandom);
        offer_bytes[9*i+:9]    = 9'(($urandom % 256) + 1);
        offer_sublink[2*i+:2]  = crowded ? 2'($urandom % 2) : 2'($urandom);
        if (crowded) begin
          offer_mask[4*i+:4] = 4'($urandom % 4);
        end else begin
          offer_mask[4*i+:4] = ($urandom % 4 == 0) ? 4'b1111 : 4'($urandom);
        end
        offer_mask[4*i+int'(offer_sublink[2*i+:2])] = 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          case ($urandom % 4)
            0:       credit[s][c] = int'($urandom % 10);
            1:       credit[s][c] = 4 + int'($urandom % 5);
            default: credit[s][c] = 8 + int'($urandom % 4088);
          endcase
        end
      end
      step(cycle);
    end

    // Two narrow masks against a wide one, for each named sublink of the wide
    // offer: the wide offer must be matched at least once in every
    // WIDE_BOUND cycles.
    for (int named = 0; named < 2; named++) begin
      int gap;
      int longest;
      int wide_matches;
      int narrow_matches;
      restart();
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          credit[s][c] = 4000;
        end
      end
      offer_valid    = '0;
      gap            = 0;
      longest        = 0;
      wide_matches   = 0;
      narrow_matches = 0;
      set_offer(0, 4'b0001, 0, 0, 64);
      set_offer(1, 4'b0010, 1, 0, 64);
      set_offer(2, 4'b0011, named, 0, 64);
      for (int cycle = 0; cycle < 100; cycle++) begin
        step(CYCLES + cycle);
        if (sublink_of(2) >= 0) begin
          wide_matches++;
          gap = 0;
        end else begin
          gap++;
          longest = (gap > longest) ? gap : longest;
        end
        narrow_matches += int'(sublink_of(0) >= 0) + int'(sublink_of(1) >= 0);
      end
      $display("wide offer named %0d: matched %0d of 100 cycles, longest run unmatched %0d, narrow matches %0d",
               named, wide_matches, longest, narrow_matches);
      check(longest < WIDE_BOUND, $sformatf("wide offer unmatched for %0d cycles in a row", longest));
      check(narrow_matches >= 150, $sformatf("narrow offers matched only %0d times", narrow_matches));
    end

    // Credit taken by a grant in the same cycle: sublink 0 holds 4 to 7
    // flits of class 0 while a 1-flit match to it is granted, so the next
    // offer goes to sublink 1. With 8 flits it stays on sublink 0.
    for (int held = 4; held <= 8; held++) begin
      int expected;
      restart();
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          credit[s][c] = 0;
        end
      end
      credit[0][0] = held;
      credit[1][0] = 8;
      offer_valid  = '0;
      set_offer(0, 4'b0001, 0, 0, 64);
      step(CYCLES + 200);
      check(sublink_of(0) == 0, "first offer not matched to sublink 0");
      offer_valid = '0;
      set_offer(1, 4'b0011, 0, 0, 200);
      step(CYCLES + 201);
      expected = (held < 8) ? 1 : 0;
      check(sublink_of(1) == expected, $sformatf("with %0d flits held, second offer on sublink %0d, expected %0d",
                                                 held, sublink_of(1), expected));
    end

    // A wait whose engine goes away lapses after 31 cycles with credit ready.
    // Engine 1 is refused without credit in two cycles and leaves. Sublink 0 then
    // holds 5 flits, which engine 0, offering from the cycle after, may not
    // take until the wait lapses and its holder clears.
    begin
      int held_for;
      restart();
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          credit[s][c] = 0;
        end
      end
      offer_valid = '0;
      set_offer(1, 4'b0001, 0, 0, 64);
      step(CYCLES + 250);
      step(CYCLES + 251);
      offer_valid  = '0;
      credit[0][0] = 5;
      step(CYCLES + 252);
      set_offer(0, 4'b0001, 0, 0, 64);
      held_for = 0;
      while (sublink_of(0) < 0 && held_for < 100) begin
        step(CYCLES + 253 + held_for);
        held_for++;
      end
      $display("credit kept for an engine that went away: %0d cycles", held_for);
      check(held_for == 33, $sformatf("wait of an absent engine held credit %0d cycles, expected 33", held_for));
    end

    // The lone queue must not starve: it waits for credit and gets it back
    begin
      int longest;
      int lone_grants;
      int busy_grants;
      lone_queue_case(longest, lone_grants, busy_grants);
      $display("lone queue beside a busy engine: %0d grants against %0d in %0d cycles, longest wait %0d cycles",
               lone_grants, busy_grants, LONE_CYCLES, longest);
      check(longest <= LONE_BOUND, $sformatf("lone queue waited %0d cycles for a grant, bound %0d", longest,
                                             LONE_BOUND));
    end

    $display("assigned %0d, moved off the named sublink %0d, refused %0d, cycles with four grants %0d",
             assigned_total, moved_total, refused_total, full_cycles);
    $display("offers placed first after four refusals %0d (behind another such offer %0d)",
             priority_offers, priority_behind);
    $display("sublinks cut from a mask by a grant in progress %0d", hint_cuts);
    $display("credit waits %0d, lapsed %0d, offers cut by a wait %0d, matched above a wait %0d",
             waits_started, waits_lapsed, held_cuts, spare_matches);
    if (errors == 0 && moved_total > 0 && refused_total > 0 && full_cycles > 0 && priority_behind > 0
        && hint_cuts > 0 && waits_started > 0 && waits_lapsed > 0 && held_cuts > 0 && spare_matches > 0) begin
      $display("PASS txs_sublink_match_tb");
    end else begin
      $fatal(1, "FAIL txs_sublink_match_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
