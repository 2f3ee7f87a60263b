# ---------------------------------------------------------------------------
# readback_abstract.tcl - a level's LEF and Liberty in a harness
# ---------------------------------------------------------------------------

set platform [file join $::env(FLOW_HOME) platforms asap7]
set level    $::env(LEVEL)
set mode     $::env(SIGNOFF_MODE)
set views    $::env(VIEWS)
set work     $::env(WORK)
set corners  {slow typical fast}
file mkdir $work

# ---------------------------------------------------------------------------
# Names in each view
# ---------------------------------------------------------------------------

# Port bits of the final netlist, from its declarations
set declared {}
set in [open [file join $views $level.v]]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction high low name]} {
    lappend declared [list $direction $name $high $low]
  } elseif {[regexp {^\s*(wire|assign)\s} $line]} {
    break
  }
}
close $in
set netlist_bits {}
foreach port $declared {
  lassign $port direction name high low
  if {$high eq ""} {
    lappend netlist_bits $name
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend netlist_bits "$name\[$bit\]"
    }
  }
}

proc liberty_names {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set pins {}
  foreach {match name} [regexp -all -inline -line {^\s*pin\("?([^")]+)"?\)} $text] {
    lappend pins $name
  }
  set supplies {}
  foreach {match name} [regexp -all -inline -line {^\s*pg_pin\("?([^")]+)"?\)} $text] {
    lappend supplies $name
  }
  set clocks {}
  foreach {match name} [regexp -all -inline {pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true} $text] {
    lappend clocks $name
  }

  # The clock of each pin's first arc
  set related [dict create]
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && ![dict exists $related $pin] && [regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> clock]
        && $clock in $clocks} {
      dict set related $pin $clock
    }
  }
  return [list [lsort $pins] [lsort $supplies] [lsort $clocks] $related]
}

proc same_names {what expected found} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {$missing ne {} || $extra ne {}} {
    error "$what: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
}

# ---------------------------------------------------------------------------
# Harness of one instance
# ---------------------------------------------------------------------------

set harness [file join $work ${level}_harness.v]
set channel [open $harness w]
set names {}
foreach port $declared {
  lappend names [lindex $port 1]
}
puts $channel "module ${level}_harness ([join $names {, }]);"
foreach port $declared {
  lassign $port direction name high low
  if {$high eq ""} {
    puts $channel "  $direction $name;"
  } else {
    puts $channel "  $direction \[$high:$low\] $name;"
  }
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $channel "  $level u_$level ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $views $level.lef]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $views ${level}_${mode}_$corner.lib]
}
read_verilog $harness
link_design ${level}_harness

# ---------------------------------------------------------------------------
# Checks between the views
# ---------------------------------------------------------------------------

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "the LEF holds no macro $level"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
same_names "LEF pins against the netlist" [lsort $netlist_bits] [lsort $lef_pins]
foreach corner $corners {
  lassign [liberty_names [file join $views ${level}_${mode}_$corner.lib]] pins supplies clocks related
  same_names "$corner Liberty pins against the netlist" [lsort $netlist_bits] $pins
  same_names "$corner Liberty supply pins against the LEF" [lsort $lef_supplies] $supplies
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set in [open $::env(FINAL_DEF)]
while {[gets $in line] >= 0} {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $in
set die [list [expr {double($x1 - $x0) / 1000}] [expr {double($y1 - $y0) / 1000}]]
if {abs([lindex $size 0] - [lindex $die 0]) > 1e-6 || abs([lindex $size 1] - [lindex $die 1]) > 1e-6} {
  error "LEF size $size differs from the final DEF's die $die"
}

# ---------------------------------------------------------------------------
# Timing through the views
# ---------------------------------------------------------------------------

# Clock periods of the mode from its constraints view
set in [open [file join $views ${level}_${mode}_slow.sdc]]
set text [read $in]
close $in
set periods [dict create]
foreach {match name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $text] {
  dict set periods $name $period
}
if {$clocks eq {}} {
  error "the Liberty view marks no clock pin"
}
foreach clock $clocks {
  if {![dict exists $periods $clock]} {
    error "no period for $clock in the $mode constraints"
  }
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
# Each data port on the clock of its arcs, so that no path crosses clocks
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  set clock [lindex $clocks 0]
  if {[dict exists $related $name]} {
    set clock [dict get $related $name]
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {$paths eq {}} {
      error "no $check path through the $corner view"
    }
    set worst [lindex [lsort -real [lmap path $paths {sta::time_sta_ui [$path slack]}]] 0]
    puts [format "readback %s %s %s %s: %d endpoints, worst slack %.1f ps in the harness" \
      $level $mode $corner $check [llength $paths] $worst]
  }
  report_checks -corner $corner -path_delay max -format end
}
puts "readback $level $mode abstract: [llength $lef_pins] pins and [llength $lef_supplies] supply pins agree\
  in LEF, Liberty and netlist, size [join $size { x }] um"
