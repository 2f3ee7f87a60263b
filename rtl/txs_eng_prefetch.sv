// ---------------------------------------------------------------------------
// txs_eng_prefetch.sv - ring pointers and head prefetch of one class
// ---------------------------------------------------------------------------

module txs_eng_prefetch (
  input  logic        clk,
  input  logic        reset,

  input  logic        tail_step,
  output logic [7:0]  tail_index,
  input  logic        commit_step,

  output logic        read_request,
  input  logic        read_grant,
  output logic [4:0]  read_word,
  output logic        read_buffer,

  input  logic        fill_valid,
  input  logic        fill_buffer,
  input  logic [63:0] fill_data,

  output logic        head_valid,
  output logic [7:0]  head_slot,
  input  logic        head_take
);

  logic [8:0]       tail;
  logic [8:0]       committed;
  logic [8:0]       next_read;
  logic [8:0]       unread;
  logic [3:0]       room;
  logic [3:0]       span;

  logic [1:0]       pending;
  logic [1:0]       full;
  logic [1:0][63:0] data;
  logic [1:0][2:0]  position;
  logic [1:0][3:0]  limit;
  logic             front;
  logic             back_empty;
  logic             front_empty;
  logic             target;

  logic             refill;
  logic [7:0]       front_slot;
  logic [3:0]       front_step;
  logic             front_drained;

  // ---------------------------------------------------------------------------
  // Ring pointers
  // ---------------------------------------------------------------------------

  // Nine-bit pointers tell a full ring of 256 from an empty one. Only entries
  // already in the macro are read, so the committed pointer bounds the read.
  always_ff @(posedge clk) begin
    if (reset) begin
      tail      <= '0;
      committed <= '0;
    end else begin
      tail      <= tail + {8'd0, tail_step};
      committed <= committed + {8'd0, commit_step};
    end
  end

  assign tail_index = tail[7:0];

  // ---------------------------------------------------------------------------
  // Ring reads
  // ---------------------------------------------------------------------------

  // A read takes the committed entries from the read pointer to the end of
  // that word, at most eight.
  assign unread      = committed - next_read;
  assign room        = 4'd8 - {1'b0, next_read[2:0]};
  assign span        = (unread < {5'd0, room}) ? unread[3:0] : room;
  assign front_empty = !pending[front] && !full[front];
  assign back_empty  = !pending[!front] && !full[!front];
  assign target      = front_empty ? front : !front;

  assign read_request = unread != 9'd0 && back_empty;
  assign read_word    = next_read[7:3];
  assign read_buffer  = target;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_read <= '0;
    end else if (read_grant) begin
      next_read <= next_read + {5'd0, span};
    end
  end

  // ---------------------------------------------------------------------------
  // Word buffers
  // ---------------------------------------------------------------------------

  assign front_slot    = data[front][8*position[front] +: 8];
  assign front_step    = {1'b0, position[front]} + 4'd1;
  assign refill        = full[front] && (!head_valid || head_take);
  assign front_drained = refill && front_step == limit[front];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      full    <= '0;
      front   <= 1'b0;
    end else begin
      if (read_grant) begin
        pending[target] <= 1'b1;
      end
      if (fill_valid) begin
        pending[fill_buffer] <= 1'b0;
        full[fill_buffer]    <= 1'b1;
      end
      if (front_drained) begin
        full[front] <= 1'b0;
        front       <= !front;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      position[target] <= next_read[2:0];
      limit[target]    <= {1'b0, next_read[2:0]} + span;
    end
    if (refill) begin
      position[front] <= front_step[2:0];
    end
    if (fill_valid) begin
      data[fill_buffer] <= fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_slot <= front_slot;
    end
  end

endmodule
