# ---------------------------------------------------------------------------
# eco.tcl - top margins for repair on extracted timing
# ---------------------------------------------------------------------------

# The engines are timed by their views here, and flat timing reads the
# paths across their edges a few picoseconds worse. Sign-off's extraction
# read the credit inputs' paths (east pins to u_credit, 42 um of wire and
# the hold buffers that their minimum delay needs) 14.5 ps below this
# stage's own timing, so setup is repaired to a margin of 15 ps here.
set eco_setup_margin    30
set eco_hold_margin     5
