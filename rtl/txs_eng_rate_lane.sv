// ---------------------------------------------------------------------------
// txs_eng_rate_lane.sv - rate lane on one rate-state bank
// ---------------------------------------------------------------------------

module txs_eng_rate_lane #(
  parameter logic LANE = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_busy,
  input  logic [6:0]   clear_index,
  input  logic [9:0]   now,
  input  logic [9:0]   now_next,
  input  logic [1:0]   epoch,
  input  logic         mark_valid,
  input  logic [6:0]   mark_index,
  output logic         mark_taken,
  output logic         mark_merged,
  input  logic         debit_valid,
  input  logic [6:0]   debit_index,
  input  logic [8:0]   debit_bytes,
  output logic         debit_crowded,
  input  logic         park_valid,
  input  logic [6:0]   park_index,
  output logic [127:0] eligible,
  output logic         op_valid,
  output logic [7:0]   op_slot,
  output logic         op_eligible,
  output logic         mark_done,
  output logic [9:0]   op_elapsed,
  input  logic [11:0]  rate_max,
  input  logic [11:0]  rate_min,
  input  logic [11:0]  rate_increase,
  input  logic [3:0]   mark_gain,
  input  logic [2:0]   fast_stages,
  input  logic [13:0]  bucket
);

  // Each lane holds a mark entry for every mark credit, so an arriving mark
  // always finds room.
  localparam int         MARK_DEPTH  = 8;
  localparam int         DEBIT_DEPTH = 8;
  localparam int         PARK_DEPTH  = 4;
  localparam logic [2:0] DEBIT_AGED  = 3'd7;

  // The scanner passes over a word that an op touched in the current or the
  // previous 128-cycle window, whose last op is then at most 256 cycles old.
  // It waits at most 4 busy cycles at any other word before its op is
  // overdue, so it is back within 128 x 5 = 640 cycles, and no word goes
  // more than 256 + 640 = 896 cycles without an op.
  localparam int         WINDOW_BITS = 7;
  localparam logic [2:0] OVERDUE     = 3'd4;

  logic [MARK_DEPTH-1:0]  mark_entry_valid;
  logic [6:0]             mark_entry_index [MARK_DEPTH];
  logic [2:0]             mark_head;
  logic [2:0]             mark_tail;
  logic                   mark_waiting;
  logic                   mark_match;
  logic                   mark_bypass;
  logic                   mark_pop;
  logic                   mark_push;

  logic [DEBIT_DEPTH-1:0] debit_entry_valid;
  logic [6:0]             debit_entry_index [DEBIT_DEPTH];
  logic [12:0]            debit_entry_bytes [DEBIT_DEPTH];
  logic [2:0]             debit_entry_age   [DEBIT_DEPTH];
  logic [12:0]            debit_entry_sum   [DEBIT_DEPTH];
  logic [DEBIT_DEPTH-1:0] debit_match;
  logic [2:0]             debit_head;
  logic [2:0]             debit_tail;
  logic [3:0]             debit_count;
  logic [3:0]             debit_count_next;
  logic                   debit_waiting;
  logic                   debit_aged;
  logic                   debit_urgent;
  logic                   debit_pop;
  logic                   debit_push;

  logic [PARK_DEPTH-1:0]  park_entry_valid;
  logic [6:0]             park_entry_index [PARK_DEPTH];
  logic [1:0]             park_head;
  logic [1:0]             park_tail;
  logic                   park_waiting;
  logic                   park_full;
  logic                   park_match;
  logic                   park_pop;
  logic                   park_push;

  logic [127:0]           touched_current;
  logic [127:0]           touched_previous;
  logic [127:0]           touched_access;
  logic                   window_end;

  logic [6:0]             scan_index;
  logic [2:0]             scan_wait;
  logic                   scan_recent;
  logic                   scan_skip;
  logic                   overdue;

  logic                   issue_valid;
  logic                   take_debit;
  logic                   take_park;
  logic                   take_mark;
  logic                   take_scan;
  logic [6:0]             issue_index;
  logic [12:0]            issue_bytes;

  logic                   access_valid;
  logic [6:0]             access_index;
  logic                   access_hit_written;
  logic                   access_mark;
  logic                   access_debit;
  logic [12:0]            access_bytes;

  logic [63:0]            read_data;
  logic [63:0]            source_word;
  logic [9:0]             source_elapsed;
  logic [18:0]            source_refill;

  logic                   fetch_valid;
  logic [6:0]             fetch_index;
  logic                   fetch_hit_update;
  logic                   fetch_hit_written;
  logic                   fetch_mark;
  logic                   fetch_debit;
  logic [12:0]            fetch_bytes;
  logic [53:0]            fetch_state;
  logic [18:0]            fetch_refill;
  logic [9:0]             fetch_elapsed;

  logic [63:0]            new_word;
  logic [9:0]             new_elapsed;

  logic                   update_valid;
  logic [6:0]             update_index;
  logic [7:0]             update_slot;
  logic                   update_mark;
  logic [63:0]            update_word;
  logic [9:0]             update_elapsed;

  logic [63:0]            written_word;

  logic [63:0]            initial_word;

  // ---------------------------------------------------------------------------
  // Mark buffer
  // ---------------------------------------------------------------------------

  // An arriving mark merges with any waiting mark of its slot, the one leaving
  // in this cycle included, so each entry holds a distinct slot.
  always_comb begin
    mark_match = 1'b0;
    for (int i = 0; i < MARK_DEPTH; i++) begin
      if (mark_entry_valid[i] && mark_entry_index[i] == mark_index) begin
        mark_match = 1'b1;
      end
    end
  end

  assign mark_waiting = mark_entry_valid[mark_head];
  assign mark_bypass  = take_mark && !mark_waiting;
  assign mark_pop     = take_mark && mark_waiting;
  assign mark_push    = mark_valid && !mark_match && !mark_bypass;
  assign mark_taken   = take_mark;
  assign mark_merged  = mark_valid && mark_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_entry_valid <= '0;
      mark_head        <= '0;
      mark_tail        <= '0;
    end else begin
      if (mark_pop) begin
        mark_entry_valid[mark_head] <= 1'b0;
        mark_head                   <= mark_head + 3'd1;
      end
      if (mark_push) begin
        mark_entry_valid[mark_tail] <= 1'b1;
        mark_tail                   <= mark_tail + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_push) begin
      mark_entry_index[mark_tail] <= mark_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Debit buffer
  // ---------------------------------------------------------------------------

  // An entry is aged after 8 cycles, and then at most 6 older entries and 2
  // overdue revisits go ahead of it. It merges no more than 17 debits
  // (4352 bytes) in those 16 cycles, so 13 bits hold its count.
  always_comb begin
    for (int i = 0; i < DEBIT_DEPTH; i++) begin
      debit_entry_sum[i] = debit_entry_bytes[i] + {4'd0, debit_bytes};
      debit_match[i]     = debit_valid && debit_entry_valid[i] && debit_entry_index[i] == debit_index;
    end
  end

  assign debit_waiting = debit_entry_valid[debit_head];
  assign debit_pop     = take_debit;
  assign debit_push    = debit_valid && !(|debit_match);

  // The buffer is never full. The scheduler stops offering one cycle after
  // it sees a crowded buffer (4 entries) on debit_hold, so at most five more
  // debits arrive: that cycle's and four in flight. From 6 entries on a debit
  // is taken in every cycle but an overdue one, so no more than 7 are used.
  assign debit_count_next = debit_count + {3'd0, debit_push} - {3'd0, debit_pop};
  assign debit_crowded    = debit_count_next >= 4'd4;

  // An entry's age counts the cycles after its first debit, so DEBIT_AGED
  // means that debit has waited 8 cycles.
  assign debit_aged   = debit_waiting && debit_entry_age[debit_head] == DEBIT_AGED;
  assign debit_urgent = debit_aged || debit_count >= 4'd6;

  // A debit that merges into the entry leaving in this cycle rides with it.
  assign issue_bytes = debit_match[debit_head] ? debit_entry_sum[debit_head]
                     : debit_entry_bytes[debit_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      debit_entry_valid <= '0;
      debit_head        <= '0;
      debit_tail        <= '0;
      debit_count       <= '0;
    end else begin
      if (debit_pop) begin
        debit_entry_valid[debit_head] <= 1'b0;
        debit_head                    <= debit_head + 3'd1;
      end
      if (debit_push) begin
        debit_entry_valid[debit_tail] <= 1'b1;
        debit_tail                    <= debit_tail + 3'd1;
      end
      debit_count <= debit_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEBIT_DEPTH; i++) begin
      if (debit_match[i]) begin
        debit_entry_bytes[i] <= debit_entry_sum[i];
      end
      if (debit_entry_age[i] != DEBIT_AGED) begin
        debit_entry_age[i] <= debit_entry_age[i] + 3'd1;
      end
    end
    if (debit_push) begin
      debit_entry_index[debit_tail] <= debit_index;
      debit_entry_bytes[debit_tail] <= {4'd0, debit_bytes};
      debit_entry_age[debit_tail]   <= 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Parked revisit requests
  // ---------------------------------------------------------------------------

  // A request that finds the buffer full is dropped. The scan still reaches
  // the slot within 896 cycles and relinks it then.
  always_comb begin
    park_match = 1'b0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (park_entry_valid[i] && park_entry_index[i] == park_index) begin
        park_match = 1'b1;
      end
    end
  end

  assign park_waiting = park_entry_valid[park_head];
  assign park_full    = &park_entry_valid;
  assign park_pop     = take_park;
  assign park_push    = park_valid && !park_match && (!park_full || park_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      park_entry_valid <= '0;
      park_head        <= '0;
      park_tail        <= '0;
    end else begin
      if (park_pop) begin
        park_entry_valid[park_head] <= 1'b0;
        park_head                   <= park_head + 2'd1;
      end
      if (park_push) begin
        park_entry_valid[park_tail] <= 1'b1;
        park_tail                   <= park_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_push) begin
      park_entry_index[park_tail] <= park_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Revisit scanner
  // ---------------------------------------------------------------------------

  // Recent ops per word
  // Ops are recorded from the access register, a cycle after their issue,
  // which the 256-cycle age above allows for.
  assign window_end = &now[WINDOW_BITS-1:0];

  always_comb begin
    touched_access               = '0;
    touched_access[access_index] = access_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      touched_current  <= '0;
      touched_previous <= '0;
    end else if (window_end) begin
      touched_current  <= '0;
      touched_previous <= touched_current | touched_access;
    end else begin
      touched_current  <= touched_current | touched_access;
    end
  end

  // Scan pointer
  // A recent word is skipped in a cycle that another source takes, so the
  // skip costs the lane nothing. A spare cycle revisits the word anyway.
  assign scan_recent = touched_current[scan_index] || touched_previous[scan_index];
  assign scan_skip   = issue_valid && !take_scan && scan_recent;
  assign overdue     = scan_wait == OVERDUE;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index <= '0;
      scan_wait  <= '0;
    end else if (take_scan || scan_skip) begin
      scan_index <= scan_index + 7'd1;
      scan_wait  <= '0;
    end else if (issue_valid) begin
      scan_wait  <= scan_wait + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // An overdue revisit goes first under any load. A debit goes next once 6
  // entries wait or the oldest has waited 8 cycles, so that marks cannot hold
  // it back. Marks go ahead of parked requests, so a mark that finds nothing
  // else waiting in its lane is taken at once. The scan takes every cycle
  // that nothing else needs, so the bank is read and written in every cycle
  // outside the clear.
  assign issue_valid = !(reset || clear_busy);

  always_comb begin
    take_debit = 1'b0;
    take_park  = 1'b0;
    take_mark  = 1'b0;
    take_scan  = 1'b0;
    if (issue_valid) begin
      if (overdue) begin
        take_scan = 1'b1;
      end else if (debit_urgent) begin
        take_debit = 1'b1;
      end else if (mark_waiting || mark_valid) begin
        take_mark = 1'b1;
      end else if (park_waiting) begin
        take_park = 1'b1;
      end else if (debit_waiting) begin
        take_debit = 1'b1;
      end else begin
        take_scan = 1'b1;
      end
    end
  end

  always_comb begin
    if (take_debit) begin
      issue_index = debit_entry_index[debit_head];
    end else if (take_mark) begin
      issue_index = mark_waiting ? mark_entry_index[mark_head] : mark_index;
    end else if (take_park) begin
      issue_index = park_entry_index[park_head];
    end else begin
      issue_index = scan_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------

  // Each forwarding select is compared a stage ahead, so the update stage
  // starts from a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_index       <= issue_index;
    access_hit_written <= update_valid && update_index == issue_index;
    access_mark        <= take_mark;
    access_debit       <= take_debit;
    access_bytes       <= issue_bytes;
  end

  // ---------------------------------------------------------------------------
  // Rate-state bank
  // ---------------------------------------------------------------------------

  assign initial_word = {3'd0, 2'd0, 10'd0, 15'd0, 10'd0, rate_max, rate_max};

  txs_sram_1r1w_128x64 u_sram (
    .clk          (clk),
    .read_enable  (issue_valid),
    .read_addr    (issue_index),
    .read_data    (read_data),
    .write_enable (clear_busy || update_valid),
    .write_addr   (clear_busy ? clear_index : update_index),
    .write_data   (clear_busy ? initial_word : update_word),
    .write_mask   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Fetch stage
  // ---------------------------------------------------------------------------

  // The macro returns the old word when the read meets a write of the same
  // word, so that write is taken from the write register instead. The refill
  // product is formed here from the word as read.
  assign source_word    = access_hit_written ? written_word : read_data;
  assign source_elapsed = now_next - source_word[58:49];
  assign source_refill  = 19'((22'(source_word[11:0]) * 22'(source_elapsed)) >> 3);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index       <= access_index;
    fetch_hit_update  <= fetch_valid && fetch_index == access_index;
    fetch_hit_written <= update_valid && update_index == access_index;
    fetch_mark        <= access_mark;
    fetch_debit       <= access_debit;
    fetch_bytes       <= access_bytes;
    fetch_state       <= {source_word[63:59], source_word[48:0]};
    fetch_refill      <= source_refill;
    fetch_elapsed     <= source_elapsed;
  end

  // ---------------------------------------------------------------------------
  // Update stage
  // ---------------------------------------------------------------------------

  txs_eng_rate_update u_update (
    .fetch_state   (fetch_state),
    .fetch_refill  (fetch_refill),
    .fetch_elapsed (fetch_elapsed),
    .update_state  ({update_word[63:59], update_word[48:0]}),
    .written_state ({written_word[63:59], written_word[48:0]}),
    .hit_update    (fetch_hit_update),
    .hit_written   (fetch_hit_written),
    .mark          (fetch_mark),
    .debit         (fetch_debit),
    .debit_bytes   (fetch_bytes),
    .now           (now),
    .epoch         (epoch),
    .rate_max      (rate_max),
    .rate_min      (rate_min),
    .rate_increase (rate_increase),
    .mark_gain     (mark_gain),
    .fast_stages   (fast_stages),
    .bucket        (bucket),
    .new_word      (new_word),
    .elapsed       (new_elapsed)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_index   <= fetch_index;
    update_mark    <= fetch_mark;
    update_word    <= new_word;
    update_elapsed <= new_elapsed;
  end

  assign update_slot = {update_index, LANE};

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    written_word <= update_word;
  end

  // ---------------------------------------------------------------------------
  // Eligibility and results
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '1;
    end else if (update_valid) begin
      eligible[update_index] <= !update_word[48];
    end
  end

  assign op_valid    = update_valid;
  assign op_slot     = update_slot;
  assign op_eligible = update_valid && !update_word[48];
  assign mark_done   = update_valid && update_mark;
  assign op_elapsed  = update_elapsed;

endmodule
