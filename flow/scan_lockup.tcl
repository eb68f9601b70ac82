# Lockup latches where a chain crosses between branches of its group and
# fails the shift hold check on the built tree

# Chains were stitched without latches, and the flops of one leaf gate
# follow one another. Each step from a flop behind one branch (a leaf gate,
# the APB clock multiplexer, or the root gate itself for ungated flops) to
# a flop behind another is checked for hold at the fast corner in shift
# mode, before any hold repair, and gets a DLLx1 latch on the launching
# flop's clock only where that check fails. Repair in shift mode then
# mends the rest.
set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/6_cts.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Branch of a flop: the first cell above its clock pin that is not a
# buffer or an inverter of the tree
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(CK)?(BUF|INV)|^HB} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Next scan input on a chain, through buffers and inverters from a net
proc next_scan_input {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Crossings on every chain
set crossings {}
set chains 0
set traced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set previous ""
  while {$net ne "NULL"} {
    set inputs [next_scan_input $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "chain $chain splits at net [$net getName]"
    }
    set inst [[lindex $inputs 0] getInst]
    if {$previous ne "" && [branch_of $previous] ne [branch_of $inst]} {
      lappend crossings [list $chain $previous $inst]
    }
    set previous $inst
    incr traced
    set net [[$inst findITerm QN] getNet]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "traced $traced flops on $chains chains, but the block has $scan_flops scan flops"
}

# Shift hold at the fast corner on each crossing
set crossings [lsort -integer -index 0 $crossings]
set report [open $reports_dir/scan_lockups.rpt w]
puts $report [format "%-6s %9s  %-8s %s" chain hold_ps latch "launching flop -> capturing flop"]
set failing {}
set worst ""
foreach crossing $crossings {
  lassign $crossing chain launch capture
  set ends [find_timing_paths -path_delay min -corner ff \
    -from [get_pins [$launch getName]/CLK] -to [get_pins [$capture getName]/SI]]
  if {[llength $ends] == 0} {
    error "no shift hold check from [$launch getName] to [$capture getName]"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  set latch [expr {$slack < 0 ? "yes" : "no"}]
  if {$slack < 0} {
    lappend failing $crossing
  }
  puts $report [format "%-6d %9.1f  %-8s %s -> %s" $chain $slack $latch [$launch getName] [$capture getName]]
}

# Latches
# Each goes between the net that reaches the capturing flop's scan input
# and that input, clocked by the launching flop's clock net, and starts at
# the launching flop's place.
set lockups 0
foreach crossing $failing {
  lassign $crossing chain launch capture
  set scan_input [$capture findITerm SI]
  set data [$scan_input getNet]
  $scan_input disconnect
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
  [$latch findITerm Q] connect $output
  $scan_input connect $output
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockups
}
puts $report "chains: $chains, crossings between branches: [llength $crossings], failing: [llength $failing]"
puts $report "lockup latches: $lockups"
close $report
puts [format "chains %d with %d flops, crossings between branches %d, worst shift hold at ff %.1f ps" \
  $chains $traced [llength $crossings] [expr {$worst eq "" ? 0.0 : $worst}]]
puts "lockup latches: $lockups"

detailed_placement
check_placement -verbose

global_connect
report_spares 6_lockup
write_db $results_dir/6_lockup.odb
