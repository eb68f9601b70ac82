# Clock trees of clk and pclk, then setup and hold repair on them

set stage_input $::env(RESULTS_DIR)/5_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

# Clock structure
# clk feeds the four root gates of the shift groups and the two flops of
# the shift-enable counter. Each root gate clocks the ungated registers of
# its group and the leaf gates of its gated banks. pclk reaches the APB
# domain through the clock mux, whose other input is group 3. The gates and
# the mux are the clock structure of the specification, so repair may
# neither resize nor remove them.
lassign [clock_gates] root_gates leaf_gates
if {[llength $root_gates] != 4} {
  error "expected 4 root clock gates on clk, found [llength $root_gates]"
}
foreach gate $leaf_gates {
  set driver [[$gate findITerm CLK] getNet]
  set source ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {[lsearch -exact $root_gates $source] < 0} {
    error "leaf clock gate [$gate getName] is not driven by a root gate"
  }
}
puts "clock gates: [llength $root_gates] root, [llength $leaf_gates] leaf"
set apb_mux [get_cells -hierarchical *u_apb_mux.u_select]
if {[llength $apb_mux] != 1} {
  error "expected one APB clock mux, found [llength $apb_mux]"
}
foreach gate [concat $root_gates $leaf_gates] {
  set_dont_touch [$gate getName]
}
set_dont_touch [get_full_name $apb_mux]

# Insertion delay of each shift group
# Arrivals at the scan flops' clock pins, late at the slow corner and early
# at the fast one, apart for flops behind a leaf gate and flops on the root
# gate itself. Skew here is the spread of those arrivals.
proc report_group_latency {title file_name} {
  global block reports_dir root_gates
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    set kind ungated
    while {$net ne "" && $net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq ""} {
        set net [clock_buffer_input $net]
      } elseif {[lsearch -exact $root_gates $gate] < 0} {
        set kind gated
        set net [[$gate findITerm CLK] getNet]
        set gate ""
      } else {
        break
      }
    }
    set group [lsearch -exact $root_gates $gate]
    if {$group < 0} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    foreach {corner index} {ss 1 ff 0} {
      with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
      if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        continue
      }
      lappend arrivals($group,$kind,$corner) [lindex [list $early $late] $index]
    }
    set slew [get_property $pin slew_max]
    if {![info exists slews($kind)] || $slew > $slews($kind)} {
      set slews($kind) $slew
    }
  }
  set report [open $reports_dir/$file_name a]
  puts $report $title
  puts $report [format "%-6s %-8s %6s  %-28s  %-28s" group sinks count "ss late: mean min max skew" "ff early: mean min max skew"]
  foreach group {0 1 2 3} {
    foreach kind {ungated gated all} {
      set line [format "%-6d %-8s" $group $kind]
      foreach corner {ss ff} {
        if {$kind eq "all"} {
          set values [concat [lindex [array get arrivals $group,ungated,$corner] 1] [lindex [array get arrivals $group,gated,$corner] 1]]
        } else {
          set values [lindex [array get arrivals $group,$kind,$corner] 1]
        }
        if {[llength $values] == 0} {
          append line [format "  %-28s" -]
          continue
        }
        if {$corner eq "ss"} {
          append line [format " %6d " [llength $values]]
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append line [format "  %6.1f %6.1f %6.1f %6.1f    " $mean $low $high [expr {$high - $low}]]
      }
      puts $report $line
      puts "group latency $line"
    }
  }
  foreach kind {ungated gated} {
    if {[info exists slews($kind)]} {
      puts $report [format "largest clock slew at %s scan flops: %.1f" $kind $slews($kind)]
      puts [format "group latency: largest clock slew at %s scan flops %.1f" $kind $slews($kind)]
    }
  }
  close $report
}

# Clock wires
# The tree is routed on M5 and above, so it is estimated with M5's values
# rather than the platform's average clock wire.
set_wire_rc -clock -layer M5

# Trees
# Port budgets count from the mean clock arrival, so skew is bounded to
# keep the registers at the ports near it. The tree of each group runs
# through its leaf gates, and the branches behind them are balanced against
# the group's ungated sinks, so that both share one insertion delay and a
# chain may cross between them without a lockup latch. The SRAM clock pins
# stay on the gated nets: the builder takes them as sinks of their group's
# tree and gives each its own leaf buffer, so they are clocked with the
# registers.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R \
  -max_skew 40 -balance_levels -no_gate_clones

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
file delete $reports_dir/6_cts_group_latency.rpt
report_group_latency "after the tree (ps)" 6_cts_group_latency.rpt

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
report_gate_checks 6_cts_before
repair_electrical
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

global_connect
report_spares 6_cts
write_db $results_dir/6_cts.odb

estimate_parasitics -placement
report_group_latency "after repair (ps)" 6_cts_group_latency.rpt
report_stage 6_cts
