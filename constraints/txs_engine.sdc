# ---------------------------------------------------------------------------
# txs_engine.sdc - engine partition, functional and scan shift modes
# ---------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's libraries.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1111
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# The flow leaves scan_en free, so that placement and hold repair see both
# the shift and the capture paths. Sign-off holds it per mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is low in functional mode and high in scan shift
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Register files with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------------------
# Ports: drivers and loads
# ---------------------------------------------------------------------------

set clock_ports  [get_ports core_clk]
set reset_ports  [get_ports core_rst_n]
set south_inputs [get_ports {enq_valid enq_slot* enq_class* enq_dest* enq_sublinks* enq_bytes* mark_valid mark_slot*}]
set south_outputs [get_ports {enq_credit mark_credit}]
set north_inputs [get_ports {nom_granted sublink_avail* sublink_pref* reg_sel reg_write reg_addr* reg_wdata*}]
set north_outputs [get_ports {nom_valid nom_dest* nom_class* nom_bytes* nom_sublink* nom_mask* reg_ack reg_rdata*}]
set test_inputs  [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# Write the timing views with SDC_NO_DRIVERS set: a driving cell on the
# clock port would count into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $clock_ports $reset_ports $south_inputs $north_inputs $test_inputs]
}
set_load 4 [concat $south_outputs $north_outputs $test_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every signal between the levels leaves a register and enters one. The
# top's side holds the long wire, so it gets 650 ps of the cycle and the
# engine the rest. In scan shift every port has half the period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

if {$mode eq "shift"} {
  set interface_budget 5000
  set test_budget      5000
} else {
  set interface_budget 650
  set test_budget      100
}

# Reset and south: enqueue and mark streams, credit returns
set_input_delay  {*}$core_outside -max $interface_budget [concat $reset_ports $south_inputs]
set_input_delay  {*}$core_outside -min 0                 [concat $reset_ports $south_inputs]
set_output_delay {*}$core_outside -max $interface_budget $south_outputs
set_output_delay {*}$core_outside -min 0                 $south_outputs

# North: offers and outcomes, sublink state, register bus
set_input_delay  {*}$core_outside -max $interface_budget $north_inputs
set_input_delay  {*}$core_outside -min 0                 $north_inputs
set_output_delay {*}$core_outside -max $interface_budget $north_outputs
set_output_delay {*}$core_outside -min 0                 $north_outputs

# Scan ports carry no functional data. In functional mode they get a
# token budget, so that the scan enable tree is not sized for the cycle.
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs
