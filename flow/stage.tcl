# Procedures shared by the stages after placement

source [file dirname [info script]]/spare_report.tcl

# Mode pins free
# Under case analysis the buffer trees of the mode pins count as constant,
# and repair and reports pass them by, though their slew and load are
# limits in every mode. The pins are freed for the given commands and then
# held at the values that the loaded constraints gave them.
proc with_mode_pins_free {commands} {
  set held {}
  foreach name {test_mode scan_en bist_en} {
    set port [get_ports $name]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set held $name $value
      unset_case_analysis $port
    }
  }
  uplevel 1 $commands
  dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}

# Electrical repair
# A slew margin of 5% covers the difference between our extraction and
# sign-off's.
proc repair_electrical {} {
  with_mode_pins_free {
    repair_design -slew_margin 5
  }
}

# Clock gates
# A root gate takes the clk port, through the tree's buffers once it is
# built, and a leaf gate takes a root gate's output. Returns both lists of
# instances, roots in name order, which is the order of the shift groups.
proc clock_buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
      return ""
    }
  }
  return ""
}

proc clock_gates {} {
  global block
  set clock_port [$block findBTerm clk]
  set roots {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "" && $net ne "NULL" && [lsearch -exact [$net getBTerms] $clock_port] < 0} {
      set net [clock_buffer_input $net]
    }
    if {$net eq "" || $net eq "NULL"} {
      lappend leaves $inst
    } else {
      lappend roots $inst
    }
  }
  set named {}
  foreach gate $roots {
    lappend named [list [$gate getName] $gate]
  }
  set roots [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  return [list $roots $leaves]
}

# Clock gating checks
# The enable pins of the gates are timed like any register input. Each
# mode reports how many of them carry setup and hold checks at each corner,
# and the worst of each, so that a gate left out of timing shows.
proc report_gate_checks {stage} {
  global reports_dir
  lassign [clock_gates] roots leaves
  set root_names [lmap gate $roots {string map {\\ {}} [$gate getName]}]
  set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
  set report [open $reports_dir/${stage}_gate_checks.rpt w]
  foreach {kind gates} [list root $roots leaf $leaves] {
    foreach pin_name {ENA SE} {
      set pins {}
      foreach cell $gate_cells {
        if {([get_full_name $cell] in $root_names) == ($kind eq "root")} {
          lappend pins [get_pins -of_objects $cell -filter "name == $pin_name"]
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      set line "$kind gates [llength $gates], $pin_name"
      set held [lsort -unique [lmap pin $pins {sta::pin_sim_logic_value $pin}]]
      if {$held in {0 1}} {
        append line " held at $held by the mode pins"
      } else {
        foreach {delay corner check} {max ss setup max ff setup min ss hold min ff hold} {
          set ends [find_timing_paths -path_delay $delay -corner $corner -to $pins \
            -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
          set worst ""
          set timed {}
          foreach end $ends {
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
            dict set timed $endpoint 1
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
            if {$slack < 0} {
              puts $report "$stage $check $corner $endpoint [format %.1f $slack]"
            }
          }
          if {$worst eq ""} {
            append line ", no $check check at $corner"
          } else {
            append line [format ", %s at %s on %d, worst %.1f" $check $corner [dict size $timed] $worst]
          }
          if {[dict size $timed] < [llength $pins]} {
            puts $report "$stage [expr {[llength $pins] - [dict size $timed]}] $kind gate $pin_name pins without a $check check"
          }
        }
      }
      puts "clock gate checks: $line"
      puts $report $line
    }
  }

  # A timer that passes no edge through a gate whose test enable is held
  # leaves the flops behind it without a clock in shift mode. The spare
  # flops have their clocks tied off and are counted apart.
  with_output_to_variable listing {check_setup -no_clock -verbose}
  set spare_clocks 0
  set pins {}
  foreach line [split $listing "\n"] {
    set pin [string trim $line]
    if {[regexp {^spare_[gd]\d+_dff/CLK$} $pin]} {
      incr spare_clocks
    } elseif {$pin ne "" && ![string match "Warning:*" $pin]} {
      lappend pins $pin
    }
  }
  set unclocked "registers without a clock: [expr {[llength $pins] ? [llength $pins] : "none"}]"
  append unclocked " (spare flops with a tied clock: $spare_clocks)"
  foreach pin $pins {
    append unclocked "\n  $pin"
  }
  puts "clock gate checks: $unclocked"
  puts $report $unclocked
  close $report
}

# Figures and path reports at the end of a stage
proc report_stage {stage} {
  global reports_dir block

  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1

  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $reports_dir/${stage}_setup.rpt
  report_checks -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $reports_dir/${stage}_setup_endpoints.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 \
    > $reports_dir/${stage}_hold.rpt
  report_checks -path_delay min -corner ff -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $reports_dir/${stage}_hold_endpoints.rpt
  with_mode_pins_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
      > $reports_dir/${stage}_electrical.rpt
  }
  report_gate_checks $stage

  # Cells by kind and threshold voltage, spare cells apart
  set flavors {R 0 L 0 SL 0}
  set hold_buffers 0
  set hold_area 0
  set cell_area 0
  set spares 0
  set spare_area 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + [$master getArea] / double($dbu * $dbu)}]
      continue
    }
    if {[$master getType] ne "CORE" || ![regexp {_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      continue
    }
    dict incr flavors $flavor
    set area [expr {[$master getArea] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
  dict for {flavor count} $flavors {
    puts [format "cells %-2s %6d  %4.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
  }
  puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" \
    $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts [format "spare cells %d, %.1f um2" $spares $spare_area]
}
