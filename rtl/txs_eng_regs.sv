// ---------------------------------------------------------------------------
// txs_eng_regs.sv - engine registers and counters on the register bus
// ---------------------------------------------------------------------------

module txs_eng_regs #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         sel,
  input  logic                         write,
  input  logic [5:0]                   addr,
  input  logic [15:0]                  wdata,
  output logic                         ack,
  output logic [31:0]                  rdata,

  output logic [NUM_CLASSES-1:0][15:0] quantum,
  output logic [11:0]                  rate_max,
  output logic [11:0]                  rate_min,
  output logic [11:0]                  rate_increase,
  output logic [3:0]                   mark_gain,
  output logic [15:0]                  recovery_period,
  output logic [2:0]                   fast_stages,
  output logic [13:0]                  bucket,
  output logic                         revisit_max_clear,

  input  logic                         offer,
  input  logic                         granted,
  input  logic [2:0]                   completed,
  input  logic [2:0]                   refused,
  input  logic [1:0]                   marks_done,
  input  logic [9:0]                   revisit_max,
  input  logic [10:0]                  parked_count,
  input  logic                         clear_done
);

  localparam logic [5:0] WORD_RATE_MAX        = 6'h04;
  localparam logic [5:0] WORD_RATE_MIN        = 6'h05;
  localparam logic [5:0] WORD_RATE_INCREASE   = 6'h06;
  localparam logic [5:0] WORD_MARK_GAIN       = 6'h07;
  localparam logic [5:0] WORD_RECOVERY_PERIOD = 6'h08;
  localparam logic [5:0] WORD_FAST_STAGES     = 6'h09;
  localparam logic [5:0] WORD_BUCKET          = 6'h0A;
  localparam logic [5:0] WORD_OFFERS          = 6'h10;
  localparam logic [5:0] WORD_GRANTED         = 6'h11;
  localparam logic [5:0] WORD_ENQUEUES        = 6'h12;
  localparam logic [5:0] WORD_MARKS           = 6'h13;
  localparam logic [5:0] WORD_REVISIT_MAX     = 6'h14;
  localparam logic [5:0] WORD_PARKED          = 6'h15;
  localparam logic [5:0] WORD_ENQ_RETRY       = 6'h16;
  localparam logic [5:0] WORD_STATUS          = 6'h17;

  logic        sel_seen;
  logic        access;
  logic        store;
  logic [31:0] read_value;

  logic [31:0] offers;
  logic [31:0] grants;
  logic [31:0] enqueues;
  logic [31:0] marks;
  logic [31:0] retries;

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // The request is held until the acknowledge, so only its first cycle acts.
  assign access = sel && !sel_seen;
  assign store  = access && write;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_seen <= 1'b0;
    end else begin
      sel_seen <= sel;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        quantum[c] <= 16'd2048;
      end
      rate_max        <= 12'd2048;
      rate_min        <= 12'd8;
      rate_increase   <= 12'd64;
      mark_gain       <= 4'd4;
      recovery_period <= 16'd2048;
      fast_stages     <= 3'd5;
      bucket          <= 14'd8192;
    end else if (store) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (addr == 6'(c)) begin
          quantum[c] <= wdata[15:0];
        end
      end
      case (addr)
        WORD_RATE_MAX:        rate_max        <= wdata[11:0];
        WORD_RATE_MIN:        rate_min        <= wdata[11:0];
        WORD_RATE_INCREASE:   rate_increase   <= wdata[11:0];
        WORD_MARK_GAIN:       mark_gain       <= wdata[3:0];
        WORD_RECOVERY_PERIOD: recovery_period <= wdata[15:0];
        WORD_FAST_STAGES:     fast_stages     <= wdata[2:0];
        WORD_BUCKET:          bucket          <= wdata[13:0];
        default:              ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      offers   <= '0;
      grants   <= '0;
      enqueues <= '0;
      marks    <= '0;
      retries  <= '0;
    end else begin
      offers   <= offers + {31'd0, offer};
      grants   <= grants + {31'd0, granted};
      enqueues <= enqueues + {29'd0, completed};
      marks    <= marks + {31'd0, marks_done[0]} + {31'd0, marks_done[1]};
      retries  <= retries + {29'd0, refused};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (addr == 6'(c)) begin
        read_value = {16'd0, quantum[c]};
      end
    end
    case (addr)
      WORD_RATE_MAX:        read_value = {20'd0, rate_max};
      WORD_RATE_MIN:        read_value = {20'd0, rate_min};
      WORD_RATE_INCREASE:   read_value = {20'd0, rate_increase};
      WORD_MARK_GAIN:       read_value = {28'd0, mark_gain};
      WORD_RECOVERY_PERIOD: read_value = {16'd0, recovery_period};
      WORD_FAST_STAGES:     read_value = {29'd0, fast_stages};
      WORD_BUCKET:          read_value = {18'd0, bucket};
      WORD_OFFERS:          read_value = offers;
      WORD_GRANTED:         read_value = grants;
      WORD_ENQUEUES:        read_value = enqueues;
      WORD_MARKS:           read_value = marks;
      WORD_REVISIT_MAX:     read_value = {22'd0, revisit_max};
      WORD_PARKED:          read_value = {21'd0, parked_count};
      WORD_ENQ_RETRY:       read_value = retries;
      WORD_STATUS:          read_value = {31'd0, clear_done};
      default:              ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack               <= 1'b0;
      rdata             <= '0;
      revisit_max_clear <= 1'b0;
    end else begin
      ack               <= access;
      rdata             <= access ? read_value : 32'd0;
      revisit_max_clear <= store && addr == WORD_REVISIT_MAX;
    end
  end

endmodule
