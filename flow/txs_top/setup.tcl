# ---------------------------------------------------------------------------
# setup.tcl - settings of the top level
# ---------------------------------------------------------------------------

set design              txs_top
set macro_masters       {fakeram_256x64}
set hardened_blocks     {txs_engine}

# Clocks and scan: chains 0 to 2 on core_clk, 3 on apb_clk
set clock_port_names    {core_clk apb_clk}
set scan_enable_port    scan_en
set scan_chains         {core_clk 3 apb_clk 1}
set scan_first_index    0
set sync_first_stages   {*first_stage*}

# Layers: M1 serves pin access only, M8 and M9 carry power alone
set signal_layers       M2-M7
set trunk_layers        M6-M7
# The M5 strap pairs every 5.4 um can cover a clock cell's input pin, and a
# trunk's stack then steps out on M4 and M5 by more than a landing
set trunk_strap_layer   M5
set reserved_layer      M7
set reserved_every      5
set supply_top_layer    M9
set clock_wire_layer    M6

# Cells: repair may use SLVT, whose placed share is reported against the
# specification's 28%
set repair_vt_tags      {R L SL}
set tap_vt_tag          R
set tap_distance_um     20

# Floorplan: six bump rows high (194.4 um), four engines in a row with the
# top's strips, about 2:1. The south strip carries the dispatch registers
# and a 64-signal bus; the north strip takes the rest of the height for the
# offers, the register bus and the sublink masks.
set die_width_um        388.800
set die_height_um       194.400
set engine_channel_um   8.64
set west_logic_um       15.12
set east_strip_um       21.6
set south_strip_um      14.04
set north_strip_min_um  17.28
set halo_x_um           2.16
set halo_y_um           1.08
set engine_pattern      u_engine_*
set descriptor_pattern  *descriptor_copy*
set mark_pattern        *mark_copy*

# The east strip holds the grant loop beside the east pins: the offer
# registers, the sublink match and the four grant arbiters, each named by
# its instance path
set east_strip_units    {g_offer* u_sublink_match.* g_grant*}

# Resistance of M8 and M9 per micron, from the kit's extraction rules:
# the platform gives them none, which stops the grid's drop analysis.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Supply bumps on a square grid of 12 columns by 6 rows, power and ground
# by turns, each feeding the M9 straps of its net under its 16 um pad
set bump_pitch_um       32.4
set bump_columns        12
set bump_rows           6
set bump_pad_um         16.0
set m9_width_um         1.6

# Placement, and the scan chains' order by clock leaf as in the engine
set place_density       0.6
set scan_stripe_um      5.4
set scan_late_penalty_um 2.0
set place_rc_target     0.9

# Placement repairs to 50 ps: the top's registers are clocked about 50 ps
# after the mean arrival once the tree is built, and the port budgets count
# from that mean. At 10 ps the register behind credit_ready ended 270 um
# from its pin and its budget failed by 3.7 ps after the ECO stage's repair.
set place_setup_margin  50

# Slack beyond that margin goes back to slower cells: the margin alone
# brought the top's SLVT share to 28.6% of its instances, over the
# specification's 28%
set place_recover_power 100

# Clock trees: SLVT buffers, as in the engines, and leaves well inside
# sign-off's slew limit. Engine and top registers must lie within 100 ps.
set tree_vt_tag         SL
set tree_least_drive    4
set tree_max_slew_ps    50
set tree_max_skew_ps    60

# Repair after the tree, at the slow and the fast corner, with the final
# hold repair on extracted wires once routed (eco.tcl). Hold is repaired to
# 10 ps here: at 5 ps, sign-off's own extraction read the top's input hold
# at +3.7 ps at FF against the router's +7.3 ps; at 10 ps it read +6.0 ps.
# The ECO stage's margin stays at 5 ps, since at 10 ps its hold buffers
# cost 57 ps of setup.
set tree_setup_margin   5
set hold_margin         10

# Routing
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
