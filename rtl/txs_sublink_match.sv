// ---------------------------------------------------------------------------
// txs_sublink_match.sv - assigns the four engine offers to sublinks
// ---------------------------------------------------------------------------

module txs_sublink_match #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic [3:0]               offer_valid,
  input  logic [39:0]              offer_dest,
  input  logic [7:0]               offer_class,
  input  logic [35:0]              offer_bytes,
  input  logic [7:0]               offer_sublink,
  input  logic [15:0]              offer_mask,
  input  logic [4*NUM_CLASSES-1:0] credit_ok,
  input  logic [4*NUM_CLASSES-1:0] credit_plenty,

  output logic [3:0]               match_valid,
  output logic [7:0]               match_engine,
  output logic [39:0]              match_dest,
  output logic [7:0]               match_class,
  output logic [35:0]              match_bytes,
  output logic [11:0]              match_flits
);

  // Each offer takes its named sublink if that one is free, else the next free
  // usable sublink after it, cyclically.
  function automatic logic [3:0] take_sublink(
    input logic [3:0] usable,
    input logic [1:0] named,
    input logic [3:0] free
  );
    logic [3:0] candidate;
    logic [3:0] taken;
    candidate = usable & free;
    for (int s = 0; s < 4; s++) begin
      taken[s] = candidate[s] & ((named == 2'(s))
                              | ((named == 2'((s + 3) % 4)) & !candidate[(s + 3) % 4])
                              | ((named == 2'((s + 2) % 4)) & !candidate[(s + 3) % 4] & !candidate[(s + 2) % 4])
                              | ((named == 2'((s + 1) % 4)) & !candidate[(s + 3) % 4] & !candidate[(s + 2) % 4]
                                                            & !candidate[(s + 1) % 4]));
    end
    return taken;
  endfunction

  localparam int IDLE_W = 5;

  logic [1:0]             rotation;
  logic [2:0]             refusals    [4];
  logic [3:0]             starved;
  logic [3:0]             matched;
  logic [3:0]             waiting;
  logic [1:0]             wait_class  [4];
  logic [3:0]             wait_mask   [4];
  logic [IDLE_W-1:0]      wait_idle   [4];
  logic                   older       [4][4];
  logic [3:0]             wait_start;
  logic [3:0]             wait_end;
  logic [3:0]             present;
  logic [3:0]             idle_credit;
  logic                   holder_valid[4][NUM_CLASSES];
  logic [1:0]             holder      [4][NUM_CLASSES];
  logic [NUM_CLASSES-1:0] hint        [4];
  logic [NUM_CLASSES-1:0] spare       [4];
  logic [NUM_CLASSES-1:0] granting    [4];
  logic [NUM_CLASSES-1:0] class_taken [4];
  logic [3:0]             usable      [4];
  logic [4:1]             at_least    [4];
  logic [1:0]             order       [4];
  logic [3:0]             ahead       [4];
  logic [3:0]             pick        [4];
  logic [2:0]             flits       [4];

  logic [3:0]             first_pick  [4];
  logic [3:0]             second_pick [4][4];
  logic [3:0]             third_pick  [4][4][4];
  logic [3:0]             fourth_pick [4][4][4];

  logic                   first_at    [4];
  logic                   second_at   [4][4];
  logic                   third_at    [4][4][4];

  // ---------------------------------------------------------------------------
  // Round-robin tie order
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Refusal counts
  // ---------------------------------------------------------------------------

  // Cycles without an offer neither count nor clear. An engine refused four
  // times since its last match goes ahead of the others until it is matched,
  // so narrow masks cannot hold off a wide one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset || matched[i]) begin
        refusals[i] <= 3'd0;
      end else if (offer_valid[i] && !starved[i]) begin
        refusals[i] <= refusals[i] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      starved[i] = refusals[i][2];
    end
  end

  // ---------------------------------------------------------------------------
  // Credit waits
  // ---------------------------------------------------------------------------

  // An engine whose offer is refused because no sublink of its mask has
  // credit for it waits on the class and sublinks of that offer until it is
  // matched. Meanwhile 4 flits there are kept for it: other engines are
  // matched there only from 8 flits up and not while a grant is taking them.
  // So an engine whose offers come in short bursts, which the grants of an
  // engine that offers every cycle would always find spent, finds credit
  // when it comes back. The wait lapses after 31 cycles in which the credit
  // is ready and the engine offers nothing of that class to those sublinks.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wait_start[i]  = offer_valid[i] & |offer_mask[4*i+:4] & !at_least[i][1] & !waiting[i];
      wait_end[i]    = matched[i] | (&wait_idle[i]);
      present[i]     = offer_valid[i] & (offer_class[2*i+:2] == wait_class[i]) & |(offer_mask[4*i+:4] & wait_mask[i]);
      idle_credit[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (wait_class[i] == 2'(c)) begin
            idle_credit[i] = idle_credit[i] | (wait_mask[i][s] & credit_ok[s*NUM_CLASSES+c]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        waiting[i] <= 1'b0;
      end else begin
        waiting[i] <= wait_start[i] | (waiting[i] & !wait_end[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (wait_start[i]) begin
        wait_class[i] <= offer_class[2*i+:2];
        wait_mask[i]  <= offer_mask[4*i+:4];
      end
      if (!waiting[i] || present[i]) begin
        wait_idle[i] <= '0;
      end else if (idle_credit[i]) begin
        wait_idle[i] <= wait_idle[i] + IDLE_W'(1);
      end
    end
  end

  // Waits are served in the order they began, lower engine first among
  // those that begin together. Only the order of two waiting engines is
  // ever read, so the bits need no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int j = e + 1; j < 4; j++) begin
        if (wait_start[j]) begin
          older[e][j] <= 1'b1;
        end else if (wait_start[e]) begin
          older[e][j] <= 1'b0;
        end
      end
    end
  end

  // Each sublink and class is kept for the engine that began waiting there
  // first. The holder is registered from the waits of the cycle before, so
  // the matching starts from flops, and a wait takes hold and ends one cycle
  // late: a holder just matched may take a second grant from 8 flits.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        logic       found;
        logic [1:0] oldest;
        found  = 1'b0;
        oldest = 2'd0;
        for (int e = 0; e < 4; e++) begin
          logic first;
          first = waiting[e] & wait_mask[e][s] & (wait_class[e] == 2'(c));
          for (int k = 0; k < 4; k++) begin
            if (k != e) begin
              first = first & !(waiting[k] & wait_mask[k][s] & (wait_class[k] == 2'(c))
                                & ((k < e) ? older[k][e] : !older[e][k]));
            end
          end
          if (first) begin
            found  = 1'b1;
            oldest = 2'(e);
          end
        end
        if (reset) begin
          holder_valid[s][c] <= 1'b0;
        end else begin
          holder_valid[s][c] <= found;
        end
        holder[s][c] <= oldest;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit hint
  // ---------------------------------------------------------------------------

  // The arbiters take up to 4 flits in this cycle for the registered matches.
  // A sublink that is granting to a class keeps it usable only with 8 flits
  // or more, so no offer is matched to credit that is being taken. Returns in
  // this cycle are not counted.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        hint[s][c]  = credit_ok[s*NUM_CLASSES+c] & (!granting[s][c] | credit_plenty[s*NUM_CLASSES+c]);
        spare[s][c] = credit_plenty[s*NUM_CLASSES+c] & !granting[s][c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Usable sublinks and processing order
  // ---------------------------------------------------------------------------

  // A kept sublink and class is usable for another engine only where spare
  // flits are left. Both factors are chosen by the class in parallel, so the
  // wait adds no level behind the hint.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) begin
        logic credit_hint;
        logic not_kept;
        credit_hint = 1'b0;
        not_kept    = 1'b0;
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (offer_class[2*i+:2] == 2'(c)) begin
            credit_hint = hint[s][c];
            not_kept    = spare[s][c] | !holder_valid[s][c] | (holder[s][c] == 2'(i));
          end
        end
        usable[i][s] = offer_valid[i] & offer_mask[4*i+s] & credit_hint & not_kept;
      end
      order[i] = 2'(i) - rotation;
    end
  end

  // Usable sublink counts in thermometer code, which compares in two levels
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      at_least[i][1] = |usable[i];
      at_least[i][2] = (usable[i][0] & usable[i][1]) | (usable[i][0] & usable[i][2]) | (usable[i][0] & usable[i][3])
                     | (usable[i][1] & usable[i][2]) | (usable[i][1] & usable[i][3]) | (usable[i][2] & usable[i][3]);
      at_least[i][3] = (usable[i][0] & usable[i][1] & usable[i][2]) | (usable[i][0] & usable[i][1] & usable[i][3])
                     | (usable[i][0] & usable[i][2] & usable[i][3]) | (usable[i][1] & usable[i][2] & usable[i][3]);
      at_least[i][4] = &usable[i];
    end
  end

  // ahead[i][j]: offer i is assigned before offer j
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic fewer;
        logic more;
        logic first;
        fewer       = |(at_least[j] & ~at_least[i]);
        more        = |(at_least[i] & ~at_least[j]);
        first       = fewer | (!more & (order[i] < order[j]));
        ahead[i][j] = (starved[i] & !starved[j]) | ((starved[i] == starved[j]) & first);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assignment for every processing order
  // ---------------------------------------------------------------------------

  // The four steps run for all 24 orders at once, sharing common prefixes,
  // and the order computed above selects the result. This keeps the order
  // comparison out of the step chain.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      first_pick[a] = take_sublink(usable[a], offer_sublink[2*a+:2], 4'b1111);
      for (int b = 0; b < 4; b++) begin
        second_pick[a][b] = '0;
        for (int c = 0; c < 4; c++) begin
          third_pick[a][b][c]  = '0;
          fourth_pick[a][b][c] = '0;
        end
        if (b != a) begin
          second_pick[a][b] = take_sublink(usable[b], offer_sublink[2*b+:2], ~first_pick[a]);
          for (int c = 0; c < 4; c++) begin
            if (c != a && c != b) begin
              third_pick[a][b][c]  = take_sublink(usable[c], offer_sublink[2*c+:2], ~(first_pick[a] | second_pick[a][b]));
              fourth_pick[a][b][c] = take_sublink(usable[6-a-b-c], offer_sublink[2*(6-a-b-c)+:2],
                                                  ~(first_pick[a] | second_pick[a][b] | third_pick[a][b][c]));
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      first_at[a] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != a) begin
          first_at[a] = first_at[a] & ahead[a][j];
        end
      end
      for (int b = 0; b < 4; b++) begin
        second_at[a][b] = 1'b0;
        for (int c = 0; c < 4; c++) begin
          third_at[a][b][c] = 1'b0;
        end
        if (b != a) begin
          second_at[a][b] = first_at[a];
          for (int j = 0; j < 4; j++) begin
            if (j != a && j != b) begin
              second_at[a][b] = second_at[a][b] & ahead[b][j];
            end
          end
          for (int c = 0; c < 4; c++) begin
            if (c != a && c != b) begin
              third_at[a][b][c] = second_at[a][b] & ahead[c][6-a-b-c];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick[i] = first_pick[i] & {4{first_at[i]}};
      for (int a = 0; a < 4; a++) begin
        pick[i] = pick[i] | (second_pick[a][i] & {4{second_at[a][i]}});
        for (int b = 0; b < 4; b++) begin
          pick[i] = pick[i] | (third_pick[a][b][i] & {4{third_at[a][b][i]}});
          if (i != a && i != b && a != b) begin
            pick[i] = pick[i] | (fourth_pick[a][b][6-a-b-i] & {4{third_at[a][b][6-a-b-i]}});
          end
        end
      end
      matched[i] = |pick[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Per-sublink result registers
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      flits[i] = offer_bytes[9*i+8] ? 3'd4 : 3'(offer_bytes[9*i+6+:2]) + 3'(|offer_bytes[9*i+:6]);
    end
  end

  logic [3:0] taken;
  logic [7:0] engine;
  logic [39:0] dest;
  logic [7:0] class_index;
  logic [35:0] bytes;
  logic [11:0] flit_count;

  always_comb begin
    taken       = '0;
    engine      = '0;
    dest        = '0;
    class_index = '0;
    bytes       = '0;
    flit_count  = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        taken[s]             = taken[s] | pick[i][s];
        engine[2*s+:2]       = engine[2*s+:2] | (2'(i) & {2{pick[i][s]}});
        dest[10*s+:10]       = dest[10*s+:10] | (offer_dest[10*i+:10] & {10{pick[i][s]}});
        class_index[2*s+:2]  = class_index[2*s+:2] | (offer_class[2*i+:2] & {2{pick[i][s]}});
        bytes[9*s+:9]        = bytes[9*s+:9] | (offer_bytes[9*i+:9] & {9{pick[i][s]}});
        flit_count[3*s+:3]   = flit_count[3*s+:3] | (flits[i] & {3{pick[i][s]}});
      end
    end
  end

  // The class of each match is also kept one-hot, so that the credit hint
  // needs no decode at the start of the next assignment.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_taken[s][c] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          class_taken[s][c] = class_taken[s][c] | (pick[i][s] & (offer_class[2*i+:2] == 2'(c)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        granting[s] <= '0;
      end
    end else begin
      match_valid <= taken;
      for (int s = 0; s < 4; s++) begin
        granting[s] <= class_taken[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    match_engine <= engine;
    match_dest   <= dest;
    match_class  <= class_index;
    match_bytes  <= bytes;
    match_flits  <= flit_count;
  end

endmodule
