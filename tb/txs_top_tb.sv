// ---------------------------------------------------------------------------
// txs_top_tb.sv - self-checking testbench of the scheduler top level
// ---------------------------------------------------------------------------
module txs_top_tb;
  import txs_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------
  // A reset sampled low at edge t is asserted at its synchronizer's output
  // from edge t+1 (SYNC_REACH) and shows at the outputs registered at edge
  // t+2 (RESET_REACH). Its release takes SYNC_REACH edges too.
  localparam int  SYNC_REACH         = 1;
  localparam int  RESET_REACH        = 2;
  localparam int  CLEAR_BOUND        = 400;
  localparam int  APB_TIMEOUT        = 400;
  localparam int  ERROR_LIMIT        = 1;
  localparam real RESET_MIN_NS       = 40.0;
  localparam int  FULL_RATE_PERMILLE = 950;
  localparam int  PROGRESS_LIMIT     = 6000;
  localparam int  LINK_BUFFER        = 64;
  localparam int  MASK_SETTLE_CYCLES = 16;
  localparam int  AMPLE_BUFFER       = 256;
  localparam int  NO_IDLE_PERMILLE   = 990;
  localparam int  NO_IDLE_GAP        = 1;
  localparam int  DEEP_BEHIND_GAP    = 2;
  localparam int  OUTAGE_GAP         = 7;
  localparam int  RETURN_TO_GRANT    = 7;
  localparam int  SHARE_WINDOW       = 2000;
  localparam int  NEXT_QUEUE_WAIT    = 100;
  localparam int  CLASS_CONTEXTS     = 7;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  real  core_period_ns;
  real  core_high_ns;
  real  core_low_ns;
  real  apb_period_ns;
  real  apb_half_ns;
  real  apb_load_period_ns;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;

  logic        enq_valid;
  wire         enq_ready;
  logic [31:0] enq_data;
  logic        mark_valid;
  wire         mark_ready;
  logic [9:0]  mark_dest;
  logic [2:0]  mark_class;
  wire  [3:0]  grant_valid;
  wire  [39:0] grant_dest;
  wire  [11:0] grant_class;
  wire  [35:0] grant_bytes;
  logic [3:0]  credit_valid;
  logic [11:0] credit_class;
  logic [11:0] credit_flits;
  wire         credit_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  txs_top dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_data     (enq_data),
    .mark_valid   (mark_valid),
    .mark_ready   (mark_ready),
    .mark_dest    (mark_dest),
    .mark_class   (mark_class),
    .grant_valid  (grant_valid),
    .grant_dest   (grant_dest),
    .grant_class  (grant_class),
    .grant_bytes  (grant_bytes),
    .credit_valid (credit_valid),
    .credit_class (credit_class),
    .credit_flits (credit_flits),
    .credit_ready (credit_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string           test_name;
  int              seed;
  longint unsigned random_state;
  int              error_count;
  string           first_error;
  longint          cycle;
  longint          cycle_limit;
  int              num_classes;
  int              trace_destination;
  bit              apb_idle_failed;
  int              apb_idle_breaks;

  txs_table_model  table_model;
  txs_queue_model  queues;
  txs_credit_model credit;
  rate_params_t    rate_params [ENGINES];
  table_entry_t    desired [DESTINATIONS];
  bit              table_stable;

  // ---------------------------------------------------------------------------
  // Random numbers, independent of the simulator's seed
  // ---------------------------------------------------------------------------
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void finish_run();
    figure("cycles", cycle);
    if (apb_idle_breaks > 0) figure("apb_resets_with_busy_outputs", apb_idle_breaks);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
      $error("test %s failed: %s", test_name, first_error);
    end
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  realtime core_rise;
  realtime apb_rise;

  task automatic run_core_clock();
    forever begin
      #(core_high_ns) core_clk = 1'b1;
      core_rise = $realtime;
      #(core_low_ns)  core_clk = 1'b0;
    end
  endtask

  task automatic run_apb_clock(real phase_ns);
    #(phase_ns);
    forever begin
      #(apb_half_ns) apb_clk = 1'b1;
      apb_rise = $realtime;
      #(apb_half_ns) apb_clk = 1'b0;
    end
  endtask

  // A reset edge that lands on a rising clock edge would race the
  // synchronizer, and the bench could not tell which edge took it.
  task automatic clear_of_clock_edges();
    realtime margin = 0.03;
    while ($realtime - core_rise < margin || core_rise + core_period_ns - $realtime < margin ||
           $realtime - apb_rise < margin || apb_rise + 2.0 * apb_half_ns - $realtime < margin)
      #(margin);
  endtask

  // Handshake time of the rising edge that follows a falling edge
  function automatic realtime next_core_edge();
    return $realtime + core_high_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset tracking
  // ---------------------------------------------------------------------------
  typedef enum int {CORE_UP, CORE_RESET, CORE_CLEARING} core_phase_t;

  core_phase_t core_phase;
  bit          core_reset_sampled;
  longint      reset_edge;
  longint      release_edge;
  bit          reset_applied;
  bit          outputs_judged;
  int          clear_cycles;
  realtime     core_assert_times [$];
  realtime     core_sync_times [$];
  realtime     core_up_times [$];

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_reset_sampled = !core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Descriptor source (west)
  // ---------------------------------------------------------------------------
  descriptor_t enq_fifo [$];
  bit          enq_generate;
  int          enq_permille;
  int          enq_interval;
  int          enq_destinations [$];
  int          enq_classes [$];
  int          enq_bytes_low;
  int          enq_bytes_high;
  longint      enq_last_generated;
  bit          enq_presenting;
  descriptor_t enq_presented;

  // ---------------------------------------------------------------------------
  // Mark source (south)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    bit [9:0] destination;
    bit [2:0] traffic_class;
  } mark_t;

  mark_t       mark_fifo [$];
  bit          mark_generate;
  int          mark_permille;
  int          mark_interval;
  bit          mark_sequential;
  int          mark_next_index;
  int          mark_remaining;
  int          mark_destinations [$];
  int          mark_classes [$];
  longint      mark_last_generated;
  bit          mark_presenting;
  mark_t       mark_presented;
  longint      mark_accept_cycles [$];

  bit [7:0]    mask_current;
  bit [7:0]    mask_previous;
  realtime     mask_change_begin;
  realtime     mask_change_end;

  // ---------------------------------------------------------------------------
  // Link model (east)
  // ---------------------------------------------------------------------------
  typedef struct {
    int     traffic_class;
    int     flits;
    longint due;
    bit     ignore_ready;
  } credit_return_t;

  // Flits in the link's buffer drain at `due` and then wait in link_free
  // until a return carries them back, up to four a return.
  credit_return_t link_queue [SUBLINKS][$];
  credit_return_t raw_returns [SUBLINKS][$];
  longint      raw_return_edge [SUBLINKS];
  int          link_free [SUBLINKS][PORT_CLASSES];
  int          link_next_class [SUBLINKS];
  bit          link_withhold [SUBLINKS][PORT_CLASSES];
  int          link_buffer [SUBLINKS][PORT_CLASSES];
  bit          link_single_flit;
  int          link_delay_low;
  int          link_delay_high;
  bit          link_delay_own [SUBLINKS][PORT_CLASSES];
  int          link_own_delay_low [SUBLINKS][PORT_CLASSES];
  int          link_own_delay_high [SUBLINKS][PORT_CLASSES];
  int          link_init_delay;
  bit          link_init_hold;
  bit          link_init_pending;
  bit          link_need_init;
  bit          credit_ready_before;

  // ---------------------------------------------------------------------------
  // Counts since the last core reset
  // ---------------------------------------------------------------------------
  longint count_accepted;
  longint count_enq_sent_low;
  longint count_enq_sent_high;
  longint count_enq_drop_low;
  longint count_enq_drop_high;
  longint count_enq_engine [ENGINES];
  bit     enq_engine_exact;
  longint count_marks_accepted;
  longint count_mark_sent_low;
  longint count_mark_sent_high;
  longint count_mark_drop_low;
  longint count_mark_drop_high;
  longint count_mark_engine_low [ENGINES];
  longint count_mark_engine_high [ENGINES];
  bit     marks_unmerged;
  longint count_grants;
  longint count_grants_sublink [SUBLINKS];
  longint count_grants_engine [ENGINES];
  longint last_grant_cycle;
  bit     expected_retry_zero;

  // ---------------------------------------------------------------------------
  // Measurement window
  // ---------------------------------------------------------------------------
  longint window_start;
  longint window_grants;
  longint window_grants_engine [ENGINES];
  longint window_grants_class [PORT_CLASSES];
  longint window_enq;
  longint window_marks;
  longint window_bytes_destination [DESTINATIONS];
  longint window_bytes_engine_class [ENGINES][PORT_CLASSES];
  longint window_grants_destination [DESTINATIONS];
  longint first_grant_cycle [DESTINATIONS];
  longint grant_cycles_with_four;

  function automatic void window_begin();
    window_start  = cycle;
    window_grants = 0;
    window_enq    = 0;
    window_marks  = 0;
    grant_cycles_with_four = 0;
    for (int e = 0; e < ENGINES; e++) window_grants_engine[e] = 0;
    for (int c = 0; c < PORT_CLASSES; c++) window_grants_class[c] = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int c = 0; c < PORT_CLASSES; c++) window_bytes_engine_class[e][c] = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      window_bytes_destination[d]  = 0;
      window_grants_destination[d] = 0;
      first_grant_cycle[d]         = -1;
    end
  endfunction

  function automatic longint window_cycles();
    return cycle - window_start;
  endfunction

  function automatic longint per_kcycle(longint count);
    longint cycles = window_cycles();
    return cycles > 0 ? (1000 * count) / cycles : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Model reset on a core reset
  // ---------------------------------------------------------------------------
  function automatic void reset_counts();
    count_accepted       = 0;
    count_enq_sent_low   = 0;
    count_enq_sent_high  = 0;
    count_enq_drop_low   = 0;
    count_enq_drop_high  = 0;
    count_marks_accepted = 0;
    count_mark_sent_low  = 0;
    count_mark_sent_high = 0;
    count_mark_drop_low  = 0;
    count_mark_drop_high = 0;
    count_grants         = 0;
    enq_engine_exact     = 1;
    marks_unmerged       = 0;
    expected_retry_zero  = 1;
    for (int e = 0; e < ENGINES; e++) begin
      count_enq_engine[e]       = 0;
      count_mark_engine_low[e]  = 0;
      count_mark_engine_high[e] = 0;
      count_grants_engine[e]    = 0;
    end
    for (int s = 0; s < SUBLINKS; s++) count_grants_sublink[s] = 0;
  endfunction

  function automatic void apply_core_reset();
    table_model.clear();
    queues.clear();
    credit.reset();
    for (int e = 0; e < ENGINES; e++) rate_params[e] = rate_params_reset();
    mask_current      = 8'hFF;
    mask_previous     = 8'hFF;
    mask_change_begin = -1.0;
    mask_change_end   = -1.0;
    table_stable      = 1;
    reset_counts();
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor and mark bookkeeping
  // ---------------------------------------------------------------------------
  function automatic bit descriptor_taken(table_entry_t entry, descriptor_t descriptor);
    return entry.valid && descriptor.traffic_class < num_classes && descriptor.bytes != 0;
  endfunction

  function automatic void record_enqueue(descriptor_t descriptor, realtime handshake);
    table_entry_t first;
    table_entry_t second;
    bit take_first;
    bit take_second;
    int destination = descriptor.destination;

    table_model.lookup(destination, handshake, first, second);
    take_first  = descriptor_taken(first, descriptor);
    take_second = descriptor_taken(second, descriptor);
    count_accepted++;
    window_enq++;
    if (destination == trace_destination)
      $display("TRACE %0d: descriptor class %0d bytes %0d taken %b/%b (entries %h %h)", cycle + 1,
               descriptor.traffic_class, descriptor.bytes, take_first, take_second, entry_bits(first), entry_bits(second));

    if (take_first || take_second) begin
      if (queues.destination_waiting(destination) == 0)
        table_model.relearn(destination, handshake);
      queues.enqueue(destination, descriptor.traffic_class, descriptor.bytes, take_first && take_second);
    end

    if (take_first && take_second) begin
      count_enq_sent_low++;
      count_enq_sent_high++;
      if (first.engine == second.engine) count_enq_engine[first.engine]++;
      else enq_engine_exact = 0;
    end
    else if (take_first || take_second) begin
      count_enq_sent_high++;
      count_enq_drop_high++;
      enq_engine_exact = 0;
    end
    else begin
      count_enq_drop_low++;
      count_enq_drop_high++;
    end
  endfunction

  function automatic bit mark_taken(table_entry_t entry, bit [7:0] mask, mark_t mark);
    return entry.valid && mark.traffic_class < num_classes && mask[mark.traffic_class];
  endfunction

  function automatic void record_mark(mark_t mark, realtime handshake);
    table_entry_t first;
    table_entry_t second;
    bit [7:0] mask_first = mask_current;
    bit [7:0] mask_second = mask_current;
    bit any;
    bit all;

    table_model.lookup(mark.destination, handshake, first, second);
    if (handshake < mask_change_begin) begin
      mask_first  = mask_previous;
      mask_second = mask_previous;
    end
    else if (handshake < mask_change_end)
      mask_first = mask_previous;
    count_marks_accepted++;
    window_marks++;
    mark_accept_cycles.push_back(cycle + 1);
    if (mark_accept_cycles.size() > 4096) void'(mark_accept_cycles.pop_front());

    // Every combination of the two table values and the two masks
    any = mark_taken(first, mask_first, mark) || mark_taken(first, mask_second, mark) ||
          mark_taken(second, mask_first, mark) || mark_taken(second, mask_second, mark);
    all = mark_taken(first, mask_first, mark) && mark_taken(first, mask_second, mark) &&
          mark_taken(second, mask_first, mark) && mark_taken(second, mask_second, mark);
    if (all) begin
      count_mark_sent_low++;
      count_mark_sent_high++;
    end
    else if (any) begin
      count_mark_sent_high++;
      count_mark_drop_high++;
    end
    else begin
      count_mark_drop_low++;
      count_mark_drop_high++;
    end
    if (any) begin
      count_mark_engine_high[first.engine]++;
      if (second.engine != first.engine) count_mark_engine_high[second.engine]++;
    end
    if (all && first.engine == second.engine) count_mark_engine_low[first.engine]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Generators
  // ---------------------------------------------------------------------------
  function automatic descriptor_t generate_descriptor();
    descriptor_t descriptor;
    descriptor.destination   = 10'(enq_destinations[random_range(0, enq_destinations.size() - 1)]);
    descriptor.traffic_class = 3'(enq_classes[random_range(0, enq_classes.size() - 1)]);
    descriptor.bytes         = 16'(random_range(enq_bytes_low, enq_bytes_high));
    descriptor.reserved      = 3'(random32());
    return descriptor;
  endfunction

  function automatic mark_t generate_mark();
    mark_t mark;
    if (mark_sequential) begin
      mark.destination = 10'(mark_destinations[mark_next_index]);
      mark_next_index  = (mark_next_index + 1) % mark_destinations.size();
    end
    else
      mark.destination = 10'(mark_destinations[random_range(0, mark_destinations.size() - 1)]);
    mark.traffic_class = 3'(mark_classes[random_range(0, mark_classes.size() - 1)]);
    return mark;
  endfunction

  function automatic bit time_to_generate(int interval, int permille, longint last);
    if (interval > 0) return cycle - last >= interval;
    return random_range(0, 999) < permille;
  endfunction

  // ---------------------------------------------------------------------------
  // West and south drivers
  // ---------------------------------------------------------------------------
  // Drive at the falling edge for the next rising edge. Ready is a register
  // output, so the value seen now is the one that edge samples.
  function automatic void drive_enqueue();
    if (!enq_presenting) begin
      if (enq_fifo.size() > 0) begin
        enq_presented  = enq_fifo.pop_front();
        enq_presenting = 1;
      end
      else if (enq_generate && enq_destinations.size() > 0 &&
               time_to_generate(enq_interval, enq_permille, enq_last_generated)) begin
        enq_presented      = generate_descriptor();
        enq_presenting     = 1;
        enq_last_generated = cycle;
      end
    end

    enq_valid = enq_presenting;
    enq_data  = enq_presenting ? 32'(enq_presented) : random32();
    if (enq_presenting && enq_ready) begin
      record_enqueue(enq_presented, next_core_edge());
      enq_presenting = 0;
    end
  endfunction

  function automatic void drive_mark();
    if (!mark_presenting) begin
      if (mark_fifo.size() > 0) begin
        mark_presented  = mark_fifo.pop_front();
        mark_presenting = 1;
      end
      else if (mark_generate && mark_remaining != 0 && mark_destinations.size() > 0 &&
               time_to_generate(mark_interval, mark_permille, mark_last_generated)) begin
        mark_presented      = generate_mark();
        mark_presenting     = 1;
        mark_last_generated = cycle;
        if (mark_remaining > 0) mark_remaining--;
      end
    end

    mark_valid = mark_presenting;
    mark_dest  = mark_presenting ? mark_presented.destination : 10'(random32());
    mark_class = mark_presenting ? mark_presented.traffic_class : 3'(random32());
    if (mark_presenting && mark_ready) begin
      record_mark(mark_presented, next_core_edge());
      mark_presenting = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Link model
  // ---------------------------------------------------------------------------
  function automatic void link_schedule_initial(longint due);
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < num_classes; c++)
        if (link_buffer[s][c] > 0) link_queue[s].push_back('{c, link_buffer[s][c], due, 1'b0});
  endfunction

  // Cycle at which a granted flit leaves the link's buffer
  function automatic longint link_due(int sublink, int traffic_class);
    if (link_delay_own[sublink][traffic_class])
      return cycle + random_range(link_own_delay_low[sublink][traffic_class], link_own_delay_high[sublink][traffic_class]);
    return cycle + random_range(link_delay_low, link_delay_high);
  endfunction

  function automatic void link_flush();
    for (int s = 0; s < SUBLINKS; s++) begin
      link_queue[s].delete();
      raw_returns[s].delete();
      for (int c = 0; c < PORT_CLASSES; c++) link_free[s][c] = 0;
    end
  endfunction

  function automatic bit link_idle();
    for (int s = 0; s < SUBLINKS; s++) begin
      if (raw_returns[s].size() > 0) return 0;
      foreach (link_queue[s][i])
        if (!link_withhold[s][link_queue[s][i].traffic_class]) return 0;
      for (int c = 0; c < PORT_CLASSES; c++)
        if (link_free[s][c] > 0 && !link_withhold[s][c]) return 0;
    end
    return 1;
  endfunction

  function automatic void drive_credit();
    credit_valid = '0;
    credit_class = 12'(random32());
    credit_flits = 12'(random32());

    if (credit_ready_before && !credit_ready) begin
      link_flush();
      link_need_init = 1;
    end
    if (!credit_ready_before && credit_ready && link_need_init) begin
      link_need_init = 0;
      if (link_init_hold) link_init_pending = 1;
      else link_schedule_initial(cycle + link_init_delay);
    end
    credit_ready_before = credit_ready;

    for (int s = 0; s < SUBLINKS; s++) begin
      credit_return_t chosen;
      bit found = 0;

      // Buffer space drained this cycle
      for (int i = link_queue[s].size() - 1; i >= 0; i--)
        if (link_queue[s][i].due <= cycle) begin
          link_free[s][link_queue[s][i].traffic_class] += link_queue[s][i].flits;
          link_queue[s].delete(i);
        end

      // One return a cycle: a raw one first, else the next class in turn
      if (raw_returns[s].size() > 0 && (credit_ready || raw_returns[s][0].ignore_ready)) begin
        chosen = raw_returns[s].pop_front();
        found  = 1;
        if (credit_ready) raw_return_edge[s] = cycle + 1;
      end
      else if (credit_ready) begin
        for (int k = 0; k < num_classes && !found; k++) begin
          int c = (link_next_class[s] + k) % num_classes;
          if (link_free[s][c] > 0 && !link_withhold[s][c]) begin
            chosen.traffic_class = c;
            chosen.flits = link_single_flit ? 1 : (link_free[s][c] > 4 ? 4 : link_free[s][c]);
            link_free[s][c] -= chosen.flits;
            link_next_class[s] = (c + 1) % num_classes;
            found = 1;
          end
        end
      end
      if (found) begin
        credit_valid[s]         = 1'b1;
        credit_class[3*s +: 3]  = 3'(chosen.traffic_class);
        credit_flits[3*s +: 3]  = 3'(chosen.flits);
        if (credit_ready) credit.drive(s, chosen.traffic_class, chosen.flits);
      end
    end
  endfunction

  function automatic void link_release_initial();
    link_init_hold = 0;
    if (link_init_pending) begin
      link_init_pending = 0;
      link_schedule_initial(cycle + link_init_delay);
    end
  endfunction

  function automatic void link_set_withhold(int traffic_class, bit value);
    for (int s = 0; s < SUBLINKS; s++) link_withhold[s][traffic_class] = value;
  endfunction

  function automatic void link_set_delay(int sublink, int traffic_class, int low, int high);
    link_delay_own[sublink][traffic_class]      = 1;
    link_own_delay_low[sublink][traffic_class]  = low;
    link_own_delay_high[sublink][traffic_class] = high;
  endfunction

  // ---------------------------------------------------------------------------
  // Grant monitor
  // ---------------------------------------------------------------------------
  function automatic string grant_text(int sublink, int destination, int traffic_class, int bytes);
    return $sformatf("grant on sublink %0d: destination %0d class %0d bytes %0d", sublink, destination, traffic_class, bytes);
  endfunction

  function automatic void monitor_grants();
    int engine_count [ENGINES];
    int granted_now = 0;
    for (int e = 0; e < ENGINES; e++) engine_count[e] = 0;

    for (int s = 0; s < SUBLINKS; s++) begin
      if (outputs_judged && grant_valid[s] === 1'b1) begin
        int destination   = grant_dest[10*s +: 10];
        int traffic_class = grant_class[3*s +: 3];
        int bytes         = grant_bytes[9*s +: 9];
        int flits         = flits_of(bytes);
        int engine        = table_model.current[destination].engine;
        int seen;
        granted_now++;
        if (destination == trace_destination)
          $display("TRACE %0d: grant sublink %0d class %0d bytes %0d credit %0d", cycle, s, traffic_class, bytes,
                   credit.count[s][traffic_class]);

        if (core_phase != CORE_UP && !(core_phase == CORE_RESET && cycle < reset_edge + RESET_REACH)) begin
          fail({grant_text(s, destination, traffic_class, bytes), " while the core is in reset or clearing"});
          continue;
        end
        if (traffic_class >= num_classes) begin
          fail({grant_text(s, destination, traffic_class, bytes), ": class not below NUM_CLASSES"});
          continue;
        end
        if (bytes < 1 || bytes > GRANT_BYTES_MAX)
          fail({grant_text(s, destination, traffic_class, bytes), ": bytes outside 1..256"});
        if (!table_model.ever_valid[destination])
          fail({grant_text(s, destination, traffic_class, bytes), ": destination never valid in the table"});
        else if (!table_model.legal_sublinks[destination][s])
          fail($sformatf("%s: sublink not among the allowed sublinks %b", grant_text(s, destination, traffic_class, bytes),
                         table_model.legal_sublinks[destination]));

        seen = credit.grant(s, traffic_class, flits);
        if (seen < GRANT_CREDIT_MIN)
          fail($sformatf("%s: credit was %0d flits, below 4", grant_text(s, destination, traffic_class, bytes), seen));
        if (!queues.grant(destination, traffic_class, bytes))
          fail($sformatf("%s: %0d bytes granted, only %0d enqueued", grant_text(s, destination, traffic_class, bytes),
                         queues.granted[destination][traffic_class], queues.possible[destination][traffic_class]));

        if (table_stable) begin
          engine_count[engine]++;
          if (engine_count[engine] > 1)
            fail($sformatf("%s: second grant of engine %0d in one cycle", grant_text(s, destination, traffic_class, bytes), engine));
        end

        link_queue[s].push_back('{traffic_class, flits, link_due(s, traffic_class), 1'b0});
        count_grants++;
        count_grants_sublink[s]++;
        count_grants_engine[engine]++;
        window_grants++;
        window_grants_engine[engine]++;
        window_grants_class[traffic_class]++;
        window_bytes_destination[destination] += bytes;
        window_bytes_engine_class[engine][traffic_class] += bytes;
        window_grants_destination[destination]++;
        if (first_grant_cycle[destination] < 0) first_grant_cycle[destination] = cycle;
        last_grant_cycle = cycle;
      end
    end
    if (granted_now == 4) grant_cycles_with_four++;
  endfunction

  // ---------------------------------------------------------------------------
  // Core phase and port rules
  // ---------------------------------------------------------------------------
  function automatic void follow_core_reset();
    if (core_reset_sampled && core_phase != CORE_RESET) begin
      core_phase    = CORE_RESET;
      reset_edge    = cycle;
      reset_applied = 0;
    end
    else if (!core_reset_sampled && core_phase == CORE_RESET) begin
      core_phase   = CORE_CLEARING;
      release_edge = cycle;
    end

    // Outputs mean nothing until the first reset has reached them
    if (core_phase == CORE_RESET && !reset_applied && cycle >= reset_edge + RESET_REACH) begin
      apply_core_reset();
      reset_applied  = 1;
      outputs_judged = 1;
    end

    // The clear ends at the edge at which credit_ready rises. enq_ready
    // and mark_ready may rise with it, never ahead of it.
    if (core_phase == CORE_CLEARING && credit_ready === 1'b1) begin
      core_phase   = CORE_UP;
      clear_cycles = int'(cycle - release_edge);
      core_up_times.push_back(core_rise);
      if (clear_cycles > CLEAR_BOUND)
        fail($sformatf("credit_ready rose %0d cycles after the reset ended, bound %0d", clear_cycles, CLEAR_BOUND));
    end
    else if (core_phase == CORE_CLEARING && cycle - release_edge > CLEAR_BOUND + 50) begin
      fail($sformatf("credit_ready still low %0d cycles after the reset ended", cycle - release_edge));
      release_edge = cycle;
    end
    else if (core_phase == CORE_UP && credit_ready !== 1'b1)
      fail("credit_ready fell without a core reset");

    // The ready outputs are low from the first cycle of the synchronized
    // reset, in which grant_valid may still be high
    if ((core_phase == CORE_RESET && cycle >= reset_edge + SYNC_REACH) || core_phase == CORE_CLEARING) begin
      if (enq_ready === 1'b1)  fail("enq_ready high while the core is in reset or before credit_ready rises");
      if (mark_ready === 1'b1) fail("mark_ready high while the core is in reset or before credit_ready rises");
    end
    if (core_phase == CORE_RESET && cycle >= reset_edge + SYNC_REACH && credit_ready === 1'b1)
      fail("credit_ready high while the core is in reset");
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdogs
  // ---------------------------------------------------------------------------
  bit     progress_watch;
  longint progress_since;

  function automatic bit credit_withheld();
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < num_classes; c++)
        if (link_withhold[s][c]) return 1;
    return link_init_hold;
  endfunction

  function automatic void watchdogs();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (core_phase != CORE_UP || credit_withheld() || queues.settled() || last_grant_cycle > progress_since)
      progress_since = cycle;
    if (progress_watch && cycle - progress_since > PROGRESS_LIMIT) begin
      fail($sformatf("deadlock watchdog: %0d bytes wait with credit and no grant for %0d cycles",
                     queues.total_certain - queues.total_granted, cycle - progress_since));
      progress_since = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core cycle
  // ---------------------------------------------------------------------------
  bit bench_running;

  always @(negedge core_clk) begin
    if (bench_running) begin
      follow_core_reset();
      monitor_grants();
      credit.step();
      drive_credit();
      drive_enqueue();
      drive_mark();
      watchdogs();
    end
  end

  // ---------------------------------------------------------------------------
  // APB reset tracking and slave rules
  // ---------------------------------------------------------------------------
  // Edges sampled low in the present or last APB reset, and edges since it rose
  int apb_reset_edges;
  int apb_reset_span;
  int apb_release_edges;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges   = apb_reset_edges + 1;
      apb_reset_span    = apb_reset_edges;
      apb_release_edges = 0;
    end
    else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000) apb_release_edges = apb_release_edges + 1;
    end
  end

  // Reset edges whose rules hold for the outputs seen now, 0 outside a reset.
  // The reset holds the slave up to the second edge after the rise.
  function automatic int apb_reset_edges_now();
    if (!apb_rst_n) return apb_reset_edges;
    if (apb_release_edges <= SYNC_REACH) return apb_reset_span;
    return 0;
  endfunction

  // A transfer may start at the next edge
  function automatic bit apb_slave_open();
    return apb_rst_n === 1'b1 && apb_release_edges > SYNC_REACH;
  endfunction

  // pready is low from the second edge of an APB reset, pslverr and prdata
  // are 0 from the third, and all stay so while the reset holds the slave.
  // The power-up reset counts from the first edge. The first reset that
  // breaks this is reported, and the others are counted, so that the run
  // goes on to its other checks.
  always @(negedge apb_clk) begin
    int edges;
    edges = apb_reset_edges_now();
    if (bench_running && edges > 0) begin
      if (!apb_idle_failed &&
          ((edges >= 1 + SYNC_REACH && apb_pready !== 1'b0) ||
           (edges >= 1 + RESET_REACH && (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)))) begin
        if (apb_idle_breaks == 0)
          fail($sformatf("APB outputs busy after edge %0d of an APB reset%s: pready %b pslverr %b prdata %h", edges,
                         apb_rst_n ? $sformatf(" and edge %0d after its rise", apb_release_edges) : "",
                         apb_pready, apb_pslverr, apb_prdata));
        apb_idle_failed = 1;
        apb_idle_breaks++;
      end
    end
    else
      apb_idle_failed = 0;
  end

  // ---------------------------------------------------------------------------
  // Bench state shared with the test steps
  // ---------------------------------------------------------------------------
  typedef enum int {APB_MUST_PASS, APB_MUST_FAIL, APB_EITHER} apb_expect_t;

  bit      apb_last_completed;
  bit      apb_last_error;
  bit [31:0] apb_last_data;
  realtime apb_last_begin;
  realtime apb_last_end;
  int      apb_abandoned;
  int      apb_must_fail_checked;

  int  reset_list [$];
  bit  apb_activity_stop;
  bit  apb_activity_running;

  longint enq_stall_cycles;
  longint mark_stall_cycles;

  always @(negedge core_clk) begin
    if (bench_running && core_phase == CORE_UP) begin
      if (enq_valid && !enq_ready) enq_stall_cycles = enq_stall_cycles + 1;
      if (mark_valid && !mark_ready) mark_stall_cycles = mark_stall_cycles + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------
  // Class methods are compiled one by one, where tasks of the module
  // would be copied into the calling process at every call.
  class txs_bench;

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // What a transfer from its setup edge to its pready edge may answer, given
  // the core resets. One that starts after the synchronized reset is
  // asserted and before the clear ends fails. One that overlaps the first
  // cycles of a reset fails or passes as its core-side handshake met the
  // reset, and the APB side learns of the end of the clear a few cycles late.
  function apb_expect_t apb_expectation(realtime begin_time, realtime end_time);
    realtime margin = 4.0 * apb_period_ns;
    foreach (core_assert_times[i]) begin
      realtime up = (i < core_up_times.size()) ? core_up_times[i] : 1.0e18;
      if (begin_time > core_sync_times[i] + 0.001 && begin_time < up) return APB_MUST_FAIL;
      if (end_time >= core_assert_times[i] && begin_time < up + margin) return APB_EITHER;
    end
    return APB_MUST_PASS;
  endfunction

  function string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data);
    int waits = 0;
    apb_last_completed = 0;
    apb_last_error     = 0;
    apb_last_data      = 0;
    @(negedge apb_clk);
    while (apb_rst_n === 1'b1 && !apb_slave_open()) @(negedge apb_clk);
    if (!apb_rst_n) begin
      apb_abandoned++;
      return;
    end
    apb_psel       = 1'b1;
    apb_penable    = 1'b0;
    apb_pwrite     = write;
    apb_paddr      = address;
    apb_pwdata     = write ? data : random32();
    apb_last_begin = $realtime + apb_half_ns;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      if (!apb_rst_n) begin
        apb_abandoned++;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_last_data      = apb_prdata;
        apb_last_error     = apb_pslverr;
        apb_last_end       = $realtime + apb_half_ns;
        apb_last_completed = 1;
        @(negedge apb_clk);
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h: no pready in %0d cycles", access_kind(write), address, APB_TIMEOUT));
        break;
      end
      @(negedge apb_clk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'(random32());
    apb_pwdata  = random32();
  endtask

  // A transfer on a mapped register whose answer the resets decide
  task apb_checked(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] result);
    apb_expect_t expected;
    apb_transfer(write, address, data);
    result = apb_last_data;
    if (!apb_last_completed) return;
    expected = apb_expectation(apb_last_begin, apb_last_end);
    if (expected == APB_MUST_PASS && apb_half_ns == 5.0 &&
        int'((apb_last_end - apb_last_begin) / apb_period_ns) > APB_CYCLES_MAX)
      fail($sformatf("APB %s of %h: %0.1f apb_clk cycles from the setup phase to pready, more than %0d",
                     access_kind(write), address, (apb_last_end - apb_last_begin) / apb_period_ns, APB_CYCLES_MAX));
    if (expected == APB_MUST_PASS && apb_last_error)
      fail($sformatf("APB %s of %h: pslverr with the core up", access_kind(write), address));
    if (expected == APB_MUST_FAIL) apb_must_fail_checked++;
    if (expected == APB_MUST_FAIL && !apb_last_error)
      fail($sformatf("APB %s of %h: no pslverr with the core in reset or clearing", access_kind(write), address));
    if (apb_last_error && !write && apb_last_data !== 32'h0)
      fail($sformatf("APB read of %h: pslverr with prdata %h, not 0", address, apb_last_data));
  endtask

  task apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    apb_checked(1'b1, address, data, ignored);
  endtask

  task apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_checked(1'b0, address, 32'h0, data);
  endtask

  task apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (apb_last_completed && !apb_last_error && ((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, address, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  task wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task wait_core_up();
    longint start = cycle;
    while (core_phase != CORE_UP || core_rst_n !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > 4 * CLEAR_BOUND + 1000) begin
        fail("core did not come up");
        return;
      end
    end
    // The APB side learns of the end of the clear through a synchronizer
    repeat (4) @(negedge apb_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task core_reset_pulse(real length_ns);
    clear_of_clock_edges();
    core_assert_times.push_back($realtime);
    core_sync_times.push_back(core_rise + 2.0 * core_period_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    clear_of_clock_edges();
    core_rst_n = 1'b1;
  endtask

  task apb_reset_pulse(real length_ns);
    clear_of_clock_edges();
    apb_rst_n = 1'b0;
    #(length_ns);
    clear_of_clock_edges();
    apb_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task set_engine_register(int engine, bit [7:0] offset, int value);
    apb_write(engine_register(engine, offset), 32'(value));
    case (offset)
      ENG_RATE_MAX:        rate_params[engine].rate_max        = value;
      ENG_RATE_MIN:        rate_params[engine].rate_min        = value;
      ENG_RATE_INCREASE:   rate_params[engine].rate_increase   = value;
      ENG_MARK_GAIN:       rate_params[engine].mark_gain       = value;
      ENG_RECOVERY_PERIOD: rate_params[engine].recovery_period = value;
      ENG_FAST_STAGES:     rate_params[engine].fast_stages     = value;
      ENG_BUCKET:          rate_params[engine].bucket          = value;
      default: ;
    endcase
  endtask

  task restore_engine_registers();
    register_t list [$];
    engine_registers(num_classes, list);
    for (int e = 0; e < ENGINES; e++) begin
      foreach (list[i]) apb_write(engine_register(e, 8'(list[i].address)), list[i].reset_value);
      rate_params[e] = rate_params_reset();
    end
  endtask

  task set_credit_limit(int limit);
    apb_write(REG_CREDIT_LIMIT, 32'(limit));
    credit.limit = limit;
  endtask

  task clear_status();
    apb_write(REG_STATUS, 32'h6);
    credit.overflow    = 0;
    credit.class_error = 0;
  endtask

  task set_mark_class_mask(bit [7:0] mask);
    mask_previous     = mask_current;
    mask_current      = mask;
    mask_change_begin = $realtime;
    mask_change_end   = 1.0e18;
    apb_write(REG_MARK_CLASS_MASK, 32'(mask));
    mask_change_end   = apb_last_end + MASK_SETTLE_CYCLES * core_period_ns;
  endtask

  // ---------------------------------------------------------------------------
  // Destination table
  // ---------------------------------------------------------------------------
  function int destination_of(int engine, int slot);
    return 4 * slot + engine;
  endfunction

  function void table_stage(int destination, bit valid, int engine, int slot, bit [3:0] sublinks);
    table_entry_t entry;
    entry.valid    = valid;
    entry.engine   = 2'(engine);
    entry.slot     = 8'(slot);
    entry.sublinks = sublinks;
    table_model.stage(destination, entry);
    desired[destination] = entry;
  endfunction

  // A load of many words may run the APB clock faster (+apb_load_period_ns)
  // to shorten the run; the bus is idle around it.
  task table_flush();
    int words = 0;
    for (int w = 0; w < SLOTS; w++) words += table_model.dirty_word[w];
    if (words > 16) apb_half_ns = apb_load_period_ns / 2.0;
    for (int w = 0; w < SLOTS; w++) begin
      if (table_model.dirty_word[w]) begin
        bit [63:0] word = table_model.staged_word(w);
        apb_write(REG_TABLE_ADDR, 32'(w));
        apb_write(REG_TABLE_WDATA_LO, word[31:0]);
        apb_write(REG_TABLE_WDATA_HI, word[63:32]);
        table_model.begin_change(w, $realtime);
        apb_write(REG_TABLE_CMD, TABLE_CMD_WRITE);
        if (apb_last_completed && !apb_last_error)
          table_model.end_change(w, apb_last_end);
        if (trace_destination >= 0 && trace_destination >> 2 == w)
          $display("TRACE %0d: table entry %h written over %0.3f..%0.3f ns", cycle,
                   entry_bits(table_model.current[trace_destination]), apb_last_begin, apb_last_end);
      end
    end
    apb_half_ns = apb_period_ns / 2.0;
  endtask

  // After a core reset the table is clear: write back what the test wants
  task table_restore();
    for (int d = 0; d < DESTINATIONS; d++)
      if (desired[d].valid) table_model.stage(d, desired[d]);
    table_flush();
  endtask

  function void table_forget();
    for (int d = 0; d < DESTINATIONS; d++) desired[d] = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic control
  // ---------------------------------------------------------------------------
  function void traffic_stop();
    enq_generate  = 0;
    mark_generate = 0;
  endfunction

  function void link_defaults();
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < PORT_CLASSES; c++) begin
        link_buffer[s][c]    = LINK_BUFFER;
        link_withhold[s][c]  = 0;
        link_delay_own[s][c] = 0;
      end
    link_single_flit = 0;
    link_delay_low   = 3;
    link_delay_high  = 6;
    link_init_delay  = 0;
  endfunction

  task wait_sources_empty();
    longint start = cycle;
    while (enq_fifo.size() > 0 || enq_presenting || mark_fifo.size() > 0 || mark_presenting) begin
      @(negedge core_clk);
      if (cycle - start > 200000) begin
        fail("descriptors or marks not accepted");
        return;
      end
    end
  endtask

  // Until every certain byte has been granted and the link is idle
  task drain(longint limit);
    longint start;
    int traffic_class;
    int short;
    traffic_stop();
    wait_sources_empty();
    start = cycle;
    forever begin
      short = queues.first_short(traffic_class);
      if (short < 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("drain: destination %0d class %0d still holds %0d bytes after %0d cycles",
                       short, traffic_class, queues.waiting(short, traffic_class), limit));
        return;
      end
      wait_cycles(32);
    end
    start = cycle;
    while (!link_idle() && cycle - start < 2000) wait_cycles(8);
    wait_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // Register checks at a quiet point
  // ---------------------------------------------------------------------------
  function bit in_range(longint value, longint low, longint high);
    return value >= low && value <= high;
  endfunction

  task check_credit_registers();
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < num_classes; c++)
        apb_expect(credit_register(s, c), 32'(credit.count[s][c]), 32'hFFF,
                   $sformatf("CREDIT[%0d][%0d]", s, c));
  endtask

  task check_registers();
    bit [31:0] data;
    bit [31:0] enq_count;
    bit [31:0] mark_count;
    bit [31:0] mark_drop;
    longint    sum;
    longint    granted_sum;

    apb_read(REG_ENQ_COUNT, enq_count);
    if (!in_range(enq_count, count_enq_sent_low, count_enq_sent_high))
      fail($sformatf("ENQ_COUNT %0d, expected %0d..%0d", enq_count, count_enq_sent_low, count_enq_sent_high));
    apb_read(REG_ENQ_DROP, data);
    if (!in_range(data, count_enq_drop_low, count_enq_drop_high))
      fail($sformatf("ENQ_DROP %0d, expected %0d..%0d", data, count_enq_drop_low, count_enq_drop_high));
    if (longint'(data) + longint'(enq_count) != count_accepted)
      fail($sformatf("ENQ_COUNT + ENQ_DROP = %0d, %0d descriptors accepted", longint'(data) + longint'(enq_count), count_accepted));
    apb_read(REG_MARK_COUNT, mark_count);
    if (!in_range(mark_count, count_mark_sent_low, count_mark_sent_high))
      fail($sformatf("MARK_COUNT %0d, expected %0d..%0d", mark_count, count_mark_sent_low, count_mark_sent_high));
    apb_read(REG_MARK_DROP, mark_drop);
    if (!in_range(mark_drop, count_mark_drop_low, count_mark_drop_high))
      fail($sformatf("MARK_DROP %0d, expected %0d..%0d", mark_drop, count_mark_drop_low, count_mark_drop_high));
    if (longint'(mark_count) + longint'(mark_drop) != count_marks_accepted)
      fail($sformatf("MARK_COUNT + MARK_DROP = %0d, %0d marks accepted", longint'(mark_count) + longint'(mark_drop),
                     count_marks_accepted));
    for (int s = 0; s < SUBLINKS; s++)
      apb_expect(REG_GRANT_COUNT + 12'(4 * s), 32'(count_grants_sublink[s]), 32'hFFFF_FFFF, $sformatf("GRANT_COUNT[%0d]", s));
    apb_expect(REG_STATUS, {29'h0, credit.class_error, credit.overflow, 1'b1}, 32'hFFFF_FFFF, "STATUS");
    check_credit_registers();

    sum = 0;
    granted_sum = 0;
    for (int e = 0; e < ENGINES; e++) begin
      bit [31:0] offers;
      bit [31:0] granted;
      apb_read(engine_register(e, ENG_ENQUEUES), data);
      sum += data;
      if (enq_engine_exact && table_stable && data != 32'(count_enq_engine[e]))
        fail($sformatf("engine %0d ENQUEUES %0d, expected %0d", e, data, count_enq_engine[e]));
      apb_read(engine_register(e, ENG_OFFERS), offers);
      apb_read(engine_register(e, ENG_GRANTED), granted);
      granted_sum += granted;
      if (offers < granted)
        fail($sformatf("engine %0d OFFERS %0d below GRANTED %0d", e, offers, granted));
      if (table_stable && granted != 32'(count_grants_engine[e]))
        fail($sformatf("engine %0d GRANTED %0d, the bench saw %0d grants", e, granted, count_grants_engine[e]));
      apb_read(engine_register(e, ENG_MARKS), data);
      if (data > count_mark_engine_high[e] || (marks_unmerged && data < count_mark_engine_low[e]))
        fail($sformatf("engine %0d MARKS %0d, expected %0d..%0d", e, data,
                       marks_unmerged ? count_mark_engine_low[e] : 0, count_mark_engine_high[e]));
      apb_expect(engine_register(e, ENG_PARKED), 32'h0, 32'hFFFF_FFFF, $sformatf("engine %0d PARKED with no backlog", e));
      apb_expect(engine_register(e, ENG_STATUS), 32'h1, 32'h1, $sformatf("engine %0d STATUS clear done", e));
      if (expected_retry_zero)
        apb_expect(engine_register(e, ENG_ENQ_RETRY), 32'h0, 32'hFFFF_FFFF, $sformatf("engine %0d ENQ_RETRY", e));
    end
    if (sum != longint'(enq_count))
      fail($sformatf("engine ENQUEUES sum %0d, ENQ_COUNT %0d", sum, enq_count));
    if (granted_sum != count_grants)
      fail($sformatf("engine GRANTED sum %0d, the bench saw %0d grants", granted_sum, count_grants));
  endtask

  // REVISIT_MAX of every engine, cleared by a write
  task clear_revisit_max();
    for (int e = 0; e < ENGINES; e++) apb_write(engine_register(e, ENG_REVISIT_MAX), 32'h0);
  endtask

  task check_revisit_max(input string what, output int worst);
    bit [31:0] data;
    worst = 0;
    for (int e = 0; e < ENGINES; e++) begin
      apb_read(engine_register(e, ENG_REVISIT_MAX), data);
      if (int'(data[9:0]) > worst) worst = int'(data[9:0]);
      if (data[9:0] > REVISIT_BOUND)
        fail($sformatf("%s: engine %0d REVISIT_MAX %0d cycles, over %0d", what, e, data[9:0], REVISIT_BOUND));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task bring_up();
    bit [31:0] data;
    #(60.0 + random_range(0, 20));
    clear_of_clock_edges();
    apb_rst_n = 1'b1;
    #(random_range(0, 10));
    clear_of_clock_edges();
    core_rst_n = 1'b1;
    wait_core_up();
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_read(REG_CONFIG, data);
    if (data[3:0] < 2 || data[3:0] > 4)
      fail($sformatf("CONFIG NUM_CLASSES %0d outside 2..4", data[3:0]));
    else begin
      num_classes       = data[3:0];
      credit.num_classes = num_classes;
    end
    apb_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Destination sets
  // ---------------------------------------------------------------------------
  // Destinations of `count` slots from `first_slot` in each engine of the mask
  task map_slots(bit [3:0] engines, int first_slot, int count, bit [3:0] sublinks, ref int list[$]);
    for (int slot = first_slot; slot < first_slot + count; slot++)
      for (int e = 0; e < ENGINES; e++)
        if (engines[e]) begin
          int d = destination_of(e, slot);
          table_stage(d, 1, e, slot, sublinks);
          list.push_back(d);
        end
  endtask

  // Consecutive destinations onto consecutive slots of one engine, four to a table word
  task map_engine(int engine, int first_destination, int first_slot, int count, bit [3:0] sublinks, ref int list[$]);
    for (int i = 0; i < count; i++) begin
      table_stage(first_destination + i, 1, engine, first_slot + i, sublinks);
      list.push_back(first_destination + i);
    end
  endtask

  function void all_classes(ref int list[$]);
    list.delete();
    for (int c = 0; c < num_classes; c++) list.push_back(c);
  endfunction

  // ---------------------------------------------------------------------------
  // Shared test steps
  // ---------------------------------------------------------------------------
  function longint backlog_of(int engine, int traffic_class);
    longint sum = 0;
    for (int d = 0; d < DESTINATIONS; d++)
      if (table_model.current[d].valid && table_model.current[d].engine == engine)
        sum += queues.waiting(d, traffic_class);
    return sum;
  endfunction

  function void check_backlogged(string what);
    for (int e = 0; e < ENGINES; e++)
      for (int c = 0; c < num_classes; c++)
        if (backlog_of(e, c) == 0)
          fail($sformatf("%s: engine %0d class %0d ran out of backlog, so the figure does not measure a backlogged engine", what, e, c));
  endfunction

  function void check_at_least(string what, longint value, longint bound);
    if (value < bound) fail($sformatf("%s: %0d, expected at least %0d", what, value, bound));
  endfunction

  function void check_at_most(string what, longint value, longint bound);
    if (value > bound) fail($sformatf("%s: %0d, expected at most %0d", what, value, bound));
  endfunction

  // Stop traffic, wait for the ports, discard the backlog by a core reset
  task clean_slate();
    traffic_stop();
    wait_sources_empty();
    wait_cycles(20);
    #(real'(random_range(0, 999)) / 1000.0);
    core_reset_pulse(RESET_MIN_NS);
    wait_core_up();
    table_forget();
    while (!link_idle()) wait_cycles(8);
    wait_cycles(20);
  endtask

  task enqueue_now(int destination, int traffic_class, int bytes);
    descriptor_t descriptor;
    descriptor.destination   = 10'(destination);
    descriptor.traffic_class = 3'(traffic_class);
    descriptor.bytes         = 16'(bytes);
    descriptor.reserved      = 3'(random32());
    enq_fifo.push_back(descriptor);
  endtask

  task mark_now(int destination, int traffic_class);
    mark_t mark;
    mark.destination   = 10'(destination);
    mark.traffic_class = 3'(traffic_class);
    mark_fifo.push_back(mark);
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------
  task test_workload();
    int        place [DESTINATIONS];
    int        backlog_list [$];
    int        mark_list [$];
    int        marked [ENGINES];
    int        window;
    int        prefill;
    int        worst;
    longint    fewest;
    realtime   window_begin_ns;

    cycle_limit = 80000;
    window  = 4000;
    prefill = 1200;
    void'($value$plusargs("window=%d", window));
    link_defaults();
    link_init_hold = 1;

    bring_up();

    // One-to-one random map of destinations onto engines and slots
    for (int d = 0; d < DESTINATIONS; d++) place[d] = d;
    for (int d = DESTINATIONS - 1; d > 0; d--) begin
      int other = random_range(0, d);
      int held = place[d];
      place[d] = place[other];
      place[other] = held;
    end
    for (int d = 0; d < DESTINATIONS; d++)
      table_stage(d, 1, place[d] % ENGINES, place[d] / ENGINES, 4'hF);
    table_flush();

    // Marks go to sixteen destinations of each engine that carry no backlog,
    // so that the rates of the backlogged destinations are not cut.
    for (int e = 0; e < ENGINES; e++) marked[e] = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      int e = place[d] % ENGINES;
      if (marked[e] < 16) begin
        mark_list.push_back(d);
        marked[e]++;
      end
      else
        backlog_list.push_back(d);
    end

    enq_destinations = backlog_list;
    all_classes(enq_classes);
    enq_bytes_low  = 512;
    enq_bytes_high = 2047;
    enq_permille   = 1000;
    enq_generate   = 1;
    mark_destinations = mark_list;
    all_classes(mark_classes);
    mark_permille  = 1000;
    mark_generate  = 1;

    // Backlog builds while the link holds its credit
    wait_cycles(prefill);
    link_release_initial();
    wait_cycles(100);
    clear_revisit_max();
    wait_cycles(100);

    check_backlogged("workload window start");
    window_begin();
    window_begin_ns = $realtime;
    wait_cycles(window);
    check_backlogged("workload window end");

    fewest = window_grants_engine[0];
    for (int e = 1; e < ENGINES; e++)
      if (window_grants_engine[e] < fewest) fewest = window_grants_engine[e];
    figure("grants_per_kcycle", per_kcycle(window_grants));
    figure("enq_per_kcycle", per_kcycle(window_enq));
    figure("marks_per_kcycle", per_kcycle(window_marks));
    figure("nominations_per_kcycle", per_kcycle(fewest));
    figure("four_grant_cycles_per_kcycle", per_kcycle(grant_cycles_with_four));
    figure("window_start_ns", longint'(window_begin_ns));
    figure("window_end_ns", longint'($realtime));

    check_revisit_max("workload", worst);
    figure("revisit_max_cycles", worst);
    drain(40000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task reset_traffic_start();
    enq_destinations = reset_list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 1024;
    enq_permille   = 700;
    enq_generate   = 1;
    mark_destinations = reset_list;
    all_classes(mark_classes);
    mark_permille  = 300;
    mark_generate  = 1;
  endtask

  // Register values after a core reset
  task check_reset_values(string what);
    register_t list [$];
    top_registers(num_classes, list);
    foreach (list[i])
      apb_expect(list[i].address, list[i].reset_value, 32'hFFFF_FFFF, $sformatf("%s: register %h", what, list[i].address));
    engine_registers(num_classes, list);
    for (int e = 0; e < ENGINES; e++)
      foreach (list[i])
        apb_expect(engine_register(e, 8'(list[i].address)), list[i].reset_value, 32'hFFFF_FFFF,
                   $sformatf("%s: engine %0d register %h", what, e, list[i].address));
  endtask

  task move_registers_off_reset();
    apb_write(REG_SUBLINK_PREF, 32'h1B);
    set_credit_limit(2000);
    set_mark_class_mask(8'h7F);
    for (int e = 0; e < ENGINES; e++) set_engine_register(e, ENG_QUANTUM, 1000 + e);
  endtask

  // Reads in the background that a reset may cut. After an abandoned
  // transfer the next one starts at the first edge open to it, the third
  // after the APB reset rises.
  task apb_activity();
    apb_activity_running = 1;
    while (!apb_activity_stop) begin
      bit [31:0] data;
      int pick = random_range(0, 2);
      bit [11:0] address = pick == 0 ? REG_ID : pick == 1 ? REG_CONFIG : REG_ENQ_COUNT;
      apb_read(address, data);
      if (apb_last_completed && !apb_last_error) begin
        if (pick == 0 && data != ID_VALUE) fail($sformatf("background read of ID: %h", data));
        if (pick == 1 && data != 32'(num_classes)) fail($sformatf("background read of CONFIG: %h", data));
      end
      if (!apb_last_completed) begin
        wait (apb_rst_n === 1'b1);
        apb_read(REG_ID, data);
        if (!apb_last_completed)
          fail("first APB access after the APB reset did not complete");
        else if (!apb_last_error && data != ID_VALUE)
          fail($sformatf("first APB access after the APB reset read ID %h", data));
        else if (apb_last_error && apb_expectation(apb_last_begin, apb_last_end) == APB_MUST_PASS)
          fail("first APB access after the APB reset ended with pslverr");
      end
      repeat (random_range(0, 3)) @(negedge apb_clk);
    end
    apb_activity_running = 0;
  endtask

  task apb_activity_start();
    apb_activity_stop = 0;
    fork
      apb_activity();
    join_none
    wait (apb_activity_running == 1);
  endtask

  task apb_activity_end();
    apb_activity_stop = 1;
    wait (apb_activity_running == 0);
  endtask

  // Reset checks once the core is up again: registers, table, credit
  task after_core_reset(string what, bit check_credit_zero, bit every_register);
    wait_core_up();
    figure("clear_cycles", clear_cycles);
    if (check_credit_zero)
      for (int s = 0; s < SUBLINKS; s++)
        apb_expect(credit_register(s, s % num_classes), 32'h0, 32'hFFF, $sformatf("%s: credit after the reset", what));
    apb_write(REG_TABLE_ADDR, 32'(reset_list[0] >> 2));
    apb_write(REG_TABLE_CMD, TABLE_CMD_READ);
    apb_expect(REG_TABLE_RDATA_LO, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: table word after the reset", what));
    apb_expect(REG_TABLE_RDATA_HI, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: table word after the reset", what));
    apb_expect(REG_TABLE_ADDR, 32'(reset_list[0] >> 2), 32'hFFFF_FFFF, $sformatf("%s: TABLE_ADDR", what));
    apb_write(REG_TABLE_ADDR, 32'h0);
    if (every_register)
      check_reset_values(what);
    else begin
      apb_expect(REG_SUBLINK_PREF, 32'hE4, 32'hFFFF_FFFF, $sformatf("%s: SUBLINK_PREF", what));
      apb_expect(REG_CREDIT_LIMIT, 32'hFFF, 32'hFFFF_FFFF, $sformatf("%s: CREDIT_LIMIT", what));
      apb_expect(engine_register(3, ENG_QUANTUM), 32'd2048, 32'hFFFF_FFFF, $sformatf("%s: engine 3 QUANTUM[0]", what));
    end
  endtask

  // A core reset swept in core-cycle steps from one APB cycle before a
  // transfer drives its setup phase to the end of the transfer
  task sweep_core_reset_over_transfer();
    realtime length;
    int early;
    int steps;
    int errors = 0;
    int passes = 0;
    int passes_after_reset = 0;
    int started_in_reset = 0;
    apb_read(REG_ID, apb_last_data);
    length = apb_last_end - apb_last_begin;
    early = int'($floor(apb_period_ns / core_period_ns));
    steps = int'((length + apb_period_ns) / core_period_ns) + 1;
    figure("apb_transfer_ns", longint'(length));
    for (int k = -early; k < steps; k++) begin
      bit write = (k + early) % 2;
      apb_expect_t expected;
      // The transfer drives its setup phase at the next falling edge, one
      // APB cycle from here
      @(negedge apb_clk);
      fork
        apb_transfer(write, write ? REG_CREDIT_LIMIT : REG_ID, 32'h123);
        begin
          #(apb_period_ns + real'(k) * core_period_ns);
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      expected = apb_expectation(apb_last_begin, apb_last_end);
      if (!apb_last_completed)
        fail($sformatf("APB transfer cut by a core reset %0d cycles in did not complete", k));
      else if (apb_last_error) begin
        errors++;
        if (apb_last_data !== 32'h0) fail($sformatf("cut transfer: pslverr with prdata %h", apb_last_data));
        if (expected == APB_MUST_PASS)
          fail($sformatf("transfer that ended before a core reset %0d cycles in completed with pslverr", k));
      end
      else begin
        passes++;
        if (core_assert_times[$] < apb_last_end) passes_after_reset++;
        if (!write && apb_last_data != ID_VALUE)
          fail($sformatf("cut read of ID completed without pslverr and read %h", apb_last_data));
      end
      if (apb_last_completed && expected == APB_MUST_FAIL) begin
        started_in_reset++;
        if (!apb_last_error)
          fail($sformatf("%s that started %0.3f ns after the synchronized core reset was asserted completed without pslverr",
                         access_kind(write), apb_last_begin - core_sync_times[$]));
      end
      wait_core_up();
      apb_expect(REG_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 32'hFFF, $sformatf("CREDIT_LIMIT after a transfer cut at step %0d", k));
      apb_write(REG_SUBLINK_PREF, 32'(k));
      apb_expect(REG_SUBLINK_PREF, 32'(k), 32'hFF, $sformatf("write after a transfer cut at step %0d", k));
    end
    figure("cut_by_core_reset_pslverr", errors);
    figure("cut_by_core_reset_completed", passes);
    figure("cut_by_core_reset_completed_after_reset_fell", passes_after_reset);
    figure("started_in_core_reset", started_in_reset);
    if (errors == 0 || passes == 0 || started_in_reset == 0)
      fail($sformatf("core reset sweep: %0d transfers with pslverr, %0d without and %0d started in the reset, so it missed the transfer",
                     errors, passes, started_in_reset));
    apb_write(REG_SUBLINK_PREF, 32'hE4);
  endtask

  // A write whose setup and access phases fall in an APB reset, from the
  // edge given by `position` (0 = the third edge after the fall) up to the
  // second edge after the rise. The slave must take none of it.
  task apb_probe_in_reset(int position, bit [11:0] address, bit [31:0] data, output bit driven);
    int index = 0;
    driven = 0;
    wait (apb_rst_n === 1'b0);
    forever begin
      @(negedge apb_clk);
      if (apb_rst_n === 1'b1 && apb_release_edges >= SYNC_REACH + 1) break;
      if (!apb_rst_n && apb_reset_edges < RESET_REACH) continue;
      if (index == position) begin
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = address;
        apb_pwdata  = data;
        driven      = 1;
      end
      else if (index > position)
        apb_penable = 1'b1;
      index++;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'(random32());
    apb_pwdata  = random32();
  endtask

  task probe_apb_resets();
    int probes = 0;
    bit [31:0] kept = 32'h1357_9BDF;
    apb_write(REG_TABLE_WDATA_LO, kept);
    for (int position = 0; position < 4; position++) begin
      bit driven;
      fork
        apb_reset_pulse(RESET_MIN_NS + real'(random_range(0, 1)) * apb_period_ns);
        apb_probe_in_reset(position, REG_TABLE_WDATA_LO, ~kept, driven);
      join
      probes += driven;
      apb_expect(REG_TABLE_WDATA_LO, kept, 32'hFFFF_FFFF,
                 $sformatf("TABLE_WDATA_LO after a write driven from the edge %0d after an APB reset fell",
                           1 + RESET_REACH + position));
    end
    figure("writes_driven_in_apb_reset", probes);
    if (probes == 0) fail("no write was driven inside an APB reset");
  endtask

  // An APB reset cut across an APB transfer. An abandoned write may or may
  // not take effect.
  task sweep_apb_reset_over_transfer();
    realtime length;
    int steps;
    int abandoned = apb_abandoned;
    bit [7:0] held = 8'h5A;
    apb_read(REG_ID, apb_last_data);
    length = apb_last_end - apb_last_begin;
    steps = int'((length + apb_period_ns) / core_period_ns) + 1;
    apb_write(REG_SUBLINK_PREF, 32'(held));
    for (int k = 0; k < steps; k++) begin
      bit write = k % 2;
      bit [31:0] data;
      fork
        apb_transfer(write, write ? REG_SUBLINK_PREF : REG_ENQ_COUNT, 32'(k));
        begin
          @(posedge apb_psel);
          #(real'(k) * core_period_ns);
          apb_reset_pulse(RESET_MIN_NS);
        end
      join
      wait (apb_rst_n === 1'b1);
      apb_read(REG_ID, data);
      if (!apb_last_completed || apb_last_error || data != ID_VALUE)
        fail($sformatf("first access after an APB reset at step %0d: completed %b pslverr %b data %h",
                       k, apb_last_completed, apb_last_error, data));
      apb_read(REG_SUBLINK_PREF, data);
      if (apb_last_completed && !apb_last_error && data[7:0] != held && !(write && data[7:0] == 8'(k)))
        fail($sformatf("SUBLINK_PREF %h after an APB reset cut a %s of %h at step %0d, expected %h%s", data[7:0],
                       access_kind(write), 8'(k), k, held, write ? " or the written value" : ""));
      apb_write(REG_SUBLINK_PREF, 32'(held));
      apb_expect(REG_SUBLINK_PREF, 32'(held), 32'hFF, $sformatf("write after an APB reset at step %0d", k));
    end
    figure("cut_by_apb_reset_abandoned", apb_abandoned - abandoned);
    if (apb_abandoned - abandoned == 0) fail("APB reset sweep abandoned no transfer");
    apb_write(REG_SUBLINK_PREF, 32'hE4);
  endtask

  task test_resets();
    int stale [$];
    longint start;
    longint waiting;
    longint grants_before;
    real length;
    bit [31:0] data;
    int sweep = 1;
    void'($value$plusargs("sweep=%d", sweep));

    cycle_limit = 200000;
    link_defaults();
    bring_up();
    reset_list.delete();
    map_slots(4'hF, 0, 8, 4'hF, reset_list);
    map_slots(4'hF, 252, 4, 4'hF, stale);
    table_flush();

    // The last slots that the rate clear writes, cut to their floor
    for (int e = 0; e < ENGINES; e++) set_engine_register(e, ENG_MARK_GAIN, 1);
    for (int k = 0; k < 20; k++)
      foreach (stale[i]) mark_now(stale[i], 0);
    wait_sources_empty();

    // Core reset alone in mid-traffic
    move_registers_off_reset();
    reset_traffic_start();
    wait_cycles(random_range(300, 900));
    link_init_delay = 600;
    length = RESET_MIN_NS + random_range(0, 80);
    #(real'(random_range(0, 999)) / 1000.0);
    fork
      core_reset_pulse(length);
      begin
        // Returns while credit_ready is low are ignored
        wait (core_phase == CORE_CLEARING);
        for (int s = 0; s < SUBLINKS; s++) raw_returns[s].push_back('{s % num_classes, 4, 0, 1'b1});
      end
    join
    apb_read(REG_ID, data);
    after_core_reset("core reset in traffic", 1, 1);
    traffic_stop();
    wait_sources_empty();
    link_init_delay = 0;
    while (!link_idle()) wait_cycles(8);
    wait_cycles(20);
    check_registers();
    table_restore();

    // Every rate word starts again at RATE_MAX, so each of these slots
    // drains at the engine's offer rate
    foreach (stale[i]) enqueue_now(stale[i], 0, 16384);
    wait_sources_empty();
    start = cycle;
    do begin
      wait_cycles(16);
      waiting = 0;
      foreach (stale[i]) waiting += queues.waiting(stale[i], 0);
    end while (waiting > 0 && cycle - start < 4000);
    figure("cut_slots_after_reset_drain_cycles", cycle - start);
    check_at_most("cycles to grant 64 KB to each engine's last four slots, cut to their floor before a core reset",
                  cycle - start, 400);

    // APB reset alone in mid-traffic: the core carries on
    set_credit_limit(3000);
    reset_traffic_start();
    apb_activity_start();
    wait_cycles(random_range(200, 600));
    grants_before = count_grants;
    apb_reset_pulse(RESET_MIN_NS + random_range(0, 60));
    if (count_grants == grants_before) fail("no grant during an APB reset in traffic");
    wait_cycles(100);
    apb_activity_end();
    apb_expect(REG_CREDIT_LIMIT, 32'd3000, 32'hFFF, "CREDIT_LIMIT after an APB reset alone");
    set_credit_limit(CREDIT_LIMIT_RESET);

    // Minimum length, alone and together, from a running state
    for (int variant = 0; variant < 4; variant++) begin
      bit core_too = variant != 1;
      if (core_too) begin
        apb_write(REG_SUBLINK_PREF, 32'h1B);
        set_credit_limit(2000);
        set_engine_register(3, ENG_QUANTUM, 1000);
      end
      reset_traffic_start();
      apb_activity_start();
      wait_cycles(random_range(200, 600));
      #(real'(random_range(0, 9999)) / 1000.0);
      case (variant)
        0: core_reset_pulse(RESET_MIN_NS);
        1: apb_reset_pulse(RESET_MIN_NS);
        2: fork
             core_reset_pulse(RESET_MIN_NS);
             apb_reset_pulse(RESET_MIN_NS);
           join
        default: fork
             core_reset_pulse(RESET_MIN_NS);
             begin
               #(real'(random_range(1, 30)));
               apb_reset_pulse(RESET_MIN_NS);
             end
           join
      endcase
      wait_cycles(50);
      apb_activity_end();
      traffic_stop();
      wait_sources_empty();
      if (core_too) begin
        after_core_reset($sformatf("minimum reset %0d", variant), 0, 0);
        while (!link_idle()) wait_cycles(8);
        wait_cycles(20);
        check_registers();
        table_restore();
      end
      else
        apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after a minimum APB reset");
    end

    // Writes that the slave must not take inside an APB reset
    probe_apb_resets();

    // Resets across one APB transfer in every cycle of it
    if (sweep) begin
      sweep_core_reset_over_transfer();
      sweep_apb_reset_over_transfer();
    end

    // Traffic after all of it
    table_restore();
    reset_traffic_start();
    wait_cycles(1500);
    drain(20000);
    check_registers();
    figure("apb_transfers_started_in_core_reset", apb_must_fail_checked);
  endtask

  // ---------------------------------------------------------------------------
  // Registers, table writes in traffic, drops
  // ---------------------------------------------------------------------------
  task check_register_map();
    register_t list [$];
    bit [11:0] unmapped [$];
    bit [7:0]  holes [$];

    // Reset values and writable bits of the top registers
    top_registers(num_classes, list);
    foreach (list[i]) begin
      apb_expect(list[i].address, list[i].reset_value, 32'hFFFF_FFFF, $sformatf("reset value of %h", list[i].address));
      if (list[i].writable != 0) begin
        apb_write(list[i].address, 32'hFFFF_FFFF);
        apb_expect(list[i].address, list[i].writable, 32'hFFFF_FFFF, $sformatf("writable bits of %h", list[i].address));
        apb_write(list[i].address, 32'h0);
        // CREDIT_LIMIT keeps a floor of 4 flits, the largest grant
        apb_expect(list[i].address, list[i].address == REG_CREDIT_LIMIT ? 32'd4 : 32'h0, 32'hFFFF_FFFF,
                   $sformatf("cleared %h", list[i].address));
        apb_write(list[i].address, list[i].reset_value);
      end
    end
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_write(REG_CONFIG, 32'h0);
    apb_expect(REG_CONFIG, 32'(num_classes), 32'hFFFF_FFFF, "CONFIG after a write");
    for (int a = REG_ENQ_COUNT; a <= REG_GRANT_COUNT + 12'hC; a += 4)
      apb_expect(12'(a), 32'h0, 32'hFFFF_FFFF, $sformatf("counter %h after reset", a));
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < num_classes; c++)
        apb_expect(credit_register(s, c), 32'h0, 32'hFFFF_FFFF, "CREDIT before the link returns");

    // Engine registers
    engine_registers(num_classes, list);
    for (int e = 0; e < ENGINES; e++) begin
      foreach (list[i]) begin
        bit [11:0] address = engine_register(e, 8'(list[i].address));
        apb_expect(address, list[i].reset_value, 32'hFFFF_FFFF, $sformatf("reset value of %h", address));
        apb_write(address, 32'hFFFF_FFFF);
        apb_expect(address, list[i].writable, 32'hFFFF_FFFF, $sformatf("writable bits of %h", address));
        apb_write(address, list[i].reset_value);
      end
      for (int r = ENG_OFFERS; r <= ENG_ENQ_RETRY; r += 4)
        if (r != ENG_REVISIT_MAX)
          apb_expect(engine_register(e, 8'(r)), 32'h0, 32'hFFFF_FFFF, $sformatf("engine %0d counter %h after reset", e, r));
      apb_expect(engine_register(e, ENG_STATUS), 32'h1, 32'hFFFF_FFFF, $sformatf("engine %0d STATUS", e));
    end

    // Unlisted addresses answer with pslverr and read 0
    unmapped = '{12'h00C, 12'h02C, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'hFFC};
    if (num_classes < PORT_CLASSES) unmapped.push_back(credit_register(1, num_classes));
    foreach (unmapped[i]) begin
      if (top_address_mapped(unmapped[i], num_classes)) continue;
      apb_transfer(1'b0, unmapped[i], 32'h0);
      if (!apb_last_completed || !apb_last_error || apb_last_data != 0)
        fail($sformatf("read of unlisted %h: completed %b pslverr %b prdata %h", unmapped[i], apb_last_completed,
                       apb_last_error, apb_last_data));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF);
      if (!apb_last_completed || !apb_last_error)
        fail($sformatf("write of unlisted %h: completed %b pslverr %b", unmapped[i], apb_last_completed, apb_last_error));
    end

    // Unlisted offsets of an engine window read 0 and ignore writes
    holes = '{8'h2C, 8'h30, 8'h3C, 8'h60, 8'h80, 8'hFC};
    foreach (holes[i]) begin
      bit [11:0] address = engine_register(i % ENGINES, holes[i]);
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("unlisted engine offset %h", address));
    end

    // TABLE_CMD is write only
    apb_expect(REG_TABLE_CMD, 32'h0, 32'hFFFF_FFFF, "read of TABLE_CMD");

    // Table read-back through TABLE_CMD
    for (int k = 0; k < 4; k++)
      table_stage(4 * 200 + k, k % 2, k, 200 + k, 4'(5 + k));
    table_flush();
    apb_write(REG_TABLE_ADDR, 32'd200);
    apb_write(REG_TABLE_CMD, TABLE_CMD_READ);
    apb_expect(REG_TABLE_RDATA_LO, table_model.current_word(200) & 64'hFFFF_FFFF, 32'hFFFF_FFFF, "table read-back low");
    apb_expect(REG_TABLE_RDATA_HI, table_model.current_word(200) >> 32, 32'hFFFF_FFFF, "table read-back high");
    for (int k = 0; k < 4; k++)
      table_stage(4 * 200 + k, 0, 0, 0, 4'h0);
    table_flush();
  endtask

  // Descriptors and marks that must be dropped, and the class filter
  task drop_phase(ref int list[$]);
    int invalid [$];
    for (int slot = 240; slot < 244; slot++)
      for (int e = 0; e < ENGINES; e++) invalid.push_back(destination_of(e, slot));

    for (int i = 0; i < 64; i++) begin
      int valid_destination = list[i % list.size()];
      case (i % 4)
        0: enqueue_now(invalid[i % invalid.size()], random_range(0, num_classes - 1), random_range(1, 4096));
        1: enqueue_now(valid_destination, random_range(num_classes, PORT_CLASSES - 1), random_range(1, 4096));
        2: enqueue_now(valid_destination, random_range(0, num_classes - 1), 0);
        default: enqueue_now(valid_destination, random_range(0, num_classes - 1), random_range(1, 65535));
      endcase
    end

    // Every mark of this phase goes to a different slot, so none merges
    marks_unmerged = 1;
    for (int i = 0; i < 48; i++) begin
      case (i % 3)
        0: mark_now(invalid[i % invalid.size()], 0);
        1: mark_now(list[i], random_range(num_classes, PORT_CLASSES - 1));
        default: mark_now(list[i], random_range(0, num_classes - 1));
      endcase
    end
    wait_sources_empty();
    set_mark_class_mask(8'b1010);
    for (int i = 48; i < 48 + 4 * num_classes && i < list.size(); i++)
      mark_now(list[i], i % num_classes);
    wait_sources_empty();
    wait_cycles(20);
    set_mark_class_mask(8'hFF);
    drain(20000);
    check_registers();
    marks_unmerged = 0;
  endtask

  task test_table();
    int list [$];
    int invalidated [$];
    int spare_slot [ENGINES];

    cycle_limit = 150000;
    link_defaults();
    link_init_hold = 1;
    bring_up();
    check_register_map();
    link_release_initial();
    wait_cycles(100);

    map_slots(4'hF, 0, 32, 4'hF, list);
    table_flush();
    drop_phase(list);

    // Table writes while descriptors and marks flow
    table_stable = 0;
    for (int e = 0; e < ENGINES; e++) spare_slot[e] = 100;
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 1024;
    enq_permille   = 1000;
    enq_generate   = 1;
    mark_destinations = list;
    all_classes(mark_classes);
    mark_permille  = 500;
    mark_generate  = 1;
    for (int step = 0; step < 40; step++) begin
      int d = list[random_range(0, list.size() - 1)];
      table_entry_t entry = table_model.current[d];
      wait_cycles(random_range(20, 200));
      case (random_range(0, 4))
        0: if (entry.valid) table_stage(d, 1, entry.engine, entry.slot, 4'(random_range(1, 15)));
        1: if (entry.valid) begin
             int e = random_range(0, ENGINES - 1);
             table_stage(d, 1, e, spare_slot[e], 4'hF);
             spare_slot[e]++;
           end
        2: if (entry.valid) begin
             table_stage(d, 0, entry.engine, entry.slot, entry.sublinks);
             invalidated.push_back(d);
           end
        3: if (invalidated.size() > 0) begin
             int back = invalidated.pop_front();
             entry = table_model.current[back];
             table_stage(back, 1, entry.engine, entry.slot, 4'hF);
           end
        default: set_mark_class_mask(8'(random_range(0, 255)));
      endcase
      table_flush();
    end
    while (invalidated.size() > 0) begin
      int back = invalidated.pop_front();
      table_entry_t entry = table_model.current[back];
      table_stage(back, 1, entry.engine, entry.slot, 4'hF);
    end
    table_flush();
    set_mark_class_mask(8'hFF);
    wait_cycles(500);
    drain(30000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Limits: a queue at its 25-bit count, credit counters at CREDIT_LIMIT
  // ---------------------------------------------------------------------------
  // 512 records of 65535 bytes leave 511 bytes of room below the limit
  task fill_queues_to_limit(ref int full[$], input int traffic_class, ref int others[$]);
    int records = int'(BACKLOG_LIMIT / 65535);
    for (int i = 0; i < records; i++) begin
      foreach (full[k]) enqueue_now(full[k], traffic_class, 65535);
      for (int k = 0; k < 3; k++)
        enqueue_now(others[random_range(0, others.size() - 1)], random_range(1, num_classes - 1), random_range(64, 512));
    end
  endtask

  task engine_counter(int engine, bit [7:0] offset, output longint value);
    bit [31:0] data;
    apb_read(engine_register(engine, offset), data);
    value = data;
  endtask

  task test_limits();
    int list [$];
    int others [$];
    int full [$];
    int full_engines [$];
    longint retry_first;
    longint completed;
    longint start;
    bit done;
    int short;
    longint short_count;
    int c1;

    cycle_limit = 60000;
    link_defaults();
    link_init_hold = 1;
    bring_up();
    map_slots(4'hF, 0, 8, 4'hF, list);
    table_flush();

    // Full queues in banks 1 and 3 of engine 0 and bank 1 of engine 2
    full = '{destination_of(0, 5), destination_of(0, 7), destination_of(2, 5)};
    full_engines = '{0, 2};
    foreach (list[i]) if (!(list[i] inside {full})) others.push_back(list[i]);

    // Class 0 credit stays with the link, so the queues cannot drain
    link_set_withhold(0, 1);
    link_release_initial();
    while (!link_idle()) wait_cycles(8);
    window_begin();
    fill_queues_to_limit(full, 0, others);
    wait_sources_empty();
    figure("enq_per_kcycle_filling", per_kcycle(window_enq));

    // Two more records for each full queue wait while other queues keep their rate
    foreach (full[k]) begin
      enqueue_now(full[k], 0, 1024);
      enqueue_now(full[k], 0, 1024);
    end
    enq_destinations = others;
    enq_classes.delete();
    for (int c = 1; c < num_classes; c++) enq_classes.push_back(c);
    enq_bytes_low  = 64;
    enq_bytes_high = 512;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(50);
    window_begin();
    wait_cycles(2000);
    figure("enq_per_kcycle_beside_full_queue", per_kcycle(window_enq));
    check_at_least("descriptors per 1000 cycles beside full queues", per_kcycle(window_enq), FULL_RATE_PERMILLE);

    // Two queues of engine 0 at the full rate beside its waiting records
    enq_destinations = '{destination_of(0, 1), destination_of(0, 2)};
    enq_classes = '{1};
    wait_cycles(50);
    window_begin();
    wait_cycles(1000);
    figure("enq_per_kcycle_two_queues_beside_full_queue", per_kcycle(window_enq));
    check_at_least("descriptors per 1000 cycles to two queues of engine 0 beside its full queues", per_kcycle(window_enq),
                   FULL_RATE_PERMILLE);
    traffic_stop();
    wait_sources_empty();
    wait_cycles(200);
    expected_retry_zero = 0;
    foreach (full_engines[k]) begin
      int e = full_engines[k];
      int waiting = e == 0 ? 4 : 2;
      engine_counter(e, ENG_ENQ_RETRY, retry_first);
      engine_counter(e, ENG_ENQUEUES, completed);
      if (retry_first == 0) fail($sformatf("ENQ_RETRY of engine %0d is 0 with a queue at its limit", e));
      if (completed != count_enq_engine[e] - waiting)
        fail($sformatf("engine %0d ENQUEUES %0d with %0d records waiting, expected %0d", e, completed, waiting,
                       count_enq_engine[e] - waiting));
    end

    // Room is granted, and the waiting records go in
    link_set_withhold(0, 0);
    start = cycle;
    do begin
      wait_cycles(500);
      done = 1;
      foreach (full_engines[k]) begin
        engine_counter(full_engines[k], ENG_ENQUEUES, completed);
        if (done && completed != count_enq_engine[full_engines[k]]) begin
          done = 0;
          short = full_engines[k];
          short_count = completed;
        end
      end
    end while (!done && cycle - start < 10000);
    if (!done)
      fail($sformatf("waiting records never completed: ENQUEUES of engine %0d %0d, expected %0d", short,
                     short_count, count_enq_engine[short]));
    figure("full_queue_release_cycles", cycle - start);
    clean_slate();

    // Credit counters at a programmed limit, then at 4095
    c1 = 2 % num_classes;
    set_credit_limit(200);
    for (int i = 0; i < 30; i++) raw_returns[3].push_back('{0, 7, 0, 1'b0});
    wait_cycles(60);
    apb_expect(credit_register(3, 0), 32'd200, 32'hFFF, "CREDIT at a limit of 200");
    apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS credit_overflow at 200");
    clear_status();
    apb_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after clearing credit_overflow");
    set_credit_limit(CREDIT_LIMIT_RESET);
    for (int i = 0; i < 600; i++) raw_returns[1].push_back('{c1, 7, 0, 1'b0});
    raw_returns[2].push_back('{1, 0, 0, 1'b0});
    wait_cycles(640);
    apb_expect(credit_register(1, c1), 32'd4095, 32'hFFF, "CREDIT saturated at 4095");
    apb_expect(credit_register(0, 0), 32'(credit.count[0][0]), 32'hFFF, "CREDIT beside a saturated counter");
    apb_expect(credit_register(2, 1), 32'(credit.count[2][1]), 32'hFFF, "CREDIT after a return of 0 flits");
    apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS credit_overflow at 4095");
    clear_status();
    if (num_classes < PORT_CLASSES) begin
      raw_returns[2].push_back('{PORT_CLASSES - 1, 4, 0, 1'b0});
      wait_cycles(10);
      apb_expect(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS credit_class_error");
      clear_status();
      apb_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after clearing credit_class_error");
    end
    check_credit_registers();

    // Traffic on the saturated counters
    list.delete();
    map_slots(4'hF, 0, 8, 4'hF, list);
    table_flush();
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 1024;
    enq_permille   = 800;
    enq_generate   = 1;
    wait_cycles(1500);
    drain(20000);
    check_registers();

    sched_credit();
    sched_kept_front();
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure at every port
  // ---------------------------------------------------------------------------
  task test_backpressure();
    int list [$];
    int lane [$];
    int busy [$];
    int big;
    longint start;
    int worst;

    cycle_limit = 130000;
    enq_stall_cycles = 0;
    mark_stall_cycles = 0;
    link_defaults();
    link_init_hold = 1;
    bring_up();
    map_slots(4'hF, 0, 16, 4'hF, list);
    table_flush();
    big = destination_of(1, 3);

    // enq_ready falls while engine 1 holds records that cannot complete
    link_set_withhold(0, 1);
    link_release_initial();
    for (int i = 0; i < int'(BACKLOG_LIMIT / 65535); i++) enqueue_now(big, 0, 65535);
    for (int i = 0; i < 16; i++) enqueue_now(big, 0, 1024);
    for (int i = 0; i < 64; i++) enqueue_now(list[random_range(0, list.size() - 1)], 1, 256);
    start = cycle;
    while (enq_fifo.size() > 80 && cycle - start < 20000) wait_cycles(10);
    wait_cycles(200);
    enq_stall_cycles = 0;
    wait_cycles(500);
    figure("enq_stall_cycles", enq_stall_cycles);
    if (enq_stall_cycles < 490)
      fail($sformatf("enq_ready low for only %0d of 500 cycles with engine 1 full", enq_stall_cycles));
    start = cycle;
    // The held records fit once the queue has drained by a few grants
    link_set_withhold(0, 0);
    while ((enq_fifo.size() > 0 || enq_presenting) && cycle - start < 10000) wait_cycles(10);
    figure("enq_stall_release_cycles", cycle - start);
    if (enq_fifo.size() > 0 || enq_presenting)
      fail($sformatf("west port still stalled %0d cycles after the full queue started to drain", cycle - start));
    enq_fifo.delete();
    enq_presenting = 0;
    clean_slate();

    // mark_ready under marks at one per cycle to one rate lane that also
    // takes the debits of an engine granted every cycle: even slots of
    // engine 2, 32 of them backlogged and 96 of them marked in turn
    list.delete();
    map_slots(4'hF, 0, 16, 4'hF, list);
    for (int i = 0; i < 128; i++) begin
      table_stage(512 + i, 1, 2, 2 * i, 4'hF);
      if (i < 32) busy.push_back(512 + i);
      else lane.push_back(512 + i);
    end
    table_flush();
    enq_destinations = busy;
    all_classes(enq_classes);
    enq_bytes_low  = 512;
    enq_bytes_high = 1024;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(1100);
    clear_revisit_max();
    mark_stall_cycles = 0;
    marks_unmerged = 1;
    mark_destinations = lane;
    mark_classes = '{0};
    mark_sequential = 1;
    mark_permille = 1000;
    mark_generate = 1;
    wait_cycles(3000);
    mark_generate = 0;
    mark_sequential = 0;
    figure("mark_stall_cycles", mark_stall_cycles);
    check_revisit_max("marks at one per cycle to a lane with debits", worst);
    figure("mark_lane_revisit_max_cycles", worst);
    drain(20000);
    check_registers();
    marks_unmerged = 0;

    // No grant beyond the credit held while the link withholds all of it
    for (int c = 0; c < num_classes; c++) link_set_withhold(c, 1);
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 512;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(300);
    window_begin();
    wait_cycles(2000);
    figure("enq_per_kcycle_credit_withheld", per_kcycle(window_enq));
    check_at_least("descriptors per 1000 cycles with credit withheld", per_kcycle(window_enq), FULL_RATE_PERMILLE);
    for (int c = 0; c < num_classes; c++) link_set_withhold(c, 0);

    // APB waits and table writes while both streams run at full rate
    mark_destinations = list;
    all_classes(mark_classes);
    mark_generate = 1;
    window_begin();
    for (int i = 0; i < 12; i++) begin
      int d = list[random_range(0, list.size() - 1)];
      table_entry_t entry = table_model.current[d];
      table_stage(d, 1, entry.engine, entry.slot, 4'hF);
      table_model.dirty_word[d >> 2] = 1;
      table_flush();
      apb_write(REG_TABLE_ADDR, 32'(d >> 2));
      apb_write(REG_TABLE_CMD, TABLE_CMD_READ);
      apb_expect(REG_TABLE_RDATA_LO, table_model.current_word(d >> 2) & 64'hFFFF_FFFF, 32'hFFFF_FFFF, "table read-back in traffic");
      apb_expect(REG_TABLE_RDATA_HI, table_model.current_word(d >> 2) >> 32, 32'hFFFF_FFFF, "table read-back in traffic");
    end
    figure("enq_per_kcycle_table_writes", per_kcycle(window_enq));
    figure("marks_per_kcycle_table_writes", per_kcycle(window_marks));
    check_at_least("descriptors per 1000 cycles during table writes", per_kcycle(window_enq), FULL_RATE_PERMILLE);
    check_at_least("marks per 1000 cycles during table writes", per_kcycle(window_marks), FULL_RATE_PERMILLE);

    // Gaps in valid on both streams
    enq_permille  = 500;
    mark_permille = 500;
    wait_cycles(2000);
    drain(30000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Design review: load cases
  // ---------------------------------------------------------------------------
  task test_review_load();
    int list [$];
    int engine0 [$];
    int marked [$];
    int full_rate;
    int watched;
    int worst;
    longint alone;
    longint fewest;
    longint marked_bytes;
    longint bound;
    rate_state_t starts [$];
    txs_rate_envelope envelope;

    cycle_limit = 100000;
    link_defaults();
    bring_up();
    map_slots(4'hF, 0, 16, 4'hF, list);
    table_flush();

    // One class only: enqueues and nominations per cycle
    enq_destinations = list;
    enq_classes = '{0};
    enq_bytes_low  = 512;
    enq_bytes_high = 2047;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(400);
    window_begin();
    wait_cycles(3000);
    fewest = window_grants_engine[0];
    for (int e = 1; e < ENGINES; e++) if (window_grants_engine[e] < fewest) fewest = window_grants_engine[e];
    figure("one_class_enq_per_kcycle", per_kcycle(window_enq));
    figure("one_class_nominations_per_kcycle", per_kcycle(fewest));
    check_at_least("one class: descriptors per 1000 cycles", per_kcycle(window_enq), FULL_RATE_PERMILLE);
    for (int e = 0; e < ENGINES; e++)
      check_at_least($sformatf("one class: engine %0d nominations per 1000 cycles", e),
                     per_kcycle(window_grants_engine[e]), FULL_RATE_PERMILLE);
    drain(20000);
    check_registers();

    // A class starved of credit beside one at full rate
    link_set_withhold(0, 1);
    link_set_withhold(1, 1);
    enq_classes = '{0, 0, 0, 1};
    enq_bytes_low  = 1024;
    enq_bytes_high = 2047;
    enq_generate   = 1;
    wait_cycles(300);
    link_set_withhold(0, 0);
    wait_cycles(200);
    window_begin();
    wait_cycles(2000);
    figure("starved_class_beside_grants_per_kcycle", per_kcycle(window_grants_class[0]));
    check_at_least("class 0 grants per 1000 cycles beside a starved class 1",
                   per_kcycle(window_grants_class[0]), ENGINES * FULL_RATE_PERMILLE);
    if (window_grants_class[1] != 0) fail("class 1 granted with its credit withheld");
    traffic_stop();
    wait_sources_empty();
    link_set_withhold(1, 0);
    drain(30000);
    check_registers();

    // Most destinations of engine 0 rate-limited beside one at full rate.
    // The full-rate destination alone sets the reference: one queue takes
    // up to four offers a visit and then waits for its outcomes.
    clean_slate();
    map_engine(0, 0, 0, 64, 4'hF, engine0);
    table_flush();
    for (int i = 1; i < engine0.size(); i++) marked.push_back(engine0[i]);
    watched = engine0[0];
    set_engine_register(0, ENG_BUCKET, 1024);
    set_engine_register(0, ENG_MARK_GAIN, 1);
    enq_destinations = '{watched};
    enq_classes = '{0};
    enq_bytes_low  = 4096;
    enq_bytes_high = 4096;
    enq_interval   = 16;
    enq_generate   = 1;
    wait_cycles(600);
    window_begin();
    wait_cycles(2000);
    alone = per_kcycle(window_grants_engine[0]);
    figure("rate_limited_reference_grants_per_kcycle", alone);
    enq_generate = 0;
    mark_destinations = marked;
    mark_classes = '{0};
    mark_sequential = 1;
    mark_interval = 2;
    mark_generate = 1;
    wait_cycles(1600);
    foreach (marked[i])
      for (int k = 0; k < 4; k++) enqueue_now(marked[i], 0, 4096);
    enq_generate   = 1;
    wait_cycles(600);
    window_begin();
    wait_cycles(4000);
    marked_bytes = 0;
    foreach (marked[i]) marked_bytes += window_bytes_destination[marked[i]];

    // Every marked destination has taken at least sixteen marks before the
    // window, over at most two recovery periods, and marks keep coming, so
    // its target rate only falls.
    envelope = new(rate_params[0]);
    starts.push_back(rate_initial(rate_params[0]));
    envelope.burst(starts, 16, 2);
    full_rate = 0;
    foreach (envelope.outcomes[i])
      if (envelope.outcomes[i].target > full_rate) full_rate = envelope.outcomes[i].target;
    bound = marked.size() * rate_window_bound(rate_params[0], full_rate, int'(window_cycles()));
    figure("rate_limited_engine_grants_per_kcycle", per_kcycle(window_grants_engine[0]));
    figure("rate_limited_full_destination_grants_per_kcycle", per_kcycle(window_grants_destination[watched]));
    figure("rate_limited_marked_bytes", marked_bytes);
    figure("rate_limited_marked_bound", bound);
    check_at_least("engine 0 grants per 1000 cycles with 63 of 64 destinations rate-limited",
                   per_kcycle(window_grants_engine[0]), (alone * 9) / 10);
    check_at_most("bytes granted to 63 rate-limited destinations", marked_bytes, bound);
    mark_sequential = 0;
    mark_interval = 0;
    enq_interval = 0;
    clean_slate();

    // Revisits while marks to one slot arrive at one per two cycles
    list.delete();
    map_slots(4'hF, 0, 16, 4'hF, list);
    table_stage(destination_of(0, 200), 1, 0, 200, 4'hF);
    table_flush();
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 512;
    enq_bytes_high = 2047;
    enq_permille   = 1000;
    enq_generate   = 1;
    mark_destinations = '{destination_of(0, 200)};
    all_classes(mark_classes);
    mark_interval = 2;
    mark_generate = 1;
    wait_cycles(1200);
    clear_revisit_max();
    window_begin();
    wait_cycles(3000);
    fewest = window_grants_engine[0];
    for (int e = 1; e < ENGINES; e++) if (window_grants_engine[e] < fewest) fewest = window_grants_engine[e];
    figure("one_slot_marks_nominations_per_kcycle", per_kcycle(fewest));
    for (int e = 0; e < ENGINES; e++)
      check_at_least($sformatf("engine %0d nominations per 1000 cycles with marks to one slot", e),
                     per_kcycle(window_grants_engine[e]), FULL_RATE_PERMILLE);
    check_revisit_max("marks to one slot at one per two cycles", worst);
    figure("one_slot_marks_revisit_max_cycles", worst);
    mark_interval = 0;
    drain(30000);
    check_registers();

    sched_shares();
  endtask

  // ---------------------------------------------------------------------------
  // Design review: rate rules, rings, core reset
  // ---------------------------------------------------------------------------
  // Bytes of one destination in windows until it reaches `target` bytes
  task wait_recovery(int destination, longint target, longint limit, longint since, output longint taken);
    taken = -1;
    while (cycle - since < limit) begin
      window_begin();
      wait_cycles(256);
      if (window_bytes_destination[destination] >= target) begin
        taken = cycle - since;
        return;
      end
    end
  endtask

  task test_review_rate();
    int list [$];
    int lone;
    int period;
    int steps;
    longint baseline;
    longint bytes;
    longint bound;
    longint last_mark;
    longint taken;
    longint elapsed;
    rate_state_t starts [$];
    rate_state_t later [$];
    txs_rate_envelope burst;
    txs_rate_envelope single;

    cycle_limit = 100000;
    link_defaults();
    bring_up();

    // One destination backlogged in every class, so that it can take
    // an offer every cycle
    lone = destination_of(0, 10);
    table_stage(lone, 1, 0, 10, 4'hF);
    table_flush();
    set_engine_register(0, ENG_BUCKET, 2048);
    set_engine_register(0, ENG_RECOVERY_PERIOD, 1024);
    set_engine_register(0, ENG_FAST_STAGES, 0);
    set_engine_register(0, ENG_RATE_INCREASE, 4095);
    period = effective_period(rate_params[0]);
    for (int c = 0; c < num_classes; c++)
      for (int k = 0; k < 4; k++) enqueue_now(lone, c, 4096);
    enq_destinations = '{lone};
    all_classes(enq_classes);
    enq_bytes_low  = 1024;
    enq_bytes_high = 1024;
    enq_interval   = 4;
    enq_generate   = 1;
    wait_cycles(1500);
    window_begin();
    wait_cycles(1024);
    baseline = window_bytes_destination[lone];
    figure("lone_destination_bytes_per_kcycle", per_kcycle(baseline));

    // Marks while the destination is granted every cycle: each mark meets
    // debits of the same slot in the rate lane
    mark_destinations = '{lone};
    mark_classes = '{0};
    mark_interval = 16;
    mark_remaining = 32;
    mark_generate = 1;
    wait (mark_remaining == 0 && !mark_presenting);
    last_mark = mark_accept_cycles[$];
    mark_generate = 0;
    mark_interval = 0;
    mark_remaining = -1;
    burst = new(rate_params[0]);
    starts.push_back(rate_initial(rate_params[0]));
    burst.burst(starts, 32, 2);

    // The rate falls
    wait_cycles(last_mark + 64 - cycle);
    window_begin();
    wait_cycles(512);
    bytes = window_bytes_destination[lone];
    bound = rate_window_bound(rate_params[0], burst.highest, 512);
    figure("burst_fall_bytes", bytes);
    figure("burst_fall_bound", bound);
    check_at_most("bytes in 512 cycles after 32 marks", bytes, bound);

    // And recovers in the time the model gives
    steps = burst.steps_to_reach(2040, 64);
    wait_recovery(lone, (85 * baseline) / 400, (steps + 1) * period + 4096, last_mark, taken);
    figure("burst_recovery_cycles", taken);
    figure("burst_recovery_bound", (steps + 1) * period + 4096);
    if (taken < 0) fail($sformatf("no recovery within %0d cycles of the last mark", (steps + 1) * period + 4096));

    // One mark after the recovery
    wait_cycles(2 * period);
    elapsed = cycle - last_mark;
    burst.recover_range(int'(elapsed / period) - 1, int'(elapsed / period) + 1, later);
    single = new(rate_params[0]);
    single.burst(later, 1, 1);
    mark_now(lone, 0);
    wait (mark_fifo.size() == 0 && !mark_presenting);
    last_mark = mark_accept_cycles[$];
    wait_cycles(last_mark + 64 - cycle);
    window_begin();
    wait_cycles(512);
    bytes = window_bytes_destination[lone];
    bound = rate_window_bound(rate_params[0], single.highest, 512);
    figure("single_mark_fall_bytes", bytes);
    figure("single_mark_fall_bound", bound);
    check_at_most("bytes in 512 cycles after a single mark", bytes, bound);
    steps = single.steps_to_reach(2040, 64);
    wait_recovery(lone, (85 * baseline) / 400, (steps + 1) * period + 4096, last_mark, taken);
    figure("single_mark_recovery_cycles", taken);
    if (taken < 0) fail($sformatf("no recovery within %0d cycles of a single mark", (steps + 1) * period + 4096));
    drain(40000);
    restore_engine_registers();
    check_registers();

    // Rotation beside activation in one class and in classes 0 and 1 of one ring macro
    list.delete();
    map_slots(4'hF, 16, 16, 4'hF, list);
    for (int e = 0; e < ENGINES; e++)
      for (int c = 0; c < num_classes; c++) table_stage(destination_of(e, c), 1, e, c, 4'hF);
    table_flush();
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 128;
    enq_permille   = 800;
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < num_classes; c++)
          for (int k = 0; k < 4; k++) enqueue_now(destination_of(e, c), c, 4096);
      enq_generate = 1;
      wait_cycles(1000);
    end
    drain(30000);
    check_registers();

    // Core reset in traffic: the credit counters restart at zero and the
    // link returns its whole buffer space
    enq_destinations = list;
    enq_bytes_low  = 64;
    enq_bytes_high = 1024;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(random_range(500, 1000));
    link_init_delay = 500;
    #(real'(random_range(0, 999)) / 1000.0);
    core_reset_pulse(RESET_MIN_NS + random_range(0, 40));
    wait_core_up();
    for (int s = 0; s < SUBLINKS; s++)
      apb_expect(credit_register(s, 0), 32'h0, 32'hFFF, "credit before the link returns its buffer");
    traffic_stop();
    wait_sources_empty();
    while (!link_idle()) wait_cycles(8);
    wait_cycles(20);
    check_credit_registers();
    link_init_delay = 0;
    table_restore();
    enq_generate = 1;
    wait_cycles(1000);
    drain(20000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Sublink, mark, bank and small-grant cases
  // ---------------------------------------------------------------------------
  task test_cases();
    int list [$];
    int narrow [$];
    int only0;
    int big;
    int big_same;
    int marked;
    longint fewest;
    longint bytes;
    longint bound;
    longint start;
    longint delay;
    longint worst_delay;
    longint gap;
    longint last_big;
    int full_rate;
    int one_bank_bound;
    longint one_bank_rate [ENGINES];
    bit four_flit_left;
    bit others;
    bit [31:0] data;
    rate_state_t starts [$];
    txs_rate_envelope envelope;

    // One-bank enqueue bound, judged only when asked for
    one_bank_bound = 0;
    if ($test$plusargs("one_bank_check")) one_bank_bound = 1000;
    void'($value$plusargs("one_bank_check=%d", one_bank_bound));

    cycle_limit = 170000;
    link_defaults();
    link_init_hold = 1;
    bring_up();
    map_slots(4'hF, 0, 64, 4'hF, list);
    table_flush();

    // One new queue per cycle when every queue holds one 64-byte record
    foreach (list[i])
      for (int c = 0; c < num_classes; c++) enqueue_now(list[i], c, 64);
    wait_sources_empty();
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 64;
    enq_permille   = 1000;
    enq_generate   = 1;
    link_release_initial();
    wait_cycles(40);
    window_begin();
    wait_cycles(200);
    fewest = window_grants_engine[0];
    for (int e = 1; e < ENGINES; e++) if (window_grants_engine[e] < fewest) fewest = window_grants_engine[e];
    figure("single_record_nominations_per_kcycle", per_kcycle(fewest));
    for (int e = 0; e < ENGINES; e++)
      check_at_least($sformatf("engine %0d nominations per 1000 cycles over one-record queues", e),
                     per_kcycle(window_grants_engine[e]), FULL_RATE_PERMILLE);
    drain(20000);
    check_registers();

    // Short records to slots of one backlog bank, which fetches, settles and
    // enqueues share, so ended visits wait for their settles
    for (int e = 0; e < ENGINES; e++) begin
      narrow.delete();
      for (int slot = 0; slot < 64; slot += 4) narrow.push_back(destination_of(e, slot));
      enq_destinations = narrow;
      enq_bytes_low  = 64;
      enq_bytes_high = 320;
      enq_generate   = 1;
      window_begin();
      wait_cycles(1500);
      one_bank_rate[e] = per_kcycle(window_enq);
      figure($sformatf("engine_%0d_one_bank_enq_per_kcycle", e), one_bank_rate[e]);
    end
    if (one_bank_bound > 0)
      for (int e = 0; e < ENGINES; e++)
        check_at_least($sformatf("engine %0d descriptors per 1000 cycles to slots of one backlog bank", e),
                       one_bank_rate[e], one_bank_bound);
    drain(20000);
    check_registers();

    // A class head whose only allowed sublink has no credit
    only0 = destination_of(0, 0);
    table_stage(only0, 1, 0, 0, 4'b0001);
    for (int slot = 1; slot < 16; slot++) table_stage(destination_of(0, slot), 1, 0, slot, 4'b1110);
    table_flush();
    for (int c = 0; c < num_classes; c++) begin
      link_withhold[0][c] = 1;
      for (int k = 0; k < 8; k++) enqueue_now(only0, c, 4096);
    end
    narrow.delete();
    for (int slot = 1; slot < 16; slot++) narrow.push_back(destination_of(0, slot));
    enq_destinations = narrow;
    all_classes(enq_classes);
    enq_bytes_low  = 1024;
    enq_bytes_high = 4096;
    enq_interval   = 8;
    enq_generate   = 1;
    wait_cycles(600);
    window_begin();
    wait_cycles(2000);
    figure("blocked_head_other_grants_per_kcycle", per_kcycle(window_grants_engine[0] - window_grants_destination[only0]));
    check_at_least("engine 0 grants per 1000 cycles beside a head without credit",
                   per_kcycle(window_grants_engine[0]), FULL_RATE_PERMILLE);
    if (window_grants_destination[only0] != 0) fail("a destination allowed only sublink 0 granted without its credit");
    for (int c = 0; c < num_classes; c++) link_withhold[0][c] = 0;
    enq_interval = 0;
    drain(30000);
    check_registers();

    // An enqueue to a bank whose only active slot is granted every cycle
    table_stage(destination_of(0, 0), 1, 0, 0, 4'hF);
    for (int k = 1; k <= 8; k++) table_stage(destination_of(0, 4 * k), 1, 0, 4 * k, 4'hF);
    table_flush();
    for (int c = 0; c < num_classes; c++)
      for (int k = 0; k < 32; k++) enqueue_now(destination_of(0, 0), c, 4096);
    wait_cycles(200);
    worst_delay = 0;
    for (int k = 1; k <= 8; k++) begin
      int fresh = destination_of(0, 4 * k);
      window_begin();
      enqueue_now(fresh, 0, 64);
      wait (enq_fifo.size() == 0 && !enq_presenting);
      start = cycle;
      while (first_grant_cycle[fresh] < 0 && cycle - start < 1000) wait_cycles(1);
      delay = first_grant_cycle[fresh] < 0 ? 1000 : first_grant_cycle[fresh] - start;
      if (delay > worst_delay) worst_delay = delay;
      wait_cycles(100);
    end
    figure("busy_bank_enqueue_to_grant_cycles", worst_delay);
    check_at_most("cycles from a descriptor to slot 4k to its grant while slot 0 is granted", worst_delay, 200);
    drain(30000);
    check_registers();

    // Two engines whose allowed sublinks collide
    for (int slot = 0; slot < 16; slot++) begin
      table_stage(destination_of(0, slot), 1, 0, slot, slot < 8 ? 4'b0001 : 4'b0010);
      table_stage(destination_of(1, slot), 1, 1, slot, 4'b0011);
      table_stage(destination_of(2, slot), 1, 2, slot, 4'hF);
      table_stage(destination_of(3, slot), 1, 3, slot, 4'hF);
    end
    table_flush();
    narrow.delete();
    for (int slot = 0; slot < 16; slot++)
      for (int e = 0; e < ENGINES; e++) narrow.push_back(destination_of(e, slot));
    enq_destinations = narrow;
    enq_classes = '{0};
    enq_bytes_low  = 768;
    enq_bytes_high = 2047;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(600);
    window_begin();
    wait_cycles(2000);
    figure("colliding_sublinks_grants_per_kcycle", per_kcycle(window_grants));
    check_at_least("grants per 1000 cycles with colliding allowed sublinks", per_kcycle(window_grants),
                   ENGINES * FULL_RATE_PERMILLE);
    drain(40000);
    check_registers();

    // Two engines prefer sublink 0, and the one with the wider mask, matched
    // last, leaves it for sublink 3, the last of its mask after the named
    // one. Each engine takes that place in turn.
    narrow.delete();
    for (int slot = 0; slot < 4; slot++)
      for (int e = 0; e < ENGINES; e++) narrow.push_back(destination_of(e, slot));
    enq_destinations = narrow;
    enq_generate = 1;
    for (int wide = 0; wide < ENGINES; wide++) begin
      bit [7:0] preferred = '0;
      for (int k = 1; k < ENGINES; k++) preferred[2 * ((wide + k) % ENGINES) +: 2] = 2'(k - 1);
      apb_write(REG_SUBLINK_PREF, 32'(preferred));
      for (int slot = 0; slot < 4; slot++)
        for (int k = 0; k < ENGINES; k++) begin
          int e = (wide + k) % ENGINES;
          table_stage(destination_of(e, slot), 1, e, slot, k == 0 ? 4'b1001 : 4'(1 << (k - 1)));
        end
      table_flush();
      wait_cycles(600);
      window_begin();
      wait_cycles(1000);
      figure($sformatf("engine_%0d_wrapped_sublink_grants_per_kcycle", wide), per_kcycle(window_grants));
      check_at_least($sformatf("grants per 1000 cycles with engine %0d on the last sublink of its mask", wide),
                     per_kcycle(window_grants), ENGINES * FULL_RATE_PERMILLE);
    end
    drain(40000);
    apb_write(REG_SUBLINK_PREF, 32'hE4);
    check_registers();

    // Small grants beside a four-flit offer when the link returns one flit at a time
    link_buffer[0][0] = 8;
    clean_slate();
    link_single_flit = 1;
    narrow.delete();
    for (int slot = 0; slot < 16; slot++) begin
      table_stage(destination_of(0, slot), 1, 0, slot, 4'b0001);
      narrow.push_back(destination_of(0, slot));
    end
    big = destination_of(1, 0);
    big_same = destination_of(0, 100);
    table_stage(big, 1, 1, 0, 4'b0001);
    table_stage(big_same, 1, 0, 100, 4'b0001);
    table_flush();
    for (int k = 0; k < 64; k++) begin
      enqueue_now(big, 0, 256);
      enqueue_now(big_same, 0, 256);
    end
    enq_destinations = narrow;
    enq_classes = '{0};
    enq_bytes_low  = 64;
    enq_bytes_high = 64;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait (enq_fifo.size() == 0 && !enq_presenting);
    window_begin();
    start = cycle;
    last_big = cycle;
    gap = 0;
    while ((queues.waiting(big, 0) > 0 || queues.waiting(big_same, 0) > 0) && cycle - start < 10000) begin
      longint seen = window_grants_destination[big] + window_grants_destination[big_same];
      wait_cycles(1);
      if (window_grants_destination[big] + window_grants_destination[big_same] != seen) last_big = cycle;
      if (cycle - last_big > gap) gap = cycle - last_big;
    end
    figure("four_flit_drain_cycles", cycle - start);
    figure("four_flit_longest_wait_cycles", gap);
    figure("four_flit_other_engine_grants", window_grants_destination[big]);
    figure("four_flit_same_engine_grants", window_grants_destination[big_same]);
    figure("four_flit_one_flit_grants", window_grants_class[0] - window_grants_destination[big] - window_grants_destination[big_same]);
    apb_read(engine_register(1, ENG_OFFERS), data);
    figure("four_flit_engine1_offers", data);
    apb_read(engine_register(1, ENG_GRANTED), data);
    figure("four_flit_engine1_granted", data);
    four_flit_left = queues.waiting(big, 0) > 0 || queues.waiting(big_same, 0) > 0;

    // Once the one-flit stream stops, engine 0's four-flit queue is served
    // at the latest when it is alone on sublink 0, and alone it takes a
    // grant at least every 32 cycles: 17 for 4 flits to return and be
    // granted, 15 for its next visit.
    traffic_stop();
    wait_sources_empty();
    start = cycle;
    others = 1;
    while (others && queues.waiting(big_same, 0) > 0 && cycle - start <= 30000) begin
      wait_cycles(1);
      others = queues.waiting(big, 0) > 0;
      foreach (narrow[i]) if (queues.waiting(narrow[i], 0) > 0) others = 1;
    end
    figure("four_flit_stopped_shared_cycles", cycle - start);
    if (others && queues.waiting(big_same, 0) > 0) fail("other queues of sublink 0 still hold bytes after 30000 cycles");
    bound = 32 * ((queues.waiting(big_same, 0) + 255) / 256 + 1);
    start = cycle;
    while (queues.waiting(big_same, 0) > 0 && cycle - start <= bound) wait_cycles(1);
    figure("four_flit_alone_drain_cycles", cycle - start);
    figure("four_flit_alone_drain_bound", bound);
    check_at_most("cycles for engine 0's four-flit queue to drain once alone on its sublink", cycle - start, bound);

    if (four_flit_left)
      fail("four-flit offers starved beside one-flit grants");
    check_at_most("cycles between grants of four-flit offers", gap, 2000);
    drain(30000);
    link_single_flit = 0;
    link_buffer[0][0] = LINK_BUFFER;
    check_registers();

    // Marks at one per cycle to one destination that is granted every cycle
    clean_slate();
    marked = destination_of(0, 20);
    table_stage(marked, 1, 0, 20, 4'hF);
    table_flush();
    for (int c = 0; c < num_classes; c++)
      for (int k = 0; k < 4; k++) enqueue_now(marked, c, 4096);
    enq_destinations = '{marked};
    all_classes(enq_classes);
    enq_bytes_low  = 1024;
    enq_bytes_high = 1024;
    enq_interval   = 4;
    enq_generate   = 1;
    wait_cycles(500);
    mark_destinations = '{marked};
    all_classes(mark_classes);
    mark_permille = 1000;
    mark_generate = 1;
    wait_cycles(1024);
    window_begin();
    wait_cycles(1024);
    bytes = window_bytes_destination[marked];

    // The bound assumes at least sixteen mark ops in the first 1024 cycles
    // of marks. While marks go on, the target rate only falls.
    envelope = new(rate_params[0]);
    starts.push_back(rate_initial(rate_params[0]));
    envelope.burst(starts, 16, 2);
    full_rate = 0;
    foreach (envelope.outcomes[i])
      if (envelope.outcomes[i].target > full_rate) full_rate = envelope.outcomes[i].target;
    bound = rate_window_bound(rate_params[0], full_rate, 1024);
    figure("marked_every_cycle_bytes", bytes);
    figure("marked_every_cycle_bound", bound);
    check_at_most("bytes in 1024 cycles to a destination marked every cycle", bytes, bound);
    apb_read(engine_register(0, ENG_MARKS), data);
    figure("marked_every_cycle_mark_ops", data);
    enq_interval = 0;
    clean_slate();

    // Traffic after all of it
    list.delete();
    map_slots(4'hF, 0, 16, 4'hF, list);
    table_flush();
    enq_destinations = list;
    all_classes(enq_classes);
    enq_bytes_low  = 64;
    enq_bytes_high = 2047;
    enq_permille   = 1000;
    enq_generate   = 1;
    wait_cycles(1000);
    drain(20000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Class shares, rate accounting and the revisit scanner
  // ---------------------------------------------------------------------------
  // Deficit weighted round robin: with every class of engine 0 backlogged,
  // each class takes bytes in proportion to its quantum (at least 256). A
  // quantum of 257 leaves a class one byte past each 256-byte offer, so it
  // keeps its share only if a turn's overrun is carried into the next.
  task class_shares();
    int     list [$];
    int     quanta [2][PORT_CLASSES];
    longint weight_sum;
    longint total;
    longint expected;
    longint slack;

    list.delete();
    map_slots(4'b0001, 0, 8, 4'hF, list);
    table_flush();
    foreach (list[i])
      for (int c = 0; c < num_classes; c++)
        for (int k = 0; k < 2; k++) enqueue_now(list[i], c, 65535);
    wait_sources_empty();

    // Two sets, so that every class has a quantum well above 256 in one
    quanta = '{'{257, 1000, 2600, 100, 2048, 2048, 2048, 2048}, '{2600, 100, 257, 1000, 2048, 2048, 2048, 2048}};
    for (int set = 0; set < 2; set++) begin
      weight_sum = 0;
      for (int c = 0; c < num_classes; c++) begin
        set_engine_register(0, ENG_QUANTUM + 8'(4 * c), quanta[set][c]);
        weight_sum += quanta[set][c] < 256 ? 256 : quanta[set][c];
      end
      wait_cycles(100);
      window_begin();
      wait_cycles(2000);

      total = 0;
      for (int c = 0; c < num_classes; c++) total += window_bytes_engine_class[0][c];
      figure($sformatf("class_share_%0d_bytes_per_kcycle", set), per_kcycle(total));
      check_at_least("engine 0 bytes per 1000 cycles with every class backlogged", per_kcycle(total), 250 * FULL_RATE_PERMILLE);
      slack = total / 40 + 512;
      for (int c = 0; c < num_classes; c++) begin
        expected = (total * (quanta[set][c] < 256 ? 256 : quanta[set][c])) / weight_sum;
        figure($sformatf("class_share_%0d_class_%0d_bytes", set, c), window_bytes_engine_class[0][c]);
        if (window_bytes_engine_class[0][c] < expected - slack || window_bytes_engine_class[0][c] > expected + slack)
          fail($sformatf("class %0d of engine 0 took %0d of %0d bytes with quantum %0d, expected %0d +- %0d",
                         c, window_bytes_engine_class[0][c], total, quanta[set][c], expected, slack));
      end
    end
    clean_slate();
  endtask

  // Two destinations of engine 0, slot 4 in lane 0 and slot 1 in lane 1,
  // each marked sixteen times and then kept backlogged. With no increase and
  // a recovery period longer than the check, each keeps the rate that its
  // marks left, and over a long window it is granted that rate give or take
  // its bucket, the overshoot of a visit and a relink. Slot 0 of lane 0 runs
  // at full rate beside slot 4 in its class, so their visits alternate and
  // their debits meet in the lane.
  task rate_accounting();
    int          marked [$];
    int          feeder;
    int          marks = 16;
    int          cycles = 12000;
    int          rate;
    longint      expected;
    longint      bytes;
    bit [31:0]   data;
    rate_state_t state;

    feeder = destination_of(0, 0);
    marked = '{destination_of(0, 4), destination_of(0, 1)};
    table_stage(feeder, 1, 0, 0, 4'hF);
    foreach (marked[i]) table_stage(marked[i], 1, 0, marked[i] / ENGINES, 4'hF);
    table_flush();
    set_engine_register(0, ENG_RECOVERY_PERIOD, 65535);
    set_engine_register(0, ENG_FAST_STAGES, 7);
    set_engine_register(0, ENG_RATE_INCREASE, 0);

    // The new period starts at the next epoch, at most 2048 cycles away
    wait_cycles(2100);

    // Marks in pairs on consecutive cycles, each taken by an idle lane in the
    // cycle after it arrives, so none merges and the second sees the first
    marks_unmerged = 1;
    for (int k = 0; k < marks / 2; k++)
      foreach (marked[i]) begin
        mark_now(marked[i], 0);
        mark_now(marked[i], 0);
        wait_sources_empty();
        wait_cycles(8);
      end
    wait_cycles(20);
    apb_read(engine_register(0, ENG_MARKS), data);
    if (data != 32'(marks * marked.size()))
      fail($sformatf("engine 0 MARKS %0d after %0d marks that cannot merge", data, marks * marked.size()));
    state = rate_initial(rate_params[0]);
    for (int k = 0; k < marks; k++) state = rate_mark(state, rate_params[0]);
    rate = state.current;

    foreach (marked[i])
      for (int k = 0; k < 4; k++) enqueue_now(marked[i], i, 65535);
    enq_destinations = '{feeder};
    enq_classes = '{0};
    enq_bytes_low  = 4096;
    enq_bytes_high = 4096;
    enq_interval   = 16;
    enq_generate   = 1;
    wait_cycles(200);
    window_begin();
    wait_cycles(cycles);
    expected = (longint'(rate) * cycles) / 8;
    figure("marked_rate", rate);
    figure("marked_rate_expected_bytes", expected);
    foreach (marked[i]) begin
      bytes = window_bytes_destination[marked[i]];
      figure($sformatf("marked_rate_slot_%0d_bytes", marked[i] / ENGINES), bytes);
      check_at_most($sformatf("bytes in %0d cycles to slot %0d of engine 0 after %0d marks", cycles, marked[i] / ENGINES, marks),
                    bytes, expected + rate_params[0].bucket + 16 * GRANT_BYTES_MAX);
      check_at_least($sformatf("bytes in %0d cycles to slot %0d of engine 0 after %0d marks", cycles, marked[i] / ENGINES, marks),
                     bytes, expected - rate_params[0].bucket - 16 * GRANT_BYTES_MAX);
    end
    enq_interval = 0;
    marks_unmerged = 0;
    clean_slate();
  endtask

  // Marks at one per cycle to eight words of lane 0 of one engine. Every other
  // word of the lane is revisited only when its revisit is overdue, after 4
  // busy cycles, so the scanner spends 5 cycles on each of them and a word
  // is back within 1 + 127 x 5 + 4 = 640 cycles.
  localparam int SCAN_BACK_CYCLES = 640;

  task scanner_under_marks(int engine, ref int marked[$]);
    bit [31:0] first;
    bit [31:0] again;
    bit [31:0] idle;

    marks_unmerged = 1;
    mark_destinations = marked;
    mark_classes = '{0};
    mark_sequential = 1;
    mark_next_index = 0;
    mark_permille = 1000;
    mark_generate = 1;

    // Words touched before the marks started may be passed over once
    wait_cycles(2 * SCAN_BACK_CYCLES);
    apb_write(engine_register(engine, ENG_REVISIT_MAX), 32'h0);
    wait_cycles(SCAN_BACK_CYCLES + 100);
    apb_read(engine_register(engine, ENG_REVISIT_MAX), first);
    figure($sformatf("engine_%0d_saturated_revisit_max_cycles", engine), first[9:0]);
    if (first[9:0] > SCAN_BACK_CYCLES + 4 || first[9:0] < SCAN_BACK_CYCLES / 2)
      fail($sformatf("engine %0d REVISIT_MAX %0d with lane 0 busy on eight words, expected about %0d", engine,
                     first[9:0], SCAN_BACK_CYCLES));

    mark_generate = 0;
    mark_sequential = 0;
    wait (!mark_presenting);

    // In an idle lane the scanner takes every cycle, 128 cycles a round, and
    // a write to another register clears nothing
    wait_cycles(2 * SCAN_BACK_CYCLES);
    apb_write(engine_register(engine, ENG_QUANTUM), 32'd2048);
    apb_read(engine_register(engine, ENG_REVISIT_MAX), again);
    if (again[9:0] < first[9:0])
      fail($sformatf("engine %0d REVISIT_MAX fell from %0d to %0d across a write to QUANTUM[0]", engine, first[9:0], again[9:0]));
    apb_write(engine_register(engine, ENG_REVISIT_MAX), 32'h0);
    wait_cycles(400);
    apb_read(engine_register(engine, ENG_REVISIT_MAX), idle);
    figure($sformatf("engine_%0d_idle_revisit_max_cycles", engine), idle[9:0]);
    if (idle[9:0] > 2 * 128 + 4)
      fail($sformatf("engine %0d REVISIT_MAX %0d in idle lanes after a clear, was %0d under marks", engine, idle[9:0], first[9:0]));
  endtask

  // Marks at one per cycle to every word of lane 0 in turn: the scanner steps
  // over each touched word, so the lane takes a mark in every cycle
  task marks_on_every_word(int engine, ref int every[$]);
    marks_unmerged = 1;
    mark_destinations = every;
    mark_classes = '{0};
    mark_sequential = 1;
    mark_next_index = 0;
    mark_permille = 1000;
    mark_generate = 1;
    wait_cycles(300);
    window_begin();
    wait_cycles(1000);
    figure($sformatf("engine_%0d_every_word_marks_per_kcycle", engine), per_kcycle(window_marks));
    check_at_least($sformatf("marks per 1000 cycles to every word of lane 0 of engine %0d in turn", engine),
                   per_kcycle(window_marks), FULL_RATE_PERMILLE);
    mark_generate = 0;
    mark_sequential = 0;
    wait (!mark_presenting);
  endtask

  // Marks at one per cycle to a destination in lane 1 that is granted every
  // cycle: its debits still reach the lane
  task marks_with_debits_lane_1();
    int          marked;
    int          full_rate;
    longint      bytes;
    longint      bound;
    rate_state_t starts [$];
    txs_rate_envelope envelope;

    marked = destination_of(0, 21);
    table_stage(marked, 1, 0, 21, 4'hF);
    table_flush();
    for (int c = 0; c < num_classes; c++)
      for (int k = 0; k < 4; k++) enqueue_now(marked, c, 4096);
    enq_destinations = '{marked};
    all_classes(enq_classes);
    enq_bytes_low  = 1024;
    enq_bytes_high = 1024;
    enq_interval   = 4;
    enq_generate   = 1;
    wait_cycles(500);
    mark_destinations = '{marked};
    all_classes(mark_classes);
    mark_permille = 1000;
    mark_generate = 1;
    wait_cycles(1024);
    window_begin();
    wait_cycles(1024);
    bytes = window_bytes_destination[marked];
    envelope = new(rate_params[0]);
    starts.push_back(rate_initial(rate_params[0]));
    envelope.burst(starts, 16, 2);
    full_rate = 0;
    foreach (envelope.outcomes[i])
      if (envelope.outcomes[i].target > full_rate) full_rate = envelope.outcomes[i].target;
    bound = rate_window_bound(rate_params[0], full_rate, 1024);
    figure("lane_1_marked_every_cycle_bytes", bytes);
    check_at_most("bytes in 1024 cycles to a lane 1 destination marked every cycle", bytes, bound);
    enq_interval = 0;
    clean_slate();
  endtask

  task test_lanes();
    int every [$];
    int marked [ENGINES][$];
    int pairs [$];

    cycle_limit = 130000;
    link_defaults();
    bring_up();

    class_shares();
    rate_accounting();
    marks_with_debits_lane_1();

    // Every even slot of engine 0, and eight even slots of each other engine,
    // marked in pairs whose lane words differ in one bit
    pairs = '{0, 16, 2, 18, 4, 20, 6, 22};
    for (int i = 0; i < 128; i++) begin
      int slot = 32 * (i / 16) + pairs[i % 8] + 8 * ((i / 8) % 2);
      table_stage(i, 1, 0, slot, 4'hF);
      every.push_back(i);
      if (i < 8) marked[0].push_back(i);
    end
    for (int e = 1; e < ENGINES; e++)
      foreach (pairs[k]) begin
        int d = 128 + 8 * (e - 1) + k;
        table_stage(d, 1, e, pairs[k], 4'hF);
        marked[e].push_back(d);
      end
    table_flush();
    for (int e = 0; e < ENGINES; e++) scanner_under_marks(e, marked[e]);

    // The same destinations on the even slots of each engine in turn
    for (int e = 1; e < ENGINES; e++)
      foreach (marked[e][k]) table_stage(marked[e][k], 0, e, pairs[k], 4'hF);
    table_flush();
    for (int e = 0; e < ENGINES; e++) begin
      if (e > 0) begin
        foreach (every[i]) table_stage(every[i], 1, e, table_model.current[every[i]].slot, 4'hF);
        table_flush();
      end
      marks_on_every_word(e, every);
    end
    wait_cycles(40);
    check_registers();
    marks_unmerged = 0;

    sched_turns();
  endtask

  // ---------------------------------------------------------------------------
  // Scheduler: class turns, class shares, credit return to grant
  // ---------------------------------------------------------------------------
  // Misses of these tests are gathered and reported at the end, so that
  // every case of a run prints its figures
  string misses [$];

  function void miss(string message);
    $display("MISS at cycle %0d: %s", cycle, message);
    misses.push_back(message);
  endfunction

  function void report_misses();
    if (misses.size() > 0) fail($sformatf("%0d checks missed, first: %s", misses.size(), misses[0]));
  endfunction

  // 256 flits of buffer for every class of every sublink, freed a cycle
  // after each grant, so that one engine's offers always find credit. The
  // first return waits for bring-up to read NUM_CLASSES.
  function void link_ample();
    link_defaults();
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < PORT_CLASSES; c++) link_buffer[s][c] = AMPLE_BUFFER;
    link_delay_low  = 1;
    link_delay_high = 1;
    link_init_hold  = 1;
  endfunction

  // The scheduler's cases follow other tests in their runs, so each starts
  // with a core reset and the link set up for it
  task sched_start();
    clean_slate();
    link_release_initial();
  endtask

  // Class 0 on one deep queue beside one short class-1 record every few
  // cycles. Each class-1 record ends a class-0 turn and empties its own
  // queue, and the engine goes on offering in every cycle.
  task sched_idle_case(string name, int class1_bytes, int class1_interval);
    int     engine;
    int     heavy_slot;
    int     light_slot;
    int     heavy;
    int     light;
    longint rate;

    cycle_limit += 12000;
    link_ample();
    sched_start();

    engine     = random_range(0, ENGINES - 1);
    heavy_slot = random_range(0, SLOTS - 1);
    light_slot = (heavy_slot + 1) % SLOTS;
    heavy      = destination_of(engine, heavy_slot);
    light      = destination_of(engine, light_slot);
    table_stage(heavy, 1, engine, heavy_slot, 4'hF);
    table_stage(light, 1, engine, light_slot, 4'hF);
    table_flush();
    for (int c = 0; c < num_classes; c++) set_engine_register(engine, ENG_QUANTUM + 8'(4 * c), 2048);

    // Six records outlast the window at one grant a cycle
    for (int k = 0; k < 6; k++) enqueue_now(heavy, 0, 65280);
    enq_destinations = '{light};
    enq_classes      = '{1};
    enq_bytes_low    = class1_bytes;
    enq_bytes_high   = class1_bytes;
    enq_interval     = class1_interval;
    enq_generate     = 1;
    wait_cycles(400);

    window_begin();
    wait_cycles(1000);
    rate = per_kcycle(window_grants_engine[engine]);
    figure($sformatf("%s_engine", name), engine);
    figure($sformatf("%s_engine_grants_per_kcycle", name), rate);
    figure($sformatf("%s_class_0_grants", name), window_grants_destination[heavy]);
    figure($sformatf("%s_class_1_grants", name), window_grants_destination[light]);
    figure($sformatf("%s_class_0_bytes_left", name), queues.waiting(heavy, 0));
    if (queues.waiting(heavy, 0) == 0)
      fail("class 0 ran out of backlog in the window, so the figure does not measure a backlogged engine");

    // No offer is refused with this credit, so one offer a cycle gives
    // 1,000 grants a kcycle. The bound leaves 1% for bubbles at visit ends.
    check_at_least($sformatf("engine %0d grants per 1000 cycles, class 0 backlogged beside %0d bytes of class 1 every %0d cycles",
                             engine, class1_bytes, class1_interval), rate, NO_IDLE_PERMILLE);
    enq_interval = 0;
    drain(20000);
    check_registers();
  endtask

  task sched_turns();
    sched_idle_case("turn_256_every_20", 256, 20);
    sched_idle_case("turn_512_every_20", 512, 20);
    sched_idle_case("turn_256_every_40", 256, 40);
    sched_next_queue();
    sched_blocked_behind();
    sched_blocked_behind(0);
    sched_fed_case("short_same_class", num_classes - 1, num_classes - 1, 20, 0, 2);
    sched_fed_case("fed_deep_queue", 0, 1, 1, 255, 3);
    drain(20000);
    check_registers();
    sched_short_queues();
    for (int c = 0; c < num_classes; c++) sched_short_queues_every(c);
    sched_deep_turns(num_classes - 1);
    sched_deep_behind();
    sched_kept_without_credit();
    sched_rear_context();
    report_misses();
  endtask

  // Longest time between grants of each destination over a window
  task grant_waits(int destinations[$], int cycles, output longint gap[$]);
    longint last [$];
    longint seen [$];

    gap.delete();
    foreach (destinations[i]) begin
      last.push_back(cycle);
      gap.push_back(0);
      seen.push_back(window_grants_destination[destinations[i]]);
    end
    repeat (cycles) begin
      wait_cycles(1);
      foreach (destinations[i]) begin
        if (window_grants_destination[destinations[i]] != seen[i]) begin
          seen[i] = window_grants_destination[destinations[i]];
          last[i] = cycle;
        end
        if (cycle - last[i] > gap[i]) gap[i] = cycle - last[i];
      end
    end
  endtask

  // In every class of every engine a deep queue, one allowed only sublink 0,
  // which never gets credit, and another deep queue, in that order. The
  // queue without credit is moved aside while the first queue's visit runs,
  // so the third queue is behind it after four offers and waits a few class
  // rounds at most.
  // With blocked = 0 the queue without credit is fetched first and heads
  // its class's buffer while another class offers, so it is moved aside
  // from the front, and both deep queues of each class are watched.
  task sched_blocked_behind(int blocked = 1);
    string  name = (blocked == 1) ? "blocked_behind" : "blocked_front";
    int     first [$];
    int     third [$];
    int     first_slot;
    longint gap [$];
    longint worst = 0;

    cycle_limit += 14000;
    link_ample();
    for (int c = 0; c < PORT_CLASSES; c++) link_withhold[0][c] = 1;
    sched_start();
    first_slot = random_range(0, SLOTS - 3 * num_classes);
    for (int e = 0; e < ENGINES; e++)
      for (int c = 0; c < num_classes; c++) begin
        int slot = first_slot + 3 * c;
        for (int k = 0; k < 3; k++)
          table_stage(destination_of(e, slot + k), 1, e, slot + k, (k == blocked) ? 4'b0001 : 4'b1110);
        first.push_back(destination_of(e, slot));
        third.push_back(destination_of(e, slot + 2));
        if (blocked == 0) third.push_back(destination_of(e, slot + 1));
      end
    table_flush();
    for (int k = 0; k < 3; k++)
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < num_classes; c++) enqueue_now(destination_of(e, first_slot + 3 * c + k), c, 65280);
    wait_sources_empty();
    wait_cycles(300);

    window_begin();
    grant_waits(third, 1500, gap);
    foreach (third[i]) begin
      int per = (blocked == 0) ? 2 : 1;
      if (gap[i] > worst) worst = gap[i];
      check_at_most($sformatf("cycles between grants of engine %0d class %0d's queue %0d, beside one without credit at place %0d",
                              i / per / num_classes, (i / per) % num_classes, (blocked == 0) ? 3 - i % 2 : 3, blocked + 1),
                    gap[i], NEXT_QUEUE_WAIT);
    end
    figure({name, "_longest_wait_cycles"}, worst);
    figure({name, "_first_grants"}, window_grants_destination[first[0]]);
    figure({name, "_third_grants"}, window_grants_destination[third[0]]);
    for (int c = 0; c < PORT_CLASSES; c++) link_withhold[0][c] = 0;
    drain(30000);
    check_registers();
  endtask

  // Two deep queues in each class of one engine, the second allowed only
  // sublink 3. A visit ends after four offers while the queue behind it is
  // ready, so the second queue of each class waits a few class rounds at
  // most, where a visit through the whole first record would take about
  // 1,000 cycles.
  task sched_next_queue();
    int     engine;
    int     first_slot;
    int     first [$];
    int     second [$];
    longint gap [$];

    cycle_limit += 12000;
    link_ample();
    sched_start();
    engine     = random_range(0, ENGINES - 1);
    first_slot = random_range(0, SLOTS - 2 * num_classes);
    for (int c = 0; c < num_classes; c++) begin
      first.push_back(destination_of(engine, first_slot + 2 * c));
      second.push_back(destination_of(engine, first_slot + 2 * c + 1));
      table_stage(first[c], 1, engine, first_slot + 2 * c, 4'hF);
      table_stage(second[c], 1, engine, first_slot + 2 * c + 1, 4'b1000);
    end
    table_flush();
    for (int c = 0; c < num_classes; c++) begin
      enqueue_now(first[c], c, 65280);
      enqueue_now(second[c], c, 65280);
    end
    wait_sources_empty();
    wait_cycles(300);

    window_begin();
    grant_waits(second, 1500, gap);
    figure("next_queue_engine", engine);
    for (int c = 0; c < num_classes; c++) begin
      figure($sformatf("next_queue_class_%0d_first_grants", c), window_grants_destination[first[c]]);
      figure($sformatf("next_queue_class_%0d_second_grants", c), window_grants_destination[second[c]]);
      figure($sformatf("next_queue_class_%0d_longest_wait_cycles", c), gap[c]);
      check_at_most($sformatf("cycles between grants of class %0d's second queue, allowed only sublink 3, behind a deep queue",
                              c), gap[c], NEXT_QUEUE_WAIT);
    end
    drain(20000);
    check_registers();
  endtask

  // Longest run of cycles without a grant of one engine
  function void follow_engine_gap(int engine, ref longint seen, ref longint last, ref longint gap);
    if (count_grants_engine[engine] != seen) begin
      seen = count_grants_engine[engine];
      last = cycle;
    end
    if (cycle - last > gap) gap = cycle - last;
  endfunction

  // Deep queue at slot 10 beside 256 bytes every 20 cycles at slot 11, each
  // in its given class. When it starts with one record and is fed, its
  // fetched bytes run out about every 270 cycles while its queue holds more.
  task sched_fed_case(string name, int deep_class, int short_class, int records, int feed_interval, int windows);
    int     warm = 400;
    int     engine;
    int     deep;
    int     short_queue;
    longint seen;
    longint last;
    longint counted;
    longint grants;
    longint gap = 0;
    longint lowest = 1000;

    cycle_limit += 12000;
    link_ample();
    sched_start();

    engine      = random_range(0, ENGINES - 1);
    deep        = destination_of(engine, 10);
    short_queue = destination_of(engine, 11);
    table_stage(deep, 1, engine, 10, 4'hF);
    table_stage(short_queue, 1, engine, 11, 4'hF);
    table_flush();

    for (int k = 0; k < records; k++) enqueue_now(deep, deep_class, 65280);
    enq_destinations = '{short_queue};
    enq_classes      = '{short_class};
    enq_bytes_low    = 256;
    enq_bytes_high   = 256;
    enq_interval     = 20;
    enq_generate     = 1;

    // Windows of 1000 cycles after the warm-up
    for (int k = 1; k <= warm + 1000 * windows; k++) begin
      wait_cycles(1);
      if (feed_interval > 0 && k % feed_interval == 0) enqueue_now(deep, deep_class, 65280);
      if (k == warm) begin
        window_begin();
        seen    = count_grants_engine[engine];
        counted = seen;
        last    = cycle;
      end
      else if (k > warm) begin
        follow_engine_gap(engine, seen, last, gap);
        if ((k - warm) % 1000 == 0) begin
          grants = seen - counted;
          counted = seen;
          figure($sformatf("%s_window_%0d_grants", name, (k - warm) / 1000), grants);
          if (grants < lowest) lowest = grants;
        end
      end
    end

    figure($sformatf("%s_engine", name), engine);
    figure($sformatf("%s_fewest_grants_per_kcycle", name), lowest);
    figure($sformatf("%s_longest_idle_cycles", name), gap);
    figure($sformatf("%s_deep_grants", name), window_grants_destination[deep]);
    figure($sformatf("%s_short_grants", name), window_grants_destination[short_queue]);
    figure($sformatf("%s_deep_bytes_left", name), queues.waiting(deep, deep_class));
    if (queues.waiting(deep, deep_class) == 0)
      fail($sformatf("%s: the deep queue ran out of backlog, so the windows do not measure a backlogged engine", name));
    if (lowest < NO_IDLE_PERMILLE)
      miss($sformatf("%s: engine %0d took %0d grants in a window of 1000 cycles, deep queue beside 256 bytes of class %0d every 20 cycles, expected at least %0d",
                     name, engine, lowest, short_class, NO_IDLE_PERMILLE));
    if (gap > NO_IDLE_GAP)
      miss($sformatf("%s: engine %0d went %0d cycles without a grant while backlogged, expected at most %0d",
                     name, engine, gap, NO_IDLE_GAP));
    traffic_stop();
    enq_interval = 0;
  endtask

  // Deep queue beside three 768-byte queues of its class, in rounds that
  // outlast the deep queue's return
  task sched_short_queues();
    int     rounds = 4;
    int     round_cycles = 120;
    int     engine;
    int     deep;
    int     shorts [$];
    longint seen;
    longint last;
    longint gap = 0;
    longint short_grants = 0;

    cycle_limit += 6000;
    link_ample();
    sched_start();

    engine = random_range(0, ENGINES - 1);
    deep   = destination_of(engine, 10);
    table_stage(deep, 1, engine, 10, 4'hF);
    for (int slot = 11; slot < 14; slot++) begin
      table_stage(destination_of(engine, slot), 1, engine, slot, 4'hF);
      shorts.push_back(destination_of(engine, slot));
    end
    table_flush();
    for (int k = 0; k < 4; k++) enqueue_now(deep, 0, 65280);
    wait_sources_empty();
    wait_cycles(300);

    window_begin();
    for (int r = 0; r < rounds; r++) begin
      foreach (shorts[i]) enqueue_now(shorts[i], 0, 768);
      seen = count_grants_engine[engine];
      last = cycle;
      repeat (round_cycles) begin
        wait_cycles(1);
        follow_engine_gap(engine, seen, last, gap);
      end
      foreach (shorts[i])
        if (queues.waiting(shorts[i], 0) > 0)
          fail($sformatf("short queue at destination %0d still holds %0d bytes after %0d cycles, so the round does not measure its end",
                         shorts[i], queues.waiting(shorts[i], 0), round_cycles));
    end

    foreach (shorts[i]) short_grants += window_grants_destination[shorts[i]];
    figure("short_queues_engine", engine);
    figure("short_queues_grants_per_kcycle", per_kcycle(window_grants_engine[engine]));
    figure("short_queues_short_grants", short_grants);
    figure("short_queues_longest_idle_cycles", gap);
    if (queues.waiting(deep, 0) == 0)
      fail("the deep queue beside short queues ran out of backlog, so the rounds do not measure a backlogged engine");
    if (gap > NO_IDLE_GAP)
      miss($sformatf("engine %0d went %0d cycles without a grant, deep queue beside three 768-byte queues of its class, expected at most %0d",
                     engine, gap, NO_IDLE_GAP));
    drain(20000);
    check_registers();
  endtask

  // The short-queue case on all four engines at once, in one class: a deep
  // queue at slot 10 and three 768-byte queues at slots 11 to 13 of each
  // engine, enqueued together in every round. Each engine goes on offering
  // while the short queues end, and each short queue drains in its round.
  task sched_short_queues_every(int traffic_class);
    int     rounds = 3;
    int     round_cycles = 120;
    int     deep [ENGINES];
    int     shorts [ENGINES][3];
    longint seen [ENGINES];
    longint last [ENGINES];
    longint gap [ENGINES];
    longint worst = 0;

    cycle_limit += 4000;
    link_ample();
    sched_start();
    for (int e = 0; e < ENGINES; e++) begin
      deep[e] = destination_of(e, 10);
      table_stage(deep[e], 1, e, 10, 4'hF);
      for (int k = 0; k < 3; k++) begin
        shorts[e][k] = destination_of(e, 11 + k);
        table_stage(shorts[e][k], 1, e, 11 + k, 4'hF);
      end
      gap[e] = 0;
    end
    table_flush();
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 4; k++) enqueue_now(deep[e], traffic_class, 65280);
    wait_sources_empty();
    wait_cycles(300);

    for (int r = 0; r < rounds; r++) begin
      for (int e = 0; e < ENGINES; e++)
        for (int k = 0; k < 3; k++) enqueue_now(shorts[e][k], traffic_class, 768);
      for (int e = 0; e < ENGINES; e++) begin
        seen[e] = count_grants_engine[e];
        last[e] = cycle;
      end
      repeat (round_cycles) begin
        wait_cycles(1);
        for (int e = 0; e < ENGINES; e++) follow_engine_gap(e, seen[e], last[e], gap[e]);
      end
      for (int e = 0; e < ENGINES; e++)
        for (int k = 0; k < 3; k++)
          if (queues.waiting(shorts[e][k], traffic_class) > 0)
            miss($sformatf("class %0d short queue at slot %0d of engine %0d still holds %0d bytes after %0d cycles beside a deep queue",
                           traffic_class, 11 + k, e, queues.waiting(shorts[e][k], traffic_class), round_cycles));
    end

    for (int e = 0; e < ENGINES; e++) begin
      if (gap[e] > worst) worst = gap[e];
      if (queues.waiting(deep[e], traffic_class) == 0)
        fail("a deep queue beside short queues ran out of backlog, so the rounds do not measure a backlogged engine");
      if (gap[e] > NO_IDLE_GAP)
        miss($sformatf("engine %0d went %0d cycles without a grant, class %0d deep queue beside three 768-byte queues, expected at most %0d",
                       e, gap[e], traffic_class, NO_IDLE_GAP));
    end
    figure($sformatf("short_queues_class_%0d_longest_idle_cycles", traffic_class), worst);
    drain(20000);
    check_registers();
  endtask

  // Deep queues of 65,280-byte records, `per_class` of them in each class
  // that `quanta` lists, on one engine. Over the window each class takes
  // its quantum's share of the bytes. A window that cuts two rounds is off
  // by at most one round's quanta and an offer at each edge.
  task share_case(string name, int engine, int per_class, int quanta[$]);
    int     classes = quanta.size() < num_classes ? quanta.size() : num_classes;
    int     first_slot = random_range(0, SLOTS - 1);
    int     records = (20 + per_class - 1) / per_class;
    int     destinations [$];
    longint weight_sum = 0;
    longint total = 0;
    longint bytes;
    longint expected;
    longint slack;
    longint left;

    for (int c = 0; c < classes; c++)
      for (int q = 0; q < per_class; q++) begin
        int slot = (first_slot + c * per_class + q) % SLOTS;
        table_stage(destination_of(engine, slot), 1, engine, slot, 4'hF);
        destinations.push_back(destination_of(engine, slot));
      end
    table_flush();
    for (int c = 0; c < classes; c++) begin
      set_engine_register(engine, ENG_QUANTUM + 8'(4 * c), quanta[c]);
      weight_sum += quanta[c];
    end

    // Each class holds more than the engine grants in the case
    for (int k = 0; k < records; k++)
      for (int c = 0; c < classes; c++)
        for (int q = 0; q < per_class; q++) enqueue_now(destinations[c * per_class + q], c, 65280);
    wait_sources_empty();
    wait_cycles(500 + random_range(0, 99));

    window_begin();
    wait_cycles(SHARE_WINDOW);
    for (int c = 0; c < classes; c++) total += window_bytes_engine_class[engine][c];
    figure($sformatf("%s_engine", name), engine);
    figure($sformatf("%s_bytes_per_kcycle", name), per_kcycle(total));
    if (per_kcycle(total) < GRANT_BYTES_MAX * FULL_RATE_PERMILLE)
      miss($sformatf("%s: engine %0d took %0d bytes per 1000 cycles with every class backlogged, expected at least %0d",
                     name, engine, per_kcycle(total), GRANT_BYTES_MAX * FULL_RATE_PERMILLE));
    slack = weight_sum + 2 * GRANT_BYTES_MAX;
    for (int c = 0; c < classes; c++) begin
      bytes    = window_bytes_engine_class[engine][c];
      expected = (total * quanta[c]) / weight_sum;
      left     = 0;
      for (int q = 0; q < per_class; q++) left += queues.waiting(destinations[c * per_class + q], c);
      figure($sformatf("%s_class_%0d_share_permille", name, c), total > 0 ? (1000 * bytes) / total : 0);
      figure($sformatf("%s_class_%0d_expected_permille", name, c), (1000 * quanta[c]) / weight_sum);
      figure($sformatf("%s_class_%0d_bytes", name, c), bytes);
      if (left == 0)
        fail($sformatf("%s: class %0d ran out of backlog, so the shares do not measure backlogged classes", name, c));
      if (bytes < expected - slack || bytes > expected + slack)
        miss($sformatf("%s: class %0d of engine %0d took %0d of %0d bytes with quantum %0d, expected %0d +- %0d",
                       name, c, engine, bytes, total, quanta[c], expected, slack));
    end
    clean_slate();
  endtask

  task sched_shares();
    int quanta [3][$];
    int depths [2];
    int first;
    int index = 0;

    cycle_limit += 60000;
    link_ample();
    sched_start();

    quanta[0] = '{4096, 8192};
    quanta[1] = '{2048, 2048, 2048, 2048};
    quanta[2] = '{1024, 1024, 1024, 4096};
    depths    = '{1, 8};
    first     = random_range(0, ENGINES - 1);
    for (int set = 0; set < 3; set++)
      foreach (depths[k]) begin
        string name = "quanta";
        for (int c = 0; c < quanta[set].size() && c < num_classes; c++) name = $sformatf("%s_%0d", name, quanta[set][c]);
        name = $sformatf("%s_%0d_per_class", name, depths[k]);
        share_case(name, (first + index) % ENGINES, depths[k], quanta[set]);
        index++;
      end
    report_misses();
  endtask

  // One queue of class c allowed only sublink 0 waits with no credit on any
  // sublink. One return of 4 flits of class c on sublink 0 reaches the
  // engine's sublink_avail at edge 3 and its grant at edge 7.
  task sched_credit();
    int     trials = 12;
    bit     used [ENGINES][SLOTS];
    int     engines [$];
    int     slots [$];
    int     classes [$];
    int     destination;
    int     traffic_class;
    int     idle;
    longint latency;
    longint worst = 0;
    longint best = 1000000;
    longint start;

    cycle_limit += 2000 + 1500 * trials;
    link_defaults();
    // The link keeps its buffer space, so only the test's returns add credit
    link_init_hold = 1;
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < PORT_CLASSES; c++) link_withhold[s][c] = 1;
    clean_slate();

    for (int e = 0; e < ENGINES; e++)
      for (int slot = 0; slot < SLOTS; slot++) used[e][slot] = 0;
    for (int t = 0; t < trials; t++) begin
      int engine = t % ENGINES;
      int slot;
      do slot = random_range(0, SLOTS - 1); while (used[engine][slot]);
      used[engine][slot] = 1;
      engines.push_back(engine);
      slots.push_back(slot);
      classes.push_back(random_range(0, num_classes - 1));
      table_stage(destination_of(engine, slot), 1, engine, slot, 4'b0001);
    end
    table_flush();

    for (int t = 0; t < trials; t++) begin
      destination   = destination_of(engines[t], slots[t]);
      traffic_class = classes[t];
      idle          = random_range(60, 333);
      window_begin();
      enqueue_now(destination, traffic_class, 2048);
      wait_sources_empty();
      wait_cycles(idle);

      raw_return_edge[0] = -1;
      raw_returns[0].push_back('{traffic_class, 4, 0, 1'b0});
      start = cycle;
      while (first_grant_cycle[destination] < 0 && cycle - start < 200) wait_cycles(1);
      latency = (first_grant_cycle[destination] < 0 || raw_return_edge[0] < 0) ? -1 :
                first_grant_cycle[destination] - raw_return_edge[0];
      $display("trial %0d: engine %0d slot %0d class %0d, %0d idle cycles, return to grant %0d cycles", t,
               engines[t], slots[t], traffic_class, idle, latency);
      figure($sformatf("trial_%0d_return_to_grant_cycles", t), latency);
      if (latency < 0) latency = 1000000;
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
      if (latency != RETURN_TO_GRANT)
        miss($sformatf("engine %0d slot %0d class %0d, waiting %0d cycles: credit return to grant %0d cycles, expected %0d",
                       engines[t], slots[t], traffic_class, idle, latency, RETURN_TO_GRANT));

      // The rest of the record, one return a grant
      for (int k = 0; k < 7; k++) raw_returns[0].push_back('{traffic_class, 4, 0, 1'b0});
      start = cycle;
      while (queues.waiting(destination, traffic_class) > 0 && cycle - start < 3000) wait_cycles(8);
      if (queues.waiting(destination, traffic_class) > 0)
        fail($sformatf("engine %0d slot %0d class %0d still holds %0d bytes after 28 more flits", engines[t], slots[t],
                       traffic_class, queues.waiting(destination, traffic_class)));
      wait_cycles(20);
    end
    figure("return_to_grant_fewest_cycles", best);
    figure("return_to_grant_most_cycles", worst);
    report_misses();
    check_registers();
    for (int s = 0; s < SUBLINKS; s++)
      for (int c = 0; c < PORT_CLASSES; c++) link_withhold[s][c] = 0;
    link_defaults();
  endtask

  // Each engine's slot 22 cut to RATE_MIN beside deep slots 23 to 25 of the
  // same class, all four engines at once. The marked slot keeps its rate,
  // the engine offers once a cycle, and the deep queues take turns: each is
  // granted again within 100 cycles and takes at least 0.8 of an equal
  // third of the deep queues' grants.
  task sched_deep_turns(int traffic_class);
    int     limited [ENGINES];
    int     full [ENGINES][3];
    int     rate [ENGINES];
    int     deep [$];
    longint gap [$];
    longint bytes;
    longint bound;
    longint deep_grants;
    rate_state_t starts [$];
    txs_rate_envelope envelope;

    cycle_limit += 6000;
    link_ample();
    sched_start();

    for (int e = 0; e < ENGINES; e++) begin
      limited[e] = destination_of(e, 22);
      table_stage(limited[e], 1, e, 22, 4'hF);
      for (int k = 0; k < 3; k++) begin
        full[e][k] = destination_of(e, 23 + k);
        table_stage(full[e][k], 1, e, 23 + k, 4'hF);
        deep.push_back(full[e][k]);
      end
    end
    table_flush();
    for (int e = 0; e < ENGINES; e++) begin
      set_engine_register(e, ENG_MARK_GAIN, 0);
      set_engine_register(e, ENG_RATE_MIN, 64);
      set_engine_register(e, ENG_RECOVERY_PERIOD, 65535);
      set_engine_register(e, ENG_BUCKET, 512);
    end

    for (int k = 0; k < 9; k++) begin
      for (int e = 0; e < ENGINES; e++) mark_now(limited[e], traffic_class);
      wait_cycles(40);
    end
    for (int e = 0; e < ENGINES; e++) begin
      envelope = new(rate_params[e]);
      starts.delete();
      starts.push_back(rate_initial(rate_params[e]));
      envelope.burst(starts, 9, 1);
      rate[e] = envelope.highest;
    end

    // 12 records a deep queue outlast the window at a third of 256 bytes a cycle
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < 4; k++) enqueue_now(limited[e], traffic_class, 65280);
      for (int k = 0; k < 12; k++)
        for (int d = 0; d < 3; d++) enqueue_now(full[e][d], traffic_class, 65280);
    end
    wait_sources_empty();
    wait_cycles(20);

    window_begin();
    grant_waits(deep, 3000, gap);
    for (int e = 0; e < ENGINES; e++) begin
      bytes = window_bytes_destination[limited[e]];
      // Bucket, a started visit and the offers in flight, plus the refill at the marked rate
      bound = rate_window_bound(rate_params[e], rate[e], int'(window_cycles()));
      figure($sformatf("deep_turns_engine_%0d_marked_bytes", e), bytes);
      figure($sformatf("deep_turns_engine_%0d_marked_bound", e), bound);
      figure($sformatf("deep_turns_engine_%0d_grants_per_kcycle", e), per_kcycle(window_grants_engine[e]));
      if (queues.waiting(limited[e], traffic_class) == 0)
        fail("the marked queue of the deep-turns case ran out of backlog, so the window does not measure its rate");
      for (int d = 0; d < 3; d++)
        if (queues.waiting(full[e][d], traffic_class) == 0)
          fail("a deep queue of the deep-turns case ran out of backlog, so the window does not measure its share");
      if (bytes > bound)
        miss($sformatf("slot 22 of engine %0d at rate %0d took %0d bytes in %0d cycles, expected at most %0d",
                       e, rate[e], bytes, window_cycles(), bound));
      if (per_kcycle(window_grants_engine[e]) < NO_IDLE_PERMILLE)
        miss($sformatf("engine %0d took %0d grants per 1000 cycles, expected at least %0d",
                       e, per_kcycle(window_grants_engine[e]), NO_IDLE_PERMILLE));
      deep_grants = 0;
      for (int d = 0; d < 3; d++) deep_grants += window_grants_destination[full[e][d]];
      for (int d = 0; d < 3; d++) begin
        figure($sformatf("deep_turns_engine_%0d_slot_%0d_grants", e, 23 + d), window_grants_destination[full[e][d]]);
        // At least 0.8 of an equal third: 15 x grants >= 4 x total
        if (15 * window_grants_destination[full[e][d]] < 4 * deep_grants)
          miss($sformatf("slot %0d of engine %0d took %0d of its class's %0d deep-queue grants, expected at least 0.8 of a third",
                         23 + d, e, window_grants_destination[full[e][d]], deep_grants));
      end
    end
    foreach (gap[i]) begin
      figure($sformatf("deep_turns_engine_%0d_slot_%0d_longest_wait_cycles", i / 3, 23 + i % 3), gap[i]);
      if (gap[i] > 100)
        miss($sformatf("slot %0d of engine %0d waited %0d cycles between grants beside deep slots of its class, expected at most 100",
                       23 + i % 3, i / 3, gap[i]));
    end
  endtask

  // A deep queue with a deep queue of its class behind it that cannot offer.
  // The first four cases run on four different engines, and every case in a
  // random class.
  task sched_deep_behind();
    int first = random_range(0, ENGINES - 1);
    int counts [3] = '{1, 4, 8};

    sched_deep_behind_blocked(first, random_range(0, num_classes - 1));
    foreach (counts[i])
      sched_deep_behind_limited((first + 1 + i) % ENGINES, random_range(0, num_classes - 1), counts[i]);
    sched_deep_behind_outage(random_range(0, ENGINES - 1), random_range(0, num_classes - 1));
    sched_deep_behind_limited(random_range(0, ENGINES - 1), random_range(0, num_classes - 1), 24);
    sched_deep_behind_crowd(random_range(0, ENGINES - 1), random_range(0, num_classes - 1));
  endtask

  // Engine figures of a deep-behind case
  function void deep_behind_figures(string name, int engine, int deep, int traffic_class, longint gap);
    figure($sformatf("%s_engine", name), engine);
    figure($sformatf("%s_class", name), traffic_class);
    figure($sformatf("%s_engine_grants", name), window_grants_engine[engine]);
    figure($sformatf("%s_window_cycles", name), window_cycles());
    figure($sformatf("%s_engine_grants_per_kcycle", name), per_kcycle(window_grants_engine[engine]));
    figure($sformatf("%s_longest_idle_cycles", name), gap);
    figure($sformatf("%s_deep_bytes_left", name), queues.waiting(deep, traffic_class));
    if (queues.waiting(deep, traffic_class) == 0)
      fail($sformatf("%s: the deep queue ran out of backlog, so the window does not measure a backlogged engine", name));
  endfunction

  // Engine figures and checks of a deep-behind case
  function void deep_behind_checks(string name, int engine, int deep, int traffic_class, longint gap);
    longint rate = per_kcycle(window_grants_engine[engine]);
    deep_behind_figures(name, engine, deep, traffic_class, gap);
    if (rate < NO_IDLE_PERMILLE)
      miss($sformatf("%s: engine %0d class %0d took %0d grants per 1000 cycles with a deep queue backlogged with credit, expected at least %0d",
                     name, engine, traffic_class, rate, NO_IDLE_PERMILLE));
    if (gap > DEEP_BEHIND_GAP)
      miss($sformatf("%s: engine %0d class %0d went %0d cycles without a grant with a deep queue backlogged with credit, expected at most %0d",
                     name, engine, traffic_class, gap, DEEP_BEHIND_GAP));
  endfunction

  // Deep queue at slot 40, a deep queue at slot 41 allowed only sublink 3,
  // on which the class has no credit, and 256 bytes every 20 cycles on
  // average at slot 42, all of one class. The blocked queue is fetched
  // behind the deep queue's visit again and again, and the deep queue alone
  // keeps the engine backlogged with credit on sublinks 0 to 2.
  task sched_deep_behind_blocked(int engine, int traffic_class);
    string  name = "deep_behind_blocked";
    int     warm = 400;
    int     cycles = 1500;
    int     deep;
    int     blocked;
    int     short_queue;
    longint seen;
    longint last;
    longint gap = 0;

    cycle_limit += 5000;
    link_ample();
    link_withhold[3][traffic_class] = 1;
    sched_start();

    deep        = destination_of(engine, 40);
    blocked     = destination_of(engine, 41);
    short_queue = destination_of(engine, 42);
    table_stage(deep, 1, engine, 40, 4'hF);
    table_stage(blocked, 1, engine, 41, 4'b1000);
    table_stage(short_queue, 1, engine, 42, 4'hF);
    table_flush();

    for (int k = 0; k < 20; k++) enqueue_now(deep, traffic_class, 65280);
    for (int k = 0; k < 4; k++) enqueue_now(blocked, traffic_class, 65280);
    enq_destinations = '{short_queue};
    enq_classes      = '{traffic_class};
    enq_bytes_low    = 256;
    enq_bytes_high   = 256;
    enq_generate     = 1;
    // Records arrive at random, one every 20 cycles on average. A fixed
    // period locks the blocked queue's fetches to one phase of the short
    // queue's visits, and at 20 cycles that phase never puts it behind them.
    enq_interval     = 0;
    enq_permille     = 50;
    wait_cycles(warm);

    window_begin();
    seen = count_grants_engine[engine];
    last = cycle;
    repeat (cycles) begin
      wait_cycles(1);
      follow_engine_gap(engine, seen, last, gap);
    end
    deep_behind_checks(name, engine, deep, traffic_class, gap);
    figure($sformatf("%s_short_grants", name), window_grants_destination[short_queue]);
    figure($sformatf("%s_blocked_grants", name), window_grants_destination[blocked]);
    if (window_grants_destination[short_queue] == 0)
      fail($sformatf("%s: the short queue was never granted, so the window does not measure its visits", name));
    traffic_stop();
    enq_permille = 1000;
    link_withhold[3][traffic_class] = 0;
  endtask

  // Deep queue at slot 40 on every sublink and a deep queue at slot 41 on
  // sublink 3 alone, both of one class. Sublink 3 holds 8 flits of the
  // class and frees them 40 to 80 cycles after each grant, so the slot-41
  // queue covers for the deep queue with two grants and then has no credit.
  task sched_deep_behind_outage(int engine, int traffic_class);
    string  name = "deep_behind_outage";
    int     warm = 400;
    int     cycles = 3000;
    int     deep;
    int     covering;
    longint seen;
    longint last;
    longint previous;
    longint gap = 0;
    longint pauses = 0;
    bit [7:0] preferred = 8'hE4;

    cycle_limit += 6000;
    link_ample();
    for (int s = 0; s < SUBLINKS - 1; s++) link_set_delay(s, traffic_class, 1, 3);
    link_buffer[3][traffic_class] = 8;
    link_set_delay(3, traffic_class, 40, 80);
    sched_start();

    deep     = destination_of(engine, 40);
    covering = destination_of(engine, 41);
    table_stage(deep, 1, engine, 40, 4'hF);
    table_stage(covering, 1, engine, 41, 4'b1000);
    table_flush();

    // The deep queue names sublink 0, so that it leaves the credit of
    // sublink 3 to the covering queue on engine 3 too
    preferred[2 * engine +: 2] = 2'd0;
    apb_write(REG_SUBLINK_PREF, 32'(preferred));

    for (int k = 0; k < 20; k++) enqueue_now(deep, traffic_class, 65280);
    for (int k = 0; k < 4; k++) enqueue_now(covering, traffic_class, 65280);
    wait_sources_empty();
    wait_cycles(warm);

    window_begin();
    seen = count_grants_engine[engine];
    last = cycle;
    repeat (cycles) begin
      previous = last;
      wait_cycles(1);
      follow_engine_gap(engine, seen, last, gap);
      if (last != previous && last - previous - 1 > OUTAGE_GAP) pauses++;
    end
    if (cycle - last > OUTAGE_GAP) pauses++;
    deep_behind_figures(name, engine, deep, traffic_class, gap);
    figure($sformatf("%s_pauses_over_%0d_cycles", name, OUTAGE_GAP), pauses);
    figure($sformatf("%s_covering_grants", name), window_grants_destination[covering]);
    if (window_grants_destination[covering] == 0)
      fail($sformatf("%s: the sublink-3 queue was never granted, so the window does not measure its cover", name));
    if (gap > OUTAGE_GAP)
      miss($sformatf("%s: engine %0d class %0d went %0d cycles without a grant with a deep queue backlogged with credit on sublinks 0 to 2, expected at most %0d",
                     name, engine, traffic_class, gap, OUTAGE_GAP));
    apb_write(REG_SUBLINK_PREF, 32'hE4);
  endtask

  // Deep queue at slot 40 on every sublink beside eight deep queues at
  // slots 41 to 48 on sublink 3 alone, all of one class. Sublink 3 holds
  // 128 flits of the class and frees them 100 to 200 cycles after each
  // grant, so the eight fill the class's buffer while that credit lasts,
  // the deep queue is sent back to its ring to make room, and then all
  // eight stop together. The case takes every queue through the standby
  // context and its ring's copy, and every byte must drain.
  task sched_deep_behind_crowd(int engine, int traffic_class);
    string  name = "deep_behind_crowd";
    int     warm = 400;
    int     cycles = 3000;
    int     deep;
    int     covering [$];
    longint seen;
    longint last;
    longint gap = 0;
    longint covered = 0;
    bit [7:0] preferred = 8'hE4;

    cycle_limit += 30000;
    link_ample();
    for (int s = 0; s < SUBLINKS - 1; s++) link_set_delay(s, traffic_class, 1, 3);
    link_buffer[3][traffic_class] = 128;
    link_set_delay(3, traffic_class, 100, 200);
    sched_start();

    deep = destination_of(engine, 40);
    table_stage(deep, 1, engine, 40, 4'hF);
    for (int k = 0; k < 8; k++) begin
      covering.push_back(destination_of(engine, 41 + k));
      table_stage(covering[k], 1, engine, 41 + k, 4'b1000);
    end
    table_flush();
    preferred[2 * engine +: 2] = 2'd0;
    apb_write(REG_SUBLINK_PREF, 32'(preferred));

    for (int k = 0; k < 20; k++) enqueue_now(deep, traffic_class, 65280);
    foreach (covering[i]) enqueue_now(covering[i], traffic_class, 65280);
    wait_sources_empty();
    wait_cycles(warm);

    window_begin();
    seen = count_grants_engine[engine];
    last = cycle;
    repeat (cycles) begin
      wait_cycles(1);
      follow_engine_gap(engine, seen, last, gap);
    end
    deep_behind_figures(name, engine, deep, traffic_class, gap);
    foreach (covering[i]) covered += window_grants_destination[covering[i]];
    figure($sformatf("%s_covering_grants", name), covered);
    if (covered == 0)
      fail($sformatf("%s: the sublink-3 queues were never granted, so the window does not crowd the buffer", name));

    link_buffer[3][traffic_class] = AMPLE_BUFFER;
    link_set_delay(3, traffic_class, 1, 3);
    drain(20000);
    apb_write(REG_SUBLINK_PREF, 32'hE4);
    check_registers();
  endtask

  // Unmarked deep queue at slot 50 beside `count` deep queues of its class
  // at slots 51 and up, each cut to RATE_MIN by nine marks. Each time a
  // marked slot's balance is back at 0 it is fetched behind the deep
  // queue's visit as a deep, eligible context and offers one burst.
  task sched_deep_behind_limited(int engine, int traffic_class, int count);
    string  name = $sformatf("deep_behind_limited_%0d", count);
    int     warm = 400;
    int     cycles = 2000;
    int     deep;
    int     limited [$];
    int     rate;
    longint seen;
    longint last;
    longint gap = 0;
    longint bytes;
    longint bound;
    longint expected;
    longint most = 0;
    longint fewest = -1;
    rate_state_t starts [$];
    txs_rate_envelope envelope;

    cycle_limit += 7000;
    link_ample();
    sched_start();

    deep = destination_of(engine, 50);
    table_stage(deep, 1, engine, 50, 4'hF);
    for (int k = 0; k < count; k++) begin
      limited.push_back(destination_of(engine, 51 + k));
      table_stage(limited[k], 1, engine, 51 + k, 4'hF);
    end
    table_flush();
    set_engine_register(engine, ENG_MARK_GAIN, 0);
    set_engine_register(engine, ENG_RATE_MIN, 64);
    set_engine_register(engine, ENG_RECOVERY_PERIOD, 65535);
    set_engine_register(engine, ENG_BUCKET, 1024);

    // Unmerged marks. One epoch of the reset period can fall among them.
    for (int k = 0; k < 9; k++) begin
      foreach (limited[i]) mark_now(limited[i], traffic_class);
      wait_cycles(40);
    end
    envelope = new(rate_params[engine]);
    starts.push_back(rate_initial(rate_params[engine]));
    envelope.burst(starts, 9, 1);
    rate = envelope.highest;

    for (int k = 0; k < 20; k++) enqueue_now(deep, traffic_class, 65280);
    foreach (limited[i])
      for (int k = 0; k < 4; k++) enqueue_now(limited[i], traffic_class, 65280);
    wait_sources_empty();
    wait_cycles(warm);

    window_begin();
    seen = count_grants_engine[engine];
    last = cycle;
    repeat (cycles) begin
      wait_cycles(1);
      follow_engine_gap(engine, seen, last, gap);
    end
    deep_behind_checks(name, engine, deep, traffic_class, gap);

    expected = (longint'(rate) * window_cycles()) / 8;
    // Bucket, a started visit and the offers in flight, plus the refill at the marked rate
    bound = rate_window_bound(rate_params[engine], rate, int'(window_cycles()));
    foreach (limited[i]) begin
      bytes = window_bytes_destination[limited[i]];
      if (bytes > most) most = bytes;
      if (fewest < 0 || bytes < fewest) fewest = bytes;
      if (queues.waiting(limited[i], traffic_class) == 0)
        fail($sformatf("%s: the marked queue at slot %0d ran out of backlog, so the window does not measure its rate", name, 51 + i));
      if (bytes > bound)
        miss($sformatf("%s: slot %0d of engine %0d at rate %0d took %0d bytes in %0d cycles, expected at most %0d",
                       name, 51 + i, engine, rate, bytes, window_cycles(), bound));
      if (bytes < expected / 2)
        miss($sformatf("%s: slot %0d of engine %0d at rate %0d took %0d bytes in %0d cycles, expected at least half of %0d",
                       name, 51 + i, engine, rate, bytes, window_cycles(), expected));
    end
    figure($sformatf("%s_marked_rate", name), rate);
    figure($sformatf("%s_marked_most_bytes", name), most);
    figure($sformatf("%s_marked_fewest_bytes", name), fewest);
    figure($sformatf("%s_marked_bound", name), bound);
    figure($sformatf("%s_deep_grants", name), window_grants_destination[deep]);
  endtask

  // Slot 22 at RATE_MIN in class 0 beside unmarked slot 23 in class 1.
  // Quanta of two offers put the lane's results for slot 22 in class 1's
  // cycles.
  task sched_kept_front();
    int     windows = 4;
    int     engine;
    int     limited;
    int     full;
    int     rate;
    longint start_bytes;
    longint part;
    longint most = 0;
    longint bytes;
    longint bound;
    longint part_bound;
    longint expected;
    longint others;
    rate_state_t starts [$];
    txs_rate_envelope envelope;

    cycle_limit += 8000;
    link_ample();
    sched_start();

    engine  = random_range(0, ENGINES - 1);
    limited = destination_of(engine, 22);
    full    = destination_of(engine, 23);
    table_stage(limited, 1, engine, 22, 4'hF);
    table_stage(full, 1, engine, 23, 4'hF);
    table_flush();
    set_engine_register(engine, ENG_MARK_GAIN, 0);
    set_engine_register(engine, ENG_RATE_MIN, 64);
    set_engine_register(engine, ENG_RECOVERY_PERIOD, 65535);
    set_engine_register(engine, ENG_BUCKET, 1024);
    set_engine_register(engine, ENG_QUANTUM, 512);
    set_engine_register(engine, ENG_QUANTUM + 8'd4, 512);

    // Unmerged marks. One epoch of the reset period can fall among them.
    for (int k = 0; k < 9; k++) begin
      mark_now(limited, 0);
      wait_cycles(40);
    end
    envelope = new(rate_params[engine]);
    starts.push_back(rate_initial(rate_params[engine]));
    envelope.burst(starts, 9, 1);
    rate = envelope.highest;

    for (int k = 0; k < 4; k++) enqueue_now(limited, 0, 65280);
    for (int k = 0; k < 40; k++) enqueue_now(full, 1, 65280);
    wait_sources_empty();
    wait_cycles(20);

    window_begin();
    for (int w = 0; w < windows; w++) begin
      start_bytes = window_bytes_destination[limited];
      wait_cycles(1000);
      part = window_bytes_destination[limited] - start_bytes;
      figure($sformatf("kept_front_marked_bytes_window_%0d", w + 1), part);
      if (part > most) most = part;
    end
    bytes    = window_bytes_destination[limited];
    expected = (longint'(rate) * window_cycles()) / 8;
    // Bucket, a started visit and the offers in flight, plus the refill at the marked rate
    bound      = rate_window_bound(rate_params[engine], rate, int'(window_cycles()));
    part_bound = rate_window_bound(rate_params[engine], rate, 1000);
    others     = per_kcycle(window_grants_destination[full]);
    figure("kept_front_engine", engine);
    figure("kept_front_marked_rate", rate);
    figure("kept_front_marked_bytes", bytes);
    figure("kept_front_marked_bound", bound);
    figure("kept_front_marked_most_bytes_per_kcycle", most);
    figure("kept_front_marked_kcycle_bound", part_bound);
    figure("kept_front_unmarked_grants_per_kcycle", others);
    if (queues.waiting(limited, 0) == 0 || queues.waiting(full, 1) == 0)
      fail("a queue beside the marked slot ran out of backlog, so the window does not measure a backlogged engine");
    if (bytes > bound)
      miss($sformatf("slot 22 of engine %0d at rate %0d took %0d bytes in %0d cycles, expected at most %0d",
                     engine, rate, bytes, window_cycles(), bound));
    if (most > part_bound)
      miss($sformatf("slot 22 of engine %0d at rate %0d took %0d bytes in 1000 cycles, expected at most %0d",
                     engine, rate, most, part_bound));
    if (bytes < expected / 2)
      miss($sformatf("slot 22 of engine %0d at rate %0d took %0d bytes in %0d cycles, expected at least half of %0d",
                     engine, rate, bytes, window_cycles(), expected));
    if (others < FULL_RATE_PERMILLE - per_kcycle(window_grants_destination[limited]))
      miss($sformatf("slot 23 of engine %0d took %0d grants per 1000 cycles beside the marked slot's %0d, expected at least %0d in all",
                     engine, others, per_kcycle(window_grants_destination[limited]), FULL_RATE_PERMILLE));
    report_misses();
  endtask

  // Class 0 of one engine holds a queue allowed only sublink 3, where class 0
  // has no credit but the case's own returns, and a queue on sublinks 0 to 2.
  // Class 1 holds one deep queue. With a class-0 quantum of one offer, every
  // class-0 offer ends its turn, so the sublink-3 queue keeps its context at
  // the front while the two grants of each 8-flit return take its credit.
  task sched_kept_without_credit();
    int     trials = 6;
    int     trial_cycles = 300;
    int     round = 1 + 4096 / GRANT_BYTES_MAX;
    int     engine;
    int     first_slot;
    int     blocked;
    int     other;
    int     deep;
    int     bound;
    longint seen;
    longint last;
    longint earlier;
    longint gap = 0;

    cycle_limit += trials * trial_cycles + 4000;
    link_ample();
    link_withhold[3][0] = 1;
    sched_start();

    engine     = random_range(0, ENGINES - 1);
    first_slot = random_range(0, SLOTS - 3);
    blocked    = destination_of(engine, first_slot);
    other      = destination_of(engine, first_slot + 1);
    deep       = destination_of(engine, first_slot + 2);
    table_stage(blocked, 1, engine, first_slot, 4'b1000);
    table_stage(other, 1, engine, first_slot + 1, 4'b0111);
    table_stage(deep, 1, engine, first_slot + 2, 4'hF);
    table_flush();
    set_engine_register(engine, ENG_QUANTUM, GRANT_BYTES_MAX);
    set_engine_register(engine, ENG_QUANTUM + 8'd4, 4096);

    for (int k = 0; k < 2; k++) enqueue_now(other, 0, 65280);
    for (int k = 0; k < 2; k++) enqueue_now(blocked, 0, 65280);
    for (int k = 0; k < 8; k++) enqueue_now(deep, 1, 65280);
    wait_sources_empty();
    wait_cycles(200);

    window_begin();
    seen = window_grants_destination[other];
    last = cycle;
    for (int t = 0; t < trials; t++) begin
      earlier = window_grants_destination[blocked];
      repeat (2) raw_returns[3].push_back('{0, 4, 0, 1'b0});
      repeat (trial_cycles) begin
        wait_cycles(1);
        if (window_grants_destination[other] != seen) begin
          seen = window_grants_destination[other];
          last = cycle;
        end
        if (cycle - last > gap) gap = cycle - last;
      end
      if (window_grants_destination[blocked] - earlier != 2)
        fail($sformatf("kept_without_credit: the sublink-3 queue took %0d grants on 8 returned flits in trial %0d, so the trial leaves no kept front without credit",
                       window_grants_destination[blocked] - earlier, t));
    end

    // Two rounds for the kept offers, then the other queue in the next, as the kept front leaves once its settle issues
    bound = 3 * round;
    figure("kept_without_credit_engine", engine);
    figure("kept_without_credit_sublink_3_grants", window_grants_destination[blocked]);
    figure("kept_without_credit_other_grants", window_grants_destination[other]);
    figure("kept_without_credit_deep_grants", window_grants_destination[deep]);
    figure("kept_without_credit_other_longest_wait_cycles", gap);
    figure("kept_without_credit_other_wait_bound", bound);
    if (queues.waiting(other, 0) == 0 || queues.waiting(deep, 1) == 0)
      fail("kept_without_credit: a queue on sublinks 0 to 2 ran out of backlog, so the window does not measure the wait");
    if (gap > bound)
      miss($sformatf("kept_without_credit: class-0 queue on sublinks 0 to 2 of engine %0d waited %0d cycles between grants beside a kept front without credit, expected at most %0d",
                     engine, gap, bound));
    link_withhold[3][0] = 0;
    drain(20000);
    check_registers();
  endtask

  // A deep class-1 queue beside 768-byte class-1 records on 32 other slots
  // of its engine. A record goes to an idle slot whenever fewer than 24
  // of them hold backlog, so fetches land all the time and no short queue
  // grows deep. At each fourth offer the deep queue's context is moved
  // behind the contexts then in the buffer.
  task sched_rear_context();
    int     busy = 24;
    int     warm = 300;
    int     cycles = 1500;
    int     engine;
    int     deep;
    int     bound;
    int     shorts [$];
    longint seen;
    longint last;
    longint gap = 0;
    longint short_grants = 0;

    cycle_limit += warm + cycles + 4000;
    link_ample();
    sched_start();

    engine = random_range(0, ENGINES - 1);
    deep   = destination_of(engine, 100);
    table_stage(deep, 1, engine, 100, 4'hF);
    for (int slot = 101; slot < 133; slot++) begin
      table_stage(destination_of(engine, slot), 1, engine, slot, 4'hF);
      shorts.push_back(destination_of(engine, slot));
    end
    table_flush();
    for (int k = 0; k < 8; k++) enqueue_now(deep, 1, 65280);
    wait_sources_empty();

    for (int k = 1; k <= warm + cycles; k++) begin
      wait_cycles(1);
      if (enq_fifo.size() == 0 && !enq_presenting) begin
        int idle [$];
        foreach (shorts[i])
          if (queues.waiting(shorts[i], 1) == 0) idle.push_back(shorts[i]);
        if (shorts.size() - idle.size() < busy) enqueue_now(idle[random_range(0, idle.size() - 1)], 1, 768);
      end
      if (k == warm) begin
        window_begin();
        seen = window_grants_destination[deep];
        last = cycle;
      end
      else if (k > warm) begin
        if (window_grants_destination[deep] != seen) begin
          seen = window_grants_destination[deep];
          last = cycle;
        end
        if (cycle - last > gap) gap = cycle - last;
      end
    end
    foreach (shorts[i]) short_grants += window_grants_destination[shorts[i]];

    // At most six other contexts, four offers each, go ahead of the moved one, so its grants are at most 25 cycles apart
    bound = (CLASS_CONTEXTS - 1) * 4 + 1;
    figure("rear_context_engine", engine);
    figure("rear_context_engine_grants_per_kcycle", per_kcycle(window_grants_engine[engine]));
    figure("rear_context_deep_grants", window_grants_destination[deep]);
    figure("rear_context_short_grants", short_grants);
    figure("rear_context_deep_longest_wait_cycles", gap);
    figure("rear_context_deep_wait_bound", bound);
    if (queues.waiting(deep, 1) == 0)
      fail("rear_context: the deep queue ran out of backlog, so the window does not measure its waits");
    if (short_grants == 0)
      fail("rear_context: no short queue was granted, so the window does not measure the deep queue's moves");
    if (gap > bound)
      miss($sformatf("rear_context: class-1 deep queue of engine %0d waited %0d cycles between grants beside short queues of its class, expected at most %0d",
                     engine, gap, bound));
    drain(20000);
    check_registers();
  endtask

  endclass

  txs_bench bench;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  initial begin
    int failures;

    core_period_ns = 1.111;
    apb_period_ns  = 10.0;
    seed           = 1;
    test_name      = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    apb_load_period_ns = apb_period_ns;
    void'($value$plusargs("apb_load_period_ns=%f", apb_load_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace_destination = -1;
    void'($value$plusargs("trace=%d", trace_destination));
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    apb_half_ns  = apb_period_ns / 2.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());

    // Every bench variable gets a value before time advances
    core_clk = 0;
    apb_clk = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    enq_valid = 0;
    enq_data = 0;
    mark_valid = 0;
    mark_dest = 0;
    mark_class = 0;
    credit_valid = 0;
    credit_class = 0;
    credit_flits = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = 0;
    error_count = 0;
    first_error = "";
    cycle = 0;
    core_rise = 0;
    apb_rise = 0;
    cycle_limit = 400000;
    num_classes = 4;
    core_phase = CORE_RESET;
    core_reset_sampled = 1;
    reset_edge = 1;
    release_edge = 0;
    reset_applied = 0;
    outputs_judged = 0;
    clear_cycles = 0;
    core_assert_times.push_back(0.0);
    core_sync_times.push_back(core_high_ns + core_period_ns);
    apb_reset_edges = 0;
    apb_reset_span = 0;
    apb_release_edges = 0;
    apb_idle_failed = 0;
    apb_idle_breaks = 0;
    apb_abandoned = 0;
    apb_must_fail_checked = 0;
    apb_last_completed = 0;
    apb_last_error = 0;
    apb_last_data = 0;
    apb_last_begin = 0;
    apb_last_end = 0;
    enq_generate = 0;
    enq_permille = 1000;
    enq_interval = 0;
    enq_bytes_low = 64;
    enq_bytes_high = 256;
    enq_last_generated = 0;
    enq_presenting = 0;
    enq_presented = '0;
    mark_generate = 0;
    mark_permille = 1000;
    mark_interval = 0;
    mark_sequential = 0;
    mark_next_index = 0;
    mark_remaining = -1;
    mark_last_generated = 0;
    mark_presenting = 0;
    mark_presented = '0;
    link_init_hold = 0;
    link_init_pending = 0;
    link_need_init = 1;
    credit_ready_before = 0;
    last_grant_cycle = 0;
    progress_watch = 1;
    progress_since = 0;
    bench_running = 0;
    for (int s = 0; s < SUBLINKS; s++) begin
      link_next_class[s] = 0;
      raw_return_edge[s] = -1;
      for (int c = 0; c < PORT_CLASSES; c++) link_free[s][c] = 0;
    end
    table_model = new();
    queues      = new();
    credit      = new(4);
    bench       = new();
    bench.table_forget();
    apply_core_reset();
    bench.link_defaults();
    window_begin();

    failures = txs_model_self_test();
    if (failures > 0) fail($sformatf("reference model self-test: %0d failures", failures));
    $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk %0.3f ns", test_name, seed, core_period_ns, apb_period_ns);

    fork
      run_core_clock();
      run_apb_clock(real'(random_range(0, 9999)) / 1000.0);
    join_none
    bench_running = 1;

    case (test_name)
      "workload":     bench.test_workload();
      "resets":       bench.test_resets();
      "table":        bench.test_table();
      "limits":       bench.test_limits();
      "backpressure": bench.test_backpressure();
      "review_load":  bench.test_review_load();
      "review_rate":  bench.test_review_rate();
      "cases":        bench.test_cases();
      "lanes":        bench.test_lanes();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
