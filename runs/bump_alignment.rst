==================================
Static drop against bump alignment
==================================

The IR sign-off feeds each rail at the bumps of the 50 um checkerboard over the block, at
the hand-off alignment (a VDD bump at (25, 25) um of the die). The DSP places sixteen slices,
and slices abutted at the block's 233.28 x 155.52 um pitch see the checkerboard at offsets
of 33.28 um steps in x and 55.52 um steps in y, modulo the 100 um period. Over sixteen
slices those offsets cover the whole period, so the question is whether every alignment
passes, not only the multiples of 100 um that the integration notes allowed until now.

Choosing the alignments
=======================

The VDD bumps repeat at (100, 0), (0, 100) and (50, 50) um, and the VSS bumps are the same
set shifted by (50, 0) um, so every alignment is an offset (dx, dy) with dx in [0, 100) and
dy in [0, 50). The drop at a hot spot grows with its distance to the nearest bump of its
rail, and is worst where the rail's lattice leaves its largest gap over it, which is on a
bump of the other rail or, at the die edge, where the nearest bump falls outside the block.

``scripts/bump_alignment.py`` ranks the offsets with a sheet model of the M8/M9 mesh: the
power of every instance in the sign-off power report, binned on a 1 um grid, is drawn from a
uniform resistive sheet held at the supply under each 16 um pad of one rail, with open die
edges. It gives only the part of the drop that depends on the bumps, relative to the
hand-off alignment. On the routed layout of commit 56b2076 (the power report of the run
below), over a 10 um grid of offsets, the abutted offsets and a 2 um search near the worst:

::

    dx_um dy_um vdd_rel vdd_x vdd_y vss_rel vss_x vss_y
    12.00  14.00   1.018  184.5    7.5   1.738    1.5   43.5
    66.00  14.00   1.732    1.5   44.5   1.131    1.5   61.5
    66.56  11.04   1.675    1.5   44.5   1.485  219.5    9.5
    14.00  10.00   1.071    1.5   61.5   1.670    1.5   43.5
    10.00  10.00   0.975    1.5   64.5   1.566    1.5   43.5
     0.00  16.56   1.084  175.5    6.5   1.544    1.5   43.5

The worst offsets put the dense front end on the west edge, around y = 44 um, halfway
between bumps of its rail with the next one beyond the die. Offset A (66, 14) um is the worst
found for VDD and offset B (12, 14) um for VSS; the abutted offset (66.56, 11.04) um lies
next to A.

Sign-off runs
=============

Each alignment was run with the sign-off command (``--only power,ir``, each run with its own
``--out``), with a copy of the configuration whose ``[power.sources]`` table
``scripts/bump_sources.py`` wrote for the offset from the routed DEF: every bump whose pad
lies over the die feeds the M9 straps of its rail under the pad. The first table is the
layout of commit 56b2076, whose floorplan, grid and placement density the present design
keeps (runs of 11:48 to 12:52 in ``build/ir_align``; the hand-off alignment of the shift
workload is from the sign-off record of that layout).

.. list-table::
   :header-rows: 1

   * - Alignment
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - hand-off (0, 0)
     - 1.22% (8.56 mV)
     - 0.91% (6.34 mV)
     - 0.94%
     - 0.72%
   * - A (66, 14) um
     - 1.45% (10.2 mV)
     - 0.96% (6.70 mV)
     - 1.15% (8.04 mV)
     - 0.80% (5.63 mV)
   * - B (12, 14) um
     - 1.22% (8.52 mV)
     - 1.20% (8.38 mV)
     - 0.98% (6.86 mV)
     - 0.95% (6.64 mV)

At A and B the worst instance moves to the syndrome macros on the south-west side (34.6,
25.8 um), which the hand-off alignment feeds from the VDD bump at (25, 25) um. The sheet model
predicted a rise of up to 1.74 times in the bump-dependent part of the drop; the sign-off
runs show the whole drop rising from 1.22% to 1.45% on VDD and from 0.91% to 1.20% on VSS,
because most of the drop lies in the rails and lower straps, which no alignment changes.

The final layout (commit d7b3059) was run at offset A for the decoding workload, its worst
case:

::

    PASS  power        4 of 4 items passed, 733 s
    PASS  ir           2 of 2 items passed, 1001 s
    drop/VDD 1.4971 % (at most 2.4), 10.5 mV at clkbuf_leaf_7__010057_ (24.138, 38.07)
    drop/VSS 0.98857 % (at most 2.4), 6.92 mV at clkbuf_leaf_7__010059_ (38.124, 47.52)
    figures: power_mw=42.658

(``build/ir_align/final_A_func``, 13:17). The hand-off alignment of the same layout is in the
sign-off record of the release.

Conclusion
==========

Every alignment stays under the limit of 2.4% per rail, with the worst found at 1.50% (VDD,
decoding, offset A, final layout), so the slices may be placed at any offset. The integration notes drop
the rule of multiples of 100 um and quote the worst figure. The check assumes a bump pad of
16 um feeding the M9 straps under it, as at the hand-off alignment.
