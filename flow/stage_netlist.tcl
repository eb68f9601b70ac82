# Netlist of a layout stage's database, for the equivalence check

set stage_input $::env(NETLIST_INPUT)
source [file dirname [info script]]/setup.tcl

# Taps, fillers and decaps have no signal pin and no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical [$master getName]
  }
}
puts "left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
