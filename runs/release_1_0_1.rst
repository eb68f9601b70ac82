=============
Release 1.0.1
=============

Release 1.0.1 is commit 2c745f3. It holds the RTL and the layout scripts of release 1.0
unchanged and closes three of its open items: the decode core's unit testbench runs from
generated cases, the four-state check samples during reset, and the capture and BIST modes
have timing models. The commit was cloned into an empty folder with an empty build folder, and
``make -j2 signoff SIGNOFF_OPTIONS=--release`` rebuilt everything from synthesis to the GDS and
the hand-off views, ran the sign-off command with the release bars for both power variants,
and ran the project's own checks. The run took 60 minutes of wall time on a shared machine
(20 December, 17:41 to 18:41 UTC) and make exited with 0. Its sign-off lines:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 153 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-func: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       9 of 9 items passed, 145 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed without ``--record``: every figure equals that of release 1.0, as it
must, since the netlist and the layout are the same. Setup slack at SS is +229.7 ps (func),
+280.6 (shift) and +275.0 (capture), hold at FF +9.9 ps, power 42.6 mW (func) and 33.5 mW
(shift), static drop 1.27% (func) and 0.99% (shift), 51,055 cells synthesized and 57,826
placed. The own checks of the same run, in the order make ran them:

::

    PASS four-state
    PASS decode core: 43 blocks equal to the model
    floorplan and scan checks passed
    PASS bump groups 5_place.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.697 pC on one edge)
    PASS bump groups 9_4_eco_func.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.701 pC on one edge)
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    make --no-print-directory four-state FOUR_STATE_NETLIST=build/pnr/9_4_eco_func.v
    PASS four-state
    PASS hold buffers: 2296 cells named hold*, 184.9 of 8243.3 um2, 2.24% of cell area (under 8%)
    implementation checks passed
    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 1.23 ps), and no arc that the constraints do not time

The per-bump group check read both the placed and the routed DEF in this run. The nine
planted faults of the faults check are the seven of release 1.0 (the four-state one now
removes the reset of ``out_valid``), a reset arc added to the capture model, and a decode core
whose update network loses its write-stage forwarding.

What was not run: CI on the release commit itself (see the README for the CI run of the
commit that names this release).
