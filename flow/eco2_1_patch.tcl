# ECO 2, netlist edit on the base's routed database with its spare cells

set ::clock_tree_built 1
set stage_input $::env(ECO2_START)
source [file dirname [info script]]/setup.tcl

set buffer_count $::env(ECO2_BUFFERS)
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Netlist queries
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  set pin [sta::find_pin [pin_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "timer has no pin [pin_name $iterm]"
  }
  return $pin
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Output pin at the head of a net's chain of buffers and inverters
proc chain_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
}

proc find_insts {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_register {pattern} {
  set found {}
  foreach inst [find_insts $pattern] {
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern, not 1"
  }
  return [lindex $found 0]
}

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "register [$inst getName] drives no net"
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc sim_value {iterm} {
  return [sta::pin_sim_logic_value [sta_pin $iterm]]
}

# LAST_STATUS bank
# Each flop's data pin is driven by a gate of its status bit and the reset
# term. The reset input is the one whose chain leads to the same register
# for all 32 flops.
set flops [lsort [lmap inst [find_insts {^u_apb_regs\.u_last_status\.g_gate\[\d+\]\.g_bit\[\d+\]\.}] {
  expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
}]]
if {[llength $flops] != 32} {
  error "LAST_STATUS has [llength $flops] flops, not 32"
}

set data_gates {}
set roots {}
foreach flop $flops {
  set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
  set inputs [signal_inputs $gate]
  if {[llength $inputs] != 2} {
    error "data gate [$gate getName] of [$flop getName] has [llength $inputs] inputs, not 2"
  }
  lappend data_gates $gate
  foreach input $inputs {
    dict lappend roots [pin_name [chain_root [$input getNet]]] $input
  }
}
set reset_root ""
dict for {root inputs} $roots {
  if {[llength $inputs] == 32} {
    set reset_root $root
    set reset_pins $inputs
  }
}
if {$reset_root eq ""} {
  error "no input of the LAST_STATUS data gates comes from one register for all 32 flops"
}
set reset_root_pin [sta::find_pin $reset_root]
set reset_nets [lsort -unique [lmap pin $reset_pins {$pin getNet}]]

# The reset term must be active high: its root value that zeroes every
# flop's data sets every reset net to 1.
set reset_active ""
foreach value {0 1} {
  set_case_analysis $value $reset_root_pin
  set data [lsort -unique [lmap flop $flops {sim_value [$flop findITerm D]}]]
  if {$data eq "0"} {
    set reset_active $value
    set levels [lsort -unique [lmap net $reset_nets {sim_value [driver_of $net]}]]
    if {$levels ne "1"} {
      error "reset term from $reset_root is not active high on the data gates ($levels)"
    }
  }
  unset_case_analysis $reset_root_pin
}
if {$reset_active eq ""} {
  error "no value of $reset_root clears the LAST_STATUS flops"
}

# Clock gates of the bank, by their flops' clock nets
set gates {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    error "clock of [$flop getName] does not come from a clock gate"
  }
  dict set gates [[$driver getInst] getName] [$driver getInst]
}
set gates [dict values $gates]
set enable_nets [lsort -unique [lmap gate $gates {[$gate findITerm ENA] getNet}]]
if {[llength $gates] != 3 || [llength $enable_nets] != 1} {
  error "LAST_STATUS has [llength $gates] clock gates on [llength $enable_nets] enable nets, not 3 on 1"
}
set enable_net [lindex $enable_nets 0]
set enable_pins [lmap gate $gates {$gate findITerm ENA}]

# Complement of event_block
# Out of reset the old enable is event_block alone, so the event register's
# output that the enable follows inverted carries ~event_block.
set event_pin [register_output [find_register {^u_apb_regs\.u_event_block\.}]]
set_case_analysis [expr {1 - $reset_active}] $reset_root_pin
set event_inverted 1
foreach value {0 1} {
  set_case_analysis $value [sta_pin $event_pin]
  if {[sim_value [driver_of $enable_net]] ne [expr {1 - $value}]} {
    set event_inverted 0
  }
  unset_case_analysis [sta_pin $event_pin]
}
unset_case_analysis $reset_root_pin
if {!$event_inverted} {
  error "[pin_name $event_pin] does not carry the complement of event_block"
}
set event_net [$event_pin getNet]

# clear_now
# The nets in the fan-out of the fetch_clear register, up to four gates on,
# are tried against fetch_clear & (fetch_req_core != fetch_ack) over the
# eight values of the three registers. The nearest match is taken.
set leaves [lmap pattern {{^u_apb_regs\.fetch_clear\$} {^u_apb_regs\.fetch_ack\$} {^u_apb_regs\.u_core_sync\.sync_out\[0\]}} {
  register_output [find_register $pattern]
}]
set candidates {}
set frontier [list [[lindex $leaves 0] getNet]]
for {set depth 1} {$depth <= 4} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $candidates [[$iterm getNet] getName]]} {
          dict set candidates [[$iterm getNet] getName] [list $depth [$iterm getNet] $iterm]
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set frontier $next
}
set matching [dict keys $candidates]
foreach values {{0 0 0} {0 0 1} {0 1 0} {0 1 1} {1 0 0} {1 0 1} {1 1 0} {1 1 1}} {
  set stored {}
  foreach leaf $leaves value $values {
    set_case_analysis $value [sta_pin $leaf]
    lappend stored [expr {[[$leaf getMTerm] getName] eq "QN" ? 1 - $value : $value}]
  }
  lassign $stored clear ack request
  set expected [expr {$clear && ($ack != $request)}]
  set matching [lmap name $matching {
    expr {[sim_value [lindex [dict get $candidates $name] 2]] eq $expected ? $name : [continue]}
  }]
  foreach leaf $leaves {
    unset_case_analysis [sta_pin $leaf]
  }
}
if {[llength $matching] == 0} {
  error "no net near [pin_name [lindex $leaves 0]] carries clear_now"
}
set clear_net ""
foreach name $matching {
  lassign [dict get $candidates $name] depth net
  set rank [list $depth [llength [loads_of $net]]]
  if {$clear_net eq "" || [lindex $rank 0] < [lindex $best 0] \
      || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
    set clear_net $net
    set best $rank
  }
}

# Revision field, bit 0
set revision_low [find_insts {^u_apb_regs\.u_revision\.g_bit\[0\]\.u_low$}]
set revision_high [find_insts {^u_apb_regs\.u_revision\.g_bit\[0\]\.u_high$}]
if {[llength $revision_low] != 1 || [llength $revision_high] != 1} {
  error "revision bit 0 has [llength $revision_low] tie-low and [llength $revision_high] tie-high cells, not 1 each"
}
set low_pin [register_output $revision_low]
set high_pin [lindex [lmap iterm [$revision_high getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set revision_pins [loads_of [$low_pin getNet]]
if {[llength $revision_pins] == 0} {
  error "revision bit 0 does not read its tie-low cell"
}
if {[$high_pin getNet] ne "NULL" && [llength [loads_of [$high_pin getNet]]] > 0} {
  error "the tie-high cell of revision bit 0 has loads already"
}

# Free spare cells
# A spare is free when its outputs are open and each input is on a tie
# cell's net.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
    return 0
  }
  return [string match TIE* [[[$driver getInst] getMaster] getName]]
}

set spares {}
foreach inst [find_insts {^spare_}] {
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set free 0
    }
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      set free 0
    }
  }
  if {$free && ![[$inst getMaster] isSequential] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
puts "free spare logic cells: [llength $spares]"

set used {}
proc take_spare {kind target} {
  global spares used
  set best ""
  foreach inst $spares {
    if {![regexp "^$kind" [[$inst getMaster] getName]] || [dict exists $used [$inst getName]]} {
      continue
    }
    set gap [distance [center $inst] $target]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind"
  }
  dict set used [$best getName] [list $kind $best_gap $target]
  return $best
}

# Choice of spares
# The 32 reset pins are split by place among the buffers, and each spare
# is the nearest free one of its kind to the cells it joins.
set reset_pins [lsort -command {apply {{a b} {
  lassign [center [$a getInst]] ax ay
  lassign [center [$b getInst]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $reset_pins]
set group_size [expr {(32 + $buffer_count - 1) / $buffer_count}]
set buffers {}
for {set index 0} {$index < $buffer_count} {incr index} {
  set group [lrange $reset_pins [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
  set buffer [take_spare BUFx [centroid [lmap pin $group {$pin getInst}]]]
  lappend buffers [list $buffer $group]
}
set and_or [take_spare AO21x [centroid $data_gates]]
set gate_or [take_spare OR2x [centroid $gates]]

# Of the reset nets, the one whose driver is nearest feeds the AO21
set reset_net ""
foreach net $reset_nets {
  set gap [distance [center [[driver_of $net] getInst]] [center $and_or]]
  if {$reset_net eq "" || $gap < $reset_gap} {
    set reset_net $net
    set reset_gap $gap
  }
}

# Edit
# Spare and tie cells and the tie nets are dont_touch, so each of them is
# freed for its own connection and marked again.
set changes {}
set created {}
proc note {net kind iterm} {
  global changes
  dict lappend changes [$net getName] $kind [pin_name $iterm]
}

proc move {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    note $old removed $iterm
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  note $net added $iterm
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  global block created
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the database already"
  }
  set net [odb::dbNet_create $block $name]
  dict set created $name 1
  return $net
}

proc output_net {iterm name} {
  if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
    return [$iterm getNet]
  }
  set net [new_net $name]
  move $iterm $net
  return $net
}

# LAST_STATUS: reset, or a clear without a block event
set clear_reset [output_net [$and_or findITerm Y] eco2_last_status_clear]
move [$and_or findITerm A1] $clear_net
move [$and_or findITerm A2] $event_net
move [$and_or findITerm B] $reset_net
set index 0
foreach entry $buffers {
  lassign $entry buffer group
  move [$buffer findITerm A] $clear_reset
  set net [output_net [$buffer findITerm Y] eco2_last_status_clear_$index]
  foreach pin $group {
    move $pin $net
  }
  incr index
}

# Bank gates open on a clear
set gate_enable [output_net [$gate_or findITerm Y] eco2_last_status_enable]
move [$gate_or findITerm A] $enable_net
move [$gate_or findITerm B] $clear_net
foreach pin $enable_pins {
  move $pin $gate_enable
}

# Metal revision 1
set high_net [$high_pin getNet]
if {$high_net eq "NULL"} {
  set high_net [new_net eco2_revision_0]
  move $high_pin $high_net
}
foreach pin $revision_pins {
  move $pin $high_net
}

# Checks
if {[llength [$block getInsts]] != $cells_before} {
  error "cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [tied $iterm]} {
      error "spare $name keeps [[$iterm getMTerm] getName] on its tie net"
    }
    if {[$iterm isOutputSignal] && [llength [loads_of [$iterm getNet]]] == 0} {
      error "spare $name drives no load"
    }
  }
}

# Changed nets
# A pin that left a net and came back (none in this edit) would cancel.
set roles [dict create \
  [$clear_net getName] clear_now \
  [$event_net getName] event_block_n \
  [$enable_net getName] enable \
  [$clear_reset getName] clear_reset \
  [$gate_enable getName] gate_enable \
  [[$low_pin getNet] getName] revision_low \
  [$high_net getName] revision_high]
foreach net $reset_nets {
  dict set roles [$net getName] reset
}
foreach entry $buffers {
  dict set roles [[[[lindex $entry 0] findITerm Y] getNet] getName] clear_reset_buffered
}
set rows {}
dict for {name entries} $changes {
  set added 0
  set removed 0
  set pins {added {} removed {}}
  foreach {kind pin} $entries {
    incr $kind
    dict lappend pins $kind $pin
  }
  if {[dict exists $created $name]} {
    set class new
  } elseif {$added > 0 && $removed > 0} {
    set class both
  } elseif {$added > 0} {
    set class gain
  } else {
    set class lose
  }
  if {[dict exists $roles $name]} {
    set role [dict get $roles $name]
  } else {
    set role spare_tie
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "changed net $name has no role in the edit"
    }
  }
  set added_pins [expr {$added ? [join [dict get $pins added] ,] : "-"}]
  set removed_pins [expr {$removed ? [join [dict get $pins removed] ,] : "-"}]
  lappend rows [list $name $class $added $removed $role $added_pins $removed_pins]
}
set rows [lsort -index 0 $rows]

set handle [open $results_dir/eco2_nets.txt w]
foreach row $rows {
  puts $handle [join [list {*}[lrange $row 0 1] {*}[lrange $row 5 6]] " "]
}
close $handle

set handle [open $reports_dir/eco2_1_patch_roles.txt w]
foreach row $rows {
  puts $handle [join [list [lindex $row 4] {*}[lrange $row 0 3]] " "]
}
close $handle

set report [open $reports_dir/eco2_1_patch.rpt w]
puts $report "reset term: $reset_root, active at [expr {1 - $reset_active}] on the flop's pin, nets [lmap net $reset_nets {$net getName}]"
puts $report "clear_now: [$clear_net getName]; ~event_block: [$event_net getName] ([pin_name $event_pin])"
puts $report "bank gates: [lmap gate $gates {$gate getName}] on [$enable_net getName]"
puts $report "revision bit 0: [llength $revision_pins] pins from [pin_name $low_pin] to [pin_name $high_pin]"
puts $report "spare cells used:"
dict for {name entry} $used {
  lassign $entry kind gap target
  set inst [$block findInst $name]
  puts $report [format "  %-28s %-22s %5.1f um from (%.1f, %.1f)" $name [[$inst getMaster] getName] $gap {*}$target]
}
puts $report "changed nets: [llength $rows]"
foreach row $rows {
  puts $report [format "  %-22s %-36s %-5s +%d -%d" [lindex $row 4] {*}[lrange $row 0 3]]
}
close $report
puts "spare cells used [dict size $used], changed nets [llength $rows]"

# Spare cells joined, for the spare check of the ECO's databases
set handle [open $results_dir/eco2_spares_used.txt w]
foreach name [lsort [dict keys $used]] {
  puts $handle $name
}
close $handle

write_db $results_dir/eco2_1_patch.odb
write_def $results_dir/eco2_1_patch.def
set fill_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L
  DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $results_dir/eco2_1_patch.v
