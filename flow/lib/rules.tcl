# ---------------------------------------------------------------------------
# rules.tcl - product rules applied from the kit at build time
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------

proc routing_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is no routing layer of the technology"
  }
  return $layer
}

# Track coordinates across the preferred direction, from the block's grid
proc layer_tracks {layer} {
  set grid [[block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "[$layer getName] has no track grid"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Every n-th track from the first one of the die
proc reserved_tracks {layer_name every} {
  set reserved {}
  set index 0
  foreach coordinate [layer_tracks [routing_layer $layer_name]] {
    if {$index % $every == 0} {
      lappend reserved $coordinate
    }
    incr index
  }
  return $reserved
}

proc block_reserved_tracks {layer_name every} {
  set layer [routing_layer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set die [[block] getDieArea]
  set count 0
  foreach coordinate [reserved_tracks $layer_name $every] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create [block] $layer \
        [$die xMin] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]
    } else {
      odb::dbObstruction_create [block] $layer \
        [expr {$coordinate - $half}] [$die yMin] [expr {$coordinate + $half}] [$die yMax]
    }
    incr count
  }
  puts "reserved $count $layer_name tracks, every $every from the first"
  return $count
}

# ---------------------------------------------------------------------------
# Placement padding
# ---------------------------------------------------------------------------

proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[is_scan_flop $master] || [input_count $master] >= 4} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# The legalizer keeps padding in the session only: every stage that
# legalizes calls this first.
proc apply_padding {} {
  set names [padded_masters]
  set masters {}
  foreach name $names {
    if {[get_lib_cells -quiet $name] ne ""} {
      lappend masters $name
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  puts "padding of one site on [llength $masters] masters"
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

# The clock range holds nets that reach no register or macro clock pin,
# which is the trunk: nets that drive clock buffers or gates.
proc apply_routing_layers {} {
  global signal_layers trunk_layers
  set_routing_layers -signal $signal_layers -clock $trunk_layers
}

proc apply_product_rules {} {
  global reserved_layer reserved_every
  block_reserved_tracks $reserved_layer $reserved_every
  apply_padding
  apply_routing_layers
}

# ---------------------------------------------------------------------------
# Trunk steps off the trunk layers
# ---------------------------------------------------------------------------

# The detailed router may step a trunk net between two of its tracks on a
# layer below the trunk's, away from any pin. Wire below the trunk layers
# counts as a pin's landing only within two row heights of one of the net's
# own pins, as the rules report counts it.
proc trunk_steps {names layers} {
  lassign [split $layers -] low_name high_name
  set low [[routing_layer $low_name] getRoutingLevel]
  set high [[routing_layer $high_name] getRoutingLevel]
  set reach [expr {2 * [[[lindex [[block] getRows] 0] getSite] getHeight]}]
  set steps {}
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level >= $low && $level <= $high} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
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
      if {$level > $high || $nearest eq "" || $nearest > $reach} {
        lappend steps [list $net $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $steps
}

# Each step is blocked where it lies and its net routed again, until no
# step is left or the rounds run out.
proc reroute_trunk_steps {names layers rounds route_arguments} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set steps [trunk_steps $names $layers]
    if {$steps eq {}} {
      return [expr {$round - 1}]
    }
    global_route -start_incremental
    set blockages {}
    set nets {}
    foreach step $steps {
      lassign $step net layer x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create [block] $layer $x0 $y0 $x1 $y1]
      dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts "trunk steps, round $round: [llength $steps] segments on [dict size $nets] nets blocked and routed again"
    detailed_route {*}$route_arguments
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
  }
  set steps [trunk_steps $names $layers]
  if {$steps ne {}} {
    error "[llength $steps] trunk segments still off [join $layers] after $rounds rounds"
  }
  return $rounds
}
