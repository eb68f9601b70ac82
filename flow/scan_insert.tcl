# Scan flop replacement, after the floorplan and before placement

set stage_input $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to replace
# The kit names its edge-triggered flops DFF*. Two kinds stay as they are:
# the reset synchronizers, whose flops have an asynchronous set and clear
# that no scan flop of the kit has, and the shift-enable counter of the
# clock root, the only flop on the ungated clock, which must keep counting
# while the chains shift.
set replaced {}
set synchronizers {}
set counters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend synchronizers [$inst getName]
  } elseif {[[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend counters [$inst getName]
  } elseif {[$master findMTerm QN] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  } else {
    lappend replaced $inst
  }
}

foreach name $counters {
  puts "kept on the ungated clock: $name"
}
foreach name $synchronizers {
  puts "kept as reset synchronizer: $name"
}
if {[llength $counters] != 2} {
  error "expected the 2 flops of the shift-enable counter on the ungated clock, found [llength $counters]"
}

# Replacement
# The new flop keeps the name, D, CLK and QN of the old one. SE goes to
# scan_en, and SI stays open until the chains are stitched by location.
foreach flop $replaced {
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan flops: [llength $replaced]"
write_db $results_dir/2_scan.odb
