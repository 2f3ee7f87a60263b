# ---------------------------------------------------------------------------
# final.tcl - fill, final views, parasitics and timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_libraries
read_stage 5_3_eco
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Spacer cells of every threshold family, so that each gap is filled to
# the implant of its neighbours. Decap cells hold M1 shapes that can break
# spacing to wires already routed, so they stay out.
set fillers {}
foreach master [find_masters_of_type CORE_SPACER] {
  set name [$master getName]
  if {![string match DECAP* $name]} {
    lappend fillers $name
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
detailed_route -check_only -output_drc [file join $reports 6_final_drc.rpt]
set fill_faults [count_violations [file join $reports 6_final_drc.rpt]]
if {$fill_faults > 0} {
  error "$fill_faults router violations after fill, see [file join $reports 6_final_drc.rpt]"
}

# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage 6_final
write_verilog -remove_cells $fillers [file join $results 6_final.v]

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $results 6_final.spef]
foreach corner [session_corners] {
  read_spef -corner $corner [file join $results 6_final.spef]
}

report_core [file join $reports 6_final_core.rpt]
foreach clock $clock_port_names {
  report_clock_tree $clock [file join $reports 6_final_clock_$clock.rpt]
}
report_corner_timing [file join $reports 6_final_timing.rpt] 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 6_final_electrical.rpt]
