# Global and detailed routing, fill and the routed netlist

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/7_3_bist.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Global route
# Signals use M2 to M7. The M7 feedthrough bands are routing blockages of
# the floorplan, so no route enters them.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports_dir/8_route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
puts "global route before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_electrical

# Setup repair keeps every buffer, hold buffers of every mode included. It
# aims at 100 ps in hand: with a small margin a run that reaches global route
# just above it is left unrepaired, and the final slack then follows the
# placement's noise rather than the design.
repair_timing -setup -setup_margin 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/8_route_congestion_repaired.rpt

# Overflow
# The router stops at once where an edge between gcells has no free track
# left. Edges that only eat into the 25% reserve are listed in the
# congestion report, and their count is the overflow figure of the run.
set congestion [open $reports_dir/8_route_congestion_repaired.rpt]
set overflow_edges [regexp -all -line {^violation type:} [read $congestion]]
close $congestion
puts "gcell edges over the routing reserve: $overflow_edges"

estimate_parasitics -global_routing
puts "global route after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Antennas
check_antennas -report_file $reports_dir/8_route_antenna_global.rpt

# Detailed route
detailed_route -output_drc $reports_dir/8_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/8_route_antenna.rpt

# Fill
# Fillers and decaps go into every gap of the rows after routing. Their
# only metal is the rails, which the router has kept clear. Each gap takes
# the threshold voltage of the cells beside it, so all three flavours are
# offered.
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L
  DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -check_only -output_drc $reports_dir/8_route_drc_filled.rpt

report_spares 8_route
write_db $results_dir/8_route.odb
write_def $results_dir/8_route.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $results_dir/8_route.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 8_route
