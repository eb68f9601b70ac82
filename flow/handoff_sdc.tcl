# Hand-off constraints of one mode, written from the final database

set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/9_4_eco_func.odb
source [file dirname [info script]]/setup.tcl

set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set sdc $handoff_dir/megaclite_fec_$mode.sdc

# Written constraints
# Reading the mode's constraints behind the built tree has tied each port
# budget to the clock pin of a register near the mean arrival, so the
# written file needs no helper. The writer names the slow corner's library
# in every driving cell, which a session at the fast corner lacks, so the
# library is left to the timer.
set_propagated_clock [all_clocks]
write_sdc $sdc
set handle [open $sdc]
set text [regsub -all -- {-library \S+ (-lib_cell)} [read $handle] {\1}]
close $handle

# Clock arrival behind the port budgets, on extracted wires
read_spef $handoff_dir/megaclite_fec_ss.spef
set notes "# megaclite_fec constraints in $mode mode, written from the final database.\n"
append notes "# Port delays count from the clock at a register near its tree's mean arrival.\n"
set references {}
foreach {match clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    append notes [format "# %s counts from %s, its registers' mean arrival is %.1f ps (ss) and %.1f ps (ff)\n" \
      $clock $pin [mean_clock_arrival $clock ss] [mean_clock_arrival $clock ff]]
  }
}
puts -nonewline $notes

set handle [open $sdc w]
puts -nonewline $handle $notes$text
close $handle
