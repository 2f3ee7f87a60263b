// ---------------------------------------------------------------------------
// txs_eng_context.sv - fetched visit contexts of one class
// ---------------------------------------------------------------------------

module txs_eng_context #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [7:0]  write_slot,
  input  logic [9:0]  write_dest,
  input  logic [3:0]  write_sublinks,
  input  logic [24:0] write_amount,
  input  logic        write_eligible,

  input  logic        pop,
  input  logic        leave,
  input  logic        requeue,
  input  logic        visit_kept,
  input  logic        drop_second,
  input  logic        consume,
  input  logic [3:0]  available,
  input  logic [1:0]  preferred,
  input  logic        take_valid,
  input  logic [7:0]  take_slot,
  input  logic        standby_allowed,
  input  logic        standby_swap,
  output logic        take_merge,
  output logic        promote,

  input  logic [1:0]  op_valid,
  input  logic [15:0] op_slot,
  input  logic [1:0]  op_eligible,

  input  logic        refresh_valid,
  input  logic        refresh_final,
  input  logic [7:0]  refresh_slot,
  input  logic [3:0]  refresh_sublinks,
  input  logic [24:0] refresh_backlog,
  input  logic [24:0] front_plus,
  input  logic [24:0] consume_plus,
  output logic [24:0] refresh_base,
  output logic        refresh_late,
  output logic [24:0] consume_rest,

  output logic        front_valid,
  output logic        front_standby,
  output logic        front_oldest,
  output logic        front_ready,
  output logic        second_ready,
  output logic        second_valid,
  output logic        second_eligible,
  output logic        second_blocked,
  output logic        second_visited,
  output logic [7:0]  second_slot,
  output logic [3:0]  second_sublinks,
  output logic        front_eligible,
  output logic        front_visited,
  output logic [7:0]  front_slot,
  output logic [9:0]  front_dest,
  output logic [3:0]  front_sublinks,
  output logic [3:0]  front_mask,
  output logic [1:0]  front_pick,
  output logic [8:0]  front_bytes,
  output logic [1:0]  front_count,
  output logic [24:0] front_rest
);

  localparam int BEHIND  = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH);

  logic [BEHIND-1:0][7:0]  entry_slot;
  logic [BEHIND-1:0][9:0]  entry_dest;
  logic [BEHIND-1:0][3:0]  entry_sublinks;
  logic [BEHIND-1:0][24:0] entry_amount;
  logic [BEHIND-1:0]       entry_eligible;
  logic [BEHIND-1:0]       entry_visited;
  logic [BEHIND-1:0][3:0]  entry_pending;
  logic [BEHIND-1:0][2:0]  entry_turns;
  logic [BEHIND-1:0]       entry_follow;
  logic [BEHIND-1:0]       entry_final;
  logic [BEHIND-1:0]       entry_sync;
  logic [BEHIND-1:0][24:0] entry_left;
  logic [BEHIND-1:0][3:0]  entry_links;
  logic [BEHIND-1:0][3:0]  entry_due;
  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      count_next;
  logic [COUNT_W-1:0]      kept;
  logic [COUNT_W-1:0]      write_place;
  logic                    advance;
  logic                    shift;
  logic                    remove;
  logic                    write_front;
  logic                    write_behind;
  logic                    requeue_behind;

  logic [24:0]             front_base;
  logic                    front_synced;
  logic                    front_snapshot;
  logic [3:0]              front_pending;
  logic [3:0]              front_due;
  logic [2:0]              front_turns;
  logic                    front_final;
  logic                    front_hit;
  logic                    front_follow;
  logic                    write_follow;
  logic [3:0]              front_next_sublinks;
  logic [24:0]             front_left;
  logic [24:0]             front_read;
  logic [8:0]              consume_bytes;

  logic                    next_valid;
  logic [7:0]              next_slot;
  logic [9:0]              next_dest;
  logic [3:0]              next_sublinks;
  logic [24:0]             next_amount;
  logic [24:0]             next_base;
  logic                    next_eligible;
  logic                    next_visited;
  logic                    next_synced;
  logic [3:0]              next_pending;
  logic [2:0]              next_turns;
  logic [3:0]              next_mask;
  logic [7:0]              doubled;
  logic [3:0]              rotated;
  logic [1:0]              offset;
  logic [1:0]              pick;

  logic                    behind_valid;
  logic                    behind_eligible;
  logic [3:0]              behind_sublinks;

  logic                    standby_valid;
  logic [7:0]              standby_slot;
  logic [9:0]              standby_dest;
  logic [3:0]              standby_sublinks;
  logic [24:0]             standby_amount;
  logic                    standby_eligible;
  logic [3:0]              standby_pending;
  logic                    standby_follow;
  logic                    standby_final;
  logic                    standby_taken;

  // ---------------------------------------------------------------------------
  // Rate results
  // ---------------------------------------------------------------------------

  // Every context follows the rate lanes' results for its slot, so none is
  // offered or counted ready on an eligibility that a later op has changed.
  function automatic logic follow(input logic [7:0] slot, input logic current,
                                  input logic [1:0] valid, input logic [15:0] slots,
                                  input logic [1:0] results);
    if (valid[slot[0]] && slots[8*slot[0] +: 8] == slot) begin
      return results[slot[0]];
    end
    return current;
  endfunction

  always_comb begin
    for (int e = 0; e < BEHIND; e++) begin
      entry_follow[e] = follow(entry_slot[e], entry_eligible[e], op_valid, op_slot, op_eligible);
    end
    front_follow   = follow(front_slot, front_eligible, op_valid, op_slot, op_eligible);
    write_follow   = follow(write_slot, write_eligible, op_valid, op_slot, op_eligible);
    standby_follow = follow(standby_slot, standby_eligible, op_valid, op_slot, op_eligible);
  end

  // ---------------------------------------------------------------------------
  // Refresh
  // ---------------------------------------------------------------------------

  // A settle that leaves its queue in a context returns the queue's backlog.
  // The front keeps the backlog last read as its base. What the backlog
  // before the settle exceeds the base by was enqueued since, and is added
  // to the bytes that the front may offer.
  //
  // Contexts behind the front keep no base. Each counts the settles of its
  // ended visits still due, and once the last of them is read back it has
  // no offer in flight, so it takes the backlog as its bytes. A front that
  // came from behind with settles due takes no refresh until the last one,
  // and then adds the backlog less the bytes it held when its last ended
  // visit ended, or at its start.
  assign front_final = refresh_valid && refresh_final && front_valid && front_pending != '0
                    && front_slot == refresh_slot;
  assign front_hit   = refresh_valid && front_valid && front_visited && front_slot == refresh_slot && !front_snapshot
                    && (front_synced || (front_final && front_pending == 4'd1));

  assign refresh_base = front_hit ? front_base : 25'd0;
  assign refresh_late = front_hit && !front_synced;

  always_comb begin
    for (int e = 0; e < BEHIND; e++) begin
      entry_final[e] = refresh_valid && refresh_final && COUNT_W'(e) < count && entry_pending[e] != '0
                    && entry_slot[e] == refresh_slot;
      entry_sync[e]  = entry_final[e] && entry_pending[e] == 4'd1;
      entry_left[e]  = entry_sync[e] ? refresh_backlog : entry_amount[e];
      entry_links[e] = entry_sync[e] ? refresh_sublinks : entry_sublinks[e];
      entry_due[e]   = entry_pending[e] - 4'(entry_final[e]);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries behind the front
  // ---------------------------------------------------------------------------

  // The front register holds the oldest context. When it is popped, requeued
  // or empty it takes entry 0, else a written context. A requeued front
  // lands behind the entries kept in that cycle and ahead of a written
  // context, with the offer in hand given back when it did not offer. The
  // context next behind the front can also leave on its own while the
  // front stays.
  assign requeue_behind = requeue && (count != '0 || write_valid);
  assign advance        = pop || requeue_behind || !front_valid;
  assign shift          = advance && count != '0 && !promote;
  assign remove         = shift || drop_second;
  assign kept           = count - COUNT_W'(remove);
  assign write_front    = advance && count == '0 && !promote;
  assign write_behind   = write_valid && !write_front;
  assign write_place    = kept + COUNT_W'(requeue_behind);
  assign count_next     = write_place + COUNT_W'(write_behind);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BEHIND; e++) begin
      if (requeue_behind && kept == COUNT_W'(e)) begin
        entry_slot[e]     <= front_slot;
        entry_dest[e]     <= front_dest;
        entry_sublinks[e] <= front_next_sublinks;
        entry_amount[e]   <= consume ? front_left : front_left + {16'd0, front_bytes};
        entry_eligible[e] <= front_follow;
        entry_visited[e]  <= 1'b1;
        entry_pending[e]  <= front_due;
        entry_turns[e]    <= (front_turns == 3'd7) ? front_turns : front_turns + 3'd1;
      end else if (write_behind && write_place == COUNT_W'(e)) begin
        entry_slot[e]     <= write_slot;
        entry_dest[e]     <= write_dest;
        entry_sublinks[e] <= write_sublinks;
        entry_amount[e]   <= write_amount;
        entry_eligible[e] <= write_follow;
        entry_visited[e]  <= 1'b0;
        entry_pending[e]  <= '0;
        entry_turns[e]    <= '0;
      end else if (remove && e < BEHIND - 1) begin
        entry_slot[e]     <= entry_slot[e + 1];
        entry_dest[e]     <= entry_dest[e + 1];
        entry_sublinks[e] <= entry_links[e + 1];
        entry_amount[e]   <= entry_left[e + 1];
        entry_eligible[e] <= entry_follow[e + 1];
        entry_visited[e]  <= entry_visited[e + 1];
        entry_pending[e]  <= entry_due[e + 1];
        entry_turns[e]    <= entry_turns[e + 1];
      end else begin
        entry_sublinks[e] <= entry_links[e];
        entry_amount[e]   <= entry_left[e];
        entry_eligible[e] <= entry_follow[e];
        entry_pending[e]  <= entry_due[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Standby context
  // ---------------------------------------------------------------------------

  // A front popped to make room for a head of its ring stays here while its
  // queue returns through the ring. When the buffer runs empty, or a front
  // that cannot offer is moved aside with none ready behind it, it becomes
  // the front again, with its queue still on the ring, and offers all but
  // its last byte, so the queue is never emptied under the ring's copy. It
  // takes no refresh, and the ring's copy is dropped when it is fetched.
  assign standby_final = refresh_valid && refresh_final && standby_valid && standby_pending != '0
                      && standby_slot == refresh_slot;
  assign standby_taken = take_valid && take_slot == standby_slot;
  assign promote       = standby_valid && !standby_taken && standby_amount > 25'd1
                      && ((advance && count == '0 && !write_valid && standby_allowed) || (pop && standby_swap));
  assign take_merge    = take_valid && front_valid && front_standby && front_slot == take_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      standby_valid <= 1'b0;
    end else if (pop && leave) begin
      standby_valid <= 1'b1;
    end else if (promote || standby_taken) begin
      standby_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && leave) begin
      standby_slot     <= front_slot;
      standby_dest     <= front_dest;
      standby_sublinks <= front_next_sublinks;
      standby_amount   <= front_left;
      standby_eligible <= front_follow;
      standby_pending  <= front_due;
    end else begin
      standby_eligible <= standby_follow;
      standby_pending  <= standby_pending - 4'(standby_final);
    end
  end

  // ---------------------------------------------------------------------------
  // Front
  // ---------------------------------------------------------------------------

  // A visit offers from the front, which stays in place until the visit
  // ends. An offer takes the next bytes off the rest, and bytes found by a
  // refresh are added to the rest, so the offer in hand keeps its size.
  assign consume_bytes       = (front_rest > 25'd256) ? 9'd256 : front_rest[8:0];
  assign consume_rest        = front_rest - {16'd0, consume_bytes};
  assign front_left          = front_hit ? front_plus : front_rest;
  assign front_read          = front_hit ? refresh_backlog : front_base;
  assign front_next_sublinks = front_hit ? refresh_sublinks : front_sublinks;
  assign front_due           = front_pending + 4'(visit_kept) - 4'(front_final);

  always_comb begin
    next_valid    = front_valid;
    next_slot     = front_slot;
    next_dest     = front_dest;
    next_sublinks = front_next_sublinks;
    next_amount   = write_amount;
    next_base     = front_read;
    next_eligible = front_follow;
    next_visited  = front_visited || consume;
    next_synced   = front_synced || front_hit;
    next_pending  = front_due;
    next_turns    = front_turns;
    if (!front_synced && !front_hit && visit_kept) begin
      next_base = front_rest;
    end
    if (shift) begin
      next_valid    = 1'b1;
      next_slot     = entry_slot[0];
      next_dest     = entry_dest[0];
      next_sublinks = entry_links[0];
      next_amount   = entry_left[0];
      next_base     = entry_left[0];
      next_eligible = entry_follow[0];
      next_visited  = entry_visited[0];
      next_synced   = entry_due[0] == '0;
      next_pending  = entry_due[0];
      next_turns    = entry_turns[0];
    end else if (promote) begin
      next_valid    = 1'b1;
      next_slot     = standby_slot;
      next_dest     = standby_dest;
      next_sublinks = standby_sublinks;
      next_amount   = standby_amount - 25'd1;
      next_base     = standby_amount - 25'd1;
      next_eligible = standby_follow;
      next_visited  = 1'b1;
      next_synced   = 1'b0;
      next_pending  = standby_pending - 4'(standby_final);
      next_turns    = '0;
    end else if (advance) begin
      next_valid    = write_valid;
      next_slot     = write_slot;
      next_dest     = write_dest;
      next_sublinks = write_sublinks;
      next_base     = write_amount;
      next_eligible = write_follow;
      next_visited  = 1'b0;
      next_synced   = 1'b1;
      next_pending  = '0;
      next_turns    = '0;
    end
  end

  // The sublink mask and pick follow the availability of every cycle.
  assign next_mask = next_sublinks & available;
  assign doubled   = {next_mask, next_mask};
  assign rotated   = doubled[{1'b0, preferred} +: 4];

  always_comb begin
    offset = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (rotated[s]) begin
        offset = 2'(s);
      end
    end
  end

  assign pick = preferred + offset;

  // ---------------------------------------------------------------------------
  // Context behind the front
  // ---------------------------------------------------------------------------

  assign second_valid    = count != '0;
  assign second_visited  = entry_visited[0];
  assign second_eligible = entry_eligible[0];
  assign second_slot     = entry_slot[0];
  assign second_sublinks = entry_sublinks[0];

  always_comb begin
    behind_valid    = count_next != '0;
    behind_eligible = entry_follow[0];
    behind_sublinks = entry_links[0];
    if (remove && count > COUNT_W'(1)) begin
      behind_eligible = entry_follow[1];
      behind_sublinks = entry_links[1];
    end else if (kept == '0 && requeue_behind) begin
      behind_eligible = front_follow;
      behind_sublinks = front_next_sublinks;
    end else if (kept == '0) begin
      behind_eligible = write_follow;
      behind_sublinks = write_sublinks;
    end
  end

  // Turns are counted from the fetch, up to seven
  always_comb begin
    front_oldest = 1'b1;
    for (int e = 0; e < BEHIND; e++) begin
      if (COUNT_W'(e) < count && entry_turns[e] > front_turns) begin
        front_oldest = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid    <= 1'b0;
      front_standby  <= 1'b0;
      front_snapshot <= 1'b0;
      front_ready    <= 1'b0;
      second_ready   <= 1'b0;
      second_blocked <= 1'b0;
    end else begin
      front_valid    <= next_valid;
      front_standby  <= promote || (front_standby && !advance && !take_merge);
      front_snapshot <= promote || (front_snapshot && !advance);
      front_ready    <= next_valid && next_eligible && next_mask != 4'd0;
      second_ready   <= behind_valid && behind_eligible && (behind_sublinks & available) != 4'd0;
      second_blocked <= behind_valid && behind_eligible && (behind_sublinks & available) == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    front_eligible <= next_eligible;
    front_slot     <= next_slot;
    front_dest     <= next_dest;
    front_sublinks <= next_sublinks;
    front_mask     <= next_mask;
    front_pick     <= pick;
    front_base     <= next_base;
    front_visited  <= next_visited;
    front_synced   <= next_synced;
    front_pending  <= next_pending;
    front_turns    <= next_turns;
    if (advance) begin
      front_bytes <= (next_amount > 25'd256) ? 9'd256 : next_amount[8:0];
      front_rest  <= (next_amount > 25'd256) ? next_amount - 25'd256 : 25'd0;
      front_count <= 2'd0;
    end else if (consume) begin
      front_bytes <= consume_bytes;
      front_rest  <= front_hit ? consume_plus : consume_rest;
      front_count <= front_count + 2'd1;
    end else begin
      front_rest  <= front_left;
    end
  end

endmodule
