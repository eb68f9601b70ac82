# ECO 1, placement of the new cells with every other cell held

set ::clock_tree_built 1
set stage_input $::env(ECO1_INPUT)
source [file dirname [info script]]/setup.tcl

remove_fillers

set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  }
}
puts "cells to place: [llength $new_cells]"

# Start locations
# Each new cell starts at the mean of the cells that drive its inputs and
# that its output drives, the placed ones from the start and the new ones as
# they settle. A few rounds pull a cone in between its leaf registers and
# its endpoint.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $insts {
    if {[info exists ::location($inst)]} {
      lassign $::location($inst) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set location($inst) [$inst getLocation]
  }
}
foreach inst $new_cells {
  set is_new($inst) 1
  set connected($inst) [neighbours $inst]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set centre [centre $connected($inst)]
    if {$centre ne ""} {
      set location($inst) $centre
    }
  }
}
foreach inst $new_cells {
  if {![info exists location($inst)]} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  lassign $location($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legal placement
# Every cell of the release layout is locked for the legalizer and then
# given back its own status, so only the new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set report [open $reports_dir/eco1_2_place.rpt w]
set dbu [$block getDbUnitsPerMicron]
set worst 0.0
foreach inst $new_cells {
  lassign $location($inst) x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set worst [expr {max($worst, $distance)}]
  puts $report [format "%-16s %-24s %8.3f %8.3f  moved %6.3f um" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $distance]
}
close $report
puts [format "new cells placed: %d, largest move from the start location %.1f um" [llength $new_cells] $worst]

global_connect
write_db $results_dir/eco1_2_place.odb
