============
Revision 3.1
============

Revision 3.1 mends two crossings between ``clk`` and ``pclk`` that a reset could break, and
lays out the base, ECO 2 and the 1 GHz grade again from its one netlist. The update merging
that the statement of work asks for stays out (``update_merging.rst``), and CI now proves the
placed netlist and the grade's stitched netlist equal to the RTL.

Crossings across a reset
========================

The counter fetch and the ``CONFIG`` transfer are toggle handshakes. Their fields cross
without a synchronizer, on the promise that their own side holds them from the toggle until
the other side has answered. Two resets broke that promise.

* A core reset set ``fetch_error`` at every edge, whether a fetch was pending or not, so it
  could change while the APB side was taking an answer still crossing back, and the 33 flops
  of the answer could resolve each its own way. Now ``fetch_error`` changes only when a fetch
  is taken, in reset too (64d0734). The periphery unit testbench asserts ``rst_n`` in nine
  phases while a served answer crosses back and checks that ``fetch_error`` and ``fetch_data``
  stay still until the APB side takes them. It failed 9 of 9 trials on the old RTL (befd794).
* A core reset set ``config_ack`` to 0. With the request toggle at 1 the core then loaded
  ``config_sent_rows`` and ``config_sent_cols`` at its first edge out of reset with no toggle,
  while the APB side, which saw the handshake idle, could be changing them for a ``CONFIG``
  write. In core reset the acknowledge now follows the synchronized request without a load,
  as the fetch's does; the APB side sends ``CONFIG`` again once it sees the core out of reset,
  and its reset sets the request to 0 where the core is seen in reset, so that both resets
  held at power-up settle (0a67beb). The new test (135ea58) checks through the whole
  periphery run that the fields never change while the core may load them and that the core
  loads only on an unanswered toggle, with 16 leads of a ``CONFIG`` write or an APB reset
  around the core's exit from a 4-cycle reset. On the old RTL 31 of its 32 trials failed:

.. code-block:: text

   ERROR at 28965000: CONFIG write, core reset 6.50 ns ahead: config_sent went from K 4 L 1 to K 4 L 0 while the core may load it (config_req_core 1, config_ack 0)
   ERROR at 28966000: CONFIG write, core reset 6.50 ns ahead: core loaded K 4 L 0 with no CONFIG request toggle outstanding
   ERROR at 31071000: APB reset, core reset 0.50 ns ahead: core loaded K 3 L 3 with no CONFIG request toggle outstanding

An acknowledge that follows the request in reset, with the APB reset still loading the
request from the returned acknowledge, had been tried first and left the handshake unknown in
the four-state check with both resets held at power-up, since each flop took the other's
value. Setting the request to 0 where the core is seen in reset breaks that loop. The four-state
check and the locked testbench pass on the RTL.

Per-bump group check
====================

CI of f7a22de, the first commit with the fetch mend, failed the per-bump group check at
placement. The placement moved enough of the scheduler's single-group banks under one VSS
bump:

.. code-block:: text

   c4r1     VSS     225     75   115    74    87    98    374    30.7%    0.209    0.170
   FAIL bump groups 5_place.def: 1 of 14 bump areas with 300 flops or more have a group above 30% (worst c4r1 VSS, group 0 holds 30.7% of 374 flops, 0.209 pC on one edge)

Group 1 held the fewest flops there, and the scheduler's 12-bit flip count sat whole in group
0 behind one gate, so it moved to group 1 (7c35a04). Each placement after that passed: worst
c2r2 VDD at 27.2% on 7c35a04's netlist, and c4r1 VSS at 27.8% of 478 flops on revision 3.1's,
with group totals of 2,173, 2,207, 2,186 and 2,205 (1.54% apart). The check stays sensitive to
small netlist changes, since a few single-group banks decide it in that area.

ECO 2 on the new base
=====================

The first ECO 2 route on the new base stopped before any DRC report:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_d015_ao21/A2 (AO21x1_ASAP7_75t_R). 1 pins have none

The three M2 tracks over that pin were held by the cluster's tie-high and tie-low nets, which
lose pins to the patch but keep the wire that runs past them, and by a neighbour's net. The
trim step now releases the kept M2 of every net that loses pins where it crosses a pin that
the patch joins, and the route joins the cut pieces again (1313d5c). The route then had no
violation on the changed nets after 0 repair rounds, 14 nets changed and no other, and the
final netlist is equivalent to the patched RTL. Hold on the unchanged endpoints is never
worse than the base's; 7 endpoint slacks in all four modes grew by 1.02 to 1.03 ps, beyond
the 1 ps of per-endpoint equality.

The sign-off structure check of the base failed once on its configuration: the layout needs
no lockup latch (489 steps between branches, all meeting shift hold at FF), so the allowance
for ``scan_lockup_*`` matched no finding. The base's and ECO 2's configurations now allow no
latch, as the grade's already did (d4a4173).

Results
=======

The base was laid out at 8 threads, ECO 2 at 4 and the grade at 6, side by side with the
base. Since the router's results depend on the thread count, the Makefile now pins the
grade to 6 (f377701), so that ``make`` and CI rebuild the layout that was signed off.

Layout timing of the final databases (the router's timing; SS setup, FF hold, in ps):

.. list-table::
   :header-rows: 1

   * - Database
     - func
     - shift
     - capture
     - BIST
     - hold
   * - base, release 3.0
     - +204.8
     - +255.3
     - +250.1
     - +223.5
     - +10.1
   * - base, revision 3.1
     - +171.3
     - +239.0
     - +216.6
     - +81.5
     - +11.0
   * - 1 GHz grade, revision 3.1
     - +106.1
     - +373.1
     - +356.1
     - +67.0
     - +10.9

BIST lost the most. Its worst path runs from the BIST controller's ``active`` flop through
the memory wrappers' input multiplexers to a macro's write data, 1,047 ps of logic with
fanouts of 19 to 23 and one hold buffer. Why it lost about 140 ps against release 3.0 was not
traced; it meets the period with the margin in the tables below.

Sign-off with ``--record`` of the three layouts, both variants each (the ``func`` runs give
the slack of every mode; SS setup and FF hold in ps, IR the worst rail at the workload's
power):

.. list-table::
   :header-rows: 1

   * - Layout
     - func
     - shift
     - capture
     - BIST
     - hold
     - power (mW)
     - IR func / shift
     - Verdict
   * - base
     - +183.5
     - +250.5
     - +228.8
     - +102.1
     - +10.9
     - 34.16
     - 1.32% / 1.01%
     - SIGNOFF PASS, 29 and 29 items
   * - ECO 2
     - +181.0
     - +250.5
     - +226.3
     - +102.1
     - +10.9
     - 34.16
     - 1.32% / 1.01%
     - SIGNOFF PASS, 30 and 30 items
   * - 1 GHz grade
     - +113.6
     - +377.6
     - +363.6
     - +90.5
     - +9.9
     - 41.83
     - 1.58% / 1.18%
     - SIGNOFF PASS, 29 and 29 items

The base's first ``func`` run ended in SIGNOFF FAIL on the structure check's lockup
allowance alone (above) and was run again after d4a4173. The own checks passed on all three
layouts: floorplan and scan targets, per-bump groups on the placed and routed layouts (worst
27.8% base, 28.5% grade), implementation targets, spare cells, revision field (0x00, and
0x01 on ECO 2), abstract and pin order (the grade's equal to the base's), timing models
(within 2.13 ps base and ECO 2, 1.34 ps grade), chain shift of all 32 chains, four-state
resets on the routed netlists, ``event_block`` paths (+362.7 ps base, +215.8 ps grade), and
ECO 2's equivalence, route compare and the trial of its patch on the grade (changed paths
+192.0 ps setup and +47.7 ps hold, ``event_block`` paths +206.9 ps). ECO 2's per-endpoint
hold equality is the one listed miss among them.

The release run of 6ce5397 repeated all of it in a clean clone (``release_3_1.rst``). What
was not run: the bump alignment study for the new layouts.
