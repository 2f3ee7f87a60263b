# ---------------------------------------------------------------------------
# mode.tcl - constraints of one sign-off mode, read as sign-off reads them
# ---------------------------------------------------------------------------

# The mode's SDC files in order, with SIGNOFF_MODE set by the caller. The
# parasitics go in first, so that the port budgets count from a register
# chosen on the routed tree, and again afterwards, because a load that the
# constraints set is timed wrongly until they are read again.
proc read_mode_constraints {parasitics} {
  global platform
  read_spef $parasitics
  set ::clock_tree_built 1

  utl::teeStringBegin
  foreach file $::env(SDC) {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]

  # The mode's case analysis reaches the scan_en pins of hardened blocks,
  # whose views were written without a mode, as sign-off reads them, and
  # cannot resolve it inside (STA-3793). That warning and the kit's note on
  # its fast XOR arcs (STA-1122) are let through. Any other warning stops
  # the session, as in the flow.
  set warnings {}
  foreach line [regexp -all -inline -line {^\[WARNING [^\n]*} $messages] {
    if {![regexp {STA-(1122|3793)} $line]} {
      lappend warnings $line
    }
  }
  if {$warnings ne {}} {
    error "[llength $warnings] warnings in $::env(SDC): [join $warnings {; }]"
  }

  source [file join $platform setRC.tcl]
  set_level_wire_values
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_spef $parasitics
}
