# ---------------------------------------------------------------------------
# picture.tcl - layout picture of a level from its DEF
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

# Macros and blocks always, without the supply grid or fill. A placed level
# shows its cells. A routed one shows the wires of its clock network
# instead, since its dense cells and signal wires draw as noise at this
# size and make a large file.
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
}
if {$::env(PICTURE_VIEW) eq "cells"} {
  lappend options {{Misc/Detailed view} true}
} elseif {$::env(PICTURE_VIEW) eq "clock"} {
  lappend options {Nets/Signal false} {Instances/StdCells/* false} {Layers/* false}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend options [list Layers/$layer true]
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE_PNG)
