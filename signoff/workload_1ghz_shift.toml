# Power of scan shift with random data at the 1.25 ns test clock
[power]
mode = "shift"
# Plusargs alone: the first +period_ns is the one the testbench reads
workload = "+test=shift +period_ns=1.25"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
