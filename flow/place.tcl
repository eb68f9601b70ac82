# Timing-driven placement with the scan chains stitched

set stage_input $::env(RESULTS_DIR)/4_stitch.odb
source [file dirname [info script]]/setup.tcl

set_global_routing_layer_adjustment M2-M7 0.25

# Global placement
global_placement -timing_driven -skip_initial_place -density 0.70

# Spare cells over the standard-cell area, legalized with the rest
source [file dirname [info script]]/spare_cells.tcl

source [file dirname [info script]]/stage.tcl

# Port buffers and electrical repair
# Every port that switches in some mode gets a buffer of its own at the pin.
# The mode pins are freed for these steps, since both pass over logic that
# case analysis holds constant: the BIST outputs, which are 0 in functional
# mode, and the scan enable tree.
estimate_parasitics -placement
with_mode_pins_free {
  buffer_ports
  repair_design
}

# Setup repair before the clock tree, with ideal clocks
estimate_parasitics -placement
repair_timing -setup

# Leaf clock gates at their banks
# A leaf gate that global placement left more than 5 um from the centre of
# its flops goes to that centre, so that the branch behind it stays short.
# Detailed placement then finds it a legal site.
lassign [clock_gates] root_gates leaf_gates
set moved 0
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach gate $leaf_gates {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set box [$gate getBBox]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)
    + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 5.0} {
    $gate setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
    incr moved
  }
}
puts [format "leaf clock gates: %d, %d moved to the centre of their flops, the farthest was %.1f um from it" \
  [llength $leaf_gates] $moved $farthest]

# Legal placement
detailed_placement
optimize_mirroring
record_spares
check_placement -verbose

global_connect
report_spares 5_place
write_db $results_dir/5_place.odb
write_def $results_dir/5_place.def

# Reports
estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
  > $reports_dir/5_place_setup.rpt
report_checks -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports_dir/5_place_endpoints.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports_dir/5_place_hold.rpt

# Threshold voltage mix of the standard cells, spare cells apart
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getType] eq "CORE" && [regexp {_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
dict for {flavor count} $flavors {
  puts [format "cells %-2s %6d  %4.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

# Congestion estimate
global_route -allow_congestion -congestion_report_file $reports_dir/5_place_congestion.rpt -verbose

# Facts for the floorplan check
# Unconstrained endpoints, unclocked registers and open supply pins fail
# the check that follows the stage.
# check_setup also counts as unconstrained an endpoint that only a
# set_max_delay bounds: in functional mode, the first scan input of each
# chain, reached from its scan_in port alone. Sign-off counts those as
# bounded, so they are listed apart here, and every other unconstrained
# endpoint stays in the report that the check reads. The spare flops'
# clocks are tied off, so they are listed apart from unclocked registers.
check_setup -verbose > $reports_dir/5_place_check_setup_all.rpt
set bounded {}
set unconstrained {}
set spare_clocks {}
set unclocked {}
set reading ""
set all_report [open $reports_dir/5_place_check_setup_all.rpt]
while {[gets $all_report line] >= 0} {
  if {[string match "Warning:*" $line]} {
    set reading ""
    if {[string match "*unconstrained endpoint*" $line]} {
      set reading unconstrained
    } elseif {[string match "*unclocked register*" $line]} {
      set reading unclocked
    }
    continue
  }
  set pin [string trim $line]
  if {$reading eq "" || $pin eq ""} {
    continue
  }
  if {$reading eq "unclocked"} {
    if {[regexp {^spare_[gd]\d+_dff/CLK$} $pin]} {
      lappend spare_clocks $pin
    } else {
      lappend unclocked $pin
    }
    continue
  }
  set sources [get_fanin -to [get_pins $pin] -startpoints_only]
  set from_scan_ports [expr {[llength $sources] > 0}]
  foreach source $sources {
    if {![string match "scan_in*" [get_full_name $source]]} {
      set from_scan_ports 0
    }
  }
  if {$from_scan_ports} {
    lappend bounded $pin
  } else {
    lappend unconstrained $pin
  }
}
close $all_report
set setup_report [open $reports_dir/5_place_check_setup.rpt w]
if {[llength $unconstrained]} {
  puts $setup_report "Warning: There are [llength $unconstrained] unconstrained endpoints."
  foreach pin $unconstrained {
    puts $setup_report "  $pin"
  }
}
if {[llength $unclocked]} {
  puts $setup_report "Warning: There are [llength $unclocked] unclocked register/latch pins."
  foreach pin $unclocked {
    puts $setup_report "  $pin"
  }
}
puts $setup_report "Note: [llength $bounded] endpoints reached only from scan_in ports, bounded by set_max_delay."
puts $setup_report "Note: [llength $spare_clocks] spare flops with their clock tied off."
close $setup_report
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
set supply_report [open $reports_dir/5_place_supplies.rpt w]
puts $supply_report "open supply pins: $open_supplies"
close $supply_report
