================================
Where the power goes in decoding
================================

Revision 2.0 must bring the standard cells' power in sustained decoding, sign-off's
``power_mw - macro_power_mw``, from 20.49 mW to at most 15.4 mW. Before any RTL changes we
broke release 1.1's decoding sign-off down by group, unit and register bank, and estimated
what a clock gate on each candidate bank would save. ``scripts/power_breakdown.py`` does both
from one sign-off run folder: its power table at the typical corner, the activity that the
power run annotated, sign-off's own clock and register groups, the routed netlist, and the
ASAP7 typical Liberty for the clock gate cell.

The inputs are release 1.1's decoding sign-off (``build/signoff/megaclite_fec_eco1-func``,
ECO 1 on release 1.0's database) and its shift sign-off (``build/signoff/megaclite_fec_eco1-shift``),
and the baseline layout's sign-off of both workloads, given at the end. Nothing in the design
was changed.

Release 1.1 by group and unit
=============================

The script adds up the power table by sign-off's own classes and stops unless every group
matches sign-off's figure. The macros' 22.16 mW are the specified 21.6 mW (six data macros at
2.4 mW, eight syndrome macros at 0.9 mW) and 0.56 mW that the table gives to the nets the
macros drive.

::

    group              cells   table  sign-off
    clock network        620   5.986     5.986
    sequential          8775   9.245     9.245
    combinational      48515   5.255     5.255
    standard cells     57910  20.487    20.487
    macro                 14  22.164    22.164
    all                57924  42.651    42.651

Every one of the 8,775 flops is clocked on every edge, and a flop that holds draws about
0.98 uW (the median internal power of the 3,593 SDFHx1 flops whose output and input change in
under 0.1% of cycles). The clock network is 482 leaf buffers and 138 cells above them, the
four root gates among them. Three quarters of it is at the leaf level, and 2.80 mW of that is
the switching of the leaf nets (6.93 pF over 8,797 clock pins, so about 0.31 fF of wire for
each 0.48 fF flop clock pin):

::

    level  cells  clock pins  internal  switching  total
    leaf     482        8797     1.754      2.803  4.557
    above    138           0     0.498      0.931  1.429

By unit, each clock cell's power is shared out evenly over the register clock pins below it,
traced through the routed netlist. Gates named by synthesis or layout go to the one unit that
their outputs reach, or else their inputs. Those that reach several units (the reset and
``scan_en`` trees, shared buses) are listed apart.

::

    unit               cells  clock  sequential  combinational  standard cells
    u_front_end         9730  1.041       2.138          2.101           5.280
    u_update_network   11222  1.534       2.266          0.157           3.957
    u_scheduler        15115  1.414       2.293          0.073           3.780
    u_output            5487  0.877       1.379          0.464           2.720
    u_data_store        2458  0.094       0.006          0.764           0.865
    u_syndrome_store    1449  0.245       0.002          0.609           0.857
    (between units)     2540  0.000       0.000          0.846           0.846
    u_apb_regs          1861  0.198       0.334          0.001           0.533
    g_engine[1]         2611  0.151       0.214          0.094           0.459
    g_engine[0]         2587  0.139       0.216          0.102           0.458
    u_sequencer          976  0.159       0.255          0.018           0.432
    u_mbist             1231  0.108       0.136          0.026           0.271
    others                37  0.025       0.004          0.000           0.031

The update network and the scheduler spend almost all their power on clocking registers
that hold. Their logic draws 0.16 and 0.07 mW, since the queues and flags change rarely at
4e-3. The front end is the only unit whose logic draws as much as its registers.

Register banks
==============

A bank is a flop's name up to ``.g_bit[...]``. The load fraction cannot be read from the
activity directly, because a flop that loads its own value shows no transition. What we
measured is each flop's output transitions per clock cycle, and the highest of these in a
bank is a lower bound of the fraction of cycles in which the bank loads (``load >=``).
``changes/cycle`` adds them up over the bank. The twenty banks with the most power:

::

    bank                                        flops  flops mW  uW/flop  tree mW  load >=  changes/cycle
    u_output.g_queue[1].u_bank                    480     0.446     0.93    0.322   0.0034         0.9830
    u_output.g_queue[0].u_bank                    480     0.446     0.93    0.300   0.0034         1.0224
    u_front_end.u_row_sum                         272     0.364     1.34    0.187   0.2644        67.9964
    u_front_end.u_col_column                      136     0.309     2.27    0.095   0.7487        64.0032
    u_scheduler.u_col_demoted                     256     0.258     1.01    0.154   0.0000         0.0000
    u_scheduler.u_row_demoted                     256     0.257     1.01    0.151   0.0003         0.0015
    u_front_end.u_fill_col_flags                  256     0.256     1.00    0.154   0.0018         0.1749
    u_scheduler.u_row_flags                       256     0.251     0.98    0.161   0.0021         0.2995
    u_scheduler.u_col_flags                       256     0.249     0.97    0.154   0.0018         0.2978
    u_scheduler.u_protect                         256     0.247     0.96    0.151   0.0023         0.3479
    u_scheduler.u_col_decoded                     256     0.246     0.96    0.159   0.0015         0.1097
    u_front_end.u_fill_row_flags                  256     0.240     0.94    0.151   0.0010         0.1161
    u_update_network.g_macro[3].u_entry_source    256     0.238     0.93    0.158   0.0020         0.2546
    u_update_network.g_macro[0].u_entry_source    256     0.238     0.93    0.161   0.0018         0.2794
    u_scheduler.u_row_decoded                     256     0.238     0.93    0.153   0.0018         0.2655
    u_update_network.g_macro[1].u_entry_source    256     0.238     0.93    0.157   0.0016         0.2610
    u_update_network.g_macro[2].u_entry_source    256     0.237     0.93    0.158   0.0020         0.2779
    u_front_end.u_row_column                      136     0.220     1.62    0.088   0.3438        31.8124
    u_front_end.u_col_pair                        136     0.215     1.58    0.099   0.2615        33.9690
    u_front_end.u_col_even                        136     0.182     1.33    0.097   0.2607        34.0958

For an array written one word at a time, the bound of each word is weak, but their sum over
the words is a lower bound of the array's word writes per cycle. For the update network's
queues we can count the writes exactly, since every write steps one write pointer and
toggles its lowest bit: 0.259 writes a cycle over the four queues, against at least 0.199
from the entries' outputs. The flags are also loaded whole at each half-iteration, which
``u_scheduler.u_read_rows`` shows toggling in 0.36% of cycles (about four half-iterations a
block at 4e-3), and which leaves no trace in the flags' outputs either.

Clock gates on the candidate banks
==================================

For each candidate the script splits the flops into gates: one gate per word for arrays
written by word (an update queue entry is its word, half and source fields, 14 flops), one
per 8 or 16 flags for flags written one at a time, and one per lane or pipeline stage for
registers that load with a valid bit, with a stage spread over at most four shift groups and
at least 8 flops a gate. A gate's enable fraction is the valid flop's duty where there is
one, and otherwise the highest output transition rate of its flops per cycle, the lower bound
above. The saving of one gate is then

* the clock pin power of its flops when they hold, times (1 - enable),
* plus their share of the leaf nets' switching, which the gated net takes over, times
  (1 - enable),
* less the gate's own power: its internal power at 20 ps clock slew and the gated net's
  load, and its clock pin (2.19 fF and 0.31 fF of wire) on the tree, switching every cycle.

The gate cell is ICGx1_ASAP7_75t_R. Its internal power is read from the typical Liberty,
each internal power group weighted by the probability of its condition from the pins' duties
as the power run weights it. Held closed it takes 0.337 fJ a cycle, held open 0.965 fJ
into 10 fF. Applied to the four root gates of the run, this gives 0.79 to 0.80 uW each
against 0.81 to 0.83 uW in sign-off's table, and in the shift run, where each root gate opens
in a quarter of the cycles, 0.69 uW against 0.69 to 0.71 uW.

The leaf buffers and the tree above them are taken to stay as they are. Their share over the
gated flops (``tree above``) is what a tree rebuilt for fewer, lighter sinks could save in
addition, and is not counted. With 8 flags a gate:

::

    candidate                           flops  gates  enable  flops saved  tree saved  gates cost  saving  cumulative  standard cells  tree above
    scheduler flags and marks            1792    224  0.0011        1.754       0.517       0.291   1.980       1.980          18.506       0.563
    fill flags                            512     64  0.0010        0.494       0.146       0.083   0.557       2.538          17.949       0.158
    update network queue entries         1792    128  0.0016        1.700       0.510       0.167   2.043       4.581          15.906       0.609
    output queue banks                    960     64  0.0028        0.934       0.276       0.083   1.127       5.708          14.779       0.344
    flip registers                        124      8  0.0648        0.114       0.031       0.011   0.134       5.842          14.645       0.037
    configuration, status and counters    521     26  0.0003        0.517       0.144       0.034   0.627       6.469          14.018       0.162
    scheduler stall-step registers        130      6  0.0002        0.129       0.038       0.008   0.160       6.628          13.858       0.045
    engine pipeline registers             378     42  0.1150        0.329       0.109       0.061   0.377       7.006          13.481       0.140

With 16 flags a gate, the scheduler's flags and marks take 112 gates and save 2.126 mW, the
fill flags 32 gates and 0.599 mW, and the four arrays together 5.895 mW (14.592 mW left).

The candidates are these banks:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Banks
     - Gate
   * - scheduler flags and marks
     - ``row_flags``, ``col_flags``, ``row_decoded``, ``col_decoded``, ``row_demoted``,
       ``col_demoted``, ``protect``
     - 8 or 16 flags
   * - fill flags
     - the front end's ``fill_row_flags``, ``fill_col_flags``
     - 8 or 16 flags
   * - update network queue entries
     - ``entry_word``, ``entry_half``, ``entry_source`` of each macro's queue
     - one entry
   * - output queue banks
     - ``g_queue[*].u_bank``
     - one 15-bit word
   * - flip registers
     - the update network's ``flip_row``, ``flip_col`` and the output's ``entry``
     - one lane, opened by its valid flop
   * - configuration, status and counters
     - the APB counters' ``count_low``, ``count_high``, ``count_high_next``, ``last_status``,
       ``event_status``, ``event_flips``, ``fetch_data``; the sequencer's ``slot_status``,
       ``slot_words``, ``output_status``; the output's ``block_word_status``; the scheduler's
       ``decode_status``
     - one word
   * - scheduler stall-step registers
     - ``stall_row_list``, ``stall_col_list``, ``stall_row_delta``, ``stall_col_delta``,
       ``stall_work``, ``stall_groups_done``
     - one register
   * - engine pipeline registers
     - every register of the seven stages but the valid bits, in both engines
     - one per shift group of a stage, opened by the stage's valid flop

``fec_flip_buffer`` is not built at two engines (four flip sources go straight through), so
the flip path's registers stand in for the flip buffer. The MBIST controller's 80 flops of
``group_all`` and ``group_any`` hold in decoding too, but the plan keeps the MBIST
controller ungated.

Since the array enables are lower bounds, each 0.01 of enable fraction more at every gate
takes 0.081 mW off the total saving (for the four arrays with 16 flags a gate, about
0.065 mW). The measured queue writes are 30% above their bound, and the half-iteration loads
add 0.004 to each flag gate, which costs about 0.01 mW.

What we take from it
====================

The four arrays are enough. Gating the scheduler's flags and marks and the fill flags in
groups of 16, each update queue entry and each output queue word (5,056 flops behind 336
gates) brings release 1.1's standard cells from 20.49 mW to an estimated 14.59 mW, 0.81 mW
under the target, before anything that the tree builder could save above the leaf nets. In
groups of 8 the figure is 14.78 mW. On the baseline layout, which starts at 19.96 mW, the
same gates leave 14.07 mW. The engines' pipeline registers are not needed: gated by their
stages' valid bits (stages are loaded in 14% and 9% of cycles in the two engines) they would
save 0.38 mW for 42 gates on enable paths inside the engines.

The margin has to cover what the estimate leaves out: lockup latches, the enable logic of
the gates, enable fractions above their bounds, and any leaf buffers that the tree builder
adds for the gates. So we also gate the configuration, status and counter registers and the
stall-step registers, which load a few times a block: 32 more gates for 0.79 mW, which
brings the estimate to 13.80 mW with 16 flags a gate (13.29 mW on the baseline). The flip
registers (0.13 mW, 8 gates) and the engines stay on their group clocks.

In shift every functional gate is open through ``scan_en``. Run on the shift sign-off with
every gate open, the script puts the cost of the chosen gates (16 flags a gate) at 0.16 mW,
on 11.81 mW of standard cells and 33.55 mW in all, and that of every candidate at 0.25 mW
with 8 flags a gate.

This analysis ran beside the RTL work of revision 2.0, not ahead of it: the gated banks were
written from the plan's list of holding registers at the same time, and this record was
committed after them. The RTL gates more than the set chosen here. Following the plan's fix
for the power margin, the engines' pipeline registers are gated by their stages' valid bits,
and so are the flip registers, the update network's lanes and stages and several registers
that load with a valid bit (7,080 flops behind 488 gates, against 5,707 behind 368 in the
chosen set). Whether that was needed is settled by revision 2.0's own sign-off, in *Power
recovery*.

The baseline layout
===================

The baseline layout is main's RTL, with release 1.1's function, laid out by the whole flow
rather than by ECO 1 on release 1.0's database. Its sign-off (``signoff/megaclite_fec-func``
and ``-shift`` in its own build folder) ends in FAIL on the record item alone, with the power,
IR and the 27 other items passed. Its decoding workload toggles every register exactly as in
release 1.1 (every bank's ``load >=`` and ``changes/cycle`` agree), so only the layout
differs. Its clock tree is smaller (538 cells against 620), and the standard cells draw
0.52 mW less:

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.1, decoding
     - baseline, decoding
     - release 1.1, shift
     - baseline, shift
   * - clock network
     - 5.986
     - 5.334
     - 1.496
     - 1.334
   * - sequential
     - 9.245
     - 9.184
     - 4.290
     - 4.294
   * - combinational
     - 5.255
     - 5.444
     - 6.028
     - 6.085
   * - standard cells
     - 20.487
     - 19.963
     - 11.814
     - 11.714
   * - macro
     - 22.164
     - 22.182
     - 21.732
     - 21.740
   * - all
     - 42.651
     - 42.144
     - 33.546
     - 33.453

The candidate estimate on the baseline, with 16 flags a gate:

::

    candidate                           flops  gates  enable  flops saved  tree saved  gates cost  saving  cumulative  standard cells  tree above
    scheduler flags and marks            1792    112  0.0012        1.750       0.521       0.146   2.125       2.125          17.838       0.438
    fill flags                            512     32  0.0011        0.493       0.147       0.042   0.599       2.723          17.239       0.122
    update network queue entries         1792    128  0.0016        1.695       0.515       0.167   2.043       4.767          15.196       0.485
    output queue banks                    960     64  0.0028        0.931       0.277       0.084   1.124       5.891          14.072       0.270
    flip registers                        124      8  0.0648        0.114       0.031       0.011   0.134       6.025          13.937       0.028
    configuration, status and counters    521     26  0.0003        0.515       0.142       0.034   0.623       6.649          13.314       0.122
    scheduler stall-step registers        130      6  0.0002        0.129       0.038       0.008   0.159       6.807          13.155       0.034
    engine pipeline registers             378     42  0.1150        0.328       0.106       0.061   0.373       7.181          12.782       0.101

The savings agree with release 1.1's within 0.01 mW a candidate, since the flops and the leaf
nets' load per pin (6.98 pF over 8,797 pins) hardly differ. Only the ``tree above`` falls with
the smaller tree. From the baseline's 19.96 mW, the four arrays leave an estimated 14.07 mW
and the chosen set 13.29 mW. The root gates check again within 0.04 uW (0.79 to 0.80 uW
against 0.81 to 0.83 uW open in decoding, 0.69 uW against 0.69 to 0.71 uW in shift). In shift
the chosen gates cost 0.16 mW on the baseline's 11.71 mW of standard cells.

Commands
========

From the repository root:

::

    python3 scripts/power_breakdown.py build/signoff/megaclite_fec_eco1-func --banks 0
    python3 scripts/power_breakdown.py build/signoff/megaclite_fec_eco1-func --flags-per-gate 16
    python3 scripts/power_breakdown.py build/signoff/megaclite_fec_eco1-shift --scan-shift
    python3 scripts/power_breakdown.py build/signoff/megaclite_fec_eco1-shift --scan-shift --flags-per-gate 16

and the same on the baseline's ``signoff/megaclite_fec-func`` and ``signoff/megaclite_fec-shift``.

The script reads ``report.json``, ``power/instances.tsv``, ``power/clocks.log`` and
``activity/activity.tcl`` of the run, ``layout/final.v`` (or ``--netlist``), the kit's LEF
views and ``asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``. It stops with an error on a missing file,
column or figure, a line of the power table or activity file that it cannot read, a netlist
statement or connection that it cannot read, a cell without a power row, and any group whose
total differs from sign-off's figure. We saw it stop on a copy of the run whose power table
had lost its ``total_w`` column, on one with a line of the activity file cut short, and on one
without ``clocks.log``.

What was not checked
====================

* The enable fractions of the arrays are lower bounds from output transitions, except for
  the update queues, whose writes were counted. No simulation of the enables was run.
* The leaf buffers and upper tree are assumed unchanged. The tree that the builder makes
  with the gates, and any buffers between a gate and its flops, are not known before layout.
* The enable logic of the gates, any lockup latches, and the hold multiplexers that arrays
  written by word no longer need are not counted.
* The gate's internal power assumes 20 ps of clock slew at the gate, the leaf slew in release
  1.1's typical timing reports, and at most two enable transitions for each cycle in which an
  array's gate opens.
* The figures are those of release 1.1 and the baseline layout. The RTL of revision 2.0 will
  move logic and registers, and only its own sign-off decides the target.
