# Clock trees of clk and pclk, then setup and hold repair on them

set stage_input $::env(RESULTS_DIR)/5_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

# Clock structure
# clk feeds the four root gates of the shift groups and the two flops of
# the shift-enable counter. pclk reaches the APB domain through the clock
# mux, whose other input is group 3. The gates and the mux are the clock
# structure of the specification, so repair may neither resize nor remove
# them.
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 4} {
  error "expected 4 root clock gates, found [llength $root_gates]"
}
set apb_mux [get_cells -hierarchical *u_apb_mux.u_select]
if {[llength $apb_mux] != 1} {
  error "expected one APB clock mux, found [llength $apb_mux]"
}
foreach gate $root_gates {
  set_dont_touch [$gate getName]
}
set_dont_touch [get_full_name $apb_mux]

# Clock wires
# The tree is routed on M5 and above, so it is estimated with M5's values
# rather than the platform's average clock wire.
set_wire_rc -clock -layer M5

# Trees
# Port budgets count from the mean clock arrival, so skew is bounded to
# keep the registers at the ports near it. The SRAM clock pins stay on the
# gated nets: the builder takes them as sinks of their group's tree and
# gives each its own leaf buffer, so they are clocked with the registers.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R \
  -max_skew 40 -no_gate_clones

# The builder stops at the APB clock mux and would leave its 66 registers
# on the mux cell alone, so the mux output gets a tree of its own.
set apb_clock_net [get_nets -of_objects [get_pins -of_objects $apb_mux -filter "direction == output"]]
clock_tree_synthesis -clk_nets [get_full_name $apb_clock_net] -buf_list $clock_buffers \
  -max_skew 40 -no_gate_clones

# Tree as built, with ideal port budgets
estimate_parasitics -placement
puts "after the tree"
foreach corner {ss ff} {
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM clock arrivals
set macro_report [open $reports_dir/6_cts_macro_clocks.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    with_output_to_variable text {report_arrival -scene ss -digits 1 $pin}
    puts $macro_report "[get_full_name $pin]\n$text"
  }
}
close $macro_report

# Port budgets on the built tree
# The constraints measure the mean clock arrival at the registers once the
# tree stands, and count the port delays from it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair at both corners
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

global_connect
write_db $results_dir/6_cts.odb

estimate_parasitics -placement
report_stage 6_cts
