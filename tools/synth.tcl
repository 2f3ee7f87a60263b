# ---------------------------------------------------------------------------
# synth.tcl - gatesyn synthesis of one level at the slow corner
# ---------------------------------------------------------------------------

# Settings come from tools.mk through the environment.
set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set sources    $::env(SYNTH_FILES)
set sdc        $::env(SYNTH_SDC)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set box_libs   [expr {[info exists ::env(SYNTH_BOX_LIBS)] ? $::env(SYNTH_BOX_LIBS) : ""}]
set resets     [expr {[info exists ::env(SYNTH_RESETS)] ? $::env(SYNTH_RESETS) : ""}]
set threads    [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.04}]
set platform   $::env(FLOW_HOME)/platforms/asap7

file mkdir $out
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT first, since the first library read gives the units (ps, fF).
# Macros come last: their views are in ns and pF.
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $box_libs {
  read_liberty $view
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Flops without a scan twin, the scan flops that the flow swaps in, and
# latches, which the design does not use
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* DFFLQNx*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_layout_estimate -figures [list leak_price $leak_price]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off and the
# equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
  set_reset_inputs $resets
}

set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Register groups of eight bits or more with one enable get a clock gate.
# Its test enable is tied low here and joined to scan_en with the chains.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# ---------------------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------------------

synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v

report_cell_usage -flat
report_checks -path_count 10
report_results
