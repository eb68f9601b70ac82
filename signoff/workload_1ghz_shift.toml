# Power of scan shift with random data at the 1.25 ns test clock
[power]
mode = "shift"
workload = "test=shift +period_ns=1.25"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
