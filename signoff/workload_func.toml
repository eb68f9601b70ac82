# Power of sustained decoding at 4e-3, over the blocks that stream back to back
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Revision 2.0 takes a quarter off release 1.1's 20.49 mW of standard-cell power
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.4
