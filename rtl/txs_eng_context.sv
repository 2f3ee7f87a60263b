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
  input  logic        write_steady,

  input  logic        pop,
  input  logic        requeue,
  input  logic        drop_second,
  input  logic        consume,
  input  logic [3:0]  available,
  input  logic [1:0]  preferred,

  input  logic [1:0]  op_valid,
  input  logic [15:0] op_slot,
  input  logic [1:0]  op_eligible,

  input  logic        refresh_valid,
  input  logic [7:0]  refresh_slot,
  input  logic [3:0]  refresh_sublinks,
  input  logic [24:0] refresh_backlog,
  input  logic [24:0] front_plus,
  input  logic [24:0] consume_plus,
  input  logic [24:0] rear_plus,
  output logic [24:0] refresh_base,
  output logic [24:0] consume_rest,
  output logic [24:0] rear_amount,

  output logic        front_valid,
  output logic        front_ready,
  output logic        second_ready,
  output logic        behind_deep,
  output logic        second_valid,
  output logic        second_eligible,
  output logic        second_blocked,
  output logic        second_visited,
  output logic        rear_free,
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
  logic [BEHIND-1:0]       entry_follow;
  logic [BEHIND-1:0]       entry_deep;
  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      count_next;
  logic [COUNT_W-1:0]      kept;
  logic                    advance;
  logic                    shift;
  logic                    remove;
  logic                    write_front;
  logic                    write_behind;
  logic                    requeue_behind;

  logic                    rear_valid;
  logic                    rear_next;
  logic [COUNT_W-1:0]      rear_ahead;
  logic [7:0]              rear_slot;
  logic [9:0]              rear_dest;
  logic [3:0]              rear_sublinks;
  logic [24:0]             rear_base;
  logic                    rear_eligible;
  logic                    rear_follow;
  logic                    rear_hit;
  logic                    rear_valid_next;
  logic [COUNT_W-1:0]      rear_ahead_next;
  logic                    rear_eligible_next;
  logic [3:0]              rear_sublinks_next;

  logic [24:0]             front_base;
  logic                    front_hit;
  logic                    front_follow;
  logic                    write_follow;
  logic [3:0]              front_next_sublinks;
  logic [24:0]             front_left;
  logic [8:0]              consume_bytes;

  logic                    next_valid;
  logic [7:0]              next_slot;
  logic [9:0]              next_dest;
  logic [3:0]              next_sublinks;
  logic [24:0]             next_amount;
  logic [24:0]             next_base;
  logic                    next_eligible;
  logic                    next_visited;
  logic [3:0]              next_mask;
  logic [7:0]              doubled;
  logic [3:0]              rotated;
  logic [1:0]              offset;
  logic [1:0]              pick;

  logic                    behind_valid;
  logic                    behind_eligible;
  logic [3:0]              behind_sublinks;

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
    front_follow = follow(front_slot, front_eligible, op_valid, op_slot, op_eligible);
    write_follow = follow(write_slot, write_eligible, op_valid, op_slot, op_eligible);
    rear_follow  = follow(rear_slot, rear_eligible, op_valid, op_slot, op_eligible);
  end

  // ---------------------------------------------------------------------------
  // Refresh
  // ---------------------------------------------------------------------------

  // A settle that leaves its queue in a context returns the queue's backlog.
  // What that exceeds the last backlog less the settled bytes by was
  // enqueued since, and is added to the bytes that the context may offer.
  // Only the front and the rear context have offered, and a context that
  // has not was fetched after every settle of its queue.
  assign front_hit    = refresh_valid && front_valid && front_visited && front_slot == refresh_slot;
  assign rear_hit     = refresh_valid && rear_valid && rear_slot == refresh_slot;
  assign refresh_base = (front_hit ? front_base : 25'd0) | (rear_hit ? rear_base : 25'd0);

  // ---------------------------------------------------------------------------
  // Entries behind the front
  // ---------------------------------------------------------------------------

  // The front register holds the oldest context. When it is popped, requeued
  // or empty it takes the next context: the rear one once no entry waits
  // ahead of it, else entry 0, else a written context. Written contexts land
  // behind the kept entries. A requeued front waits in the rear registers,
  // which hold one, behind the entries kept in that cycle. The context next
  // behind the front can also leave on its own while the front stays.
  assign rear_next      = rear_valid && rear_ahead == '0;
  assign requeue_behind = requeue && (count != '0 || write_valid);
  assign advance        = pop || requeue_behind || !front_valid;
  assign shift          = advance && !rear_next && count != '0;
  assign remove         = shift || (drop_second && !rear_next);
  assign kept           = count - COUNT_W'(remove);
  assign write_front    = advance && !rear_next && count == '0;
  assign write_behind   = write_valid && !write_front;
  assign count_next     = kept + COUNT_W'(write_behind);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BEHIND; e++) begin
      if (write_behind && kept == COUNT_W'(e)) begin
        entry_slot[e]     <= write_slot;
        entry_dest[e]     <= write_dest;
        entry_sublinks[e] <= write_sublinks;
        entry_amount[e]   <= write_amount;
        entry_eligible[e] <= write_follow;
        entry_deep[e]     <= write_amount[24:13] != '0 && write_steady && write_follow;
      end else if (remove && e < BEHIND - 1) begin
        entry_slot[e]     <= entry_slot[e + 1];
        entry_dest[e]     <= entry_dest[e + 1];
        entry_sublinks[e] <= entry_sublinks[e + 1];
        entry_amount[e]   <= entry_amount[e + 1];
        entry_eligible[e] <= entry_follow[e + 1];
        entry_deep[e]     <= entry_deep[e + 1] && entry_follow[e + 1];
      end else begin
        entry_eligible[e] <= entry_follow[e];
        entry_deep[e]     <= entry_deep[e] && entry_follow[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rear context
  // ---------------------------------------------------------------------------

  always_comb begin
    rear_valid_next    = rear_valid && !(rear_next && (advance || drop_second));
    rear_ahead_next    = rear_ahead - COUNT_W'(rear_valid && remove);
    rear_eligible_next = rear_follow;
    rear_sublinks_next = rear_hit ? refresh_sublinks : rear_sublinks;
    if (requeue_behind) begin
      rear_valid_next    = 1'b1;
      rear_ahead_next    = kept;
      rear_eligible_next = front_follow;
      rear_sublinks_next = front_next_sublinks;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rear_valid <= 1'b0;
    end else begin
      rear_valid <= rear_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rear_ahead    <= rear_ahead_next;
    rear_eligible <= rear_eligible_next;
    rear_sublinks <= rear_sublinks_next;
    if (requeue_behind) begin
      rear_slot   <= front_slot;
      rear_dest   <= front_dest;
      rear_amount <= front_left;
      rear_base   <= front_hit ? refresh_backlog : front_base;
    end else if (rear_hit) begin
      rear_amount <= rear_plus;
      rear_base   <= refresh_backlog;
    end
  end

  assign rear_free = !rear_valid;

  // Entries that can cover a removed queue's return through its ring
  always_comb begin
    behind_deep = 1'b0;
    for (int e = 0; e < BEHIND; e++) begin
      if (COUNT_W'(e) < count && entry_deep[e] && entry_eligible[e]
          && (entry_sublinks[e] & available) != 4'd0) begin
        behind_deep = 1'b1;
      end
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
  assign front_next_sublinks = front_hit ? refresh_sublinks : front_sublinks;

  always_comb begin
    next_valid    = front_valid;
    next_slot     = front_slot;
    next_dest     = front_dest;
    next_sublinks = front_next_sublinks;
    next_amount   = write_amount;
    next_base     = front_hit ? refresh_backlog : front_base;
    next_eligible = front_follow;
    next_visited  = front_visited || consume;
    if (advance && rear_next) begin
      next_valid    = 1'b1;
      next_slot     = rear_slot;
      next_dest     = rear_dest;
      next_sublinks = rear_sublinks_next;
      next_amount   = rear_hit ? rear_plus : rear_amount;
      next_base     = rear_hit ? refresh_backlog : rear_base;
      next_eligible = rear_follow;
      next_visited  = 1'b1;
    end else if (shift) begin
      next_valid    = 1'b1;
      next_slot     = entry_slot[0];
      next_dest     = entry_dest[0];
      next_sublinks = entry_sublinks[0];
      next_amount   = entry_amount[0];
      next_base     = entry_amount[0];
      next_eligible = entry_follow[0];
      next_visited  = 1'b0;
    end else if (advance) begin
      next_valid    = write_valid;
      next_slot     = write_slot;
      next_dest     = write_dest;
      next_sublinks = write_sublinks;
      next_base     = write_amount;
      next_eligible = write_follow;
      next_visited  = 1'b0;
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

  assign second_valid    = count != '0 || rear_valid;
  assign second_visited  = rear_next;
  assign second_eligible = rear_next ? rear_eligible : entry_eligible[0];
  assign second_slot     = rear_next ? rear_slot : entry_slot[0];
  assign second_sublinks = rear_next ? rear_sublinks : entry_sublinks[0];

  always_comb begin
    behind_valid    = count_next != '0 || rear_valid_next;
    behind_eligible = entry_follow[0];
    behind_sublinks = entry_sublinks[0];
    if (remove) begin
      behind_eligible = (count > COUNT_W'(1)) ? entry_follow[1] : write_follow;
      behind_sublinks = (count > COUNT_W'(1)) ? entry_sublinks[1] : write_sublinks;
    end else if (count == '0) begin
      behind_eligible = write_follow;
      behind_sublinks = write_sublinks;
    end
    if (rear_valid_next && rear_ahead_next == '0) begin
      behind_eligible = rear_eligible_next;
      behind_sublinks = rear_sublinks_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid    <= 1'b0;
      front_ready    <= 1'b0;
      second_ready   <= 1'b0;
      second_blocked <= 1'b0;
    end else begin
      front_valid    <= next_valid;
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
