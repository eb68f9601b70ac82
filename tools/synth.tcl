# Synthesis of megaclite_fec with gatesyn (run from the repository root by tools/tools.mk)

proc setting {name args} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "synth.tcl: $name is not set"
}

set_thread_count [setting SYNTH_THREADS]

# Slow corner libraries
# The first file sets the time unit, so the cells (ps) come before the
# macros (ns). The macros have a typical view only.
set platform [setting PLATFORM_DIR]
set liberty_dir $platform/lib/NLDM
set cell_libs {}
foreach flavor [setting SYNTH_FLAVORS] {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $liberty_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs {*}[glob $liberty_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]
}
set macro_libs [list $liberty_dir/fakeram_256x128.lib $liberty_dir/fakeregfile_64x64.lib]

# Cells kept out of the netlist
# Weak cells (x1p and xp sizes) are barred as in the layout platform. Flip-flops
# are limited to DFFHQN, whose scan twin SDFH is swapped in after synthesis, and
# to the asynchronous-reset flop of the reset synchronizers. Latches are barred,
# and clock gates come only from the RTL's own instances, since clock gating
# stays off.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFHQNV* DFFHQNH2V2X*
    SDF* DHL* DLL*
}
read_liberty -dont_use $dont_use {*}$cell_libs {*}$macro_libs

# Wires of the process for the layout estimate
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor [setting SYNTH_FLAVORS] {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT {}} $flavor]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef

# One tie cell for each constant output port
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers pair by name with the RTL and never hold the complement, so the
# equivalence and sign-off checks can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_args [list -top [setting SYNTH_TOP] -ignore_assertions]
foreach parameter [setting SYNTH_PARAMETERS {}] {
    lappend rtl_args -parameter $parameter
}
read_rtl {*}$rtl_args {*}[setting SYNTH_RTL]

# Metal revision field
# A kept module alone still passes the tie cells' constants into the ID read
# logic and drops the cells, so the wrapper's instance is dont_touch. Its tie
# cells are the RTL's own, apart from those of set_tie_cells above.
set revision_field [get_cells u_apb_regs.u_revision]
if {[llength $revision_field] != 1} {
    error "synth.tcl: no instance u_apb_regs.u_revision"
}
set_dont_touch $revision_field

# Functional constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Build
set reports [setting SYNTH_REPORTS]
file mkdir $reports
synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt

# Cells by threshold voltage, against the specification's SLVT share
set usage [open $reports/cell_usage.txt]
set counts {R 0 L 0 SL 0}
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavor]} {
        dict incr counts $flavor $count
    }
}
close $usage
set total 0
dict for {flavor count} $counts {
    incr total $count
}
set flavors [open $reports/flavors.txt w]
dict for {flavor count} $counts {
    puts $flavors [format "%-4s %7d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $flavors

write_netlist [setting SYNTH_NETLIST]
