// ---------------------------------------------------------------------------
// txs_mark_to_rate_tb.sv - mark-to-rate count on the whole top level
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module txs_mark_to_rate_tb;

  localparam int CORE_HIGH  = 556;
  localparam int CORE_LOW   = 555;
  localparam int APB_HALF   = 5000;
  localparam int RESET_TIME = 60000;
  localparam int BOUND      = 11;
  localparam int MARKS_EACH = 5;
  localparam int SPACING    = 40;
  localparam int TIMEOUT    = 60;

  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] TABLE_ADDR     = 12'h010;
  localparam logic [11:0] TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] TABLE_CMD      = 12'h01C;
  localparam logic [11:0] MARK_COUNT     = 12'h048;
  localparam logic [11:0] ENGINE         = 12'h400;
  localparam logic [11:0] RATE_MIN       = 12'h014;

  // Engine 3 runs with a floor close to the initial rate, so its marks end
  // at the floor rather than at the cut.
  localparam logic [11:0] FLOOR_HIGH = 12'd2040;
  localparam logic [11:0] FLOOR      = 12'd8;
  localparam logic [11:0] RATE_TOP   = 12'd2048;
  localparam int          GAIN       = 4;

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

  int errors = 0;

  // A fault seen in every cycle would flood the log, so monitors report only
  // the first few. Verdicts are always shown.
  localparam int SHOWN = 20;

  function automatic void fail(input string message, input bit verdict = 1'b0);
    errors++;
    if (verdict || errors <= SHOWN) begin
      $display("FAIL mark_to_rate: %s", message);
    end else if (errors == SHOWN + 1) begin
      $display("FAIL mark_to_rate: further faults not shown");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane probes
  // ---------------------------------------------------------------------------

  logic        lane_valid [4][2];
  logic [7:0]  lane_slot  [4][2];
  logic [63:0] lane_word  [4][2];
  logic        lane_mark  [4][2];
  logic        lane_busy  [4][2];

`define PROBE_LANE(e, l) \
  assign lane_valid[e][l] = dut.u_engine_``e``.u_rate.u_lane_``l``.update_valid; \
  assign lane_slot[e][l]  = dut.u_engine_``e``.u_rate.u_lane_``l``.update_slot; \
  assign lane_word[e][l]  = dut.u_engine_``e``.u_rate.u_lane_``l``.update_word; \
  assign lane_mark[e][l]  = dut.u_engine_``e``.u_rate.u_lane_``l``.mark_done; \
  assign lane_busy[e][l]  = (|dut.u_engine_``e``.u_rate.u_lane_``l``.debit_entry_valid) \
                          || (|dut.u_engine_``e``.u_rate.u_lane_``l``.park_entry_valid) \
                          || dut.u_engine_``e``.u_rate.u_lane_``l``.overdue;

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
  // Bring-up
  // ---------------------------------------------------------------------------

  task automatic bring_up();
    logic [31:0] rdata;
    logic        error;
    int          waited;
    core_rst_n   = 1'b0;
    apb_rst_n    = 1'b0;
    enq_valid    = 1'b0;
    enq_data     = '0;
    mark_valid   = 1'b0;
    mark_dest    = '0;
    mark_class   = '0;
    credit_valid = '0;
    credit_class = '0;
    credit_flits = '0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    waited = 0;
    while (!(enq_ready && mark_ready) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!mark_ready) begin
      fail("mark_ready did not rise after the clear");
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
  // Destinations
  // ---------------------------------------------------------------------------

  // One destination for each lane of each engine, each in a table word of
  // its own
  localparam int TRIALS = 8;

  logic [9:0] dest_of   [TRIALS] = '{10'h013, 10'h0A6, 10'h155, 10'h2F0, 10'h301, 10'h17C, 10'h3FF, 10'h248};
  logic [7:0] slot_of   [TRIALS] = '{8'h10,   8'h35,   8'h02,   8'hC7,   8'h7E,   8'hFF,   8'h00,   8'h81};
  int         engine_of [TRIALS] = '{0,       0,       1,       1,       2,       2,       3,       3};

  task automatic write_table();
    for (int t = 0; t < TRIALS; t++) begin
      logic [15:0] entry;
      logic [63:0] word;
      entry = {1'b1, 2'(engine_of[t]), slot_of[t], 4'hF, 1'b0};
      word  = 64'(entry) << (16 * dest_of[t][1:0]);
      apb_write(TABLE_WDATA_LO, word[31:0]);
      apb_write(TABLE_WDATA_HI, word[63:32]);
      apb_write(TABLE_ADDR, 32'(dest_of[t][9:2]));
      apb_write(TABLE_CMD, 32'd1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rate word model
  // ---------------------------------------------------------------------------

  // The latest word of every slot, as the update registers produced it. A
  // mark's op starts from this word, because each op forwards to the next.
  logic [63:0] latest [4][256];

  function automatic logic [63:0] initial_word();
    return {3'd0, 2'd0, 10'd0, 15'd0, 10'd0, RATE_TOP, RATE_TOP};
  endfunction

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------

  int         edges     = 0;
  logic       pending   = 1'b0;
  int         pending_engine;
  int         pending_lane;
  logic [7:0] pending_slot;
  int         pending_edge;
  int         pending_trial;
  int         worst     = 0;
  int         measured  = 0;
  int         cuts      = 0;
  int         floors    = 0;
  int         contended = 0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  function automatic void check_mark_word(input int trial, input int latency, input logic [63:0] word_before,
                                          input logic [63:0] word_after);
    logic [11:0] rate_before;
    logic [9:0]  fraction_before;
    logic [11:0] floor_rate;
    logic [11:0] cut_rate;
    logic [11:0] rate_expected;
    logic [9:0]  fraction_expected;
    rate_before       = word_before[11:0];
    fraction_before   = word_before[33:24];
    floor_rate        = (engine_of[trial] == 3) ? FLOOR_HIGH : FLOOR;
    cut_rate          = rate_before - 12'((16'(rate_before) * 16'(fraction_before[9:6])) >> 5);
    rate_expected     = (cut_rate < floor_rate) ? floor_rate : cut_rate;
    fraction_expected = fraction_before - (fraction_before >> GAIN) + (10'h3FF >> GAIN);

    $display("TRIAL engine %0d lane %0d slot 0x%02h dest 0x%03h: %0d cycles, Rc %0d -> %0d, Rt %0d, alpha %0d -> %0d, stage %0d",
             engine_of[trial], slot_of[trial][0], slot_of[trial], dest_of[trial], latency, rate_before,
             word_after[11:0], word_after[23:12], fraction_before, word_after[33:24], word_after[63:61]);

    if (word_after[11:0] != rate_expected) begin
      fail($sformatf("slot 0x%02h of engine %0d: Rc %0d after the mark, expected %0d", slot_of[trial],
                     engine_of[trial], word_after[11:0], rate_expected));
    end
    if (word_after[23:12] != rate_before) begin
      fail($sformatf("slot 0x%02h of engine %0d: Rt %0d after the mark, expected the old Rc %0d", slot_of[trial],
                     engine_of[trial], word_after[23:12], rate_before));
    end
    if (word_after[33:24] != fraction_expected) begin
      fail($sformatf("slot 0x%02h of engine %0d: alpha %0d after the mark, expected %0d", slot_of[trial],
                     engine_of[trial], word_after[33:24], fraction_expected));
    end
    if (word_after[63:61] != 3'd0) begin
      fail($sformatf("slot 0x%02h of engine %0d: stage %0d after the mark", slot_of[trial], engine_of[trial],
                     word_after[63:61]));
    end
    if (fraction_before[9:6] != 4'd0 && !(word_after[11:0] < rate_before || word_after[11:0] == floor_rate)) begin
      fail($sformatf("slot 0x%02h of engine %0d: Rc %0d neither cut nor at the floor", slot_of[trial],
                     engine_of[trial], word_after[11:0]));
    end
    if (word_after[11:0] < rate_before && word_after[11:0] != floor_rate) begin
      cuts++;
    end
    if (word_after[11:0] == floor_rate) begin
      floors++;
    end
  endfunction

  // Registers are read between the edges: at a falling edge they hold what
  // the rising edge just before it loaded.
  always @(negedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int l = 0; l < 2; l++) begin
        if (lane_valid[e][l]) begin
          if (lane_slot[e][l][0] != 1'(l)) begin
            fail($sformatf("lane %0d of engine %0d updated slot 0x%02h of the other lane", l, e, lane_slot[e][l]));
          end
          if (lane_mark[e][l]) begin
            if (pending && e == pending_engine && l == pending_lane && lane_slot[e][l] == pending_slot) begin
              int latency;
              latency = edges - pending_edge;
              check_mark_word(pending_trial, latency, latest[e][lane_slot[e][l]], lane_word[e][l]);
              if (latency > worst) begin
                worst = latency;
              end
              measured++;
              pending = 1'b0;
            end else begin
              fail($sformatf("mark op on slot 0x%02h of engine %0d with no mark sent to it", lane_slot[e][l], e));
            end
          end
          latest[e][lane_slot[e][l]] = lane_word[e][l];
        end
      end
    end
    if (pending) begin
      if (lane_busy[pending_engine][pending_lane]) begin
        contended++;
        fail($sformatf("lane %0d of engine %0d had other work while the mark to slot 0x%02h was on its way",
                       pending_lane, pending_engine, pending_slot));
      end
      if (edges - pending_edge > TIMEOUT) begin
        fail($sformatf("the mark to slot 0x%02h of engine %0d never reached its update register", pending_slot,
                       pending_engine));
        pending = 1'b0;
      end
    end
  end

  // The mark is driven after a falling edge, so the handshake is the next
  // rising edge when ready is high now.
  task automatic send_mark(input int trial, input logic [2:0] class_index);
    @(negedge core_clk);
    mark_valid = 1'b1;
    mark_dest  = dest_of[trial];
    mark_class = class_index;
    while (!mark_ready) begin
      @(negedge core_clk);
    end
    pending_engine = engine_of[trial];
    pending_lane   = int'(slot_of[trial][0]);
    pending_slot   = slot_of[trial];
    pending_trial  = trial;
    pending_edge   = edges + 1;
    pending        = 1'b1;
    @(negedge core_clk);
    mark_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;

    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 256; s++) begin
        latest[e][s] = initial_word();
      end
    end

    bring_up();
    write_table();
    apb_write(ENGINE + 12'h300 + RATE_MIN, 32'(FLOOR_HIGH));
    repeat (20) @(negedge core_clk);

    // Marks go round the destinations, one in flight at a time
    for (int round = 0; round < MARKS_EACH; round++) begin
      for (int t = 0; t < TRIALS; t++) begin
        send_mark(t, 3'((round + t) % 4));
        repeat (SPACING) @(negedge core_clk);
        if (pending) begin
          fail($sformatf("mark to dest 0x%03h still pending after %0d cycles", dest_of[t], SPACING));
          pending = 1'b0;
        end
      end
    end

    apb_read(MARK_COUNT, rdata);
    if (rdata != 32'(TRIALS * MARKS_EACH)) begin
      fail($sformatf("MARK_COUNT %0d, expected %0d", rdata, TRIALS * MARKS_EACH), 1'b1);
    end
    if (measured != TRIALS * MARKS_EACH) begin
      fail($sformatf("%0d of %0d marks measured", measured, TRIALS * MARKS_EACH), 1'b1);
    end
    if (cuts < TRIALS - 2 || floors < 2) begin
      fail($sformatf("only %0d marks cut a rate and %0d reached the floor", cuts, floors), 1'b1);
    end

    $display("marks measured %0d, rates cut %0d, at the floor %0d, contended %0d", measured, cuts, floors, contended);
    $display("FIGURE mark_to_rate_cycles %0d", worst);
    if (worst > BOUND) begin
      fail($sformatf("bound exceeded: %0d cycles from the mark handshake to the new rate word, bound %0d", worst,
                     BOUND), 1'b1);
    end
    if (errors == 0) begin
      $display("PASS mark_to_rate");
      $finish;
    end else begin
      $fatal(1, "FAIL mark_to_rate: %0d errors", errors);
    end
  end

  initial begin
    #50000000;
    $fatal(1, "FAIL mark_to_rate: timeout");
  end

endmodule
