// ---------------------------------------------------------------------------
// txs_revisit_tb.sv - rate word revisits under marks and full grants
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module txs_revisit_tb;

  localparam int CORE_HIGH     = 556;
  localparam int CORE_LOW      = 555;
  localparam int APB_HALF      = 5000;
  localparam int RESET_TIME    = 60000;
  localparam int BOUND         = 900;
  localparam int WARMUP        = 3000;
  localparam int WINDOW        = 12000;
  localparam int LINK_DELAY    = 8;
  localparam int LINK_FLITS    = 64;
  localparam int FILL_BYTES    = 32768;
  localparam int FILL_LEVEL    = 40000;
  localparam int ENGINE_LEVEL  = 65536;
  localparam int MIN_GRANTS    = 3960;
  localparam int MIN_MARKS     = 495;
  localparam int MARKED_ENGINE = 0;

  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] TABLE_ADDR     = 12'h010;
  localparam logic [11:0] TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] TABLE_CMD      = 12'h01C;
  localparam logic [11:0] ENQ_DROP       = 12'h044;
  localparam logic [11:0] MARK_DROP      = 12'h04C;
  localparam logic [11:0] ENGINE         = 12'h400;
  localparam logic [11:0] REVISIT_MAX    = 12'h050;

  logic        core_clk = 1'b0;
  logic        apb_clk  = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        enq_valid;
  logic        enq_ready;
  logic [31:0] enq_data;
  logic        mark_valid;
  logic        mark_ready;
  logic [9:0]  mark_dest;
  logic [2:0]  mark_class;
  logic [3:0]  grant_valid;
  logic [39:0] grant_dest;
  logic [11:0] grant_class;
  logic [35:0] grant_bytes;
  logic [3:0]  credit_valid;
  logic [11:0] credit_class;
  logic [11:0] credit_flits;
  logic        credit_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] scan_out;

  always begin
    #(CORE_LOW) core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  always #(APB_HALF) apb_clk = !apb_clk;

  txs_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_data    (enq_data),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .mark_dest   (mark_dest),
    .mark_class  (mark_class),
    .grant_valid (grant_valid),
    .grant_dest  (grant_dest),
    .grant_class (grant_class),
    .grant_bytes (grant_bytes),
    .credit_valid(credit_valid),
    .credit_class(credit_class),
    .credit_flits(credit_flits),
    .credit_ready(credit_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  string scenario;
  int    errors = 0;

  // A fault seen in every cycle would flood the log, so monitors report only
  // the first few. Verdicts are always shown.
  localparam int SHOWN = 20;

  function automatic void fail(input string message, input bit verdict = 1'b0);
    errors++;
    if (verdict || errors <= SHOWN) begin
      $display("FAIL revisit: %s", message);
    end else if (errors == SHOWN + 1) begin
      $display("FAIL revisit: further faults not shown");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane probes
  // ---------------------------------------------------------------------------

  logic       lane_valid [4][2];
  logic [7:0] lane_slot  [4][2];

`define PROBE_LANE(e, l) \
  assign lane_valid[e][l] = dut.u_engine_``e``.u_rate.u_lane_``l``.update_valid; \
  assign lane_slot[e][l]  = dut.u_engine_``e``.u_rate.u_lane_``l``.update_slot;

  `PROBE_LANE(0, 0)
  `PROBE_LANE(0, 1)
  `PROBE_LANE(1, 0)
  `PROBE_LANE(1, 1)
  `PROBE_LANE(2, 0)
  `PROBE_LANE(2, 1)
  `PROBE_LANE(3, 0)
  `PROBE_LANE(3, 1)

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited      = 0;
    while (!apb_pready && waited < 200) begin
      @(negedge apb_clk);
      waited++;
    end
    if (!apb_pready) begin
      fail($sformatf("APB access to 0x%03h never completed", addr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      fail($sformatf("APB write to 0x%03h returned an error", addr));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (error) begin
      fail($sformatf("APB read of 0x%03h returned an error", addr));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic plan
  // ---------------------------------------------------------------------------

  // Destination {engine, slot} lives in engine `engine` at slot `slot`, so
  // the table needs only the words that the plan touches.
  int marked_slots [$];
  int fill_slots   [4][$];
  int queue_dest   [$];
  int queue_class  [$];

  function automatic void plan(input string name);
    for (int e = 0; e < 4; e++) begin
      if (e != MARKED_ENGINE) begin
        for (int s = 0; s < 32; s++) begin
          fill_slots[e].push_back(s);
        end
      end
    end

    // The budgeted worst lane: every mark on one backlogged slot, and every
    // grant of that engine on the same lane, so its debits pile up there.
    if (name == "one_slot") begin
      marked_slots.push_back(8'h10);
      fill_slots[MARKED_ENGINE] = '{8'h10, 8'h22, 8'h44, 8'h66};

    // As above, and once a pass one mark lands on the word that the scanner
    // reaches just before that mark leaves the scanner's recent-op windows,
    // so the scanner passes over the word and returns only a pass later.
    end else if (name == "chase") begin
      marked_slots.push_back(8'h10);
      fill_slots[MARKED_ENGINE] = '{8'h10, 8'h22, 8'h44, 8'h66};

    // Marks on many slots of one lane, so they do not merge
    end else if (name == "spread") begin
      for (int s = 0; s < 128; s += 2) begin
        marked_slots.push_back(s);
      end
      for (int s = 0; s < 32; s++) begin
        fill_slots[MARKED_ENGINE].push_back(s);
      end
    end else begin
      $fatal(1, "FAIL revisit: unknown scenario %s", name);
    end

    for (int e = 0; e < 4; e++) begin
      foreach (fill_slots[e][i]) begin
        for (int c = 0; c < 4; c++) begin
          queue_dest.push_back(e * 256 + fill_slots[e][i]);
          queue_class.push_back(c);
        end
      end
    end
  endfunction

  // Every table word that holds a planned destination, all four entries valid
  task automatic write_table();
    bit needed [256];
    foreach (queue_dest[i]) begin
      needed[queue_dest[i] / 4] = 1'b1;
    end
    foreach (marked_slots[i]) begin
      needed[(MARKED_ENGINE * 256 + marked_slots[i]) / 4] = 1'b1;
    end
    if (scenario == "chase") begin
      for (int w = 0; w < 64; w++) begin
        needed[MARKED_ENGINE * 64 + w] = 1'b1;
      end
    end
    for (int w = 0; w < 256; w++) begin
      if (needed[w]) begin
        logic [63:0] word;
        for (int k = 0; k < 4; k++) begin
          int destination;
          destination = 4 * w + k;
          word[16*k+:16] = {1'b1, 2'(destination / 256), 8'(destination % 256), 4'hF, 1'b0};
        end
        apb_write(TABLE_WDATA_LO, word[31:0]);
        apb_write(TABLE_WDATA_HI, word[63:32]);
        apb_write(TABLE_ADDR, 32'(w));
        apb_write(TABLE_CMD, 32'd1);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------

  task automatic bring_up();
    logic [31:0] rdata;
    logic        error;
    int          waited;
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    waited = 0;
    while (!(enq_ready && mark_ready && credit_ready) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!(enq_ready && mark_ready && credit_ready)) begin
      fail("the readies did not rise after the clear");
    end

    // The APB side sees the end of the clear a few cycles late
    error  = 1'b1;
    waited = 0;
    while (error && waited < 20) begin
      apb_access(1'b0, STATUS, 32'd0, rdata, error);
      waited++;
    end
    if (error) begin
      fail("registers not reachable after the clear");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycle count and phases
  // ---------------------------------------------------------------------------

  int   edges     = 0;
  logic feeding   = 1'b0;
  logic marking   = 1'b0;
  logic link_open = 1'b0;
  logic tracking  = 1'b0;
  logic measuring = 1'b0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  // ---------------------------------------------------------------------------
  // West: descriptors
  // ---------------------------------------------------------------------------

  // Drivers work at the falling edge. A transfer driven there is taken at the
  // next rising edge if ready is high now, and is counted at the falling edge
  // after it.
  longint queue_bytes  [$];
  longint engine_bytes [4];
  logic   enq_ready_seen = 1'b0;
  int     enq_queue;
  int     enq_next       = 0;
  longint window_enq     = 0;

  function automatic int find_queue(input int destination, input int traffic_class);
    foreach (queue_dest[i]) begin
      if (queue_dest[i] == destination && queue_class[i] == traffic_class) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    if (enq_valid && enq_ready_seen) begin
      queue_bytes[enq_queue]                    += FILL_BYTES;
      engine_bytes[queue_dest[enq_queue] / 256] += FILL_BYTES;
      if (measuring) begin
        window_enq++;
      end
      enq_valid = 1'b0;
    end
    if (feeding && !enq_valid) begin
      for (int n = 0; n < queue_dest.size(); n++) begin
        int q;
        q = (enq_next + n) % queue_dest.size();
        if (queue_bytes[q] < FILL_LEVEL) begin
          enq_queue = q;
          enq_next  = (q + 1) % queue_dest.size();
          enq_valid = 1'b1;
          enq_data  = {3'b000, 16'(FILL_BYTES), 3'(queue_class[q]), 10'(queue_dest[q])};
          break;
        end
      end
    end
    enq_ready_seen = enq_ready;
  end

  // ---------------------------------------------------------------------------
  // South: one mark every two cycles
  // ---------------------------------------------------------------------------

  localparam int CHASE_SPACING = 700;
  localparam int CHASE_PHASE   = 122;

  logic       mark_ready_seen = 1'b0;
  logic       mark_phase      = 1'b0;
  int         mark_next       = 0;
  longint     window_marks    = 0;
  int         chase_last      = 0;
  int         chase_count     = 0;
  int         chase_ahead [5] = '{49, 50, 51, 52, 53};
  logic [9:0] rate_now;
  logic [6:0] scan_index;

  assign rate_now   = dut.u_engine_0.u_rate.now;
  assign scan_index = dut.u_engine_0.u_rate.u_lane_0.scan_index;

  // The mark is taken at the next edge and recorded as an op 6 edges later,
  // the first edge of a new 128-cycle window when the count is 122 now.
  function automatic logic chase_due();
    int phase;
    phase = int'(rate_now[6:0]);
    return scenario == "chase" && edges - chase_last >= CHASE_SPACING
        && (phase == CHASE_PHASE || phase == CHASE_PHASE + 1);
  endfunction

  always @(negedge core_clk) begin
    if (mark_valid && mark_ready_seen) begin
      if (measuring) begin
        window_marks++;
      end
      mark_valid = 1'b0;
    end
    mark_phase = !mark_phase;
    if (marking && !mark_valid && mark_phase) begin
      mark_valid = 1'b1;
      mark_dest  = 10'(MARKED_ENGINE * 256 + marked_slots[mark_next % marked_slots.size()]);
      mark_class = 3'(mark_next % 4);
      mark_next++;
      if (chase_due()) begin
        mark_dest  = 10'(MARKED_ENGINE * 256 + 2 * ((int'(scan_index) + chase_ahead[chase_count % 5]) % 128));
        chase_last = edges;
        chase_count++;
      end
    end
    mark_ready_seen = mark_ready;
  end

  // ---------------------------------------------------------------------------
  // East: grants and a link layer that returns their credit
  // ---------------------------------------------------------------------------

  // Each grant's flits come back LINK_DELAY cycles after it, one return of
  // up to 7 flits per sublink a cycle, classes taken in turn.
  int     link_owed [4][4];
  int     link_turn [4];
  logic   delay_valid [4][LINK_DELAY];
  int     delay_class [4][LINK_DELAY];
  int     delay_flits [4][LINK_DELAY];
  longint window_grants = 0;
  longint window_engine_grants [4];
  longint lowest_engine_bytes = 64'h7FFF_FFFF_FFFF_FFFF;
  int     short_cycles [4];

  always @(negedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      int flits;
      int destination;
      int traffic_class;
      int bytes;
      destination   = int'(grant_dest[10*s+:10]);
      traffic_class = int'(grant_class[3*s+:3]);
      bytes         = int'(grant_bytes[9*s+:9]);
      flits         = (bytes + 63) / 64;

      if (link_open && delay_valid[s][LINK_DELAY-1]) begin
        link_owed[s][delay_class[s][LINK_DELAY-1]] += delay_flits[s][LINK_DELAY-1];
      end
      for (int d = LINK_DELAY - 1; d > 0; d--) begin
        delay_valid[s][d] = delay_valid[s][d-1];
        delay_class[s][d] = delay_class[s][d-1];
        delay_flits[s][d] = delay_flits[s][d-1];
      end
      delay_valid[s][0] = grant_valid[s];
      delay_class[s][0] = traffic_class;
      delay_flits[s][0] = flits;

      if (grant_valid[s]) begin
        int q;
        q = find_queue(destination, traffic_class);
        if (q < 0) begin
          fail($sformatf("grant on sublink %0d to dest 0x%03h class %0d, which was never enqueued", s, destination,
                         traffic_class));
        end else begin
          queue_bytes[q] -= bytes;
        end
        engine_bytes[destination / 256] -= bytes;
        if (measuring) begin
          window_grants++;
          window_engine_grants[destination / 256]++;
        end
      end

      credit_valid[s] = 1'b0;
      if (link_open) begin
        for (int n = 0; n < 4; n++) begin
          int c;
          c = (link_turn[s] + n) % 4;
          if (link_owed[s][c] > 0) begin
            int give;
            give                  = (link_owed[s][c] > 7) ? 7 : link_owed[s][c];
            credit_valid[s]       = 1'b1;
            credit_class[3*s+:3]  = 3'(c);
            credit_flits[3*s+:3]  = 3'(give);
            link_owed[s][c]      -= give;
            link_turn[s]          = (c + 1) % 4;
            break;
          end
        end
      end
    end

    if (measuring) begin
      for (int e = 0; e < 4; e++) begin
        if (engine_bytes[e] < ENGINE_LEVEL) begin
          short_cycles[e]++;
        end
        if (engine_bytes[e] < lowest_engine_bytes) begin
          lowest_engine_bytes = engine_bytes[e];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Revisit monitor
  // ---------------------------------------------------------------------------

  // Every op of every lane is a revisit of its slot. A gap counts when the op
  // that ends it lies in the window, and a slot without an op by the end of
  // the window counts up to that end.
  int last_op     [4][256];
  int longest     [4];
  int longest_op  [4];
  int longest_slot[4];

  always @(negedge core_clk) begin
    if (tracking) begin
      for (int e = 0; e < 4; e++) begin
        for (int l = 0; l < 2; l++) begin
          if (lane_valid[e][l]) begin
            int slot;
            slot = int'(lane_slot[e][l]);
            if (measuring && edges - last_op[e][slot] > longest[e]) begin
              longest[e]      = edges - last_op[e][slot];
              longest_op[e]   = edges;
              longest_slot[e] = slot;
            end
            last_op[e][slot] = edges;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    int          window_start;
    int          worst;
    int          worst_engine;
    int          grants_per_kcycle;
    int          marks_per_kcycle;

    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "one_slot";
    end
    plan(scenario);
    foreach (queue_dest[i]) begin
      queue_bytes.push_back(0);
    end
    for (int e = 0; e < 4; e++) begin
      engine_bytes[e]         = 0;
      window_engine_grants[e] = 0;
      short_cycles[e]         = 0;
      longest[e]              = 0;
      link_turn[e]            = 0;
      for (int c = 0; c < 4; c++) begin
        link_owed[e][c] = 0;
      end
      for (int d = 0; d < LINK_DELAY; d++) begin
        delay_valid[e][d] = 1'b0;
      end
    end
    enq_valid    = 1'b0;
    enq_data     = '0;
    mark_valid   = 1'b0;
    mark_dest    = '0;
    mark_class   = '0;
    credit_valid = '0;
    credit_class = '0;
    credit_flits = '0;

    bring_up();
    write_table();

    // Backlog builds before the link returns its buffer space
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 256; s++) begin
        last_op[e][s] = edges;
      end
    end
    tracking = 1'b1;
    feeding  = 1'b1;
    repeat (800) @(negedge core_clk);
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        link_owed[s][c] = LINK_FLITS;
      end
    end
    link_open = 1'b1;
    marking   = 1'b1;
    repeat (WARMUP) @(negedge core_clk);

    for (int e = 0; e < 4; e++) begin
      apb_write(ENGINE + 12'(256 * e) + REVISIT_MAX, 32'd0);
    end
    @(negedge core_clk);
    window_start = edges;
    measuring    = 1'b1;
    repeat (WINDOW) @(negedge core_clk);
    measuring = 1'b0;

    // Slots with no op since their last gap
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 256; s++) begin
        if (edges - last_op[e][s] > longest[e]) begin
          longest[e]      = edges - last_op[e][s];
          longest_op[e]   = edges;
          longest_slot[e] = s;
        end
      end
    end

    worst        = 0;
    worst_engine = 0;
    for (int e = 0; e < 4; e++) begin
      apb_read(ENGINE + 12'(256 * e) + REVISIT_MAX, rdata);
      $display("engine %0d: longest gap %0d cycles (slot 0x%02h, ending at cycle %0d), REVISIT_MAX %0d, %0d grants",
               e, longest[e], longest_slot[e], longest_op[e] - window_start, rdata, window_engine_grants[e]);
      if (longest[e] > worst) begin
        worst        = longest[e];
        worst_engine = e;
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (short_cycles[e] != 0) begin
        fail($sformatf("engine %0d held less than %0d bytes in %0d cycles of the window, so it was not backlogged", e,
                       ENGINE_LEVEL, short_cycles[e]), 1'b1);
      end
    end
    apb_read(ENQ_DROP, rdata);
    if (rdata != 0) begin
      fail($sformatf("%0d descriptors dropped", rdata), 1'b1);
    end
    apb_read(MARK_DROP, rdata);
    if (rdata != 0) begin
      fail($sformatf("%0d marks dropped", rdata), 1'b1);
    end

    grants_per_kcycle = int'(window_grants * 1000 / WINDOW);
    marks_per_kcycle  = int'(window_marks * 1000 / WINDOW);
    $display("scenario %s: window of %0d cycles, %0d descriptors, %0d marks per kcycle to engine %0d, lowest engine backlog %0d bytes",
             scenario, WINDOW, window_enq, marks_per_kcycle, MARKED_ENGINE, lowest_engine_bytes);
    $display("FIGURE revisit_max_cycles %0d", worst);
    $display("FIGURE grants_per_kcycle %0d", grants_per_kcycle);

    if (marks_per_kcycle < MIN_MARKS) begin
      fail($sformatf("load not reached: %0d marks per kcycle, the test needs one every two cycles", marks_per_kcycle),
           1'b1);
    end
    if (grants_per_kcycle < MIN_GRANTS) begin
      fail($sformatf("load not reached: %0d grants per kcycle, the test needs four a cycle", grants_per_kcycle),
           1'b1);
    end
    if (worst > BOUND) begin
      fail($sformatf("bound exceeded: slot 0x%02h of engine %0d went %0d cycles without an op, bound %0d",
                     longest_slot[worst_engine], worst_engine, worst, BOUND), 1'b1);
    end
    if (errors == 0) begin
      $display("PASS revisit %s", scenario);
      $finish;
    end else begin
      $fatal(1, "FAIL revisit %s: %0d errors", scenario, errors);
    end
  end

  initial begin
    #100000000;
    $fatal(1, "FAIL revisit: timeout");
  end

endmodule
