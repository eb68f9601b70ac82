# Setup at the slow corner of every path from the event_block register, in
# functional mode, one line for each endpoint

set ::clock_tree_built 1
set stage_input $::env(PATHS_INPUT)
source [file dirname [info script]]/setup.tcl

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set source [get_cells -quiet {u_apb_regs.u_event_block.g_bit[0].bit_q$_SDFF_PP0_}]
if {[llength $source] != 1} {
  error "no event_block register in the timing graph"
}
set paths [find_timing_paths -path_delay max -corner ss -from $source -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set report [open $::env(PATHS_FILE) w]
foreach path $paths {
  puts $report [format "%.1f %s" [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "paths from event_block: [llength $paths]"
report_checks -path_delay max -corner ss -from $source -format full_clock_expanded -digits 1
