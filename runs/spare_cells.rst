======================================
Revision 2.1: spare cells in the base
======================================

Revision 2.1 is revision 2.0 with spare cells in the base layers and a metal-programmable
revision field in ``ID``, laid out again so that later fixes can be made in metal and vias
alone. Function, ports, pin order, outline, macro placement, power grid, M7 bands and gated
banks are those of release 2.0. This record compares the base with release 2.0 (commit
32ef4c0, the release run of 2026-12-21 05:44).

The base's figures come from the working build: the layout of commit b044d61 (08:10), and
sign-off of both variants on commit d4503e8 from 08:33 to 09:39 (``SIGNOFF PASS
megaclite_fec-func`` and ``megaclite_fec-shift``, 29 checks each, run with ``--record`` and
recorded in 474b87e), with the own checks run at 08:22 and from 09:39 to 09:41.

Spare cells
===========

``flow/spare_cells.tcl`` places the spares after the first global placement. It reads the
rows, macro halos and placement blockages by query, lays clusters on a grid of 12 x 8 points
19.17 um apart, and adds a lattice at half that pitch (9.59 um) wherever a square holds at
least four registers of the APB registers' core side, the sequencer, the output unit's status
and counters, or the scheduler's issue logic. Points in a keep-out move by up to half a pitch
or are dropped. Each cluster has 16 cells of standard threshold voltage, named
``spare_<cluster>_<kind>`` (``g`` for the grid, ``d`` for the dense lattice):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Grid
     - Dense
     - Total
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 72 each
     - 31 each
     - 206
   * - inv_1, inv_2
     - INVx1
     - 144
     - 62
     - 206
   * - and2, or2
     - AND2x2, OR2x2
     - 144
     - 62
     - 206
   * - xor2
     - XOR2x1
     - 72
     - 31
     - 103
   * - aoi21, oai21, ao21
     - AOI21x1, OAI21x1, AO21x1
     - 216
     - 93
     - 309
   * - ao22
     - AO22x1
     - 72
     - 31
     - 103
   * - buf_1, buf_2
     - BUFx2
     - 144
     - 62
     - 206
   * - dff
     - DFFHQNx1 (no scan)
     - 72
     - 31
     - 103
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 144
     - 62
     - 206
   * - all
     -
     - 1,152
     - 496
     - 1,648

That is 103 clusters, 72 on the grid and 31 dense. The lattice marked 40 dense squares (8 over
the APB core side, 10 over the sequencer, 10 over the output unit and 12 over the issue
logic), and 31 remained once points in keep-outs or too close to another cluster were moved
or dropped. No row point lies farther than 14.0 um from a cluster. The kit has no
AND2 or OR2 below x2 outside the barred sizes, and no two-input multiplexer, so AO22 stands
in for it.

The set is sized from the ECO need. ECO 1 on release 1.0 needed about 26 gates of control
logic in the APB block, and ECO 2 uses four cells, so each dense cluster gives two or three
cells of each common kind within 10 um of that logic. The count is above the plan's 1,000 to
1,500 because the narrow strips between the north data macros each need their own column of
grid clusters to stay within 14 um. The cost is 163.7 um2, 2.0% of the standard-cell area,
and 0.20 uW of leakage.

Every input is tied to the cluster's tie cell at the value that leaves the cell's other inputs
in control, and every output is open. The tie nets are named ``spare_<cluster>_low`` and
``_high``. The logic and tie cells and the tie nets are dont_touch, so that repair neither
sizes, buffers nor removes them. The spare flops are not dont_touch, since the tree builder
stops at a dont_touch flop; their clock and data are tied, which keeps them off the tree and
out of the chains, and they get a FIRM placement once legalized.

``flow/spare_report.tcl`` counts the spares by kind and region after every stage from
placement to the final database and stops the stage if one is missing, resized or moved. The
count was 1,648 with no problem after each of the 11 stages. The clock tree stage built the
trees as before (the clk tree has the same 8,799 sinks as release 2.0). ``make check-spares``
on the final layout passed:

::

    PASS spare count: 1648 cells in 103 clusters (72 grid, 31 dense), each with the 16 kinds at their masters
    PASS tie inputs: every spare input on its own cluster's tie net at its idle value, none floating
    PASS open outputs: no spare output drives a load
    PASS tie nets: each cluster's tie nets reach only that cluster's spares
    PASS clock nets: no spare pin on any of the 1791 clock nets, no spare flop is a tree sink
    PASS scan chains: no spare cell on a path from a scan_in port
    PASS netlist agreement: 9_4_eco_func.v joins all 1648 spares as the DEF does
    PASS spare cells

It failed on the planted fault ``spare_flop_on_clock`` (a spare flop's clock on a tree net),
and the per-stage count failed on a moved spare (``make check-spare-count-fault``).

Revision field
==============

``ID`` bits 7:0 come from eight pairs of tie cells in ``u_apb_regs.u_revision``, each bit on
its tie-low in the base. ``make check-rev-field`` found both cells of every pair and each
bit's net in the fan-in of the ``ID`` read data, on the synthesized and on the routed netlist
(``PASS revision field: value 0x00`` on both), and failed on the planted fault
``synthesis_rev_field_folded``. Synthesis gives 46,923 cells against 46,886 (16 more tie cells
and a slightly different mapping elsewhere).

Against release 2.0
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - revision 2.1 base
   * - cells placed (sign-off)
     - 54,516
     - 56,309, of which 1,648 spare (54,661 without)
   * - standard-cell area
     - 8,018.5 um2
     - 8,173.0 um2, of which 163.7 spare (8,009.3 without)
   * - utilization after scan insertion (floorplan check)
     - 50.3%
     - 50.7% with spares, 50.3% without
   * - utilization routed (sign-off)
     - 52.5%
     - 52.9% with spares, 52.5% without
   * - hold buffers
     - 2,550, 2.54% of cell area
     - 2,699, 2.72%
   * - SLVT share
     - 1.95%
     - 2.61%
   * - lockup latches
     - 0
     - 1 (``scan_lockup_24_0``)
   * - setup at SS: func, shift, capture, BIST
     - +215.5, +270.5, +260.8, +162.6 ps
     - +204.8, +255.3, +250.1, +223.5 ps
   * - hold at FF, every mode
     - +11.9 ps
     - +10.1 ps
   * - port skew
     - 14.6 ps
     - 19.1 ps
   * - mean clk arrival at the flops, SS and FF
     - 419 and 228 ps
     - 414 and 229 ps
   * - power, decoding at 4e-3 (func)
     - 34.26 mW, standard cells 12.08
     - 33.92 mW, standard cells 11.75
   * - power, scan shift (shift)
     - 33.64 mW, standard cells 11.91
     - 33.57 mW, standard cells 11.84
   * - leakage, func and shift
     - 21.5 and 19.1 uW
     - 25.8 and 22.8 uW (spares 0.20)
   * - static drop, func: VDD, VSS
     - 1.28%, 0.90%
     - 1.05%, 0.83%
   * - static drop, shift: VDD, VSS
     - 0.98%, 0.74%
     - 0.97%, 0.73%
   * - worst per-bump group share
     - 28.2%
     - 29.4% (area c1r0, VSS, group 2)
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

The spares fill 0.4 points of utilization, so the base lies at 50.7% after scan insertion and
at 52.9% routed. The outline was sized for 52 +- 1% at RTL freeze; with spares the base is
still below that band, so the floorplan and implementation checks keep the bound of at most
53% (listed as open). The standard cells draw less than in release 2.0 although there are more
of them: the clock network takes 3.96 against 4.23 mW in decoding, with the trees built
anew on the new placement (the cause of the difference was not traced further), and the
spares themselves draw only leakage. The
new placement also moved the worst BIST path (+223.5 against +162.6 ps) and the func path
(+204.8 against +215.5 ps). The one lockup latch sits on a chain step between two branches
of one group whose shift hold at FF failed after the tree; sign-off allows it again by name.

Bump alignment
==============

The alignment study of ``runs/bump_alignment.rst`` was repeated on this layout. The sheet
model (``scripts/bump_alignment.py`` on the decoding workload's instance power, 10 um grid of
offsets plus the abutted and old worst offsets) put the worst VDD offset at (12, 14) um
(1.33 times the hand-off alignment's bump-dependent drop) and the worst VSS offset at (50, 30)
um (1.11 times). Both were run with the sign-off command (``--only power,ir``, configuration
copies from ``scripts/bump_sources.py``, folders ``build/ir_align/A_*`` and ``B_*``):

.. list-table::
   :header-rows: 1

   * - Alignment
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - hand-off (0, 0)
     - 1.05% (7.34 mV)
     - 0.83% (5.81 mV)
     - 0.97% (6.76 mV)
     - 0.73% (5.12 mV)
   * - A (12, 14) um
     - 1.08% (7.58 mV)
     - 1.04% (7.28 mV)
     - 1.00% (7.01 mV)
     - 0.97% (6.79 mV)
   * - B (50, 30) um
     - 0.95% (6.63 mV)
     - 0.82% (5.76 mV)
     - 0.88% (6.19 mV)
     - 0.71% (4.95 mV)

The hand-off alignment is from the base's sign-off runs; A and B ran from 09:16 to 10:11.
Offset A is the worst found on both rails: at A the worst point of each rail is the syndrome
macro ``u_syndrome_store.g_macro[4]`` at (34.6, 25.8) um. The model ranked VSS wrongly here:
its VSS choice, B, gave less drop than the hand-off alignment, and A, which it put below the
hand-off alignment for VSS (0.99 times), gave the most. The model holds only the part of the
drop that depends on the bumps, on a uniform sheet; why it missed at A was not traced, so the
VSS figure rests on the three offsets that were run. The worst figure,
1.08% (VDD, decoding, offset A), lies below release 1.0's 1.50% at its worst offset.

Every alignment stays under the limit of 2.4% per rail, so the integration notes' rule that
any alignment may be used still holds for revision 2.1.

What failed on the way
======================

* The first sign-off run of the base failed parasitics (206 of 56,427 loaded nets without
  parasitics) and could not read the netlist for equivalence, power and gate simulation:
  each spare tie net had the name of its tie cell, which the netlist reader refuses and the
  timer does not match to its parasitics. The nets were renamed ``_low`` and ``_high`` and
  the layout was run again from placement.
* The second run failed the structure check on the lockup latch, which release 2.0 did not
  need; the exception returned to the configuration and the run was started again.
