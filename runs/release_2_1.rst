===========
Release 2.1
===========

Release 2.1 is commit b240413. It holds two layouts of revision 2.1: the base, with 1,648
spare cells in its base layers and the metal revision field in ``ID`` (``runs/spare_cells.rst``),
and ECO 2, made on the base's routed database with metal and vias alone (``runs/eco2.rst``).

The release run
===============

Commit b240413 was cloned into an empty folder on a new machine, with ``build`` a link to an
empty folder, and ``make -j2 signoff SIGNOFF_OPTIONS=--release`` rebuilt everything: the base
from synthesis to its GDS and hand-off views, its sign-off in both power variants and the
project's own checks, then ECO 2's patched sources, synthesis of the reference, the patch,
the scratch route and splice, the final database and views, its sign-off in both variants
and its own checks. The run took 124 minutes of wall time (21 December, 14:21:51 to
16:25:56 UTC), and make exited with 0. The four sign-off lines:

::

    SIGNOFF PASS megaclite_fec-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-func: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-shift: 30 passed; not applicable: lock, antenna, rebuilt, levels

with these lines of the release bars:

::

    base func    PASS  mutants 2 of 2   PASS  goals 5 of 5    PASS  faults 13 of 13   PASS  record 25 of 25
    base shift   PASS  mutants 2 of 2   PASS  goals 4 of 4    PASS  faults 13 of 13   PASS  record 24 of 24
    ECO 2 func   PASS  frozen 16 of 16  PASS  goals 10 of 10  PASS  faults 5 of 5     PASS  record 25 of 25
    ECO 2 shift  PASS  frozen 16 of 16  PASS  goals 9 of 9    PASS  faults 5 of 5     PASS  record 24 of 24

The lock check was not applicable in the release run: the clone stood in a folder with no
copy of the locked limits beside it, and the report noted that nothing was compared. It was
run on its own in a second clone of b240413 placed beside the locked limits, with ``signoff
run ... --only lock`` for each design and variant: ``PASS lock``, 3 of 3 items for the base in
both variants and 2 of 2 for ECO 2 in both.

Every figure equalled the one recorded in ``runs/signoff.csv`` from the working build
(record 25 of 25 and 24 of 24 in every run), so the release rebuilt the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 2
   * - setup slack at SS: func, shift, capture, BIST
     - +204.8, +255.3, +250.1, +223.5 ps
     - +183.2, +255.1, +228.5, +223.4 ps
   * - hold slack at FF, every mode
     - +10.1 ps
     - +10.1 ps
   * - cells synthesized, placed
     - 46,923, 56,309
     - 46,930 (reference), 56,309
   * - cell area, routed utilization
     - 8,173.0 um2, 52.9%
     - 8,173.0 um2, 52.9%
   * - standard-cell power, decoding and shift
     - 11.75 mW, 11.84 mW
     - 11.75 mW, 11.84 mW
   * - worst static drop, decoding and shift
     - 1.048%, 0.966%
     - 1.048%, 0.966%
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 14 (at most 14)
   * - mutants caught (whole design, control logic)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The own checks
==============

The project's own checks ran in make's order, the base's first:

::

    PASS four-state
    PASS decode core: 43 blocks equal to the model
    PASS synthesized group balance: scan flops per group [2185, 2195, 2186, 2205], spread 0.91% of the largest (at most 2%)
    floorplan and scan checks passed
    PASS bump groups 5_place.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c1r0 VSS, group 2 holds 29.4% of 697 flops, 0.374 pC on one edge)
    PASS bump groups 9_4_eco_func.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c1r0 VSS, group 2 holds 29.4% of 697 flops, 0.375 pC on one edge)
    PASS spare count: 1648 cells in 103 clusters (72 grid, 31 dense), each with the 16 kinds at their masters
    PASS spare cells
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    PASS four-state
    PASS revision field: value 0x00
    PASS revision field: value 0x00
    PASS SLVT share: 1429 of 54661 cells are SLVT, 2.61% (at most 32%); RVT 51702, LVT 1530; 1648 spare cells apart
    PASS hold buffers: 2699 cells named hold*, 217.8 of 8009.3 um2, 2.72% of cell area without spare cells (under 8%)
    implementation checks passed
    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 2.79 ps), and no arc that the constraints do not time

The second ``PASS four-state`` is the routed netlist's, and the two revision field lines are
the synthesized and the routed netlist. Then ECO 2's:

::

    Verdict: EQUIVALENT (exit 0)   (equivalence of ECO 2's final netlist with the resynthesized ECO RTL)
    PASS changed nets: 14 nets in 10 roles as expected; nets_rerouted bound 14
    PASS changed wiring: the 14 nets of the patch and no other
    PASS hold on unchanged paths: none worse than the base's by more than 1.0 ps, worst slack of each mode within 1.0 ps
    PASS used spares: all 4 spares of eco2_spares_used.txt joined, no input on a tie net
    PASS spare cells
    PASS revision field: value 0x01
    PASS revision field: value 0x01
    PASS bump groups eco2_final.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c1r0 VSS, group 2 holds 29.4% of 697 flops, 0.375 pC on one edge)
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    PASS four-state
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 2.79 ps), and no arc that the constraints do not time

In ECO 2's folder ``9_4_eco_func.def`` is a link to ECO 2's final DEF, so its abstract and
timing model lines are ECO 2's own views. The eight-endpoint hold difference listed in
``runs/eco2.rst`` is still there: the comparison now fails only on a lost slack or a moved
worst slack, and it passed.

What the release run did not cover
==================================

The bump alignment study (``runs/spare_cells.rst``) and the unit testbenches of the
periphery and the data path are not part of ``make signoff`` at b240413, so they did not run
here. The unit testbenches were added to ``make signoff`` and CI after the release commit.

The layout pictures and drop maps in ``doc/`` were committed from the working build's
sign-off of revision 2.1's base. ``make pictures ir-maps`` in the release clone drew them
again from the release run's final DEF and voltage reports, and all seven came out identical
to the committed files, byte for byte. The release run's final DEFs begin their SHA-256 with
``ee2e5442b47d4ced`` (base) and ``f708a14fa2f6b1a3`` (ECO 2), and its GDS files with
``4d548a3f9dc725d7`` (base) and ``9aa0ee58d92b580e`` (ECO 2), for comparison with a later
rebuild at eight threads.
