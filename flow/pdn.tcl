# Power grid and bump feed points

set stage_input $::env(RESULTS_DIR)/2_scan.odb
source [file dirname [info script]]/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 with M2 on top of them, as the kit's platform does, joined
# straight to the M5 straps. M5 straps are twice as dense as the
# platform's, which cuts the drop along the thin rails, and M6 keeps the
# platform's pitch. M7 has wide straps outside the feedthrough bands,
# whose blockages stop it, and M8 and M9 form the mesh that the bumps
# feed. The top straps are the block's supply pins. M8 and M9 carry no
# signal, so their straps are as wide as the layers allow (2 um), at the
# 1 um spacing that wide straps need, on a 6 um
# pitch: with 1.6 um straps on a 10 um pitch the ground rail dropped 2.6%
# at the workload's power, most of it in the thin M9 between the seven
# ground bumps and the syndrome macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 straps
# PDN_TOP_WIDTH and PDN_TOP_PITCH override their width and pitch for a
# study of the grid. VDD and VSS straps alternate, and the spacing between
# them is half the pitch less the width.
set top_width [expr {[info exists ::env(PDN_TOP_WIDTH)] ? $::env(PDN_TOP_WIDTH) : 2.0}]
set top_pitch [expr {[info exists ::env(PDN_TOP_PITCH)] ? $::env(PDN_TOP_PITCH) : 6.0}]
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset 1.0
}

# Via cuts above M6 are spread to the spacing of the layout rules, which
# is wider than the technology LEF asks for.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros bring their supplies on M4 bars across their whole width.
# Dense M5 straps over each macro join every bar to the M6 straps above.
# The grid's halo is narrower than the rows' keep-out, so the core straps
# still reach the rails next to a macro.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Bumps
# VDD and VSS bumps alternate on a 50 um grid, in a checkerboard that
# starts with VDD at (25, 25). Each bump feeds the M9 straps of its own
# net that lie under its 16 um pad, at the bump's height.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set pad_half 8.0

set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set bottom [expr {[$box yMin] / double($dbu)}]
        set top [expr {[$box yMax] / double($dbu)}]
        lappend straps($net_name) [list $centre $bottom $top]
      }
    }
  }
}

set sources {VDD {} VSS {}}
set column 0
for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap $straps($net_name) {
      lassign $strap centre bottom top
      if {abs($centre - $x) <= $pad_half && $y >= $bottom && $y <= $top} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $y]
      }
    }
    incr row
  }
  incr column
}

set sources_file [open $results_dir/power_sources.toml w]
puts $sources_file "\[power.sources\]"
dict for {net_name points} $sources {
  if {[llength $points] == 0} {
    error "no M9 strap of $net_name lies under its bumps"
  }
  puts $sources_file "$net_name = \[[join $points {, }]\]"
}
close $sources_file

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/3_pdn.odb
