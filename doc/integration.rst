===============================
Megaclite-FEC integration notes
===============================

``megaclite_fec`` is one decoder slice, a flat hardened block that the DSP places sixteen
times, once per 53.125 Gb/s stream. Each copy takes 64-bit tiles from its equalizer on the west
edge and gives the corrected stream to the framer from the east edge, exactly 2,056 core cycles
after each block's first beat. The copies are independent, and each has its own clock, reset,
APB and test pins. The die is 233.28 x 155.52 um (3:2, wider than tall), fixed at RTL freeze
for 52% utilization.

The behaviour at the ports and registers is in *Megaclite-FEC interface*, and the decoding,
block timing and modes are in *Megaclite-FEC decoder slice*. These notes cover what the chip
has to provide around the block.

Changes in revision 3.1
=======================

Revision 3.1 mends two clock crossings that a reset could break (*Megaclite-FEC decoder
slice*, Revision 3.1). The base, ECO 2 and the 1 GHz grade are laid out again from its
netlist, so every hand-off view is new, base layers included: ECO 2 is a metal-only change
of revision 3.1's base, not of a wafer made to revision 2.1's. Outline, pins, pin order,
layers, M7 bands, power grid and bump alignment rule are those of release 3.0, the function
at the ports is unchanged, and ``ID`` reads as before (0x4D46_0100, and 0x4D46_0101 on ECO 2),
so the chip cannot tell revision 3.1 from revision 2.1 by ``ID``. In the base ``clk`` reaches
the registers at a mean of 449 ps at SS and 244 ps at FF, and ``pclk`` at 188 ps and 100 ps;
in the 1 GHz grade ``clk`` at 410 ps and 227 ps. The hand-off SDC and the timing models of each
layout give its own figures, from the sign-off of revision 3.1 (``runs/revision_3_1.rst``).

Changes in release 3.0
======================

Release 3.0 adds a 1 GHz speed grade of revision 2.1's base for streams faster than
53.125 Gb/s, up to 64.0 Gb/s (*Megaclite-FEC decoder slice*, The 1 GHz grade). It is the same
RTL laid out again for a 1.000 ns core clock, and it drops into the same place on the chip as
revision 2.1. The outline (233.28 x 155.52 um), pins, pin order, M7 bands, power grid and bump
alignment are the same, and the abstract's pins equal revision 2.1's. Revision 2.1's base and
ECO 2 stay in the release as they were signed off. Both grades name their top module and GDS
top cell ``megaclite_fec``, and a chip therefore uses one grade only. ``ID`` reads 0x4D46_0100
in both, and it is the chip that tells the grades apart.

The grade's ``clk`` must be the stream's rate divided by 64, with a beat on every cycle, and
a slower stream must not be run on the 1 GHz clock. The block counts latency and the end of
decoding in cycles from a block's first beat, and idle cycles come off the decoding window. A
53.125 Gb/s stream on a 1 GHz clock leaves about 210 idle cycles in each block and cuts the
window from about 939 to 730 cycles. The output still leaves 2,056 cycles after the first
beat, which is 2.056 us at 1 GHz. The test clocks and ``pclk`` do not change. The port
budgets stay the same in time (inputs valid 480 ps and outputs 600 ps after the ``clk``
edge), which gives the equalizer and the framer the timing of revision 2.1.

The grade has separate views, built by ``make GRADE=1ghz handoff-views`` into
``build/1ghz/pnr/handoff`` under the names listed in `Hand-off`_: GDS, abstract, netlist,
SPEF of both corners, the SDC of each mode, the pin order, and the eight Liberty models, whose
functional models are written at 1.000 ns. The functional bound on pins without an arc is one
period of 1.000 ns as well. The clock trees are rebuilt for the new period, and the grade has
its own clock insertion delay, which is given in the grade's hand-off SDC and timing models:
``clk`` reaches the registers at a mean of 430 ps at SS and 233 ps at FF (revision 2.1: 414
and 229 ps), by the grade's sign-off of 2026-12-21 (19:08 to 20:18, ``runs/grade_1ghz.rst``).
The chip balances the equalizer's and the framer's clocks to that figure, not to revision
2.1's. In sustained decoding a copy of the grade draws 41.2 mW (standard cells 14.5 mW) and in
scan shift 38.2 mW, both with the macros at the scaled figures below.

Macro power scales with the access rate, to 2.891 mW per 256x128 macro and 1.084 mW per
64x64 macro. The grade's sign-off charges these figures in the scan shift run as well, which
leaves its shift power and static drop on the safe side. Scan and BIST run at the 800 MHz test
clock as before. Capture therefore tests the grade's paths 250 ps slower than their
functional period and does not screen a delay defect that fails only at 1 GHz.

Changes in release 2.1
======================

Release 2.1 (commit b240413) holds two layouts of revision 2.1: the base, which carries
1,648 spare cells in its base layers and a metal revision field in ``ID`` bits 7:0, and ECO
2, made on the base's routed database with metal and vias alone (*Megaclite-FEC decoder
slice*, Spare cells and Metal-only changes). For the chip both keep release 2.0's outline,
pins, pin order, layers, M7 bands, power grid and bump alignment rule. The hand-off views
are new for each: GDS, abstract (same pins and band openings), netlist, parasitics,
constraints and timing models. The clock still reaches the registers at a mean of about 414
ps at SS and 229 ps at FF. In sustained decoding a copy draws 33.9 mW and in scan shift 33.6
mW, and the static drop stays under 1.1% on each rail at every bump alignment that was
tried.

``ID`` reads 0x4D46_0100 on the base and 0x4D46_0101 on ECO 2, so software can tell the two
apart. ECO 2 also changes what a ``CLEAR`` does to ``LAST_STATUS`` (*Megaclite-FEC
interface*). Its masks differ from the base's only in M1, V1, M2, V2, M3, V3 and M4; every
base layer and every mask from V4 up are shared, so the chip can take ECO 2 as a metal-only
change of a wafer already processed to the base layers.

Changes in release 2.0
======================

Release 2.0 gates the clocks of the register banks that hold their value (*Megaclite-FEC
decoder slice*, Gated register banks). For the chip the block keeps release 1.1's outline,
pins, pin order, layers, M7 bands, power grid and bump alignment, and its ports behave as
before. What changes is the content of the hand-off views: a new netlist, GDS, abstract
(same pins and band openings), parasitics, constraints and timing models. The clock reaches
the block's registers later than in release 1.1 (a mean of 420 ps at SS and 228 ps at
FF, against 373 and 204 ps), since the trees now pass a second level of gates, so the chip
balances the equalizer's and the framer's clocks to the new figure. The scan chains keep
their ports, groups and timing rules, but their cell order is new. In sustained decoding a
copy draws 34.26 mW (12.08 mW of standard cells and 22.2 mW of macros) against 42.65 mW,
about 134 mW less over the sixteen copies. Scan shift draws 33.6 mW as before (33.5 mW),
and its static drop still meets the limit.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - External delay the block allows
   * - west
     - ``clk``, ``rst_n``, ``in_valid``, ``in_start``, ``in_data[63:0]``
     - inputs valid 480 ps after the ``clk`` edge
   * - east
     - ``out_valid``, ``out_start``, ``out_data[63:0]``, ``out_status[31:0]``
     - 600 ps after the ``clk`` edge, into 10 fF
   * - south
     - ``pclk``, ``presetn``, ``apb_*``
     - 4.5 ns in and out against ``pclk``, functional mode only
   * - south
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - 2 ns in and out against the group clock of each chain, shift only
   * - south
     - ``test_mode``, ``bist_en``, ``bist_done``, ``bist_fail``
     - static, see `Test`_

The input budget assumes the equalizer is adjacent and the output budget that the framer is
across a channel. Inputs are constrained as driven by a ``BUFx2_ASAP7_75t_R``, and every output
outside the east edge as loaded with 5 fF. The exact position of each pin is in the pin order
file of the hand-off.

Clocks and resets
=================

``clk`` is the core clock, 830.08 MHz (1.2047 ns) in functional mode (1.000 GHz in the 1 GHz
grade) and an 800 MHz test clock on the same pin in the test modes. ``pclk`` is the 100 MHz APB clock and is
asynchronous to ``clk``. Every crossing between them is synchronized inside the block, so the
chip needs no timing relation between the two. In the test modes the APB domain runs on shift
group 3 of ``clk`` and ``pclk`` is not used.

Both clocks enter as ideal clocks at their ports, and the block's own trees take them to the
registers. The port budgets in the table above do not count from the port. They count from
the clock at one register near the mean arrival of that clock's registers, which the
hand-off SDC names with ``-reference_pin`` and whose arrival its header gives. In revision
3.1's base ``clk`` reaches its registers at a mean of 449 ps at SS and 244 ps at FF, and
``pclk`` at 188 ps and 100 ps. The chip balances the equalizer's and the framer's clocks
to that insertion delay, and the Liberty models include it in their arcs.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each can be asserted at any
time and is released inside the block through a synchronizer of its own domain. Either can be
applied alone in mid-traffic, and *Megaclite-FEC interface* (Resets) says what each port does
meanwhile.
Note that the registers reset synchronously, so the clock of a domain must run while its reset
is held low.

The mode pins ``test_mode``, ``scan_en`` and ``bist_en`` may change only while ``clk`` and
``pclk`` are both stopped low, and at least 10 ns must pass before the next clock edge. Where
several copies share a mode pin, the rule holds for the clocks of all of them.

Power and bumps
===============

Over the block, M8 and M9 carry only power, and the chip must route no signal on them there.
The block's grid is a mesh on M8 and M9 above straps on M5 to M7 (on M7 only between the
feedthrough bands). It is designed for VDD and VSS bumps directly over the block, on a 50 um
grid in a checkerboard, landing on the M9 mesh.

The IR analysis feeds each rail at the bump positions over the block, so its result holds
for one alignment of the bumps. The hand-off alignment is given as the bump origin, the
position of one VDD bump from the block's lower-left corner, which is (25 um, 25 um). With the
50 um checkerboard it fixes the place and the polarity of every bump over the block. The
static drop was also run at the alignments that put the block's hot spots farthest from the
bumps of each rail, which abutted copies reach. The worst found was 1.50% (VDD, sustained
decoding), against 2.4% (*Static drop against bump alignment* in ``runs/``). That study ran
on release 1.0's layout, and release 2.0, which draws less in decoding and as much in shift,
was not run at those alignments again. The sixteen copies may therefore be placed at any offset from the hand-off alignment, abutted or not. A
mirrored or rotated copy changes which straps lie under each bump, and needs its own IR run.

The static IR-drop limit is shared between the levels of the hierarchy, because drops in
series add. The block's own share is the specification's 3% per rail at 1.25 times power
(2.4% at the power of the workload itself), for sustained decoding at an input bit error rate
of 4e-3 and separately for scan shift. It is measured from the bumps. The package, the bumps
and any chip wiring between a bump and the block's M9 mesh need their own share on top of it.
A bump shared by two neighbouring copies carries the current of both.

Feedthrough bands
=================

A third of the M7 tracks over the block is kept for chip wires between the equalizers and the
host side. M7 runs vertically, and the reserved tracks lie in three vertical bands of equal
width across the full height of the block, each a ninth of its width: from 25.92 to 51.84 um,
103.68 to 129.60 um and 181.44 to 207.36 um from the die's west edge. The block puts no wire,
strap or pin in a band, so chip wires cross the block there on M7 from the south edge to the
north edge. The abstract obstructs M7 everywhere outside the bands and leaves the bands open
over the full height.

Test
====

The four modes and their pin values are listed in *Megaclite-FEC decoder slice* (Clocks,
resets and modes). In shift mode the 800 MHz test clock on ``clk`` passes four root clock
gates in turn, one per shift group, so each group shifts at 200 MHz and the groups fire
1.25 ns apart. Counting the first ``clk`` edge after ``scan_en`` rises as edge 0, edge n clocks
group n mod 4. There are 32 scan chains, eight per group, and chain k (``scan_in[k]`` to
``scan_out[k]``) belongs to group k / 8 (rounded down). Chain 12, for example, is in group 1
and shifts on edges 1, 5, 9 and so on, and its pins are timed against those edges. Every
unit's registers are spread over the four groups by index, so the flops under each bump fire
on all four edges in turn and no bump carries more than 1.5 pC of shift charge in one edge.
The chains are stitched by location and hold 273 to 276 flops each. Their cell order can be
read from the final netlist. The shift constraints of the hand-off set the group clocks as
clocks generated at the root gates, so the chip's own shift constraints must time each chain
against the edges of its group, as the block's do.

In capture and in memory BIST all four groups are clocked on every edge. For BIST the chip
sets ``test_mode`` and ``bist_en`` under the mode pin rule, runs ``clk`` until ``bist_done``
rises, and then reads ``bist_fail``. BIST covers all 14 macros in parallel. The length of a
run, and the resets that must follow any test mode before traffic, are given in
*Megaclite-FEC interface* (Test port).

Hand-off
========

``make handoff`` builds every view from the final routed database into ``build/pnr/handoff``.
Release 1.1, built from its own commit, put its views in ``build/eco1/pnr/handoff``, and the
1 GHz grade puts its views in ``build/1ghz/pnr/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``megaclite_fec.gds``
     - the signed-off layout. The SRAM macros are empty cells, because the kit has no layout
       for them.
   * - ``megaclite_fec.lef``
     - outline (233.28 x 155.52 um, class BLOCK), the 318 signal pins on the edges and layers
       of the pin order, VDD and VSS as the M9 straps, M1 to M9 obstructed over the die except
       the three M7 bands, which stay open over the full height
   * - ``megaclite_fec.v``
     - the final netlist with scan, without fill, tap and decap cells, which have no signal pin
       and stay in the GDS
   * - ``megaclite_fec_ss.spef``, ``megaclite_fec_ff.spef``
     - parasitics for the slow and fast corners, extracted as sign-off extracts. ASAP7 has a
       single extraction rule set, so the two files hold the same extraction.
   * - ``megaclite_fec_MODE_ss.lib``, ``megaclite_fec_MODE_ff.lib`` for ``func``, ``shift``,
       ``capture`` and ``bist``
     - timing models of the ports in each mode, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       each written in a session of its own from that corner's SPEF and the mode's constraints
       without driving cells
   * - ``megaclite_fec_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the constraints of each mode, written once the clock trees stand. They need no script
       of the block's and read in plain OpenSTA.
   * - ``megaclite_fec.pins``
     - one line per signal pin: name, direction, edge, layer, offset along the edge (from the
       south end of the west and east edges and from the west end of the south edge) and
       centre x and y from the die's lower-left corner

The models were compared with the routed block's own timing by ``make check-timing-model``:
every input setup and hold arc, every clock-to-output arc and the minimum periods, for all
four modes at both corners, at two slews and loads, agree within 3 ps (worst 1.2 ps). Their
arcs carry no clock uncertainty, so the chip applies its own. Setup and hold arcs already hold
the block's derates. Clock-to-output arcs do not, so the chip must derate the block's instance
as it derates any cell (0.95 early and 1.05 late in the block's own constraints).

A model has an arc only where its mode's constraints time the pin against a clock. The stream
pins have setup and hold or clock-to-output arcs from ``clk`` in every mode, and the table
below gives the other pins. A pin held by case analysis, or held constant by the mode pins,
has no arc. Neither has a pin that the block only bounds. Such a bound limits the delay
between the pin and the block's own registers to one period (1.2047 ns in functional mode,
1.25 ns in the test modes), without clock latency and without a hold check, and the block
meets it with at least 650 ps to spare at SS. It asks nothing of the chip's timing, because
the pin is asynchronous (the resets) or static in that mode, so the chip must not time such a
pin against a clock either. An output without an arc is read only through a synchronizer or
once it is known to be stable, as ``bist_fail`` is after ``bist_done`` has risen.
``make check-timing-model`` fails if a model has an arc that its mode's constraints do not
time, or lacks one that they do.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``func``
     - ``shift``
     - ``capture``
     - ``bist``
   * - ``rst_n``, ``presetn``
     - bounded, no arc
     - bounded, no arc
     - bounded, no arc
     - bounded, no arc
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``,
       ``apb_pwdata[6:4]``, ``apb_pwdata[2:0]``
     - setup and hold from ``pclk``
     - bounded, no arc
     - bounded, no arc
     - bounded, no arc
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - clock to output from ``pclk``
     - bounded, no arc
     - bounded, no arc
     - bounded, no arc
   * - ``scan_in[31:0]``
     - bounded, no arc
     - setup and hold from ``clk``
     - bounded, no arc
     - bounded, no arc
   * - ``scan_out[31:0]``
     - bounded, no arc
     - clock to output from ``clk``
     - bounded, no arc
     - bounded, no arc
   * - ``bist_done``, ``bist_fail``
     - held low, no arc
     - held low, no arc
     - held low, no arc
     - bounded, no arc
   * - ``test_mode``, ``scan_en``, ``bist_en``
     - case analysis, no arc
     - case analysis, no arc
     - case analysis, no arc
     - case analysis, no arc
   * - ``pclk``
     - clock (period, pulse width, tree delay)
     - reaches no register, no arc
     - reaches no register, no arc
     - reaches no register, no arc
   * - ``apb_paddr[1:0]``, ``apb_pwdata[31:7]``, ``apb_pwdata[3]``
     - unconnected, no arc
     - unconnected, no arc
     - unconnected, no arc
     - unconnected, no arc

The shift model relates the scan arcs to ``clk`` at the block's pin. Which ``clk`` edge clocks
each chain is given under `Test`_.

What the views leave out:

- the SRAMs have a typical timing view only, so paths through them are derated estimates at
  both corners;
- the abstract has no antenna data;
- with the kit's Liberty, OpenSTA leaves the registers behind a clock gate whose enable is held
  at 1 untimed. The root gates of the shift groups are held open in functional mode, so a chip
  timing run must give the ICG cell a clock arc through the open gate, or it misses about
  12,000 endpoints of the block.
