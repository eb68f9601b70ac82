# Hand-off views of the final database: abstract, netlist and pin order

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/9_4_eco_func.odb
source [file dirname [info script]]/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Abstract
# The abstract writer blocks every layer in use over the whole die, the
# feedthrough bands on M7 included. Its M7 obstruction is replaced by the
# parts of the die outside the bands, over the full height.
set abstract $handoff_dir/megaclite_fec.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The bands are the second, fifth and eighth ninths of the die width. The
# floorplan's M7 blockages round their edges and lie up to 1 nm off these,
# so each band is opened over both.
set m7 [$tech findLayer M7]
set ninth [expr {[$die dx] / 9}]
set bands {}
foreach index {1 4 7} {
  set left [expr {[$die xMin] + $index * $ninth}]
  set right [expr {$left + $ninth}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box xMin] < $right && [$box xMax] > $left} {
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
    }
  }
  lappend bands $left $right
}

set m7_rects ""
set from [$die xMin]
foreach {left right} [concat $bands [$die xMax] [$die xMax]] {
  if {$left > $from} {
    append m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {double($from) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double($left) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set from $right
}

set handle [open $abstract]
set text [read $handle]
close $handle
set obs_start [string last "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "no OBS section in $abstract"
}
set pins_part [string range $text 0 $obs_start]
set obs_part [string range $text [expr {$obs_start + 1}] end]
if {[regsub {(\n\s*LAYER M7 ;\n)(\s*RECT[^\n]*\n)+} $obs_part "\\1$m7_rects" obs_part] != 1} {
  error "no M7 obstruction in $abstract"
}
set handle [open $abstract w]
puts -nonewline $handle $pins_part$obs_part
close $handle

# Netlist
# Fillers, decaps and taps have no signal pin and no function, so they are
# left out.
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
write_verilog -remove_cells $physical $handoff_dir/megaclite_fec.v

# Pin order
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list west $x south $y east [expr {$die_width - $x}] north [expr {$die_height - $y}]]
      set edge ""
      set nearest 1e9
      foreach {name distance} $distances {
        if {$distance < $nearest} {
          set edge $name
          set nearest $distance
        }
      }
      set offset [expr {$edge in {west east} ? $y : $x}]
      set rank [lsearch {west south east north} $edge]
      lappend pins [list $rank $offset [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}

set order [open $handoff_dir/megaclite_fec.pins w]
puts $order "# Pin order of megaclite_fec, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $order "#"
puts $order "# pin        port name, bus bits as name\[bit\]"
puts $order "# direction  input, output or inout"
puts $order "# edge       west, south, east or north"
puts $order "# layer      metal layer of the pin shape"
puts $order "# offset_um  centre of the pin along its edge, from the south end of the west and"
puts $order "#            east edges and from the west end of the south and north edges"
puts $order "# x_um y_um  centre of the pin from the die's lower-left corner"
puts $order "#"
puts $order "# Pins are listed by edge (west, south, east, north) in increasing offset. VDD and"
puts $order "# VSS are the M9 straps over the whole block and are given by the abstract only."
puts $order [format "%-18s %-9s %-5s %-5s %9s %9s %9s" pin direction edge layer offset_um x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
  lassign $pin rank offset name direction edge layer x y
  puts $order [format "%-18s %-9s %-5s %-5s %9.3f %9.3f %9.3f" $name $direction $edge $layer $offset $x $y]
}
close $order
