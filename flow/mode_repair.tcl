# Repair in one test mode on the functional trees

# The test modes share the functional clock trees. Each gets its own pass
# with its own constraints: shift for hold between the staggered group
# clocks, capture for hold with all groups together, and memory BIST for
# the paths through the SRAM wrappers' test multiplexers, which functional
# mode holds constant.
set ::clock_tree_built 1
set stage_input $::env(MODE_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

set stage $::env(MODE_STAGE)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "$stage before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_gate_checks ${stage}_before

# Setup repair keeps every buffer, so that the hold buffers of the other
# modes stay in place.
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

global_connect
report_spares $stage
write_db $results_dir/$stage.odb

estimate_parasitics -placement
report_stage $stage
