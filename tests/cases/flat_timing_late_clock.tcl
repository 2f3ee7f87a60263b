# Deliberate bad input: one engine register's clock arrives 150 ps late (FLAT_EXTRA=tests/cases/flat_timing_late_clock.tcl)
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match u_engine_0/* [get_full_name $pin]]} {
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 150
