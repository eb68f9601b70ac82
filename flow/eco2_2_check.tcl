# ECO 2: read the spliced DEF back, check its wiring and save its database

set eco_dir $::env(ECO2_DIR)
set reports_dir $eco_dir/reports
file mkdir $reports_dir
set splice [file normalize [file dirname [info script]]/../scripts/eco2_splice.py]

set lef_dir $::env(PLATFORM_DIR)/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef

foreach lef $lef_files {
  read_lef $lef
}
read_def $eco_dir/eco2_2_route.def
set_thread_count 4

# Opens, antennas and design rules over the whole block
set wiring_faults [check_wiring -verbose]
set antenna_violations [check_antennas -report_file $reports_dir/eco2_2_route_antenna.rpt]
drt::check_drc -output_file $reports_dir/eco2_2_route_drc.rpt
set report [open $reports_dir/eco2_2_route_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ECO 2 route: wiring faults $wiring_faults, antenna violations $antenna_violations,\
  DRC violations $drc_violations"

write_db $eco_dir/eco2_2_route.odb

# Changed nets against the start DEF
# Only the listed nets may differ, and nothing on M5 and above.
exec python3 $splice compare --start $::env(ECO2_START_DEF) --patch $eco_dir/eco2_1_patch.def \
  --final $eco_dir/eco2_2_route.def --nets $eco_dir/eco2_nets.txt --lef {*}$lef_files \
  --frozen-layers M5,V4,M6,V5,M7,V6,M8,V7,M9,V8 >@ stdout 2>@ stderr

if {$wiring_faults + $antenna_violations + $drc_violations > 0} {
  error "ECO 2 route: the spliced DEF has faults"
}
