=====================================
Revision 3.0: the 1 GHz grade
=====================================

Revision 3.0 lays out revision 2.1's base again with the core clock at 1.000 ns, for streams
up to 64.0 Gb/s. RTL, function, pins, pin order, outline, macro placement, power grid and
M7 bands are revision 2.1's. This record compares the grade with revision 2.1's base as
release 2.1 built it (commit b240413, the release run of 2026-12-21 14:21 to 16:25).

The grade's figures come from the working build: the layout of commit ce49af0 (18:55 to
19:02, ``make GRADE=1ghz THREADS=8 eco timing event-paths check-bumps-routed``), the sign-off
of both variants on commit 6f59c29 run with ``--record`` (19:08 to 20:18), the own checks
from 19:03 to 19:35, and the ECO 2 trial from 19:04 to 19:07.

The paths first
===============

The base's routed database timed with the grade's functional SDC (``make path-list
PATHS_SDC=constraints/func_1ghz.sdc``, our extraction, which read +197.9 ps at 1.2047 ns
where sign-off read +204.8) puts 58 of 19,637 setup endpoints under +50 ps at SS and one
under zero:

.. list-table:: Revision 2.1's base timed at 1.000 ns, by kind
   :header-rows: 1

   * - Kind
     - Timed
     - Under 0
     - Under +50 ps
     - Worst (ps)
     - Worst endpoint
   * - register to register
     - 17,225
     - 1
     - 47
     - -6.8
     - ``u_apb_regs.g_counter[0].u_count_high`` bit 2
   * - output port
     - 164
     - 0
     - 11
     - +18.8
     - ``out_data[23]``
   * - into a macro
     - 1,484
     - 0
     - 0
     - +62.1
     - ``u_syndrome_store.g_macro[4]`` ``waddr_in[2]``
   * - clock gate enable
     - 488
     - 0
     - 0
     - +62.5
     - ``u_update_network.g_macro[1].g_bank[2].g_entry[7]`` gate
   * - out of a macro
     - 160
     - 0
     - 0
     - +80.8
     - ``u_front_end.g_flag_word[24].u_fill_col_flags`` bit 3
   * - input port
     - 116
     - 0
     - 0
     - +120.8
     - ``u_front_end.u_in_data_q`` bit 47

By unit, start and logic depth (cell stages on the data path, buffers and hold buffers
included), the classes under +50 ps were:

.. list-table:: Revision 2.1's base at 1.000 ns, classes under +50 ps
   :header-rows: 1

   * - Endpoints
     - Start
     - Count
     - Worst (ps)
     - Depth
     - Hold buffers
   * - ``u_apb_regs`` ``g_counter[*].u_count_high``
     - ``u_apb_regs.u_event_block``
     - 16
     - -6.8
     - 13 to 14
     - 2 to 3
   * - ``u_scheduler.u_demotion_pending``
     - ``g_engine[*].u_result_data``
     - 1
     - +13.5
     - 20
     - 2
   * - ``out_data[*]``
     - ``u_output.u_out_data``
     - 8
     - +18.8
     - 2 to 3
     - 0
   * - ``u_update_network.g_macro[*].u_held``
     - ``u_scheduler.u_state``
     - 4
     - +20.3
     - 21 to 25
     - 0 to 2
   * - ``u_scheduler.u_stall_list`` and ``u_scan_list``
     - scheduler flags, scan mask and stall list
     - 13
     - +22.2
     - 14 to 18
     - 0 to 1
   * - ``out_valid``, ``out_status[*]``
     - ``u_output``
     - 3
     - +37.2
     - 2 to 3
     - 0
   * - ``u_sequencer.u_output_status``
     - ``u_sequencer.u_slot_age``
     - 7
     - +39.6
     - 13
     - 2
   * - engine stages (ratio, root, log)
     - the stage before
     - 4
     - +40.7
     - 13 to 15
     - 0
   * - ``u_update_network.g_macro[*].u_modify``
     - ``u_update_network`` head
     - 1
     - +46.9
     - 11
     - 0
   * - ``u_scheduler.u_issue_limit``
     - ``u_scheduler.u_decodes_in_flight``
     - 1
     - +49.9
     - 16
     - 0

The worst class is the one the plan feared for ECO 2: ``event_block`` into the high halves of
the event counters, whose base path carries three hold buffers (about 96 ps). The enable
checks of the bank gates read +62.5 ps, the base's +267.2 less the 204.7 ps cut (the plan's
+42 ps came from an earlier layout's +247), and the output ports +18.8 ps, near the plan's
+24 ps. So the list named three places for the closure plan's levers: the output registers,
the counters behind ``event_block``, and the scheduler and update network.

The same list on the grade's placement (ideal clocks, ``PATHS_STAGE=placed``) has no endpoint
under +50 ps. Its worst is +58.9 ps (``u_scheduler.u_demotion_pending``), and under +150 ps
it holds 96 endpoints: 64 output ports at +96.4 ps and worse, all 2 to 4 stages from their
registers, and the scheduler's stall list, issue limit and demotion paths, the update
network's held registers behind ``u_scheduler.u_state`` (14 to 24 stages) and two engine
result paths.

Implementation
==============

The grade is built by the same scripts as the base, into ``build/1ghz`` (``make GRADE=1ghz``).
Its functional SDC, ``constraints/func_1ghz.sdc``, differs from the base's only in the core
period. The test modes' SDCs are the base's. The checks take the grade's bounds from the
Makefile: SLVT at most 10% of cells, the paths from ``event_block`` at least +75 ps.

The first layout synthesized the RTL against the 1.000 ns SDC. Synthesis gave 48,372 cells
(46,937 at 1.2047 ns) and 1,856 LVT cells instead of 365, and its placement pushed the
scheduler's flag slices east. The per-bump group check then failed at placement and after
routing:

::

    FAIL bump groups 5_place.def: 1 of 13 bump areas with 300 flops or more have a group above 30% (worst c4r1 VSS, group 3 holds 31.4% of 579 flops, 0.330 pC on one edge)
    FAIL bump groups 9_4_eco_func.def: 1 of 13 bump areas with 300 flops or more have a group above 30% (worst c4r1 VSS, group 3 holds 31.3% of 578 flops, 0.333 pC on one edge)

152 of the 181 group 3 flops there were scheduler slices. Under the same bump revision
2.1's base holds 372 flops, 77 of them in group 3. That layout closed func at +66.7 ps in the router's timing. The plan calls
the grade a second implementation of revision 2.1's netlist, and the design review judged
utilization on that netlist, so the second layout took revision 2.1's synthesized netlist
as it is and left the period to layout. Its placement passes the bump check (worst 28.7% at
c4r1 VSS), and it closed with more slack, so it is the grade.

The flow's own repair at 1.000 ns closed it without a further lever: placement ended at
+58.9 ps with ideal clocks, the tree at +10.1 ps after repair, global route read -207.9 ps
before repair and +123.0 ps after it (the route stage repairs to a 100 ps margin), and the
final functional stage +98.9 ps. The output registers already sit beside their pins, each
port with its own buffer, and their paths take 2 to 4 stages, so they needed no placement of
their own. The gate enable checks end at +173.8 ps. No threshold voltage budget, skew target
or placement constraint was set, and SLVT stayed at 3.3% of cells.

Before and after
================

Revision 2.1's figures are those of release 2.1's run, the grade's those of its sign-off
(``signoff/megaclite_fec_1ghz.toml``, both variants ``SIGNOFF PASS``, 29 checks each, faults
13 of 13, goals 5 of 5 in func) and of the own checks named.

.. list-table:: Setup and hold by mode and corner (sign-off, ps)
   :header-rows: 1

   * - Check
     - Mode
     - SS 2.1
     - SS 1 GHz
     - TT 2.1
     - TT 1 GHz
     - FF 2.1
     - FF 1 GHz
   * - setup
     - func
     - +204.8
     - +135.7
     - +377.9
     - +220.1
     - +432.9
     - +248.6
   * - setup
     - shift
     - +255.3
     - +383.9
     - +431.8
     - +476.4
     - +481.5
     - +501.1
   * - setup
     - capture
     - +250.1
     - +385.7
     - +425.5
     - +470.7
     - +480.2
     - +498.3
   * - setup
     - BIST
     - +223.5
     - +203.3
     - +425.5
     - +470.7
     - +480.2
     - +498.3
   * - hold
     - every mode
     - +28.3
     - +25.4
     - +17.2
     - +15.4
     - +10.1
     - +9.6

The grade's functional setup falls by 69 ps for a 204.7 ps shorter period. The test modes
gained slack, since the same paths were repaired against 1.000 ns. Our own extraction reads
the grade's func at +98.9 ps, 36.8 ps under sign-off, where on the base the two differed by
6.9 ps. The difference is on the output ports, the grade's ten worst endpoints in our timing,
and we did not trace it. Sign-off's figure is the one judged.

.. list-table:: The grade against revision 2.1
   :header-rows: 1

   * - Figure
     - Revision 2.1
     - 1 GHz grade
     - From
   * - paths from ``event_block`` (setup at SS)
     - +197.9 ps (our timing)
     - +223.9 ps, 43 paths (bound +75 ps)
     - ``make event-paths``
   * - cells placed, spare cells among them
     - 56,309, 1,648
     - 57,158, 1,664 (104 clusters: the grade's rows gave one more grid point)
     - sign-off size, spare check
   * - cells by threshold voltage, spares included
     - RVT 53,350, LVT 1,530, SLVT 1,429 (2.54%)
     - RVT 51,974, LVT 3,373, SLVT 1,811 (3.17%; 3.26% without spares, bound 10%)
     - ``scripts/power_by_vt.py``, implementation check
   * - leakage in decoding, RVT, LVT, SLVT
     - 7.47, 1.82, 16.54 uW (25.8 uW)
     - 7.32, 4.33, 22.26 uW (33.9 uW)
     - ``scripts/power_by_vt.py``
   * - hold buffers
     - 2,699 cells, 2.72% of cell area
     - 2,792 cells, 2.75%
     - implementation check
   * - standard-cell area, utilization
     - 8,173 um2; 50.3% after scan, 50.7% with spares, 52.9% routed
     - 8,269 um2; 50.3%, 50.7%, 53.2% routed
     - floorplan and implementation checks, sign-off placement
   * - clock tree
     - 1,295 buffers on ``clk``, 13 levels
     - 1,216 buffers, 14 levels
     - tree stage log
   * - clock skew, port skew, largest slew
     - 35.9, 19.1, 25.6 ps
     - 31.8, 22.0, 31.3 ps
     - sign-off clocks
   * - mean insertion delay of ``clk``, SS and FF
     - 413.9 and 229.4 ps
     - 430.2 and 233.4 ps
     - sign-off clocks
   * - decoding: total, macros, standard cells
     - 33.92, 22.17, 11.75 mW
     - 41.22, 26.71, 14.51 mW (goal at most 18.5)
     - sign-off power and goals
   * - decoding: clock power
     - 3.96 mW
     - 4.83 mW
     - sign-off power
   * - scan shift: total, macros, standard cells
     - 33.57, 21.73, 11.84 mW
     - 38.17, 26.15, 12.02 mW
     - sign-off power
   * - static IR, decoding, VDD and VSS
     - 1.05%, 0.83%
     - 1.27% (8.89 mV), 1.04% (7.25 mV)
     - sign-off ir, ``doc/ir/1ghz_*.png``
   * - static IR, scan shift, VDD and VSS
     - 0.97%, 0.73%
     - 1.13% (7.93 mV), 0.86% (6.02 mV)
     - sign-off ir
   * - shift groups per bump, worst
     - 29.4%
     - 28.7% (c4r1 VSS, group 1, 376 flops)
     - per-bump group check, placed and routed
   * - timing models against the block
     - within 2.79 ps
     - within 1.12 ps (12,388 figures)
     - timing model check
   * - abstract and pin order
     - 
     - equal to revision 2.1's in all 320 pins and 331 lines
     - ``make GRADE=1ghz check-grade-abstract``

The scan shift run charges the macros at the grade's scaled figures, 26.15 mW against the
base's 21.73 mW, so 4.42 mW of the grade's shift power and its share of the shift IR drop
come from the limits' figure alone (design review, case 22). Clock power rose to 4.83 mW, as the
plan estimated (about 4.8 mW). Leakage rose most in SLVT, whose 3.2% of the cells
draw two thirds of it in both layouts.

The ten worst endpoints of each mode in the grade, by our timing of the routed database
(``make GRADE=1ghz path-list`` with each mode's SDC, ``--worst 10``). Revision 2.1's worst
were ``event_block`` into a counter's high half in func (+197.9 ps) and capture (+243.2),
a counter's low half into its high half in shift (+250.0) and the BIST comparison into
``u_mbist.u_fail`` in BIST (+190.4), each 14 stages deep.

.. list-table:: func: the 10 worst endpoints of the grade
   :header-rows: 1
   :widths: 8 12 35 35 6

   * - Slack (ps)
     - Kind
     - Start
     - Endpoint
     - Depth
   * - 98.9
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[5]``
     - 5
   * - 100.8
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[12]``
     - 3
   * - 103.8
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[7]``
     - 5
   * - 105.5
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[9]``
     - 3
   * - 106.7
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[38]``
     - 3
   * - 107.7
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[4]``
     - 5
   * - 107.8
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[16]``
     - 3
   * - 108.0
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[29]``
     - 4
   * - 108.0
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[52]``
     - 3
   * - 108.1
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[15]``
     - 5

.. list-table:: shift: the 10 worst endpoints of the grade
   :header-rows: 1
   :widths: 8 12 35 35 6

   * - Slack (ps)
     - Kind
     - Start
     - Endpoint
     - Depth
   * - 374.8
     - register to register
     - ``u_scheduler.u_queue.g_gate[*].g_bit[*]``
     - ``u_scheduler.u_queue.g_gate[*].g_bit[*]``
     - 22
   * - 376.1
     - register to register
     - ``u_scheduler.u_queue.g_gate[*].g_bit[*]``
     - ``u_scheduler.u_queue.g_gate[*].g_bit[*]``
     - 22
   * - 376.4
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[5]``
     - 5
   * - 377.5
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[59]``
     - 3
   * - 378.3
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[23]``
     - 3
   * - 378.4
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[12]``
     - 3
   * - 378.8
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[31]``
     - 3
   * - 379.1
     - register to register
     - ``u_scheduler.u_queue.g_gate[*].g_bit[*]``
     - ``u_scheduler.u_queue.g_gate[*].g_bit[*]``
     - 22
   * - 379.1
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[3]``
     - 3
   * - 380.0
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[4]``
     - 5

.. list-table:: capture: the 10 worst endpoints of the grade
   :header-rows: 1
   :widths: 8 12 35 35 6

   * - Slack (ps)
     - Kind
     - Start
     - Endpoint
     - Depth
   * - 348.9
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[5]``
     - 5
   * - 350.8
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[12]``
     - 3
   * - 353.8
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[7]``
     - 5
   * - 355.5
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[9]``
     - 3
   * - 356.7
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[38]``
     - 3
   * - 357.7
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[4]``
     - 5
   * - 357.8
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[16]``
     - 3
   * - 358.0
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[29]``
     - 4
   * - 358.0
     - output port
     - ``u_output.u_out_data.g_bit[*]``
     - ``out_data[52]``
     - 3
   * - 358.1
     - output port
     - ``u_output.u_out_status.g_bit[*]``
     - ``out_status[15]``
     - 5

.. list-table:: bist: the 10 worst endpoints of the grade
   :header-rows: 1
   :widths: 8 12 35 35 6

   * - Slack (ps)
     - Kind
     - Start
     - Endpoint
     - Depth
   * - 175.9
     - register to register
     - ``u_mbist.u_expect_group.g_bit[*]``
     - ``u_mbist.u_fail.g_bit[*]``
     - 14
   * - 190.9
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_data_store.g_macro[*].u_sram.u_macro``
     - 12
   * - 193.5
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_data_store.g_macro[*].u_sram.u_macro``
     - 12
   * - 217.2
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_data_store.g_macro[*].u_sram.u_macro``
     - 12
   * - 219.4
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_data_store.g_macro[*].u_sram.u_macro``
     - 12
   * - 222.0
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_data_store.g_macro[*].u_sram.u_macro``
     - 12
   * - 222.5
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_data_store.g_macro[*].u_sram.u_macro``
     - 12
   * - 224.6
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_syndrome_store.g_macro[*].u_sram.u_macro``
     - 14
   * - 226.2
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_syndrome_store.g_macro[*].u_sram.u_macro``
     - 14
   * - 227.0
     - into a macro
     - ``u_mbist.u_active.g_bit[*]``
     - ``u_syndrome_store.g_macro[*].u_sram.u_macro``
     - 14


ECO 2 on the grade
==================

``make GRADE=1ghz eco2-trial`` ran ECO 2's patch and route stages on the grade's routed
database (``build/1ghz/eco2``): the patch took four spares of cluster d017, 0.9 to 2.5 um from
the logic they join, changed the 14 nets of ``eco/eco2_nets.txt`` in their 10 roles, and the
scratch route left no wiring fault, antenna or DRC marker on the whole block after 0 repair
rounds. Setup at SS and hold at FF of the paths through the changed nets, from
``flow/eco2_paths.tcl``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - func
     - +205.6 (``g_counter[0].u_count_high`` bit 14)
     - +43.6
   * - shift
     - +487.8 (a fill flag bank's gate enable)
     - +43.6
   * - capture
     - +455.6
     - +43.6
   * - BIST
     - +455.6
     - +43.6

The paths from ``event_block`` went from +223.9 to +205.6 ps: the patch cost 18.3 ps on the
grade, against 21.6 ps on the base, and left 155.6 ps above the grade's +50 ps. The trial
was not signed off, and its equivalence, hand-off views and hold comparison were not run.

What failed on the way
======================

* ``make path-list SDC_FILE=constraints/func_1ghz.sdc`` was meant to time the base at 1 ns.
  SDC_FILE on the command line changed the content stamps of every layout stage, and make
  rebuilt the base in ``build/pnr`` with the grade's SDC before listing it. The base was
  restored from the release build and the list now takes ``PATHS_SDC`` and never rebuilds
  (commit 8c6c18e).
* The layout of the netlist synthesized at 1.000 ns failed the per-bump group check (above).
* The first sign-off of the grade stopped on power and IR in both variants: the grade's runs
  are named ``test=workload,period_ns=1.0``, so the base's workload strings named no run. The
  workloads now name the run (func) or give plusargs alone (shift, whose first
  ``+period_ns=1.25`` the testbench takes).
* The second stopped on structure: the grade's layout needs no lockup latch, and the allow
  entry that the base needs matched nothing. The grade's configuration allows no latch.

Not checked, and open
=====================

* Capture runs at the fixed 800 MHz test clock and cannot catch a delay defect that fails
  only at 1 GHz (``signoff/pending`` capture_1ghz). The collision run clocks ``pclk`` at
  111 MHz in the grade's bench (collision_test_clock).
* The 37 ps between our timing and sign-off's on the grade's output ports was not traced.
* The ECO 2 trial was not signed off. Its equivalence, hand-off views, hold comparison with
  the grade and own checks were not run.
* While the sign-off run read ``build/1ghz``, a make of the grade's checks rebuilt the layout
  there from 19:13 to 19:33 (the stamp fault of commit b152a51). The rebuilt DEF is identical
  to the one sign-off started from (sha256 0baaa445...), so the run stands, but some of its
  checks read files that were rewritten with the same content while it ran.
* Revision 2.1's base was not run at (66, 14) um (below).

Bump alignment
==============

The alignment study of ``runs/bump_alignment.rst`` was repeated on the grade. The sheet model
(``scripts/bump_alignment.py`` on the grade's decoding power, 10 um grid plus the abutted and
earlier worst offsets) put (12, 14) um worst for VDD and (66, 14) um worst for VSS. Both were
run with the sign-off command (``--only power,ir``, configuration copies from
``scripts/bump_sources.py``, folders ``build/1ghz/ir_align/A_*`` and ``B_*``, 19:53 to
20:37):

.. list-table::
   :header-rows: 1

   * - Alignment
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - hand-off (0, 0)
     - 1.27% (8.89 mV)
     - 1.04% (7.25 mV)
     - 1.13% (7.93 mV)
     - 0.86% (6.02 mV)
   * - A (12, 14) um
     - 1.31% (9.19 mV)
     - 1.26% (8.83 mV)
     - 1.17% (8.21 mV)
     - 1.13% (7.93 mV)
   * - B (66, 14) um
     - 1.54% (10.8 mV)
     - 1.09% (7.63 mV)
     - 1.37% (9.59 mV)
     - 0.97% (6.80 mV)

Every alignment stays under 2.4%. The worst, 1.54% at B in decoding, lies above the review's
estimate of about 1.30%, at the syndrome macro ``u_syndrome_store.g_macro[4]`` (34.6,
25.8 um). The model had the rails the wrong way round, because the power report leaves out
the macros' specified power (26.0 of the 41.2 mW). With that power added (``--macro-mw``,
commit after this study) it ranks B worst for VDD (1.55 times the hand-off's bump-dependent
drop) and A worst for VSS (1.50), as sign-off found. For revision 2.1's base the corrected
model also ranks (66, 14) um first for VDD, an offset its study never ran, so its quoted
worst of 1.08% may be low. That is a prediction of the model, not a measurement.
