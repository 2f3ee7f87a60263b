// ---------------------------------------------------------------------------
// txs_pkg.sv - sizing constants of the scheduler
// ---------------------------------------------------------------------------

package txs_pkg;

  // Classes per engine (2 to 4) and enqueue credits per engine
  localparam int NUM_CLASSES = 4;
  localparam int ENQ_CREDITS = 12;

endpackage
