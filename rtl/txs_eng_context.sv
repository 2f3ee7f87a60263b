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
  input  logic        drop_second,
  input  logic        consume,
  input  logic        consume_eligible,
  input  logic [3:0]  available,
  input  logic [1:0]  preferred,

  output logic        front_valid,
  output logic        front_ready,
  output logic        second_ready,
  output logic        second_valid,
  output logic        second_eligible,
  output logic        second_blocked,
  output logic [7:0]  second_slot,
  output logic [3:0]  second_sublinks,
  output logic        front_eligible,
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
  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      kept;
  logic                    advance;
  logic                    shift;
  logic                    write_front;

  logic [7:0]  next_slot;
  logic [9:0]  next_dest;
  logic [3:0]  next_sublinks;
  logic [24:0] next_amount;
  logic        next_eligible;
  logic        next_valid;
  logic [3:0]  next_mask;
  logic [7:0]  doubled;
  logic [3:0]  rotated;
  logic [1:0]  offset;
  logic [1:0]  pick;

  logic        remove;
  logic        behind_valid;
  logic        behind_eligible;
  logic [3:0]  behind_sublinks;

  // ---------------------------------------------------------------------------
  // Entries behind the front
  // ---------------------------------------------------------------------------

  // The front register holds the oldest context. When it is popped or empty
  // it takes entry 0, or a written context if no entry waits, and a written
  // context otherwise lands behind the kept entries. Entry 0 can also leave
  // on its own while the front stays.
  assign advance     = pop || !front_valid;
  assign shift       = advance && count != '0;
  assign remove      = shift || drop_second;
  assign kept        = count - COUNT_W'(remove);
  assign write_front = advance && count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'(write_valid && !write_front);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BEHIND; e++) begin
      if (write_valid && !write_front && kept == COUNT_W'(e)) begin
        entry_slot[e]     <= write_slot;
        entry_dest[e]     <= write_dest;
        entry_sublinks[e] <= write_sublinks;
        entry_amount[e]   <= write_amount;
        entry_eligible[e] <= write_eligible;
      end else if (remove && e < BEHIND - 1) begin
        entry_slot[e]     <= entry_slot[e + 1];
        entry_dest[e]     <= entry_dest[e + 1];
        entry_sublinks[e] <= entry_sublinks[e + 1];
        entry_amount[e]   <= entry_amount[e + 1];
        entry_eligible[e] <= entry_eligible[e + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Front
  // ---------------------------------------------------------------------------

  // A visit offers from the front, which stays in place until the visit
  // ends, and an offer refreshes its eligibility.
  always_comb begin
    next_valid    = front_valid;
    next_slot     = front_slot;
    next_dest     = front_dest;
    next_sublinks = front_sublinks;
    next_amount   = write_amount;
    next_eligible = consume ? consume_eligible : front_eligible;
    if (shift) begin
      next_valid    = 1'b1;
      next_slot     = entry_slot[0];
      next_dest     = entry_dest[0];
      next_sublinks = entry_sublinks[0];
      next_amount   = entry_amount[0];
      next_eligible = entry_eligible[0];
    end else if (advance) begin
      next_valid    = write_valid;
      next_slot     = write_slot;
      next_dest     = write_dest;
      next_sublinks = write_sublinks;
      next_eligible = write_eligible;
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

  // Context behind the front
  assign second_valid    = count != '0;
  assign second_eligible = entry_eligible[0];
  assign second_slot     = entry_slot[0];
  assign second_sublinks = entry_sublinks[0];

  always_comb begin
    behind_valid    = second_valid;
    behind_eligible = entry_eligible[0];
    behind_sublinks = entry_sublinks[0];
    if (remove) begin
      behind_valid    = count > COUNT_W'(1) || write_valid;
      behind_eligible = (count > COUNT_W'(1)) ? entry_eligible[1] : write_eligible;
      behind_sublinks = (count > COUNT_W'(1)) ? entry_sublinks[1] : write_sublinks;
    end else if (advance) begin
      behind_valid    = 1'b0;
    end else if (count == '0) begin
      behind_valid    = write_valid;
      behind_eligible = write_eligible;
      behind_sublinks = write_sublinks;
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
    if (advance) begin
      front_bytes <= (next_amount > 25'd256) ? 9'd256 : next_amount[8:0];
      front_rest  <= (next_amount > 25'd256) ? next_amount - 25'd256 : 25'd0;
      front_count <= 2'd0;
    end else if (consume) begin
      front_bytes <= (front_rest > 25'd256) ? 9'd256 : front_rest[8:0];
      front_rest  <= (front_rest > 25'd256) ? front_rest - 25'd256 : 25'd0;
      front_count <= front_count + 2'd1;
    end
  end

endmodule
