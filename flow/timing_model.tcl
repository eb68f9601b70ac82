# Liberty timing model of the final block at one corner in one mode
# Each corner is written in a session of its own, since with several corners
# loaded a model can take the slow corner's delays at the fast one.

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set model_file $::env(MODEL_FILE)
set platform_dir $::env(PLATFORM_DIR)
file mkdir [file dirname $model_file]
set_thread_count $::env(THREADS)

# Liberty of this corner alone
# The macros have a typical view only, and the constraints derate them.
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(MODEL_INPUT)

# Parasitics of this corner, from the hand-off SPEF, so that the model and the
# parasitics that chip integration receives come from one extraction
read_spef $::env(MODEL_SPEF)

# Constraints without driving cells
# The chip drives the ports itself, so the model must not hold a driver.
set work_dir $::env(MODEL_WORK)
file mkdir $work_dir
set sdc_copy $work_dir/${mode}_$corner.sdc
set source [open $::env(MODEL_SDC)]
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

# Ports without a clocked check in this mode
# A port that the mode holds by case analysis, false-paths or only bounds with
# set_max_delay gets no arc. Such a bound limits the block's own wiring between
# the pin and its registers, which sign-off checks, and sets no arrival that the
# chip must meet, but the model writer would turn it into a clocked arc.
proc clocked {ends} {
  foreach end $ends {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_output_delay])} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
}

set unclocked_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
  if {![clocked [find_timing_paths -from $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1]]} {
    lappend unclocked_inputs $port
  }
}
if {[llength $unclocked_inputs]} {
  set_false_path -from $unclocked_inputs
}

# The model writer leaves out exceptions given with -to, so an output without a
# clocked check has the arcs of its driving cell cut instead.
set unclocked_outputs {}
foreach port [all_outputs] {
  if {![clocked [find_timing_paths -to $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1]]} {
    lappend unclocked_outputs $port
    set net [get_nets -of_objects $port]
    if {[llength [sta::net_load_pins $net]] != 1} {
      error "[get_full_name $port]: its driver has other loads and cannot be cut"
    }
    foreach pin [sta::net_driver_pins $net] {
      set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
    }
  }
}
set names [lmap port [concat $unclocked_inputs $unclocked_outputs] {get_full_name $port}]
puts "No arc in the $mode model for [llength $names] ports: [lsort -dictionary $names]"

write_timing_model -library_name megaclite_fec_${mode}_$corner -cell_name megaclite_fec $model_file
