# ---------------------------------------------------------------------------
# abstract.tcl - LEF and timing view of a hardened level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set source $::env(ABSTRACT_SOURCE)

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

# Closed on every layer the level uses, but for an opening over each
# reserved track: its wire and the least spacing on either side.
proc reserved_openings {} {
  global reserved_layer reserved_every
  set layer [routing_layer $reserved_layer]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set die [[block] getDieArea]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set rects {}
  foreach track [reserved_tracks $reserved_layer $reserved_every] {
    if {$track - $keep > $low} {
      lappend rects [list $low [expr {$track - $keep}]]
    }
    set low [expr {$track + $keep}]
  }
  if {$low < $high} {
    lappend rects [list $low $high]
  }
  set lines {}
  foreach span $rects {
    lassign $span from to
    if {$horizontal} {
      set box [list [$die xMin] $from [$die xMax] $to]
    } else {
      set box [list $from [$die yMin] $to [$die yMax]]
    }
    set microns {}
    foreach value $box {
      lappend microns [format %.3f [to_um $value]]
    }
    lappend lines "     RECT  [join $microns { }] ;"
  }
  return $lines
}

proc write_level_lef {file} {
  global reserved_layer
  set closed $file.closed
  write_abstract_lef -bloat_occupied_layers $closed
  set in [open $closed]
  set out [open $file w]
  set in_obstructions 0
  set skipping 0
  set opened 0
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstructions 1
    }
    if {$in_obstructions && [lindex $words 0] eq "LAYER"} {
      set skipping 0
      if {[lindex $words 1] eq $reserved_layer} {
        puts $out $line
        puts $out [join [reserved_openings] "\n"]
        set skipping 1
        set opened 1
        continue
      }
    }
    if {$in_obstructions && [lindex $words 0] eq "END"} {
      set in_obstructions 0
      set skipping 0
    }
    if {!$skipping} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $closed
  if {!$opened} {
    error "the abstract has no $reserved_layer obstruction to open"
  }
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

switch $::env(ABSTRACT_VIEW) {
  lef {
    read_stage $source
    write_level_lef [file join $results $design.lef]
  }
  liberty {
    set corner [session_corners]
    if {[llength $corner] != 1} {
      error "a timing view is written with one corner loaded, not $corner"
    }
    read_libraries
    read_stage $source

    # The constraints leave out their driving cells on request: on the
    # clock port one would count into every arc of the view. Once the tree
    # stands they are read as after it, with the clock propagated.
    set ::env(SDC_NO_DRIVERS) 1
    set ::clock_tree_built [has_clock_tree [lindex $clock_port_names 0]]
    read_constraints
    set parasitics [file join $results $source.spef]
    if {[file exists $parasitics]} {
      read_spef $parasitics
    } else {
      estimate_parasitics -placement
    }
    write_timing_model -corner $corner -library_name ${design}_$corner \
      [file join $results ${design}_$corner.lib]
  }
}
