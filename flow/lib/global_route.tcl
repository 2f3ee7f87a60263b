# ---------------------------------------------------------------------------
# global_route.tcl - global routes and repair on them
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_libraries
read_stage 4_clock
set ::clock_tree_built 1
read_constraints
apply_padding
apply_routing_layers
apply_trunk_layers $clock_port_names $trunk_layers

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------

# The reserved tracks are obstructions in the database, so the routes and
# the capacity report already leave them out. A route that ends with
# overflow stops the stage here.
utl::teeStringBegin
global_route -congestion_report_file [file join $reports 5_1_overflow.rpt] -verbose
set route_log [utl::teeStringEnd]
report_congestion $route_log [file join $reports 5_1_congestion.rpt]

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
join_region_clock_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose

# The updated routes print no report of their own: a trial route of a copy
# tells whether they still fit, and where they are tightest.
if {![check_routability -report_file [file join $reports 5_1_crowding.rpt]]} {
  error "the repaired design no longer routes, see [file join $reports 5_1_crowding.rpt]"
}
estimate_parasitics -global_routing
save_stage 5_1_global_route

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_core [file join $reports 5_1_global_route_core.rpt]
report_corner_timing [file join $reports 5_1_global_route_timing.rpt] 10
