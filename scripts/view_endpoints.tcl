# ---------------------------------------------------------------------------
# view_endpoints.tcl - endpoint list of a view read-back session
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib views readback_timing.tcl]

set out [open $::env(ENDPOINTS_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s %.1f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
close $out
