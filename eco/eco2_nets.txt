# Changed nets of ECO 2 by role, as the netlist edit makes them with two
# spare buffers. The nets differ from base to base, the roles do not. A count
# of N+ is at least N, and * is one or more. Pins added to a new net count
# its driver.
# role                 nets  class      added  removed
clear_now              1     gain       2      0
event_block_n          1     gain       1      0
enable                 1     both       1      3
gate_enable            1     new        4      0
clear_reset            1     new        3      0
clear_reset_buffered   2     new        34     0
reset                  1+    lose|both  1      32
spare_tie              1+    lose       0      7
revision_low           1     lose       0      *
revision_high          1     gain|new   *      0
