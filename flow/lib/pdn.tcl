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
# Supply bumps
# ---------------------------------------------------------------------------

# Bumps stand on a square grid centred on the core, power and ground by
# turns, and each feeds the top-layer straps of its net under its pad. The
# feed points go to sign-off's power sources.
proc bump_grid {pitch} {
  set core [[block] getCoreArea]
  set columns [expr {int([to_um [$core dx]] / $pitch)}]
  set rows [expr {int([to_um [$core dy]] / $pitch)}]
  set first_x [expr {([to_um [$core dx]] - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {([to_um [$core dy]] - ($rows - 1) * $pitch) / 2}]
  return [list $columns $rows $first_x $first_y]
}

proc report_power_sources {layer_name pitch pad file} {
  set core [[block] getCoreArea]
  lassign [bump_grid $pitch] columns rows first_x first_y
  set x0 [expr {[to_um [$core xMin]] + $first_x}]
  set y0 [expr {[to_um [$core yMin]] + $first_y}]
  set points [dict create VDD {} VSS {}]
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set fed 0
      foreach centre [strap_centres $net_name $layer_name] {
        set strap_x [to_um $centre]
        if {abs($strap_x - $x) <= $pad / 2} {
          foreach dy [list [expr {-$pad / 2}] 0 [expr {$pad / 2}]] {
            dict lappend points $net_name [format {["%s", %.3f, %.3f]} $layer_name $strap_x [expr {$y + $dy}]]
          }
          incr fed
        }
      }
      if {$fed == 0} {
        error "bump at $x $y finds no $net_name strap on $layer_name under its pad"
      }
      incr bumps
    }
  }
  set channel [open $file w]
  puts $channel "# $bumps bumps, pitch $pitch um, pad $pad um"
  foreach net_name {VDD VSS} {
    puts $channel "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  }
  close $channel
  puts "$bumps supply bumps written to $file"
}
