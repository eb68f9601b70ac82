# ECO 1, timing of the final database in one mode, with extracted wires

set ::clock_tree_built 1
set stage_input $::env(ECO1_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/eco1_paths.tcl

set mode $::env(ECO1_MODE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
check_setup -verbose > $reports_dir/eco1_timing_${mode}_check_setup.rpt
report_stage eco1_timing_$mode

lassign [report_changed eco1_timing_$mode final] setup hold
if {$setup < 0 || $hold < 0} {
  error "a changed path misses timing in mode $mode (setup $setup ps, hold $hold ps)"
}
