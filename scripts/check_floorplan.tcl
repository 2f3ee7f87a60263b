# ---------------------------------------------------------------------------
# check_floorplan.tcl - placed level against floorplan and scan targets
# ---------------------------------------------------------------------------

# The targets are typed in from the specification and the plan. The flow's
# own settings are read from its setup file and held to the same targets.

set level    $::env(LEVEL)
set def_file $::env(DEF)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set failures 0
set checks   0

proc verdict {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set sync_first   {*first_stage*}

if {$level eq "txs_engine"} {
  set top_layer        M6
  set top_supply_layer M6
  set trunk_layers     {M5 M6}
  set reserved_layer   M6
  set chain_count      4
  set chain_clocks     {core_clk core_clk core_clk core_clk}
  set outline          {75.600 160.380}
  set start_utilization 0.855
  set utilization_band {0.835 0.915}
  set pin_sides {
    bottom {enq_* mark_*}
    top    {nom_* sublink_* reg_*}
  }
} else {
  set top_layer        M7
  set top_supply_layer M9
  set trunk_layers     {M6 M7}
  set reserved_layer   M7
  set chain_count      20
  set chain_clocks     {core_clk core_clk core_clk apb_clk}
  set outline          {388.800 194.400}
  set start_utilization ""
  set utilization_band {}
  # Copies step by whole bump columns and rows of the die's array
  set bump_pitch       32.4
  set column_step      129.6
  set max_height       194.4
  set max_ratio        2.2
  set slot             {388.8 194.4}
  set east_strip_units {g_offer* u_sublink_match.* g_grant*}
  set pin_sides {
    left   {enq_*}
    bottom {mark_*}
    right  {grant_* credit_*}
    top    {apb_*}
  }
}
set reserved_every 5

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform lef $master.lef]
}
if {$level eq "txs_top"} {
  read_lef $::env(ENGINE_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [plain $name]]} {
      return 1
    }
  }
  return 0
}

proc is_physical {master} {
  set name [$master getName]
  return [expr {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_physical $master]} {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set settings [interp create -safe]
$settings invokehidden source [file join flow $level setup.tcl]
proc setting {name} {
  global settings
  if {![$settings eval [list info exists $name]]} {
    return ""
  }
  return [$settings eval [list set $name]]
}

set signal_top [lindex [split [setting signal_layers] -] end]
verdict settings/signal_layers [expr {$signal_top eq $top_layer}] \
  "signals up to $signal_top, target $top_layer"
verdict settings/trunk_layers [expr {[split [setting trunk_layers] -] eq $trunk_layers}] \
  "clock trunks on [setting trunk_layers], target [join $trunk_layers -]"
verdict settings/reserved_tracks \
  [expr {[setting reserved_layer] eq $reserved_layer && [setting reserved_every] == $reserved_every}] \
  "every [setting reserved_every] track of [setting reserved_layer] reserved, target every $reserved_every of $reserved_layer"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

lassign $outline target_width target_height
verdict outline/size [expr {abs($die_width - $target_width) < 0.0005 && abs($die_height - $target_height) < 0.0005}] \
  [format "%.3f x %.3f um, outline %.3f x %.3f um" $die_width $die_height $target_width $target_height]

set aspect [expr {$die_width / $die_height}]
if {$level eq "txs_engine"} {
  verdict outline/aspect [expr {$die_height > $die_width}] \
    [format "%.2f x %.2f um, taller than wide" $die_width $die_height]
} else {
  verdict outline/height [expr {$die_height <= $max_height + 0.0005}] \
    [format "%.3f um high, at most %.1f um (%d bump rows)" $die_height $max_height [expr {round($max_height / $bump_pitch)}]]
  verdict outline/aspect [expr {$aspect >= 1.7 && $aspect <= $max_ratio}] \
    [format "%.2f x %.2f um, width over height %.2f, target about 2 and at most %.1f" $die_width $die_height $aspect $max_ratio]
  set slot_width  [expr {ceil($die_width / $column_step - 1e-9) * $column_step}]
  set slot_height [expr {ceil($die_height / $bump_pitch - 1e-9) * $bump_pitch}]
  lassign $slot target_slot_width target_slot_height
  verdict outline/die_slot [expr {$slot_width <= $target_slot_width + 0.0005 && $slot_height <= $target_slot_height + 0.0005}] \
    [format "a copy takes %.1f x %.1f um of the die (steps of %.1f x %.1f um), target %.1f x %.1f um" \
       $slot_width $slot_height $column_step $bump_pitch $target_slot_width $target_slot_height]
}

# ---------------------------------------------------------------------------
# Macros: inside the die, apart, keep-outs and pins facing the logic
# ---------------------------------------------------------------------------

set halo_x [expr {[setting halo_x_um] eq "" ? 0 : [setting halo_x_um]}]
set halo_y [expr {[setting halo_y_um] eq "" ? 0 : [setting halo_y_um]}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Mean x of the signal pin shapes in die coordinates; only the orientations
# that keep a macro upright or mirror it are expected.
proc signal_pin_middle {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        if {$mirrored} {
          set x [expr {[$master getWidth] - $x}]
        }
        set sum [expr {$sum + [$box xMin] + $x}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0}]
}

# Stream pins in the engine's south half, offer and register pins in its
# north half, as placed
set engine_south_pins {enq_* mark_*}
set engine_north_pins {nom_* sublink_* reg_*}

proc engine_pins_face_strips {inst} {
  global engine_south_pins engine_north_pins
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    if {[matches_any $name $engine_south_pins] && $y > $middle} {
      return 0
    }
    if {[matches_any $name $engine_north_pins] && $y < $middle} {
      return 0
    }
  }
  return 1
}

set outside {}
set overlaps {}
set turned {}
set intruders 0
foreach macro $macros {
  set name [plain [$macro getName]]
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside $name
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$far xMax] && [$box xMax] > [$far xMin] \
          && [$box yMin] < [$far yMax] && [$box yMax] > [$far yMin]} {
      lappend overlaps "$name/[plain [$other getName]]"
    }
  }

  # The logic lies toward the middle of the core, and the pins must face it.
  # An engine faces the south and north strips instead.
  if {[[$macro getMaster] getName] eq "txs_engine"} {
    if {![engine_pins_face_strips $macro]} {
      lappend turned "$name ([$macro getOrient])"
    }
  } else {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins [signal_pin_middle $macro]
    if {($middle < $core_middle) != ($pins > $middle)} {
      lappend turned "$name ([$macro getOrient])"
    }
  }

  # Keep-out: no cell inside the macro grown by its halo
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$keepout xMax] && [$cell_box xMax] > [$keepout xMin] \
          && [$cell_box yMin] < [$keepout yMax] && [$cell_box yMax] > [$keepout yMin]} {
      incr intruders
    }
  }
}
verdict macros/inside_die [expr {$outside eq {}}] "[llength $macros] macros, outside: [join $outside]"
verdict macros/apart [expr {$overlaps eq {}}] "overlapping: [join $overlaps]"
verdict macros/pins_face_logic [expr {$turned eq {}}] "pins facing away from the logic: [join $turned]"
verdict macros/keep_out [expr {$intruders == 0 && $halo_x > 0 && $halo_y > 0}] \
  "$intruders cells within the halo of $halo_x x $halo_y um"

# Columns of the plan: banks west, rate state and active lists east (engine);
# tables west of the engine row, engines in one row in index order (top)
proc west_of_middle {inst} {
  global core_middle
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle}]
}

if {$level eq "txs_engine"} {
  set misplaced {}
  foreach macro $macros {
    set name [plain [$macro getName]]
    set west [west_of_middle $macro]
    if {([string match *backlog* $name] && !$west) || (([string match *rate* $name] || [string match *active* $name]) && $west)} {
      lappend misplaced $name
    }
  }
  verdict macros/columns [expr {$misplaced eq {} && [llength $macros] == 8}] \
    "[llength $macros] macros, out of their column: [join $misplaced]"
} else {
  set engines {}
  set tables {}
  foreach macro $macros {
    switch [[$macro getMaster] getName] {
      txs_engine     { lappend engines [list [plain [$macro getName]] [[$macro getBBox] xMin] $macro] }
      fakeram_256x64 { lappend tables $macro }
    }
  }
  set engines [lsort -integer -index 1 $engines]
  set order [lmap entry $engines {lindex $entry 0}]
  verdict engines/order [expr {$order eq {u_engine_0 u_engine_1 u_engine_2 u_engine_3}}] "west to east: [join $order]"
  set widest 0.0
  set rows {}
  for {set index 1} {$index < [llength $engines]} {incr index} {
    set west [[lindex $engines [expr {$index - 1}] 2] getBBox]
    set east [[lindex $engines $index 2] getBBox]
    set widest [expr {max($widest, [um [expr {[$east xMin] - [$west xMax]}]])}]
    lappend rows [$east yMin]
  }
  set one_row [expr {[llength [lsort -unique [concat [[[lindex $engines 0 2] getBBox] yMin] $rows]]] == 1}]
  verdict engines/channels [expr {$widest <= 12.0 && $one_row}] \
    [format "widest channel %.2f um, target 12 um at most, one row: %s" $widest [expr {$one_row ? "yes" : "no"}]]
  set first_engine [[lindex $engines 0 2] getBBox]
  set stray {}
  foreach table $tables {
    if {[[$table getBBox] xMax] > [$first_engine xMin]} {
      lappend stray [plain [$table getName]]
    }
  }
  verdict tables/west_strip [expr {$stray eq {} && [llength $tables] == 2}] \
    "[llength $tables] tables, east of the west strip: [join $stray]"

  # The grant loop's named cells lie east of the engine row
  set last_engine [[lindex $engines end 2] getBBox]
  set loop_cells 0
  set outside_strip {}
  foreach cell $cells {
    if {[matches_any [$cell getName] $east_strip_units]} {
      incr loop_cells
      if {[[$cell getBBox] xMin] < [$last_engine xMax]} {
        lappend outside_strip [plain [$cell getName]]
      }
    }
  }
  verdict east_strip/grant_loop [expr {$loop_cells > 0 && $outside_strip eq {}}] \
    "[expr {$loop_cells - [llength $outside_strip]}] of $loop_cells cells of [join $east_strip_units] east of the engine row, outside: [lrange $outside_strip 0 4]"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Free area: the rows less the macros grown by their halos
if {$utilization_band ne {}} {
  set cell_area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach macro $macros {
      set box [$macro getBBox]
      set low  [expr {[$box yMin] - round($halo_y * $dbu)}]
      set high [expr {[$box yMax] + round($halo_y * $dbu)}]
      if {[$row_box yMax] <= $low || [$row_box yMin] >= $high} {
        continue
      }
      set west [expr {[$box xMin] - round($halo_x * $dbu)}]
      set east [expr {[$box xMax] + round($halo_x * $dbu)}]
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$b <= $west || $a >= $east} {
          lappend cut $span
          continue
        }
        if {$a < $west} { lappend cut [list $a $west] }
        if {$b > $east} { lappend cut [list $east $b] }
      }
      set spans $cut
    }
    foreach span $spans {
      set free [expr {$free + [um [expr {[lindex $span 1] - [lindex $span 0]}]] * [um [$row_box dy]]}]
    }
  }
  set utilization [expr {$free > 0 ? $cell_area / $free : 1.0}]
  lassign $utilization_band low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.1f um2 free, band %.1f%% to %.1f%% (start %.1f%% plus scan and repair)" \
       [expr {100 * $utilization}] $free [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $start_utilization}]]
}

# ---------------------------------------------------------------------------
# Pins: edges and layers
# ---------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set wrong_side {}
set placed 0
foreach {edge patterns} $pin_sides {
  foreach bterm [$block getBTerms] {
    if {[matches_any [$bterm getName] $patterns] && [llength [$bterm getBPins]]} {
      incr placed
      if {[pin_edge $bterm] ne $edge} {
        lappend wrong_side "[$bterm getName] on [pin_edge $bterm]"
      }
    }
  }
}
verdict pins/sides [expr {$wrong_side eq {} && $placed > 0}] \
  "$placed pins on their edges, misplaced: [lrange $wrong_side 0 9]"

# Marks enter at the west end of the south edge
if {$level eq "txs_top"} {
  set east_marks {}
  foreach bterm [$block getBTerms] {
    if {[string match mark_* [$bterm getName]] && [llength [$bterm getBPins]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box xMax] > [$first_engine xMax]} {
        lappend east_marks [$bterm getName]
      }
    }
  }
  verdict pins/marks_west [expr {$east_marks eq {}}] "mark pins east of u_engine_0: [lrange $east_marks 0 9]"
}

# Signal pins up to the signal layer, supply pins up to the supply layer
proc routing_level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

set high_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set limit [routing_level [expr {$supply ? $top_supply_layer : $top_layer}]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pins/layers [expr {$high_pins eq {}}] \
  "signal pins above $top_layer or supply pins above $top_supply_layer: [lrange [lsort -unique $high_pins] 0 9]"

# Signal pins at the centre and layer that the committed pin table gives,
# to the database unit
set pin_table [file join doc pins_$level.csv]
set pin_rows [dict create]
set off_table {}
if {[file readable $pin_table]} {
  set channel [open $pin_table]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] port direction use side layer offset x y
    if {![string match #* $line] && $use eq "signal"} {
      dict set pin_rows $port [list $layer $x $y]
    }
  }
  close $channel
} else {
  lappend off_table "no file $pin_table"
}
set table_count [dict size $pin_rows]
set at_table 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pin_rows $name]} {
    lappend off_table "$name has no row"
    continue
  }
  lassign [dict get $pin_rows $name] pin_layer pin_x pin_y
  dict unset pin_rows $name
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend off_table "$name has [llength $boxes] shapes"
    continue
  }
  set pin_box [lindex $boxes 0]
  set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 - [$die xMin]}]
  set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 - [$die yMin]}]
  set shape_layer [[$pin_box getTechLayer] getName]
  if {$shape_layer eq $pin_layer && abs($centre_x - $pin_x * $dbu) < 1 && abs($centre_y - $pin_y * $dbu) < 1} {
    incr at_table
  } else {
    lappend off_table [format "%s at %.3f %.3f on %s, table %s %s on %s" \
      $name [um $centre_x] [um $centre_y] $shape_layer $pin_x $pin_y $pin_layer]
  }
}
foreach name [dict keys $pin_rows] {
  lappend off_table "row $name has no port"
}
verdict pins/table [expr {$off_table eq {} && $at_table > 0}] \
  "$at_table of $table_count signal pins of [file tail $pin_table] at its centre and layer, differing: [join [lrange $off_table 0 9] {; }]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_repeater {master} {
  return [expr {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength [$master getMTerms]] <= 4}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs, scan output ports, and block scan pins at the top, reached
# from a net through repeaters. Repair may put a functional inverter and a
# second one of its own between two registers of a chain.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[is_repeater $master]} {
        lappend queue [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Clock of each scan flop, traced from the clock ports through repeaters and gates
set domain [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set bterm [$block findBTerm $clock]
  set queue [list [$bterm getNet]]
  set seen {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_scan_flop $master] && $pin eq "CLK"} {
        dict set domain [$inst getName] $clock
      } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
}

# Spare flops are the one exception to full scan, by name: they hold no
# state of the design until a metal-only change connects them.
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [$inst getName]
  } else {
    incr scan_flops
  }
}

set chained 0
set traced [dict create]
set broken {}
set mixed {}
set bad_ends {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend broken "$chain: no port"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend broken "$chain: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target pin
    if {$kind eq "port"} {
      set ended [expr {$target eq "scan_out\[$chain\]"}]
      if {!$ended} {
        lappend broken "$chain: ends at $target"
      }
      break
    }
    if {$kind eq "block"} {
      # An engine's own chain: it leaves by the scan output of the same index
      set index [string range $pin 8 end-1]
      set net [[$target findITerm "scan_out\[$index\]"] getNet]
      lappend clocks core_clk
      incr length
      continue
    }
    lappend clocks [expr {[dict exists $domain [$target getName]] ? [dict get $domain [$target getName]] : "none"}]
    dict lappend traced $chain [plain [$target getName]]
    set last [$target getName]
    set net [[$target findITerm QN] getNet]
    incr length
  }
  if {!$ended} {
    continue
  }
  if {[llength [lsort -unique $clocks]] != 1 || ($chain < [llength $chain_clocks] && [lindex $clocks 0] ne [lindex $chain_clocks $chain])} {
    lappend mixed "$chain: [lsort -unique $clocks]"
  }
  if {$last ne "" && [matches_any $last $sync_first]} {
    lappend bad_ends "$chain: [plain $last]"
  }
  lappend lengths $length
  incr chained $length
}

set own_flops [expr {$level eq "txs_engine" ? $chained : $chained - 16}]
verdict scan/chains [expr {$broken eq {} && [llength $lengths] == $chain_count}] \
  "[llength $lengths] of $chain_count chains from scan_in to scan_out, lengths [join $lengths], broken: [join $broken {; }]"
verdict scan/coverage [expr {$own_flops == $scan_flops && $scan_flops > 0}] \
  "$own_flops of $scan_flops scan flops on chains"
set chained_spares {}
foreach name $spare_flops {
  foreach chain [dict keys $traced] {
    if {[lsearch -exact [dict get $traced $chain] [plain $name]] >= 0} {
      lappend chained_spares "$chain: [plain $name]"
    }
  }
}
verdict scan/spares_off [expr {$chained_spares eq {}}] \
  "[llength $spare_flops] spare flops, on chains: [join $chained_spares {; }]"
verdict scan/one_clock [expr {$mixed eq {}}] "chains on a wrong or mixed clock: [join $mixed {; }]"
verdict scan/chain_ends [expr {$bad_ends eq {}}] "chains ending on a synchronizer first stage: [join $bad_ends {; }]"

# The scan order of the hand-off lists each of the level's own chains as
# the layout wires it
set order_file $::env(SCAN_ORDER)
set listed [dict create]
set differ {}
if {[file readable $order_file]} {
  set channel [open $order_file r]
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
      set current $index
    } elseif {[regexp {^\s+\d+\s+\S+\s+\S+\s+(\S+)$} $line -> name]} {
      dict lappend listed $current $name
    }
  }
  close $channel
  dict for {index names} $listed {
    set wired [expr {[dict exists $traced $index] ? [dict get $traced $index] : {}}]
    if {$wired ne $names} {
      lappend differ "$index ([llength $names] listed, [llength $wired] wired)"
    }
  }
} else {
  lappend differ "no file $order_file"
}
verdict scan/order_file [expr {$differ eq {} && [dict size $listed] > 0}] \
  "[dict size $listed] chains of [file tail $order_file] against the wired chains, differing: [join $differ {; }]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "$level: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
