=============================
Shift groups per bump area
=============================

In scan shift, edge n clocks shift group n mod 4, so the charge that a supply bump delivers
in one edge is that of the group with the most flops near it. ``make check-bumps`` counts
every scan flop against its nearest VDD bump and its nearest VSS bump of the 50 um
checkerboard at the hand-off alignment (VDD at (25, 25) um of the die), by group. A bump
is named by its column and row on that grid (c1r1 stands at (75, 75) um), and bumps just
outside the die are counted too, since they feed the flops along the edges.

The run is the layout in ``build/pnr`` of commit 56b2076, in which whole units go to one
group. The check read the placed DEF (``5_place.def``) and the final routed DEF
(``9_4_eco_func.def``):

::

    FAIL bump groups 5_place.def: 13 of 14 bump areas with 300 flops or more have a group above 30% (worst c0r0 VDD, group 3 holds 88.8% of 652 flops, 1.050 pC on one edge)
    FAIL bump groups 9_4_eco_func.def: 13 of 14 bump areas with 300 flops or more have a group above 30% (worst c0r0 VDD, group 3 holds 88.8% of 653 flops, 1.053 pC on one edge)
    largest charge of one shift edge: 2.072 pC at c3r0 VSS

Criterion
=========

A bump area with 300 scan flops or more fails when one group holds more than 30% of its
flops. Each rail has one bump per 5,000 um2, so the die holds 7.3 bump areas per rail and
an area of average density about 1,210 of the 8,769 flops. Balanced, such an area clocks a
quarter of them (302 flops, about 0.55 pC) on each edge. An area with fewer than 300 flops
draws no more than that even when all its flops share one group, so it is exempt. The
limit of 30% lets the largest group draw 1.2 times the balanced charge. In an area of 300
flops spread at random, a group's share has a standard deviation of 2.5%, so 30% lies two
deviations above the ideal 25% for the smallest area counted and further for larger ones.

Charge of one edge
==================

The charge comes from the scan flops' Liberty at the typical corner (TT, 0.7 V, 25 C),
with every flop toggling, as in an alternating chain test. For each rail it is the energy
of the output arc on the rising clock edge (rising and falling outputs averaged), plus the
clock pin's falling-edge energy in the states of a toggling shift, where the scan input
already holds the complement of the stored bit, both divided by 0.7 V. The clock pin's own
capacitance adds its capacitance times 0.7 V, drawn from VDD on the rise and returned to VSS
on the fall. The tables are read at a clock slew of 34 ps and a load of 2.88 fF. An
SDFHx1 (RVT) flop, 8,495 of the 8,769, draws 1.807 fC from VDD and 1.810 fC from VSS in one
pulse. The two rails agree, as they should over a whole pulse.

The charge of the flops' output wires and fan-out (about 1 fC per rail for a toggling flop
at 2.88 fF) and that of the clock buffers are left out, so the figures are a lower bound of
what a bump carries in an edge. They are charge, not voltage, since no dynamic drop was
simulated.

Unit grouping
=============

Of the 14 areas counted, only c2r0 (VDD) passes, at 28.0%. The worst share is at c0r0
(VDD), where the front end, all in group 3, holds 580 of 653 flops, and the bump carries
1.05 pC in one edge against 0.30 pC balanced. The largest charge of one edge is 2.07 pC at
c3r0 (VSS), which holds 3,124 flops, most of them the scheduler's, with 36.6% in group 0. At
c1r1 (VDD) the update network puts 966 of its flops in group 1, so the bump carries
1.76 pC against 0.87 pC balanced. The placed DEF gives the same table within one flop per
area. Final routed layout, charge in pC:

.. list-table::
   :header-rows: 1

   * - Bump
     - Rail
     - x, y (um)
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Flops
     - Largest group
     - Edge charge
     - Balanced
     - Verdict
   * - c1r-1
     - VDD
     - 75, -25
     - 9
     - 54
     - 1
     - 0
     - 64
     - 84.4%
     - 0.099
     - 0.029
     - exempt
   * - c3r-1
     - VDD
     - 175, -25
     - 122
     - 0
     - 113
     - 208
     - 443
     - 47.0%
     - 0.376
     - 0.200
     - fails
   * - c0r0
     - VDD
     - 25, 25
     - 13
     - 35
     - 25
     - 580
     - 653
     - 88.8%
     - 1.053
     - 0.296
     - fails
   * - c2r0
     - VDD
     - 125, 25
     - 383
     - 347
     - 368
     - 271
     - 1,369
     - 28.0%
     - 0.696
     - 0.622
     - passes
   * - c4r0
     - VDD
     - 225, 25
     - 299
     - 0
     - 314
     - 649
     - 1,262
     - 51.4%
     - 1.175
     - 0.571
     - fails
   * - c-1r1
     - VDD
     - -25, 75
     - 0
     - 0
     - 0
     - 205
     - 205
     - 100.0%
     - 0.372
     - 0.093
     - exempt
   * - c1r1
     - VDD
     - 75, 75
     - 3
     - 972
     - 760
     - 193
     - 1,928
     - 50.4%
     - 1.762
     - 0.874
     - fails
   * - c3r1
     - VDD
     - 175, 75
     - 840
     - 542
     - 316
     - 63
     - 1,761
     - 47.7%
     - 1.523
     - 0.798
     - fails
   * - c0r2
     - VDD
     - 25, 125
     - 0
     - 39
     - 1
     - 0
     - 40
     - 97.5%
     - 0.070
     - 0.018
     - exempt
   * - c2r2
     - VDD
     - 125, 125
     - 537
     - 185
     - 240
     - 34
     - 996
     - 53.9%
     - 0.971
     - 0.450
     - fails
   * - c1r3
     - VDD
     - 75, 175
     - 0
     - 0
     - 44
     - 0
     - 44
     - 100.0%
     - 0.080
     - 0.020
     - exempt
   * - c3r3
     - VDD
     - 175, 175
     - 0
     - 0
     - 4
     - 0
     - 4
     - 100.0%
     - 0.007
     - 0.002
     - exempt
   * - c0r-1
     - VSS
     - 25, -25
     - 7
     - 0
     - 0
     - 0
     - 7
     - 100.0%
     - 0.013
     - 0.003
     - exempt
   * - c2r-1
     - VSS
     - 125, -25
     - 10
     - 62
     - 0
     - 0
     - 72
     - 86.1%
     - 0.114
     - 0.033
     - exempt
   * - c4r-1
     - VSS
     - 225, -25
     - 0
     - 0
     - 0
     - 196
     - 196
     - 100.0%
     - 0.355
     - 0.089
     - exempt
   * - c-1r0
     - VSS
     - -25, 25
     - 0
     - 0
     - 0
     - 71
     - 71
     - 100.0%
     - 0.129
     - 0.032
     - exempt
   * - c1r0
     - VSS
     - 75, 25
     - 22
     - 160
     - 337
     - 213
     - 732
     - 46.0%
     - 0.611
     - 0.334
     - fails
   * - c3r0
     - VSS
     - 175, 25
     - 1142
     - 200
     - 812
     - 970
     - 3,124
     - 36.6%
     - 2.072
     - 1.416
     - fails
   * - c0r1
     - VSS
     - 25, 75
     - 0
     - 480
     - 0
     - 667
     - 1,147
     - 58.2%
     - 1.213
     - 0.520
     - fails
   * - c2r1
     - VSS
     - 125, 75
     - 250
     - 662
     - 499
     - 44
     - 1,455
     - 45.5%
     - 1.206
     - 0.663
     - fails
   * - c4r1
     - VSS
     - 225, 75
     - 261
     - 0
     - 58
     - 8
     - 327
     - 79.8%
     - 0.473
     - 0.148
     - fails
   * - c1r2
     - VSS
     - 75, 125
     - 1
     - 361
     - 474
     - 32
     - 868
     - 54.6%
     - 0.858
     - 0.393
     - fails
   * - c3r2
     - VSS
     - 175, 125
     - 507
     - 249
     - 0
     - 0
     - 756
     - 67.1%
     - 0.918
     - 0.342
     - fails
   * - c2r3
     - VSS
     - 125, 175
     - 6
     - 0
     - 6
     - 2
     - 14
     - 42.9%
     - 0.011
     - 0.006
     - exempt

The check itself was tried on two DEFs made from the placed one by moving clock pins
between the root gates' nets. With every bank spread by bit index (a phase per bank), all
areas counted pass and the largest charge of one edge falls to 1.43 pC at c3r0. Moving all
1,928 flops of c1r1 (VDD) to group 0 then fails:

::

    PASS bump groups by_index.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c3r-1 VDD, group 3 holds 26.2% of 443 flops, 0.210 pC on one edge)
    FAIL bump groups one_area.def: 5 of 14 bump areas with 300 flops or more have a group above 30% (worst c1r1 VDD, group 0 holds 100.0% of 1928 flops, 3.497 pC on one edge)

A missing, empty or truncated DEF and a scan flop whose clock pin was cut from its net
each failed the check.

Groups spread by index
======================

The register banks were then spread over the groups by index (commits 8da2c59 to d7b3059).
The first placement of that RTL still failed at one area. The core side of the APB
registers and the fetched counter value sat on group 3 beside the APB domain's 64 flops,
which group 3 clocks in test modes, and the group totals were 4.6% apart:

::

    FAIL scan chains: group flop counts [2170, 2165, 2165, 2269] differ by 4.6%
    FAIL bump groups 5_place.def: 1 of 13 bump areas with 300 flops or more have a group above 30% (worst c4r0 VDD, group 3 holds 30.4% of 1397 flops, 0.772 pC on one edge)

With the APB registers' core-side banks on groups 0 to 2 only, the totals came to
[2197, 2187, 2187, 2198], but the VSS bump south of the APB registers kept 117 of its 343
flops (34.1%) on group 3, 32 of them the fetched counter value. Spread over all four groups,
that register left every area within the limit. The final routed layout of commit d7b3059
(``build/pnr``, flow run of 12:43), in flops and pC:

::

    bump     rail      x      y    g0    g1    g2    g3  total  largest  edge pC balanced
    c1r-1    VDD      75    -25    16    17    19    13     65    29.2%    0.035    0.030
    c3r-1    VDD     175    -25    98    87    92   101    378    26.7%    0.183    0.171
    c0r0     VDD      25     25   154   148   161   156    619    26.0%    0.292    0.281
    c2r0     VDD     125     25   383   349   323   308   1363    28.1%    0.700    0.621
    c4r0     VDD     225     25   306   350   352   299   1307    26.9%    0.638    0.592
    c-1r1    VDD     -25     75    37    38    43    39    157    27.4%    0.079    0.072
    c1r1     VDD      75     75   510   504   491   507   2012    25.3%    0.924    0.912
    c3r1     VDD     175     75   429   430   445   474   1778    26.7%    0.866    0.810
    c0r2     VDD      25    125    11    16    19    22     68    32.4%    0.040    0.031
    c2r2     VDD     125    125   246   241   227   238    952    25.8%    0.446    0.431
    c1r3     VDD      75    175    14    15    23    17     69    33.3%    0.042    0.031
    c3r3     VDD     175    175     1     0     0     0      1   100.0%    0.002    0.000
    c0r-1    VSS      25    -25     4     8     5     4     21    38.1%    0.014    0.010
    c2r-1    VSS     125    -25    21    19    21    22     83    26.5%    0.040    0.038
    c4r-1    VSS     225    -25    35    34    36    38    143    26.6%    0.069    0.065
    c-1r0    VSS     -25     25    17    18    23    22     80    28.7%    0.042    0.036
    c1r0     VSS      75     25   207   202   200   209    818    25.6%    0.381    0.373
    c3r0     VSS     175     25   772   743   733   730   2978    25.9%    1.404    1.354
    c0r1     VSS      25     75   288   283   282   267   1120    25.7%    0.523    0.509
    c2r1     VSS     125     75   351   352   368   355   1426    25.8%    0.673    0.651
    c4r1     VSS     225     75    92   115   114   108    429    26.8%    0.208    0.195
    c1r2     VSS      75    125   239   243   233   236    951    25.6%    0.441    0.431
    c3r2     VSS     175    125   171   170   167   173    681    25.4%    0.313    0.309
    c2r3     VSS     125    175     8     8    13    10     39    33.3%    0.024    0.018

::

    PASS bump groups 5_place.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.697 pC on one edge)
    PASS bump groups 9_4_eco_func.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.700 pC on one edge)
    PASS scan group balance: scan flops per group [2205, 2195, 2195, 2174], spread 1.41% of the largest (at most 2%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Groups by unit (56b2076)
     - Groups by index (d7b3059)
   * - areas of 300 flops or more over 30%
     - 13 of 14
     - 0 of 14
   * - worst share of one group in such an area
     - 88.8% (c0r0 VDD)
     - 28.1% (c2r0 VDD)
   * - largest charge of one shift edge on a bump
     - 2.07 pC (c3r0 VSS)
     - 1.40 pC (c3r0 VSS)
   * - largest charge over the balanced charge of its area
     - 3.6 (c0r0 VDD)
     - 1.13 (c2r0 VDD)

The largest charge stays at c3r0, whose area holds 2,978 flops, a third of the block. That is
the density of the placement under that bump, which no grouping changes.
