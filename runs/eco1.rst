=====
ECO 1
=====

ECO 1 changes the counters of the APB register block. In the cycle of a CLEAR, the lower half
of each counter now loads the step of the event that arrives in that cycle, where release 1.0
loaded 0 and lost the event. The change is ``eco/rtl.patch`` on ``rtl/fec_apb_regs.sv``, whose
clear branch now reads:

.. code-block:: systemverilog

   else if (clear_now) begin
     count_low_update[i] = {4'd0, count_step[i]};
     count_high_update[i] = 16'd0;

The frozen RTL and the flow's scripts stay as released, so ``make`` still rebuilds the 1.0
database, and the ECO is a scripted stage on the 1.0 routed database
(``build/pnr/9_4_eco_func.odb``).

Bounds before the layout run
============================

The bounds on the frozen figures were set from the sizes of the cones, before the first run of
``make eco1`` and of sign-off (a trial of the patch step alone had run). ``scripts/eco_cones.py`` counts them from the two synthesized
netlists (``cones.txt`` in the ECO's reports):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - changed registers
     - 15
   * - cells in their fan-in cones in the patched netlist, shared cells once
     - 120
   * - new nets of those cones, the registers' D nets included
     - 131
   * - leaf nets (outputs of registers that stay)
     - 38
   * - cells in their fan-in cones in the frozen netlist
     - 76
   * - of those, cells that only the changed registers read
     - 31

The largest cone is that of bit 11 of the FLIPS counter (39 cells, 29 leaves): the adder of
the lower half and the clear.

``cells_added`` is at least the 120 copied cells. Setup is repaired by threshold voltage
swaps, which add no cell. The stage stops on a hold miss rather than repair it, and we leave
room for one delay buffer for each changed register should that be needed, so the bound is
120 to 135.

``cells_removed`` is the old logic that only the changed registers read. The frozen netlist has
31 such cells. The layout may have resized or restructured them, and hold repair of
release 1.0 put buffers on some of these D pins, at most one chain per register. The bound is
15 (the D driver of each changed register) to 50.

``cells_moved`` is 0 for the cells of release 1.0 that stay, since every one of them is locked
while the new cells are legalized. We first allowed up to ``cells_removed``, in case the check
counted a removed cell as moved. It does not (the first run gave 0), so the goal is 0.
``cells_resized`` is 0 as well, since repair swaps only new cells.

``nets_rerouted`` is the new nets (131), the leaf nets that gain a load (38) and the nets that
lose one, the inputs of the removed cells from outside their cone (at most two for each of
the 31 cells, 62). That gives 169 to 231 nets. The detailed router may also move neighbouring
wires where the new ones crowd them, so the upper bound is taken as 280.

The stage
=========

``make eco1`` runs the ECO from the release database. The changed registers are found first:
the equivalence checker compares the frozen netlist (``build/synth``) with the synthesized
patched copy register by register, and the rule stops unless the registers that differ are
exactly the 15 in ``eco/eco1_registers.txt``, bits 0 of BLOCKS, FAILED and INPUT_ERRORS and
bits 0 to 11 of FLIPS (``u_apb_regs.g_counter[*].u_count_low``). The layout steps then write
one database each under ``build/eco1/pnr``.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - ``eco1_1_patch``
     - ``flow/eco1_patch.tcl``
     - copies the 15 fan-in cones of the patched netlist as new cells named ``eco1_*``, joins
       their leaves to the nets at the leaf registers' outputs, moves the D pins onto the new
       cones and removes what no longer has a load
   * - ``eco1_2_place``
     - ``flow/eco1_place.tcl``
     - removes fill, starts each new cell between the cells it connects to, and legalizes with
       every other cell locked
   * - ``eco1_3_route``
     - ``flow/eco1_route.tcl``
     - drops the wires of the 199 nets whose pins changed inside an incremental global route,
       then runs the detailed router
   * - ``eco1_4_final``
     - ``flow/eco1_final.tcl``
     - repairs setup of the changed paths by threshold voltage, fills, and writes the .odb,
       .def and routed netlist
   * - timing
     - ``flow/eco1_timing.tcl``
     - times the final database in each mode, and stops if a changed path misses setup or hold

The scan flops keep their SI, SE and QN connections. Only D is moved.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - cells added / removed / resized / moved
     -
     - 120 / 36 / 0 / 0
   * - nets rerouted (sign-off)
     -
     - 241
   * - setup at SS, flow: func / shift / capture / BIST (ps)
     - +216.5 / +271.5 / +261.8 / +110.9
     - +216.6 / +271.5 / +261.9 / +110.9
   * - hold at FF, flow, every mode (ps)
     - +10.0
     - +10.0
   * - changed paths, flow: setup func / shift / capture / BIST (ps)
     -
     - +226.9 / +283.7 / +272.2 / +272.2
   * - changed paths, flow: hold func / shift / capture / BIST (ps)
     -
     - +47.2 / +65.3 / +47.2 / +47.2
   * - setup at SS, sign-off: func / shift / capture / BIST (ps)
     - +229.7 / +280.6 / +275.0 / +148.6
     - +229.8 / +280.6 / +275.1 / +148.6
   * - hold at FF, sign-off, every mode (ps)
     - +9.9
     - +9.9
   * - cells R / L / SL
     - 55,268 / 1,368 / 1,164
     - 55,330 / 1,390 / 1,164
   * - hold buffers, share of cell area
     - 2,296, 2.24%
     - 2,291, 2.24%
   * - design area, utilization
     - 18,746 um2, 53%
     - 18,755 um2, 53%

The worst paths of the block are those of release 1.0 in every mode, and the changed paths
keep more than 200 ps of setup and 47 ps of hold. The added cells are 40 INVx1, 16 OA21x2,
13 AO32x1, 12 AO21x1, 11 FAx1 and 28 others, two BUFx24 among them. The removed cells are
31 gates (12 INVx1, 11 AO32x1 and 8 others) and the 5 hold buffers that release 1.0 had put on
these D pins. Of the 241 rerouted nets, 199 are those whose pins changed and the rest are
neighbours that the detailed router moved. The router began with 23 violations on M2 and M4
and ended with none, and the filled database checks clean.

What failed on the way
======================

Before repair the new cone of FLIPS bit 11 met setup by only +1.0 ps in functional mode
(-1.6 ps in a trial with another placement). Synthesis of the patched copy built the adder of
the lower half as a ripple of ten FAx1, and with routed wires that path kept next to nothing.
It ran from ``u_event_flips.g_bit[0]`` through the carry chain (the trial's report):

::

    111.9  518.4 ^ u_apb_regs.u_event_flips.g_bit[0].bit_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     45.9  648.8 ^ eco1_065970_/CON (FAx1_ASAP7_75t_R)
     ...
     49.5 1173.6 v eco1_065979_/CON (FAx1_ASAP7_75t_R)
     53.7 1502.1 v eco1_072962_/Y (AO32x1_ASAP7_75t_R)
           -1.6   slack (VIOLATED)

We swapped the 18 new cells on that path from RVT to LVT, which keeps footprints and wires,
and the path went to +227 ps. A first try swapped the whole cone of the register (39 cells,
some to SLVT) for +238 ps, so the stage now swaps only the cells of the worst path.

The incremental route first also took one pin of each touched net off and put it back, to be
sure that the global router took the net up. A run without that routed every net just as
well, so the stage only drops the wires.

``make equiv`` refused the routed netlist at first: the router writes a comment line ahead of
the module header, and the rule that takes ``scan_out`` off the netlist looks for the header
at the start of the file. ``make eco1-equiv`` therefore reads a copy without that line. The
same applies to the release's routed netlist.

Metal-only alternative
======================

The release layout has no spare cells, so ECO 1 is an all-layer change: new cells stand on new
sites, fill changes around them, and the cell layers of the GDS differ from release 1.0. A
metal-only change would have needed spare gates near the counters. The new function of each
changed bit is the old D input or, in the cycle of a clear out of reset, the step bit, so one
AO21 per bit (15) and one AND2 for the clear out of reset would have done it. Most step bits
exist in the release layout only as the QN output of their event register (10 of the 15 have
no inverter on it), so those need an inverter each, 26 spare gates in all. The nets are the
15 new D nets, the 15 old D nets moved onto the AO21 inputs, 10 new inverter outputs, the 15
step nets and the 2 clear and reset nets that gain a load, and the gated clear, about 58.

Sign-off
========

``make -j2 signoff-eco1-func signoff-eco1-shift SIGNOFF_OPTIONS=--record`` in the working
build (the files of commit 1b15402; 20 December, 19:10 to 19:49 UTC) signed off
the ECO's database in both variants:

::

    PASS  frozen       7 of 7 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1911 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 202 s
    SIGNOFF PASS megaclite_fec_eco1-func: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS megaclite_fec_eco1-shift: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench ran on the patched RTL and, in gatesim, on the ECO's routed netlist, with the
collision test, memory BIST of all 14 macros and the four injected BIST faults among its 12
runs. The one fault of the configuration, the release 1.0 counter rule copied over the patched
RTL, failed the collision run. The frozen figures lie inside the bounds set above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - ECO 1
   * - static drop, decoding (func): VDD / VSS
     - 1.274% / 0.901%
     - 1.274% / 0.901%
   * - static drop, scan shift: VDD / VSS
     - 0.991% / 0.754%
     - 0.991% / 0.754%
   * - power, decoding / scan shift (mW)
     - 42.65 / 33.53
     - 42.65 / 33.55
   * - hold in shift at FF (ps)
     - +9.9
     - +9.9
   * - cells synthesized / placed
     - 51,055 / 57,826
     - 50,869 / 57,910
   * - wire length (mm)
     - 545.9
     - 546.7
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 18 of 20

The collision test also catches the control mutant that loads the fetched counter value
outside a fetch, which survives the release 1.0 bench. The patched RTL synthesizes to 186
fewer cells than the frozen RTL, but only the 15 changed registers' cones enter the layout.

The project's own checks on the ECO's database (``make eco1-checks``, same build) passed:

::

    PASS bump groups eco1_4_final.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.701 pC on one edge)
    PASS SLVT share: 1164 of 57910 cells are SLVT, 2.01% (at most 32%); RVT 55356, LVT 1390
    PASS hold buffers: 2291 cells named hold*, 184.5 of 8252.2 um2, 2.24% of cell area (under 8%)
    implementation checks passed
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 1.24 ps), and no arc that the constraints do not time
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    PASS four-state

The equivalence checker proved the routed netlist equal to the patched RTL with ``scan_en``
held at 0 (``make eco1-equiv``). The abstract check names ``9_4_eco_func.def`` because the
hand-off rules read the ECO's final database through a link of that name in
``build/eco1/pnr``. The chain shift simulation uses release 1.0's chain report, since the ECO
leaves the chains alone.

Not checked: a hold miss on a changed path stops the stage instead of being repaired, and that
stop was never seen. The stage's own checks for router violations and open nets were not
seen to fail.
