# Port timing of the final block at one corner in one mode, for check_timing_model.py

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work_dir $::env(CHECK_WORK)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $work_dir
set_thread_count $::env(THREADS)

# Liberty of this corner alone
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(CHECK_INPUT)
read_spef $::env(CHECK_SPEF)

# Constraints without driving cells, as the models are written
set sdc_copy $work_dir/${mode}_$corner.sdc
set source [open $::env(CHECK_SDC)]
set copy [open $sdc_copy w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Clock ports and data ports
set port_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    foreach pin [$clock sources] {
      dict set port_clocks [get_full_name $pin] [get_name $clock]
    }
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $port_clocks [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Figures count from the edge at the clock port and leave out the clock
# uncertainty, as a model's arcs do. Paths under set_max_delay are bounds
# rather than clocked timing, and are left out.
set figures [open $work_dir/${mode}_$corner.tsv w]
puts $figures "point\tclock_slew\tdata_slew\tload\tport\tkind\tclock\tclock_edge\tdata_edge\tps\tpath"

set point 0
foreach {clock_slew data_slew load} $::env(CHECK_POINTS) {
  set_input_transition $clock_slew [get_ports [dict keys $port_clocks]]
  set_input_transition $data_slew $data_inputs
  set_load $load $outputs
  set operating [join [list $point $clock_slew $data_slew $load] \t]

  # Input setup and hold
  # Path arrivals are taken from the paths themselves, since a path end's
  # arrival and required time carry the cycle offset between two clocks.
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                       -group_path_count 50 -endpoint_path_count 1] {
          if {[$end is_path_delay] || [$end check_role] ne $kind} continue
          set path [$end path]
          set data_delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          set clock_path [$end target_clk_path]
          set clock_start [$clock_path start_path]
          set latency [expr {[$clock_path arrival] - [$clock_start arrival]}]
          if {$kind eq "setup"} {
            set value [expr {$data_delay + [$end margin] - $latency - [$end crpr]}]
          } else {
            set value [expr {$latency + [$end margin] - [$end crpr] - $data_delay}]
          }
          set clock_edge [expr {[$clock_start edge] eq "^" ? "rise" : "fall"}]
          puts $figures [join [list $operating $name $kind [get_full_name [$clock_start pin]] \
            $clock_edge $edge [ps $value] [get_full_name [$end pin]]] \t]
        }
      }
    }
  }

  # Clock to output, from the launching edge of the register's clock
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                       -group_path_count 50 -endpoint_path_count 50] {
          if {[$end is_path_delay] || ![$end is_output_delay]} continue
          set path [$end path]
          lassign [$path tag] - - - clock mark
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set launch [[sta::find_clock $clock] time $clock_edge]
          set value [expr {[$path arrival] - $launch}]
          set root [lindex [$path pins] end]
          puts $figures [join [list $operating $name $kind [get_full_name $root] \
            $clock_edge $edge [ps $value] [get_full_name [[$path start_path] pin]]] \t]
        }
      }
    }
  }

  # Least period of each port's clock, over its own register paths
  dict for {name clock} $port_clocks {
    set period [sta::find_clk_min_period [sta::find_clock $clock] 0]
    if {$period > 0} {
      puts $figures [join [list $operating $name minimum_period $name rise rise [ps $period] -] \t]
    }
  }
  incr point
}
close $figures

# How the constraints treat each port
# A bound is a path delay end: the limit is its required time plus the check's
# own margin, since the bounds ignore clock latency.
set treatment [open $work_dir/${mode}_${corner}_ports.tsv w]
puts $treatment "port\tdirection\tclock\tcase\tvalue\tconnections\tbound\tbound_slack"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
  }
  set bound -
  set bound_slack -
  foreach end $ends {
    if {![$end is_path_delay]} continue
    if {$bound_slack eq "-" || [$end slack] < $bound_slack} {
      set bound [expr {[$end required] + [$end margin]}]
      set bound_slack [$end slack]
    }
  }
  if {$bound ne "-"} {
    set bound [ps $bound]
    set bound_slack [ps $bound_slack]
  }
  set net [get_nets -quiet -of_objects $port]
  set connections 0
  if {$net ne ""} {
    set connections [llength [expr {$direction eq "input" ? [sta::net_load_pins $net] : [sta::net_driver_pins $net]}]]
  }
  puts $treatment [join [list $name $direction [dict exists $port_clocks $name] \
    [sta::pin_case_logic_value $pin] [sta::pin_sim_logic_value $pin] $connections $bound $bound_slack] \t]
}
close $treatment
