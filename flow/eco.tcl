# Timing repair on the routed block, with extracted wires

# The stage runs once for each mode, with that mode's constraints loaded.
set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

set stage $::env(ECO_STAGE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules -for_timing
puts "routed, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair
# Fillers come out so that new and resized cells find room. The wires of
# every net that repair touches are routed again from the updated global
# routes, and all other wires stay.
remove_fillers
global_route -start_incremental
repair_electrical

# Setup repair keeps every buffer, hold buffers of every mode included
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt

detailed_route -output_drc $reports_dir/${stage}_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/${stage}_antenna.rpt

# Fill
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L
  DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -check_only -output_drc $reports_dir/${stage}_drc_filled.rpt

report_spares $stage
write_db $results_dir/$stage.odb
write_def $results_dir/$stage.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $results_dir/$stage.v

extract_parasitics -ext_model_file $rc_rules -for_timing
report_stage $stage
