# ---------------------------------------------------------------------------
# netlist.tcl - final netlist of a level with supply connections
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]

read_stage 6_final

# The same spacer cells as the final netlist leaves out
set fillers {}
foreach master [find_masters_of_type CORE_SPACER] {
  set name [$master getName]
  if {![string match DECAP* $name]} {
    lappend fillers $name
  }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(VIEW_NETLIST)
