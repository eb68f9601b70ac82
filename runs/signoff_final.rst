========================================
Sign-off of the frozen design (func)
========================================

The third whole run of the sign-off command, on the layout rebuilt with the wider M8 and M9
straps (scripts and configuration as of commit 1ff6ef7, RTL frozen at 002ae08), passed every
check of the functional variant:

::

    PASS  lock, placement, size, structure, grid, design, lvs, equiv, crossings, parasitics,
          electrical, slack (84 of 84), corners, bench, coverage, rtl, macros, power, routing,
          gatesim (24 of 24), ir, drc, clocks, constrained, exceptions, sdc, mutants, goals
    SIGNOFF PASS megaclite_fec-func: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

The IR drop of the shift variant was run the same day with --only power,ir (the
variants differ only in the power workload); its whole run is recorded in the runs table.

Figures (from the run's report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, func / shift / capture / BIST
     - +65.6 / +212.2 / +110.9 / +110.9 ps
   * - hold slack, FF, func / shift / capture / BIST
     - +10.1 / +13.1 / +13.1 / +13.1 ps
   * - clock skew, latency, clock-pin slew
     - 20.8 ps, 360 ps, 34.2 ps
   * - port skew
     - 12.2 ps
   * - power, sustained decoding at 4e-3 (macros at the specified figures)
     - 41.4 mW (macros 22.2 mW)
   * - power, scan shift with random data
     - 31.4 mW
   * - static IR drop, func: VDD / VSS
     - 1.22% / 0.91% (limit 2.4%)
   * - static IR drop, shift: VDD / VSS
     - 0.94% / 0.72% (limit 2.4%)
   * - synthesized cells, placed cells, cell area
     - 56,208, 58,734, 8,247 um2
   * - utilization, die
     - 53.1%, 233.28 x 155.52 um
   * - wire length
     - 527 mm

Worst paths by mode, at the corner that binds:

::

    func     SS setup    65.6 ps  g_engine[0].u_engine.result_valid$_SDFF_PP0_  ->  u_scheduler.flip_total[11]$_SDFFE_PP0P_
    func     FF hold     10.1 ps  apb_paddr[3] (input port clocked by pclk)  ->  u_apb_regs.fetch_index[1]$_DFFE_PP_
    shift    SS setup   212.2 ps  u_syndrome_store.dec_set_q$_SDFF_PP0_  ->  u_update_network.g_macro[1].write_flags[0]$_SDFFE_PP0P_
    shift    FF hold     13.1 ps  u_apb_regs.count_high_full[3]$_SDFF_PP0_  ->  u_apb_regs.fetch_data[13]$_DFFE_PP_
    capture  SS setup   110.9 ps  g_engine[0].u_engine.result_valid$_SDFF_PP0_  ->  u_scheduler.flip_total[11]$_SDFFE_PP0P_
    capture  FF hold     13.1 ps  u_apb_regs.count_high_full[3]$_SDFF_PP0_  ->  u_apb_regs.fetch_data[13]$_DFFE_PP_
    bist     SS setup   110.9 ps  g_engine[0].u_engine.result_valid$_SDFF_PP0_  ->  u_scheduler.flip_total[11]$_SDFFE_PP0P_
    bist     FF hold     13.1 ps  u_apb_regs.count_high_full[3]$_SDFF_PP0_  ->  u_apb_regs.fetch_data[13]$_DFFE_PP_

The worst functional setup path runs from an engine's result into the scheduler's flip
total, the same loop that synthesis flagged; it has 66 ps to spare. Hold is closest on the
APB address into the fetch index, which the hold repair holds at 10 ps.

Widening the M8 and M9 straps cost functional setup slack at the final timing of the flow
(+151 ps before, +54 ps after, by the flow's own extraction); sign-off reads +66 ps. The
cause of that loss has not been traced yet. The drop fell from 2.63% to 0.91% on VSS.

The IR maps are in doc/ir (one picture for each rail and variant, 2 um squares coloured
from no drop to the limit). The power of the macros rests on the specified figures, not on a
model of the macros, so power and IR drop are estimates.

Clean rebuild
=============

``make -j2 signoff`` in a fresh clone of commit 6147f29, with an empty build folder, rebuilt
synthesis, the layout, the GDS and the hand-off views and ran both variants side by side and
the own checks, in 31 min 49 s:

::

    SIGNOFF PASS megaclite_fec-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS megaclite_fec-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS four-state
    floorplan and scan checks passed
    PASS scan shift
    implementation checks passed

The record check compared the main figures with ``runs/signoff.csv`` and passed, so the
rebuild repeats the recorded layout within 2%.
