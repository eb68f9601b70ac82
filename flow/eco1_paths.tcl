# Paths into the changed registers, for the ECO 1 stages after routing

# Changed registers' data pins
set handle [open $::env(ECO1_REGISTERS)]
set endpoints {}
foreach name [split [string trim [read $handle]] "\n"] {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {[llength $pin] != 1} {
    error "changed register $name has no D pin in the layout"
  }
  lappend endpoints $pin
}
close $handle

proc worst_changed {kind} {
  set worst 1e9
  foreach pin $::endpoints {
    set worst [expr {min($worst, [get_property $pin slack_$kind])}]
  }
  return $worst
}

# Paths of the change and the design's worst slack, with reports
proc report_changed {stage label} {
  global endpoints reports_dir
  report_checks -path_delay max -corner ss -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports_dir/${stage}_${label}_setup.rpt
  report_checks -path_delay min -corner ff -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports_dir/${stage}_${label}_hold.rpt
  set setup [worst_changed max]
  set hold [worst_changed min]
  puts [format "%s %s: changed paths setup %.1f ps, hold %.1f ps; design setup %.1f ps, hold %.1f ps" \
    $stage $label $setup $hold [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return [list $setup $hold]
}
