# ---------------------------------------------------------------------------
# rules_report.tcl - product rules report of a level from its database
# ---------------------------------------------------------------------------

set root   [file normalize [file join [file dirname [info script]] ..]]
set level  $::env(LEVEL)
source [file join $root flow $level setup.tcl]

read_db $::env(RULES_DB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]

proc layer_named {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return $layer
}

proc layer_range {range} {
  lassign [split $range -] low high
  return [list [[layer_named $low] getRoutingLevel] [[layer_named $high] getRoutingLevel]]
}

# ---------------------------------------------------------------------------
# Wire shapes of a net, vias broken into their metal boxes
# ---------------------------------------------------------------------------

# Each shape as {layer xMin yMin xMax yMax is_via}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
      }
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] 0]
    }
  }
  return $shapes
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------

set layer      [layer_named $reserved_layer]
set grid       [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
if {$horizontal} {
  set tracks [$grid getGridY]
} else {
  set tracks [$grid getGridX]
}
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend reserved [lindex $tracks $index]
}
set half [expr {[$layer getWidth] / 2}]
set die  [$block getDieArea]

# A reserved track counts as blocked when one obstruction covers its whole
# wire width from one die edge to the other.
set unblocked 0
foreach track $reserved {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal} {
      set across [expr {[$box yMin] <= $track - $half && [$box yMax] >= $track + $half}]
      set along  [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
    } else {
      set across [expr {[$box xMin] <= $track - $half && [$box xMax] >= $track + $half}]
      set along  [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
    }
    if {$across && $along} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr unblocked
  }
}

# A signal shape is on a reserved track when it overlaps the track's wire
proc on_reserved {low high} {
  foreach track $::reserved {
    if {$low < $track + $::half && $high > $track - $::half} {
      return 1
    }
  }
  return 0
}

set reserved_hits 0
set hit_nets {}
foreach net [signal_nets] {
  foreach shape [net_shapes $net] {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} {
      continue
    }
    if {$horizontal ? [on_reserved $y0 $y1] : [on_reserved $x0 $x1]} {
      incr reserved_hits
      lappend hit_nets [$net getName]
    }
  }
}

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

proc is_padded {master} {
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    return 1
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs >= 4}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set padded [is_padded $master]
  incr padded_count $padded
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set padding_faults 0
set padding_examples {}
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $index] right_x0 right_x1 right_padded right_name
    if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site_width} {
      incr padding_faults
      if {[llength $padding_examples] < 5} {
        lappend padding_examples "$left_name | $right_name"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock trunks
# ---------------------------------------------------------------------------

proc is_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {[$master getType] eq "CORE" && $inputs == 1 && $outputs == 1}]
}

proc driven_net {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets of the clock network that drive a clock buffer or gate
set trunks {}
foreach port $clock_port_names {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [driven_net $inst GCLK]
        set drives_tree 1
      } elseif {[is_repeater $master]} {
        lappend queue [driven_net $inst ""]
        set drives_tree 1
      }
    }
    if {$drives_tree} {
      lappend trunks $net
    }
  }
}

# Vias that reach a pin below the range are allowed, and so are the short
# landings of such a via stack: the kit's tracks of M2 to M5 never meet at
# one point, so a stack from a cell pin steps across on each layer, by a
# track or two each time. A landing lies within two row heights of one of
# the net's own pins or ports; wire further out is trunk wire off its
# layers.
set pin_reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc pin_distance {net x0 y0 x1 y1} {
  set nearest ""
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    set dx [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
    set distance [expr {max($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

lassign [layer_range $trunk_layers] trunk_low trunk_high
set trunk_faults 0
set trunk_fault_um 0.0
set trunk_wire_um 0.0
set landings 0
set landing_um 0.0
set fault_nets {}
foreach net $trunks {
  foreach shape [net_shapes $net] {
    lassign $shape shape_layer x0 y0 x1 y1 is_via
    if {$is_via} {
      continue
    }
    set length [expr {max($x1 - $x0, $y1 - $y0) / double([$tech getDbUnitsPerMicron])}]
    set trunk_wire_um [expr {$trunk_wire_um + $length}]
    set routing_level [$shape_layer getRoutingLevel]
    if {$routing_level >= $trunk_low && $routing_level <= $trunk_high} {
      continue
    }
    set distance [pin_distance $net $x0 $y0 $x1 $y1]
    if {$routing_level < $trunk_low && $distance ne "" && $distance <= $pin_reach} {
      incr landings
      set landing_um [expr {$landing_um + $length}]
    } else {
      incr trunk_faults
      set trunk_fault_um [expr {$trunk_fault_um + $length}]
      lappend fault_nets [$net getName]
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set faults [expr {$unblocked + $reserved_hits + $padding_faults + $trunk_faults}]
set routed 0
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set channel [open $::env(RULES_REPORT) w]
puts $channel "Product rules of $level in $::env(RULES_DB)"
puts $channel ""
puts $channel [format "%-40s %s" "signal nets with wires" $routed]
puts $channel [format "%-40s %s" "reserved tracks" "[llength $reserved] on $reserved_layer, every $reserved_every"]
puts $channel [format "%-40s %d" "reserved tracks without blockage" $unblocked]
puts $channel [format "%-40s %d" "signal shapes on reserved tracks" $reserved_hits]
puts $channel [format "%-40s %d" "padded cells" $padded_count]
puts $channel [format "%-40s %d" "padding violations" $padding_faults]
puts $channel [format "%-40s %d" "clock trunk nets" [llength $trunks]]
puts $channel [format "%-40s %.1f um" "clock trunk wire" $trunk_wire_um]
puts $channel [format "%-40s %d (%.1f um)" "via landings at trunk pins" $landings $landing_um]
puts $channel [format "%-40s %d (%.1f um)" "trunk segments outside $trunk_layers" $trunk_faults $trunk_fault_um]
foreach net [lrange [lsort -unique $hit_nets] 0 4] {
  puts $channel "  on a reserved track: $net"
}
foreach net [lrange [lsort -unique $fault_nets] 0 4] {
  puts $channel "  trunk off its layers: $net"
}
foreach pair $padding_examples {
  puts $channel "  padding: $pair"
}
puts $channel ""
if {$faults == 0} {
  puts $channel "RULES PASS"
} else {
  puts $channel "RULES FAIL"
}
close $channel
puts [read [set in [open $::env(RULES_REPORT)]]]
close $in
if {$faults > 0} {
  exit 1
}
