# Timing of the final database in one mode, with extracted wires

set ::clock_tree_built 1
set stage_input $::env(TIMING_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
check_setup -verbose > $reports_dir/final_$::env(TIMING_MODE)_check_setup.rpt
report_stage final_$::env(TIMING_MODE)
