# ---------------------------------------------------------------------------
# floorplan.tcl - engine outline, macro columns, pins and grid
# ---------------------------------------------------------------------------

set tap_master   [find_tap_master $tap_vt_tag]
set site         [$tap_master getSite]
set site_width   [to_um [$site getWidth]]
set row_height   [to_um [$site getHeight]]
set m4_pitch     [to_um [[routing_layer M4] getPitch]]
set margin_x     [expr {8 * $site_width}]
set margin_y     [expr {2 * $row_height}]

# ---------------------------------------------------------------------------
# Macros by function
# ---------------------------------------------------------------------------

set backlog      [find_macros fakeregfile_128x64 $backlog_pattern 4]
set rate_state   [find_macros fakeregfile_128x64 $rate_pattern 2]
set active_list  [find_macros fakeregfile_64x64 $active_pattern 2]

lassign [macro_size [lindex $backlog 0]] wide_width wide_height
lassign [macro_size [lindex $active_list 0]] narrow_width narrow_height

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Macro pins sit 60 nm above a multiple of 144 nm in the macro, so a macro
# whose base is on the M4 pitch has every pin on an M4 track.
set column_base  [snap_up $margin_y $m4_pitch]
set west_column  [expr {4 * $wide_height}]
set east_column  [expr {2 * $wide_height + 2 * $narrow_height}]

# The outline is the one frozen with the RTL, so that later netlists fit
# inside it. Utilization follows from the netlist.
set die_width    $die_width_um
set die_height   $die_height_um
set core_width   [expr {$die_width - 2 * $margin_x}]
set core_height  [expr {$die_height - 2 * $margin_y}]
if {$core_height < $column_base - $margin_y + max($west_column, $east_column) + $halo_y_um} {
  error "core of $core_height um is lower than its macro columns"
}

# Both columns stand on the south edge and end below the north edge, so
# their rows are lost over their own height alone, halo included.
set cell_area    [scan_cell_area]
set west_blocked [expr {($wide_width + $halo_x_um) * ($west_column + $halo_y_um)}]
set east_blocked [expr {(max($wide_width, $narrow_width) + $halo_x_um) * ($east_column + $halo_y_um)}]
set utilization  [expr {$cell_area / ($core_width * $core_height - $west_blocked - $east_blocked)}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks
puts [format "engine %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area [expr {100 * $utilization}]]

# ---------------------------------------------------------------------------
# Macro columns
# ---------------------------------------------------------------------------

# Macro pins are M4 squares, entered along their M4 tracks: no M3 or M5
# track may cross them.
set across_pins  {M3 M5}

# West: backlog banks 0 to 3 from the south, mirrored so pins face east
set west_x       [clear_pin_x [[lindex $backlog 0] getMaster] MY $margin_x 1 $site_width $across_pins]
place_column $backlog $west_x $column_base MY $m4_pitch

# East: rate state at the south beside the rate lanes, active lists on top
# of it toward the scheduler, pins facing west
set core_right   [expr {$margin_x + $core_width}]
set east_x       [snap_down [expr {$core_right - $wide_width}] $site_width]
foreach macro [concat $rate_state $active_list] {
  set east_x [clear_pin_x [$macro getMaster] R0 $east_x -1 $site_width $across_pins]
}
place_column [concat $rate_state $active_list] $east_x $column_base R0 $m4_pitch

# ---------------------------------------------------------------------------
# Scan registers and taps
# ---------------------------------------------------------------------------

swap_scan_flops $scan_enable_port
insert_taps $tap_distance_um $halo_x_um $halo_y_um

# ---------------------------------------------------------------------------
# Rows above the columns
# ---------------------------------------------------------------------------

# The core straps stop short of the macros' grid, so over a column's halo
# the rails of the first row above it reach no strap of their own and feed
# their cells from the next strap beyond the halo. At 13 um from it the
# drop there passed the engine's 1% share, so that row holds its taps and
# end caps only.
foreach column [list $backlog [concat $rate_state $active_list]] {
  set top   [[lindex $column end] getBBox]
  set row_y [to_dbu [expr {$margin_y + [snap_up [expr {[to_um [$top yMax]] + $halo_y_um - $margin_y}] $row_height]}]]
  set row_t [expr {$row_y + [to_dbu $row_height]}]
  set x0    [to_dbu [expr {max([to_um [$top xMin]] - $halo_x_um, $margin_x)}]]
  set x1    [to_dbu [expr {min([to_um [$top xMax]] + $halo_x_um, $margin_x + $core_width)}]]
  set fixed {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $row_t && [$box yMax] > $row_y && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set from $x0
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span left right
    if {$left > $from} {
      odb::dbBlockage_create [block] $from $row_y $left $row_t
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < $x1} {
    odb::dbBlockage_create [block] $from $row_y $x1 $row_t
  }
  puts [format "row above %s: %.3f to %.3f um at %.3f um kept for %d taps and end caps" \
    [[lindex $column end] getName] [to_um $x0] [to_um $x1] [to_um $row_y] [llength $fixed]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Signal pins stay where release 1.1 placed them, over the logic between
# the columns, since the die's integration is laid out to them
place_table_pins [file join $flow_dir .. doc pins_$level.csv]

# ---------------------------------------------------------------------------
# Product rules and grid
# ---------------------------------------------------------------------------

apply_product_rules

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M2 M5}

# Macro supply pins are M4 rails: M5 straps over each macro reach them.
# At twice this pitch the drop at the macros passed the 1% limit.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo_x_um $halo_y_um $halo_x_um $halo_y_um]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
pdngen -failed_via_report [file join $reports 2_floorplan_failed_vias.rpt]

# Supply pins: least-width M6 pairs every eighth reserved track
add_track_straps $supply_top_layer M5 VIA56 $reserved_every 2 8
check_straps_off_reserved $supply_top_layer $reserved_every

