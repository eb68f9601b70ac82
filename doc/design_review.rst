=============
Design review
=============

The plan of the decoder slice was reviewed before any design work, by working concrete cases
through it step by step and recomputing its budgets. Only faults that could be shown with a
failing case were kept. The plan was then fixed, and the fixes are in the specification. A
second reading of the fixed plan, aimed at mode changes, irregular input and the power grid,
found cases 7 to 10. The review of revision 2.0 (gated register banks) found cases 11 to
14, the review of revision 2.1 (spare cells, the metal revision field and a metal-only
ECO) found cases 15 to 18, and the review of revision 3.0 (the 1 GHz grade) found cases 19
to 22. A case *breaks function* (wrong output or lost data in some mode),
*blocks sign-off*, *costs margin* or *misses the target* (a goal of the revision). A later change of the architecture is reviewed the same
way and adds its cases here.

.. list-table::
   :header-rows: 1
   :widths: 3 34 9 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A row with four errors miscorrects to a weight-six word and is then satisfied. Every
       column decode that would repair it is rejected, and the stall step cannot fire (no
       nonzero row, six nonzero columns). A model of the unfixed rules left errors in 165
       of 300 blocks at 4e-3.
     - breaks function
     - Anchor demotion with a conflict threshold of one. The marks are frozen with the
       flags, so the order of decodes still does not change a half-iteration.
     - ``test=directed`` (this case and the stall limits), model 4e-3 study (10,000 blocks)
   * - 2
     - Rows 0 to 127 lay in one data macro, so a first row half-iteration queued 98 to 197
       flips for one single-port macro at two cycles a flip. The 65 cycles between issue
       stop and the first drain read clear at most 32, and flips counted in the syndromes
       were lost.
     - breaks function
     - Stripe p goes to macro p mod 2. Flip and update queues of 32 entries return credits,
       and the scheduler issues only while every flip in flight fits. Issue stops at cycle
       1,968. Overflow is asserted.
     - ``test=workload`` with the queue assertions, ``test=heavy`` (about 1e-2, window
       closes, checked against the model)
   * - 3
     - H(255) taken as (alpha^255, alpha^765, 1) is (1, 1, 1), which is position 0. A single
       error at (255, 7) makes column 7 look like errors at rows 0 and 255.
     - breaks function
     - H(255) = (0, 0, 1), from one table for the front end, the update network and the
       model.
     - ``test=directed``, errors at (255, c), (r, 255) and (255, 255)
   * - 4
     - Issue and update reads share one read port per syndrome macro. At 4e-3 the first
       half-iteration asks for 4.3 reads a cycle against four ports, two picks can fall in
       one macro, and a third engine adds no issue rate.
     - costs margin
     - Issue reads have priority, a second pick in the first pick's macro waits a cycle, and
       the update queues have backpressure. Two engines, three only if a run shows a higher
       issue rate.
     - ``test=workload`` (issue rate, half-iteration lengths), trial synthesis at 1, 2 and 3
       engines, one-read-per-port assertions in the update network and the syndrome store
   * - 5
     - The shift-group counter had no defined start. A tester timing ``scan_in`` for group
       0 could meet the edge of group 2 and leave a 0.5 ns path, and in four-state simulation
       every group clock was unknown.
     - blocks sign-off
     - The counter is held at group 0 while ``scan_en`` is low, so edge n after it rises
       clocks group n mod 4, and the shift constraints give each group clock its edges. A
       phase output was rejected because a pin that changes every 1.25 ns cannot meet the
       2 ns scan budget.
     - ``test=shift``, chain-shift simulation of all 32 chains on the routed netlist aligned
       only on ``scan_en``, and the four-state simulation (both pass)
   * - 6
     - One port table for every mode cannot be met. In capture and BIST the APB domain runs
       at 1.25 ns against a 4.5 ns budget, scan pins have no clock outside shift, and
       ``bist_done`` and ``bist_fail`` change during a test.
     - blocks sign-off
     - Mode pins are held by case analysis and change with the clock stopped or after four
       idle cycles. APB pins in test modes, scan pins outside shift and the BIST outputs are
       exceptions with written reasons. Stream budgets hold in every mode, APB in ``func``,
       scan in ``shift``.
     - ``signoff run --early`` in all four modes in CI, and the constraint and exception
       checks of the full run
   * - 7
     - Mode pins change while clocks run. A capture response is overwritten by later edges,
       ``scan_en`` reaches the group gates and the scan flops at different times so a group
       loses its phase, and ``test_mode`` clips a pulse at the APB clock multiplexer.
     - breaks function
     - ``clk`` and ``pclk`` must be stopped low for every change of ``test_mode``,
       ``scan_en`` and ``bist_en``, with 10 ns before the next edge. This replaces the idle
       cycles of case 6.
     - ``test=shift`` (BIST, then shift) and ``test=bist_fault``, which change the pins only with clocks stopped
   * - 8
     - Gaps in ``in_valid`` and an early ``in_start`` left the fill, the decode window and
       the output time of a block undefined, and a restart left a slot half filled.
     - breaks function
     - Roles rotate on beats and output time counts cycles from the first beat, so gaps
       shorten the issue window. A block not complete when its fill closes at cycle 1,968
       leaves as incomplete with zeros in unwritten words. An early ``in_start`` restarts
       the same slot.
     - ``test=protocol``
   * - 9
     - Shift groups assigned by unit put all of a unit's flops on one edge in four, so the
       bumps over that unit carry its whole shift charge at once. Static IR uses average
       power, which grouping does not change, so the shift IR run cannot show it.
     - costs margin
     - Fixed. Every unit's register banks are spread over the four groups by bit or entry
       index, so each region holds all four. In every bump area of 300 scan flops or more the
       largest group now holds at most 28.1% (it was up to 88.8%), and the largest charge of
       one shift edge on a bump fell from 2.07 to 1.40 pC.
     - ``make check-bumps`` on the placed and routed layouts (*Shift groups per bump area*
       in ``runs/``)
   * - 10
     - The IR result holds for one alignment of the bump checkerboard, but the slice is
       placed sixteen times, and a copy at another offset can see VSS where the run had VDD.
     - blocks sign-off
     - Fixed. The static drop was run at the alignments that a sheet model of the mesh ranks
       worst for each rail, which abutted slices also reach. The worst is 1.50% (VDD,
       decoding) against 2.4%, so the slices may be placed at any offset, and the
       integration notes quote that figure.
     - static IR runs of both workloads at the hand-off and the two worst alignments
       (*Static drop against bump alignment* in ``runs/``)
   * - 11
     - Revision 2.0: flags written one at a time lose their hold multiplexer under a shared
       gate. A row decode sets column flag 203, the gate of flags 200 to 207 opens, and flag
       205, cleared by its own decode in the last half-iteration, is loaded too. Its stale
       syndrome is decoded again and the same two bits flip back, or a nonzero syndrome is
       hidden and the block ends as a success with errors left.
     - breaks function
     - Fixed. The scheduler's flags and marks share a gate per slice of 16 and each flop keeps
       its own hold multiplexer. The gate's enable is decoded from the write index (write valid
       and the index's upper bits), with no level after the per-flag select. Simulation
       asserts that a bank with a hold multiplexer never changes while its gate is closed.
     - the bench (directed, heavy and workload runs) on the RTL and in sign-off's gatesim on
       the routed netlist; the hold assertion fired on planted enables without the conflict
       term, the flag-write term and the clear term
   * - 12
     - Revision 2.0: the power estimate uses up the margin. Flops behind gates can save at
       most about 4.3 mW, the clock network 2 mW only if most of it sits behind gates, and the
       gates, their branches and any lockup latches cost power of their own.
     - misses the target
     - Fixed. The saving was derived from release 1.1's sign-off power per instance, with the
       gates' own power counted, before the RTL changed, and the engines' pipeline registers
       are gated by their stage's valid bit as well as the arrays.
     - *Where the power goes in decoding* and *Power recovery* in ``runs/``, and the goal on
       ``power_mw - macro_power_mw`` in the sign-off configuration
   * - 13
     - Revision 2.0: a lockup latch at every entry to and exit from a gated word would be 400
       to 840 latches, which run in decoding and add to shift power and area, although a
       balanced tree gives these steps no more skew than release 1.1's chains.
     - costs margin
     - Fixed. The flops of a gated word are stitched one after another, and a latch goes only
       where shift hold at FF fails on a chain step between two branches of one group after
       the tree is built.
     - hold in shift at FF (sign-off slack), the chain shift simulation on the routed
       netlist, the count of lockup latches in the layout's report
   * - 14
     - Revision 2.0: the 2% shift-group balance loses its trim, since arrays spread by word
       have word counts that are multiples of four and land in equal quarters.
     - blocks sign-off
     - Fixed. Ungated banks keep the spread by bit, and the phases of the gated banks were
       chosen with them, so the counts are checked on the synthesized netlist before layout.
     - ``make check-synth-groups`` (run by the floorplan stage), the floorplan and scan check
       on the placed and routed layouts
   * - 15
     - Revision 2.1: the ECO route changes wires outside the patch. ECO 1's route stage dropped
       the touched nets' wires and ran a detailed route of the whole block up to M7, which
       rerouted 241 nets for 199 with changed pins and can move the clock trunks on M4 to M7
       beside the APB block. A moved neighbour's M7 segment or via fails the frozen layer
       check, a moved trunk shifts a group's arrival against +11.9 ps of hold, and lowering the
       top layer on the routed database stops at the old route guides.
     - blocks sign-off
     - Fixed, with one miss. The changed nets alone are routed, in a scratch session opened
       from the base DEF in which every other net, the clock nets included, is held as special
       wiring and the signal layers are M2 to M4. A net that only gains or loses a pin keeps
       its wires, and the routed nets are spliced into the base DEF (``flow/eco2_2_route.tcl``,
       ``scripts/eco2_splice.py``). The sign-off configuration lists the layers that must not
       change and bounds ``nets_rerouted`` by the patch's net list before the run. Only the 14
       listed nets and M1 to M4 changed. Eight unchanged endpoints gained 1.08 to 1.99 ps of
       hold from the new wires' capacitance, so equality within 1 ps is missed there; none lost
       slack.
     - The frozen check of ``megaclite_fec_eco2`` (M7 to M9 and their vias unchanged, base
       layers, clock tree). The route stage's compare (changed nets equal the patch's list,
       nothing above M4 changed). ``make eco2-compare``, with the same list on the final DEF
       and hold at FF on unchanged paths, which fails on a loss of more than 1 ps or a moved
       worst slack in any mode and lists larger gains, seen to fail by the planted faults
       ``eco2_wiring_net_unlisted`` and ``eco2_hold_moved``.
   * - 16
     - Revision 2.1: spare flops marked dont_touch stop the clock tree build. Marking every
       spare dont_touch, so that the tree builder leaves them, would leave the base without a
       clock tree, since the builder stops at a dont_touch flop.
     - blocks sign-off
     - Fixed. Only the spare logic and tie cells and their tie nets are dont_touch. The spare flops
       take a FIRM placement once legalized, and their tied clocks keep them off the tree.
       Spares are counted by kind and place after every stage.
     - The clock tree stage's log of revision 2.1's base. The spare count report of every
       stage through the final database, which fails on a missing, changed, moved or
       reconnected spare (seen to fail by ``make check-spare-count-fault``), and ``make
       check-spares`` on the final layout, seen to fail by the planted fault
       ``spare_flop_on_clock``.
   * - 17
     - Revision 2.1: the revision field can be folded away. Synthesis passes a kept module's
       constant outputs into the logic that reads them, so the ``ID`` read data takes the
       constant and the tie cells go. The base still reads 0x4D46_0100 and passes equivalence
       and the bench, but ECO 2's tie move then changes nothing and bit 0 needs new gates.
     - misses the target
     - Fixed. The wrapper's instance is dont_touch in synthesis and its 16 cells are dont_touch in
       layout from the floorplan on.
     - ``make check-rev-field`` on the synthesized and routed netlists (both cells of each
       pair, and each bit's net in the fan-in of the ``ID`` read data), seen to fail by the
       planted fault ``synthesis_rev_field_folded``, and ECO 2's equivalence check.
   * - 18
     - Revision 2.1: a patch found by copying the changed registers' fan-in cones, as in ECO 1,
       does not fit the spare mix. Each of the 32 ``LAST_STATUS`` flops ends in its own
       reset-term gate, so the patch takes about 45 spare gates, 32 of one kind, mostly from
       clusters 20 to 40 um away, with about 90 new nets.
     - costs margin
     - Fixed. An explicit netlist edit on the routed database (``flow/eco2_1_patch.tcl``): the 32
       reset-term pins move to a spare AO21 through two spare buffers, a spare OR2 opens the
       bank's gate enables on a clear, and bit 0 of the revision field moves to its tie-high.
       The resynthesized ECO RTL is only the reference of the equivalence check.
     - ECO 2's equivalence check against the resynthesized ECO RTL (``make eco2-equiv`` on
       the final netlist, and ``make eco2-patch-equiv`` on the edited one before routing).
       The patch record, which gives the spare cells used with their kind and distance and
       the changed nets, checked against the roles in ``eco/eco2_nets.txt`` and seen to fail
       by the planted fault ``eco2_nets_wrong_class``.
   * - 19
     - Revision 3.0: the grade could not take a metal-only ECO within its margin. ECO 2's
       patch cost 21.6 ps on the base's worst path (+204.8 to +183.2 ps), because the AO21 was
       added as a load on the output of the ``event_block`` flop. On a grade closed at +50 ps
       the same patch would leave about +28 ps, and a metal ECO can neither resize nor
       re-threshold a cell, so the chip could not take ECO 2's fix at 1 GHz.
     - blocks sign-off
     - The paths from ``event_block`` into the counter and status banks close at +75 ps or
       more at SS, so that an ECO on the grade keeps the grade's +50 ps. ECO 2's patch and
       route stages are tried on the grade's routed database before release, and the timing
       of the changed paths is recorded.
     - Sign-off setup at SS of the grade and the report of the paths from ``event_block``
       (``make GRADE=1ghz event-paths``, which fails under +75 ps). The trial of ECO 2 on the
       grade's routed database (``make GRADE=1ghz eco2-trial``). Both are recorded in
       ``runs/grade_1ghz.rst``.
   * - 20
     - Revision 3.0: port paths and the enable checks of the clock gates fall under +50 ps,
       outside the units that the plan first named. The port budgets are fixed in time, so
       the block's share of an output path drops from 568.7 to 364 ps, and an output path
       that took 340 ps from the reference clock to the pin on an earlier 830 MHz layout is
       left with +24 ps. The leaf gates' enable checks, about +247 ps at 830 MHz, come to
       about +42 ps. Clock skew cannot help the port registers, because port skew is bounded
       at 30 ps.
     - misses the target
     - The first path lists include the port paths and the gate enable checks. The output
       registers are placed at their pins with drive for the 10 fF load. The enable logic is
       sized, and each bank gate is placed between its enable source and its bank.
     - The first path lists on the 830 MHz base's routed database timed at 1.000 ns and on
       the grade's placement (``runs/grade_1ghz.rst``). Sign-off setup per mode of
       ``megaclite_fec_1ghz-func``, port paths and gate enable checks included.
   * - 21
     - Revision 3.0: the grade gives no margin on a 53.125 Gb/s stream. On a 1 GHz clock that
       stream leaves about 210 idle cycles in each block, and since latency and the end of
       issue count cycles from the first beat, the decoding window falls from about 939 to
       730 cycles, so heavy blocks are cut sooner.
     - costs margin
     - The plan's claim of margin at 53.125 Gb/s was dropped. The clock is the stream's rate
       divided by 64, and the grade serves streams up to 64.0 Gb/s with beats back to back.
     - The workload run of the locked testbench at ``+period_ns=1.0`` in the grade's sign-off
       (throughput 64.0 Gb/s), and the clock rule in the integration notes.
   * - 22
     - Revision 3.0: one limits file holds one macro power figure for both power runs. With
       the scaled figures of 2.891 and 1.084 mW, the shift run gains about 4.4 mW from the
       macros, although the plan said that shift power would not change.
     - costs margin
     - Both runs charge the macros at the scaled figures, as the base charges its own in
       both, and the plan now says so. Shift power and its IR figure lie on the safe side by
       that amount.
     - Sign-off power and IR of ``megaclite_fec_1ghz-shift``, with the macros' share stated
       in ``runs/grade_1ghz.rst``.

The results for cases 15 to 18 are kept in the run records ``runs/spare_cells.rst`` (revision
2.1's base, cases 16 and 17) and ``runs/eco2.rst`` (ECO 2, cases 15, 17 and 18), and those
for cases 19 to 22 in ``runs/grade_1ghz.rst``.

The first review also recomputed and found sound the area sums (about 10,300 um2 of macros,
a core near 230 x 153 um at 52%), 3% at 1.25 times power as 2.4% at the workload's power, the
latency count, the syndrome set hand-over at cycle 2,048, the data read-modify-write loop
(about 540 ps of 1,110 ps), the port budgets, the pin counts per edge, the M6 tracks over the
macro row, hold between groups in shift and the closed-form decode (no three-error pattern
miscorrected in 20,000 trials). IR drop, the hold-buffer and SLVT shares and the scan group
balance are left to the first runs.

The review of revision 3.0 found sound the hold buffers (2.72% of cell area against 8%), the
SLVT budget (10% of cells leaves about 5,400 for it), the utilization of the same netlist,
static IR in decoding (about 1.26%, and about 1.30% at the worst bump alignment, against
2.4%), standard-cell power (about 14.2 mW against 18.5 mW), clock slew and port skew, which
do not depend on the period, the bounds on the scan and reset pins, the update loop (about
540 ps in about 900 ps), the input paths (about 450 ps left), shift, capture and BIST at
1.25 ns, the APB crossing's synchronizers and one-period bounds, and the locked testbench at
``+period_ns=1.0`` (its fixed delays fit, the workload reads 64.0 Gb/s, and latency and the
end of issue count cycles). The review also noted that capture at the fixed 800 MHz test
clock cannot catch a delay defect that fails only at 1 GHz, which the specification lists as a
limit of test coverage.
