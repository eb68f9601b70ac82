# Scan shift mode (times in ps, loads in fF)

# Test clock
set test_period 1250.0
create_clock -name clk -period $test_period [get_ports clk]

# The APB clock is declared in every mode, though the APB clock mux keeps it
# from every register here
create_clock -name pclk -period 10000.0 [get_ports pclk]

# Shift group clocks
# The rotating enable opens one root clock gate per test clock edge, starting
# with group 0 at the first edge after scan_en rises. Each group clock is a
# 5 ns clock that rises 1.25 ns after the group before it.
set gate [get_cells -hierarchical *g_group?0?.u_gate.u_cell]
create_generated_clock -name clk_shift_g0 -source [get_ports clk] -edges {1 2 9} \
    [get_pins -of_objects $gate -filter "direction == output"]

# Group 1 rises on the second test clock edge
set gate [get_cells -hierarchical *g_group?1?.u_gate.u_cell]
create_generated_clock -name clk_shift_g1 -source [get_ports clk] -edges {3 4 11} \
    [get_pins -of_objects $gate -filter "direction == output"]

# Group 2 rises on the third test clock edge
set gate [get_cells -hierarchical *g_group?2?.u_gate.u_cell]
create_generated_clock -name clk_shift_g2 -source [get_ports clk] -edges {5 6 13} \
    [get_pins -of_objects $gate -filter "direction == output"]

# Group 3 rises on the fourth test clock edge
set gate [get_cells -hierarchical *g_group?3?.u_gate.u_cell]
create_generated_clock -name clk_shift_g3 -source [get_ports clk] -edges {7 8 15} \
    [get_pins -of_objects $gate -filter "direction == output"]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Shift holds test_mode and scan_en high and bist_en low. The APB clock mux
# then passes group 3, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {out_valid out_start out_data* out_status*}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 5 [get_ports scan_out*]
set_load 5 [get_ports {bist_done bist_fail}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Input stream
set test_clock [at_mean_arrival clk]
set stream_inputs [get_ports {in_valid in_start in_data*}]
set_input_delay {*}$test_clock -max 480 $stream_inputs
set_input_delay {*}$test_clock -min 0 $stream_inputs

# Output stream
set stream_outputs [get_ports {out_valid out_start out_data* out_status*}]
set_output_delay {*}$test_clock -max 600 $stream_outputs
set_output_delay {*}$test_clock -min 0 $stream_outputs

# Scan pins, chain k in group k / 8
foreach group {0 1 2 3} {
    set chains [lmap offset {0 1 2 3 4 5 6 7} {expr {8 * $group + $offset}}]
    set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set group_clock [at_mean_arrival clk_shift_g$group]
    set_input_delay {*}$group_clock -max 2000 $scan_inputs
    set_input_delay {*}$group_clock -min 0 $scan_inputs
    set_output_delay {*}$group_clock -max 2000 $scan_outputs
    set_output_delay {*}$group_clock -min 0 $scan_outputs
}

# APB
# The tester holds the APB idle in test modes, where its registers run on the
# 1.25 ns test clock and the 4.5 ns budget cannot apply. The pins are bounded
# to one test period instead.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_max_delay $test_period -ignore_clock_latency -from $apb_inputs
set_false_path -hold -from $apb_inputs
set_max_delay $test_period -ignore_clock_latency -to $apb_outputs
set_false_path -hold -to $apb_outputs

# Resets
# Both resets are asserted asynchronously and released through a reset
# synchronizer of their own domain, so they only need a bound.
set_max_delay $test_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $test_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
