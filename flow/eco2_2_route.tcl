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

# The route and each DRC check run in sessions of their own, started from
# this script with ECO2_SESSION set, because a session holds one design.
# The odb database of the patch is not read, since opening it here crashed.
set session [expr {[info exists ::env(ECO2_SESSION)] ? $::env(ECO2_SESSION) : ""}]

if {$session eq "route"} {
  # Scratch route
  # The thread count is fixed because the detailed route depends on it. The
  # router reports shorts and line-end spacing between each branch net and
  # its anchor, which are one net once spliced, so the spliced DEF gets its
  # own check.
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(ECO2_HOLD)
  set_thread_count 4
  set_routing_layers -signal M2-M4
  global_route -congestion_report_file $::env(ECO2_REPORT)_congestion.rpt -verbose
  detailed_route -output_drc $::env(ECO2_REPORT)_scratch_drc.rpt -verbose 1
  write_def $::env(ECO2_SCRATCH)

} elseif {$session eq "drc"} {
  # Design rules of a spliced DEF
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(ECO2_CHECK)
  set_thread_count 4
  drt::check_drc -output_file $::env(ECO2_REPORT)

} else {
  # A session must leave its output file, or the stage stops.
  set ::route_script [file normalize [info script]]
  proc run_session {mode output settings} {
    foreach {name value} $settings {
      set ::env($name) $value
    }
    set ::env(ECO2_SESSION) $mode
    file delete $output
    exec [info nameofexecutable] -exit $::route_script >@ stdout 2>@ stderr
    unset ::env(ECO2_SESSION)
    if {![file exists $output]} {
      error "ECO 2 route: the $mode session wrote no $output"
    }
  }

  # Trimmed patch and scratch DEF
  # Branches that led only to removed pins are cut back to their junction,
  # never on M5 and above. Every other net becomes special wiring, which the
  # router neither moves nor routes: a detailed route of the whole block moves
  # neighbours and clock trunks, and the router reroutes nets that have wire
  # above its top layer.
  set frozen_layers M5,V4,M6,V5,M7,V6,M8,V7,M9,V8
  exec python3 $splice prepare --patch $eco_dir/eco2_1_patch.def --nets $eco_dir/eco2_nets.txt \
    --lef {*}$lef_files --frozen-layers $frozen_layers \
    --trimmed $eco_dir/eco2_2_trim.def --hold $eco_dir/eco2_2_hold.def \
    --plan $eco_dir/eco2_2_plan.txt >@ stdout 2>@ stderr

  # Route and splice
  run_session route $eco_dir/eco2_2_scratch.def [list ECO2_HOLD $eco_dir/eco2_2_hold.def \
    ECO2_SCRATCH $eco_dir/eco2_2_scratch.def ECO2_REPORT $reports_dir/eco2_2_route]
  exec python3 $splice splice --trimmed $eco_dir/eco2_2_trim.def --routed $eco_dir/eco2_2_scratch.def \
    --plan $eco_dir/eco2_2_plan.txt --nets $eco_dir/eco2_nets.txt --out $eco_dir/eco2_2_route.def \
    >@ stdout 2>@ stderr

  # Repair
  # All changed nets are routed together, and the router can end with two of
  # them too close, as where it reached two neighbouring pins of one spare
  # cell on the same track from opposite sides. Each round checks the spliced
  # DEF in a fresh session and routes one net of each violation again, with
  # every other net held, the clean changed nets with their new wiring. The
  # net is taken in turn from each violation's nets, so that a second round
  # holds the one that the first rerouted, and the places where a net failed
  # are blocked in its later rounds. A listed net whose kept wiring is in a
  # violation, such as a spare tie net that runs over the only free track to
  # a new pin, drops that wiring instead, and is routed again with the
  # violation's other nets in the next round.
  set repair_rounds 4
  set reroute_file $eco_dir/eco2_2_repair_nets.txt
  set keepout_file $eco_dir/eco2_2_repair_keepouts.txt
  set release_file $eco_dir/eco2_2_repair_releases.txt
  foreach file [list $keepout_file $release_file] {
    file delete $file
    close [open $file w]
  }
  for {set round 1} {1} {incr round} {
    set drc_report $reports_dir/eco2_2_repair_${round}_drc.rpt
    run_session drc $drc_report [list ECO2_CHECK $eco_dir/eco2_2_route.def ECO2_REPORT $drc_report]
    exec python3 $splice offenders --drc $drc_report --nets $eco_dir/eco2_nets.txt \
      --plan $eco_dir/eco2_2_plan.txt --round $round --out $reroute_file \
      --keepouts $keepout_file --releases $release_file --current $eco_dir/eco2_2_route.def \
      --patch $eco_dir/eco2_1_patch.def --lef {*}$lef_files >@ stdout 2>@ stderr
    if {[file size $reroute_file] == 0} {
      puts "ECO 2 route: no violation on the changed nets after [expr {$round - 1}] repair rounds"
      break
    }
    if {$round > $repair_rounds} {
      error "ECO 2 route: violations left after $repair_rounds repair rounds"
    }

    exec python3 $splice prepare --patch $eco_dir/eco2_1_patch.def --nets $eco_dir/eco2_nets.txt \
      --lef {*}$lef_files --frozen-layers $frozen_layers \
      --reroute $reroute_file --earlier $eco_dir/eco2_2_route.def --keepouts $keepout_file \
      --releases $release_file --trimmed $eco_dir/eco2_2_repair_trim.def --hold $eco_dir/eco2_2_repair_hold.def \
      --plan $eco_dir/eco2_2_repair_plan.txt >@ stdout 2>@ stderr
    run_session route $eco_dir/eco2_2_repair_scratch.def [list ECO2_HOLD $eco_dir/eco2_2_repair_hold.def \
      ECO2_SCRATCH $eco_dir/eco2_2_repair_scratch.def ECO2_REPORT $reports_dir/eco2_2_repair_$round]
    exec python3 $splice splice --trimmed $eco_dir/eco2_2_repair_trim.def \
      --routed $eco_dir/eco2_2_repair_scratch.def --plan $eco_dir/eco2_2_repair_plan.txt \
      --nets $eco_dir/eco2_nets.txt --reroute $reroute_file --out $eco_dir/eco2_2_route.def \
      >@ stdout 2>@ stderr
  }
}
