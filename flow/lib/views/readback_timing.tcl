# ---------------------------------------------------------------------------
# readback_timing.tcl - a level's netlist, constraints and parasitics
# ---------------------------------------------------------------------------

# Kit files come from the flow's setup, and every view of the level and of
# its hardened blocks from the views folder.
source [file join [file dirname [info script]] .. setup.tcl]

set mode   $::env(SIGNOFF_MODE)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS)

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach block $hardened_blocks {
  read_lef [file join $views $block.lef]
}

foreach file [corner_liberty $corner] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty [macro_liberty $master]
}
foreach block $hardened_blocks {
  read_liberty [file join $views ${block}_${mode}_$corner.lib]
}

read_verilog [file join $views $design.v]
link_design $design
read_spef [file join $views $design.spef]
read_sdc [file join $views ${design}_${mode}_$corner.sdc]
read_spef [file join $views $design.spef]

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "no $check path in $mode mode at the $corner corner"
  }
  set worst [lindex [lsort -real [lmap path $paths {sta::time_sta_ui [$path slack]}]] 0]
  puts [format "readback %s %s %s %s: %d endpoints, worst slack %.1f ps" \
    $design $mode $corner $check [llength $paths] $worst]
}
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -digits 1
