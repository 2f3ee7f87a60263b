# ---------------------------------------------------------------------------
# pdn.tcl - power grid pieces of both levels
# ---------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Rails on the row supply pins, M1 and M2 joined
proc add_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}

# ---------------------------------------------------------------------------
# Straps between reserved tracks
# ---------------------------------------------------------------------------

# A strap wider than the least width needs 72 nm of space, so nothing wider
# fits between two reserved tracks. The grid builder makes no via from a
# wide M5 strap to a least-width M6 strap, so these straps, their vias (the
# kit's own single-cut via, as the router uses it) and their pins are drawn
# here. Power takes track skip after each n-th reserved track and ground the
# next one.
proc add_track_straps {layer_name lower_name via_name every skip groups} {
  set layer [routing_layer $layer_name]
  set lower [routing_layer $lower_name]
  set via [[ord::get_db_tech] findVia $via_name]
  if {$via eq "NULL"} {
    error "no via $via_name in the technology"
  }
  set half [expr {[$layer getWidth] / 2}]
  set core [[block] getCoreArea]
  set period [expr {$every * $groups}]
  set straps 0
  set vias 0
  foreach {net_name offset} [list VDD $skip VSS [expr {$skip + 1}]] {
    set net [[block] findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set bterm [supply_bterm $net]
    set index 0
    foreach y [layer_tracks $layer] {
      if {$index % $period == $offset && $y - $half >= [$core yMin] && $y + $half <= [$core yMax]} {
        odb::dbSBox_create $swire $layer [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
        incr straps
        foreach x [strap_crossings $net $lower $y] {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr vias
        }
      }
      incr index
    }
  }
  puts "$straps $layer_name straps with $vias vias to $lower_name"
}

proc supply_bterm {net} {
  set bterms [$net getBTerms]
  if {$bterms ne {}} {
    return [lindex $bterms 0]
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  return $bterm
}

# Cut centres where vertical straps of the lower layer cross height y
proc strap_crossings {net lower y} {
  set least [$lower getWidth]
  set crossings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $lower} {
        continue
      }
      if {[$box yMin] > $y - $least || [$box yMax] < $y + $least} {
        continue
      }
      lappend crossings [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $crossings
}

# Strap centres of a layer, read back from the special wiring
proc strap_centres {net_name layer_name} {
  set net [[block] findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# Every strap on a track, and none on a reserved track or beside one
proc check_straps_off_reserved {layer_name every} {
  set layer [routing_layer $layer_name]
  set pitch [$layer getPitch]
  set tracks [layer_tracks $layer]
  set reserved [reserved_tracks $layer_name $every]
  set off_track 0
  set near_reserved 0
  set count 0
  foreach net_name {VDD VSS} {
    foreach centre [strap_centres $net_name $layer_name] {
      incr count
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        incr off_track
      }
      foreach track $reserved {
        if {abs($centre - $track) < $pitch} {
          incr near_reserved
          break
        }
      }
    }
  }
  if {$count == 0 || $off_track > 0 || $near_reserved > 0} {
    error "$layer_name straps: $count in all, $off_track off the tracks, $near_reserved within a track of a reserved one"
  }
  puts "$count $layer_name straps on tracks and clear of reserved tracks"
}

# Offset from the core edge to the centre of the power strap of a pair on
# neighbouring tracks, skip tracks after a reserved one, for the grid
# builder's own least-width straps
proc track_strap_offset {layer_name every skip} {
  set layer [routing_layer $layer_name]
  set core [[block] getCoreArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set core_edge [$core yMin]
  } else {
    set core_edge [$core xMin]
  }
  set index 0
  foreach coordinate [layer_tracks $layer] {
    if {$index % $every == $skip && $coordinate - [$layer getWidth] / 2 >= $core_edge} {
      return [to_um [expr {$coordinate - $core_edge}]]
    }
    incr index
  }
  error "no track for straps on $layer_name"
}

# ---------------------------------------------------------------------------
# Top grid over the engines
# ---------------------------------------------------------------------------

# Boxes of an instance's supply pins on one net and layer
proc supply_pin_boxes {inst net_name layer_name} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      continue
    }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer box
      if {[$layer getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Centres across the layer of those pins
proc supply_pin_centres {inst net_name layer_name} {
  set horizontal [expr {[[routing_layer $layer_name] getDirection] eq "HORIZONTAL"}]
  set centres {}
  foreach box [supply_pin_boxes $inst $net_name $layer_name] {
    lassign $box x_min y_min x_max y_max
    if {$horizontal} {
      lappend centres [expr {($y_min + $y_max) / 2}]
    } else {
      lappend centres [expr {($x_min + $x_max) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

# Width, spacing, pitch and core offset of pairs that fill each period of
# the engines' pin pairs, with the layer's wide spacing on both sides. The
# power strap lies just below each power pin and the ground strap just
# above the ground pin beside it, so that the vias down to a pin are a
# fraction of a micron from the vias up to its strap.
proc pin_pair_straps {insts pin_layer_name layer_name} {
  set layer [routing_layer $layer_name]
  set power [supply_pin_centres [lindex $insts 0] VDD $pin_layer_name]
  set ground [supply_pin_centres [lindex $insts 0] VSS $pin_layer_name]
  foreach inst $insts {
    if {[supply_pin_centres $inst VDD $pin_layer_name] ne $power} {
      error "[$inst getName] has its $pin_layer_name pins out of step with the other engines"
    }
  }
  set period [expr {[lindex $power 1] - [lindex $power 0]}]
  set spacing [$layer getSpacing [expr {$period / 4}] $period]
  set width [expr {$period / 2 - $spacing}]
  if {[$layer getSpacing $width $period] != $spacing} {
    error "$layer_name pairs of [to_um $width] um need another spacing than [to_um $spacing] um"
  }
  set pair_centre [expr {([lindex $power 0] + [lindex $ground 0]) / 2}]
  set power_centre [expr {$pair_centre - $spacing / 2 - $width / 2}]
  set core [[block] getCoreArea]
  set offset [expr {($power_centre - [$core yMin]) % $period}]
  return [lmap value [list $width $spacing $period $offset] {to_um $value}]
}

# Least-width straps on every free track over each engine: power on the
# second and fourth track after a reserved one and ground on the first and
# third, as in the core grid's pattern. They run half a pin period past the
# first and last pin rows, clear of the signal pins on the engine's edges,
# with a via onto each pin of their net and the grid builder's own via
# array into each upper strap of their net.
proc add_engine_track_straps {insts layer_name pin_layer_name upper_name every} {
  set layer [routing_layer $layer_name]
  set down_via [[ord::get_db_tech] findVia [via_name $pin_layer_name $layer_name]]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {[[$down_via getBBox] getDX] / 2}]
  set taken [concat [strap_centres VDD $layer_name] [strap_centres VSS $layer_name]]
  set tracks [layer_tracks $layer]
  foreach net_name {VDD VSS} {
    set up_via($net_name) [crossing_via $net_name $layer_name $upper_name]
    set upper($net_name) [strap_boxes $net_name $upper_name]
  }
  set straps 0
  set vias 0
  foreach inst $insts {
    set box [$inst getBBox]
    set rows {}
    foreach net_name {VDD VSS} {
      set pins($net_name) [supply_pin_boxes $inst $net_name $pin_layer_name]
      set rows [concat $rows [supply_pin_centres $inst $net_name $pin_layer_name]]
    }
    set rows [lsort -integer $rows]
    set reach_y [expr {([lindex $rows 2] - [lindex $rows 0]) / 2}]
    set low [expr {[lindex $rows 0] - $reach_y}]
    set high [expr {[lindex $rows end] + $reach_y}]
    set index 0
    foreach x $tracks {
      set slot [expr {$index % $every}]
      incr index
      if {$slot == 0 || $x - $half < [$box xMin] || $x + $half > [$box xMax]} {
        continue
      }
      if {[lsearch -exact -integer $taken $x] >= 0} {
        continue
      }
      set net_name [expr {$slot % 2 ? "VSS" : "VDD"}]
      set swire [odb::dbSWire_create [[block] findNet $net_name] ROUTED]
      odb::dbSBox_create $swire $layer [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
      incr straps
      foreach pin $pins($net_name) {
        lassign $pin x_min y_min x_max y_max
        if {$x - $reach >= $x_min && $x + $reach <= $x_max} {
          odb::dbSBox_create $swire $down_via $x [expr {($y_min + $y_max) / 2}] STRIPE
          incr vias
        }
      }
      foreach strap $upper($net_name) {
        lassign $strap strap_low strap_high
        if {$strap_low >= $low && $strap_high <= $high} {
          odb::dbSBox_create $swire $up_via($net_name) $x [expr {($strap_low + $strap_high) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
  puts "$straps $layer_name straps over the engines with $vias vias"
}

# The via that the grid builder put where straps of one net on two layers cross
proc crossing_via {net_name lower_name upper_name} {
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq $lower_name && [[$via getTopLayer] getName] eq $upper_name} {
        return $via
      }
    }
  }
  error "no via from $lower_name to $upper_name on $net_name"
}

proc via_name {lower_name upper_name} {
  return VIA[string index $lower_name end][string index $upper_name end]
}

# Lower and upper edges of the horizontal straps of one net on a layer
proc strap_boxes {net_name layer_name} {
  set net [[block] findNet $net_name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -unique $boxes]
}

# ---------------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------------

# Bumps stand on a square grid of the given columns and rows centred on the
# core, power and ground by turns in both directions. Every pad must lie
# inside the core.
proc bump_grid {columns rows pitch pad} {
  set core [[block] getCoreArea]
  set first_x [expr {([to_um [$core dx]] - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {([to_um [$core dy]] - ($rows - 1) * $pitch) / 2}]
  if {$first_x < $pad / 2 || $first_y < $pad / 2} {
    error "$columns x $rows bumps at $pitch um with $pad um pads do not fit the core"
  }
  return [list $columns $rows $first_x $first_y]
}

# Top-layer pairs in step with the bump columns: a column's centre falls
# between the straps of a pair, so that a pad of either net covers the
# same number of straps of its own net. Returns spacing, pitch and offset.
proc bump_column_straps {layer_name width columns rows pitch pad} {
  set layer [routing_layer $layer_name]
  set spacing [to_um [$layer getSpacing [to_dbu $width] [to_dbu $pitch]]]
  set pairs [expr {int($pitch / (2 * ($width + $spacing)))}]
  set strap_pitch [expr {$pitch / $pairs}]
  set strap_spacing [expr {$strap_pitch / 2 - $width}]
  set first_x [lindex [bump_grid $columns $rows $pitch $pad] 2]
  set offset [expr {fmod($first_x - $strap_pitch / 4, $strap_pitch)}]
  if {$offset < $width / 2} {
    set offset [expr {$offset + $strap_pitch}]
  }
  return [list $strap_spacing $strap_pitch $offset]
}

# Each bump feeds the straps of its net that lie wholly under its pad, at
# both ends of the pad and at its middle. The feed points go to sign-off's
# power sources, one line a bump.
proc report_power_sources {layer_name columns rows pitch pad file} {
  set core [[block] getCoreArea]
  lassign [bump_grid $columns $rows $pitch $pad] columns rows first_x first_y
  set x0 [expr {[to_um [$core xMin]] + $first_x}]
  set y0 [expr {[to_um [$core yMin]] + $first_y}]
  set lines [dict create VDD {} VSS {}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set points {}
      foreach strap [strap_widths $net_name $layer_name] {
        lassign $strap centre width
        set strap_x [to_um $centre]
        set half [expr {[to_um $width] / 2}]
        if {abs($strap_x - $x) + $half > $pad / 2} {
          continue
        }
        foreach point_y [list [expr {$y - $pad / 2 + $half}] $y [expr {$y + $pad / 2 - $half}]] {
          lappend points [format {["%s", %.3f, %.3f]} $layer_name $strap_x $point_y]
        }
      }
      if {$points eq {}} {
        error "bump at $x $y finds no $net_name strap on $layer_name under its pad"
      }
      dict lappend lines $net_name "  [join $points {, }],"
    }
  }
  set channel [open $file w]
  puts $channel [format "# %d bumps, pitch %.1f um, pad %.1f um" [expr {$columns * $rows}] $pitch $pad]
  foreach net_name {VDD VSS} {
    puts $channel "sources.$net_name = \["
    puts $channel [join [dict get $lines $net_name] "\n"]
    puts $channel "\]"
  }
  close $channel
  puts "[expr {$columns * $rows}] supply bumps written to $file"
}

# Centre and width of each vertical strap of one net on a layer
proc strap_widths {net_name layer_name} {
  set net [[block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]]
    }
  }
  return [lsort -unique $straps]
}
