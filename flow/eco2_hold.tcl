# Hold slack at the fast corner of every timed endpoint in one mode, as the
# final timing extracts it, for ECO 2's comparison with its base

set ::clock_tree_built 1
set stage_input $::env(HOLD_INPUT)
source [file dirname [info script]]/setup.tcl

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(HOLD_FILE)
