# Scan chains stitched by location after a first global placement

set stage_input $::env(RESULTS_DIR)/3_pdn.odb
source [file dirname [info script]]/setup.tcl

# First placement
# The chains follow its flop locations, and the timing-driven placement
# goes on from it.
global_placement -density 0.70

set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Clock gates above a flop
# Walks back from a clock pin through buffers, inverters and the APB clock
# multiplexer to the first clock gate and on to the root gate, whose own
# clock is the clk port. The flop's branch (its leaf) is the first clock
# gate, or the APB clock multiplexer, whose registers get a tree of their
# own. A flop that hangs straight on a root gate gets that gate as its
# leaf too.
proc gates_above {iterm} {
  set leaf ""
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      if {$leaf eq ""} {
        set leaf $inst
      }
      set gate_clock [[$inst findITerm CLK] getNet]
      if {$gate_clock eq $::clock_net} {
        return [list $leaf $inst]
      }
      lappend pending $gate_clock
    } else {
      if {$leaf eq "" && ![regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
        set leaf $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return ""
}

# Shift groups
# The four root gates in name order drive groups 0 to 3, the order in
# which the shift constraints name their clocks.
set root_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend root_gates [$inst getName]
  }
}
set root_gates [lsort -dictionary $root_gates]
if {[llength $root_gates] != 4} {
  error "expected 4 root clock gates on clk, found [llength $root_gates]: $root_gates"
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set gates [gates_above [$inst findITerm CLK]]
  if {$gates eq ""} {
    error "scan flop [$inst getName] hangs on no root clock gate"
  }
  lassign $gates leaf root
  set group [lsearch -exact $root_gates [$root getName]]
  dict lappend members $group $inst
  set leaf_of($inst) [$leaf getName]
}

# Order within a group
# Flops of one leaf gate stay together, so that a chain changes branch only
# between gates. Gates are taken in a serpentine over 20 um bands from the
# south edge, the flops of each gate in one over 5 um bands.
proc serpentine_key {x y band} {
  set row [expr {int($y / $band)}]
  if {$row % 2 == 1} {
    set x [expr {1.0e7 - $x}]
  }
  return [expr {$row * 1.0e7 + $x}]
}

proc ordered_group {flops} {
  set by_leaf {}
  foreach inst $flops {
    dict lappend by_leaf $::leaf_of($inst) $inst
  }
  set leaf_keys {}
  dict for {leaf insts} $by_leaf {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    lappend leaf_keys [list $leaf [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] 20000]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $leaf_keys] {
    set keyed {}
    foreach inst [dict get $by_leaf [lindex $entry 0]] {
      lassign [$inst getLocation] x y
      lappend keyed [list $inst [serpentine_key $x $y 5000]]
    }
    foreach item [lsort -real -index 1 $keyed] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Chains
# Group g feeds chains 8g to 8g+7 with lengths that differ by one at most.
# A chain never ends on a flop whose D comes straight from another flop,
# such as the first stage of a synchronizer, because the scan output would
# then carry a crossing.
proc from_flop {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [driver_of $net] eq ""} {
    return 0
  }
  set master [[[driver_of $net] getInst] getMaster]
  return [expr {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]}]
}

set chains_per_group 8
for {set group 0} {$group < 4} {incr group} {
  set order [ordered_group [dict get $members $group]]
  set count [llength $order]
  for {set j 0} {$j < $chains_per_group} {incr j} {
    set first [expr {$j * $count / $chains_per_group}]
    set last [expr {($j + 1) * $count / $chains_per_group - 1}]
    set chain [lrange $order $first $last]
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      if {![from_flop [lindex $chain $i]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain [expr {$group * $chains_per_group + $j}] has no flop to end on"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    set chains([expr {$group * $chains_per_group + $j}]) $chain
  }
}

# Stitching
# Each flop's QN feeds the next SI, so the data inverts at every flop. No
# lockup latch goes in here: gated and ungated sinks of a group share one
# insertion delay once the tree is built, and the step after the tree puts
# a latch only on the branch crossings whose shift hold check fails.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc tie_loads {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  return 0
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-6s %-9s %s" chain group flops crossings length_um]
set crossings 0
foreach k [lsort -integer [array names chains]] {
  set chain $chains($k)
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  set previous ""
  set chain_crossings 0
  set length 0
  foreach inst $chain {
    if {$previous ne ""} {
      set net [output_net $previous QN]
      if {$leaf_of($previous) ne $leaf_of($inst)} {
        incr chain_crossings
      }
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # The scan output is tied low in the netlist, by a tie cell or a port
  # buffer behind one. The tie goes, and the last flop drives the port
  # through a buffer.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set driver [driver_of [$scan_out getNet]]
  if {$driver eq ""} {
    error "scan_out\[$k\] has no driver"
  }
  set tie [$driver getInst]
  if {[string match BUF* [[$tie getMaster] getName]]} {
    set buffer $tie
    set tie [[driver_of [[$buffer findITerm A] getNet]] getInst]
    [$buffer findITerm A] disconnect
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    set port_net [$scan_out getNet]
    if {[llength [$port_net getITerms]] > 1} {
      $scan_out disconnect
      set port_net [odb::dbNet_create $block "scan_out_${k}_port"]
      $scan_out connect $port_net
    } else {
      $driver disconnect
    }
    [$buffer findITerm Y] connect $port_net
  }
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_out\[$k\] is driven by [$tie getName], not by a tie cell"
  }
  [$buffer findITerm A] connect [output_net $previous QN]
  if {[tie_loads $tie] == 0} {
    odb::dbInst_destroy $tie
  }

  puts $report [format "%-6d %-6d %-6d %-9d %.1f" $k [expr {$k / $chains_per_group}] \
    [llength $chain] $chain_crossings [expr {$length / 1000.0}]]
  incr crossings $chain_crossings
}
close $report
puts "scan chains: [array size chains], steps between leaf gates: $crossings"

# Supplies of the new cells
global_connect

write_db $results_dir/4_stitch.odb
write_def $results_dir/4_stitch.def
