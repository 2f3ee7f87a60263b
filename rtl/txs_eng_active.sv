// ---------------------------------------------------------------------------
// txs_eng_active.sv - per-class active rings, head prefetch, parked queues
// ---------------------------------------------------------------------------

module txs_eng_active #(
  parameter int NUM_CLASSES  = 4,
  parameter int PUSH_DEPTH   = 20,
  parameter int RELINK_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [3:0]                  bank_push_valid,
  input  logic [3:0][7:0]             bank_push_slot,
  input  logic [3:0][1:0]             bank_push_class,
  input  logic [3:0]                  bank_issue_valid,
  input  logic [3:0][1:0]             bank_issue_class,
  input  logic [3:0]                  bank_retire_valid,
  input  logic [3:0][1:0]             bank_retire_class,

  input  logic                        sched_admit_valid,
  input  logic                        sched_admit_macro,
  input  logic                        sched_push_valid,
  input  logic [7:0]                  sched_push_slot,
  input  logic [1:0]                  sched_push_class,

  output logic [1:0]                  admit,

  output logic [NUM_CLASSES-1:0]      head_valid,
  output logic [NUM_CLASSES-1:0][7:0] head_slot,
  input  logic [NUM_CLASSES-1:0]      head_take,

  input  logic                        park_valid,
  input  logic [7:0]                  park_slot,
  input  logic [1:0]                  park_class,

  input  logic [1:0]                  op_valid,
  input  logic [15:0]                 op_slot,
  input  logic [1:0]                  op_eligible,

  output logic [10:0]                 parked_count
);

  localparam int MACROS  = (NUM_CLASSES + 1) / 2;
  localparam int INPUTS  = 6;
  localparam int OCCUPY_W = $clog2(PUSH_DEPTH) + 1;
  localparam int COUNT_W  = OCCUPY_W + 1;
  localparam int RELINK_W = $clog2(RELINK_DEPTH);

  // Up to six pushes can be admitted to one macro in a cycle: four bank ops,
  // one scheduler push and one relink.
  localparam int ADMIT_LIMIT = PUSH_DEPTH - INPUTS;

  logic [NUM_CLASSES-1:0]      tail_step;
  logic [NUM_CLASSES-1:0][7:0] tail_index;
  logic [NUM_CLASSES-1:0]      commit_step;
  logic [NUM_CLASSES-1:0]      read_request;
  logic [NUM_CLASSES-1:0]      read_grant;
  logic [NUM_CLASSES-1:0][4:0] read_word;
  logic [NUM_CLASSES-1:0]      read_buffer;
  logic [NUM_CLASSES-1:0]      fill_valid;

  logic [MACROS-1:0][INPUTS-1:0]      buffer_valid;
  logic [MACROS-1:0][INPUTS-1:0][7:0] buffer_slot;
  logic [MACROS-1:0][INPUTS-1:0]      buffer_class;
  logic [MACROS-1:0]                  pending_valid;
  logic [MACROS-1:0][7:0]             pending_slot;
  logic [MACROS-1:0]                  pending_class;
  logic [MACROS-1:0][OCCUPY_W-1:0]    occupancy;
  logic [MACROS-1:0][COUNT_W-1:0]     inflight;
  logic [MACROS-1:0][COUNT_W-1:0]     settled_count;
  logic [MACROS-1:0][COUNT_W-1:0]     held_count;
  logic [MACROS-1:0][COUNT_W-1:0]     room;
  logic [MACROS-1:0][2:0]             admitted;

  logic [MACROS-1:0]                  ring_write_valid;
  logic [MACROS-1:0]                  ring_write_class;
  logic [MACROS-1:0][7:0]             ring_write_index;
  logic [MACROS-1:0][7:0]             ring_write_slot;
  logic [MACROS-1:0]                  ring_read_valid;
  logic [MACROS-1:0]                  ring_read_class;
  logic [MACROS-1:0][4:0]             ring_read_word;
  logic [MACROS-1:0]                  ring_read_buffer;
  logic [MACROS-1:0]                  ring_fill_valid;
  logic [MACROS-1:0]                  ring_fill_class;
  logic [MACROS-1:0]                  ring_fill_buffer;
  logic [MACROS-1:0][63:0]            ring_read_data;
  logic [MACROS-1:0]                  read_turn;
  logic [MACROS-1:0]                  grant_low;
  logic [MACROS-1:0]                  grant_high;

  logic [1:0][127:0][NUM_CLASSES-1:0] parked;
  logic [1:0]                         look_valid;
  logic [1:0][7:0]                    look_slot;
  logic [1:0]                         found_valid;
  logic [1:0][7:0]                    found_slot;
  logic [1:0][NUM_CLASSES-1:0]        found_classes;
  logic [1:0][NUM_CLASSES-1:0]        look_classes;
  logic [1:0]                         found_take;

  logic [RELINK_DEPTH-1:0][7:0]             relink_slot;
  logic [RELINK_DEPTH-1:0][NUM_CLASSES-1:0] relink_classes;
  logic [RELINK_W-1:0]                      relink_head;
  logic [RELINK_W-1:0]                      relink_tail;
  logic [RELINK_W:0]                        relink_count;
  logic [RELINK_W:0]                        relink_count_next;
  logic [NUM_CLASSES-1:0]                   relink_pick;
  logic [1:0]                               relink_pick_class;
  logic                                     relink_issue;
  logic                                     relink_pop;
  logic                                     relink_push_valid;
  logic [7:0]                               relink_push_slot;
  logic [1:0]                               relink_push_class;
  logic [3:0]                               relinked;

  // ---------------------------------------------------------------------------
  // Push admission
  // ---------------------------------------------------------------------------

  // A source that may push to a macro is admitted only while the buffer has
  // room for every push already admitted plus a full cycle of new ones, so
  // no push is ever refused once its op has started. The admissions of this
  // cycle arrive late, so they are compared against the room left by
  // everything else.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      settled_count[m] = inflight[m];
      admitted[m]      = '0;
      for (int b = 0; b < 4; b++) begin
        settled_count[m] = settled_count[m] - COUNT_W'(bank_retire_valid[b] && bank_retire_class[b][1] == m[0]);
        admitted[m]      = admitted[m] + 3'(bank_issue_valid[b] && bank_issue_class[b][1] == m[0]);
      end
      settled_count[m] = settled_count[m] - COUNT_W'(sched_push_valid && sched_push_class[1] == m[0]);
      settled_count[m] = settled_count[m] - COUNT_W'(relink_push_valid && relink_push_class[1] == m[0]);
      settled_count[m] = settled_count[m] + COUNT_W'(relink_issue && relink_pick_class[1] == m[0]);
      admitted[m]      = admitted[m] + 3'(sched_admit_valid && sched_admit_macro == m[0]);
      held_count[m]    = {1'b0, occupancy[m]} + settled_count[m] - COUNT_W'(pending_valid[m]);
      for (int i = 0; i < INPUTS; i++) begin
        held_count[m] = held_count[m] + COUNT_W'(buffer_valid[m][i]);
      end
      room[m] = COUNT_W'(ADMIT_LIMIT) - held_count[m];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= '0;
      admit    <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        inflight[m] <= settled_count[m] + COUNT_W'(admitted[m]);
        admit[m]    <= $signed(room[m]) >= $signed({{(COUNT_W-3){1'b0}}, admitted[m]});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pending-push buffers
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      for (int b = 0; b < 4; b++) begin
        buffer_valid[m][b] = bank_push_valid[b] && bank_push_class[b][1] == m[0];
        buffer_slot[m][b]  = bank_push_slot[b];
        buffer_class[m][b] = bank_push_class[b][0];
      end
      buffer_valid[m][4] = sched_push_valid && sched_push_class[1] == m[0];
      buffer_slot[m][4]  = sched_push_slot;
      buffer_class[m][4] = sched_push_class[0];
      buffer_valid[m][5] = relink_push_valid && relink_push_class[1] == m[0];
      buffer_slot[m][5]  = relink_push_slot;
      buffer_class[m][5] = relink_push_class[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Ring macros
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < MACROS; m++) begin : g_macro

    localparam int LOW  = 2 * m;
    localparam int HIGH = (2 * m + 1 < NUM_CLASSES) ? 2 * m + 1 : 2 * m;

    logic request_low;
    logic request_high;

    txs_eng_push_buffer #(
      .DEPTH  (PUSH_DEPTH),
      .INPUTS (INPUTS)
    ) u_push_buffer (
      .clk        (clk),
      .reset      (reset),
      .push_valid (buffer_valid[m]),
      .push_slot  (buffer_slot[m]),
      .push_class (buffer_class[m]),
      .head_valid (pending_valid[m]),
      .head_slot  (pending_slot[m]),
      .head_class (pending_class[m]),
      .occupancy  (occupancy[m])
    );

    // Ring write: the head of the buffer takes the tail index of its class
    always_ff @(posedge clk) begin
      if (reset) begin
        ring_write_valid[m] <= 1'b0;
      end else begin
        ring_write_valid[m] <= pending_valid[m];
      end
    end

    always_ff @(posedge clk) begin
      ring_write_class[m] <= pending_class[m];
      ring_write_slot[m]  <= pending_slot[m];
      ring_write_index[m] <= pending_class[m] ? tail_index[HIGH] : tail_index[LOW];
    end

    // Ring read: one word a cycle for one of the two classes, alternating
    assign request_low     = read_request[LOW];
    assign request_high    = HIGH != LOW && read_request[HIGH];
    assign grant_high[m]   = request_high && (!request_low || read_turn[m]);
    assign grant_low[m]    = request_low && !grant_high[m];

    always_ff @(posedge clk) begin
      if (reset) begin
        ring_read_valid[m] <= 1'b0;
        ring_fill_valid[m] <= 1'b0;
        read_turn[m]       <= 1'b0;
      end else begin
        ring_read_valid[m] <= request_low || request_high;
        ring_fill_valid[m] <= ring_read_valid[m];
        if (request_low && request_high) begin
          read_turn[m] <= !grant_high[m];
        end
      end
    end

    always_ff @(posedge clk) begin
      ring_read_class[m]  <= grant_high[m];
      ring_read_word[m]   <= grant_high[m] ? read_word[HIGH] : read_word[LOW];
      ring_read_buffer[m] <= grant_high[m] ? read_buffer[HIGH] : read_buffer[LOW];
      ring_fill_class[m]  <= ring_read_class[m];
      ring_fill_buffer[m] <= ring_read_buffer[m];
    end

    txs_sram_1r1w_64x64 u_ring (
      .clk          (clk),
      .read_enable  (ring_read_valid[m]),
      .read_addr    ({ring_read_class[m], ring_read_word[m]}),
      .read_data    (ring_read_data[m]),
      .write_enable (ring_write_valid[m]),
      .write_addr   ({ring_write_class[m], ring_write_index[m][7:3]}),
      .write_data   ({8{ring_write_slot[m]}}),
      .write_mask   ({56'd0, 8'hFF} << {ring_write_index[m][2:0], 3'd0})
    );

  end

  // ---------------------------------------------------------------------------
  // Per-class rings and head prefetch
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class

    assign read_grant[c]  = (c % 2 == 1) ? grant_high[c / 2] : grant_low[c / 2];
    assign tail_step[c]   = pending_valid[c / 2] && pending_class[c / 2] == c[0];
    assign commit_step[c] = ring_write_valid[c / 2] && ring_write_class[c / 2] == c[0];
    assign fill_valid[c]  = ring_fill_valid[c / 2] && ring_fill_class[c / 2] == c[0];

    txs_eng_prefetch u_prefetch (
      .clk          (clk),
      .reset        (reset),
      .tail_step    (tail_step[c]),
      .tail_index   (tail_index[c]),
      .commit_step  (commit_step[c]),
      .read_request (read_request[c]),
      .read_grant   (read_grant[c]),
      .read_word    (read_word[c]),
      .read_buffer  (read_buffer[c]),
      .fill_valid   (fill_valid[c]),
      .fill_buffer  (ring_fill_buffer[c / 2]),
      .fill_data    (ring_read_data[c / 2]),
      .head_valid   (head_valid[c]),
      .head_slot    (head_slot[c]),
      .head_take    (head_take[c])
    );

  end

  // ---------------------------------------------------------------------------
  // Parked queues
  // ---------------------------------------------------------------------------

  // Relink lookup: a rate op that found its slot eligible reads the parked
  // bits of that slot, registered before any use. The bits are kept in two
  // halves, even and odd slots, as the two rate lanes own them, so each
  // lookup selects among 128 and only a lane's own earlier take can overlap
  // its lookup.
  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= '0;
    end else begin
      look_valid <= op_valid & op_eligible;
    end
  end

  always_ff @(posedge clk) begin
    look_slot[0] <= op_slot[7:0];
    look_slot[1] <= op_slot[15:8];
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      look_classes[l] = parked[l][look_slot[l][7:1]];
      if (found_take[l] && found_slot[l] == look_slot[l]) begin
        look_classes[l] = look_classes[l] & ~found_classes[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      found_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        found_valid[l] <= look_valid[l] && look_classes[l] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    found_slot    <= look_slot;
    found_classes <= look_classes;
  end

  // A found slot that meets a full relink buffer stays parked until its next
  // rate op.
  always_comb begin
    relink_count_next = relink_count;
    for (int l = 0; l < 2; l++) begin
      found_take[l] = found_valid[l] && relink_count_next < RELINK_DEPTH[RELINK_W:0];
      relink_count_next = relink_count_next + {{RELINK_W{1'b0}}, found_take[l]};
    end
    relink_count_next = relink_count_next - {{RELINK_W{1'b0}}, relink_pop};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (found_take[l]) begin
          parked[l][found_slot[l][7:1]] <= parked[l][found_slot[l][7:1]] & ~found_classes[l];
        end
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (park_valid && park_class == c[1:0]) begin
          parked[park_slot[0]][park_slot[7:1]][c] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Relink buffer
  // ---------------------------------------------------------------------------

  always_comb begin
    relink_pick       = '0;
    relink_pick_class = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (relink_classes[relink_head][c]) begin
        relink_pick       = '0;
        relink_pick[c]    = 1'b1;
        relink_pick_class = 2'(c);
      end
    end
  end

  assign relink_issue = relink_count != '0 && admit[relink_pick_class[1]];
  assign relink_pop   = relink_issue && relink_classes[relink_head] == relink_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      relink_head       <= '0;
      relink_tail       <= '0;
      relink_count      <= '0;
      relink_push_valid <= 1'b0;
    end else begin
      relink_head       <= relink_head + {{(RELINK_W-1){1'b0}}, relink_pop};
      relink_tail       <= relink_tail + {{(RELINK_W-1){1'b0}}, found_take[0]} + {{(RELINK_W-1){1'b0}}, found_take[1]};
      relink_count      <= relink_count_next;
      relink_push_valid <= relink_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (relink_issue) begin
      relink_classes[relink_head] <= relink_classes[relink_head] & ~relink_pick;
    end
    if (found_take[0]) begin
      relink_slot[relink_tail]    <= found_slot[0];
      relink_classes[relink_tail] <= found_classes[0];
    end
    if (found_take[1]) begin
      relink_slot[relink_tail + RELINK_W'(found_take[0])]    <= found_slot[1];
      relink_classes[relink_tail + RELINK_W'(found_take[0])] <= found_classes[1];
    end
    relink_push_slot  <= relink_slot[relink_head];
    relink_push_class <= relink_pick_class;
  end

  // ---------------------------------------------------------------------------
  // Parked count
  // ---------------------------------------------------------------------------

  always_comb begin
    relinked = '0;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        relinked = relinked + {3'd0, found_take[l] && found_classes[l][c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_count <= '0;
    end else begin
      parked_count <= parked_count + {10'd0, park_valid} - {7'd0, relinked};
    end
  end

endmodule
