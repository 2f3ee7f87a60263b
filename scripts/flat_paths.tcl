# ---------------------------------------------------------------------------
# flat_paths.tcl - worst flat paths for reading
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_timing.tcl]

# All paths, then those that start at a register
set delay $::env(FLAT_PATH_DELAY)
report_checks -path_delay $delay -format full_clock_expanded -digits 1 \
  -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay $delay -format end -group_path_count 30
report_checks -path_delay $delay -from [all_registers -clock_pins] \
  -format full_clock_expanded -digits 1 -group_path_count 2
