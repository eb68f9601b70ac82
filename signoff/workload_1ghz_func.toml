# Power of sustained decoding at 4e-3 and 1 GHz, over the blocks that stream back to back
[power]
mode = "func"
# The run of that name carries +period_ns=1.0, as every run of the grade does
workload = "test=workload,period_ns=1.0"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Revision 2.0's 15.4 mW goal scaled by the clock (x 1.2047)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.5
