# ---------------------------------------------------------------------------
# readback_supplies.tcl - a level's netlist with supply connections
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. setup.tcl]

set views $::env(VIEWS)

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach block $hardened_blocks {
  read_lef [file join $views $block.lef]
}

# Connections only: the kit's SRAM views name no supply pins, so a reader
# with timing views would drop the macros' supply connections
suppress_message ORD 2011
read_verilog [file join $views $design.pg.v]
link_design $design

# Every supply pin of every instance on the net of its own name
set loose {}
set pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [$mterm getName]} {
      lappend loose "[$inst getName]/[$mterm getName]"
    }
  }
}
if {$loose ne {}} {
  error "[llength $loose] of $pins supply pins off their nets, such as [lrange $loose 0 4]"
}
puts "readback $design supplies: [llength [[block] getInsts]] instances, $pins supply pins, each on its net"
