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

The six sign-off lines, each from the release clone:

::

    SIGNOFF PASS megaclite_fec-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-func: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-shift: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_1ghz-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_1ghz-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``megaclite_fec-func`` and ``megaclite_fec_1ghz-func`` and ``megaclite_fec_eco2-func`` come
from the first make call (20:19 to 22:44), the three shift runs from the reruns
(``megaclite_fec-shift`` 22:20 to 23:44, ``megaclite_fec_eco2-shift`` from 22:39 and
``megaclite_fec_1ghz-shift`` from 22:44, both ending by 00:38). Every run passed its
release bars: mutants, goals (5 and 4 for the base, 10 and 9 for ECO 2, 6 and 5 for the
grade), faults (13 of 13 for the base and the grade, 5 of 5 for ECO 2) and record (every
main figure within 2% of ``runs/signoff.csv``; the func reports of the base and the grade
equal the working build's in every figure but the simulation time).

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
the patch. ECO 2's own checks ran from 00:20 to 00:22 beside the last two shift runs (``make
eco2-checks``): spare
cells with the used list, revision field 0x01 on the reference and routed netlists, shift
groups per bump, chain shift, four-state on the routed netlist, abstract and timing models,
with equivalence, route and hold comparisons and path timing again; all passed.

So release 3.0 is signed off: every level gave ``SIGNOFF PASS`` in both variants and every
own check passed, from one clean clone of 1d34c00, although in four make calls rather than
one, for the memory reason above.
