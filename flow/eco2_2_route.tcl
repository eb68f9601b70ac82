# ECO 2: route the changed nets alone, with every other wire held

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

# Trimmed patch and scratch DEF
# Branches that led only to removed pins are cut back to their junction,
# never on M5 and above. Every other net becomes special wiring, which the
# router neither moves nor routes: a detailed route of the whole block moves
# neighbours and clock trunks, and the router reroutes nets that have wire
# above its top layer.
exec python3 $splice prepare --patch $eco_dir/eco2_1_patch.def --nets $eco_dir/eco2_nets.txt \
  --lef {*}$lef_files --frozen-layers M5,V4,M6,V5,M7,V6,M8,V7,M9,V8 \
  --trimmed $eco_dir/eco2_2_trim.def --hold $eco_dir/eco2_2_hold.def \
  --plan $eco_dir/eco2_2_plan.txt >@ stdout 2>@ stderr

# Scratch session
# The odb database of the patch is not read, since opening it here crashed.
foreach lef $lef_files {
  read_lef $lef
}
read_def $eco_dir/eco2_2_hold.def

# Route
# The thread count is fixed because the detailed route depends on it. The
# router reports shorts and line-end spacing between each branch net and
# its anchor, which are one net once spliced; the final DEF gets its own
# check.
set_thread_count 4
set_routing_layers -signal M2-M4
global_route -congestion_report_file $reports_dir/eco2_2_route_congestion.rpt -verbose
detailed_route -output_drc $reports_dir/eco2_2_route_scratch_drc.rpt -verbose 1
write_def $eco_dir/eco2_2_scratch.def

# Splice
exec python3 $splice splice --trimmed $eco_dir/eco2_2_trim.def --routed $eco_dir/eco2_2_scratch.def \
  --plan $eco_dir/eco2_2_plan.txt --nets $eco_dir/eco2_nets.txt --out $eco_dir/eco2_2_route.def >@ stdout 2>@ stderr
