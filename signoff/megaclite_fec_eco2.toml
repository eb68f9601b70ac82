# Sign-off of ECO 2 on the routed layout of revision 2.1's base. The
# variants differ only in the power workload, as for the base.
include = ["signoff/megaclite_fec.limits.toml", "signoff/workload_$variant.toml"]
name = "megaclite_fec_eco2-$variant"
design = "eco/design.json"

[vars]
variant = "func"

[files]
synth = "build/eco2/synth/megaclite_fec.v"
def = "build/eco2/pnr/eco2_final.def"
gds = "build/eco2/pnr/megaclite_fec.gds"

# Our own macro models: the kit's register-file model has other ports, and
# its RAM model ORs writes into the old contents. The Liberty views are run-time
# copies without the kit's placeholder power groups, since the specification's
# macro power is added to each instance instead.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { typical = "build/kit/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/kit/fakeregfile_64x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 32 chains stitched by location in the layout flow"

# Unread address and data bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word addressed and CONFIG and CLEAR use bits 0 to 2 and 4 to 6 only"

# The layout needs no lockup latch (reports/scan_lockups.rpt of the
# layout), so no latch is allowed

# Bumps of the 50 um checkerboard over the block, as the power grid script places them
[power.sources]
VDD = [["M9", 29.620, 25.000], ["M9", 23.620, 25.000], ["M9", 17.620, 25.000], ["M9", 29.620, 125.000], ["M9", 23.620, 125.000], ["M9", 17.620, 125.000], ["M9", 77.620, 75.000], ["M9", 71.620, 75.000], ["M9", 131.620, 25.000], ["M9", 125.620, 25.000], ["M9", 119.620, 25.000], ["M9", 131.620, 125.000], ["M9", 125.620, 125.000], ["M9", 119.620, 125.000], ["M9", 179.620, 75.000], ["M9", 173.620, 75.000], ["M9", 167.620, 75.000], ["M9", 227.620, 25.000], ["M9", 221.620, 25.000], ["M9", 227.620, 125.000], ["M9", 221.620, 125.000]]
VSS = [["M9", 32.620, 75.000], ["M9", 26.620, 75.000], ["M9", 20.620, 75.000], ["M9", 80.620, 25.000], ["M9", 74.620, 25.000], ["M9", 68.620, 25.000], ["M9", 80.620, 125.000], ["M9", 74.620, 125.000], ["M9", 68.620, 125.000], ["M9", 128.620, 75.000], ["M9", 122.620, 75.000], ["M9", 182.620, 25.000], ["M9", 176.620, 25.000], ["M9", 170.620, 25.000], ["M9", 182.620, 125.000], ["M9", 176.620, 125.000], ["M9", 170.620, 125.000], ["M9", 230.620, 75.000], ["M9", 224.620, 75.000], ["M9", 218.620, 75.000]]

# Clock-domain crossings, all inside the APB register block
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_ack", "u_apb_regs.config_loaded", "u_apb_regs.config_req", "u_apb_regs.fetch_ack", "u_apb_regs.fetch_req", "u_apb_regs.core_up"]
reason = "toggle handshakes of the configuration transfer and the counter fetch, and the core's out-of-reset state, each through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_sent_rows", "u_apb_regs.config_sent_cols"]
reason = "configuration held stable by the APB side while its request toggle crosses; the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.fetch_index", "u_apb_regs.fetch_clear"]
reason = "fetch request fields held stable while the request toggle crosses; the core acts on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_fetch_data.*", "u_apb_regs.fetch_error"]
reason = "fetched counter value held by the core until the next request; the APB side reads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset pin is asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

# In capture and BIST modes the APB domain runs on group 3 of the core clock,
# and its pins are not timed against it
[[crossing]]
scheme = "other"
modes = ["capture", "bist"]
from = ["apb_paddr", "apb_penable", "apb_psel", "apb_pwrite", "apb_pwdata"]
reason = "the APB pins are held idle in test modes (interface, Test port), so nothing crosses into the APB registers there"

# A metal-only change: spare cells take the new logic and only their wiring
# and that of the nets they join change
[frozen]
start = "build/pnr/9_4_eco_func.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "M7", "V6", "V7", "M8", "V8", "M9"]

# Frozen figures, bounded from the patch before routing (runs/eco2.rst).
# nets_rerouted is the size of the patch's net list, build/eco2/pnr/eco2_nets.txt.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14

# The ECO bench on the base's rule for LAST_STATUS and revision 0
[[fault]]
name = "eco2_base_rtl"
build = "cp rtl/fec_apb_regs.sv build/eco2/src/rtl/fec_apb_regs.sv"
fails = "bench:run/test=apb,clear_collision"

# The ECO's own comparisons, each on a planted bad input
[[fault]]
name = "eco2_nets_wrong_class"
build = "sed -i -E 's/^(event_block_n +[0-9+]+ +)gain/\\1lose/' eco/eco2_nets.txt"
command = "make -o build/eco2/pnr/eco2_nets.txt eco2-check-nets"
says = "FAIL changed nets differ"
needs = ["build/eco2/pnr/eco2_nets.txt", "build/eco2/pnr/reports/eco2_1_patch_roles.txt"]

[[fault]]
name = "eco2_wiring_net_unlisted"
build = "sed -i 1d build/eco2/pnr/eco2_nets.txt"
command = "make -o build/eco2/pnr/eco2_nets.txt -o build/eco2/hold/done eco2-compare"
says = "FAIL changed wiring"
needs = ["build/eco2/pnr/eco2_nets.txt", "build/eco2/pnr/eco2_final.def", "build/eco2/pnr/eco2_final.v", "build/pnr/9_4_eco_func.def", "build/eco2/hold/done", "build/eco2/hold/base_func.txt", "build/eco2/hold/eco2_func.txt", "build/eco2/hold/base_shift.txt", "build/eco2/hold/eco2_shift.txt", "build/eco2/hold/base_capture.txt", "build/eco2/hold/eco2_capture.txt", "build/eco2/hold/base_bist.txt", "build/eco2/hold/eco2_bist.txt"]

[[fault]]
name = "eco2_hold_moved"
build = "python3 scripts/eco2_compare.py shift build/eco2/hold/base_func.txt --by 2"
command = "make -o build/eco2/pnr/eco2_nets.txt -o build/eco2/hold/done eco2-compare"
says = "FAIL hold on unchanged paths"
needs = ["build/eco2/pnr/eco2_nets.txt", "build/eco2/pnr/eco2_final.def", "build/eco2/pnr/eco2_final.v", "build/pnr/9_4_eco_func.def", "build/eco2/hold/done", "build/eco2/hold/base_func.txt", "build/eco2/hold/eco2_func.txt", "build/eco2/hold/base_shift.txt", "build/eco2/hold/eco2_shift.txt", "build/eco2/hold/base_capture.txt", "build/eco2/hold/eco2_capture.txt", "build/eco2/hold/base_bist.txt", "build/eco2/hold/eco2_bist.txt"]

[[fault]]
name = "eco2_spares_used_swapped"
build = "python3 tests/faults/spares_used_swapped.py build/eco2/pnr/eco2_spares_used.txt build/eco2/pnr/eco2_final.def"
command = "make -o build/eco2/pnr/eco2_final.odb eco2-check-spares"
says = "FAIL used spares"
needs = ["build/eco2/pnr/eco2_spares_used.txt", "build/eco2/pnr/eco2_final.def", "build/eco2/pnr/eco2_final.v"]
