# Libraries, design and constraints, read at the start of every stage

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $::env(THREADS)

# Liberty by corner
# The macros have a typical view only, so both corners get it and the
# constraints derate those instances by 10%.
define_corners ss ff

set lib_dir $platform_dir/lib/NLDM
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $cell_groups {
      set lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# The weak x1p and xp sizes stay out of repairs, as they do in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Physical views and netlist
# A stage that continues an earlier one reads its database, which holds
# the technology, the cells and the placement.
if {[info exists stage_input]} {
  read_db $stage_input

  # Routing layers, from the first stage with tracks on
  # M1 to M7 carry signals and M8 and M9 only the power mesh. M1 is left
  # to the cells' own pins.
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeregfile_64x64.lef

  read_verilog $::env(NETLIST)
  link_design megaclite_fec
}

read_sdc $::env(SDC_FILE)

# Wire parasitics for estimates
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
