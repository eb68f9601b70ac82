# ECO 2: setup and hold of the paths through the changed nets, in one mode
# at both corners

set ::clock_tree_built 1
set stage_input $::env(PATHS_INPUT)
source [file dirname [info script]]/setup.tcl

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Changed nets from the patch's list
set names {}
set handle [open $::env(PATHS_NETS)]
while {[gets $handle line] >= 0} {
  set name [lindex [split [string trim $line]] 0]
  if {$name ne ""} {
    lappend names [string map {\\ {}} $name]
  }
}
close $handle
set nets {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "changed net $name is not in the timing graph"
  }
  lappend nets $net
}

set mode $::env(PATHS_MODE)
set report [open $::env(PATHS_FILE) w]
foreach {kind corner} {max ss min ff} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -through $nets -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report "$mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] no timed path through the changed nets"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s %s %s %.1f ps to %s" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
    [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -corner ss -through $nets -format full_clock_expanded -digits 1
report_checks -path_delay min -corner ff -through $nets -format full_clock_expanded -digits 1
