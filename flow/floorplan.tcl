# Floorplan of megaclite_fec: die, macros, keep-outs, M7 bands, pins and taps

source [file dirname [info script]]/setup.tcl

# Metal revision field
# Its 16 tie cells stay as synthesis left them, so that a metal ECO can move a
# bit's net to the other cell of its pair. Repair would otherwise share or
# remove them like any tie cell.
set revision_cells [get_cells -hierarchical u_apb_regs.u_revision.*]
if {[llength $revision_cells] != 16} {
  error "expected 16 tie cells of the revision field, found [llength $revision_cells]"
}
set_dont_touch $revision_cells

# Core size
# The core is sized for 52% utilization, counting standard cells with taps
# and macros at global placement after scan insertion, on a 3:2 outline.
# The plan's estimate was 48,000 cells at 0.17 um2 and 10,300 um2 of macros,
# about 230 x 153 um. Here the area comes from the netlist: its cells, the
# growth of each flop into its scan twin, and the macros. Taps and endcaps
# take about 0.5% of the core at a 25 um tap distance, so they come off the
# target density. The core height is an even number of 0.27 um rows, which
# keeps the width (1.5 times the height) on the 0.054 um site grid.
set db [ord::get_db]
set scan_flop_area [[$db findMaster SDFHx1_ASAP7_75t_R] getArea]
set cell_area 0
set macro_area 0
set scan_growth 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [$master getArea]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_growth [expr {$scan_growth + $scan_flop_area - $area}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set area_scale [expr {1.0 / ($dbu * $dbu)}]
set placed_area [expr {($cell_area + $scan_growth + $macro_area) * $area_scale}]
set core_target [expr {$placed_area / (0.52 - 0.005)}]

# The outline was frozen with the RTL: 7,908 um2 of cells after scan and
# 10,300 um2 of macros at 51.5% asked for 35,356 um2, which is 568 rows
# (153.36 um) by 230.04 um. The same sum is still printed, with the
# utilization that the frozen core gives, so that a drift shows in the log.
set row_height 0.27
set site_width 0.054
set core_rows 568
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {1.5 * $core_height}]
puts [format "core %.2f x %.2f um, %.1f%% for %.0f um2 of cells after scan and %.0f um2 of macros (sized %.0f um2)" \
  $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
  [expr {($cell_area + $scan_growth) * $area_scale}] [expr {$macro_area * $area_scale}] $core_target]

# Die
# Margins of 4 rows and 1.5 times that keep the die at 3:2 as well.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {1.5 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# Macro positions snap to the site and row grid of the core
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Data macros
# One row flush with the north edge, three pairs, one pair per block
# buffer. In each pair the left macro is mirrored (FN) so that both pin
# edges face the channel between them, where the role multiplexers sit.
set data_macros [macros_of fakeram_256x128]
if {[llength $data_macros] != 6} {
  error "expected 6 data macros, found [llength $data_macros]"
}
set data_width 16.72
set data_height 84.0
set data_channel 14.04
set data_pair_width [expr {2 * $data_width + $data_channel}]
set data_gap [expr {($core_width - 3 * $data_pair_width) / 4.0}]

# The macros' pins sit on M4 at the track pitch of 0.048 um, counted from
# the die origin as the tracks are. Macro rows therefore snap to that
# pitch rather than to the rows, or the router finds no way into their
# pins.
set macro_y_step 0.048
set data_y [snap [expr {$core_ury - $data_height}] 0 $macro_y_step]

foreach {left right} $data_macros pair {0 1 2} {
  set pair_x [expr {$core_llx + $data_gap + $pair * ($data_pair_width + $data_gap)}]
  set left_x [snap $pair_x $core_llx $site_width]
  set right_x [snap [expr {$pair_x + $data_width + $data_channel}] $core_llx $site_width]
  place_macro -macro_name $left -location [list $left_x $data_y] -orientation MY -exact
  place_macro -macro_name $right -location [list $right_x $data_y] -orientation R0 -exact
}

# Syndrome macros
# One row in the south half, west of centre. Macro q of both syndrome sets
# form a pair around a channel that holds their port multiplexers, and the
# pairs go west to east in q order.
set syndrome_macros [macros_of fakeregfile_64x64]
if {[llength $syndrome_macros] != 8} {
  error "expected 8 syndrome macros, found [llength $syndrome_macros]"
}
set syndrome_width 8.36
set syndrome_channel 9.72
set syndrome_gap 4.32
set syndrome_pair_width [expr {2 * $syndrome_width + $syndrome_channel}]
set syndrome_x0 [expr {$core_llx + 10.8}]
set syndrome_y [snap [expr {$core_lly + 40 * $row_height}] 0 $macro_y_step]

set set_size [expr {[llength $syndrome_macros] / 2}]
for {set q 0} {$q < $set_size} {incr q} {
  set left [lindex $syndrome_macros $q]
  set right [lindex $syndrome_macros [expr {$q + $set_size}]]
  set pair_x [expr {$syndrome_x0 + $q * ($syndrome_pair_width + $syndrome_gap)}]
  set left_x [snap $pair_x $core_llx $site_width]
  set right_x [snap [expr {$pair_x + $syndrome_width + $syndrome_channel}] $core_llx $site_width]
  place_macro -macro_name $left -location [list $left_x $syndrome_y] -orientation MY -exact
  place_macro -macro_name $right -location [list $right_x $syndrome_y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# Rows stop 2.16 um short of every macro edge. This keeps cells off the
# pin edges and leaves no row piece in the gaps between syndrome pairs.
set macro_halo 2.16
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -endcap_master TAPCELL_ASAP7_75t_R

# M7 feedthrough bands
# A third of the M7 tracks belongs to the chip. It is taken as three bands
# of a ninth of the die width each, centred at 1/6, 1/2 and 5/6 of the
# width and running the full height. No wire, strap or pin of the block
# may use M7 inside them.
set m7 [$tech findLayer M7]
set band_width [expr {$die_width / 9.0}]
foreach centre {0.16667 0.5 0.83333} {
  set band_x [expr {$centre * $die_width - $band_width / 2.0}]
  odb::dbObstruction_create $block $m7 \
    [expr {round($band_x * $dbu)}] 0 \
    [expr {round(($band_x + $band_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Pins
# Data in, clock and reset on the west edge, data out on the east, and
# APB, scan and the test port on the south. The positions are release 1.1's,
# read from its pin order, and every signal port must be in it.
set pin_width 0.024
set pin_depth 0.084
set pin_file [open [file dirname [info script]]/megaclite_fec.pins]
set placed_pins {}
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] in {"" pin}} {
    continue
  }
  lassign $line name direction edge layer offset x y
  if {$edge in {west east}} {
    set size [list $pin_depth $pin_width]
  } else {
    set size [list $pin_width $pin_depth]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary -placed_status
  lappend placed_pins $name
}
close $pin_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] is not in the pin order"
  }
}
puts "pins placed from the pin order: [llength $placed_pins]"

# Taps
# The kit allows 30 um from any cell to a tap. Taps every 25 um leave no
# cell further than 25 um from one in its own row. The endcaps are taps as
# well, so the short rows beside macros get one at each end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results_dir/1_floorplan.odb
