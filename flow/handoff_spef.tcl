# Hand-off parasitics of the final layout, extracted as sign-off extracts them

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# Via resistance
# Neither the extraction rules nor the technology LEF give any, so the cuts
# take the platform's estimate values in ohms, as they do in sign-off.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit has one set of rules, which sign-off takes at the slow and at the
# fast corner alike, so both files hold the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $handoff_dir/megaclite_fec_$corner.spef
}
