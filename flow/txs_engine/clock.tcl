# ---------------------------------------------------------------------------
# clock.tcl - engine clock tree from the south pin
# ---------------------------------------------------------------------------

set tree_cells [clock_buffers $tree_vt_tag $tree_least_drive]
set macro_pins [detach_macro_clocks $clock_port_names $macro_masters]

# Registers and clock gates. The skew limit keeps a reserve for routing
# within the specification's 80 ps.
clock_tree_synthesis -buf_list $tree_cells \
  -max_slew $tree_max_slew_ps \
  -max_skew $tree_max_skew_ps

hang_macro_clocks $macro_pins core_clk $tree_cells
