# ECO 1, routing of the nets whose pins changed

set ::clock_tree_built 1
set stage_input $::env(ECO1_INPUT)
source [file dirname [info script]]/setup.tcl

set handle [open $::env(ECO1_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# Global route of the touched nets
# The patch and the placement ran in earlier sessions. The touched nets
# lose their wires inside the incremental session, which routes them again
# when it ends. All other nets keep their guides and wires.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco1_3_route_congestion.rpt
puts "nets routed again: [llength $names]"

check_antennas -report_file $reports_dir/eco1_3_route_antenna_global.rpt

# Detailed route
detailed_route -output_drc $reports_dir/eco1_3_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/eco1_3_route_antenna.rpt

# Every net with two pins or more has wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "no wires: [$net getName]"
    incr open_nets
  }
}
if {$open_nets > 0} {
  error "$open_nets nets have no wires after the detailed route"
}

write_db $results_dir/eco1_3_route.odb
