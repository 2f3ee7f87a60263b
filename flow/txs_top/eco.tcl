# ---------------------------------------------------------------------------
# eco.tcl - top margins for repair on extracted timing
# ---------------------------------------------------------------------------

# The engines are timed by their views here, and flat timing reads the
# paths across their edges a few picoseconds worse.
set eco_setup_margin    0
set eco_hold_margin     5
