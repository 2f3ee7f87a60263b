# ---------------------------------------------------------------------------
# timing_view.tcl - Liberty view of a level in one mode and corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] mode.tcl]

set mode   $::env(SIGNOFF_MODE)
set corner [session_corners]
if {[llength $corner] != 1} {
  error "a timing view is written with one corner loaded, not $corner"
}
set out $::env(VIEW_LIB)

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

# Without driving cells: on the clock port one would count into every arc
set ::env(SDC_NO_DRIVERS) 1
read_libraries
read_stage 6_final
read_mode_constraints [file join $results 6_final.spef]
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $out.model

# ---------------------------------------------------------------------------
# Estimates
# ---------------------------------------------------------------------------

# The kit's SRAM views have one corner, typical. A port whose paths reach
# such a macro, or a block pin marked so in the block's own view, gets arcs
# that rest on that view.
set typical_only $macro_masters
set block_estimates {}
if {[info exists ::env(BLOCK_ESTIMATES)]} {
  foreach file $::env(BLOCK_ESTIMATES) {
    set in [open $file]
    foreach line [split [read $in] "\n"] {
      if {[llength $line] == 2} {
        lappend block_estimates [join $line /]
      }
    }
    close $in
  }
}

proc estimate_sources {pins} {
  global typical_only block_estimates
  set sources {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set master [get_name [[$pin instance] liberty_cell]]
    if {$master in $typical_only || "$master/[get_name [$pin port]]" in $block_estimates} {
      lappend sources $master
    }
  }
  return [lsort -unique $sources]
}

set estimates [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_port_names} {
    continue
  }
  set direction [get_property $port direction]
  set reached {}
  if {$direction in {input inout}} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  }
  if {$direction in {output inout}} {
    lappend reached {*}[get_fanin -to $port -startpoints_only -flat]
  }
  set sources [estimate_sources $reached]
  if {$sources ne {}} {
    dict set estimates $name $sources
  }
}
puts "[dict size $estimates] of [llength [get_ports *]] ports rest on typical-only views"

# ---------------------------------------------------------------------------
# Marked view
# ---------------------------------------------------------------------------

set summary "$design, $mode mode, $corner corner, from the routed layout"
if {[dict size $estimates] > 0} {
  set masters [lsort -unique [concat {*}[dict values $estimates]]]
  append summary ". Estimate on [dict size $estimates] pins whose paths run through\
    typical-only SRAM views ([join $masters {, }])"
}
set in [open $out.model]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set channel [open $out w]
foreach line $lines {
  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"$summary\";"
  }
  puts $channel $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] && [dict exists $estimates $pin]} {
    puts $channel "      /* estimate: through [join [dict get $estimates $pin] {, }], timed by a typical-only SRAM view */"
  }
}
close $channel
file delete $out.model

set channel [open $::env(VIEW_ESTIMATES) w]
foreach name [lsort -dictionary [dict keys $estimates]] {
  puts $channel [list $design $name]
}
close $channel
