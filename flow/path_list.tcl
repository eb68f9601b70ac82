# Setup endpoints at the slow corner under a slack threshold, with their
# kind and logic depth, from a placed or a routed database

set stage $::env(PATHS_STAGE)
if {$stage ni {placed routed}} {
  error "PATHS_STAGE is $stage, not placed or routed"
}
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
set stage_input $::env(PATHS_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage.tcl

# Parasitics
# A placed database has no clock tree yet, so its clocks stay ideal as they
# are in the placement stage.
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

set threshold [expr {[info exists ::env(PATHS_SLACK)] ? double($::env(PATHS_SLACK)) : 50.0}]
set paths_file $::env(PATHS_FILE)
set kinds_file [file rootname $paths_file]_kinds.tsv

# Clock gates and macros by name
set gate_names {}
lassign [clock_gates] root_gates leaf_gates
foreach gate [concat $root_gates $leaf_gates] {
  dict set gate_names [string map {\\ {}} [$gate getName]] 1
}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ {}} [$inst getName]] 1
  }
}
puts "path list: [dict size $gate_names] clock gates, [dict size $macro_names] macros"

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $::gate_names $name]} {
    return gate
  }
  if {[dict exists $::macro_names $name]} {
    return macro
  }
  return cell
}

proc path_kind {path} {
  set start [pin_owner [get_property $path startpoint]]
  set end [pin_owner [get_property $path endpoint]]
  if {$start eq "port" && $end eq "port"} {
    return port_to_port
  } elseif {$end eq "port"} {
    return output_port
  } elseif {$start eq "port"} {
    return input_port
  } elseif {$end eq "gate"} {
    return gate_enable
  } elseif {$end eq "macro"} {
    return to_macro
  } elseif {$start eq "macro"} {
    return from_macro
  } elseif {[$path check_role] eq "recovery"} {
    return recovery
  }
  return reg_to_reg
}

# Worst path of every timed endpoint
# An endpoint that also takes a crossing from the other clock ends paths of
# its clock's group and of the path delay group, and the worse one stands
# for it.
set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no timed setup path at ss"
}
set worst_paths {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $worst_paths $endpoint]} {
    dict set worst_paths $endpoint $path
  }
}

# Endpoints under the threshold
# The depth counts the cells whose output the data path passes, so the
# launching register and the clock tree are left out and an input port's
# buffer is counted. Buffers and inverters count as stages and are also
# given on their own, hold buffers apart.
set kinds {}
set listed 0
set handle [open $paths_file w]
puts $handle [join {endpoint startpoint slack_ps depth buffers hold_buffers kind group} \t]
dict for {endpoint path} $worst_paths {
  set slack [get_property $path slack]
  set kind [path_kind $path]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [dict create endpoints 0 under_zero 0 under_threshold 0 worst $slack worst_endpoint $endpoint]
  }
  dict with kinds $kind {
    incr endpoints
    if {$slack < 0} {
      incr under_zero
    }
    if {$slack < $threshold} {
      incr under_threshold
    }
  }
  if {$slack >= $threshold} {
    continue
  }

  set depth 0
  set buffers 0
  set hold_buffers 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    incr depth
    set cell [$pin instance]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      incr buffers
      if {[string match hold* [get_full_name $cell]]} {
        incr hold_buffers
      }
    }
  }
  puts $handle [join [list $endpoint [get_full_name [get_property $path startpoint]] \
    [format %.1f $slack] $depth $buffers $hold_buffers $kind [$path path_group_name]] \t]
  incr listed
}
close $handle

# Figures by kind over every timed endpoint, listed or not
set handle [open $kinds_file w]
puts $handle [join [list kind endpoints under_zero under_threshold worst_slack_ps worst_endpoint threshold_ps] \t]
foreach kind [lsort [dict keys $kinds]] {
  dict with kinds $kind {
    puts $handle [join [list $kind $endpoints $under_zero $under_threshold [format %.1f $worst] \
      $worst_endpoint [format %.1f $threshold]] \t]
    puts [format "path list: %-12s %6d endpoints, %4d under 0, %4d under %.0f ps, worst %.1f ps at %s" \
      $kind $endpoints $under_zero $under_threshold $threshold $worst $worst_endpoint]
  }
}
close $handle

set worst [get_property [lindex $paths 0] slack]
puts [format "path list: %d timed endpoints, %d under %.0f ps, worst %.1f ps" \
  [dict size $worst_paths] $listed $threshold $worst]
