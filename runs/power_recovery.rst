==============
Power recovery
==============

Revision 2.0 puts the register banks that hold their value behind leaf clock gates, so that
they are clocked only in the cycles in which they load. Its goal is the standard cells' power
in sustained decoding, sign-off's ``power_mw - macro_power_mw``, at 15.4 mW or less, three
quarters of release 1.1's 20.49 mW. This record sets three layouts side by side, each signed
off in both power workloads (decoding at 4e-3 in the func variant, scan shift in the shift
variant). Revision 2.0's figures are those of its released layout, and the earlier layout of
43ba96c appears only under *What failed on the way*.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Verdict
   * - release 1.1's sign-off
     - ECO 1 on release 1.0's database (37ec72e), ``build/signoff/megaclite_fec_eco1-func``
       and ``-shift``
     - SIGNOFF PASS in both variants, 30 passed each
   * - the baseline layout's sign-off
     - release 1.1's function laid out by the whole flow (main at 1c2896a)
     - SIGNOFF FAIL in both variants on the record item alone, 29 other checks passed
   * - revision 2.0's working sign-off of the released layout (commit efd3847)
     - the gated RTL with release 1.1's pins, laid out by the whole flow at eight threads and
       signed off with the configuration of 7e3023f, ``--record`` and ``--only
       lock,bench,placement,size,sdc,constrained,exceptions,slack,power,routing``
     - SIGNOFF PARTIAL in both variants, 10 passed each and none failed (record not
       applicable, the other checks not run)
   * - release 2.0's run (7e3023f)
     - ``make signoff`` in a clean clone, with the same routed netlist and DEF byte for byte
     - used here for its IR and goals checks, which passed in both variants

The baseline layout's pins were placed by the pin placer, so its pin order differs from
release 1.1's from line 14 on. The released layout of revision 2.0 has release 1.1's pin
order and abstract.

The goal is met. Revision 2.0's decoding run gives 34.263 mW in all and 22.180 mW to the
macros, so the standard cells draw **12.08 mW**, 3.32 mW under the goal and 41% below release
1.1. This is the difference of two figures of sign-off. The goals check was not among the
checks of that run. Release 2.0's run on the same layout passed its goals check in both
variants (5 of 5 items in func).

Power by group
==============

Sign-off's power at the typical corner, from each run's ``report.json``. The macro figure is
the specified 21.6 mW plus what the power table gives to the nets that the macros drive.

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.1, decoding
     - baseline, decoding
     - 2.0, decoding
     - release 1.1, shift
     - baseline, shift
     - 2.0, shift
   * - clock network
     - 5.986
     - 5.334
     - 4.229
     - 1.496
     - 1.334
     - 2.454
   * - sequential
     - 9.245
     - 9.184
     - 2.728
     - 4.290
     - 4.294
     - 4.247
   * - combinational
     - 5.255
     - 5.444
     - 5.126
     - 6.028
     - 6.085
     - 5.204
   * - standard cells (``power_mw - macro_power_mw``)
     - 20.487
     - 19.963
     - **12.083**
     - 11.814
     - 11.714
     - 11.905
   * - macro
     - 22.164
     - 22.182
     - 22.180
     - 21.732
     - 21.740
     - 21.738
   * - all (``power_mw``)
     - 42.651
     - 42.144
     - 34.263
     - 33.546
     - 33.453
     - 33.643

In decoding the flops' own power fell from 9.25 to 2.73 mW and the clock network from 5.99 to
4.23 mW. The power breakdown record had estimated 13.80 mW for a smaller set of gates, with
the tree above the leaf nets left as it was. The RTL gates more banks (7,080 flops against
5,707), and the tree was built again around the gates.
The clock network now has 1,841 cells: 1,348 tree buffers, the 488 leaf gates, the four root
gates and the APB clock multiplexer. The leaf gates themselves draw 0.168 mW, and the tree
buffers 4.052 mW.

In shift every functional gate is held open by ``scan_en``, so shift power is about that of
release 1.1 (11.91 against 11.81 mW). The clock network rose by 0.96 mW, the gates and the
second tree level, and the flops and logic fell by 0.87 mW.

By unit, with the power breakdown script (decoding, standard cells in mW):

::

    unit                release 1.1   2.0
    u_front_end             5.280    4.972
    u_update_network        3.957    1.098
    u_scheduler             3.780    0.930
    u_output                2.720    1.299
    u_data_store            0.865    0.896
    u_syndrome_store        0.857    0.781
    (between units)         0.846    0.816
    u_apb_regs              0.533    0.185
    g_engine[0]             0.458    0.265
    g_engine[1]             0.459    0.183
    u_sequencer             0.432    0.261
    u_mbist                 0.271    0.372
    others                  0.031    0.027

The front end is now the largest user, since its syndrome sums and tile registers load in a
quarter to three quarters of cycles and stay on their group clocks.

Clock gates and the flops behind them
=====================================

``scripts/gate_activity.py`` reads a run's routed netlist and activity. It traces each
register's clock pin back through the tree buffers to a leaf gate, a root gate or a port, and
takes a gate's enabled fraction as the transitions on its GCLK pin over those on ``clk``
(1.66e9 a second at 830.08 MHz), over the workload window of the power run.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - baseline
     - 2.0
   * - flops
     - 8,775
     - 8,775
     - 8,777
   * - flops behind leaf gates
     - 0
     - 0
     - 7,080 (80.7%)
   * - flops behind a root gate only
     - 8,705
     - 8,705
     - 1,627
   * - flops on the APB clock multiplexer, on ``clk`` directly
     - 66, 4
     - 66, 4
     - 66, 4
   * - leaf gates, root gates
     - 0, 4
     - 0, 4
     - 488, 4
   * - lockup latches
     - 0
     - 0
     - 0

Over revision 2.0's decoding run the 488 leaf gates are open in 2.39% of cycles on average.
The median is 0.41%, the 90th percentile 6.70% and the highest 50.0%. Fourteen gates never
open and 341 are open in under 1% of cycles. Weighted by the flops behind each gate, the mean
is 2.89%. The four root gates are open in every cycle. The layout of 43ba96c gave the same
fractions.

::

    unit               gates  flops  mean open  flop-weighted
    u_update_network     158   2281     0.0138         0.0157
    u_scheduler          121   2295     0.0259         0.0342
    u_output              76   1162     0.0366         0.0378
    u_front_end           64    512     0.0083         0.0083
    u_apb_regs            23    300     0.0005         0.0005
    u_sequencer           20    168     0.0006         0.0006
    g_engine[0]           13    181     0.1415         0.1415
    g_engine[1]           13    181     0.0885         0.0885

The four gates of the output's ``u_high_tile`` open every other cycle (0.500). Next come the
scheduler's issue index, scan and queue registers (0.27). The engines' stage registers open
in 14% and 9% of cycles, as the power breakdown found. The power breakdown script's own
check on these gates agrees: it reads the same open fractions and computes the power of each
of the 492 gates from the Liberty within 0.02 uW of the power table.

Cells by kind and area
======================

From each run's routed netlist, fill and tap cells left out. Clock buffers are the cells
named ``clkbuf_*`` and ``clkload*``, hold buffers those named ``hold*``. The totals equal
sign-off's ``placed_cells`` and ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - Cells (um2)
     - release 1.1
     - baseline
     - 2.0
   * - flops
     - 8,775 (3,206.8)
     - 8,775 (3,206.6)
     - 8,777 (3,207.3)
   * - leaf clock gates
     - 0
     - 0
     - 488 (128.1)
   * - root clock gates
     - 4 (1.0)
     - 4 (1.0)
     - 4 (1.0)
   * - latches
     - 0
     - 0
     - 0
   * - clock buffers
     - 615 (136.5)
     - 533 (108.0)
     - 1,348 (276.7)
   * - hold buffers
     - 2,291 (184.5), 2.24%
     - 2,377 (189.0), 2.29%
     - 2,550 (203.8), 2.54%
   * - other buffers and inverters
     - 12,683 (691.5)
     - 13,248 (719.7)
     - 10,826 (601.1)
   * - logic
     - 33,542 (4,031.9)
     - 33,235 (4,014.0)
     - 30,523 (3,600.5)
   * - standard cells
     - 57,910 (8,252.2)
     - 58,172 (8,238.4)
     - 54,516 (8,018.5)
   * - synthesized cells
     - 50,869
     - 50,869
     - 46,886
   * - utilization (sign-off)
     - 53.2%
     - 53.1%
     - 52.5%

The gated banks lose their hold multiplexers, so synthesis gives 3,983 fewer cells and the
logic 431 um2 less area. The leaf gates and 733 more tree buffers add 1,221 cells.

Setup and hold by mode
======================

Sign-off's worst slack in ps, setup at SS and hold at FF, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - release 1.1 setup / hold
     - baseline setup / hold
     - 2.0 setup / hold
   * - func
     - +229.8 / +9.9
     - +229.9 / +9.9
     - +215.5 / +11.9
   * - shift
     - +280.6 / +9.9
     - +280.8 / +11.5
     - +270.5 / +11.9
   * - capture
     - +275.1 / +9.9
     - +275.2 / +11.5
     - +260.8 / +11.9
   * - BIST
     - +148.6 / +9.9
     - +239.6 / +11.5
     - +162.6 / +11.9

Hold at SS is +24.8 ps in every mode. The worst BIST path of revision 2.0 runs from the
memory BIST controller's ``u_active`` flop to the write data of data macro 0 (``wd_in[38]``).
The flow's own final timing of revision 2.0 gives +210.0 ps func, +258.1 shift, +255.3
capture and +141.3 BIST at SS, and +11.9 ps hold at FF in every mode. Its clock gate checks
time the leaf gates' enables in func at worst +246.9 ps setup at SS and +65.9 ps hold at FF.
Revision 2.0 adds no timing exception. Sign-off counts 1,380 excepted endpoints, against
1,388 for release 1.1 and 1,390 for the baseline.

IR drop per rail
================

Static drop from each run's IR check (``ir/VDD`` and ``ir/VSS``), against 2.4% at the
workload's own power. Revision 2.0's figures are those of release 2.0's run, since its working
sign-off left out the IR check.

.. list-table::
   :header-rows: 1

   * - Drop
     - release 1.1
     - baseline
     - 2.0
   * - VDD, decoding
     - 1.274%
     - 1.204%
     - 1.279%
   * - VSS, decoding
     - 0.901%
     - 1.078%
     - 0.897%
   * - VDD, shift
     - 0.991%
     - 0.989%
     - 0.976%
   * - VSS, shift
     - 0.754%
     - 0.748%
     - 0.743%

In decoding both rails of revision 2.0 drop most beside a tree buffer of group 0
(``clkbuf_6_6__f__010059_`` at 38.5, 42.4 um, 8.95 mV on VDD and 6.28 mV on VSS). In shift
the worst point of both rails is syndrome macro 4 (6.83 and 5.20 mV).

What failed on the way
======================

The first layout of the gated RTL (main's f339601, 475 leaf gates) failed the per-bump group
check. The VSS bump area c4r1 held 320 flops, and group 2 had 37.5% of them against a limit
of 30%:

::

    bump     rail      x      y    g0    g1    g2    g3  total  largest  edge pC balanced
    c4r1     VSS     225     75    77    40   120    83    320    37.5%    0.218    0.145
    FAIL bump groups 5_place.def: 1 of 14 bump areas with 300 flops or more have a group above 30% (worst c4r1 VSS, group 2 holds 37.5% of 320 flops, 0.218 pC on one edge)

Most of that group were 32-bit status words that each sat whole on one group behind one
gate: the scheduler's decode status and status, and the sequencer's slot status. The lockup
stage found 474 crossings between branches, one of which failed shift hold at FF before
repair, and put one latch there. It was on chain 24, from a fill flag to
``u_apb_regs.config_cols[0]`` behind the APB clock multiplexer:

::

    24          -2.5  yes      u_front_end.g_flag_word\[11\].u_fill_row_flags.g_gate\[0\].g_bit\[7\].bit_q$_SDFF_PP0_ -> u_apb_regs.config_cols\[0\]$_DFFE_PP_

The floorplan and implementation checks also failed on utilization, at 50.2% against
52 +- 1. The gated RTL has fewer cells, and the outline is kept from RTL freeze, so those
checks now bound the utilization at 53% at most (b303a05). They pass at 50.3%.

The fix (43ba96c) spreads the status words over three or four gates of 8 flops or more,
for 488 gates in all, and moves the scheduler's nonempty-group bank to group 2. The
synthesized group counts are [2185, 2195, 2186, 2205], 0.91% apart. The second layout then
passed every floorplan, per-bump and implementation check ahead of the sign-off run: worst
bump area c4r1 VSS at 29.0%, 485 crossings between branches with the worst at +0.9 ps shift
hold at FF, no lockup latch, hold buffers at 2.82% of cell area. The scan shift simulation
on the routed netlist, the four-state checks on RTL and netlist and the decode core bench
passed too.

The first full working sign-off of the gated RTL, on the layout of 43ba96c, ended in SIGNOFF
FAIL, in func with 27 passed and in shift with 28. Three items failed, none of them on the
design's figures:

* The power goal in ``signoff/workload_func.toml`` gave the formula as its ``figure``, and
  the command read that as the name of a figure: ``error power_mw_-_macro_power_mw: this run
  measured no figure power_mw - macro_power_mw``.
* The fault ``four_state_lost_reset``: its patch no longer applied to
  ``rtl/fec_output.sv`` (``1 out of 1 hunk FAILED``).
* The fault ``synthesis_bank_one_group``: its build looked for ``u_scheduler.u_row_flags.``,
  which the gated RTL has split into slices (``no clock pin of u_scheduler.u_row_flags. on
  groups 1 to 3``), so the build failed and caught nothing.

The record item was not applicable, since the run wrote its 22 figures with ``--record``.
The fix (a3842dc) gives the goal a name of its own and the formula as its value
(``figure = "standard_cell_power_mw"``, ``value = "power_mw - macro_power_mw"``), cuts the
fault's patch again for the gated output unit, and names the scheduler's row flag slices by
a pattern (``u_scheduler\.g_slice\[\d+\]\.u_row_flags\.``).
The working sign-off of the released layout did not run the faults check, so this record
does not show the two mended faults caught.

That layout also had pins of its own. The floorplan placed the pins with the pin placer, whose
result follows the netlist, so its pin order differed from release 1.1's from line 14 on
(``clk``, for example, sat 30.3 um up the west edge instead of 88.7 um). Commit efd3847
places every signal pin from release 1.1's pin order (``flow/megaclite_fec.pins``). The
released layout's pin order file and abstract (LEF macro, pins and obstructions) are
byte-identical to release 1.1's. It was also laid out at the Makefile's default of eight
threads, against six for 43ba96c, because a layout repeats exactly only at a fixed thread
count and the release command uses the default.

The two layouts before and after, from their sign-off runs (IR of the released layout from
release 2.0's run):

.. list-table::
   :header-rows: 1

   * - Figure
     - layout of 43ba96c
     - released layout (efd3847)
   * - standard cells, decoding (mW)
     - 11.467
     - 12.083
   * - clock network, sequential, combinational, decoding (mW)
     - 3.705, 2.676, 5.087
     - 4.229, 2.728, 5.126
   * - macro, decoding (mW)
     - 22.159
     - 22.180
   * - standard cells, shift (mW)
     - 11.732
     - 11.905
   * - clock network, sequential, combinational, shift (mW)
     - 2.306, 4.214, 5.212
     - 2.454, 4.247, 5.204
   * - clock tree buffers
     - 1,129 (245.8 um2)
     - 1,348 (276.7 um2)
   * - hold buffers
     - 2,791, 2.82% of cell area
     - 2,550, 2.54% of cell area
   * - standard cells placed
     - 54,719 (8,012.5 um2)
     - 54,516 (8,018.5 um2)
   * - setup at SS, func / shift / capture / BIST (ps)
     - +235.7 / +284.2 / +281.0 / +234.0
     - +215.5 / +270.5 / +260.8 / +162.6
   * - hold at FF, every mode (ps)
     - +10.4
     - +11.9
   * - worst bump area of the per-bump group check
     - c4r1 VSS, 29.0%
     - c2r2 VDD, 28.2%
   * - IR drop, decoding, VDD / VSS
     - 1.201% / 0.848%
     - 1.279% / 0.897%
   * - IR drop, shift, VDD / VSS
     - 0.975% / 0.742%
     - 0.976% / 0.743%

The released layout draws 0.62 mW more in its standard cells, and 0.52 mW of that is the
clock network. By the power breakdown script the cells that drive register clock pins draw
about the same (1.413 against 1.384 mW), and the tree above them takes 0.50 mW of the rise
(984 cells and 2.815 mW against 773 cells and 2.320 mW). The tree builder made 1,345 buffers
on ``clk`` against 1,126, with 1,130 leaf buffers against 963 and 29,090 um of clock wire
against 27,444 um, in 8 to 11 levels against 11 to 13. Its latency (444.5 to 462.7 ps
against 440.8 to 461.0 ps) and skew (18.1 against 20.3 ps) stayed about the same.

The placement under the tree differs too. Its wires are 4.2% longer after detailed placement
(476,577 against 457,205 um), the flops behind each leaf gate spread over a bounding box of
18.9 um half-perimeter on average against 17.3 um (9,218 against 8,419 um over the 488 gates,
from ``5_place.def``), and placement moved 410 leaf gates to the centre of their flops against
362. We did not find which of the two changes, the pins or the thread count, led to the
larger tree, since no layout was made with one of them alone. The larger tree also shows in
the decoding IR drop on VDD, 1.279% against 1.201%, whose worst point is a tree buffer of
group 0 in both layouts. The released layout still meets the goal by 3.32 mW and every IR
limit with room.

The baseline layout's sign-off failed the record item alone, because its figures were compared
with release 1.0's recorded row: ``setup_slack_ns`` 0.22994 against 0.1486 (BIST setup has more
slack on the new layout), and 1,390 excepted endpoints against 1,388. Its other 29 checks passed.
Its project checks (``make check`` and those after it) were not run, because make stopped at
that failure.

Commands
========

From the repository root, on each run folder:

::

    python3 scripts/gate_activity.py build/signoff/megaclite_fec-func
    python3 scripts/gate_activity.py build/signoff/megaclite_fec_eco1-func --no-activity
    python3 scripts/power_breakdown.py build/signoff/megaclite_fec-func --flags-per-gate 16
    python3 scripts/power_breakdown.py build/signoff/megaclite_fec-shift --scan-shift --flags-per-gate 16

``gate_activity.py`` also reads the kit's LEF views for the cell areas (``--platform``,
default ``$FLOW_HOME/platforms/asap7``). It stops with an error on a missing file, a line of
the activity file or a netlist statement or connection that it cannot read, a cell without a
LEF size, a clock gate that is neither a root nor a leaf gate, and a leaf gate without
activity on GCLK. We saw it stop on a run folder without a netlist, on an activity file cut
short, on one without one gate's GCLK line, on a netlist with one connection spoiled, and
on a kit folder without LEF views.

What was not checked
====================

* The goal was not judged by the sign-off command in revision 2.0's working sign-off, whose
  ``--only`` list leaves out the goals check. The figure is the difference of two figures that
  the command did measure. Release 2.0's run passed its goals check, but the item texts of
  that check were not read for this record.
* That run also left out the IR, grid, DRC, LVS, equivalence, gate simulation, coverage,
  mutant and faults checks, among others. The IR figures come from release 2.0's run, whose
  routed netlist and DEF equal those of the working sign-off byte for byte. Its results other
  than IR and goals are not part of this record.
* The enabled fraction covers the decoding workload only. In shift every gate is open, and
  capture and BIST were not simulated for activity.
* ``gate_activity.py`` and ``power_breakdown.py`` were run on the run folders of the released
  layout's working sign-off for this record. The power and enabled fractions of the layout of
  43ba96c were read from its run folders before they were replaced. Its routed netlist is
  kept, and the final ``gate_activity.py`` gives the same cells by kind from it.
* We did not find which of the two changes between the layouts of 43ba96c and efd3847, the
  pins or the thread count, made the clock tree larger.
* Power by unit assigns the clock tree's cells by the registers below them. It is the power
  breakdown script's estimate, not a figure of sign-off.
