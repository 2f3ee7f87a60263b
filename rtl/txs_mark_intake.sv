// ---------------------------------------------------------------------------
// txs_mark_intake.sv - mark intake, table lookup and dispatch
// ---------------------------------------------------------------------------

module txs_mark_intake #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic [7:0]  class_mask,

  input  logic        mark_valid,
  output logic        mark_ready,
  input  logic [9:0]  mark_dest,
  input  logic [2:0]  mark_class,

  output logic        lookup_enable,
  output logic [7:0]  lookup_addr,
  input  logic        lookup_grant,
  input  logic [63:0] lookup_word,

  output logic [3:0]  dispatch_valid,
  output logic [7:0]  dispatch_slot,
  input  logic [3:0]  engine_credit,

  output logic        sent,
  output logic        dropped
);

  logic        accept;
  logic        head_valid;
  logic [12:0] head_record;
  logic        spare_valid;
  logic [12:0] spare_record;
  logic        head_leave;
  logic        head_from_port;
  logic        head_from_spare;
  logic        spare_from_port;
  logic        head_clk;
  logic        spare_clk;
  logic        port_ready;

  logic        read_valid;
  logic [1:0]  read_entry;
  logic        read_class_ok;
  logic        read_free;
  logic        read_leave;

  logic [15:5] entry;
  logic        result_valid;
  logic        result_keep;
  logic [1:0]  result_engine;
  logic [7:0]  result_slot;
  logic        result_free;
  logic        result_leave;
  logic        result_clk;

  logic [3:0]  credit_return;
  logic [3:0]  credits       [4];
  logic        has_credit;
  logic        dispatch;
  logic        dispatch_clk;

  // ---------------------------------------------------------------------------
  // Port register with skid entry
  // ---------------------------------------------------------------------------

  // Record: [9:0] destination, [12:10] class
  assign accept          = mark_valid & mark_ready;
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
  assign mark_ready = port_ready & !reset;

  txs_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_port | head_from_spare),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= spare_valid ? spare_record : {mark_class, mark_dest};
  end

  txs_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_from_port),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_record <= {mark_class, mark_dest};
  end

  // ---------------------------------------------------------------------------
  // Table read in flight
  // ---------------------------------------------------------------------------

  assign lookup_enable = head_leave;
  assign lookup_addr   = head_record[9:2];
  assign read_free     = !read_valid | read_leave;
  assign read_leave    = read_valid & result_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_leave | (read_valid & !read_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (head_leave) begin
      read_entry    <= head_record[1:0];
      read_class_ok <= (head_record[12:10] < 3'(NUM_CLASSES)) & class_mask[head_record[12:10]];
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup result
  // ---------------------------------------------------------------------------

  // Entry: [15] valid, [14:13] engine, [12:5] slot
  assign entry        = lookup_word[16*read_entry+5+:11];
  assign has_credit   = credits[result_engine] != 4'd0;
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
    result_keep   <= entry[15] & read_class_ok;
    result_engine <= entry[14:13];
    result_slot   <= entry[12:5];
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
    dispatch_slot <= result_slot;
  end

  // ---------------------------------------------------------------------------
  // Engine mark credits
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
        credits[e] <= 4'd0;
      end else begin
        credits[e] <= credits[e] + 4'(credit_return[e]) - 4'(dispatch && result_engine == 2'(e));
      end
    end
  end

endmodule
