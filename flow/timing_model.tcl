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
set source [open constraints/$mode.sdc]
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

write_timing_model -library_name megaclite_fec_${mode}_$corner -cell_name megaclite_fec $model_file
