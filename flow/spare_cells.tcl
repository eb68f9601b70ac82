# Spare cells for metal-only changes, placed after global placement

# Sizing
# A change made with metal alone can use only the cells already in the base
# layers. ECO 1 on release 1.0 took about 26 gates of control logic spread
# over the APB register block, and the change of the status registers that
# is planned next takes about five. A cluster holds 13 logic gates of the
# kinds that such changes use, with one plain flop and both tie cells. On a
# grid of about 20 um no row lies more than about 14 um from a cluster, and
# at half that pitch over the control logic a change of ECO 1's size finds
# every kind it needs two or three times within 10 um. On this floorplan
# that is about 105 clusters and 1,700 cells, some 2% of the cell area. The
# rows between the data macros are narrow strips, and each takes its own
# column of clusters, so the grid holds more clusters than its pitch alone
# would give.

# Kinds
# Each input is tied to the value that leaves the cell's other inputs in
# control (1 on AND inputs, 0 on OR inputs), so a change that uses part of
# a cell moves only the pins it needs. The pins in the last column go to
# the cluster's tie-high, every other input to its tie-low. x1 is the
# smallest drive outside the flow's dont-use list (AND2 and OR2 start at x2).
set spare_kinds {
  nand2  NAND2x1_ASAP7_75t_R  {A B}
  nor2   NOR2x1_ASAP7_75t_R   {}
  inv_1  INVx1_ASAP7_75t_R    {}
  inv_2  INVx1_ASAP7_75t_R    {}
  and2   AND2x2_ASAP7_75t_R   {A B}
  or2    OR2x2_ASAP7_75t_R    {}
  xor2   XOR2x1_ASAP7_75t_R   {}
  aoi21  AOI21x1_ASAP7_75t_R  {A1 A2}
  oai21  OAI21x1_ASAP7_75t_R  {B}
  ao21   AO21x1_ASAP7_75t_R   {A1 A2}
  ao22   AO22x1_ASAP7_75t_R   {}
  buf_1  BUFx2_ASAP7_75t_R    {}
  buf_2  BUFx2_ASAP7_75t_R    {}
  dff    DFFHQNx1_ASAP7_75t_R {}
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

set db [ord::get_db]
set spare_masters [list $spare_tie_low $spare_tie_high]
foreach {kind master_name high_pins} $spare_kinds {
  lappend spare_masters $master_name
}
foreach master_name [lsort -unique $spare_masters] {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare cell master $master_name is not in the libraries"
  }
  if {[get_property [lindex [get_lib_cells $master_name] 0] dont_use]} {
    error "spare cell master $master_name is on the dont-use list"
  }
}

# Cluster layout
# Three rows of cells side by side, centred on the cluster's point
set spare_rows {
  {nand2 nor2 inv_1 inv_2 and2 or2}
  {xor2 aoi21 oai21 ao21 ao22}
  {buf_1 buf_2 dff tielo tiehi}
}
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_master_of [dict create tielo $spare_tie_low tiehi $spare_tie_high]
foreach {kind master_name high_pins} $spare_kinds {
  dict set spare_master_of $kind $master_name
}
set cluster_width 0
foreach row_kinds $spare_rows {
  set width 0
  foreach kind $row_kinds {
    incr width [[$db findMaster [dict get $spare_master_of $kind]] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# Standard-cell area
# The rows are the standard-cell area: the floorplan cut them back from
# every macro by its keep-out. Row pieces are indexed by row number, and a
# cluster must sit inside the rows with a micron to spare on each side, and
# clear of any placement blockage or macro halo.
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_lly) / $row_height}]
  lappend row_pieces($index) [list [$box xMin] [$box xMax]]
  set row_orient($index) [$row getOrient]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow_left 0
  set grow_bottom 0
  set grow_right 0
  set grow_top 0
  if {$halo ne "NULL"} {
    set grow_left [$halo xMin]
    set grow_bottom [$halo yMin]
    set grow_right [$halo xMax]
    set grow_top [$halo yMax]
  }
  lappend keepouts [list [expr {[$box xMin] - $grow_left}] [expr {[$box yMin] - $grow_bottom}] \
    [expr {[$box xMax] + $grow_right}] [expr {[$box yMax] + $grow_top}]]
}

set cluster_margin [expr {1 * $dbu}]
proc cluster_fits {x y} {
  global row_pieces row_height core_lly cluster_width cluster_margin keepouts
  set left [expr {$x - $cluster_width / 2 - $cluster_margin}]
  set right [expr {$x + $cluster_width / 2 + $cluster_margin}]
  set middle [expr {int(floor(($y - $core_lly) / double($row_height)))}]
  foreach index [list [expr {$middle - 1}] $middle [expr {$middle + 1}]] {
    set inside 0
    if {[info exists row_pieces($index)]} {
      foreach piece $row_pieces($index) {
        if {[lindex $piece 0] <= $left && [lindex $piece 1] >= $right} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set bottom [expr {$core_lly + ($middle - 1) * $row_height}]
  set top [expr {$core_lly + ($middle + 2) * $row_height}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

# Lattice
# The regular grid divides the core into equal steps of about 20 um with a
# point in the middle of each. The dense lattice halves that step, so every
# second dense point in each direction is a grid point.
set core_width [expr {[$core xMax] - $core_llx}]
set core_height [expr {[$core yMax] - $core_lly}]
set grid_columns [expr {int(ceil($core_width / (20.0 * $dbu)))}]
set grid_rows [expr {int(ceil($core_height / (20.0 * $dbu)))}]
set step_x [expr {$core_width / double($grid_columns) / 2.0}]
set step_y [expr {$core_height / double($grid_rows) / 2.0}]
set lattice_columns [expr {2 * $grid_columns - 1}]
set lattice_rows [expr {2 * $grid_rows - 1}]
proc lattice_point {i j} {
  global core_llx core_lly step_x step_y
  return [list [expr {$core_llx + ($i + 1) * $step_x}] [expr {$core_lly + ($j + 1) * $step_y}]]
}
puts [format "spare grid: %d x %d points %.2f x %.2f um apart, dense lattice %.2f x %.2f um" \
  $grid_columns $grid_rows [expr {2 * $step_x / $dbu}] [expr {2 * $step_y / $dbu}] \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Control logic
# Registers and clock gates of the units where control and status changes
# are likeliest, by their places after global placement. The APB block
# counts only on its core side: its registers on the APB clock multiplexer's
# output are left out. A dense lattice point whose tile (one dense step
# square) holds at least four of one unit's registers gets a cluster.
set apb_mux [get_cells -hierarchical *u_apb_mux.u_select]
if {[llength $apb_mux] != 1} {
  error "expected one APB clock mux, found [llength $apb_mux]"
}
set apb_clock ""
foreach iterm [[$block findInst [get_full_name $apb_mux]] getITerms] {
  if {[$iterm isOutputSignal]} {
    set apb_clock [$iterm getNet]
  }
}
set control_units {
  apb_core  {^u_apb_regs\.}
  sequencer {^u_sequencer\.}
  output    {^u_output\.(u_out_status|u_block|u_flip_queue_count|u_read_|u_low_|u_high_valid|u_out_valid|u_out_start|u_entry_valid|u_flips_closed|g_queue\[\d+\]\.u_(head|tail|phase))}
  issue     {^u_scheduler\.(u_scan_|u_queue|u_issue_|u_decodes_in_flight)}
}
set dense_registers 4
set dense_units {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $control_units {
    if {![regexp $pattern $name]} {
      continue
    }
    if {$unit eq "apb_core" && [$clock_pin getNet] eq $apb_clock} {
      continue
    }
    set box [$inst getBBox]
    set i [expr {int(round((([$box xMin] + [$box xMax]) / 2.0 - $core_llx) / $step_x)) - 1}]
    set j [expr {int(round((([$box yMin] + [$box yMax]) / 2.0 - $core_lly) / $step_y)) - 1}]
    dict incr tile_registers($unit) "$i $j"
    dict incr unit_registers $unit
  }
}
foreach {unit pattern} $control_units {
  if {![info exists tile_registers($unit)]} {
    error "no registers of $unit found for the dense spare lattice"
  }
  set tiles 0
  dict for {tile count} $tile_registers($unit) {
    if {$count >= $dense_registers} {
      dict lappend dense_units $tile $unit
      incr tiles
    }
  }
  puts "spare lattice: $unit has [dict get $unit_registers $unit] registers, $tiles dense tiles"
}

# Cluster places
# A point that falls in a keep-out or off the rows moves to the nearest
# place that fits within half its own pitch, or is dropped. Grid points in
# the macro rows land in the channels beside the macros this way. No
# cluster comes nearer than 0.9 of a dense step to another.
proc nearby_offsets {radius step} {
  set offsets {}
  set count [expr {int($radius / $step)}]
  for {set a -$count} {$a <= $count} {incr a} {
    for {set b -$count} {$b <= $count} {incr b} {
      set distance [expr {hypot($a, $b) * $step}]
      if {$distance <= $radius} {
        lappend offsets [list $distance [expr {$a * $step}] [expr {$b * $step}]]
      }
    }
  }
  return [lsort -real -index 0 $offsets]
}

proc clear_of_clusters {x y distance} {
  global clusters
  foreach cluster $clusters {
    lassign $cluster name region cx cy
    if {hypot($x - $cx, $y - $cy) < $distance} {
      return 0
    }
  }
  return 1
}

set clusters {}
set moved_clusters 0
set dropped_clusters 0
set separation [expr {0.9 * min($step_x, $step_y)}]
set regular_offsets [nearby_offsets [expr {min($step_x, $step_y)}] [expr {0.5 * $dbu}]]
set dense_offsets [nearby_offsets [expr {min($step_x, $step_y) / 2.0}] [expr {0.5 * $dbu}]]
set cluster_count(g) 0
set cluster_count(d) 0
for {set j 0} {$j < $lattice_rows} {incr j} {
  for {set i 0} {$i < $lattice_columns} {incr i} {
    if {[dict exists $dense_units "$i $j"]} {
      set region d
      set offsets $dense_offsets
    } elseif {$i % 2 == 0 && $j % 2 == 0} {
      set region g
      set offsets $regular_offsets
    } else {
      continue
    }
    lassign [lattice_point $i $j] x y
    set found 0
    foreach offset $offsets {
      set spot_x [expr {$x + [lindex $offset 1]}]
      set spot_y [expr {$y + [lindex $offset 2]}]
      if {[cluster_fits $spot_x $spot_y] && [clear_of_clusters $spot_x $spot_y $separation]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr dropped_clusters
      continue
    }
    if {[lindex $offset 0] > 0} {
      incr moved_clusters
    }
    set name [format "%s%03d" $region $cluster_count($region)]
    incr cluster_count($region)
    lappend clusters [list $name $region $spot_x $spot_y]
  }
}
puts "spare clusters: $cluster_count(g) on the grid, $cluster_count(d) dense,\
  $moved_clusters moved off a keep-out, $dropped_clusters dropped"

# Cells, ties and marks
# The tie nets are named apart from their tie cells, since the timer does
# not match the parasitics of a net that has its driver's instance name.
# Spare logic and tie cells are dont_touch, and so are the tie nets, so
# that repair neither sizes, buffers nor removes them. The spare flop is
# left free, because the tree builder stops at a dont_touch flop; its tied
# clock keeps it off the tree, and a firm placement after legalization
# keeps it in place.
foreach cluster $clusters {
  lassign $cluster name region x y
  set prefix spare_$name
  set middle [expr {int(floor(($y - $core_lly) / double($row_height)))}]
  set cells {}
  foreach row_kinds $spare_rows index [list [expr {$middle - 1}] $middle [expr {$middle + 1}]] {
    set width 0
    foreach kind $row_kinds {
      incr width [[$db findMaster [dict get $spare_master_of $kind]] getWidth]
    }
    set cell_x [expr {$core_llx + int(round(($x - $width / 2.0 - $core_llx) / $site_width)) * $site_width}]
    set cell_y [expr {$core_lly + $index * $row_height}]
    foreach kind $row_kinds {
      set master [$db findMaster [dict get $spare_master_of $kind]]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $row_orient($index)
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      dict set cells $kind $inst
      incr cell_x [$master getWidth]
    }
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $cells tielo] findITerm L] connect $low
  [[dict get $cells tiehi] findITerm H] connect $high
  foreach {kind master_name high_pins} $spare_kinds {
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }
  dict for {kind inst} $cells {
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect

# Reach
# The farthest point of the rows from any cluster, sampled every micron
set farthest 0.0
set sample [expr {1 * $dbu}]
foreach index [array names row_pieces] {
  set y [expr {$core_lly + ($index + 0.5) * $row_height}]
  if {$index % 4 != 0} {
    continue
  }
  foreach piece $row_pieces($index) {
    for {set x [lindex $piece 0]} {$x <= [lindex $piece 1]} {incr x $sample} {
      set nearest ""
      foreach cluster $clusters {
        set distance [expr {hypot($x - [lindex $cluster 2], $y - [lindex $cluster 3])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
}
set spare_cells [expr {[llength $clusters] * ([llength $spare_kinds] / 3 + 2)}]
puts [format "spare cells: %d in %d clusters, farthest row point %.1f um from a cluster" \
  $spare_cells [llength $clusters] [expr {$farthest / $dbu}]]
