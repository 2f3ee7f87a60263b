# ---------------------------------------------------------------------------
# mode_constraints.tcl - constraints of a level in one mode and corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] mode.tcl]

read_libraries
read_stage 6_final
read_mode_constraints [file join $results 6_final.spef]
write_sdc -digits 6 $::env(VIEW_SDC)
