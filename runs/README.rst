====
Runs
====

One row for each run that decided something, newest last. Slack is at the slow corner in
functional mode unless the row says otherwise, and hold at the fast corner. The records
beside this file give the cause and fix of the runs that changed the design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis, ENGINES 1, 2, 3
     - ace5f0e
     - synthesis
     - -0.455 (estimate, ENGINES 2)
     - -3,134
     -
     -
     -
     - 24,267 (ENGINES 2)
     - trial_synthesis_engines.rst
   * - Rebuilt update network, ENGINES 1, 2, 3
     - e4f750c
     - synthesis
     - -0.161 (estimate, ENGINES 2)
     -
     -
     -
     -
     - 17,948 (ENGINES 2)
     - trial_synthesis_engines.rst
   * - First placement (update network mid-rework)
     - not committed
     - placement
     - +0.159
     - 0
     - -0.006 (ideal clocks)
     - 226 tracks on 222 gcell edges
     -
     - 9,020
     - placement_first.rst
   * - First routed block (FP run before the group split)
     - not committed
     - GDS
     - +0.145 (flow extraction)
     - 0
     - +0.0085
     - 0 edges short of tracks
     - 0
     - 8,862
     - signoff_first.rst
   * - First whole sign-off, func variant
     - 9717fab (configuration not yet committed)
     - sign-off
     - +0.195
     - 0
     - +0.0116
     - 0 edges short of tracks
     - 0 (markers only in stock rules)
     - 8,263
     - signoff_first.rst
   * - Second whole sign-off, func variant (outline frozen, port buffers, crossings)
     - debd550
     - sign-off
     - +0.166
     - 0
     - +0.0119
     - 0 edges short of tracks
     - 0
     - 8,274
     - signoff_first.rst
   * - Third whole sign-off, func variant (wide M8 and M9): SIGNOFF PASS
     - 1ff6ef7
     - sign-off
     - +0.066
     - 0
     - +0.0101
     - 0 edges short of tracks (849 edges over the routing reserve)
     - 0
     - 8,247
     - signoff_final.rst
   * - Whole sign-off, shift variant: SIGNOFF PASS (power 31.4 mW, IR 0.94% VDD, 0.72% VSS)
     - 9e5eb56
     - sign-off
     - +0.066
     - 0
     - +0.0101
     - as above
     - 0
     - 8,247
     - signoff_final.rst
   * - ``make -j2 signoff`` in a clean clone: SIGNOFF PASS in both variants, own checks pass
     - 6147f29
     - sign-off
     - within 2% of the recorded figures
     -
     -
     -
     - 0
     -
     - signoff_final.rst
   * - Power grid study: M8 and M9 at 2 um / 6 um and 1.6 um / 10 um on one netlist, then
       the route-stage setup margin at 100 ps on both (``build/grid_study``)
     - b95e18b with ``flow/pdn.tcl`` taking the strap width and pitch (margin 100 in a copy)
     - final timing
     - +0.054 and +0.152 (margin 10), +0.229 and +0.228 (margin 100)
     - 0
     - +0.011 at least
     - 0 edges short of tracks (876 and 745 over the reserve)
     - 0
     -
     - power_grid_setup.rst
   * - First placement with the register banks spread over the shift groups
     - 8da2c59
     - placement
     - +0.142
     - 0
     -
     -
     -
     -
     - shift_groups_per_bump.rst (group totals 4.6% apart, one bump area at 34.1%)
   * - Bump alignment study: sign-off power and IR at the two worst offsets, both workloads
     - 56b2076 layout; offset A also on 98f73d1
     - power and IR
     -
     -
     -
     -
     -
     -
     - bump_alignment.rst (worst 1.50%, VDD, decoding)
   * - Whole sign-off of both variants with ``--record``: SIGNOFF PASS, 29 passed each
     - 98f73d1 (c6f215a commits its figures)
     - GDS
     - +0.1486 (BIST); +0.2297 func
     - 0
     - +0.0099
     - 0 edges short of tracks
     - 0
     - 8,243
     - release_1_0.rst
   * - Release 1.0: ``make -j2 signoff SIGNOFF_OPTIONS=--release`` in a clean clone: SIGNOFF
       PASS in both variants (30 passed each), own checks pass
     - c6f215a
     - GDS
     - +0.1486 (BIST); +0.2297 func
     - 0
     - +0.0099
     - 0 edges short of tracks
     - 0
     - 8,243
     - release_1_0.rst
   * - Cell count: old and new RTL synthesized again, the release layout's cells sorted by origin
     - b95e18b and 5badfcb (RTL); c6f215a (layout)
     - synthesis; GDS (read only)
     -
     -
     -
     -
     -
     -
     - cell_count.rst (51,055 against 56,208 synthesized; 57,826 against 58,741 placed)
   * - Release 1.0.1: ``make -j2 signoff SIGNOFF_OPTIONS=--release`` in a clean clone: SIGNOFF
       PASS in both variants (30 passed each, faults 9 of 9), own checks pass
     - 2c745f3
     - GDS
     - +0.1486 (BIST); +0.2297 func
     - 0
     - +0.0099
     - 0 edges short of tracks
     - 0
     - 8,243
     - release_1_0_1.rst
   * - ECO 1 on the release 1.0 database, signed off with ``--record``: SIGNOFF PASS in both
       variants (30 passed each)
     - 1b15402
     - GDS
     - +0.1486 (BIST); +0.2298 func
     - 0
     - +0.0099
     - 0 edges short of tracks
     - 0
     - 8,252
     - eco1.rst (120 cells added, 36 removed, 241 nets rerouted)
   * - Release 1.1: ``make -j2 signoff SIGNOFF_OPTIONS=--release`` in a clean clone: SIGNOFF
       PASS for release 1.0's database and ECO 1's, both variants each, own checks pass
     - 37ec72e
     - GDS
     - +0.1486 (BIST); +0.2298 func
     - 0
     - +0.0099
     - 0 edges short of tracks
     - 0
     - 8,252
     - release_1_1.rst
   * - Power breakdown of release 1.1's and the baseline layout's decoding sign-off, and the
       saving of clock gates on candidate banks for revision 2.0
     - 37ec72e and the baseline layout (sign-off read only)
     - sign-off power
     -
     -
     -
     -
     -
     - 8,252 and 8,238
     - power_breakdown.rst (standard cells 20.49 and 19.96 mW, an estimated 14.59 and
       14.07 mW with the four arrays gated)
   * - Baseline layout: release 1.1's function (ECO 1 folded into the RTL) through the whole
       flow and sign-off of both variants, before any gating
     - 1c2896a
     - GDS
     - +0.2299
     - 0
     - +0.0099
     - 0 edges short of tracks
     - 0
     - 8,238
     - power_breakdown.rst, power_recovery.rst (SIGNOFF FAIL on the record item alone, against
       release 1.0's row; standard cells 19.96 mW, 2.6% under release 1.1)
   * - First layout of the gated RTL (475 bank gates) and the project's own checks
     - b303a05
     - GDS
     - +0.2450 (flow's final timing)
     - 0
     - +0.0112
     - 0 edges short of tracks
     - not run
     -
     - power_recovery.rst (per-bump check failed, 37.5% of c4r1 VSS on group 2; one lockup
       latch; utilization 50.2% against 52 +- 1)
   * - Revision 2.0's working sign-off of both variants with ``--record``, against release 1.1
       and the baseline layout: SIGNOFF FAIL on the power goal's configuration and two faults
     - 43ba96c
     - GDS
     - +0.2340 (BIST); +0.2357 func
     - 0
     - +0.0104
     - 0 edges short of tracks
     - 0
     - 8,012
     - power_recovery.rst (standard cells 11.47 mW in decoding, goal 15.4 met; 7,080 flops
       behind 488 gates, open in 2.4% of cycles on average)
   * - Pins placed from release 1.1's pin order: the baseline and the first gated layouts had
       pins of their own, from the pin placer. Layout again at eight threads, the project's own
       checks, and sign-off of the recorded figures of both variants with ``--record``
     - efd3847
     - GDS
     - +0.2155; +0.1626 BIST
     - 0
     - +0.0119
     - 0 edges short of tracks
     - not run
     - 8,019
     - pin order and abstract equal release 1.1's; every own check passed; standard cells
       12.08 mW in decoding
   * - CI (``.ci/run``) in a fresh clone with an empty HOME, beside the working sign-off
     - efd3847
     - placement, early sign-off
     -
     -
     -
     -
     -
     -
     - 10 of 10 steps passed in about 18 minutes
   * - Release 2.0 from a clean clone, ``make -j2 signoff SIGNOFF_OPTIONS=--release``: shift
       SIGNOFF PASS, func SIGNOFF FAIL on the record item alone (the goal's figure was not
       recorded)
     - 7e3023f
     - GDS and sign-off
     - +0.2155; +0.1626 BIST
     - 0
     - +0.0119
     - 0 edges short of tracks
     - 0
     - 8,019
     - release_2_0.rst (standard cells 12.08 mW, goal met; layout equal to the working one)
   * - Release 2.0 from a clean clone after recording the goal's figure: SIGNOFF PASS in both
       variants, every own check passed
     - 32ef4c0
     - GDS and sign-off
     - +0.2155; +0.1626 BIST
     - 0
     - +0.0119
     - 0 edges short of tracks
     - 0
     - 8,019
     - release_2_0.rst
   * - Revision 2.1 base, first layout: sign-off failed parasitics (206 spare tie nets) and
       could not read the netlist for equivalence, power and gate simulation, since each tie
       net had its tie cell's name
     - 2f65f45
     - GDS and sign-off
     - +0.1979 (router's final timing)
     - 0
     - +0.0102
     -
     - 0
     - 8,173
     - spare_cells.rst (stopped after 46 minutes)
   * - Revision 2.1 base, tie nets renamed (layout of b044d61): structure failed on the one
       lockup latch
     - c0af48c
     - GDS and sign-off
     - +0.2048
     - 0
     - +0.0101
     -
     - 0
     - 8,173
     - spare_cells.rst (stopped after 12 minutes)
   * - Revision 2.1 base with the latch exception: SIGNOFF PASS in both variants, recorded in
       474b87e
     - d4503e8
     - GDS and sign-off
     - +0.2048; +0.2235 BIST
     - 0
     - +0.0101
     - 0 edges short of tracks
     - 0
     - 8,173 (163.7 spare)
     - spare_cells.rst
   * - ECO 2 route on the base, first try: 3 M2 end-of-line violations at the spare AO21
     - 9bd80e9
     - ECO route
     -
     -
     -
     -
     - 3
     -
     - eco2.rst
   * - ECO 2 route with repair rounds: clean after 3 rounds, 14 nets changed, M1 to M4 only
     - 033f174
     - ECO route, final timing and views
     - +0.1756 (router's final timing)
     - 0
     - +0.0102
     -
     - 0
     - 8,173
     - eco2.rst
   * - ECO 2 sign-off, first run: faults failed in both variants (three own faults failed
       without the fault too, their copies lacking files); 29 other checks passed
     - b4d5322
     - sign-off
     - +0.1832
     - 0
     - +0.0101
     - 0 edges short of tracks
     - 0
     - 8,173
     - eco2.rst
   * - ECO 2 sign-off with the faults' needs completed: SIGNOFF PASS in both variants,
       recorded; frozen 12 of 12, no cell added, removed, moved or resized, 14 nets rerouted
     - 5426706
     - sign-off
     - +0.1832; +0.2234 BIST
     - 0
     - +0.0101
     - 0 edges short of tracks
     - 0
     - 8,173
     - eco2.rst
   * - Bump alignment runs of revision 2.1's base, offsets (12, 14) and (50, 30) um, both
       workloads
     - d4503e8
     - sign-off power and ir
     -
     -
     -
     -
     -
     -
     - spare_cells.rst (worst 1.08%, VDD, decoding)
   * - CI in a fresh clone with an empty HOME
     - 5426706
     - placement and early sign-off
     -
     -
     -
     -
     -
     -
     - 12 of 12 steps passed in 26 minutes
   * - Release 2.1 from a clean clone, ``make -j2 signoff SIGNOFF_OPTIONS=--release``: SIGNOFF
       PASS for the base and ECO 2 in both variants, every own check passed, every figure
       equal to the recorded one; lock compared in a second clone
     - b240413
     - GDS and sign-off, base and ECO 2
     - +0.2048 base, +0.1832 ECO 2 (func); BIST +0.2235 and +0.2234
     - 0
     - +0.0101
     - 0 edges short of tracks
     - 0
     - 8,173 (163.7 spare)
     - release_2_1.rst (124 minutes)
   * - CI in a fresh clone with an empty HOME, with the periphery and data path unit benches
     - c1950f2
     - placement and early sign-off
     -
     -
     -
     -
     -
     -
     - 14 of 14 steps passed in 17 minutes
   * - Revision 2.1's routed base timed with the 1 GHz grade's functional SDC (path list)
     - 8c6c18e
     - timing of the release 2.1 database
     - -0.0068 (58 endpoints under +0.050)
     -
     -
     -
     -
     - 8,173
     - grade_1ghz.rst
   * - 1 GHz grade from a netlist synthesized at 1.000 ns: FAIL per-bump group check (c4r1
       VSS, group 3 at 31.3%)
     - d2f48f0
     - routed, layout timing
     - +0.0667 (layout timing)
     - 0
     - +0.0105
     - 835 edges over the reserve, 0 short of tracks
     - 0
     - 8,484 (163.7 spare)
     - grade_1ghz.rst
   * - 1 GHz grade from revision 2.1's netlist, sign-off with ``--record``: SIGNOFF PASS
       ``megaclite_fec_1ghz-func`` and ``-shift``
     - ce49af0 (layout), 6f59c29 (sign-off)
     - GDS and sign-off
     - +0.1357 (BIST +0.2033)
     - 0
     - +0.0096
     - 681 edges over the reserve, 0 short of tracks
     - 0
     - 8,269 (165.3 spare)
     - grade_1ghz.rst
   * - ECO 2's patch and route stages on the 1 GHz grade's routed database (trial, not
       signed off)
     - ce49af0
     - ECO route and path timing
     - +0.2056 through the changed nets
     -
     - +0.0436 through the changed nets
     -
     - 0
     -
     - grade_1ghz.rst
   * - CI in a fresh clone with an empty HOME, beside the release run: stopped by us after 6
       steps (model, function, ECO 2 function, the grade's function, synthesis, revision
       field passed) to give the release run memory
     - 1d34c00
     - synthesis
     -
     -
     -
     -
     -
     -
     - 6 of 18 steps run, all passed; the grade's stitch and early steps passed afterwards in
       the same clone
   * - Release 3.0 from a clean clone, ``make -j4 signoff SIGNOFF_OPTIONS=--release``: two
       sign-off runs killed for memory, completed target by target in the same clone;
       SIGNOFF PASS for the base, ECO 2 and the 1 GHz grade in both variants, every own check
       passed
     - 1d34c00
     - GDS and sign-off, both grades and ECO 2
     - +0.2048 base, +0.1357 grade (func)
     - 0
     - +0.0101 base, +0.0096 grade
     - 0 edges short of tracks
     - 0
     - 8,173 base, 8,269 grade
     - release_3_0.rst
   * - Update merging candidate: blocks with every cross update in one syndrome macro
       corrected, locked case cut block 2 moves (0x10E7_3052 to 0x10E8_0052), not committed
     - 18b87e5 (base RTL)
     - synthesis, decode core unit testbench, locked testbench
     -
     -
     -
     -
     -
     - 51,387 cells against 46,937
     - update_merging.rst
   * - CI of the fetch mend: FAIL per-bump group check at placement (c4r1 VSS, group 0 at
       30.7% of 374 flops)
     - f7a22de
     - placement
     -
     -
     -
     -
     -
     -
     - revision_3_1.rst
   * - Revision 3.1, base, ECO 2 and 1 GHz grade, sign-off with ``--record``: SIGNOFF PASS
       for all three in both variants
     - 5e27eae
     - GDS and sign-off, both grades and ECO 2
     - +0.1835 base, +0.1810 ECO 2, +0.1136 grade (func; BIST +0.1021 and +0.0905)
     - 0
     - +0.0109 base and ECO 2, +0.0099 grade
     - 1,030 edges over the reserve base, 492 grade, 0 short of tracks
     - 0
     - 8,304 base, 8,363 grade
     - revision_3_1.rst
   * - CI in a clean clone with an empty HOME
     - 626ed19
     - placement, the grade's stitch
     -
     -
     -
     -
     -
     -
     - 18 of 18 steps passed
   * - Release 3.1 from a clean clone, ``make -j2 signoff SIGNOFF_OPTIONS=--release``:
       SIGNOFF PASS for the base, ECO 2 and the 1 GHz grade in both variants, every own check
       passed but the two listed misses, final DEFs equal to the recorded layouts'
     - 6ce5397
     - GDS and sign-off, both grades and ECO 2
     - +0.1835 base, +0.1136 grade (func)
     - 0
     - +0.0109 base, +0.0099 grade
     - 1,030 edges over the reserve base, 492 grade, 0 short of tracks
     - 0
     - 8,304 base, 8,363 grade
     - release_3_1.rst
