# Timing-driven placement with the scan chains stitched

set stage_input $::env(RESULTS_DIR)/4_stitch.odb
source [file dirname [info script]]/setup.tcl

set_global_routing_layer_adjustment M2-M7 0.25

# Global placement
global_placement -timing_driven -skip_initial_place -density 0.70

# Electrical repair
# scan_en is held low by case analysis in functional mode, and repair
# leaves such nets alone. It is freed for this step so that the scan
# enable pins of all flops get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair before the clock tree, with ideal clocks
estimate_parasitics -placement
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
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

# Threshold voltage mix of the standard cells
set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
check_setup -verbose > $reports_dir/5_place_check_setup.rpt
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
