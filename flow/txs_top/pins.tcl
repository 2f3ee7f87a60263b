# ---------------------------------------------------------------------------
# pins.tcl - top pins by edge
# ---------------------------------------------------------------------------

# The floorplan places the pins on their edges, and the placement stage
# places them again along the same edges once the cells have settled, so
# that each east pin lies beside its register in the east strip. Every
# bound comes from the database, so both stages give the same ranges.
proc place_level_pins {} {
  global engine_pattern descriptor_pattern mark_pattern halo_y_um
  set core     [[block] getCoreArea]
  set die      [[block] getDieArea]
  set m5_pitch [to_um [[routing_layer M5] getPitch]]
  set margin_x [to_um [$core xMin]]
  set margin_y [to_um [$core yMin]]
  set core_top [to_um [$core yMax]]
  set core_right [to_um [$core xMax]]
  set middle_x [snap_down [expr {[to_um [$die dx]] / 2}] $m5_pitch]

  set engines [find_macros txs_engine $engine_pattern 4]
  set engine_west [to_um [$die xMax]]
  foreach engine $engines {
    set engine_west [expr {min($engine_west, [to_um [[$engine getBBox] xMin]])}]
  }
  lassign [macro_size [lindex $engines 0]] engine_width engine_height
  set tables_top 0.0
  foreach table [concat [find_macros fakeram_256x64 $descriptor_pattern 1] \
                        [find_macros fakeram_256x64 $mark_pattern 1]] {
    set tables_top [expr {max($tables_top, [to_um [[$table getBBox] yMax]])}]
  }

  # Clock in the middle of the south edge, below the two inner engines
  place_pin -pin_name core_clk -layer M5 -location [list $middle_x 0] -force_to_die_boundary

  # Descriptors enter on the west edge above the tables, marks at the west
  # end of the south edge
  constrain_pins left [expr {$tables_top + $halo_y_um}] $core_top {enq_*}
  constrain_pins bottom $margin_x [expr {$engine_west + $engine_width / 2}] {mark_*}
  constrain_pins right $margin_y $core_top {grant_* credit_*}
  constrain_pins top $margin_x $core_right {apb_*}
  constrain_pins bottom [expr {$engine_west + $engine_width / 2}] $core_right \
    {core_rst_n scan_en scan_in*}
  constrain_pins top $margin_x $core_right {scan_out*}
  place_pins -hor_layers M4 -ver_layers M5
}
