# ---------------------------------------------------------------------------
# setup.tcl - settings of the engine partition
# ---------------------------------------------------------------------------

set design              txs_engine
set macro_masters       {fakeregfile_128x64 fakeregfile_64x64}
set hardened_blocks     {}

# Clocks and scan
set clock_port_names    {core_clk}
set scan_enable_port    scan_en
set scan_chains         {core_clk 4}
set scan_first_index    0
set sync_first_stages   {}

# Layers: M1 serves pin access only
set signal_layers       M2-M6
set trunk_layers        M5-M6
set reserved_layer      M6
set reserved_every      5
set supply_top_layer    M6
set clock_wire_layer    M5

# Cells: repair may use SLVT, whose placed share is reported against the
# specification's 28%
set repair_vt_tags      {R L SL}
set tap_vt_tag          R
set tap_distance_um     20

# Floorplan: the outline of the area recovery, 12,125 um2, so that four
# engines with the top's strips fit three bump columns (388.8 um) by six
# rows (194.4 um). The synthesized netlist with its scan flops fills 72% of
# the rows left beside both macro columns; trial outlines placed and routed
# globally without overflow up to 77% and overflowed at 84%.
set die_width_um        75.600
set die_height_um       160.380
set halo_x_um           2.16
set halo_y_um           1.08
set backlog_pattern     *backlog*
set rate_pattern        *rate*
set active_pattern      *active*

# Placement: density a little above the rows' fill with padding. Each
# picosecond by which a scan hop's capturing leaf is clocked later than its
# launching one counts as this much more distance when the chains are
# ordered by clock leaf after the tree.
set place_density       0.86
set scan_stripe_um      2.7
set scan_late_penalty_um 2.0
set place_rc_target     0.9
set place_setup_margin  10

# Clock tree: SLVT buffers hold the insertion near the plan's 200 ps at the
# slow corner, and leaves aim at a slew well inside sign-off's limit.
set tree_vt_tag         SL
set tree_least_drive    4
set tree_max_slew_ps    50
set tree_max_skew_ps    50

# Repair after the tree, at the slow and the fast corner. Hold is repaired
# to a small margin on estimated wires here and to its final margin on
# extracted wires once routed (eco.tcl).
set tree_setup_margin   5
set hold_margin         5

# Routing: repair on global routes aims a little past zero for what the
# detailed routes add
set route_setup_margin  5
set route_time_limit_s  3600

# Spare groups: two complete groups within 20 um of any register. Groups
# are placed until two centres lie within 16 um of every free point, which
# leaves 4 um for a group's own extent and for legalization.
set spare_pitch_um      15.0
set spare_cover_um      16.0
set spare_vt_tag        R

# After legalization a register whose second group lies beyond 19 um gets
# a group beside it, which leaves 1 um for the later stages' moves.
set spare_reach_um      19.0
