// ---------------------------------------------------------------------------
// txs_four_state_tb.sv - no unknown control output after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module txs_four_state_tb;

  localparam int RESET_NS     = 60;
  localparam int CORE_CYCLES  = 700;

  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        core_rst_n = 0;
  logic        apb_rst_n = 0;
  logic        enq_valid = 0;
  logic [31:0] enq_data = '0;
  logic        mark_valid = 0;
  logic [9:0]  mark_dest = '0;
  logic [2:0]  mark_class = '0;
  logic [3:0]  credit_valid = '0;
  logic [11:0] credit_class = '0;
  logic [11:0] credit_flits = '0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [19:0] scan_in = '0;
  logic        scan_en = 0;

  wire         enq_ready;
  wire         mark_ready;
  wire  [3:0]  grant_valid;
  wire  [39:0] grant_dest;
  wire  [11:0] grant_class;
  wire  [35:0] grant_bytes;
  wire         credit_ready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [19:0] scan_out;

  bit   checking;
  int   core_checks;
  int   apb_checks;
  int   unknown;
  int   apb_done;
  logic [31:0] read_data;

  always #0.5555 core_clk = ~core_clk;
  always #5      apb_clk  = ~apb_clk;

  txs_top dut (.*);

  // Control outputs
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({enq_ready, mark_ready, credit_ready, grant_valid})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("FAIL four_state: %t enq_ready %b mark_ready %b credit_ready %b grant_valid %b",
                   $realtime, enq_ready, mark_ready, credit_ready, grant_valid);
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("FAIL four_state: %t apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel    <= 1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_data = apb_prdata;
    apb_done++;
    apb_psel    <= 0;
    apb_penable <= 0;
  endtask

  initial begin
    // Both resets past their minimum length, clocks running
    #(RESET_NS);
    @(posedge apb_clk);
    apb_rst_n <= 1;
    @(posedge core_clk);
    core_rst_n <= 1;
    checking = 1;

    // An access during the clear, one after it, and light traffic
    apb_access(0, 12'h000, '0);
    repeat (300) @(posedge core_clk);
    apb_access(1, 12'h030, 32'h1B);
    apb_access(0, 12'h000, '0);
    if (read_data !== 32'h5458_5301) begin
      $display("FAIL four_state: ID reads %h", read_data);
      unknown++;
    end
    @(posedge core_clk);
    enq_valid    <= 1;
    enq_data     <= {3'b0, 16'd64, 3'd1, 10'd5};
    mark_valid   <= 1;
    mark_dest    <= 10'd5;
    credit_valid <= 4'hF;
    credit_flits <= {4{3'd4}};
    @(posedge core_clk);
    enq_valid    <= 0;
    mark_valid   <= 0;
    credit_valid <= 0;
    repeat (CORE_CYCLES - 300) @(posedge core_clk);

    $display("FIGURE four_state_core_checks %0d", core_checks);
    $display("FIGURE four_state_apb_checks %0d", apb_checks);
    $display("FIGURE four_state_unknown %0d", unknown);
    if (unknown != 0 || apb_done != 3) begin
      $error("FAIL four_state: %0d unknown control outputs, %0d of 3 APB accesses", unknown, apb_done);
    end else begin
      $display("PASS four_state");
    end
    $finish;
  end

endmodule
