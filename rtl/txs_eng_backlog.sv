// ---------------------------------------------------------------------------
// txs_eng_backlog.sv - backlog bank read-modify-write pipeline
// ---------------------------------------------------------------------------

module txs_eng_backlog #(
  parameter int ENTRY_W = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               clear_busy,
  input  logic [6:0]         clear_index,

  input  logic               settle_valid,
  input  logic [7:0]         settle_slot,
  input  logic [1:0]         settle_class,
  input  logic [24:0]        settle_bytes,
  input  logic               settle_keep,

  input  logic               fetch_valid,
  input  logic [7:0]         fetch_slot,
  input  logic [1:0]         fetch_class,

  input  logic               enq_valid,
  input  logic               enq_aged,
  input  logic [ENTRY_W-1:0] enq_entry,
  input  logic [7:0]         enq_slot,
  input  logic [1:0]         enq_class,

  output logic               enq_taken,
  output logic               issue_update,

  output logic [ENTRY_W-1:0] lookup_entry,
  input  logic [15:0]        lookup_bytes,
  input  logic [13:0]        lookup_links,

  output logic               done_valid,
  output logic [ENTRY_W-1:0] done_entry,
  output logic               done_refused,
  output logic               settled,
  output logic               accepting,

  output logic               retire_valid,
  output logic [1:0]         retire_class,
  output logic               push_valid,
  output logic [7:0]         push_slot,
  output logic [1:0]         push_class,
  output logic               activate_valid,
  output logic               leave_valid,

  output logic [9:0]         result_dest,
  output logic [3:0]         result_sublinks,
  output logic [24:0]        result_backlog
);

  localparam logic [1:0] OP_ENQ    = 2'd0;
  localparam logic [1:0] OP_FETCH  = 2'd1;
  localparam logic [1:0] OP_SETTLE = 2'd2;

  logic               take_settle;
  logic               take_fetch;
  logic               take_enq;
  logic               settle_alike;
  logic               fetch_alike;
  logic               issue_valid;
  logic               issue_merge;
  logic [1:0]         issue_kind;
  logic [7:0]         issue_slot;
  logic [1:0]         issue_class;
  logic [6:0]         issue_word;

  logic               read_valid;
  logic               read_merge;
  logic               read_keep;
  logic [1:0]         read_kind;
  logic [7:0]         read_slot;
  logic [1:0]         read_class;
  logic [24:0]        read_amount;
  logic [ENTRY_W-1:0] read_entry;
  logic [6:0]         read_word;
  logic               read_late;

  logic               calc_valid;
  logic               calc_merge;
  logic               calc_keep;
  logic               calc_enq;
  logic [1:0]         calc_kind;
  logic [7:0]         calc_slot;
  logic [1:0]         calc_class;
  logic [24:0]        calc_amount;
  logic [ENTRY_W-1:0] calc_entry;
  logic [13:0]        calc_links;
  logic [24:0]        calc_count;
  logic               calc_follow;
  logic [6:0]         calc_word;

  logic [63:0]        sram_read_data;
  logic               sram_write_enable;
  logic [6:0]         sram_write_addr;
  logic [63:0]        sram_write_data;
  logic [63:0]        sram_write_mask;

  logic               update_hit;
  logic               written_hit;
  logic [13:0]        base_links;
  logic [24:0]        old_count;
  logic               old_zero;
  logic [24:0]        settle_count;
  logic [25:0]        enq_sum;
  logic               follow_refused;
  logic               enq_refused;
  logic [24:0]        new_count;
  logic               calc_write;

  logic               update_valid;
  logic               update_enq;
  logic [1:0]         update_kind;
  logic               update_write;
  logic               update_refused;
  logic [6:0]         update_word;
  logic [1:0]         update_class;
  logic [7:0]         update_slot;
  logic [ENTRY_W-1:0] update_entry;
  logic [13:0]        update_links;
  logic [24:0]        update_count;
  logic               update_even;
  logic               update_odd;
  logic               update_push;
  logic               update_activate;
  logic               update_leave;

  logic               written_write;
  logic               written_refused;
  logic [6:0]         written_word;
  logic               written_half;
  logic [13:0]        written_links;
  logic [24:0]        written_count;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Settle, then an aged enqueue, then fetch, then enqueue. The scheduler
  // steers settles and fetches to different banks, so those two never meet.
  // An enqueue of the queue that a settle or fetch names rides along in the
  // same op, so one queue fed every cycle keeps its enqueue rate.
  assign settle_alike = settle_slot == enq_slot && settle_class == enq_class;
  assign fetch_alike  = fetch_slot == enq_slot && fetch_class == enq_class;

  assign take_settle = settle_valid && !clear_busy;
  assign take_fetch  = fetch_valid && !clear_busy && !settle_valid && !(enq_valid && enq_aged && !fetch_alike);
  assign take_enq    = enq_valid && !clear_busy && (settle_valid ? settle_alike : (!fetch_valid || enq_aged || fetch_alike));
  assign enq_taken   = take_enq;
  assign issue_valid = take_settle || take_enq || take_fetch;

  // Ops that may push, for the ring's admission count. With a settle the
  // bank takes one such op whether or not an enqueue rides along, so the
  // count does not wait for the comparison of the two.
  assign issue_update = take_settle || (enq_valid && !clear_busy && (!fetch_valid || enq_aged || fetch_alike));
  assign issue_merge  = take_enq && (take_settle || take_fetch);

  always_comb begin
    issue_kind  = OP_FETCH;
    issue_slot  = fetch_slot;
    issue_class = fetch_class;
    if (take_settle) begin
      issue_kind  = OP_SETTLE;
      issue_slot  = settle_slot;
      issue_class = settle_class;
    end else if (take_enq && !take_fetch) begin
      issue_kind  = OP_ENQ;
      issue_slot  = enq_slot;
      issue_class = enq_class;
    end
  end

  assign issue_word = {issue_class[1], issue_slot[7:2]};

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind   <= issue_kind;
    read_merge  <= issue_merge;
    read_keep   <= settle_keep;
    read_slot   <= issue_slot;
    read_class  <= issue_class;
    read_amount <= settle_bytes;
    read_entry  <= enq_entry;
  end

  txs_sram_1r1w_128x64 u_memory (
    .clk          (clk),
    .read_enable  (issue_valid),
    .read_addr    (issue_word),
    .read_data    (sram_read_data),
    .write_enable (sram_write_enable),
    .write_addr   (sram_write_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Read word register
  // ---------------------------------------------------------------------------

  // Only the shared fields and the op's own count are kept. A word written
  // at the edge that captured this read comes back old from the macro, so
  // the write register stands in for the fields that it wrote.
  assign read_word = {read_class[1], read_slot[7:2]};
  assign read_late = written_write && written_word == read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      calc_valid <= 1'b0;
    end else begin
      calc_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    calc_kind   <= read_kind;
    calc_merge  <= read_merge;
    calc_keep   <= read_keep;
    calc_slot   <= read_slot;
    calc_class  <= read_class;
    calc_amount <= read_amount;
    calc_entry  <= read_entry;
    calc_links  <= read_late ? written_links : sram_read_data[13:0];
    calc_follow <= written_refused && written_word == read_word && written_half == read_class[0];
    if (read_late && written_half == read_class[0]) begin
      calc_count <= written_count;
    end else begin
      calc_count <= read_class[0] ? sram_read_data[63:39] : sram_read_data[38:14];
    end
  end

  assign calc_word    = {calc_class[1], calc_slot[7:2]};
  assign calc_enq     = calc_kind == OP_ENQ || calc_merge;
  assign lookup_entry = calc_entry;

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  // The two results ahead of this op are not yet in the memory, so the
  // update and write registers forward them: the shared fields from a write
  // to the word, the count from a write to the same half.
  assign update_hit  = update_valid && update_write && update_word == calc_word;
  assign written_hit = written_write && written_word == calc_word;

  always_comb begin
    if (update_hit) begin
      base_links = update_links;
    end else if (written_hit) begin
      base_links = written_links;
    end else begin
      base_links = calc_links;
    end
    if (update_hit && update_class[0] == calc_class[0]) begin
      old_count = update_count;
    end else if (written_hit && written_half == calc_class[0]) begin
      old_count = written_count;
    end else begin
      old_count = calc_count;
    end
  end

  // A settle takes its bytes off first, so an enqueue that rides along is
  // checked against the count that remains.
  assign old_zero     = old_count == 25'd0;
  assign settle_count = (calc_kind == OP_SETTLE) ? old_count - calc_amount : old_count;
  assign enq_sum      = {1'b0, settle_count} + {10'd0, lookup_bytes};

  // An enqueue behind a refused one of the same queue is refused too, so
  // that the intake can retry both in their order.
  assign follow_refused = (update_valid && update_refused && update_word == calc_word && update_class[0] == calc_class[0])
                       || (written_refused && written_word == calc_word && written_half == calc_class[0])
                       || calc_follow;

  assign enq_refused = enq_sum[25] || follow_refused;
  assign new_count   = (calc_enq && !enq_refused) ? enq_sum[24:0] : settle_count;
  assign calc_write  = (calc_kind == OP_SETTLE) || (calc_enq && !enq_refused);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= calc_valid;
    end
  end

  // A queue that a settle or fetch names has backlog, so only a lone
  // enqueue can activate its queue. An interim settle of a visit that goes
  // on leaves its queue off the ring.
  always_ff @(posedge clk) begin
    update_kind     <= calc_kind;
    update_enq      <= calc_enq;
    update_write    <= calc_valid && calc_write;
    update_refused  <= calc_valid && calc_enq && enq_refused;
    update_word     <= calc_word;
    update_class    <= calc_class;
    update_slot     <= calc_slot;
    update_entry    <= calc_entry;
    update_links    <= (calc_enq && !enq_refused) ? lookup_links : base_links;
    update_count    <= new_count;
    update_even     <= !calc_valid || !calc_class[0];
    update_odd      <= !calc_valid || calc_class[0];
    update_push     <= (calc_kind == OP_ENQ && !enq_refused && old_zero) || (calc_kind == OP_SETTLE && !calc_keep && new_count != 25'd0);
    update_activate <= calc_kind == OP_ENQ && !enq_refused && old_zero;
    update_leave    <= calc_kind == OP_SETTLE && new_count == 25'd0;
  end

  // ---------------------------------------------------------------------------
  // Write and forwarding registers
  // ---------------------------------------------------------------------------

  // A write covers the shared fields and its own half of the word. The
  // halves' enables are registers, and with no op behind them, as during
  // the clear, both are set.
  assign sram_write_enable = clear_busy || (update_valid && update_write);
  assign sram_write_addr   = clear_busy ? clear_index : update_word;
  assign sram_write_data   = clear_busy ? 64'd0 : {update_count, update_count, update_links};
  assign sram_write_mask   = {{25{update_odd}}, {25{update_even}}, 14'h3FFF};

  always_ff @(posedge clk) begin
    if (reset) begin
      written_write   <= 1'b0;
      written_refused <= 1'b0;
    end else begin
      written_write   <= update_valid && update_write;
      written_refused <= update_valid && update_refused;
    end
  end

  always_ff @(posedge clk) begin
    written_word  <= update_word;
    written_half  <= update_class[0];
    written_links <= update_links;
    written_count <= update_count;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  assign done_valid   = update_valid && update_enq;
  assign done_entry   = update_entry;
  assign done_refused = update_refused;
  assign settled      = update_valid && update_kind == OP_SETTLE;
  assign accepting    = calc_valid && calc_enq && !enq_refused;

  assign retire_valid   = update_valid && (update_kind != OP_FETCH || update_enq);
  assign retire_class   = update_class;
  assign push_valid     = update_valid && update_push;
  assign push_slot      = update_slot;
  assign push_class     = update_class;
  assign activate_valid = update_valid && update_activate;
  assign leave_valid    = update_valid && update_leave;

  assign result_dest     = update_links[9:0];
  assign result_sublinks = update_links[13:10];
  assign result_backlog  = update_count;

endmodule
