// ---------------------------------------------------------------------------
// txs_intake.sv - descriptor intake, table lookup and dispatch
// ---------------------------------------------------------------------------

module txs_intake #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES,
  parameter int CREDITS     = txs_pkg::ENQ_CREDITS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_done,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [28:0] enq_record,

  output logic        lookup_enable,
  output logic [7:0]  lookup_addr,
  input  logic        lookup_grant,
  input  logic [63:0] lookup_word,
  output logic        lookup_holding,

  output logic [3:0]  dispatch_valid,
  output logic [7:0]  dispatch_slot,
  output logic [1:0]  dispatch_class,
  output logic [9:0]  dispatch_dest,
  output logic [3:0]  dispatch_sublinks,
  output logic [15:0] dispatch_bytes,
  input  logic [3:0]  engine_credit,

  output logic        sent,
  output logic        dropped
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // Record fields: [9:0] destination, [12:10] class, [28:13] bytes

  logic        accept;
  logic        head_valid;
  logic [28:0] head_record;
  logic        spare_valid;
  logic [28:0] spare_record;
  logic        head_leave;
  logic        head_from_port;
  logic        head_from_spare;
  logic        spare_from_port;
  logic        head_clk;
  logic        spare_clk;
  logic        port_ready;

  logic        read_valid;
  logic [9:0]  read_dest;
  logic [1:0]  read_class;
  logic [15:0] read_bytes;
  logic        read_class_ok;
  logic        read_bytes_ok;
  logic        read_free;
  logic        read_leave;
  logic        read_clk;

  logic [15:1] entry;
  logic        result_valid;
  logic        result_keep;
  logic [1:0]  result_engine;
  logic [7:0]  result_slot;
  logic [3:0]  result_sublinks;
  logic [1:0]  result_class;
  logic [9:0]  result_dest;
  logic [15:0] result_bytes;
  logic        result_free;
  logic        result_leave;
  logic        result_clk;

  logic [3:0]              credit_return;
  logic [CREDIT_WIDTH-1:0] credits       [4];
  logic                    has_credit;
  logic                    dispatch;
  logic                    dispatch_clk;

  // ---------------------------------------------------------------------------
  // Port register with skid entry
  // ---------------------------------------------------------------------------

  assign accept          = enq_valid & enq_ready;
  assign head_leave      = head_valid & lookup_grant & read_free;
  assign head_from_port  = accept & (!head_valid | head_leave);
  assign head_from_spare = spare_valid & head_leave;
  assign spare_from_port = accept & head_valid & !head_leave;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      port_ready  <= 1'b0;
    end else begin
      head_valid  <= head_from_port | head_from_spare | (head_valid & !head_leave);
      spare_valid <= spare_from_port | (spare_valid & !head_leave);
      port_ready  <= init_done & !(spare_from_port | (spare_valid & !head_leave));
    end
  end

  // The ready register clears at the first edge of the reset, so the reset
  // itself holds the port low in the cycle before that edge.
  assign enq_ready = port_ready & !reset;

  txs_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_port | head_from_spare),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= spare_valid ? spare_record : enq_record;
  end

  txs_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_from_port),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_record <= enq_record;
  end

  // ---------------------------------------------------------------------------
  // Table read in flight
  // ---------------------------------------------------------------------------

  assign lookup_enable  = head_leave;
  assign lookup_addr    = head_record[9:2];
  assign lookup_holding = read_valid;
  assign read_free     = !read_valid | read_leave;
  assign read_leave    = read_valid & result_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_leave | (read_valid & !read_leave);
    end
  end

  txs_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (head_leave),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_dest     <= head_record[9:0];
    read_class    <= head_record[11:10];
    read_bytes    <= head_record[28:13];
    read_class_ok <= head_record[12:10] < 3'(NUM_CLASSES);
    read_bytes_ok <= |head_record[28:13];
  end

  // ---------------------------------------------------------------------------
  // Lookup result
  // ---------------------------------------------------------------------------

  // Entry: [15] valid, [14:13] engine, [12:5] slot, [4:1] sublinks
  assign entry        = lookup_word[16*read_dest[1:0]+1+:15];
  assign has_credit   = credits[result_engine] != '0;
  assign result_free  = !result_valid | result_leave;
  assign result_leave = result_valid & (!result_keep | has_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_leave | (result_valid & !result_leave);
    end
  end

  txs_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (read_leave),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_keep     <= entry[15] & read_class_ok & read_bytes_ok;
    result_engine   <= entry[14:13];
    result_slot     <= entry[12:5];
    result_sublinks <= entry[4:1];
    result_class    <= read_class;
    result_dest     <= read_dest;
    result_bytes    <= read_bytes;
  end

  // ---------------------------------------------------------------------------
  // Dispatch to the engines
  // ---------------------------------------------------------------------------

  assign dispatch = result_leave & result_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= '0;
      sent           <= 1'b0;
      dropped        <= 1'b0;
    end else begin
      dispatch_valid <= {4{dispatch}} & (4'b0001 << result_engine);
      sent           <= dispatch;
      dropped        <= result_leave & !result_keep;
    end
  end

  txs_clock_gate u_dispatch_gate (
    .clk        (clk),
    .enable     (dispatch),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_slot     <= result_slot;
    dispatch_class    <= result_class;
    dispatch_dest     <= result_dest;
    dispatch_sublinks <= result_sublinks;
    dispatch_bytes    <= result_bytes;
  end

  // ---------------------------------------------------------------------------
  // Engine intake credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= engine_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (reset) begin
        credits[e] <= '0;
      end else begin
        credits[e] <= credits[e] + CREDIT_WIDTH'(credit_return[e]) - CREDIT_WIDTH'(dispatch && result_engine == 2'(e));
      end
    end
  end

endmodule
