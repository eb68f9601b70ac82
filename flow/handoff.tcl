# Hand-off views of the final database: abstract, parasitics, netlist and pin order

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/9_4_eco_func.odb
source [file dirname [info script]]/setup.tcl

set handoff_dir $results_dir/handoff
file mkdir $handoff_dir

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/megaclite_fec.lef

# Parasitics and netlist
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/megaclite_fec.spef
write_verilog $handoff_dir/megaclite_fec.v

# Pin order
# One line a pin: edge, layer and centre in um, sorted along each edge.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list \
        west [expr {$x - [$die xMin] / double($dbu)}] \
        east [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        north [expr {[$die yMax] / double($dbu) - $y}]]
      set edge west
      set nearest 1e9
      foreach {name distance} $distances {
        if {$distance < $nearest} {
          set edge $name
          set nearest $distance
        }
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set order [open $handoff_dir/megaclite_fec.pins w]
puts $order "# edge position_um pin layer x_um y_um"
foreach pin [lsort -index 0 [lsort -index 1 -real $pins]] {
  lassign $pin edge along name layer x y
  puts $order [format "%-5s %9.3f %-18s %s %9.3f %9.3f" $edge $along $name $layer $x $y]
}
close $order
