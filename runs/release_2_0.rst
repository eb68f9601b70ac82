===========
Release 2.0
===========

Release 2.0 is commit 32ef4c0: revision 2.0, gated register banks, with release 1.1's
function, pins and outline (``runs/power_recovery.rst``). For the first release run, commit
7e3023f was cloned into an empty folder with an empty build folder, and ``make -j2 signoff SIGNOFF_OPTIONS=--release`` rebuilt it from
synthesis to the GDS and its hand-off views, ran the sign-off command with the release bars
in both power variants and the project's own checks. The run took 84 minutes of wall time
(21 December, 02:39 to 04:03 UTC). The layout came out equal to that of the working build
(the final DEF identical line for line), since both ran at the Makefile's eight threads.

The shift variant was signed off. The func variant failed on its record item alone, and
make stopped with exit 2 before the timing model check:

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 754 s
    FAIL  record       23 of 24 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
    SIGNOFF FAIL megaclite_fec-func (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       11 of 11 items passed, 715 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The recorded figures came from a working sign-off that ran only the checks which give the
recorded figures, and the goals check was not among them. The goal's own figure,
``standard_cell_power_mw``, was therefore never written to ``runs/signoff.csv``, although
the goal itself passed (12.08 mW against at most 15.4 mW). Every other figure of both
variants equalled its recorded value.

The release run's figures: standard cells 12.08 mW in decoding (34.26 mW in all, macros
22.18 mW) and 11.91 mW in scan shift (33.64 mW in all); setup at SS +215.5 ps (func), +270.5
(shift), +260.8 (capture) and +162.6 (BIST); hold at FF +11.9 ps in every mode; static drop
1.279% VDD and 0.897% VSS in decoding, 0.976% and 0.743% in shift; port skew 14.6 ps; 46,886
cells synthesized and 54,516 placed. The faults check caught all 11 planted faults in both
variants, the two mended in a3842dc among them.

The own checks that make ran before it stopped, in its order:

::

    PASS four-state
    PASS decode core: 43 blocks equal to the model
    PASS synthesized group balance: scan flops per group [2185, 2195, 2186, 2205], spread 0.91% of the largest (at most 2%)
    floorplan and scan checks passed
    PASS bump groups 5_place.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r2 VDD, group 1 holds 28.2% of 774 flops, 0.395 pC on one edge)
    PASS bump groups 9_4_eco_func.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r2 VDD, group 1 holds 28.2% of 774 flops, 0.398 pC on one edge)
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    PASS four-state
    PASS hold buffers: 2550 cells named hold*, 203.8 of 8018.5 um2, 2.54% of cell area (under 8%)
    implementation checks passed

The second ``PASS four-state`` is the routed netlist's. The timing model check did not run
in the release run. Run afterwards in the same clone on the release run's views, it gave

::

    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 1.25 ps), and no arc that the constraints do not time


CI (``.ci/run``) passed 10 of 10 steps on efd3847, whose code and scripts are those of
7e3023f, in a fresh clone with an empty HOME, in about 18 minutes beside the working
sign-off.

Second release run
==================

``signoff run -D variant=func --record --only power,goals`` on the released layout then
wrote the goal's figure to ``runs/signoff.csv`` (12.0827 mW), and commit 32ef4c0 holds it.
That commit was cloned into another empty folder with an empty build folder, and ``make -j2
signoff SIGNOFF_OPTIONS=--release`` ran again from synthesis, in 79 minutes of wall time
(21 December, 04:26 to 05:45 UTC), and make exited with 0:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 432 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       11 of 11 items passed, 440 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS megaclite_fec-func: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks, in the order make ran them:

::

    PASS four-state
    PASS decode core: 43 blocks equal to the model
    PASS synthesized group balance: scan flops per group [2185, 2195, 2186, 2205], spread 0.91% of the largest (at most 2%)
    floorplan and scan checks passed
    bump group checks passed
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    PASS four-state
    implementation checks passed
    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 1.25 ps), and no arc that the constraints do not time

The layout of this run equals that of the first (the final DEF identical), so every figure
above stands for it. Release 2.0 is therefore commit 32ef4c0, signed off in both variants
with the release bars.
