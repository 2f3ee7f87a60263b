// ---------------------------------------------------------------------------
// txs_engine.sv - engine partition: backlog, active rings, rate, scheduler
// ---------------------------------------------------------------------------

module txs_engine #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES,
  parameter int ENQ_CREDITS = txs_pkg::ENQ_CREDITS
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic                     enq_valid,
  input  logic [7:0]               enq_slot,
  input  logic [1:0]               enq_class,
  input  logic [9:0]               enq_dest,
  input  logic [3:0]               enq_sublinks,
  input  logic [15:0]              enq_bytes,
  output logic                     enq_credit,

  input  logic                     mark_valid,
  input  logic [7:0]               mark_slot,
  output logic                     mark_credit,

  output logic                     nom_valid,
  output logic [9:0]               nom_dest,
  output logic [1:0]               nom_class,
  output logic [8:0]               nom_bytes,
  output logic [1:0]               nom_sublink,
  output logic [3:0]               nom_mask,
  input  logic                     nom_granted,

  input  logic [4*NUM_CLASSES-1:0] sublink_avail,
  input  logic [1:0]               sublink_pref,

  input  logic                     reg_sel,
  input  logic                     reg_write,
  input  logic [5:0]               reg_addr,
  // No engine register is wider than 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // Scan ports are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam int ENTRY_W = $clog2(ENQ_CREDITS);

  logic                     reset_n_q;
  logic                     reset;

  logic                     enq_valid_q;
  logic [7:0]               enq_slot_q;
  logic [1:0]               enq_class_q;
  logic [9:0]               enq_dest_q;
  logic [3:0]               enq_sublinks_q;
  logic [15:0]              enq_bytes_q;
  logic                     mark_valid_q;
  logic [7:0]               mark_slot_q;
  logic                     nom_granted_q;
  logic [4*NUM_CLASSES-1:0] sublink_avail_q;
  logic [1:0]               sublink_pref_q;
  logic                     reg_sel_q;
  logic                     reg_write_q;
  logic [5:0]               reg_addr_q;
  logic [15:0]              reg_wdata_q;

  logic                     clear_busy;
  logic [6:0]               clear_index;
  logic                     mark_free;
  logic [3:0]               marks_owed;

  logic [1:0]               admit;
  logic [3:0]               issue_valid;
  logic [3:0]               reserve_next;
  logic [3:0]               reserve;
  logic [3:0][ENTRY_W-1:0]  issue_entry;
  logic [3:0][7:0]          issue_slot;
  logic [3:0][1:0]          issue_class;
  logic [3:0][ENTRY_W-1:0]  lookup_entry;
  logic [3:0][15:0]         lookup_bytes;
  logic [3:0][13:0]         lookup_links;
  logic [3:0]               enq_taken;
  logic [2:0]               completed;
  logic [2:0]               refused;

  logic [1:0]               lane_valid;
  logic [1:0][7:0]          lane_slot;
  logic [1:0][1:0]          lane_class;
  logic                     settle_valid;
  logic [7:0]               settle_slot;
  logic [1:0]               settle_class;
  logic [24:0]              settle_bytes;
  logic                     settle_keep;

  logic [3:0]               bank_settle;
  logic [3:0]               bank_fetch;
  logic [3:0][7:0]          bank_fetch_slot;
  logic [3:0][1:0]          bank_fetch_class;
  logic [3:0]               bank_update;
  logic [3:0][1:0]          bank_issue_class;

  logic [3:0]               done_valid;
  logic [3:0][ENTRY_W-1:0]  done_entry;
  logic [3:0]               done_refused;
  logic [3:0]               settled;
  logic [3:0]               accepting;
  logic [3:0]               retire_valid;
  logic [3:0][1:0]          retire_class;
  logic [3:0]               push_valid;
  logic [3:0][7:0]          push_slot;
  logic [3:0][1:0]          push_class;
  logic [3:0]               activate_valid;
  logic [3:0]               leave_valid;
  logic [3:0][9:0]          result_dest;
  logic [3:0][3:0]          result_sublinks;
  logic [3:0][24:0]         result_backlog;

  logic [NUM_CLASSES-1:0]      head_valid;
  logic [NUM_CLASSES-1:0][7:0] head_slot;
  logic [NUM_CLASSES-1:0]      head_take;
  logic                        sched_admit_valid;
  logic                        sched_admit_macro;
  logic                        sched_push_valid;
  logic [7:0]                  sched_push_slot;
  logic [1:0]                  sched_push_class;
  logic                        park_valid;
  logic [7:0]                  park_slot;
  logic [1:0]                  park_class;
  logic [10:0]                 parked_count;

  logic                     debit_valid;
  logic                     debit_hold;
  logic [7:0]               debit_slot;
  logic [8:0]               debit_bytes;
  logic                     granted_pulse;
  logic [255:0]             eligible;
  logic [1:0]               op_valid;
  logic [15:0]              op_slot;
  logic [1:0]               op_eligible;
  logic [1:0]               marks_done;
  logic [9:0]               revisit_max;

  logic [NUM_CLASSES-1:0][15:0] quantum;
  logic [11:0]              rate_max;
  logic [11:0]              rate_min;
  logic [11:0]              rate_increase;
  logic [3:0]               mark_gain;
  logic [15:0]              recovery_period;
  logic [2:0]               fast_stages;
  logic [13:0]              bucket;
  logic                     revisit_max_clear;

  // ---------------------------------------------------------------------------
  // Reset and boundary registers
  // ---------------------------------------------------------------------------

  // The top's synchronized reset is registered once more here and used as
  // the synchronous reset of every flop in the partition.
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      enq_valid_q   <= 1'b0;
      mark_valid_q  <= 1'b0;
      nom_granted_q <= 1'b0;
      reg_sel_q     <= 1'b0;
    end else begin
      enq_valid_q   <= enq_valid;
      mark_valid_q  <= mark_valid;
      nom_granted_q <= nom_granted;
      reg_sel_q     <= reg_sel;
    end
  end

  always_ff @(posedge core_clk) begin
    enq_slot_q      <= enq_slot;
    enq_class_q     <= enq_class;
    enq_dest_q      <= enq_dest;
    enq_sublinks_q  <= enq_sublinks;
    enq_bytes_q     <= enq_bytes;
    mark_slot_q     <= mark_slot;
    sublink_avail_q <= sublink_avail;
    sublink_pref_q  <= sublink_pref;
    reg_write_q     <= reg_write;
    reg_addr_q      <= reg_addr;
    reg_wdata_q     <= reg_wdata[15:0];
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Memory clear and mark credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      clear_busy  <= 1'b1;
      clear_index <= '0;
    end else if (clear_busy) begin
      clear_busy  <= clear_index != 7'd127;
      clear_index <= clear_index + 7'd1;
    end
  end

  // Eight mark credits are owed from reset and go out once the clear ends.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      marks_owed  <= 4'd8;
      mark_credit <= 1'b0;
    end else begin
      marks_owed  <= marks_owed + {3'd0, mark_free} - {3'd0, marks_owed != 4'd0 && !clear_busy};
      mark_credit <= marks_owed != 4'd0 && !clear_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------

  // A bank's push fields name the op in its update stage whether or not it
  // pushes, so they also name the queue of a settle there.
  txs_eng_intake #(
    .ENTRIES (ENQ_CREDITS),
    .ENTRY_W (ENTRY_W)
  ) u_intake (
    .clk            (core_clk),
    .reset          (reset),
    .clear_busy     (clear_busy),
    .in_valid       (enq_valid_q),
    .in_slot        (enq_slot_q),
    .in_class       (enq_class_q),
    .in_dest        (enq_dest_q),
    .in_sublinks    (enq_sublinks_q),
    .in_bytes       (enq_bytes_q),
    .admit          (admit),
    .issue_valid    (issue_valid),
    .reserve_next   (reserve_next),
    .reserve        (reserve),
    .issue_entry    (issue_entry),
    .issue_slot     (issue_slot),
    .issue_class    (issue_class),
    .issue_taken    (enq_taken),
    .lookup_entry   (lookup_entry),
    .lookup_bytes   (lookup_bytes),
    .lookup_links   (lookup_links),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .done_refused   (done_refused),
    .settled        (settled),
    .settled_slot   (push_slot),
    .settled_class  (push_class),
    .accepting      (accepting),
    .credit         (enq_credit),
    .completed      (completed),
    .refused        (refused)
  );

  // ---------------------------------------------------------------------------
  // Backlog banks
  // ---------------------------------------------------------------------------

  // The scheduler's two fetch lanes name different banks, and its settle
  // avoids both.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_settle[b]      = settle_valid && settle_slot[1:0] == b[1:0];
      bank_fetch[b]       = 1'b0;
      bank_fetch_slot[b]  = lane_slot[0];
      bank_fetch_class[b] = lane_class[0];
      for (int l = 0; l < 2; l++) begin
        if (lane_valid[l] && lane_slot[l][1:0] == b[1:0]) begin
          bank_fetch[b]       = 1'b1;
          bank_fetch_slot[b]  = lane_slot[l];
          bank_fetch_class[b] = lane_class[l];
        end
      end
      bank_issue_class[b] = bank_settle[b] ? settle_class : issue_class[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    txs_eng_backlog #(
      .ENTRY_W (ENTRY_W)
    ) u_backlog (
      .clk             (core_clk),
      .reset           (reset),
      .clear_busy      (clear_busy),
      .clear_index     (clear_index),
      .settle_valid    (bank_settle[b]),
      .settle_slot     (settle_slot),
      .settle_class    (settle_class),
      .settle_bytes    (settle_bytes),
      .settle_keep     (settle_keep),
      .fetch_valid     (bank_fetch[b]),
      .fetch_slot      (bank_fetch_slot[b]),
      .fetch_class     (bank_fetch_class[b]),
      .enq_valid       (issue_valid[b]),
      .enq_aged        (reserve[b]),
      .enq_entry       (issue_entry[b]),
      .enq_slot        (issue_slot[b]),
      .enq_class       (issue_class[b]),
      .enq_taken       (enq_taken[b]),
      .issue_update    (bank_update[b]),
      .lookup_entry    (lookup_entry[b]),
      .lookup_bytes    (lookup_bytes[b]),
      .lookup_links    (lookup_links[b]),
      .done_valid      (done_valid[b]),
      .done_entry      (done_entry[b]),
      .done_refused    (done_refused[b]),
      .settled         (settled[b]),
      .accepting       (accepting[b]),
      .retire_valid    (retire_valid[b]),
      .retire_class    (retire_class[b]),
      .push_valid      (push_valid[b]),
      .push_slot       (push_slot[b]),
      .push_class      (push_class[b]),
      .activate_valid  (activate_valid[b]),
      .leave_valid     (leave_valid[b]),
      .result_dest     (result_dest[b]),
      .result_sublinks (result_sublinks[b]),
      .result_backlog  (result_backlog[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Active rings
  // ---------------------------------------------------------------------------

  txs_eng_active #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_active (
    .clk               (core_clk),
    .reset             (reset),
    .bank_push_valid   (push_valid),
    .bank_push_slot    (push_slot),
    .bank_push_class   (push_class),
    .bank_issue_valid  (bank_update),
    .bank_issue_class  (bank_issue_class),
    .bank_retire_valid (retire_valid),
    .bank_retire_class (retire_class),
    .sched_admit_valid (sched_admit_valid),
    .sched_admit_macro (sched_admit_macro),
    .sched_push_valid  (sched_push_valid),
    .sched_push_slot   (sched_push_slot),
    .sched_push_class  (sched_push_class),
    .admit             (admit),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_take         (head_take),
    .park_valid        (park_valid),
    .park_slot         (park_slot),
    .park_class        (park_class),
    .op_valid          (op_valid),
    .op_slot           (op_slot),
    .op_eligible       (op_eligible),
    .parked_count      (parked_count)
  );

  // ---------------------------------------------------------------------------
  // Rate lanes
  // ---------------------------------------------------------------------------

  txs_eng_rate u_rate (
    .clk               (core_clk),
    .reset             (reset),
    .clear_busy        (clear_busy),
    .clear_index       (clear_index),
    .mark_valid        (mark_valid_q),
    .mark_slot         (mark_slot_q),
    .mark_free         (mark_free),
    .debit_valid       (debit_valid),
    .debit_slot        (debit_slot),
    .debit_bytes       (debit_bytes),
    .park_valid        (park_valid),
    .park_slot         (park_slot),
    .eligible          (eligible),
    .op_valid          (op_valid),
    .op_slot           (op_slot),
    .op_eligible       (op_eligible),
    .rate_max          (rate_max),
    .rate_min          (rate_min),
    .rate_increase     (rate_increase),
    .mark_gain         (mark_gain),
    .recovery_period   (recovery_period),
    .fast_stages       (fast_stages),
    .bucket            (bucket),
    .marks_done        (marks_done),
    .revisit_max       (revisit_max),
    .revisit_max_clear (revisit_max_clear),
    .debit_hold        (debit_hold)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  txs_eng_sched #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_sched (
    .clk              (core_clk),
    .reset            (reset),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_take        (head_take),
    .bank_reserved_next (reserve_next),
    .bank_reserved    (reserve),
    .lane_valid       (lane_valid),
    .lane_slot        (lane_slot),
    .lane_class       (lane_class),
    .result_dest      (result_dest),
    .result_sublinks  (result_sublinks),
    .result_backlog   (result_backlog),
    .activate_valid   (activate_valid),
    .leave_valid      (leave_valid),
    .change_class     (retire_class),
    .settle_valid     (settle_valid),
    .settle_slot      (settle_slot),
    .settle_class     (settle_class),
    .settle_bytes     (settle_bytes),
    .settle_keep      (settle_keep),
    .admit            (admit),
    .push_admit_valid (sched_admit_valid),
    .push_admit_macro (sched_admit_macro),
    .push_valid       (sched_push_valid),
    .push_slot        (sched_push_slot),
    .push_class       (sched_push_class),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .park_class       (park_class),
    .eligible         (eligible),
    .op_valid         (op_valid),
    .op_slot          (op_slot),
    .op_eligible      (op_eligible),
    .sublink_avail    (sublink_avail_q),
    .sublink_pref     (sublink_pref_q),
    .quantum          (quantum),
    .nom_valid        (nom_valid),
    .nom_dest         (nom_dest),
    .nom_class        (nom_class),
    .nom_bytes        (nom_bytes),
    .nom_sublink      (nom_sublink),
    .nom_mask         (nom_mask),
    .nom_granted      (nom_granted_q),
    .debit_hold       (debit_hold),
    .debit_valid      (debit_valid),
    .debit_slot       (debit_slot),
    .debit_bytes      (debit_bytes),
    .granted_pulse    (granted_pulse)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  txs_eng_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_regs (
    .clk               (core_clk),
    .reset             (reset),
    .sel               (reg_sel_q),
    .write             (reg_write_q),
    .addr              (reg_addr_q),
    .wdata             (reg_wdata_q),
    .ack               (reg_ack),
    .rdata             (reg_rdata),
    .quantum           (quantum),
    .rate_max          (rate_max),
    .rate_min          (rate_min),
    .rate_increase     (rate_increase),
    .mark_gain         (mark_gain),
    .recovery_period   (recovery_period),
    .fast_stages       (fast_stages),
    .bucket            (bucket),
    .revisit_max_clear (revisit_max_clear),
    .offer             (nom_valid),
    .granted           (granted_pulse),
    .completed         (completed),
    .refused           (refused),
    .marks_done        (marks_done),
    .revisit_max       (revisit_max),
    .parked_count      (parked_count),
    .clear_done        (!clear_busy)
  );

endmodule
