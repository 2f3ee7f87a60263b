// ---------------------------------------------------------------------------
// scan_shift_tb.sv - shift random data through every scan chain
// ---------------------------------------------------------------------------

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int EXTRA  = 256;
  localparam int SEARCH = 16;
  localparam int DEPTH  = 8192;

  logic              clock = 0;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int failures;
  bit   sent     [CHAINS][DEPTH];
  logic received [CHAINS][DEPTH];

  function automatic int mismatches(int chain, int delay, bit inverted);
    int wrong = 0;
    for (int position = 0; position < EXTRA; position++) begin
      if (received[chain][position + delay] !== (sent[chain][position] ^ inverted)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Where the data does arrive, for the report of a broken chain
  function automatic string arrival(int chain);
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (delay >= 0 && delay <= longest && mismatches(chain, delay, inverted) == 0) begin
          return $sformatf(" (arrives after %0d cycles%s)", delay, inverted ? ", inverted" : "");
        end
      end
    end
    return " (no shifted copy of the input found)";
  endfunction

  always #5 clock = ~clock;

`ifdef TOP_LEVEL
  txs_top dut (
    .core_clk (clock),
    .apb_clk  (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  txs_engine dut (
    .core_clk (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest + EXTRA + SEARCH > DEPTH) begin
      $display("FAIL scan_shift: a chain of %0d registers is longer than this bench takes", longest);
      $finish;
    end

    // The registers take their input at the falling edge, so the ports
    // change a little after the rising one
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(posedge clock);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain] = 1'($urandom);
        sent[chain][cycle] = scan_in[chain];
      end
    end

    // Every stage passes its QN on, so a chain of odd length inverts
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, length[chain], length[chain][0]);
      if (wrong == 0) begin
        $display("chain %0d length %0d", chain, length[chain]);
      end else begin
        failures++;
        $display("FAIL scan_shift: chain %0d length %0d, %0d of %0d bits wrong%s", chain, length[chain], wrong, EXTRA,
                 arrival(chain));
      end
    end
    if (failures == 0) begin
      $display("PASS scan_shift: %0d chains, %0d bits each checked at scan_out", CHAINS, EXTRA);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains broken", failures, CHAINS);
    end
    $finish;
  end

endmodule
