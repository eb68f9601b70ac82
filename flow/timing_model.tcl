# Liberty timing model of the final block at one corner
# Each corner is written in a session of its own, since with several corners
# loaded a model can take the slow corner's delays at the fast one. The
# constraints are read without their driving cells, which the model would
# otherwise count into every arc.

set corner $::env(MODEL_CORNER)
set tag [string toupper $corner]
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set handoff_dir $results_dir/handoff
file mkdir $handoff_dir
set_thread_count $::env(THREADS)

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $results_dir/9_4_eco_func.odb

set sdc_copy $handoff_dir/func_no_driver.sdc
set source [open constraints/func.sdc]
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

read_spef $handoff_dir/megaclite_fec.spef
write_timing_model -library_name megaclite_fec_$corner $handoff_dir/megaclite_fec_$corner.lib
