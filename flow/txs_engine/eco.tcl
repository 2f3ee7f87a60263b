# ---------------------------------------------------------------------------
# eco.tcl - engine margins for repair on extracted timing
# ---------------------------------------------------------------------------

# Extracted timing here reads as sign-off's does. The hold margin covers
# the few picoseconds that flat timing reads worse inside a placed copy.
set eco_setup_margin    0
set eco_hold_margin     5
