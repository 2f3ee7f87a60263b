# ---------------------------------------------------------------------------
# route.tcl - detailed routes, antennas and the router's checks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_libraries
read_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints
apply_padding
apply_routing_layers
set trunks [apply_trunk_layers $clock_port_names $trunk_layers]

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------

# M1 is left to pin access, as on the global routes. Clock trunks go first
# and give way last, so that no other net pushes them off their layers. The
# time limit ends a route that does not converge, with its violations
# reported.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -first_nets $trunks \
  -output_drc [file join $reports 5_2_route_drc.rpt] \
  -droute_time_limit $route_time_limit_s \
  -verbose 1

# Nets with a wiring fault, such as a ring of metal that no DRC flags, are
# routed again from their global routes, a few rounds at most. Faults left
# after that fail the checks below.
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable listing { check_wiring -verbose }
  set nets {}
  foreach line [split $listing "\n"] {
    if {[regexp {(\S+) \S+ \([-0-9.]+, [-0-9.]+\)\s*$} $line -> name]} {
      dict set nets $name [[block] findNet $name]
    }
  }
  if {[dict size $nets] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "wiring faults, round $round: [dict keys $nets] routed again"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit_s \
    -verbose 1
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The router cures antenna violations as it ends. The kit's LEF states no
# antenna rules, so this check is kept for a kit that does.
set antenna_faults [check_antennas -report_file [file join $reports 5_2_antennas.rpt]]
detailed_route -check_only -output_drc [file join $reports 5_2_route_check.rpt]
set route_faults [count_violations [file join $reports 5_2_route_check.rpt]]
set wiring_faults [check_wiring]
save_stage 5_2_route

set channel [open [file join $reports 5_2_route.rpt] w]
puts $channel [format "%-28s %d" "router violations" $route_faults]
puts $channel [format "%-28s %d" "antenna violations" $antenna_faults]
puts $channel [format "%-28s %d" "wiring faults" $wiring_faults]
close $channel
puts "router violations $route_faults, antenna violations $antenna_faults, wiring faults $wiring_faults"
if {$route_faults + $antenna_faults + $wiring_faults > 0} {
  error "the routed design is not clean, see [file join $reports 5_2_route.rpt]"
}
