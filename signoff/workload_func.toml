# Power of sustained decoding at 4e-3, over the blocks that stream back to back
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
