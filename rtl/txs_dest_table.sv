// ---------------------------------------------------------------------------
// txs_dest_table.sv - two copies of the destination table
// ---------------------------------------------------------------------------

module txs_dest_table (
  input  logic        clk,
  input  logic        reset,
  output logic        init_done,

  input  logic        enq_lookup_enable,
  input  logic [7:0]  enq_lookup_addr,
  input  logic        enq_lookup_holding,
  output logic        enq_lookup_grant,
  output logic [63:0] enq_lookup_word,

  input  logic        mark_lookup_enable,
  input  logic [7:0]  mark_lookup_addr,
  output logic        mark_lookup_grant,
  output logic [63:0] mark_lookup_word,

  input  logic        table_write,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata
);

  logic        clearing;
  logic [7:0]  clear_index;
  logic        write_pending;
  logic        read_pending;
  logic        read_now;
  logic        write_done;
  logic        read_done;

  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [63:0] bus_data;

  logic        descriptor_enable;
  logic [7:0]  descriptor_addr;
  logic        mark_enable;
  logic [7:0]  mark_addr;

  // ---------------------------------------------------------------------------
  // Clear after reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing    <= 1'b1;
      clear_index <= 8'd0;
      init_done   <= 1'b0;
    end else if (clearing) begin
      clearing    <= clear_index != 8'd255;
      clear_index <= clear_index + 8'd1;
      init_done   <= clear_index == 8'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus operations
  // ---------------------------------------------------------------------------

  // A read of copy 0 replaces the word that the descriptor intake may still be
  // holding at the macro output, so it waits until that stage is empty. New
  // lookups are held off while it waits.
  assign read_now = read_pending & !enq_lookup_holding;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      write_done    <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      write_pending <= table_write;
      read_pending  <= table_read | (read_pending & !read_now);
      write_done    <= write_pending;
      read_done     <= read_now;
    end
  end

  assign table_done  = write_done | read_done;
  assign table_rdata = enq_lookup_word;

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  assign enq_lookup_grant  = !(clearing | write_pending | read_pending);
  assign mark_lookup_grant = !(clearing | write_pending);

  assign bus_write = clearing | write_pending;
  assign bus_addr  = clearing ? clear_index : table_addr;
  assign bus_data  = clearing ? 64'd0 : table_wdata;

  assign descriptor_enable = bus_write | read_now | enq_lookup_enable;
  assign descriptor_addr   = (bus_write | read_pending) ? bus_addr : enq_lookup_addr;
  assign mark_enable       = bus_write | mark_lookup_enable;
  assign mark_addr         = bus_write ? bus_addr : mark_lookup_addr;

  txs_sram_sp_256x64 u_descriptor_copy (
    .clk         (clk),
    .enable      (descriptor_enable),
    .write_enable(bus_write),
    .addr        (descriptor_addr),
    .write_data  (bus_data),
    .read_data   (enq_lookup_word)
  );

  txs_sram_sp_256x64 u_mark_copy (
    .clk         (clk),
    .enable      (mark_enable),
    .write_enable(bus_write),
    .addr        (mark_addr),
    .write_data  (bus_data),
    .read_data   (mark_lookup_word)
  );

endmodule
