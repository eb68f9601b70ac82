# Spare cells: record after legalization, count and compare after each stage

# Spare cells are named spare_<cluster>_<kind>, and the cluster's letter
# gives its region: g on the regular grid, d on the dense lattice.
proc spare_cells {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([gd])\d+_(\w+)$} [$inst getName] -> region kind]} {
      lappend found [list $inst $region $kind]
    }
  }
  return $found
}

# Record
# Legalization has placed the spares. Each keeps its master and place in
# properties of the database, which later stages compare against, and
# takes a firm placement so that repair and detailed placement leave it.
proc record_spares {} {
  global block
  set count 0
  foreach entry [spare_cells] {
    set inst [lindex $entry 0]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    odb::dbStringProperty_create $inst spare_place "[[$inst getMaster] getName] $x $y"
    incr count
  }
  if {$count == 0} {
    error "no spare cells to record"
  }
  odb::dbIntProperty_create $block spare_cells $count
}

# Count and compare
# Fails the stage where a spare went missing, changed master, moved, or has
# a pin on any net but its own cluster's tie nets.
proc report_spares {stage} {
  global block reports_dir
  set recorded [odb::dbIntProperty_find $block spare_cells]
  if {$recorded eq "NULL"} {
    error "the database has no record of its spare cells"
  }
  set problems {}
  set counts [dict create]
  set clusters [dict create]
  set spares [spare_cells]
  foreach entry $spares {
    lassign $entry inst region kind
    dict incr counts "$kind $region"
    regexp {^(spare_[gd]\d+)_} [$inst getName] -> cluster
    dict set clusters $cluster $region

    set place [odb::dbStringProperty_find $inst spare_place]
    if {$place eq "NULL"} {
      lappend problems "[$inst getName] was not recorded at placement"
      continue
    }
    lassign [$place getValue] master x y
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "[$inst getName] is [[$inst getMaster] getName], placed as $master"
    }
    if {[$inst getLocation] ne [list $x $y]} {
      lappend problems "[$inst getName] moved from ($x, $y) to ([join [$inst getLocation] {, }])"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
      if {![$iterm isOutputSignal]} {
        set allowed [list ${cluster}_low ${cluster}_high]
      } elseif {$kind in {tielo tiehi}} {
        set allowed [list ${cluster}_[dict get {tielo low tiehi high} $kind]]
      } else {
        set allowed NULL
      }
      if {$actual ni $allowed} {
        set pin [[$iterm getMTerm] getName]
        lappend problems "[$inst getName]/$pin is on net $actual"
      }
    }
  }
  foreach cluster [dict keys $clusters] {
    foreach tie {low high} {
      set net [$block findNet ${cluster}_$tie]
      if {$net eq "NULL"} {
        lappend problems "net ${cluster}_$tie is missing"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
          lappend problems "tie net ${cluster}_$tie reaches [[$iterm getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend problems "tie net ${cluster}_$tie reaches a port"
      }
    }
  }
  set missing [expr {[$recorded getValue] - [llength $spares]}]
  if {$missing != 0} {
    lappend problems "$missing of [$recorded getValue] recorded spare cells are missing"
  }

  # Table by kind and region
  set report [open $reports_dir/${stage}_spares.rpt w]
  puts $report "Spare cells after $stage"
  puts $report [format "%-8s %6s %6s %6s" kind grid dense total]
  set kinds [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
  set totals {g 0 d 0}
  foreach kind $kinds {
    set line [format "%-8s" $kind]
    set sum 0
    foreach region {g d} {
      set count [expr {[dict exists $counts "$kind $region"] ? [dict get $counts "$kind $region"] : 0}]
      dict incr totals $region $count
      incr sum $count
      append line [format " %6d" $count]
    }
    puts $report [format "%s %6d" $line $sum]
  }
  puts $report [format "%-8s %6d %6d %6d" cells [dict get $totals g] [dict get $totals d] [llength $spares]]
  set grid_clusters [llength [lsearch -all [dict values $clusters] g]]
  set dense_clusters [llength [lsearch -all [dict values $clusters] d]]
  puts $report [format "%-8s %6d %6d %6d" clusters $grid_clusters $dense_clusters [dict size $clusters]]
  puts $report "recorded at placement: [$recorded getValue], problems: [llength $problems]"
  foreach problem $problems {
    puts $report "  $problem"
  }
  close $report
  puts "spare cells: [llength $spares] in [dict size $clusters] clusters, [llength $problems] problems"
  if {[llength $problems] > 0} {
    error "$stage changed spare cells: [lindex $problems 0] (see ${stage}_spares.rpt)"
  }
}
