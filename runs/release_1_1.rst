===========
Release 1.1
===========

Release 1.1 is commit 37ec72e: the layout of release 1.0 with ECO 1, which counts a counter
event that falls in the core cycle of a ``CLEAR`` (``runs/eco1.rst``). The commit was cloned
into an empty folder with an empty build folder, and ``make -j2 signoff
SIGNOFF_OPTIONS=--release`` rebuilt release 1.0 from synthesis to the GDS and its hand-off
views, then ECO 1 on that database (the patched copy, its synthesis, the changed registers,
the layout stages, timing, GDS and hand-off views), ran the sign-off command with the release
bars on both databases in both power variants, and ran the project's own checks on each. The
run took 106 minutes of wall time (20 December, 19:50 to 21:36 UTC), with CI running beside
it for the first 22, and make exited with 0. Its sign-off lines:

::

    PASS  faults       9 of 9 items passed, 130 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       9 of 9 items passed, 158 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec-func: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed, 367 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 230 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec_eco1-shift: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       1 of 1 items passed, 234 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS megaclite_fec_eco1-func: 31 passed; not applicable: antenna, rebuilt, levels

The record checks passed without ``--record``, so release 1.0's database rebuilt with the
figures of releases 1.0 and 1.0.1, and ECO 1's with those of its recorded run in the working
build. The ECO stage found the same 15 changed registers and the same cones, and met the
same changed path by the same swap:

::

    changed registers: 15, as expected
    frozen cones 76 cells, 31 read only by the changed registers
    setup repair round 1: 1 changed registers under 10 ps, worst 227.0 ps

ECO 1's database in this run: setup at SS +229.8 ps (func), +280.6 (shift), +275.1 (capture)
and +148.6 (BIST), hold at FF +9.9 ps in every mode, static drop 1.274% VDD and 0.901% VSS
decoding, 0.991% and 0.754% in scan shift, power 42.65 and 33.55 mW, 50,869 cells synthesized
and 57,910 placed, 120 cells added, 36 removed, none moved or resized, 241 nets rerouted.

The own checks on release 1.0's database (in the order make ran them):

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

and on ECO 1's database:

::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
    PASS bump groups 5_place.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.697 pC on one edge)
    PASS bump groups eco1_4_final.def: no group above 30% in the 14 bump areas with 300 flops or more (worst c2r0 VDD, group 0 holds 28.1% of 1363 flops, 0.701 pC on one edge)
    PASS hold buffers: 2291 cells named hold*, 184.5 of 8252.2 um2, 2.24% of cell area (under 8%)
    implementation checks passed
    abstract checks passed: megaclite_fec.lef against 9_4_eco_func.def
    TIMING MODEL PASS: 12388 figures in 8 models within 3 ps of the block's own timing (worst difference 1.24 ps), and no arc that the constraints do not time
    make --no-print-directory scan-sim SCAN_NETLIST=build/eco1/pnr/eco1_4_final.v SCAN_CHAINS=build/pnr/reports/scan_chains.rpt \
    scan shift passed: 32 chains, 340 shifts per group, longest chain 276 flops
    make --no-print-directory four-state FOUR_STATE_NETLIST=build/eco1/pnr/eco1_4_final.v FOUR_STATE_OUT=build/eco1/four_state_netlist
    PASS four-state

The equivalence line is shortened. The abstract check of the ECO names ``9_4_eco_func.def``
because the hand-off rules read the ECO's final database through a link of that name in
``build/eco1/pnr``. CI (``.ci/run``) passed 12 of 12 steps on 37ec72e in a fresh clone with an
empty HOME, in 22 minutes beside this run. On b4f95be, which changes only documents, it
passed 12 of 12 in 14 minutes 22 seconds with nothing else running.
