# ---------------------------------------------------------------------------
# place.tcl - placement stages, scan stitching and placed timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_libraries
read_stage 2_floorplan
read_constraints
apply_padding
apply_routing_layers
check_macros

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

# Wire length alone: the chains follow where the registers settle. The
# clock stage orders each chain again by clock leaf and writes the final
# scan order.
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_first_index $scan_stripe_um $sync_first_stages \
  [file join $results 3_1_scan_chains.txt]
save_stage 3_1_scan

# Each port that switches meets a buffer first, so that no port drives or
# loads logic directly; the chains' scan outputs exist only from here on.
buffer_ports

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

# Padding and the reserved M6 tracks take room that the placer does not see
# from cell areas alone, so it is steered by global routes as well. The
# placer's own buffering, done while cells are still spread, would stay in
# the netlist: about 2,400 buffers an engine, half of them with no limit
# left to serve once placed. Repair below buffers the settled placement.
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_rc_target -keep_resize_below_overflow 0

# Spare groups where the registers have settled, after stitching so that
# they stay off the chains. The legalizer makes room for them below.
insert_spare_groups $spare_pitch_um $spare_cover_um $spare_vt_tag [lindex $clock_port_names 0] $halo_x_um $halo_y_um

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# A level may hand the slack beyond its margin back to slower cells here
if {[info exists place_recover_power]} {
  repair_timing -recover_power $place_recover_power -setup_margin $place_setup_margin
}

detailed_placement

# Registers that the legalizer took out of the groups' reach get their own
if {[cover_spare_reach $spare_reach_um $spare_vt_tag [lindex $clock_port_names 0] $halo_x_um $halo_y_um] > 0} {
  detailed_placement
}
check_placement -verbose
check_supplies
estimate_parasitics -placement
check_constrained [file join $reports 3_place_constraints.rpt]
save_stage 3_2_place
write_verilog [file join $results 3_2_place.v]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_core [file join $reports 3_place_core.rpt]
report_scan_enable [file join $reports 3_place_scan_enable.rpt]
report_placed_timing [file join $reports 3_place_timing.rpt] 10
