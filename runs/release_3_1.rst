===========
Release 3.1
===========

Release 3.1 is commit 6ce5397. It holds three layouts of revision 3.1's one synthesized
netlist: the 830.08 MHz base, ECO 2 on the base's routed database with metal and vias alone,
and the 1 GHz grade (``runs/revision_3_1.rst``).

The release run
===============

Commit 6ce5397 was cloned into an empty folder under the build cache and
``make -j2 signoff SIGNOFF_OPTIONS=--release`` was started at 16:33 UTC on 22 December. It
rebuilt synthesis, the base and grade layouts, their views and ECO 2, and ran the project's
own checks and six sign-off runs. Make ended without error at 18:20, after 107 minutes (1,011
minutes of processor time), with at most two sign-off runs side by side and no run killed.
The six sign-off lines of the release clone:

::

    SIGNOFF PASS megaclite_fec-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_1ghz-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_1ghz-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-func: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS megaclite_fec_eco2-shift: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every run passed its release bars: mutants, goals, faults (13 of 13 for the base and the
grade, 5 of 5 for ECO 2) and record (every main figure within 2% of ``runs/signoff.csv``).
The final DEFs of the base, of ECO 2 and of the grade in the release clone have the same
SHA-256 as those of the working build that was signed off with ``--record`` (``4fe8558e...``,
``47edd6fc...`` and ``81984137...``).

The lock check was not applicable in the release clone, which has no locked limits beside
it. In the working build's ``--record`` runs of the same layouts it passed 3 of 3 items for
the base and the grade and 2 of 2 for ECO 2, in both variants.

The own checks
==============

Every own check passed, with the two listed misses. For the base: floorplan and scan, shift
groups per bump (placed and routed), implementation, spare cells, abstract, timing models
(12,388 figures within 2.13 ps), chain shift, four-state on the RTL and the routed netlist,
revision field, and the decode core (45 blocks equal, the 2 blocks of update merging listed
as misses), periphery and data path unit testbenches. For ECO 2: the changed nets, route,
equivalence (EQUIVALENT), route comparison, hold comparison (none worse than the base, 7
endpoint slacks 1.02 to 1.03 ps better: the listed per-endpoint miss), path timing, spare
cells, revision field 0x01, chain shift, four-state and timing models (within 2.13 ps). For the
grade: the same layout checks as the base (timing models within 1.34 ps), ``event_block``
paths (+215.8 ps), the abstract and pin order against the base's, and the trial of ECO 2's
patch on its routed database (``event_block`` paths +206.9 ps).

What was not run: the bump alignment study for revision 3.1's layouts.
