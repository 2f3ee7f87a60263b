// ---------------------------------------------------------------------------
// txs_model.sv - transaction-level reference model of the scheduler
// ---------------------------------------------------------------------------
package txs_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int DESTINATIONS      = 1024;
  localparam int ENGINES           = 4;
  localparam int SLOTS             = 256;
  localparam int SUBLINKS          = 4;
  localparam int PORT_CLASSES      = 8;
  localparam int FLIT_BYTES        = 64;
  localparam int GRANT_BYTES_MAX   = 256;
  localparam int GRANT_CREDIT_MIN  = 4;
  localparam int NOM_LATENCY       = 4;
  localparam longint BACKLOG_LIMIT = (64'd1 << 25) - 1;
  localparam int TOKENS_FLOOR      = -16384;
  localparam int TIMESTAMP_MODULUS = 1024;
  localparam int REVISIT_BOUND     = 896;
  localparam int APB_CYCLES_MAX    = 8;

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_STATUS          = 12'h004;
  localparam bit [11:0] REG_CONFIG          = 12'h008;
  localparam bit [11:0] REG_TABLE_ADDR      = 12'h010;
  localparam bit [11:0] REG_TABLE_WDATA_LO  = 12'h014;
  localparam bit [11:0] REG_TABLE_WDATA_HI  = 12'h018;
  localparam bit [11:0] REG_TABLE_CMD       = 12'h01C;
  localparam bit [11:0] REG_TABLE_RDATA_LO  = 12'h020;
  localparam bit [11:0] REG_TABLE_RDATA_HI  = 12'h024;
  localparam bit [11:0] REG_SUBLINK_PREF    = 12'h030;
  localparam bit [11:0] REG_MARK_CLASS_MASK = 12'h034;
  localparam bit [11:0] REG_CREDIT_LIMIT    = 12'h038;
  localparam bit [11:0] REG_ENQ_COUNT       = 12'h040;
  localparam bit [11:0] REG_ENQ_DROP        = 12'h044;
  localparam bit [11:0] REG_MARK_COUNT      = 12'h048;
  localparam bit [11:0] REG_MARK_DROP       = 12'h04C;
  localparam bit [11:0] REG_GRANT_COUNT     = 12'h050;
  localparam bit [11:0] REG_CREDIT          = 12'h080;
  localparam bit [11:0] REG_ENGINE_BASE     = 12'h400;

  localparam bit [31:0] ID_VALUE            = 32'h5458_5301;
  localparam int        STATUS_INIT_DONE    = 0;
  localparam int        STATUS_OVERFLOW     = 1;
  localparam int        STATUS_CLASS_ERROR  = 2;
  localparam bit [31:0] TABLE_CMD_WRITE     = 32'd1;
  localparam bit [31:0] TABLE_CMD_READ      = 32'd2;
  localparam int        CREDIT_LIMIT_RESET  = 12'hFFF;

  // ---------------------------------------------------------------------------
  // Engine registers, offsets in the engine window
  // ---------------------------------------------------------------------------
  localparam bit [7:0] ENG_QUANTUM         = 8'h00;
  localparam bit [7:0] ENG_RATE_MAX        = 8'h10;
  localparam bit [7:0] ENG_RATE_MIN        = 8'h14;
  localparam bit [7:0] ENG_RATE_INCREASE   = 8'h18;
  localparam bit [7:0] ENG_MARK_GAIN       = 8'h1C;
  localparam bit [7:0] ENG_RECOVERY_PERIOD = 8'h20;
  localparam bit [7:0] ENG_FAST_STAGES     = 8'h24;
  localparam bit [7:0] ENG_BUCKET          = 8'h28;
  localparam bit [7:0] ENG_OFFERS          = 8'h40;
  localparam bit [7:0] ENG_GRANTED         = 8'h44;
  localparam bit [7:0] ENG_ENQUEUES        = 8'h48;
  localparam bit [7:0] ENG_MARKS           = 8'h4C;
  localparam bit [7:0] ENG_REVISIT_MAX     = 8'h50;
  localparam bit [7:0] ENG_PARKED          = 8'h54;
  localparam bit [7:0] ENG_ENQ_RETRY       = 8'h58;
  localparam bit [7:0] ENG_STATUS          = 8'h5C;

  function automatic bit [11:0] engine_register(int engine, bit [7:0] offset);
    return REG_ENGINE_BASE + 12'(engine * 'h100) + 12'(offset);
  endfunction

  function automatic bit [11:0] credit_register(int sublink, int traffic_class);
    return REG_CREDIT + 12'(4 * (8 * sublink + traffic_class));
  endfunction

  // ---------------------------------------------------------------------------
  // Register map: reset values and writable bits
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [11:0] address;
    bit [31:0] reset_value;
    bit [31:0] writable;
  } register_t;

  function automatic void top_registers(int num_classes, ref register_t list[$]);
    list.delete();
    list.push_back('{REG_ID,              ID_VALUE,           32'h0});
    list.push_back('{REG_CONFIG,          32'(num_classes),   32'h0});
    list.push_back('{REG_TABLE_ADDR,      32'h0,              32'h0000_00FF});
    list.push_back('{REG_TABLE_WDATA_LO,  32'h0,              32'hFFFF_FFFF});
    list.push_back('{REG_TABLE_WDATA_HI,  32'h0,              32'hFFFF_FFFF});
    list.push_back('{REG_SUBLINK_PREF,    32'hE4,             32'h0000_00FF});
    list.push_back('{REG_MARK_CLASS_MASK, 32'hFF,             32'h0000_00FF});
    list.push_back('{REG_CREDIT_LIMIT,    32'hFFF,            32'h0000_0FFF});
  endfunction

  function automatic void engine_registers(int num_classes, ref register_t list[$]);
    list.delete();
    for (int c = 0; c < num_classes; c++)
      list.push_back('{12'(ENG_QUANTUM + 4 * c), 32'd2048, 32'h0000_FFFF});
    list.push_back('{12'(ENG_RATE_MAX),        32'd2048, 32'h0000_0FFF});
    list.push_back('{12'(ENG_RATE_MIN),        32'd8,    32'h0000_0FFF});
    list.push_back('{12'(ENG_RATE_INCREASE),   32'd64,   32'h0000_0FFF});
    list.push_back('{12'(ENG_MARK_GAIN),       32'd4,    32'h0000_000F});
    list.push_back('{12'(ENG_RECOVERY_PERIOD), 32'd2048, 32'h0000_FFFF});
    list.push_back('{12'(ENG_FAST_STAGES),     32'd5,    32'h0000_0007});
    list.push_back('{12'(ENG_BUCKET),          32'd8192, 32'h0000_3FFF});
  endfunction

  // Top addresses that the map lists; the engine windows end at 0x7FF
  function automatic bit top_address_mapped(bit [11:0] address, int num_classes);
    bit [11:0] word = address & 12'hFFC;
    if (word >= 12'h800) return 0;
    if (word >= REG_ENGINE_BASE) return 1;
    if (word <= REG_CONFIG) return 1;
    if (word >= REG_TABLE_ADDR && word <= REG_TABLE_RDATA_HI) return 1;
    if (word >= REG_SUBLINK_PREF && word <= REG_CREDIT_LIMIT) return 1;
    if (word >= REG_ENQ_COUNT && word <= REG_GRANT_COUNT + 12'hC) return 1;
    if (word >= REG_CREDIT && word < REG_CREDIT + 12'h80) return ((word - REG_CREDIT) >> 2) % 8 < num_classes;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor, mark and grant records
  // ---------------------------------------------------------------------------
  typedef struct packed {
    bit [2:0]  reserved;
    bit [15:0] bytes;
    bit [2:0]  traffic_class;
    bit [9:0]  destination;
  } descriptor_t;

  typedef struct packed {
    bit       valid;
    bit [1:0] engine;
    bit [7:0] slot;
    bit [3:0] sublinks;
  } table_entry_t;

  function automatic bit [15:0] entry_bits(table_entry_t entry);
    return {entry.valid, entry.engine, entry.slot, entry.sublinks, 1'b0};
  endfunction

  function automatic table_entry_t entry_of(bit [15:0] bits);
    table_entry_t entry;
    entry.valid    = bits[15];
    entry.engine   = bits[14:13];
    entry.slot     = bits[12:5];
    entry.sublinks = bits[4:1];
    return entry;
  endfunction

  function automatic int flits_of(int bytes);
    return (bytes + FLIT_BYTES - 1) / FLIT_BYTES;
  endfunction

  // ---------------------------------------------------------------------------
  // Destination table
  // ---------------------------------------------------------------------------
  // Each entry keeps its previous value and the window of the TABLE_CMD
  // access that changed it. A lookup at a port handshake inside that window
  // may see either value.
  class txs_table_model;
    table_entry_t current  [DESTINATIONS];
    table_entry_t previous [DESTINATIONS];
    table_entry_t staged   [DESTINATIONS];
    realtime      change_begin [DESTINATIONS];
    realtime      change_end   [DESTINATIONS];
    bit [3:0]     legal_sublinks [DESTINATIONS];
    bit           ever_valid [DESTINATIONS];
    bit           dirty_word [SLOTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int d = 0; d < DESTINATIONS; d++) begin
        current[d]        = '0;
        previous[d]       = '0;
        staged[d]         = '0;
        change_begin[d]   = -1.0;
        change_end[d]     = -1.0;
        legal_sublinks[d] = '0;
        ever_valid[d]     = 0;
      end
      for (int w = 0; w < SLOTS; w++)
        dirty_word[w] = 0;
    endfunction

    function void stage(int destination, table_entry_t entry);
      staged[destination] = entry;
      dirty_word[destination >> 2] = 1;
    endfunction

    function bit [63:0] staged_word(int word);
      return {entry_bits(staged[4 * word + 3]), entry_bits(staged[4 * word + 2]),
              entry_bits(staged[4 * word + 1]), entry_bits(staged[4 * word])};
    endfunction

    function bit [63:0] current_word(int word);
      return {entry_bits(current[4 * word + 3]), entry_bits(current[4 * word + 2]),
              entry_bits(current[4 * word + 1]), entry_bits(current[4 * word])};
    endfunction

    // Called before the TABLE_CMD write starts: until it completes a
    // lookup may see either value
    function void begin_change(int word, realtime begin_time);
      for (int k = 0; k < 4; k++) begin
        int d = 4 * word + k;
        if (staged[d] != current[d]) begin
          previous[d]     = current[d];
          current[d]      = staged[d];
          change_begin[d] = begin_time;
          change_end[d]   = 1.0e18;
          if (current[d].valid) begin
            legal_sublinks[d] |= current[d].sublinks;
            ever_valid[d] = 1;
          end
        end
      end
      dirty_word[word] = 0;
    endfunction

    // Called when the TABLE_CMD write completes
    function void end_change(int word, realtime end_time);
      for (int k = 0; k < 4; k++)
        if (change_end[4 * word + k] > end_time) change_end[4 * word + k] = end_time;
    endfunction

    function void commit(int word, realtime begin_time, realtime end_time);
      begin_change(word, begin_time);
      end_change(word, end_time);
    endfunction

    // The entries a lookup at a handshake at time t may see
    function void lookup(int destination, realtime t, output table_entry_t first, output table_entry_t second);
      first  = current[destination];
      second = current[destination];
      if (t < change_end[destination] && t >= change_begin[destination])
        first = previous[destination];
      else if (t < change_begin[destination])
        begin first = previous[destination]; second = previous[destination]; end
    endfunction

    // A queue that has drained and is refilled after the last change
    // carries only the allowed sublinks in force now.
    function void relearn(int destination, realtime t);
      if (t >= change_end[destination] && current[destination].valid)
        legal_sublinks[destination] = current[destination].sublinks;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Queues: bytes enqueued against bytes granted
  // ---------------------------------------------------------------------------
  class txs_queue_model;
    longint certain  [DESTINATIONS][PORT_CLASSES];
    longint possible [DESTINATIONS][PORT_CLASSES];
    longint granted  [DESTINATIONS][PORT_CLASSES];
    longint total_certain;
    longint total_granted;

    function new();
      clear();
    endfunction

    function void clear();
      for (int d = 0; d < DESTINATIONS; d++)
        for (int c = 0; c < PORT_CLASSES; c++) begin
          certain[d][c]  = 0;
          possible[d][c] = 0;
          granted[d][c]  = 0;
        end
      total_certain  = 0;
      total_granted  = 0;
    endfunction

    // A record that the design must take, or one that it may have dropped
    function void enqueue(int destination, int traffic_class, int bytes, bit sure);
      possible[destination][traffic_class] += bytes;
      if (sure) begin
        certain[destination][traffic_class] += bytes;
        total_certain += bytes;
      end
    endfunction

    // Returns 0 when the grant exceeds what was enqueued
    function bit grant(int destination, int traffic_class, int bytes);
      granted[destination][traffic_class] += bytes;
      total_granted += bytes;
      return granted[destination][traffic_class] <= possible[destination][traffic_class];
    endfunction

    function longint waiting(int destination, int traffic_class);
      return certain[destination][traffic_class] - granted[destination][traffic_class];
    endfunction

    function longint destination_waiting(int destination);
      longint sum = 0;
      for (int c = 0; c < PORT_CLASSES; c++)
        sum += possible[destination][c] - granted[destination][c];
      return sum;
    endfunction

    function bit settled();
      return total_granted >= total_certain;
    endfunction

    // First queue whose grants fall short of its certain bytes, or -1
    function int first_short(output int traffic_class);
      traffic_class = 0;
      for (int d = 0; d < DESTINATIONS; d++)
        for (int c = 0; c < PORT_CLASSES; c++)
          if (granted[d][c] < certain[d][c]) begin
            traffic_class = c;
            return d;
          end
      return -1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Credit counters per sublink and class
  // ---------------------------------------------------------------------------
  // Call step() once per core cycle, at the point where the grants
  // registered at edge t are visible. A return driven for edge t+1 is
  // registered there and added at edge t+2. A grant at edge t needs the
  // count of cycle t-1 to be at least four flits.
  class txs_credit_model;
    int  count [SUBLINKS][PORT_CLASSES];
    int  registered [SUBLINKS][PORT_CLASSES];
    int  driven [SUBLINKS][PORT_CLASSES];
    int  limit;
    int  num_classes;
    bit  overflow;
    bit  class_error;
    int  violations;

    function new(int classes);
      num_classes = classes;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SUBLINKS; s++)
        for (int c = 0; c < PORT_CLASSES; c++) begin
          count[s][c]      = 0;
          registered[s][c] = 0;
          driven[s][c]     = 0;
        end
      limit       = CREDIT_LIMIT_RESET;
      overflow    = 0;
      class_error = 0;
      violations  = 0;
    endfunction

    // Returns the count the grant saw; the caller flags a count below four
    function int grant(int sublink, int traffic_class, int flits);
      int seen = count[sublink][traffic_class];
      if (seen < GRANT_CREDIT_MIN) violations++;
      count[sublink][traffic_class] -= flits;
      return seen;
    endfunction

    // A return driven this cycle, taken only while credit_ready is high
    function void drive(int sublink, int traffic_class, int flits);
      if (traffic_class >= num_classes) class_error = 1;
      else driven[sublink][traffic_class] += flits;
    endfunction

    // After the grants of this cycle: add the returns registered a cycle ago
    function void step();
      for (int s = 0; s < SUBLINKS; s++)
        for (int c = 0; c < num_classes; c++) begin
          int sum = count[s][c] + registered[s][c];
          if (sum > limit) begin
            sum = limit;
            overflow = 1;
          end
          count[s][c]      = sum;
          registered[s][c] = driven[s][c];
          driven[s][c]     = 0;
        end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Rate rules of one destination
  // ---------------------------------------------------------------------------
  typedef struct {
    int rate_max;
    int rate_min;
    int rate_increase;
    int mark_gain;
    int recovery_period;
    int fast_stages;
    int bucket;
  } rate_params_t;

  typedef struct {
    int current;
    int target;
    int fraction;
    int tokens;
    int timestamp;
    int epoch;
    int stage;
  } rate_state_t;

  function automatic rate_params_t rate_params_reset();
    rate_params_t p;
    p.rate_max        = 2048;
    p.rate_min        = 8;
    p.rate_increase   = 64;
    p.mark_gain       = 4;
    p.recovery_period = 2048;
    p.fast_stages     = 5;
    p.bucket          = 8192;
    return p;
  endfunction

  function automatic int effective_period(rate_params_t p);
    return p.recovery_period < 1024 ? 1024 : p.recovery_period;
  endfunction

  function automatic rate_state_t rate_initial(rate_params_t p);
    rate_state_t s;
    s.current   = p.rate_max;
    s.target    = p.rate_max;
    s.fraction  = 0;
    s.tokens    = 0;
    s.timestamp = 0;
    s.epoch     = 0;
    s.stage     = 0;
    return s;
  endfunction

  // Step 2: one recovery period has passed
  function automatic rate_state_t rate_recover(rate_state_t s, rate_params_t p);
    s.fraction = s.fraction - (s.fraction >> p.mark_gain);
    if (s.stage < p.fast_stages)
      s.stage = s.stage + 1;
    else
      s.target = (s.target + p.rate_increase > p.rate_max) ? p.rate_max : s.target + p.rate_increase;
    s.current = (s.current + s.target) / 2;
    return s;
  endfunction

  // Step 3: multiplicative decrease
  function automatic rate_state_t rate_mark(rate_state_t s, rate_params_t p);
    int cut;
    int fraction;
    s.target = s.current;
    cut = (s.current * (s.fraction >> 6)) >> 5;
    s.current = (s.current - cut < p.rate_min) ? p.rate_min : s.current - cut;
    fraction = s.fraction - (s.fraction >> p.mark_gain) + (1023 >> p.mark_gain);
    s.fraction = fraction > 1023 ? 1023 : fraction;
    s.stage = 0;
    return s;
  endfunction

  // One op on a rate word, in the order of the update stage
  function automatic rate_state_t rate_update(rate_state_t s, rate_params_t p, int now, int global_epoch,
                                              bit is_mark, int debit_bytes);
    int elapsed = (now - s.timestamp) & (TIMESTAMP_MODULUS - 1);
    longint refill = s.tokens + (longint'(s.current) * elapsed) / 8;
    s.tokens = refill > p.bucket ? p.bucket : int'(refill);
    if (!is_mark && s.epoch != global_epoch) begin
      s = rate_recover(s, p);
      s.epoch = global_epoch;
    end
    if (is_mark) begin
      s = rate_mark(s, p);
      s.epoch = global_epoch;
    end
    if (debit_bytes > 0)
      s.tokens = (s.tokens - debit_bytes < TOKENS_FLOOR) ? TOKENS_FLOOR : s.tokens - debit_bytes;
    s.timestamp = now & (TIMESTAMP_MODULUS - 1);
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Rate envelopes for port-level checks
  // ---------------------------------------------------------------------------
  // A burst of marks to a destination that keeps sending. The period
  // boundaries fall at times the bench cannot see, so every placement of up
  // to `boundaries` recovery steps among the marks (one at most before each
  // mark, and one after the last) is tried. The result holds the lowest and
  // highest current rate after the burst and the states reached.
  class txs_rate_envelope;
    rate_params_t params;
    rate_state_t  outcomes[$];
    int           lowest;
    int           highest;

    function new(rate_params_t p);
      params = p;
    endfunction

    local function void walk(rate_state_t s, int mark_index, int marks, int boundaries_left);
      if (mark_index == marks) begin
        outcomes.push_back(s);
        if (boundaries_left > 0)
          outcomes.push_back(rate_recover(s, params));
        return;
      end
      walk(rate_mark(s, params), mark_index + 1, marks, boundaries_left);
      if (boundaries_left > 0)
        walk(rate_mark(rate_recover(s, params), params), mark_index + 1, marks, boundaries_left - 1);
    endfunction

    function void burst(rate_state_t starts[$], int marks, int boundaries);
      outcomes.delete();
      foreach (starts[i])
        walk(starts[i], 0, marks, boundaries);
      lowest  = params.rate_max;
      highest = 0;
      foreach (outcomes[i]) begin
        if (outcomes[i].current < lowest)  lowest  = outcomes[i].current;
        if (outcomes[i].current > highest) highest = outcomes[i].current;
      end
    endfunction

    // Recovery steps until every outcome has reached the threshold
    function int steps_to_reach(int threshold, int step_limit);
      int worst = 0;
      foreach (outcomes[i]) begin
        rate_state_t s = outcomes[i];
        int steps = 0;
        while (s.current < threshold && steps < step_limit) begin
          s = rate_recover(s, params);
          steps++;
        end
        if (steps > worst) worst = steps;
      end
      return worst;
    endfunction

    // Each outcome after between low and high recovery steps
    function void recover_range(int low, int high, ref rate_state_t result[$]);
      result.delete();
      foreach (outcomes[i]) begin
        rate_state_t s = outcomes[i];
        for (int n = 0; n <= high; n++) begin
          if (n >= low) result.push_back(s);
          s = rate_recover(s, params);
        end
      end
    endfunction
  endclass

  // Bytes a destination can be granted in a window of cycles at a current
  // rate no higher than `rate`: a full bucket, a visit already started
  // (four offers) and the offers in flight, plus the refill.
  function automatic longint rate_window_bound(rate_params_t p, int rate, int cycles);
    return longint'(p.bucket) + 2 * 4 * GRANT_BYTES_MAX + (longint'(rate) * cycles) / 8;
  endfunction

  // ---------------------------------------------------------------------------
  // Self-checks of the model
  // ---------------------------------------------------------------------------
  function automatic int txs_model_self_test();
    int failures = 0;
    rate_params_t p = rate_params_reset();
    rate_state_t s;
    rate_state_t starts[$];
    txs_rate_envelope envelope;
    txs_table_model table_model;
    txs_queue_model queues;
    txs_credit_model credit;
    table_entry_t first;
    table_entry_t second;
    table_entry_t entry;
    register_t list[$];

    // Decrease from the reset state: the first two marks find alpha[9:6] = 0
    s = rate_initial(p);
    s = rate_mark(s, p);
    if (s.current != 2048 || s.fraction != 63) begin
      $display("MODEL FAIL first mark: rate %0d fraction %0d", s.current, s.fraction); failures++;
    end
    s = rate_mark(s, p);
    if (s.current != 2048 || s.fraction != 123) begin
      $display("MODEL FAIL second mark: rate %0d fraction %0d", s.current, s.fraction); failures++;
    end
    s = rate_mark(s, p);
    if (s.current != 1984 || s.target != 2048 || s.fraction != 179) begin
      $display("MODEL FAIL third mark: rate %0d target %0d fraction %0d", s.current, s.target, s.fraction); failures++;
    end
    s = rate_mark(s, p);
    if (s.current != 1860 || s.target != 1984 || s.fraction != 231) begin
      $display("MODEL FAIL fourth mark: rate %0d target %0d fraction %0d", s.current, s.target, s.fraction); failures++;
    end

    // Recovery: five fast stages toward the target, then additive increase
    s.fraction = 231;
    s = rate_recover(s, p);
    if (s.current != (1860 + 1984) / 2 || s.stage != 1 || s.fraction != 231 - 14) begin
      $display("MODEL FAIL recovery step: rate %0d stage %0d fraction %0d", s.current, s.stage, s.fraction); failures++;
    end
    for (int i = 0; i < 4; i++) s = rate_recover(s, p);
    if (s.stage != 5 || s.target != 1984) begin
      $display("MODEL FAIL fast stages: stage %0d target %0d", s.stage, s.target); failures++;
    end
    s = rate_recover(s, p);
    if (s.target != 2048) begin
      $display("MODEL FAIL increase: target %0d", s.target); failures++;
    end

    // Floor at RATE_MIN and ceiling of alpha
    s = rate_initial(p);
    for (int i = 0; i < 200; i++) s = rate_mark(s, p);
    if (s.current != p.rate_min || s.fraction > 1023 || s.fraction < 1000) begin
      $display("MODEL FAIL floor: rate %0d fraction %0d", s.current, s.fraction); failures++;
    end

    // Token refill, bucket cap, debit floor, wrap of the timestamp
    s = rate_initial(p);
    s = rate_update(s, p, 100, 0, 0, 0);
    if (s.tokens != p.bucket) begin
      $display("MODEL FAIL refill cap: tokens %0d", s.tokens); failures++;
    end
    s = rate_update(s, p, 100, 0, 0, 30000);
    if (s.tokens != TOKENS_FLOOR) begin
      $display("MODEL FAIL debit floor: tokens %0d", s.tokens); failures++;
    end
    s.current = 16;
    s = rate_update(s, p, 1124 + 8, 0, 0, 0);
    if (s.tokens != TOKENS_FLOOR + 2 * 8 || s.timestamp != 108) begin
      $display("MODEL FAIL refill after wrap: tokens %0d timestamp %0d", s.tokens, s.timestamp); failures++;
    end

    // A non-mark op on a new epoch recovers, a mark op does not
    s = rate_initial(p);
    s.current = 1000;
    s.target = 1500;
    s = rate_update(s, p, 10, 1, 0, 0);
    if (s.current != 1250 || s.epoch != 1 || s.stage != 1) begin
      $display("MODEL FAIL epoch recovery: rate %0d epoch %0d", s.current, s.epoch); failures++;
    end
    s = rate_update(s, p, 11, 2, 1, 0);
    if (s.stage != 0 || s.epoch != 2 || s.target != 1250) begin
      $display("MODEL FAIL mark epoch: stage %0d epoch %0d", s.stage, s.epoch); failures++;
    end

    // Envelope: with no boundary the burst is exact
    envelope = new(p);
    starts.push_back(rate_initial(p));
    envelope.burst(starts, 4, 0);
    if (envelope.outcomes.size() != 1 || envelope.lowest != 1860 || envelope.highest != 1860) begin
      $display("MODEL FAIL envelope: %0d outcomes, %0d..%0d", envelope.outcomes.size(), envelope.lowest, envelope.highest); failures++;
    end
    envelope.burst(starts, 4, 1);
    if (envelope.outcomes.size() != 6 || envelope.highest <= 1860) begin
      $display("MODEL FAIL envelope with a boundary: %0d outcomes, high %0d", envelope.outcomes.size(), envelope.highest); failures++;
    end
    if (envelope.steps_to_reach(2040, 100) < 1 || envelope.steps_to_reach(2040, 100) >= 100) begin
      $display("MODEL FAIL steps to recover: %0d", envelope.steps_to_reach(2040, 100)); failures++;
    end

    // Table words and the window of a change
    table_model = new();
    entry = '{valid: 1, engine: 2, slot: 8'h5A, sublinks: 4'b1010};
    if (entry_of(entry_bits(entry)) != entry || entry_bits(entry) != 16'hCB54) begin
      $display("MODEL FAIL entry bits %h", entry_bits(entry)); failures++;
    end
    table_model.stage(9, entry);
    if (table_model.staged_word(2) != {32'h0, 16'hCB54, 16'h0}) begin
      $display("MODEL FAIL staged word %h", table_model.staged_word(2)); failures++;
    end
    table_model.commit(2, 100.0, 200.0);
    table_model.lookup(9, 150.0, first, second);
    if (first.valid || !second.valid) begin
      $display("MODEL FAIL lookup inside the window"); failures++;
    end
    table_model.lookup(9, 200.0, first, second);
    if (!first.valid || !second.valid) begin
      $display("MODEL FAIL lookup after the window"); failures++;
    end
    table_model.lookup(9, 50.0, first, second);
    if (first.valid || second.valid) begin
      $display("MODEL FAIL lookup before the window"); failures++;
    end

    // Queues: an over-grant is caught, an uncertain record allows it
    queues = new();
    queues.enqueue(5, 1, 300, 1);
    if (!queues.grant(5, 1, 256) || queues.grant(5, 1, 100)) begin
      $display("MODEL FAIL over-grant not caught"); failures++;
    end
    queues.clear();
    queues.enqueue(5, 1, 300, 1);
    queues.enqueue(5, 1, 100, 0);
    if (!queues.grant(5, 1, 256) || !queues.grant(5, 1, 144) || queues.grant(5, 1, 1)) begin
      $display("MODEL FAIL uncertain record"); failures++;
    end

    // Credit: timing of a return, the four-flit rule, saturation
    credit = new(4);
    credit.drive(2, 1, 4);
    credit.step();
    if (credit.count[2][1] != 0) begin
      $display("MODEL FAIL return added too early"); failures++;
    end
    credit.step();
    if (credit.count[2][1] != 4) begin
      $display("MODEL FAIL return not added: %0d", credit.count[2][1]); failures++;
    end
    void'(credit.grant(2, 1, 1));
    if (credit.violations != 0) begin
      $display("MODEL FAIL legal grant flagged"); failures++;
    end
    credit.step();
    void'(credit.grant(2, 1, 1));
    if (credit.violations != 1) begin
      $display("MODEL FAIL grant at three flits not flagged"); failures++;
    end
    credit.limit = 10;
    credit.drive(0, 0, 7);
    credit.step();
    credit.drive(0, 0, 7);
    credit.step();
    credit.step();
    if (credit.count[0][0] != 10 || !credit.overflow) begin
      $display("MODEL FAIL saturation: %0d", credit.count[0][0]); failures++;
    end
    credit.drive(0, 5, 4);
    if (!credit.class_error) begin
      $display("MODEL FAIL class error"); failures++;
    end

    // Register map
    top_registers(4, list);
    if (list.size() != 8 || list[0].reset_value != ID_VALUE) begin
      $display("MODEL FAIL register list"); failures++;
    end
    if (!top_address_mapped(REG_GRANT_COUNT + 12'hC, 4) || top_address_mapped(12'h060, 4) || top_address_mapped(12'h800, 4) ||
        top_address_mapped(12'h00C, 4) || !top_address_mapped(credit_register(3, 3), 4) ||
        top_address_mapped(credit_register(3, 4), 4) || engine_register(2, ENG_STATUS) != 12'h65C) begin
      $display("MODEL FAIL address map"); failures++;
    end

    return failures;
  endfunction

endpackage
