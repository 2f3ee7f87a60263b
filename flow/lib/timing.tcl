# ---------------------------------------------------------------------------
# timing.tcl - timing summaries of a stage
# ---------------------------------------------------------------------------

proc path_start_pin {path_end} {
  return [[[$path_end path] start_path] pin]
}

# Cells between the launching register or port and the capturing one
proc path_stages {path_end} {
  set start [get_full_name [path_start_pin $path_end]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      lappend cells [get_full_name $inst]
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  return [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
}

proc report_placed_timing {file count} {
  set channel [open $file w]
  puts $channel "corner [session_corners], setup"
  puts $channel [format "  worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "  tns         %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "  failing endpoints %d" [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
  puts $channel ""
  puts $channel [format "%9s %6s  %-52s %s" slack stages startpoint endpoint]
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [path_stages $path_end] \
      [get_full_name [path_start_pin $path_end]] [get_full_name [$path_end pin]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $channel [format "%9.1f %6d  %-52s %s" {*}$row]
  }
  close $channel
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $file
  report_design_area >> $file
  puts [read [set in [open $file]] 4000]
  close $in
}

# Endpoints without a check, registers without a clock and ports without a
# delay stop the stage. Once port delays follow a register of the tree, the
# timer also lists input ports that drive nothing (reserved and ignored
# bits) as unconstrained endpoints; they carry no path and are noted apart.
proc check_constrained {file} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay}
  set kept {}
  set unloaded {}
  set heading ""
  set listed {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set bterm [[block] findBTerm $name]
      if {[string match *unconstrained* $heading] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        lappend unloaded $name
      } else {
        lappend listed $line
      }
    } elseif {[string trim $line] ne ""} {
      if {$listed ne {}} {
        lappend kept $heading {*}$listed
      }
      set heading $line
      set listed {}
    }
  }
  if {$listed ne {}} {
    lappend kept $heading {*}$listed
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept "\n"]
  if {$unloaded ne {}} {
    puts $channel "\nInput ports that drive nothing: [join $unloaded]"
  }
  close $channel
  if {$kept ne {}} {
    error "constraints leave gaps, see $file: [string range [join $kept { }] 0 400]"
  }
  puts "every endpoint, register and port constrained"
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one side
# (max for setup, min for hold) at one corner, in the session's unit
proc corner_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc report_corner_timing {file count} {
  set channel [open $file w]
  puts $channel [format "%-8s %-6s %10s %12s %8s" corner check "worst ps" "total ps" failing]
  foreach corner [session_corners] {
    foreach {side check} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total failing
      puts $channel [format "%-8s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
    }
  }
  puts $channel ""
  set slow [lindex [session_corners] 0]
  set fast [lindex [session_corners] end]
  with_output_to_variable text {report_checks -scenes $slow -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -format end -digits 1}
  puts $channel $text
  with_output_to_variable text {report_checks -scenes $fast -path_delay min -group_path_count $count \
    -endpoint_path_count 1 -format end -digits 1}
  puts $channel $text
  with_output_to_variable text {report_checks -scenes $slow -path_delay max -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1}
  puts $channel $text
  close $channel
  set in [open $file]
  puts [read $in 3000]
  close $in
}

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------

# The router's own lines on usage and overflow, kept from its log. A route
# that ends with overflow stops the stage.
proc report_congestion {route_log file} {
  set keep {}
  set in_table 0
  foreach line [split $route_log "\n"] {
    if {[string match {*GRT-0096*} $line]} {
      set in_table 1
    }
    if {$in_table || [regexp {GRT-(9038|9011|0018)} $line]} {
      lappend keep $line
    }
    if {$in_table && [string match Total* $line]} {
      set in_table 0
    }
  }
  set channel [open $file w]
  puts $channel [join $keep "\n"]
  close $channel
  puts [join $keep "\n"]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} [join $keep "\n"] -> overflow] || $overflow > 0} {
    error "global routes end with overflow, see $file"
  }
}
