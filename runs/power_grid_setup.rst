==========================================
Power grid and functional setup slack
==========================================

When the M8 and M9 straps went from 1.6 um on a 10 um pitch to 2 um on a 6 um pitch (commit
1ff6ef7), functional setup slack at the flow's final timing fell from +151 ps to +54 ps. We
rebuilt both grids on one netlist to find out why. The netlist was synthesized from the RTL
of commit b95e18b, and the flow scripts were those of the same commit. The only change was
that ``flow/pdn.tcl`` now takes the M8 and M9 strap width and pitch from ``PDN_TOP_WIDTH``
and ``PDN_TOP_PITCH``, with today's values as defaults. Both builds reproduced the old
figures exactly, +53.7 ps with the wide grid (``build/grid_study/wide``) and +151.5 ps with
the narrow one (``build/grid_study/narrow``).

Cause
=====

The wires are not the cause. The 20 worst functional paths are almost all cell delay. In the
wide build they average 1,020 ps of cells and 6 ps of wire over 20 stages, and their nets
carry no M7 at all (M2 30%, M3 40%, M4 9%, M5 3%, M6 18%). The same endpoint tells the
story. ``u_scheduler.flip_total[11]`` has 53.7 ps in the wide build, through 20 stages and
1,020 ps of cells, and 207.6 ps in the narrow build, through 15 stages and 864 ps of cells.
Its wire delay is 7 ps and 9 ps, and its route length is 100 um and 111 um.

We then kept each routed database and swapped only its M8 and M9 straps before extracting
again. The wide layout with the narrow straps read +55.7 ps, and the narrow layout with the
wide straps read +150.0 ps. With no M8 or M9 at all they read +57.2 and +152.4 ps. The
denser M8 does add capacitance to the M7 wires that pass under it, about 0.01 fF per um. On
the 20 nets with the most M7 (60 to 110 um each) that is 0.4 to 1.2 fF, or 2 to 7% of their
wire capacitance. But M7 carries only 19.6 mm of the 527 mm of signal wire, and the whole
effect on WNS is 2 ps. There are no detours around the M7 to M8 via arrays either. The wide
grid's via arrays take 179 more of about 564,800 M7 track units from the global router
(0.03%), M7 use is 19.6 mm against 18.8 mm, and the total wire is 527.3 mm against 529.3 mm.
Both builds crowd the same spot, around the middle data-macro pair (x 100 to 150 um, y 100
to 155 um), and both leave every gcell edge with free tracks.

The slack is lost in a different repair path. The two builds are the same up to the power
grid, and the first difference shows in the routing estimate of the first placement, which
sees the grid (472,429 um against 472,430 um of wire). From there the two builds place, size
and repair differently. Before routing, their estimated slack differs by up to 75 ps in
either direction (+87.7 against +162.5 ps after placement, +113.2 against +72.5 ps after the
clock tree). The decisive step is the setup repair on the global routes in
``flow/route.tcl``. Its margin is 10 ps, and it sizes the whole block only when the worst
slack lies below a target a little above that margin. From the two builds, that target lies
between 18 and 40 ps. The narrow build came in at +17.7 ps, got a sizing pass over 1,006
cells, and left at +128.7 ps. The wide build came in at +40.4 ps, which was better, so
nothing was repaired and it left at +40.4 ps. The ECO passes have the same 10 ps margin and
found nothing to repair in either build, so what the route stage leaves stays to the end:

::

    wide     global route before repair   worst slack max 40.4
             global route after repair    worst slack max 40.4    final +53.7
    narrow   global route before repair   worst slack max 17.7
             global route after repair    worst slack max 128.7   final +151.5

Fix
===

The fix belongs in the route stage, not in the grid. If the setup repair on the global
routes aims above the slack that placement leaves, its sizing pass runs in every build. We
raised its margin from 10 to 100 ps and reran each grid from its own ``7_3_bist`` database.
The ``flow/route.tcl`` copy in the run folders had this one line changed, and it is not
committed:

::

    repair_timing -setup -setup_margin 100 -skip_buffer_removal

Both grids then ended at the same functional slack, +228.7 ps with the wide straps
(``build/grid_study/fix_wide``) and +228.1 ps with the narrow ones
(``build/grid_study/fix_narrow``). The repair resized 1,700 and 2,356 cells, most of them to
a faster threshold voltage. SLVT grew from 0.6% to 1.9% of cells (the limit is 32%). Cell
area grew by 6 um2, hold buffers stayed within 1%, and hold slack stayed at 11 ps or more in
every mode. The repair took at most 23 s instead of about 10 s.

Figures
=======

Flow timing is from ``make timing`` on extracted wires, setup at SS and hold at FF. IR drop
is from the sign-off power and ir checks, with the bump feed points of each build's own
grid. Overflow counts the gcell edges over the routing reserve after the route-stage repair,
and no edge was short of tracks in any build.

.. list-table::
   :header-rows: 1

   * - Figure
     - wide, margin 10 (today)
     - narrow, margin 10
     - wide, margin 100
     - narrow, margin 100
   * - setup WNS func / shift / capture / BIST (ps)
     - +53.7 / +190.5 / +99.0 / +99.0
     - +151.5 / +247.5 / +196.8 / +196.8
     - +228.7 / +284.5 / +272.7 / +272.7
     - +228.1 / +290.8 / +273.4 / +226.3
   * - hold WNS func / shift / capture / BIST (ps)
     - +11.0 / +13.0 / +13.0 / +13.0
     - +13.5 / +12.9 / +13.6 / +13.6
     - +11.0 / +11.0 / +11.0 / +11.0
     - +12.7 / +13.2 / +13.2 / +13.2
   * - slack at global route, before / after repair (ps)
     - +40.4 / +40.4
     - +17.7 / +128.7
     - +40.4 / +210.9
     - +17.7 / +214.3
   * - static IR drop, func workload, VDD / VSS
     - 1.22% / 0.91%
     - 1.63% / 2.63% (fails)
     - 1.22% / 0.91%
     - not run
   * - static IR drop, shift workload, VDD / VSS
     - 0.95% / 0.72%
     - 1.26% / 2.00%
     - 0.95% / 0.72%
     - not run
   * - power, func / shift (mW)
     - 41.37 / 31.41
     - 41.70 / 31.47
     - 41.35 / 31.42
     - not run
   * - total signal wire (mm)
     - 527.3
     - 529.3
     - 527.7
     - 529.5
   * - M7 wire (mm)
     - 19.6
     - 18.8
     - 21.3
     - 19.6
   * - gcell edges over the routing reserve
     - 876
     - 745
     - 875
     - 745
   * - SLVT share of cells
     - 0.6%
     - 0.4%
     - 1.9%
     - 2.3%

The worst path of each build (flow timing, func, SS):

::

    wide         +53.7  g_engine[0].u_engine.result_valid$_SDFF_PP0_ -> u_scheduler.flip_total[11]$_SDFFE_PP0P_
    narrow      +151.5  u_output.entry_valid[2]$_SDFF_PP0_ -> u_output.g_queue[0].bank[36]$_DFFE_PP_
    fix_wide    +228.7  u_output.out_status[3]$_SDFFE_PP0P_ -> out_status[3]
    fix_narrow  +228.1  u_scheduler.scan_mask[1]$_SDFF_PP0_ -> u_scheduler.scan_list[5]$_SDFF_PP0_

The busiest gcell edge is the same in both builds, at the north edge over the middle
data-macro pair:

::

    comment: capacity:47 usage:58 congestion:11
    bbox = (123.1200, 154.4700) - (123.6900, 155.5200) on Layer -

Grid
====

The grid should stay as it is, 2 um straps on a 6 um pitch on M8 and M9. Timing gives no
reason to go back. On one routed layout the two grids differ by 2 ps, and with the route
margin at 100 ps both grids end within 1 ps of each other. The drop does decide it. The
narrow grid fails the functional workload on VSS again, at the syndrome macros in the
south-west, which lie far from the seven ground bumps. It passes the shift workload, with
2.00% on VSS against the limit of 2.4%. In the functional workload sign-off reads:

::

    narrow  drop/VSS fail 2.6311 % (at most 2.4), 18.4 mV at u_syndrome_store.g_macro[4].u_sram.u_macro (34.636, 25.776)
    wide    drop/VSS pass 0.906 % (at most 2.4), 6.34 mV at clkbuf_leaf_21__010057_ (117.72, 27)
    wide    drop/VDD pass 1.2236 % (at most 2.4), 8.56 mV at clkbuf_leaf_14__010059_ (37.26, 42.93)

The wide grid keeps both rails at about half the limit or less in both workloads, and the
faster cells of the 100 ps margin do not change that (table above). The change to make is
the route-stage margin in ``flow/route.tcl``.

Applied
=======

The margin of 100 ps went into ``flow/route.tcl`` after the register banks were spread over
the shift groups (commit d7b3059). On that netlist, with the wide grid, the route stage came
in at +24.5 ps, which the old margin would have left alone, and the repair took it to
+210.1 ps. Flow timing of the final database (``build/pnr``, 13:47):

::

    global route before repair   worst slack max 24.5
    global route after repair    worst slack max 210.1
    final  func +216.5 / +10.0   shift +271.5 / +10.0   capture +261.8 / +10.0   bist +110.9 / +10.0

SLVT cells rose to 2.0% (limit 32%) and hold buffers are 2.2% of cell area. The sign-off
figures of this layout are in the release record.

What was not checked
====================

Each grid was placed once, so the spread between placements was seen only as the difference
between the two builds. The sign-off slack of the builds with the 100 ps margin was not run.
The route-stage margin was tried at 100 ps only, and the narrow grid with that margin had no
power or IR run. The strap swaps on the routed layouts were timed with the flow's
extraction, not with sign-off's.
