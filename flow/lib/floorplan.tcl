# ---------------------------------------------------------------------------
# floorplan.tcl - floorplan stage of a level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries
read_netlist
read_constraints

source [file join $flow_dir $level floorplan.tcl]

# Reports and checks
report_core       [file join $reports 2_floorplan_core.rpt]
report_macros     [file join $reports 2_floorplan_macros.rpt]
report_pins       [file join $reports 2_floorplan_pins.rpt]
check_macros
check_supplies

save_stage 2_floorplan
