# ECO 1, netlist patch: new fan-in cones of the changed registers

set ::clock_tree_built 1
set stage_input $::env(ECO1_START)
source [file dirname [info script]]/setup.tcl
source $::env(ECO1_CONES)

set db [ord::get_db]
set prefix $cone_prefix
set touched {}

# Leaves
# Every leaf of these cones is the output of a register that stays. Its net
# in the layout is the one at that pin, whatever buffers repair has hung on
# it, and the scan chain that it also feeds is left as it is.
foreach leaf $cone_leaves {
  lassign $leaf name kind instance pin
  if {$kind ne "instance"} {
    error "leaf $name is a $kind; the patch takes register outputs only"
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "leaf register $instance is not in the layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "leaf register $instance has no net at $pin"
  }
  set nets($name) $net
  dict set touched [$net getName] 1
}

# New cells and nets
set added {}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name is in the layout already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin name_in_netlist} $pins {
    if {![info exists nets($name_in_netlist)]} {
      set nets($name_in_netlist) [odb::dbNet_create $block "${prefix}$name_in_netlist"]
    }
    [$inst findITerm $pin] connect $nets($name_in_netlist)
    dict set touched [$nets($name_in_netlist) getName] 1
  }
  dict incr added $master_name
}

# Registers onto the new cones
set old_nets {}
foreach register $cone_registers {
  lassign $register name name_in_netlist
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the layout"
  }
  set data [$inst findITerm D]
  lappend old_nets [[$data getNet] getName]
  $data disconnect
  $data connect $nets($name_in_netlist)
}

# Dead logic
# A cell whose outputs no longer reach a pin or a port goes, and so, in
# turn, do the cells that fed only it. Registers, macros and clock gates
# stay whatever they drive.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set touched $name 1
  if {[loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
          && [loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set other_nets {}
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        lappend other_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach other [lsort -unique $other_nets] {
      if {$other ne $name} {
        lappend pending $other
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Nets whose pins changed, for the routing step
set handle [open $results_dir/eco1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

set report [open $reports_dir/eco1_1_patch.rpt w]
set added_count 0
dict for {master count} $added {
  incr added_count $count
}
puts $report "added cells: $added_count"
dict for {master count} [lsort -stride 2 $added] {
  puts $report [format "  %-28s %3d" $master $count]
}
puts $report "removed cells: [llength $removed]"
foreach cell [lsort -index 0 $removed] {
  puts $report [format "  %-40s %s" {*}$cell]
}
puts $report "nets with changed pins: [dict size $touched]"
close $report
puts "added cells $added_count, removed cells [llength $removed], nets with changed pins [dict size $touched]"

global_connect
write_db $results_dir/eco1_1_patch.odb
