# ---------------------------------------------------------------------------
# spares.tcl - spare cell groups for metal-only changes
# ---------------------------------------------------------------------------

# One group: role, cell and the tie net of each input. The inputs are
# shared between the group's two tie cells to keep the load of each small.
set spare_group {
  flop0 SDFHx1   {D low SI low SE low}
  flop1 SDFHx1   {D low SI low SE low}
  nand2 NAND2xp5 {A high B high}
  nor2  NOR2xp33 {A low B low}
  aoi22 AOI22xp5 {A1 high A2 high B1 high B2 high}
  oai22 OAI22xp5 {A1 low A2 low B1 low B2 low}
  xor2  XOR2xp5  {A low B low}
  inv0  INVx2    {A high}
  inv1  INVx2    {A high}
  buf0  BUFx2    {A low}
  buf1  BUFx4    {A low}
  tielo TIELOx1  {}
  tiehi TIEHIx1  {}
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# ---------------------------------------------------------------------------
# Group sites
# ---------------------------------------------------------------------------

# Boxes where no group may stand: macros and blocks with their halo
proc spare_keepouts {halo_x halo_y} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - [to_dbu $halo_x]}] [expr {[$box yMin] - [to_dbu $halo_y]}] \
                        [expr {[$box xMax] + [to_dbu $halo_x]}] [expr {[$box yMax] + [to_dbu $halo_y]}]]
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc point_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# A group needs free rows over its whole footprint
proc group_fits {x y width height keepouts} {
  foreach dx [list 0 $width] {
    foreach dy [list 0 $height] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {[row_at $px $py] eq "" || [point_in_boxes $px $py $keepouts]} {
        return 0
      }
    }
  }
  return 1
}

# The nearest place within a few microns where a group fits, or ""
proc fitting_site {x y width height keepouts} {
  set nudge [to_dbu 0.54]
  for {set ring 0} {$ring <= 8} {incr ring} {
    foreach dy [lsort -unique [list 0 $ring [expr {-$ring}]]] {
      foreach dx [lsort -unique [list 0 $ring [expr {-$ring}]]] {
        set px [expr {$x + $dx * $nudge}]
        set py [expr {$y + $dy * $nudge}]
        if {[group_fits [expr {$px - $width / 2}] [expr {$py - $height / 2}] $width $height $keepouts]} {
          return [list $px $py]
        }
      }
    }
  }
  return ""
}

# Global placement leaves some cells over a macro, which the legalizer
# then moves to the nearest free rows: a register is counted there.
proc free_point {x y keepouts} {
  set margin [to_dbu 0.5]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set best ""
    set best_distance 1e12
    foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                            [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance && [row_at $px $py] ne "" && ![point_in_boxes $px $py $keepouts]} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [list $x $y]
}

proc nearest_two {x y sites} {
  set first  1e12
  set second 1e12
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $first} {
      set second $first
      set first $distance
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  return [list $first $second]
}

# A site at the point, or just above or below it, where a group fits and
# none stands yet, or ""
proc new_site_beside {x y width height keepouts sites} {
  foreach dy [list 0 [expr {2 * $height}] [expr {-2 * $height}]] {
    set site [fitting_site $x [expr {$y + $dy}] $width $height $keepouts]
    if {$site ne "" && [lsearch -exact $sites $site] < 0} {
      return $site
    }
  }
  return ""
}

# Sites on a square grid over the core, kept where a group fits on free
# rows and some register lies within the cover distance, so that empty
# channels get none. Near macro corners and the core's edges the grid
# alone leaves registers with only one group in reach, so the worst
# covered register then gets a group of its own, until two groups lie
# within the cover distance of every register.
proc spare_sites {pitch cover width height halo_x halo_y} {
  set core      [[block] getCoreArea]
  set keepouts  [spare_keepouts $halo_x $halo_y]
  set step      [to_dbu $pitch]
  set half      [expr {$step / 2}]
  set limit     [to_dbu $cover]
  set samples {}
  foreach register [scan_registers] {
    lappend samples [free_point {*}[inst_center $register] $keepouts]
  }
  set register_count [llength $samples]
  set sites {}
  for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $step} {
      set site [fitting_site $x $y $width $height $keepouts]
      if {$site eq "" || [lindex [nearest_two {*}$site $samples] 0] > $limit} {
        continue
      }
      lappend sites $site
    }
  }

  set added 0
  set skipped 0
  while 1 {
    set worst 0
    set worst_sample ""
    foreach sample $samples {
      lassign $sample x y
      set second [lindex [nearest_two $x $y $sites] 1]
      if {$second > $limit && $second > $worst} {
        set worst $second
        set worst_sample $sample
      }
    }
    if {$worst_sample eq ""} {
      break
    }
    # A register that already has a group of its own takes the second one
    # just above or below it
    lassign $worst_sample x y
    set site [new_site_beside $x $y $width $height $keepouts $sites]
    if {$site eq ""} {
      set index [lsearch -exact $samples $worst_sample]
      set samples [lreplace $samples $index $index]
      incr skipped
      continue
    }
    lappend sites $site
    incr added
  }
  puts "[llength $sites] spare group sites for $register_count registers, $added of them for cover, $skipped registers where no group fits"
  return $sites
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

proc spare_master {cell vt_tag} {
  set name ${cell}_ASAP7_75t_$vt_tag
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  return $master
}

proc region_at {x y} {
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# Each group is laid out in rows of about 2.2 um from the lower left of its
# site, for the legalizer to settle among the placed cells.
proc insert_spare_groups {pitch cover vt_tag clock_port halo_x halo_y} {
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set width      [to_dbu 2.2]
  set height     [expr {3 * $row_height}]
  set clock_net  [port_net $clock_port]
  set sites      [spare_sites $pitch $cover $width $height $halo_x $halo_y]
  if {$sites eq {}} {
    error "no site for a spare group"
  }

  set joined [place_spare_groups $sites 0 $width $height $vt_tag $clock_net]
  set index [llength $sites]
  puts [format "%d spare groups on a %.1f um grid, %d cells joined a region" $index $pitch $joined]
  return $index
}

# Groups at the given sites, named from the first index on. Returns the
# number of cells that joined a region.
proc place_spare_groups {sites first width height vt_tag clock_net} {
  global spare_group
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set index      $first
  set joined     0
  set untouched  {}
  foreach site $sites {
    lassign $site cx cy
    set prefix [format "spare_g%03d" $index]
    set low  [odb::dbNet_create [block] ${prefix}_low]
    set high [odb::dbNet_create [block] ${prefix}_high]
    set region [region_at $cx $cy]
    set left   [expr {$cx - $width / 2}]
    set row_y  [expr {$cy - $height / 2}]
    set x      $left
    foreach {role cell ties} $spare_group {
      set master [spare_master $cell $vt_tag]
      set inst [odb::dbInst_create [block] $master ${prefix}_$role]
      foreach {pin tie} $ties {
        [$inst findITerm $pin] connect [expr {$tie eq "low" ? $low : $high}]
      }
      switch $role {
        tielo { [$inst findITerm L] connect $low }
        tiehi { [$inst findITerm H] connect $high }
      }
      if {[string match flop* $role]} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        lappend untouched $inst
      }
      if {$x + [$master getWidth] > $left + $width} {
        set x $left
        incr row_y $row_height
      }
      set row [row_at [expr {$x + 1}] [expr {$row_y + 1}]]
      if {$row eq ""} {
        error "no row under [$inst getName]"
      }
      set snapped_y [[$row getBBox] yMin]
      set origin_x [[$row getBBox] xMin]
      set snapped_x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $snapped_x $snapped_y
      $inst setPlacementStatus PLACED
      if {$region ne ""} {
        $region addInst $inst
        incr joined
      }
      incr x [expr {[$master getWidth] + $site_width}]
    }
    lappend untouched $low $high
    incr index
  }

  # Marked once connected: the database refuses to connect a dont_touch
  # net or instance, so a metal-only change clears the mark first.
  global_connect
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  return $joined
}

# ---------------------------------------------------------------------------
# Reach after legalization
# ---------------------------------------------------------------------------

# Cell centres of each complete group, by group name
proc spare_group_cells {} {
  global spare_group
  set roles [llength $spare_group]
  set cells [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> prefix]} {
      dict lappend cells $prefix [inst_center $inst]
    }
  }
  set complete [dict create]
  dict for {prefix centres} $cells {
    if {[llength $centres] == $roles / 3} {
      dict set complete $prefix $centres
    }
  }
  return $complete
}

# A group reaches a point when all its cells lie within the distance.
proc group_reach {x y centres} {
  set reach 0
  foreach centre $centres {
    lassign $centre gx gy
    set reach [expr {max($reach, abs($gx - $x) + abs($gy - $y))}]
  }
  return $reach
}

# The legalizer can move a register far from where global placement left
# it, when that was over a block, and out of the groups' reach. Such a
# register gets a group beside it, and the caller legalizes again.
proc cover_spare_reach {reach vt_tag clock_port halo_x halo_y} {
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set width      [to_dbu 2.2]
  set height     [expr {3 * $row_height}]
  set limit      [to_dbu $reach]
  set keepouts   [spare_keepouts $halo_x $halo_y]
  set existing   [spare_group_cells]
  set groups     [dict values $existing]
  set first      [dict size $existing]
  set sites      {}
  set skipped    0
  foreach register [scan_registers] {
    lassign [inst_center $register] x y
    set group_reaches {}
    foreach centres $groups {
      lappend group_reaches [group_reach $x $y $centres]
    }
    # Up to two groups for one register, the second just above or below
    while 1 {
      set reaches $group_reaches
      foreach site $sites {
        lassign $site sx sy
        lappend reaches [expr {abs($sx - $x) + abs($sy - $y) + ($width + $height) / 2}]
      }
      set reaches [lsort -integer $reaches]
      if {[llength $reaches] >= 2 && [lindex $reaches 1] <= $limit} {
        break
      }
      set site [new_site_beside $x $y $width $height $keepouts $sites]
      if {$site eq ""} {
        incr skipped
        break
      }
      lappend sites $site
    }
  }
  set joined 0
  if {$sites ne {}} {
    set joined [place_spare_groups $sites $first $width $height $vt_tag [port_net $clock_port]]
  }
  puts [format "%d spare groups added for reach within %.1f um after legalization, %d registers where no group fits, %d cells joined a region" \
    [llength $sites] $reach $skipped $joined]
  return [llength $sites]
}
