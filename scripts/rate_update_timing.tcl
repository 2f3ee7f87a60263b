# ---------------------------------------------------------------------------
# rate_update_timing.tcl - slack of the rate lanes' update stage
# ---------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/timing.tcl

read_libraries
read_stage 6_final
set ::clock_tree_built 1
read_constraints
read_spef [file join $results 6_final.spef]

# Paths that start at a lane's update registers: the update logic, its
# forwarding into itself and the write register
foreach lane {0 1} {
  puts "lane $lane"
  report_checks -from [get_cells "u_rate.u_lane_$lane.update_*"] -path_delay max \
    -format end -group_path_count 3
  report_checks -from [get_cells "u_rate.u_lane_$lane.update_*"] -path_delay max -digits 1
}
