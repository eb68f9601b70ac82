# Sign-off of ECO 1 on the release 1.0 layout of megaclite_fec. The
# variants differ only in the power workload, as for the release.
include = ["signoff/megaclite_fec.limits.toml", "signoff/workload_$variant.toml"]
name = "megaclite_fec_eco1-$variant"
design = "eco/design.json"

[vars]
variant = "func"

[files]
synth = "build/eco1/synth/megaclite_fec.v"
def = "build/eco1/pnr/eco1_4_final.def"
gds = "build/eco1/pnr/megaclite_fec.gds"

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

# The ECO changes the fan-in of 15 counter registers and nothing else
[frozen]
start = "build/pnr/9_4_eco_func.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Removed: the old fan-in logic of the changed registers, 31 gates and the
# 5 hold buffers that release 1.0 put on their D pins
except = [
  "_056269_", "_057347_", "_057943_", "_057969_", "_057995_", "_060744_", "_060899_", "_061307_",
  "_061309_", "_061311_", "_061313_", "_069677_", "_071616_", "_071757_", "_071794_", "_071813_",
  "_079987_", "_083472_", "_085547_", "_085548_", "_088507_", "_088510_", "_088513_", "_088516_",
  "_088517_", "_088518_", "_088519_", "_088520_", "_088521_", "_088522_", "_093483_",
  "hold10179", "hold10417", "hold10439", "hold10442", "hold10502"
]
reason = "the cells in except are the release's fan-in logic of the 15 changed counter registers, which nothing else reads; the ECO replaces it by the patched netlist's cones and removes it"

# Frozen figures, bounded from the cone sizes before the layout ran
# (runs/eco1.rst, Bounds before the layout run)
[[goal]]
figure = "cells_added"
min = 120
max = 135

[[goal]]
figure = "cells_removed"
min = 15
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 169
max = 280

# The bench's collision test on the counter rule of release 1.0
[[fault]]
name = "eco1_clear_beats_event"
build = "cp rtl/fec_apb_regs.sv build/eco1/src/rtl/fec_apb_regs.sv"
fails = "bench:run/test=apb,clear_collision"
