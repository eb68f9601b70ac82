# Sign-off of megaclite_fec. The variants differ only in the power workload:
# sustained decoding at 4e-3 (func) and scan shift with random data (shift).
include = ["signoff/megaclite_fec.limits.toml", "signoff/workload_$variant.toml"]
name = "megaclite_fec-$variant"
design = "design.json"

[vars]
variant = "func"

[files]
synth = "build/synth/megaclite_fec.v"
def = "build/pnr/9_4_eco_func.def"
gds = "build/pnr/megaclite_fec.gds"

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

# The project's own checks, each seen to fail on a planted fault. The layout
# stages are not redone: make takes the routed databases as they are.
[[fault]]
name = "floorplan_macro_moved"
build = "python3 tests/faults/move_macro.py build/pnr/5_place.def"
command = "make -o build/pnr/5_place.odb check"
says = "FAIL keep-outs"
needs = ["build/pnr/4_stitch.def", "build/pnr/5_place.def"]

[[fault]]
name = "synthesis_bank_one_group"
build = "python3 tests/faults/bank_one_group.py build/synth/megaclite_fec.v"
command = "make -o build/synth/megaclite_fec.v check-synth-groups"
says = "FAIL synthesized group balance"
needs = ["build/synth/megaclite_fec.v"]

# One bit of the metal revision field folded into the ID read logic
[[fault]]
name = "synthesis_rev_field_folded"
build = "python3 tests/faults/rev_field_folded.py build/synth/megaclite_fec.v"
command = "make -o build/synth/megaclite_fec.v check-rev-field"
says = "FAIL revision field"
needs = ["build/synth/megaclite_fec.v"]

[[fault]]
name = "bumps_one_shift_group"
build = "python3 tests/faults/one_shift_group.py build/pnr/5_place.def"
command = "make -o build/pnr/5_place.odb check-bumps"
says = "FAIL bump groups"
needs = ["build/pnr/5_place.def"]

[[fault]]
name = "implementation_all_slvt"
build = "python3 tests/faults/all_slvt.py build/pnr/9_4_eco_func.def"
command = "make -o build/pnr/timing.done check-implementation"
says = "FAIL SLVT share"
needs = ["build/pnr/9_4_eco_func.def", "build/pnr/4_stitch.def", "build/pnr/logs/timing_shift.log"]

[[fault]]
name = "spare_flop_on_clock"
build = "python3 tests/faults/spare_on_clock.py build/pnr/9_4_eco_func.def build/pnr/9_4_eco_func.v"
command = "make -o build/pnr/9_4_eco_func.odb check-spares"
says = "FAIL clock nets"
needs = ["build/pnr/9_4_eco_func.def", "build/pnr/9_4_eco_func.v"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_chain.py build/pnr/9_4_eco_func.v"
command = "make -o build/pnr/9_4_eco_func.odb scan-sim"
says = "FAIL scan shift"
needs = ["build/pnr/9_4_eco_func.v"]

[[fault]]
name = "four_state_lost_reset"
patch = "tests/faults/four_state_lost_reset.patch"
command = "make four-state"
says = "FAIL four-state"

[[fault]]
name = "abstract_band_blocked"
build = "python3 tests/faults/block_band.py build/pnr/handoff/megaclite_fec.lef"
command = "make -o build/pnr/handoff/megaclite_fec.lef check-handoff"
says = "FAIL M7 bands"
needs = ["build/pnr/handoff/megaclite_fec.lef", "build/pnr/handoff/megaclite_fec.pins", "build/pnr/9_4_eco_func.def"]

# The fast functional model stands in for the slow one
[[fault]]
name = "timing_model_fast_as_slow"
build = "cp build/pnr/handoff/megaclite_fec_func_ff.lib build/pnr/handoff/megaclite_fec_func_ss.lib"
command = "make -o build/pnr/handoff/megaclite_fec_func_ss.lib -o build/pnr/handoff/megaclite_fec_func_ff.lib -o build/pnr/handoff/megaclite_fec_shift_ss.lib -o build/pnr/handoff/megaclite_fec_shift_ff.lib -o build/pnr/handoff/megaclite_fec_capture_ss.lib -o build/pnr/handoff/megaclite_fec_capture_ff.lib -o build/pnr/handoff/megaclite_fec_bist_ss.lib -o build/pnr/handoff/megaclite_fec_bist_ff.lib check-timing-model"
says = "TIMING MODEL FAIL"
needs = ["build/pnr/handoff/megaclite_fec_func_ss.lib", "build/pnr/handoff/megaclite_fec_func_ff.lib", "build/pnr/handoff/megaclite_fec_shift_ss.lib", "build/pnr/handoff/megaclite_fec_shift_ff.lib", "build/pnr/handoff/megaclite_fec_capture_ss.lib", "build/pnr/handoff/megaclite_fec_capture_ff.lib", "build/pnr/handoff/megaclite_fec_bist_ss.lib", "build/pnr/handoff/megaclite_fec_bist_ff.lib", "build/pnr/handoff/megaclite_fec_ss.spef", "build/pnr/handoff/megaclite_fec_ff.spef", "build/pnr/9_4_eco_func.odb"]

# A capture model gives rst_n a clocked arc, where the constraints only bound it
[[fault]]
name = "timing_model_reset_arc"
build = "python3 tests/faults/reset_arc.py build/pnr/handoff/megaclite_fec_capture_ss.lib"
command = "make -o build/pnr/handoff/megaclite_fec_func_ss.lib -o build/pnr/handoff/megaclite_fec_func_ff.lib -o build/pnr/handoff/megaclite_fec_shift_ss.lib -o build/pnr/handoff/megaclite_fec_shift_ff.lib -o build/pnr/handoff/megaclite_fec_capture_ss.lib -o build/pnr/handoff/megaclite_fec_capture_ff.lib -o build/pnr/handoff/megaclite_fec_bist_ss.lib -o build/pnr/handoff/megaclite_fec_bist_ff.lib check-timing-model"
says = "has a setup arc of rst_n"
needs = ["build/pnr/handoff/megaclite_fec_func_ss.lib", "build/pnr/handoff/megaclite_fec_func_ff.lib", "build/pnr/handoff/megaclite_fec_shift_ss.lib", "build/pnr/handoff/megaclite_fec_shift_ff.lib", "build/pnr/handoff/megaclite_fec_capture_ss.lib", "build/pnr/handoff/megaclite_fec_capture_ff.lib", "build/pnr/handoff/megaclite_fec_bist_ss.lib", "build/pnr/handoff/megaclite_fec_bist_ff.lib", "build/pnr/handoff/megaclite_fec_ss.spef", "build/pnr/handoff/megaclite_fec_ff.spef", "build/pnr/9_4_eco_func.odb"]

# The decode core's update network loses its write-stage forwarding
[[fault]]
name = "decode_core_lost_forward"
patch = "tests/faults/decode_core_lost_forward.patch"
command = "make unit-decode-core"
says = "FAIL decode core"

# A CLEAR in the cycle of an event drops the event, as in release 1.0
[[fault]]
name = "clear_beats_event"
patch = "tests/faults/clear_beats_event.patch"
fails = "bench:run/test=apb,clear_collision"
