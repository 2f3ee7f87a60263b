// ---------------------------------------------------------------------------
// txs_top_smoke_tb.sv - short top-level smoke test
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module txs_top_smoke_tb;

  localparam int NUM_CLASSES = txs_pkg::NUM_CLASSES;
  localparam int ENQ_CREDITS = txs_pkg::ENQ_CREDITS;
  localparam int CORE_HALF   = 555;
  localparam int APB_HALF    = 5000;
  localparam int RESET_TIME  = 40000;
  localparam int SWEEP_STEPS = 80;

  // Register byte addresses
  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] CONFIG          = 12'h008;
  localparam logic [11:0] TABLE_ADDR      = 12'h010;
  localparam logic [11:0] TABLE_WDATA_LO  = 12'h014;
  localparam logic [11:0] TABLE_WDATA_HI  = 12'h018;
  localparam logic [11:0] TABLE_CMD       = 12'h01C;
  localparam logic [11:0] TABLE_RDATA_LO  = 12'h020;
  localparam logic [11:0] TABLE_RDATA_HI  = 12'h024;
  localparam logic [11:0] SUBLINK_PREF    = 12'h030;
  localparam logic [11:0] MARK_CLASS_MASK = 12'h034;
  localparam logic [11:0] CREDIT_LIMIT    = 12'h038;
  localparam logic [11:0] ENQ_COUNT       = 12'h040;
  localparam logic [11:0] ENQ_DROP        = 12'h044;
  localparam logic [11:0] MARK_COUNT      = 12'h048;
  localparam logic [11:0] MARK_DROP       = 12'h04C;
  localparam logic [11:0] GRANT_COUNT     = 12'h050;
  localparam logic [11:0] CREDIT          = 12'h080;
  localparam logic [11:0] ENGINE          = 12'h400;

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
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  int          errors;
  int          abandoned_done;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  txs_top u_dut (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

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
    while (!apb_pready && waited < 2000) begin
      @(negedge apb_clk);
      waited++;
    end
    check(apb_pready, $sformatf("APB access to 0x%03h never completed", addr));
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
    check(!error, $sformatf("write to 0x%03h returned an error", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    check(!error && rdata == expected,
          $sformatf("read 0x%03h: 0x%08h error %0b, expected 0x%08h", addr, rdata, error, expected));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic        error;
    apb_access(write, addr, 32'h1234_5678, rdata, error);
    check(error && rdata == 32'd0, $sformatf("access to 0x%03h: error %0b prdata 0x%08h, expected an error and 0",
                                             addr, error, rdata));
  endtask

  // The APB side learns of the end of the clear through a synchronizer, so
  // accesses keep failing for a few apb_clk cycles after the readies rise.
  task automatic wait_for_registers(output int attempts);
    logic [31:0] rdata;
    logic        error;
    attempts = 0;
    error    = 1'b1;
    while (error && attempts < 10) begin
      apb_access(1'b0, STATUS, 32'd0, rdata, error);
      attempts++;
    end
    check(!error && rdata[0], "registers not reachable after the clear");
  endtask

  // Table word 0x20: destination 0x080 to engine 3, slot 0x22, sublink 3
  task automatic write_table_word_20();
    apb_write(TABLE_WDATA_LO, 32'h0000_E450);
    apb_write(TABLE_WDATA_HI, 32'h0000_0000);
    apb_write(TABLE_ADDR, 32'h0000_0020);
    apb_write(TABLE_CMD, 32'd1);
  endtask

  task automatic wait_for_clear();
    int waited;
    waited = 0;
    while (!enq_ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    check(enq_ready && mark_ready && credit_ready, "readies did not rise after the clear");
    wait_for_registers(waited);
  endtask

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(RESET_TIME);
    core_rst_n = 1'b1;
    wait_for_clear();
  endtask

  // ---------------------------------------------------------------------------
  // West, south and east drivers
  // ---------------------------------------------------------------------------

  // Returns the core_clk edge count at the handshake
  int core_edges;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  task automatic send_descriptor(input logic [9:0] dest, input logic [2:0] class_index, input logic [15:0] bytes,
                                 output int handshake_edge);
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_data  = {3'b101, bytes, class_index, dest};
    while (!enq_ready) begin
      @(negedge core_clk);
    end
    handshake_edge = core_edges + 1;
    @(negedge core_clk);
    enq_valid = 1'b0;
    enq_data  = '0;
  endtask

  task automatic send_mark(input logic [9:0] dest, input logic [2:0] class_index, output int handshake_edge);
    @(negedge core_clk);
    mark_valid = 1'b1;
    mark_dest  = dest;
    mark_class = class_index;
    while (!mark_ready) begin
      @(negedge core_clk);
    end
    handshake_edge = core_edges + 1;
    @(negedge core_clk);
    mark_valid = 1'b0;
  endtask

  task automatic return_credit(input int sublink, input logic [2:0] class_index, input logic [2:0] flits);
    credit_valid[sublink]           = 1'b1;
    credit_class[3*sublink+:3]      = class_index;
    credit_flits[3*sublink+:3]      = flits;
    @(negedge core_clk);
    credit_valid[sublink] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Credit counter model
  // ---------------------------------------------------------------------------

  // Returns seen at the pins are added two falling edges later, and a grant's
  // flits leave the counter at the edge that loads the grant register.
  int          model       [4][NUM_CLASSES];
  logic [3:0]  returned    [2];
  logic [11:0] return_type [2];
  logic [11:0] return_size [2];
  int          same_edge_updates;
  int          limit_model;
  logic        model_active;

  always @(negedge core_clk) begin
    if (!model_active || u_dut.core_reset) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          model[s][c] = 0;
        end
      end
      returned[0] = '0;
      returned[1] = '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          logic adding;
          logic taking;
          int   sum;
          adding = returned[1][s] && return_type[1][3*s+:3] == 3'(c);
          taking = grant_valid[s] && grant_class[3*s+:3] == 3'(c);
          sum    = model[s][c];
          if (adding) begin
            sum += int'(return_size[1][3*s+:3]);
          end
          if (taking) begin
            sum -= (int'(grant_bytes[9*s+:9]) + 63) / 64;
          end
          if (adding && sum > limit_model) begin
            sum = limit_model;
          end
          check(u_dut.credit_ok[s*NUM_CLASSES+c] == (sum >= 4) && u_dut.credit_plenty[s*NUM_CLASSES+c] == (sum >= 8),
                $sformatf("credit flags of [%0d][%0d] do not match the count %0d", s, c, sum));
          if (adding && taking) begin
            same_edge_updates++;
          end
          model[s][c] = sum;
          check(int'(u_dut.credit_count[12*(s*NUM_CLASSES+c)+:12]) == sum,
                $sformatf("credit[%0d][%0d] is %0d, model %0d", s, c,
                          u_dut.credit_count[12*(s*NUM_CLASSES+c)+:12], sum));
        end
      end
      returned[1]    = returned[0];
      return_type[1] = return_type[0];
      return_size[1] = return_size[0];
    end
    returned[0]    = credit_valid & {4{credit_ready}};
    return_type[0] = credit_class;
    return_size[0] = credit_flits;
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Edges of each clock since its reset port last fell (while it is low) or
  // rose (while it is high)
  int   core_fall_edges = 0;
  int   apb_fall_edges  = 0;
  int   apb_rise_edges  = 0;
  logic apb_reset_taken = 1'b0;

  always @(posedge core_clk) begin
    core_fall_edges <= core_rst_n ? 0 : core_fall_edges + 1;
  end

  always @(posedge apb_clk) begin
    apb_fall_edges <= apb_rst_n ? 0 : apb_fall_edges + 1;
    apb_rise_edges <= apb_rst_n ? apb_rise_edges + 1 : 0;
    if (!apb_rst_n && apb_fall_edges >= 2) begin
      apb_reset_taken <= 1'b1;
    end
  end

  // No transfer on the west, south or east ports while the synchronized core
  // reset is asserted or the clear runs
  always @(negedge core_clk) begin
    if ((!core_rst_n && core_fall_edges >= 2) || u_dut.core_reset || !u_dut.init_done) begin
      check(!enq_ready && !mark_ready && !credit_ready, "a ready is high in the core reset or its clear");
    end
  end

  // The APB slave completes and starts no transfer from the third apb_clk
  // edge after apb_rst_n falls to the second edge after it rises. Checked
  // before each edge for completions and after it for starts.
  int apb_starts_in_reset = 0;

  always @(negedge apb_clk) begin
    logic next_in_reset;
    logic last_in_reset;
    next_in_reset = (!apb_rst_n && apb_fall_edges + 1 >= 3) || (apb_rst_n && apb_reset_taken && apb_rise_edges + 1 <= 2);
    last_in_reset = (!apb_rst_n && apb_fall_edges >= 3) || (apb_rst_n && apb_reset_taken && apb_rise_edges <= 2);
    if (next_in_reset) begin
      check(!apb_pready, "apb_pready high at an edge inside the APB reset");
    end
    if (last_in_reset && u_dut.u_apb_bridge.request) begin
      apb_starts_in_reset++;
      check(1'b0, "APB access started inside the APB reset");
    end
  end

  // Enqueue credits held by the top for each engine: never more than
  // ENQ_CREDITS, and the counter equals what the engine returned less what
  // was dispatched
  int enq_returned [4];
  int enq_dispatched [4];

  always @(negedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (u_dut.core_reset) begin
        enq_returned[e]   = 0;
        enq_dispatched[e] = 0;
      end else begin
        enq_returned[e]   += int'(u_dut.enq_credit[e]);
        enq_dispatched[e] += int'(u_dut.enq_dispatch_valid[e]);
        check(enq_returned[e] - enq_dispatched[e] <= ENQ_CREDITS,
              $sformatf("engine %0d returned more than %0d enqueue credits", e, ENQ_CREDITS));
      end
    end
  end

  task automatic check_enqueue_credits();
    repeat (4) @(negedge core_clk);
    for (int e = 0; e < 4; e++) begin
      check(int'(u_dut.u_intake.credits[e]) == enq_returned[e] - enq_dispatched[e],
            $sformatf("enqueue credit counter of engine %0d is %0d, expected %0d", e,
                      u_dut.u_intake.credits[e], enq_returned[e] - enq_dispatched[e]));
    end
  endtask

  // Completions that the bridge held back because their request had gone,
  // and requests that went while the core side was busy with them
  int abandoned_seen = 0;

  always @(posedge u_dut.u_apb_bridge.abandoned) begin
    abandoned_seen++;
  end

  always @(negedge core_clk) begin
    if (u_dut.u_apb_bridge.access_done && u_dut.u_apb_bridge.abandoned && !u_dut.core_reset) begin
      abandoned_done++;
    end
  end

  // Link layer that returns the flits of every grant on sublink 3 in the
  // next cycle. It drives between the edges, clear of the model's sampling.
  logic echo;

  always @(posedge core_clk) begin
    #100;
    if (echo) begin
      credit_valid[3]    = grant_valid[3];
      credit_class[11:9] = grant_class[11:9];
      credit_flits[11:9] = 3'((int'(grant_bytes[35:27]) + 63) / 64);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          handshake;
    int          arrival;
    int          release_edge;
    int          waited;
    logic        found;
    int          sent;
    int          idle;
    int          completed_ok;
    int          completed_error;
    int          cut_count;

    errors            = 0;
    abandoned_done    = 0;
    echo              = 1'b0;
    core_edges        = 0;
    same_edge_updates = 0;
    limit_model       = 12'hFFF;
    model_active      = 1'b0;
    core_rst_n        = 1'b0;
    apb_rst_n         = 1'b0;
    enq_valid         = 1'b0;
    enq_data          = '0;
    mark_valid        = 1'b0;
    mark_dest         = '0;
    mark_class        = '0;
    credit_valid      = '0;
    credit_class      = '0;
    credit_flits      = '0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    scan_en           = 1'b0;
    scan_in           = '0;

    // Both resets, then the clear
    #50000;
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    model_active = 1'b1;
    release_edge = core_edges;
    apb_expect_error(1'b0, ID);
    waited = 0;
    while (!enq_ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    check(enq_ready && mark_ready && credit_ready, "readies did not rise after the clear");
    $display("readies high %0d core_clk edges after the reset release", core_edges - release_edge);
    wait_for_registers(waited);
    $display("registers reachable at APB access %0d after the readies rose", waited);
    check(scan_out == 20'd0, "scan_out not tied low");
    check_enqueue_credits();
    $display("enqueue credits returned after the clear: %0d %0d %0d %0d (ENQ_CREDITS %0d)", enq_returned[0],
             enq_returned[1], enq_returned[2], enq_returned[3], ENQ_CREDITS);

    // Register file
    apb_expect(ID, 32'h5458_5301);
    apb_expect(STATUS, 32'h0000_0001);
    apb_expect(CONFIG, NUM_CLASSES);
    apb_expect(SUBLINK_PREF, 32'h0000_00E4);
    apb_expect(MARK_CLASS_MASK, 32'h0000_00FF);
    apb_expect(CREDIT_LIMIT, 32'h0000_0FFF);
    apb_write(SUBLINK_PREF, 32'hFFFF_FF1B);
    apb_expect(SUBLINK_PREF, 32'h0000_001B);
    apb_write(SUBLINK_PREF, 32'h0000_00E4);
    apb_write(ID, 32'h0);
    apb_expect(ID, 32'h5458_5301);
    apb_expect_error(1'b0, 12'h00C);
    apb_expect_error(1'b1, 12'h060);
    apb_expect_error(1'b0, 12'h800);
    apb_expect_error(1'b0, CREDIT + 12'(4 * NUM_CLASSES));

    // Table words through the registers
    apb_write(TABLE_WDATA_LO, 32'hC6A8_823E);
    apb_write(TABLE_WDATA_HI, 32'hAFE6_0000);
    apb_write(TABLE_ADDR, 32'h0000_0012);
    apb_write(TABLE_CMD, 32'd1);
    apb_write(TABLE_ADDR, 32'h0000_0013);
    apb_write(TABLE_CMD, 32'd2);
    apb_expect(TABLE_RDATA_LO, 32'h0000_0000);
    apb_expect(TABLE_RDATA_HI, 32'h0000_0000);
    apb_write(TABLE_ADDR, 32'h0000_0012);
    apb_write(TABLE_CMD, 32'd2);
    apb_expect(TABLE_RDATA_LO, 32'hC6A8_823E);
    apb_expect(TABLE_RDATA_HI, 32'hAFE6_0000);
    apb_expect(TABLE_ADDR, 32'h0000_0012);

    // Engine registers
    for (int e = 0; e < 4; e++) begin
      apb_expect(ENGINE + 12'(e * 256), 32'd2048);
    end
    apb_write(ENGINE + 12'h100, 32'd1234);
    apb_expect(ENGINE + 12'h100, 32'd1234);
    apb_expect(ENGINE + 12'h000, 32'd2048);

    // Credit returns
    @(negedge core_clk);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < 4; s++) begin
          credit_valid[s]      = 1'b1;
          credit_class[3*s+:3] = 3'(c);
          credit_flits[3*s+:3] = 3'd4;
        end
        @(negedge core_clk);
        credit_valid = '0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      apb_expect(CREDIT + 12'(4 * (8 * s)), 32'd8);
      apb_expect(CREDIT + 12'(4 * (8 * s + 1)), 32'd8);
      if (NUM_CLASSES > 2) begin
        apb_expect(CREDIT + 12'(4 * (8 * s + 2)), 32'd0);
      end else begin
        apb_expect_error(1'b0, CREDIT + 12'(4 * (8 * s + 2)));
      end
    end

    // Descriptor to engine 2, slot 0x35, sublink 2 only
    send_descriptor(10'h049, 3'd0, 16'd100, handshake);
    arrival = 0;
    while (!u_dut.enq_dispatch_valid[2] && arrival < 100) begin
      @(negedge core_clk);
      arrival++;
    end
    check(u_dut.enq_dispatch_valid == 4'b0100, "descriptor not dispatched to engine 2 only");
    check(u_dut.enq_dispatch_slot == 8'h35 && u_dut.enq_dispatch_class == 2'd0 && u_dut.enq_dispatch_dest == 10'h049
          && u_dut.enq_dispatch_sublinks == 4'b0100 && u_dut.enq_dispatch_bytes == 16'd100,
          "dispatched descriptor fields");
    $display("descriptor: handshake edge to dispatch register edge = %0d", core_edges - handshake);
    check(core_edges - handshake == 3, "descriptor dispatch register not at edge 3");
    found  = 1'b0;
    waited = 0;
    while (!found && waited < 400) begin
      @(negedge core_clk);
      waited++;
      check(grant_valid[1:0] == 2'b00 && !grant_valid[3], "grant on a sublink the entry does not allow");
      if (grant_valid[2]) begin
        found = 1'b1;
        check(grant_dest[29:20] == 10'h049 && grant_class[8:6] == 3'd0 && grant_bytes[26:18] == 9'd100,
              "grant fields on sublink 2");
      end
    end
    check(found, "no grant for the descriptor");
    apb_expect(ENQ_COUNT, 32'd1);
    apb_expect(GRANT_COUNT + 12'h008, 32'd1);
    apb_expect(CREDIT + 12'(4 * (8 * 2)), 32'd6);

    // Dropped descriptors: invalid entry, class out of range, zero bytes
    send_descriptor(10'h04A, 3'd0, 16'd64, handshake);
    send_descriptor(10'h049, 3'd4, 16'd64, handshake);
    send_descriptor(10'h049, 3'd1, 16'd0, handshake);
    repeat (10) @(negedge core_clk);
    apb_expect(ENQ_DROP, 32'd3);
    apb_expect(ENQ_COUNT, 32'd1);

    // Marks
    send_mark(10'h049, 3'd0, handshake);
    arrival = 0;
    while (!u_dut.mark_dispatch_valid[2] && arrival < 100) begin
      @(negedge core_clk);
      arrival++;
    end
    check(u_dut.mark_dispatch_valid == 4'b0100 && u_dut.mark_dispatch_slot == 8'h35, "mark dispatch");
    $display("mark: handshake edge to dispatch register edge = %0d", core_edges - handshake);
    check(core_edges - handshake == 3, "mark dispatch register not at edge 3");
    apb_write(MARK_CLASS_MASK, 32'h0000_00FE);
    send_mark(10'h049, 3'd0, handshake);
    send_mark(10'h04A, 3'd1, handshake);
    repeat (10) @(negedge core_clk);
    apb_expect(MARK_COUNT, 32'd1);
    apb_expect(MARK_DROP, 32'd2);

    // A return and a grant on one counter at one edge
    send_descriptor(10'h048, 3'd1, 16'd256, handshake);
    waited = 0;
    while (!u_dut.offer_valid[0] && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    check(u_dut.offer_valid[0], "no offer from engine 0");
    return_credit(0, 3'd1, 3'd3);
    repeat (4) @(negedge core_clk);
    check(same_edge_updates > 0, "no counter saw a return and a grant at one edge");
    apb_expect(CREDIT + 12'(4 * 1), 32'd7);

    // Saturation and class errors
    apb_write(CREDIT_LIMIT, 32'd10);
    limit_model = 10;
    @(negedge core_clk);
    return_credit(3, 3'd0, 3'd7);
    return_credit(1, 3'd5, 3'd1);
    repeat (4) @(negedge core_clk);
    apb_expect(CREDIT + 12'(4 * 24), 32'd10);
    apb_expect(STATUS, 32'h0000_0007);
    apb_write(STATUS, 32'h0000_0002);
    apb_expect(STATUS, 32'h0000_0005);
    apb_write(STATUS, 32'h0000_0004);
    apb_expect(STATUS, 32'h0000_0001);

    // A limit below 4 is stored as 4: a return tops the counter up to 4, and
    // the class is granted again. Destination 0x080 is engine 3, slot 0x22,
    // sublink 3 only.
    write_table_word_20();
    apb_write(CREDIT_LIMIT, 32'd0);
    apb_expect(CREDIT_LIMIT, 32'd4);
    apb_write(CREDIT_LIMIT, 32'd1);
    limit_model = 4;
    apb_expect(CREDIT_LIMIT, 32'd4);
    apb_write(CREDIT_LIMIT, 32'd5);
    apb_expect(CREDIT_LIMIT, 32'd5);
    apb_write(CREDIT_LIMIT, 32'd3);
    apb_expect(CREDIT_LIMIT, 32'd4);
    apb_expect(CREDIT + 12'(4 * 24), 32'd10);
    @(negedge core_clk);
    return_credit(3, 3'd0, 3'd1);
    repeat (4) @(negedge core_clk);
    apb_expect(CREDIT + 12'(4 * 24), 32'd4);
    apb_expect(STATUS, 32'h0000_0003);
    apb_write(STATUS, 32'h0000_0002);
    send_descriptor(10'h080, 3'd0, 16'd64, handshake);
    found  = 1'b0;
    waited = 0;
    while (!found && waited < 400) begin
      @(negedge core_clk);
      waited++;
      if (grant_valid[3]) begin
        found = 1'b1;
        check(grant_dest[39:30] == 10'h080 && grant_bytes[35:27] == 9'd64, "grant fields on sublink 3");
      end
    end
    check(found, "no grant on sublink 3 with CREDIT_LIMIT below 4");
    apb_expect(CREDIT + 12'(4 * 24), 32'd3);
    apb_write(CREDIT_LIMIT, 32'hFFF);
    limit_model = 12'hFFF;

    // Core reset alone
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #10000;
    check(!enq_ready && !mark_ready && !credit_ready, "readies high during the core reset");
    apb_expect_error(1'b0, ID);
    apb_expect_error(1'b1, SUBLINK_PREF);
    #30000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_expect_error(1'b0, STATUS);
    waited = 0;
    while (!enq_ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_for_registers(waited);
    apb_expect(ENQ_COUNT, 32'd0);
    apb_expect(CREDIT, 32'd0);
    apb_expect(SUBLINK_PREF, 32'h0000_00E4);

    // APB reset alone
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #40000;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_expect(ID, 32'h5458_5301);
    check(enq_ready && credit_ready, "core readies dropped in an APB reset");

    // APB reset during a core access. Queue (engine 3, slot 0x22, class 0) is
    // filled past its count while sublink 3 has no credit, so engine 3 stops
    // returning enqueue credits, the descriptor path stalls, and a table read
    // waits behind it. The reset abandons the read, and its completion must
    // not answer the next access.
    write_table_word_20();
    sent = 0;
    idle = 0;
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_data  = {3'b000, 16'hFFFF, 3'd0, 10'h080};
    while (idle < 200 && sent < 3000) begin
      if (enq_ready) begin
        sent++;
        idle = 0;
      end else begin
        idle++;
      end
      @(negedge core_clk);
    end
    enq_valid = 1'b0;
    enq_data  = '0;
    $display("descriptors of 65535 bytes taken before the stall: %0d", sent);
    check(sent >= 513 && idle >= 200, "the descriptor path did not stall on a full queue");
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = TABLE_CMD;
    apb_pwdata  = 32'd2;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (10) @(negedge apb_clk);
    check(!apb_pready && u_dut.u_apb_bridge.core_busy, "table read not held by the stalled descriptor path");
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #(RESET_TIME);
    apb_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);
    check(u_dut.u_apb_bridge.abandoned, "the table read was not marked abandoned");
    @(negedge core_clk);
    return_credit(3, 3'd0, 3'd4);
    return_credit(3, 3'd0, 3'd4);
    echo = 1'b1;
    apb_expect(ID, 32'h5458_5301);
    echo = 1'b0;
    @(posedge core_clk);
    #200;
    credit_valid = '0;
    $display("completions held back after an APB reset: %0d", abandoned_done);
    check(abandoned_done == 1, "the abandoned table read did not complete once, unanswered");
    check(!u_dut.u_apb_bridge.abandoned, "abandoned flag still set after the next access");

    // The rest of that backlog goes with a core reset
    core_reset_pulse();
    check_enqueue_credits();

    // APB access cut by a core reset of the minimum length, starting at every
    // core_clk cycle of its handshake
    completed_ok    = 0;
    completed_error = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      logic write;
      write = step % 2 == 1;
      fork
        apb_access(write, write ? SUBLINK_PREF : ID, 32'h0000_001B, rdata, error);
        begin
          @(negedge apb_clk);
          #(step * 1111);
          core_rst_n = 1'b0;
          #(RESET_TIME);
          core_rst_n = 1'b1;
        end
      join
      if (error) begin
        completed_error++;
        check(rdata == 32'd0, "prdata not 0 on an error completion");
      end else begin
        completed_ok++;
        check(write || rdata == 32'h5458_5301, $sformatf("read cut by a core reset returned 0x%08h", rdata));
      end
      wait_for_clear();
      apb_expect(ID, 32'h5458_5301);
      apb_expect(SUBLINK_PREF, 32'h0000_00E4);
      apb_write(SUBLINK_PREF, 32'h0000_004E);
      apb_expect(SUBLINK_PREF, 32'h0000_004E);
    end
    $display("accesses cut by a core reset: %0d completed normally, %0d with an error", completed_ok, completed_error);
    check(completed_ok > 0 && completed_error > 0, "the core reset sweep missed one of the outcomes");
    check_enqueue_credits();

    // APB access cut by an APB reset of the minimum length, starting at every
    // core_clk cycle of its handshake. The master keeps its select up until
    // the second edge after the release.
    cut_count      = 0;
    abandoned_seen = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      logic write;
      write = step % 2 == 1;
      @(negedge apb_clk);
      fork
        begin
          #(step * 1111);
          apb_rst_n = 1'b0;
          #(RESET_TIME);
          apb_rst_n = 1'b1;
        end
        begin
          logic cut;
          cut         = 1'b0;
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = write;
          apb_paddr   = write ? SUBLINK_PREF : ID;
          apb_pwdata  = 32'h0000_001B;
          @(negedge apb_clk);
          apb_penable = 1'b1;
          forever begin
            cut = cut | !apb_rst_n;
            if (apb_pready) begin
              check(!apb_pslverr && (write || apb_prdata == 32'h5458_5301), "APB access before the reset returned wrong data");
              @(negedge apb_clk);
              break;
            end
            if (cut && apb_rst_n && apb_rise_edges >= 2) begin
              cut_count++;
              break;
            end
            @(negedge apb_clk);
          end
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
        end
      join
      apb_expect(ID, 32'h5458_5301);
      apb_write(SUBLINK_PREF, 32'h0000_004E + 32'(step % 2));
      apb_expect(SUBLINK_PREF, 32'h0000_004E + 32'(step % 2));
      check(enq_ready && credit_ready, "core readies dropped in an APB reset");
    end
    $display("accesses cut by an APB reset: %0d of %0d, requests that fell while the core was busy: %0d",
             cut_count, SWEEP_STEPS, abandoned_seen);
    check(cut_count > 0 && cut_count < SWEEP_STEPS, "the APB reset sweep missed one of the outcomes");

    if (errors == 0) begin
      $display("PASS txs_top_smoke_tb");
    end else begin
      $fatal(1, "FAIL txs_top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000000;
    $fatal(1, "FAIL txs_top_smoke_tb: timeout");
  end

endmodule
