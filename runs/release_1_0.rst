===========
Release 1.0
===========

Release 1.0 is commit c6f215a. It was cloned into an empty folder with an empty build folder,
and ``make -j2 signoff SIGNOFF_OPTIONS=--release`` rebuilt everything from synthesis to the
GDS and the hand-off views, ran the sign-off command with the release bars for both power
variants, and ran the project's own checks. The run took 60 minutes of wall time on a shared
machine (20 December, 14:57 to 15:57) and make exited with 0. Its last lines:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 89 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ...
    PASS  faults       7 of 7 items passed, 73 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-func: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equalled that of the recorded runs of the same commit in the working build, so
the layout rebuilds exactly from the committed files. The own checks of the same run:

::

    floorplan and scan checks passed
    PASS scan chains: 32 chains, group flop counts [2205, 2195, 2195, 2174] within 1.41%
    PASS bump groups 5_place.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.697 pC on one edge)
    implementation checks passed
    PASS hold buffers: 2296 cells named hold*, 184.9 of 8243.3 um2, 2.24% of cell area (under 8%)
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    TIMING MODEL PASS: 7132 figures in 4 models within 3 ps of the block's own timing (worst difference 1.23 ps)
    PASS scan shift
    PASS four-state

The per-bump group check read only the placed DEF in this run: its rule names the routed DEF
when that file exists as make reads the Makefile, and in a clean clone it did not yet. The
routed DEF of the same layout passed in the working build (``build/pnr``, 13:52):

::

    PASS bump groups 9_4_eco_func.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.701 pC on one edge)

The Makefile was corrected after the release, so that ``make signoff`` checks the routed DEF
too.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS: func / shift / capture / BIST
     - +229.7 / +280.6 / +275.0 / +148.6 ps
   * - hold slack at FF, every mode
     - +9.9 ps
   * - clock skew, latency, clock-pin slew, port skew
     - 27.6 ps, 383 ps, 27.5 ps, 12.0 ps
   * - power: decoding at 4e-3 / scan shift (macros 22.2 / 21.7 mW)
     - 42.6 / 33.5 mW
   * - static IR drop, func: VDD / VSS
     - 1.27% (8.92 mV) / 0.90% (6.31 mV), limit 2.4%
   * - static IR drop, shift: VDD / VSS
     - 0.99% (6.94 mV) / 0.75% (5.28 mV)
   * - cells: synthesized / placed, cell area
     - 51,055 / 57,826, 8,243 um2
   * - die, utilization routed
     - 233.28 x 155.52 um (36,280 um2), 53.1%
   * - wire length, DRC
     - 546 mm, 0 violations
   * - coverage, mutants
     - 99.6% lines, 98.3% branches; 26 of 30 and 17 of 20 caught
   * - flow timing of the final database (func / shift / capture / BIST)
     - setup +216.5 / +271.5 / +261.8 / +110.9 ps, hold +10.0 ps

The memory BIST and every other bench run passed on the synthesized netlist and on the
routed netlist after the last ECO pass (sign-off gatesim, 24 of 24 in each variant), and the
chain shift simulation ran on the routed netlist after the last ECO pass
(``build/pnr/9_4_eco_func.v``). The IR maps in ``doc/ir`` were drawn from this run's voltage
reports by ``make ir-maps``.

CI (``.ci/run``) passed 9 of 9 steps on commit c6f215a in a fresh clone with an empty home
folder, in 20 minutes beside the release run.
