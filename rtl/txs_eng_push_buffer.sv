// ---------------------------------------------------------------------------
// txs_eng_push_buffer.sv - pending ring pushes of one active-list macro
// ---------------------------------------------------------------------------

module txs_eng_push_buffer #(
  parameter int DEPTH  = 16,
  parameter int INPUTS = 6
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [INPUTS-1:0]      push_valid,
  input  logic [INPUTS-1:0][7:0] push_slot,
  input  logic [INPUTS-1:0]      push_class,

  output logic                   head_valid,
  output logic [7:0]             head_slot,
  output logic                   head_class,

  output logic [$clog2(DEPTH):0] occupancy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int SUM_W     = POINTER_W + 1;

  logic [DEPTH-1:0][7:0]       entry_slot;
  logic [DEPTH-1:0]            entry_class;
  logic [POINTER_W-1:0]        head;
  logic [POINTER_W-1:0]        tail;
  logic [INPUTS-1:0][POINTER_W-1:0] place;
  logic [SUM_W-1:0]            arrivals;
  logic [SUM_W-1:0]            sum;
  logic [SUM_W-1:0]            tail_sum;
  logic [SUM_W-1:0]            head_sum;
  logic [POINTER_W-1:0]        tail_next;
  logic [POINTER_W-1:0]        head_next;

  // Inputs are written in port order, so the pushes of one cycle keep a fixed
  // order among themselves. Pointers wrap at DEPTH, which need not be a
  // power of two.
  always_comb begin
    arrivals = '0;
    for (int i = 0; i < INPUTS; i++) begin
      sum      = {1'b0, tail} + arrivals;
      place[i] = (sum >= SUM_W'(DEPTH)) ? POINTER_W'(sum - SUM_W'(DEPTH)) : sum[POINTER_W-1:0];
      arrivals = arrivals + SUM_W'(push_valid[i]);
    end
  end

  assign tail_sum  = {1'b0, tail} + arrivals;
  assign head_sum  = {1'b0, head} + SUM_W'(head_valid);
  assign tail_next = (tail_sum >= SUM_W'(DEPTH)) ? POINTER_W'(tail_sum - SUM_W'(DEPTH)) : tail_sum[POINTER_W-1:0];
  assign head_next = (head_sum >= SUM_W'(DEPTH)) ? POINTER_W'(head_sum - SUM_W'(DEPTH)) : head_sum[POINTER_W-1:0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (push_valid[i] && place[i] == e[POINTER_W-1:0]) begin
          entry_slot[e]  <= push_slot[i];
          entry_class[e] <= push_class[i];
        end
      end
    end
  end

  assign head_valid = occupancy != '0;

  always_comb begin
    head_slot  = entry_slot[0];
    head_class = entry_class[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (head == POINTER_W'(e)) begin
        head_slot  = entry_slot[e];
        head_class = entry_class[e];
      end
    end
  end

  // The head leaves every cycle it is present.
  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= '0;
      tail      <= '0;
      occupancy <= '0;
    end else begin
      head      <= head_next;
      tail      <= tail_next;
      occupancy <= occupancy + arrivals - SUM_W'(head_valid);
    end
  end

endmodule
