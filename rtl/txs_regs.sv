// ---------------------------------------------------------------------------
// txs_regs.sv - core-domain registers, table access and engine bus
// ---------------------------------------------------------------------------

module txs_regs #(
  parameter int NUM_CLASSES = txs_pkg::NUM_CLASSES
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      init_done,

  input  logic                      access_start,
  input  logic                      access_write,
  input  logic [9:0]                access_addr,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic [31:0]               access_rdata,
  output logic                      access_error,

  output logic                      table_write,
  output logic                      table_read,
  output logic [7:0]                table_addr,
  output logic [63:0]               table_wdata,
  input  logic                      table_done,
  input  logic [63:0]               table_rdata,

  output logic [7:0]                sublink_pref,
  output logic [7:0]                mark_class_mask,
  output logic [11:0]               credit_limit,
  input  logic [48*NUM_CLASSES-1:0] credit_count,
  input  logic                      credit_overflow,
  input  logic                      credit_class_error,

  input  logic                      enq_sent,
  input  logic                      enq_dropped,
  input  logic                      mark_sent,
  input  logic                      mark_dropped,
  input  logic [3:0]                grant_valid,

  output logic [3:0]                reg_sel,
  output logic                      reg_write,
  output logic [5:0]                reg_addr,
  output logic [31:0]               reg_wdata,
  input  logic [3:0]                reg_ack,
  input  logic [127:0]              reg_rdata
);

  localparam logic [31:0] IDENTITY = 32'h5458_5301;

  // Word addresses
  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_STATUS          = 10'h001;
  localparam logic [9:0] ADDR_CONFIG          = 10'h002;
  localparam logic [9:0] ADDR_TABLE_ADDR      = 10'h004;
  localparam logic [9:0] ADDR_TABLE_WDATA_LO  = 10'h005;
  localparam logic [9:0] ADDR_TABLE_WDATA_HI  = 10'h006;
  localparam logic [9:0] ADDR_TABLE_CMD       = 10'h007;
  localparam logic [9:0] ADDR_TABLE_RDATA_LO  = 10'h008;
  localparam logic [9:0] ADDR_TABLE_RDATA_HI  = 10'h009;
  localparam logic [9:0] ADDR_SUBLINK_PREF    = 10'h00C;
  localparam logic [9:0] ADDR_MARK_CLASS_MASK = 10'h00D;
  localparam logic [9:0] ADDR_CREDIT_LIMIT    = 10'h00E;
  localparam logic [9:0] ADDR_ENQ_COUNT       = 10'h010;
  localparam logic [9:0] ADDR_ENQ_DROP        = 10'h011;
  localparam logic [9:0] ADDR_MARK_COUNT      = 10'h012;
  localparam logic [9:0] ADDR_MARK_DROP       = 10'h013;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_TABLE,
    REG_ENGINE
  } reg_state_t;

  reg_state_t  state;
  logic        engine_access;
  logic        table_command;
  logic        local_access;
  logic        write_local;
  logic        read_hit;
  logic [31:0] read_value;
  logic        table_reading;
  logic [1:0]  engine;
  logic        engine_done;

  logic        status_overflow;
  logic        status_class_error;
  logic [31:0] wdata_low;
  logic [31:0] wdata_high;
  logic [63:0] table_result;
  logic [31:0] counter       [8];
  logic [7:0]  counter_event;

  logic [3:0]  ack_in;
  logic [31:0] rdata_in      [4];

  logic        done_now;
  logic [31:0] done_rdata;

  logic        table_addr_clk;
  logic        wdata_low_clk;
  logic        wdata_high_clk;
  logic        result_clk;
  logic        pref_clk;
  logic        mask_clk;
  logic        limit_clk;
  logic        bus_clk;
  logic        rdata_clk;
  logic [7:0]  counter_clk;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  assign engine_access = access_start & (access_addr[9:8] == 2'b01);
  assign table_command = access_start & access_write & (access_addr == ADDR_TABLE_CMD)
                       & ((access_wdata == 32'd1) | (access_wdata == 32'd2));
  assign local_access  = access_start & !engine_access & !table_command;
  assign write_local   = local_access & access_write;

  always_comb begin
    read_hit   = 1'b1;
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:              read_value = IDENTITY;
      ADDR_STATUS:          read_value = {29'd0, status_class_error, status_overflow, init_done};
      ADDR_CONFIG:          read_value = 32'(NUM_CLASSES);
      ADDR_TABLE_ADDR:      read_value = {24'd0, table_addr};
      ADDR_TABLE_WDATA_LO:  read_value = table_wdata[31:0];
      ADDR_TABLE_WDATA_HI:  read_value = table_wdata[63:32];
      ADDR_TABLE_CMD:       read_value = 32'd0;
      ADDR_TABLE_RDATA_LO:  read_value = table_result[31:0];
      ADDR_TABLE_RDATA_HI:  read_value = table_result[63:32];
      ADDR_SUBLINK_PREF:    read_value = {24'd0, sublink_pref};
      ADDR_MARK_CLASS_MASK: read_value = {24'd0, mark_class_mask};
      ADDR_CREDIT_LIMIT:    read_value = {20'd0, credit_limit};
      ADDR_ENQ_COUNT:       read_value = counter[0];
      ADDR_ENQ_DROP:        read_value = counter[1];
      ADDR_MARK_COUNT:      read_value = counter[2];
      ADDR_MARK_DROP:       read_value = counter[3];
      default: begin
        read_hit = 1'b0;
        if (access_addr[9:2] == 8'h05) begin
          read_hit   = 1'b1;
          read_value = counter[4+int'(access_addr[1:0])];
        end
        for (int s = 0; s < 4; s++) begin
          for (int c = 0; c < NUM_CLASSES; c++) begin
            if (access_addr == 10'(32 + 8 * s + c)) begin
              read_hit   = 1'b1;
              read_value = {20'd0, credit_count[12*(s*NUM_CLASSES+c)+:12]};
            end
          end
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  assign engine_done = (state == REG_ENGINE) & ack_in[engine];
  assign done_now    = local_access | ((state == REG_TABLE) & table_done) | engine_done;
  assign done_rdata  = local_access ? read_value : engine_done ? rdata_in[engine] : 32'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= REG_IDLE;
      table_write   <= 1'b0;
      table_read    <= 1'b0;
      table_reading <= 1'b0;
      reg_sel       <= '0;
      engine        <= 2'd0;
      access_done   <= 1'b0;
      access_error  <= 1'b0;
    end else begin
      table_write  <= table_command & (access_wdata == 32'd1);
      table_read   <= table_command & (access_wdata == 32'd2);
      access_done  <= done_now;
      access_error <= local_access & !read_hit;
      case (state)
        REG_IDLE: begin
          if (table_command) begin
            table_reading <= access_wdata == 32'd2;
            state         <= REG_TABLE;
          end else if (engine_access) begin
            engine                      <= access_addr[7:6];
            reg_sel[access_addr[7:6]]   <= 1'b1;
            state                       <= REG_ENGINE;
          end
        end
        REG_TABLE: begin
          if (table_done) begin
            state <= REG_IDLE;
          end
        end
        default: begin
          if (ack_in[engine]) begin
            reg_sel <= '0;
            state   <= REG_IDLE;
          end
        end
      endcase
    end
  end

  txs_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (done_now),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= done_rdata;
  end

  // ---------------------------------------------------------------------------
  // Engine register bus
  // ---------------------------------------------------------------------------

  txs_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (engine_access),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    reg_write <= access_write;
    reg_addr  <= access_addr[5:0];
    reg_wdata <= access_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_in <= '0;
    end else begin
      ack_in <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      rdata_in[e] <= reg_rdata[32*e+:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Table access registers
  // ---------------------------------------------------------------------------

  txs_clock_gate u_table_addr_gate (
    .clk        (clk),
    .enable     (reset | (write_local & (access_addr == ADDR_TABLE_ADDR))),
    .test_enable(scan_en),
    .gated_clk  (table_addr_clk)
  );

  always_ff @(posedge table_addr_clk) begin
    table_addr <= reset ? 8'd0 : access_wdata[7:0];
  end

  txs_clock_gate u_wdata_low_gate (
    .clk        (clk),
    .enable     (reset | (write_local & (access_addr == ADDR_TABLE_WDATA_LO))),
    .test_enable(scan_en),
    .gated_clk  (wdata_low_clk)
  );

  always_ff @(posedge wdata_low_clk) begin
    wdata_low <= reset ? 32'd0 : access_wdata;
  end

  txs_clock_gate u_wdata_high_gate (
    .clk        (clk),
    .enable     (reset | (write_local & (access_addr == ADDR_TABLE_WDATA_HI))),
    .test_enable(scan_en),
    .gated_clk  (wdata_high_clk)
  );

  always_ff @(posedge wdata_high_clk) begin
    wdata_high <= reset ? 32'd0 : access_wdata;
  end

  assign table_wdata = {wdata_high, wdata_low};

  txs_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (reset | ((state == REG_TABLE) & table_done & table_reading)),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    table_result <= reset ? 64'd0 : table_rdata;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  txs_clock_gate u_pref_gate (
    .clk        (clk),
    .enable     (reset | (write_local & (access_addr == ADDR_SUBLINK_PREF))),
    .test_enable(scan_en),
    .gated_clk  (pref_clk)
  );

  always_ff @(posedge pref_clk) begin
    sublink_pref <= reset ? 8'hE4 : access_wdata[7:0];
  end

  txs_clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (reset | (write_local & (access_addr == ADDR_MARK_CLASS_MASK))),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mark_class_mask <= reset ? 8'hFF : access_wdata[7:0];
  end

  txs_clock_gate u_limit_gate (
    .clk        (clk),
    .enable     (reset | (write_local & (access_addr == ADDR_CREDIT_LIMIT))),
    .test_enable(scan_en),
    .gated_clk  (limit_clk)
  );

  // A limit below 4 is stored as 4, so that a class can always be granted
  // again. The comparison stays off the credit counter paths.
  always_ff @(posedge limit_clk) begin
    if (reset) begin
      credit_limit <= 12'hFFF;
    end else if (access_wdata[11:2] == 10'd0) begin
      credit_limit <= 12'd4;
    end else begin
      credit_limit <= access_wdata[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // A new event in the cycle of a clearing write keeps its bit set.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_overflow    <= 1'b0;
      status_class_error <= 1'b0;
    end else begin
      if (credit_overflow) begin
        status_overflow <= 1'b1;
      end else if (write_local && access_addr == ADDR_STATUS && access_wdata[1]) begin
        status_overflow <= 1'b0;
      end
      if (credit_class_error) begin
        status_class_error <= 1'b1;
      end else if (write_local && access_addr == ADDR_STATUS && access_wdata[2]) begin
        status_class_error <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  assign counter_event = {grant_valid, mark_dropped, mark_sent, enq_dropped, enq_sent};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    txs_clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (reset | counter_event[i]),
      .test_enable(scan_en),
      .gated_clk  (counter_clk[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[i]) begin
      count <= reset ? 32'd0 : count + 32'd1;
    end

    assign counter[i] = count;
  end

endmodule
