# ECO 1, setup repair of the changed paths, fill and the routed netlist

set ::clock_tree_built 1
set stage_input $::env(ECO1_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/eco1_paths.tcl

set stage eco1_4_final
set prefix $::env(ECO1_PREFIX)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules -for_timing
report_changed $stage before

# Setup repair by threshold voltage
# The new cells on the worst path into each changed register that misses
# the margin are swapped to LVT, or to SLVT once none is left in RVT. A swap
# keeps the footprint and the pins, so placement and wires stay as they are.
# Setup is repaired in functional mode, whose period is the shortest.
proc worst_path_cells {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner ss -group_path_count 20 -sort_by_slack]
  set cells {}
  foreach point [get_property [lindex $paths 0] points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[string match ${::prefix}* $name] && $name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc swap_flavour {names from to} {
  set count 0
  foreach name $names {
    set inst [$::block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![string match *$from $master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      dict set ::swapped $name [$master getName]
      incr count
    }
  }
  return $count
}

set setup_margin 10.0
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set failing {}
  foreach pin $endpoints {
    if {[get_property $pin slack_max] < $setup_margin} {
      lappend failing $pin
    }
  }
  if {[llength $failing] == 0} {
    break
  }
  foreach pin $failing {
    set cells [worst_path_cells $pin]
    if {[swap_flavour $cells _75t_R _75t_L] == 0} {
      swap_flavour $cells _75t_L _75t_SL
    }
  }
  puts [format "setup repair round %d: %d changed registers under %.0f ps, worst %.1f ps" \
    $round [llength $failing] $setup_margin [worst_changed max]]
}
dict for {name master} $swapped {
  puts "swapped $name to $master"
}
puts "new cells swapped to a faster flavour: [dict size $swapped]"
lassign [report_changed $stage after] setup hold
if {$setup < 0 || $hold < 0} {
  error "a changed path misses timing in functional mode (setup $setup ps, hold $hold ps)"
}

# Fill
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L
  DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -check_only -output_drc $reports_dir/${stage}_drc_filled.rpt
if {[file size $reports_dir/${stage}_drc_filled.rpt] > 0} {
  error "routing violations in $reports_dir/${stage}_drc_filled.rpt"
}

write_db $results_dir/$stage.odb
write_def $results_dir/$stage.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $results_dir/$stage.v

report_stage $stage
