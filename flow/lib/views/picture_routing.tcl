# ---------------------------------------------------------------------------
# picture_routing.tcl - placed cells and signal routing of a level
# ---------------------------------------------------------------------------

set platform [file join $::env(FLOW_HOME) platforms asap7]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Longest signal nets
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Only the longest nets keep their wires, in this session alone: the whole
# routing of a dense level draws as a solid field at this size.
set kept $::env(PICTURE_NETS)
if {$kept > 0} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend spans [list [net_span $net] $net]
    }
  }
  foreach pair [lrange [lsort -integer -decreasing -index 0 $spans] $kept end] {
    set wire [[lindex $pair 1] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Cells and signal wires from M2 up, without the supply grid, the clock
# network, fill, taps and the M1 pin access
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Nets/Clock false}
  {Instances/Physical/* false}
  {Misc/Instances/Pins false}
  {Layers/M1 false}
  {Layers/V1 false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_PNG)
