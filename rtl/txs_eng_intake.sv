// ---------------------------------------------------------------------------
// txs_eng_intake.sv - enqueue buffer and issue to the backlog banks
// ---------------------------------------------------------------------------

module txs_eng_intake #(
  parameter int ENTRIES = 12,
  parameter int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear_busy,

  input  logic                    in_valid,
  input  logic [7:0]              in_slot,
  input  logic [1:0]              in_class,
  input  logic [9:0]              in_dest,
  input  logic [3:0]              in_sublinks,
  input  logic [15:0]             in_bytes,

  input  logic [1:0]              admit,

  output logic [3:0]              issue_valid,
  output logic [3:0]              reserve_next,
  output logic [3:0]              reserve,
  output logic [3:0][ENTRY_W-1:0] issue_entry,
  output logic [3:0][7:0]         issue_slot,
  output logic [3:0][1:0]         issue_class,
  input  logic [3:0]              issue_taken,

  input  logic [3:0][ENTRY_W-1:0] lookup_entry,
  output logic [3:0][15:0]        lookup_bytes,
  output logic [3:0][13:0]        lookup_links,

  input  logic [3:0]              done_valid,
  input  logic [3:0][ENTRY_W-1:0] done_entry,
  input  logic [3:0]              done_refused,
  input  logic [3:0]              settled,
  input  logic [3:0][7:0]         settled_slot,
  input  logic [3:0][1:0]         settled_class,
  input  logic [3:0]              accepting,

  output logic                    credit,
  output logic [2:0]              completed,
  output logic [2:0]              refused
);

  localparam int OWED_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]         waiting;
  logic [ENTRIES-1:0]         flying;
  logic [ENTRIES-1:0]         aged;
  logic [ENTRIES-1:0]         held;
  logic [ENTRIES-1:0][2:0]    age;
  logic [ENTRIES-1:0][7:0]    entry_slot;
  logic [ENTRIES-1:0][1:0]    entry_class;
  logic [ENTRIES-1:0][13:0]   entry_links;
  logic [ENTRIES-1:0][15:0]   entry_bytes;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_queue;

  logic [ENTRIES-1:0]         occupied;
  logic [ENTRIES-1:0]         blocked;
  logic [ENTRIES-1:0]         ready;
  logic [3:0][ENTRIES-1:0]    candidate;
  logic [3:0][ENTRIES-1:0]    chosen;
  logic [ENTRIES-1:0]         allocate;
  logic [ENTRIES-1:0]         alike;
  logic [ENTRIES-1:0]         taken;
  logic [ENTRIES-1:0]         finished;
  logic [ENTRIES-1:0]         bounced;
  logic [ENTRIES-1:0]         woken;
  logic [ENTRY_W-1:0]         allocate_index;
  logic                       direct;
  logic [3:0]                 direct_bank;
  logic                       direct_taken;

  logic [OWED_W-1:0]          owed;
  logic [OWED_W-1:0]          owed_total;
  logic                       owed_send;
  logic [2:0]                 freed;
  logic [2:0]                 releasing;
  logic [2:0]                 retried;

  assign occupied = waiting | flying;

  // ---------------------------------------------------------------------------
  // Issue candidates
  // ---------------------------------------------------------------------------

  // An entry waits behind an older waiting entry of its queue. Older entries
  // in flight do not block it: the bank pipeline keeps their order.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = |(older[i] & same_queue[i] & waiting);
      ready[i]   = waiting[i] && !held[i] && !blocked[i] && admit[entry_class[i][1]];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        candidate[b][i] = ready[i] && entry_slot[i][1:0] == b[1:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        chosen[b][i] = candidate[b][i] && !(|(candidate[b] & older[i]));
      end
    end
  end

  // A new record whose bank has no buffered candidate issues straight from
  // the input register, a cycle earlier than through the buffer.
  assign direct = in_valid && !(|(alike & waiting)) && admit[in_class[1]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      direct_bank[b] = direct && in_slot[1:0] == b[1:0] && !(|candidate[b]);
    end
  end

  assign direct_taken = |(direct_bank & issue_taken);

  // A bank with an enqueue that has waited 8 cycles is held for enqueues in
  // the next cycle. The scheduler reads the next value to keep its fetches
  // and settles off that bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reserve_next[b] = |(candidate[b] & aged);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve <= '0;
    end else begin
      reserve <= reserve_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_valid[b] = |candidate[b] || direct_bank[b];
      issue_entry[b] = '0;
      issue_slot[b]  = '0;
      issue_class[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (chosen[b][i]) begin
          issue_entry[b] = issue_entry[b] | ENTRY_W'(i);
          issue_slot[b]  = issue_slot[b] | entry_slot[i];
          issue_class[b] = issue_class[b] | entry_class[i];
        end
      end
      if (direct_bank[b]) begin
        issue_entry[b] = allocate_index;
        issue_slot[b]  = in_slot;
        issue_class[b] = in_class;
      end
    end
  end

  // A bank reads an enqueue's bytes and links from its entry when it works
  // out the new count. A record sent straight from the input register has
  // its entry written by then. An index past the last entry reads zero.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_bytes[b] = '0;
      lookup_links[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (lookup_entry[b] == ENTRY_W'(i)) begin
          lookup_bytes[b] = entry_bytes[i];
          lookup_links[b] = entry_links[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_comb begin
    allocate       = '0;
    allocate_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!occupied[i]) begin
        allocate       = '0;
        allocate[i]    = in_valid;
        allocate_index = ENTRY_W'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alike[i] = occupied[i] && entry_slot[i] == in_slot && entry_class[i] == in_class;
    end
  end

  always_comb begin
    taken    = '0;
    finished = '0;
    bounced  = '0;
    for (int b = 0; b < 4; b++) begin
      taken = taken | (chosen[b] & {ENTRIES{issue_taken[b]}});
      for (int i = 0; i < ENTRIES; i++) begin
        if (done_valid[b] && done_entry[b] == ENTRY_W'(i)) begin
          finished[i] = !done_refused[b];
          bounced[i]  = done_refused[b];
        end
      end
    end
  end

  // A refused entry is held until a settle of its own queue may have made
  // room, so a full queue does not take bank cycles with retries.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      woken[i] = settled[entry_slot[i][1:0]]
              && settled_slot[entry_slot[i][1:0]] == entry_slot[i]
              && settled_class[entry_slot[i][1:0]] == entry_class[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (bounced[i]) begin
          held[i] <= 1'b1;
        end else if (woken[i]) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      flying  <= '0;
      aged    <= '0;
      age     <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i] || bounced[i]) begin
          waiting[i] <= !(allocate[i] && direct_taken);
          flying[i]  <= allocate[i] && direct_taken;
          age[i]     <= '0;
          aged[i]    <= 1'b0;
        end else if (taken[i]) begin
          waiting[i] <= 1'b0;
          flying[i]  <= 1'b1;
        end else if (finished[i]) begin
          flying[i]  <= 1'b0;
        end else if (waiting[i] && !held[i] && !aged[i]) begin
          age[i]     <= age[i] + 3'd1;
          aged[i]    <= age[i] == 3'd7;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_slot[i]     <= in_slot;
        entry_class[i]    <= in_class;
        entry_links[i]    <= {in_sublinks, in_dest};
        entry_bytes[i]    <= in_bytes;
      end
    end
  end

  // Age and queue relations are set when an entry is written: every entry
  // present then is older, and the same-queue bits compare the new record.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (allocate[i]) begin
          older[i][j]      <= occupied[j];
          same_queue[i][j] <= alike[j];
        end else if (allocate[j]) begin
          older[i][j]      <= 1'b0;
          same_queue[i][j] <= alike[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return and counts
  // ---------------------------------------------------------------------------

  always_comb begin
    freed     = '0;
    retried   = '0;
    releasing = '0;
    for (int b = 0; b < 4; b++) begin
      releasing = releasing + {2'd0, accepting[b]};
      freed     = freed + {2'd0, done_valid[b] && !done_refused[b]};
      retried   = retried + {2'd0, done_valid[b] && done_refused[b]};
    end
  end

  // The credit of an accepted enqueue goes out from the update result, a
  // cycle before its entry is freed. A record sent on it reaches the input
  // register no earlier than the entry is free.
  assign owed_total = owed + OWED_W'(releasing);
  assign owed_send  = owed_total != '0 && !clear_busy;

  // A credit per entry is owed from reset and goes out after the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      owed      <= OWED_W'(ENTRIES);
      credit    <= 1'b0;
      completed <= '0;
      refused   <= '0;
    end else begin
      owed      <= owed_total - OWED_W'(owed_send);
      credit    <= owed_send;
      completed <= freed;
      refused   <= retried;
    end
  end

endmodule
