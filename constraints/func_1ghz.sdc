# Functional mode of the 1 GHz grade (times in ps, loads in fF). Only the core
# clock period differs from the functional mode of the 830.08 MHz grade.

# Core clock
set core_period 1000.0
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 10000.0
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# All three mode pins are low in functional mode. The root clock gates then stay
# open and the APB clock mux passes pclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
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
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {in_valid in_start in_data*}]
set_input_delay {*}$core_clock -max 480 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs

# Output stream
set stream_outputs [get_ports {out_valid out_start out_data* out_status*}]
set_output_delay {*}$core_clock -max 600 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan pins
# The scan pins carry data only while scan_en is high, and the tester leaves
# them alone in this mode. They are bounded to one core period, not timed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Resets
# Both resets are asserted asynchronously and released through a reset
# synchronizer of their own domain, so they only need a bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing passes a two-flop synchronizer
# or data that a synchronized handshake holds still, so both directions are
# bounded to one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
