===========
Release 3.0
===========

Release 3.0 is commit 1d34c00. It holds three layouts: revision 2.1's base and ECO 2, as
release 2.1 signed them off, and the 1 GHz grade, revision 2.1's synthesized netlist laid out
again at 1.000 ns in the same outline and pins (``runs/grade_1ghz.rst``).

The release run
===============

Commit 1d34c00 was cloned into an empty folder, with ``build`` a link to an empty folder, and
``make -j4 signoff SIGNOFF_OPTIONS=--release`` was started at 20:19:30 UTC on 21 December. It
rebuilt synthesis, both layouts, their views and ECO 2, and ran the project's own checks and
six sign-off runs. With four jobs at once, up to five sign-off runs and their timing sessions
stood side by side, and at 21:25 and 21:28 the kernel's out-of-memory killer ended two of them
(``megaclite_fec-shift`` and ``megaclite_fec_1ghz-shift``, about 5.7 GB each), after which
make started no new job and exited with an error once the running ones ended. The parallelism
was our choice and it was wrong for this machine's 47 GB.

The targets that were killed or never started were then made in the same clone and build
folder, from the same commit, with the same release option, one make call for each and at
most three sign-off runs at a time (``-j 4`` inside sign-off for the reruns). A first rerun
of ``megaclite_fec-shift`` at 21:44 was killed the same way at 21:54 and was started again
once the base's ``-func`` run had ended.

The sign-off lines so far, each from the release clone:

::

    SIGNOFF PASS megaclite_fec-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_1ghz-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-func: 30 passed; not applicable: lock, antenna, rebuilt, levels

The base's func run passed goals 5 of 5, faults 13 of 13 and record 25 of 25, the grade's
mutants, goals 6 of 6, faults 13 of 13 and record 25 of 25, and ECO 2's faults 5 of 5 and
record 25 of 25. Every figure of the base's and the grade's func reports equals the working
build's but the simulation time. The reruns of ``megaclite_fec-shift`` (from 22:20),
``megaclite_fec_eco2-shift`` (from 22:39) and ``megaclite_fec_1ghz-shift`` (from 22:44),
and ECO 2's own checks after them, were still running when this was written.

The lock check was not applicable in the release clone, which has no locked limits beside
it. Run on its own in a second clone of 1d34c00 beside them (``--only lock``), it passed 3
of 3 items for the base and the grade and 2 of 2 for ECO 2, in both variants.

The own checks
==============

In the first make call every own check that make reached passed: for the base, floorplan
and scan, shift groups per bump (placed and routed), implementation, spare cells, abstract,
timing models (12,388 figures within 2.79 ps), chain shift, four-state on the RTL and the
routed netlist, revision field, the decode core, periphery and data path unit testbenches;
for ECO 2, the changed nets, route, equivalence (EQUIVALENT), route and hold comparisons and
path timing; for the grade, the same layout checks as the base (timing models within
1.12 ps), ``event_block`` paths (+223.9 ps) and the abstract against revision 2.1's (320
pins, 331 lines of pin order equal). The grade's ECO 2 trial was finished in the second
round: changed paths +205.6 ps setup and +43.6 ps hold, ``event_block`` paths +205.6 ps after
the patch.
