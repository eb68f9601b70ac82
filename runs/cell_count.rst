=======================================
Cell count of the spread-bank netlist
=======================================

When the register banks were spread over the four shift groups (commits 8da2c59, f1e718e
and d7b3059), the synthesized count fell from 56,208 to 51,055 cells. The placed count fell
far less. Through the same layout flow the old netlist places 58,741 cells and the release
places 57,826. We synthesized both versions of the RTL again, compared the two netlists by
kind, unit and register, and sorted every cell of the release 1.0 layout (c6f215a) by where
it came from. Nothing in the design was changed.

Synthesis before and after the change
=====================================

The old RTL is that of b95e18b, the last commit before 8da2c59 (its RTL is the one frozen at
002ae08). The new RTL is that of 5badfcb, unchanged since d7b3059. Both were taken out with
``git archive`` and synthesized by ``make synth`` with the same settings (ENGINES 2, RVT and
LVT, medium effort, functional constraints). ``tools/synth.tcl`` and ``constraints/func.sdc``
last changed in 5b7e445 and af91b4f, before 002ae08, so one script and one constraint file
serve both runs and the recorded one. The new RTL gives 51,055 cells, and its netlist is byte
for byte the one in ``build/synth`` from which release 1.0 was laid out. The old RTL still
gives 56,208 cells, the recorded figure, and its netlist is byte for byte the one of the power
grid study.

::

    kind             before  current  change
    flop               8775     8775       0
    clock gate            4        4       0
    tie                  34       34       0
    inverter          11061     8621   -2440
    buffer             1482       72   -1410
    AND, OR           11455    10095   -1360
    NAND, NOR          2362     2237    -125
    AO, OA            16423    15549    -874
    AOI, OAI           2035     3222   +1187
    XOR, XNOR          1850     1726    -124
    adder, majority     727      720      -7
    standard cells    56208    51055   -5153

The registers are the same in both netlists. Each has 8,775, in the same units and arrays, on
the same flops (DFFHQN, and DFFASRHQN in the two reset synchronizers), and none holds its
complement. No register was merged or dropped. Both keep the same 19 constant registers (eight
bits each of the front end's ``row_column`` and ``col_column`` and three of ``lane_rank``),
since synthesis keeps registers by name. Thirty flag bits (``head_valid``, ``slot_busy``,
``count_saturated`` and the like) are now classed as plain reset registers instead of
registers with an enable. No array changed its class. The whole difference lies in the logic
between the registers.

By unit, the update network lost 3,738 cells and the front end 2,476, while the scheduler
gained 832 and the output 175. Every other unit moved by less than 70. By register, five
arrays account for 6,376 of the saving. All of them are written at a run-time index.

::

    register                                   before cells  flops  current cells  flops  change
    u_apb_regs.count_high                               137     64              0      0    -137
    u_apb_regs.count_high_next                          266     64              0      0    -266
    u_apb_regs.count_low                                274     64              0      0    -274
    u_apb_regs.g_counter[*].count_high                    0      0            263     64    +263
    u_apb_regs.g_counter[*].count_high_next               0      0            232     64    +232
    u_apb_regs.g_counter[*].count_low                     0      0            264     64    +264
    u_front_end.col_column                              386    136            491    136    +105
    u_front_end.fill_col_flags                         1933    256            763    256   -1170
    u_front_end.fill_row_flags                         2448    256            920    256   -1528
    u_output.g_queue[*].bank                           2856    960           2993    960    +137
    u_scheduler.col_demoted                             566    256           1022    256    +456
    u_scheduler.queue_list                              478     96            590     96    +112
    u_scheduler.row_decoded                            1021    256           1509    256    +488
    u_scheduler.row_demoted                             528    256            780    256    +252
    u_scheduler.row_flags                              1375    256           1033    256    -342
    u_update_network.g_macro[*].entry_half              548    128            308    128    -240
    u_update_network.g_macro[*].entry_source           4809   1024           2365   1024   -2444
    u_update_network.g_macro[*].entry_word             2609    640           1615    640    -994
    u_update_network.g_macro[*].write_pointer           261     48            158     48    -103
    others (change under 100)                         35713   4015          35749   4015     +36
    all                                               56208   8775          51055   8775   -5153

The APB counters were moved into ``g_counter`` by d7b3059, so they show as removed and added
registers. Together with their saturation flags they moved by +84 cells.

What synthesis did
------------------

In the old netlist each bit of these arrays ends in a hold multiplexer (an AO221 and an
inverter into D) whose data input holds the bit's own value a second time: an AND2 of the
bit's output with each inverted write select, an OR3 or NOR2 over those, and two more
inverters. The 54 nets that feed BUFx2 trees reach 8 to 157 gates each (mostly 24 or 32,
nearly all of them such AND2 gates) through two levels of BUFx2, almost one buffer for each
gate. Of the 1,442 BUFx2 in the old netlist, 1,143 drive a single gate. The two flag vectors
take 982 of them and the update queue's arrays 417. In the new netlist the same bit is one
OAI22 or AO32 on its flop. The worst path of the old netlist, by synthesis's own estimate,
runs from the update queue's tail bank through a write select with 49 loads into such a
multiplexer, with 0.65 ps to spare. In the new netlist it runs from the core reset into the
scheduler's column flags.

The scheduler's marks went the other way, by one to two gates per bit (+1,196 for
``row_decoded``, ``row_demoted`` and ``col_demoted``). In the bits we looked at, the reset and
the start of a block now reach each bit through gates of their own, where the old netlist
joined them once for all bits. Their logic did not change either.

To find whether the text of the old processes causes this, we synthesized three more cases
with the same script and settings.

* The old update network (with its old flip buffer, behind a wrapper that gives it the new
  clock ports) in the current design takes 13,054 cells, against 10,727 with the new text
  and 14,465 in the old design. The old front end in the current design takes 11,216 cells,
  against 9,265 and 11,741.
* Alone, as top, at the core clock with 300 ps port delays, the old update network takes
  12,674 cells and meets the clock with 3 ps to spare, the new one 10,856 cells with 126 ps.
  The old front end takes 9,852 cells with 32 ps to spare, the new one 9,954 with 327 ps.
* A 256-bit flag vector written eight bits at a time at a run-time index takes 860 cells in
  a clocked process and 858 through ``fec_group_bank``. Sixteen copies take 20,578 and
  20,548.

So the old text of these processes gave synthesis slower next-state logic for the same
function, and synthesis bought the time back with duplicated hold terms and buffers where the
path was tight in the whole design. It is no fixed cost of the coding style, since the flag
vector alone synthesizes alike both ways. We did not find which step of synthesis builds the
two texts differently.

The placed cells of release 1.0
===============================

``build/pnr/9_4_eco_func.def`` holds 150,013 components: 57,826 placed cells, 14 macros,
85,217 fill cells (52,916 decaps and 32,301 fillers) and 6,956 taps (770 tap cells and 6,186
endcaps at the row ends). The 57,826 are what sign-off counts as placed cells, every
instance but fill, taps and macros. The flow's own stage report prints 57,800, since it
leaves out the 26 tie cells. A cell counts as synthesized if the synthesized netlist has an
instance of its name. Layout keeps those names through sizing and the scan swap, and every
cell that layout adds has a name of its own step.

::

    step                          cells
    synthesized standard cells    51055
    removed in layout: tie          -32
    removed in layout: inverter    -297
    removed in layout: buffer       -72
    removed in layout: AND, OR     -320
    removed in layout: NAND, NOR   -131
    removed in layout: AO, OA      -131
    removed in layout: AOI, OAI     -24
    removed in layout: XOR, XNOR    -13
    added: port buffer              287
    added: tie cell for one load     24
    added: scan output buffer         3
    added: clock tree buffer        615
    added: hold buffer             2296
    added: repair buffer           3958
    added: rebuilt logic            608
    placed cells                  57826

The cells at the end of each stage were counted from the stage DEFs (those of the clock tree
and mode stages written from their databases into the build folder).

::

    origin                 stitch  place    cts  shift  capture   bist  route  eco_shift  eco_capture  eco_bist  eco_func
    from synthesis          51023  50444  50378  50378    50085  50035  50035      50035        50035     50035     50035
    port buffer                 0    287    287    287      287    287    287        287          287       287       287
    tie cell for one load       0     24     24     24       24     24     24         24           24        24        24
    scan output buffer         32     32      3      3        3      3      3          3            3         3         3
    clock tree buffer           0      0    615    615      615    615    615        615          615       615       615
    hold buffer                 0      0    689    712      712    770   2141       2166         2263      2288      2296
    repair buffer               0   4442   4029   4029     3961   3955   3958       3958         3958      3958      3958
    rebuilt logic               0    293    290    290      561    608    608        608          608       608       608
    placed cells            51055  55522  56315  56338    56248  56297  57671      57696        57793     57818     57826

* The scan swap replaced 8,769 flops by SDFHx1 in place and under their own names, so they
  count among the synthesized cells. The four reset-synchronizer flops and the two flops of the
  shift-enable counter stay as they are. No lockup latch was needed, since every flop of a
  group hangs straight on its group's root gate (the chain report shows 0 in all 32 chains),
  and the scan flop holds its own multiplexer. The stitch replaced the 32 ties on
  ``scan_out`` by 32 buffers, and 29 of those went again at the clock tree stage. The
  ``scan_en`` tree takes 515 of the repair buffers, and 229 hold buffers feed only scan
  inputs, which matter only in shift.
* The port buffers are 121 on inputs and 166 on outputs. The 24 ties for one load each were
  split from the two shared tie cells by the placement stage's repair.
* The clock trees hold 615 buffers, 598 of them below the four root gates, 16 on ``clk``
  (the gates and the shift-enable counter) and one on the APB clock.
* Of the 3,958 repair buffers, 3,726 first appear at placement, nearly all from the
  timing-driven global placement, whose electrical repair keeps its buffers (4.3% of cell
  area by its report). The stage's own repair inserted 33, and the clock tree stage added
  225 more. Besides ``scan_en``, 121 form the tree of the core reset.
* Of the 2,296 hold buffers, 688 came at the clock tree stage, 82 in the shift and BIST
  passes, 1,371 in the route stage (after its setup repair to a 100 ps margin had resized
  1,687 cells) and 155 in the four ECO passes. 1,642 feed only data inputs of flops, 229
  only scan inputs, and 425 feed macro pins, ports or several kinds of pin.
* The repairs at placement, capture and BIST rebuilt cones of logic into 608 gates, and 916
  synthesized gates and inverters are gone. All 72 synthesized buffers were removed.

The old netlist through the same flow
-------------------------------------

The power grid study laid out the old netlist with today's scripts (its wide-grid run,
routed again with the 100 ps margin, ``build/grid_study/fix_wide``). Its DEFs were broken
down the same way. It has no stage DEFs between placement and routing, so the route column
of that run includes the clock tree and mode stages.

::

    origin                  old netlist  release  change
    synthesized cells             56208    51055   -5153
    removed in layout             -5253    -1020   +4233
    port buffer                     287      287       0
    tie cell for one load            24       24       0
    scan output buffer               32        3     -29
    clock tree buffer               411      615    +204
    hold buffer                    1461     2296    +835
    repair buffer                  4264     3958    -306
    rebuilt logic                  1307      608    -699
    placed cells                  58741    57826    -915

Layout removed 5,253 of the old netlist's cells, among them all 1,482 buffers, 1,821 AND and
OR gates and 1,207 inverters, 4,144 of them at placement, and rebuilt 1,307 gates in their
place. Most of what synthesis had spent on the tight paths was taken back there, so the
change saves 915 placed cells, not 5,153. (The 58,734 placed cells recorded for the old
netlist came from a layout with the route stage's earlier 10 ps margin.)

The spread banks also cost layout cells. Each group's clock tree now reaches every unit, so
the tree of ``clk`` grew from 409 to 615 buffers and from 15.7 mm to 23.3 mm of wire by the
clock tree stage's report, and its registers lie 83.9 ps apart by the timer against 78.1 ps
before. By the end of routing the release had 2,141 hold buffers against 1,428. In the final
layouts, 1,642 hold buffers feed only data inputs against 994, and 229 only scan inputs
against 114. We take the extra hold buffers to follow from the skew between four trees that
now meet inside every unit, but we did not trace their paths one by one.

Against the plan
================

The specification plans about 48,000 cells as placed. Release 1.0 places 57,826, which is
9,826 (20%) more. Synthesis alone gives 51,055: 8,775 flops, 8,621 inverters, 72 buffers, 38
clock gates and ties, and 33,549 other gates. Of the inverters, 4,977 sit right behind a flop,
since the kit's flops give only QN and synthesis keeps each register's polarity. Layout adds
7,791 cells and removes 1,020. Of the additions, 6,254 are repair and hold buffers.

Commands
========

From the repository root, with each file list taken from the ``design.json`` of its commit:

::

    C=$PWD/build/cells
    files() { python3 -c "import json; print(' '.join('$C/$1/' + f for f in json.load(open('$C/$1/design.json'))['files']))"; }
    mkdir -p $C/before $C/current
    git archive b95e18b rtl design.json | tar -x -C $C/before
    git archive 5badfcb rtl design.json | tar -x -C $C/current
    make synth BUILD=$C SYNTH_DIR=$C/synth_before RTL_FILES="$(files before)"
    make synth BUILD=$C SYNTH_DIR=$C/synth_current RTL_FILES="$(files current)"
    python3 scripts/cell_breakdown.py netlist before=$C/synth_before/megaclite_fec.v \
        current=$C/synth_current/megaclite_fec.v
    python3 scripts/cell_breakdown.py netlist before=$C/synth_before/megaclite_fec.v \
        current=$C/synth_current/megaclite_fec.v --by register --least 100
    python3 scripts/cell_breakdown.py layout build/pnr/9_4_eco_func.def \
        --netlist $C/synth_current/megaclite_fec.v \
        --stage stitch=build/pnr/4_stitch.def --stage place=build/pnr/5_place.def \
        --stage cts=$C/stages/6_cts.def --stage shift=$C/stages/7_1_shift.def \
        --stage capture=$C/stages/7_2_capture.def --stage bist=$C/stages/7_3_bist.def \
        --stage route=build/pnr/8_route.def --stage eco_shift=build/pnr/9_1_eco_shift.def \
        --stage eco_capture=build/pnr/9_2_eco_capture.def \
        --stage eco_bist=build/pnr/9_3_eco_bist.def --stage eco_func=build/pnr/9_4_eco_func.def

The four stage DEFs under ``$C/stages`` were written by the router (``read_db``, then
``write_def``) from the databases of the same names in ``build/pnr``. The old layout was
broken down with ``layout build/grid_study/fix_wide/pnr/9_4_eco_func.def --netlist
$C/synth_before/megaclite_fec.v`` and the stitch and place DEFs of the study's ``wide`` run.
The mixed and stand-alone syntheses ran ``tools/synth.tcl`` through ``$(SYNTH_EXE)`` with
the same settings on sources in ``$C/hybrid`` and ``$C/probe``, and the mixed netlists were
compared with the ``netlist`` command. Fill and taps were counted by master and name prefix
from the DEF's components.

``scripts/cell_breakdown.py`` stops with an error on a netlist statement or DEF line that it
cannot read, a cell kind, master or added cell that it cannot place, a component or net count
that differs from the one the DEF declares, and any table whose parts do not add up to its
total.

What was not checked
====================

* We did not find the rule inside synthesis that builds the two texts differently. The
  single flag vector does not show the effect, so we cannot say in advance which other
  processes would shrink if rewritten.
* Gates have no unit in a flat netlist. The script gives each gate the one unit (or
  register) that its outputs reach, or else the one that reaches its inputs, and leaves 372
  gates shared between units.
* Registers are matched by name. A renamed register shows as one removed and one added.
* The cause of the extra hold buffers is inferred from the clock tree figures, not traced
  path by path.
* The stand-alone and flag-vector syntheses used small constraint files of their own (core
  clock, 300 ps port delays), not the block's.
