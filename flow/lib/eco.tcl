# ---------------------------------------------------------------------------
# eco.tcl - timing repair on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_libraries
read_stage 5_2_route
set ::clock_tree_built 1
read_constraints
apply_padding
apply_routing_layers
set trunks [apply_trunk_layers $clock_port_names $trunk_layers]

# Margins and the cells that repair may use at this level
source [file join $flow_dir $level eco.tcl]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# One SDC serves both modes here: scan_en and the test inputs are left free,
# so the shift paths are timed with the functional ones.
proc extract_and_time {name} {
  global platform results reports
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  set spef [file join $results $name.spef]
  write_spef $spef
  foreach corner [session_corners] {
    read_spef -corner $corner $spef
  }
  report_corner_timing [file join $reports $name.rpt] 10
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports ${name}_electrical.rpt]
}

proc electrical_violations {name} {
  global reports
  set in [open [file join $reports ${name}_electrical.rpt]]
  set count [regexp -all -line {\(VIOLATED\)} [read $in]]
  close $in
  return $count
}

# Setup is judged and repaired with scan_en low, as the functional mode
# holds it in sign-off. Its own paths at the core clock belong to no mode:
# the functional mode holds it low and the shift mode runs at 10 ns. Hold
# keeps both the shift and the capture paths.
proc scan_enable_low {low} {
  global scan_enable_port
  if {$low} {
    set_case_analysis 0 [get_ports $scan_enable_port]
  } else {
    unset_case_analysis [get_ports $scan_enable_port]
  }
}

proc worst_setup_functional {} {
  scan_enable_low 1
  set worst [worst_of max]
  scan_enable_low 0
  return $worst
}

proc worst_of {side} {
  set worst ""
  foreach corner [session_corners] {
    set slack [lindex [corner_slack $corner $side] 0]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

extract_and_time 5_3_eco_before
set setup_before [worst_setup_functional]
set hold_before  [worst_of min]
set electrical_before [electrical_violations 5_3_eco_before]
puts [format "before: setup %.1f ps, hold %.1f ps, %d electrical violations" \
  $setup_before $hold_before $electrical_before]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set cells_before {}
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

set repair [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin \
                  || $electrical_before > 0}]
if {$repair} {
  global_route -start_incremental
  # Electrical repair runs only on extracted violations. On routed wires
  # its own estimate can buffer nets that meet every limit, and those
  # buffers are routed again round full channels.
  if {$electrical_before > 0} {
    repair_design
  }
  scan_enable_low 1
  repair_timing -setup -setup_margin $eco_setup_margin
  scan_enable_low 0
  repair_timing -hold -hold_margin $eco_hold_margin

  # Only new and resized cells move in legalization.
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  join_region_clock_buffers
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets of changed cells lose their wires and are routed again.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "[llength $changed] cells changed, [dict size $touched] nets routed again"

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -first_nets $trunks \
    -output_drc [file join $reports 5_3_eco_drc.rpt] \
    -droute_time_limit $route_time_limit_s \
    -verbose 1
} else {
  set changed {}
  set touched {}
}

# Trunk steps off the trunk layers
lassign [split $signal_layers -] bottom_layer top_layer
set trunk_rounds [reroute_trunk_steps $trunks $trunk_layers 3 [list \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -first_nets $trunks \
  -output_drc [file join $reports 5_3_eco_trunk_drc.rpt] -droute_time_limit $route_time_limit_s -verbose 1]]
puts "trunk steps rerouted in $trunk_rounds rounds"

# ---------------------------------------------------------------------------
# Checks and the record of changes
# ---------------------------------------------------------------------------

set antenna_faults [check_antennas -report_file [file join $reports 5_3_eco_antennas.rpt]]
detailed_route -check_only -output_drc [file join $reports 5_3_eco_check.rpt]
set route_faults [count_violations [file join $reports 5_3_eco_check.rpt]]
set wiring_faults [check_wiring]

set added 0
set resized 0
set removed 0
set names_after {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set names_after $name 1
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $names_after $name]} {
    incr removed
  }
}

if {$repair} {
  extract_and_time 5_3_eco_after
  set setup_after [worst_setup_functional]
  set hold_after  [worst_of min]
  set electrical_after [electrical_violations 5_3_eco_after]
} else {
  set setup_after $setup_before
  set hold_after  $hold_before
  set electrical_after $electrical_before
}
save_stage 5_3_eco

set channel [open [file join $reports 5_3_eco.rpt] w]
puts $channel [format "%-28s %10s %10s" "" before after]
puts $channel [format "%-28s %10.1f %10.1f" "worst setup, scan_en low, ps" $setup_before $setup_after]
puts $channel [format "%-28s %10.1f %10.1f" "worst hold, ps" $hold_before $hold_after]
puts $channel [format "%-28s %10d %10d" "electrical violations" $electrical_before $electrical_after]
puts $channel ""
puts $channel [format "%-28s %.1f / %.1f ps" "margins, setup / hold" $eco_setup_margin $eco_hold_margin]
puts $channel [format "%-28s %s" "repair run" [expr {$repair ? "yes" : "no, every margin met"}]]
puts $channel [format "%-28s %d" "cells added" $added]
puts $channel [format "%-28s %d" "cells resized" $resized]
puts $channel [format "%-28s %d" "cells removed" $removed]
puts $channel [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $channel [format "%-28s %d" "router violations" $route_faults]
puts $channel [format "%-28s %d" "antenna violations" $antenna_faults]
puts $channel [format "%-28s %d" "wiring faults" $wiring_faults]
close $channel
set in [open [file join $reports 5_3_eco.rpt]]
puts [read $in]
close $in

if {$route_faults + $antenna_faults + $wiring_faults > 0} {
  error "the repaired design is not clean, see [file join $reports 5_3_eco.rpt]"
}
if {$setup_after < 0 || $hold_after < 0 || $electrical_after > 0} {
  error "timing or electrical limits still fail after repair, see [file join $reports 5_3_eco.rpt]"
}
