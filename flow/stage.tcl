# Procedures shared by the stages after placement

# Mode pins free
# Under case analysis the buffer trees of the mode pins count as constant,
# and repair and reports pass them by, though their slew and load are
# limits in every mode. The pins are freed for the given commands and then
# held at the values that the loaded constraints gave them.
proc with_mode_pins_free {commands} {
  set held {}
  foreach name {test_mode scan_en bist_en} {
    set port [get_ports $name]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set held $name $value
      unset_case_analysis $port
    }
  }
  uplevel 1 $commands
  dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# Electrical repair
# A slew margin of 5% covers the difference between our extraction and
# sign-off's.
proc repair_electrical {} {
  with_mode_pins_free {
    repair_design -slew_margin 5
  }
}

# Figures and path reports at the end of a stage
proc report_stage {stage} {
  global reports_dir block

  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1

  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $reports_dir/${stage}_setup.rpt
  report_checks -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $reports_dir/${stage}_setup_endpoints.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $reports_dir/${stage}_hold.rpt
  report_checks -path_delay min -corner ff -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $reports_dir/${stage}_hold_endpoints.rpt
  with_mode_pins_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
      > $reports_dir/${stage}_electrical.rpt
  }

  # Cells by kind and threshold voltage
  set flavors {R 0 L 0 SL 0}
  set hold_buffers 0
  set hold_area 0
  set cell_area 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      continue
    }
    dict incr flavors $flavor
    set area [expr {[$master getArea] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
  dict for {flavor count} $flavors {
    puts [format "cells %-2s %6d  %4.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" \
    $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
}
