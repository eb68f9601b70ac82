===============================
Megaclite-FEC integration notes
===============================

``megaclite_fec`` is one decoder slice, a flat hardened block that the DSP places sixteen
times, once per 53.125 Gb/s stream. Each copy takes 64-bit tiles from its equalizer on the west
edge and gives the corrected stream to the framer from the east edge, exactly 2,056 core cycles
after each block's first beat. The copies are independent, and each has its own clock, reset,
APB and test pins. The outline is a 3:2 rectangle, wider than tall, fixed at RTL freeze for 52%
utilization. The estimate is a core of about 230 x 153 um, and the LEF gives the final size.

The behaviour at the ports and registers is in *Megaclite-FEC interface*, and the decoding,
block timing and modes are in *Megaclite-FEC decoder slice*. These notes cover what the chip
has to provide around the block.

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

``clk`` is the core clock, 830.08 MHz (1.2047 ns) in functional mode and an 800 MHz test
clock on the same pin in the test modes. ``pclk`` is the 100 MHz APB clock and is
asynchronous to ``clk``. Every crossing between them is synchronized inside the block, so the
chip needs no timing relation between the two. In the test modes the APB domain runs on shift
group 3 of ``clk`` and ``pclk`` is not used.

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
for one alignment of the bumps. That alignment is a parameter of the hand-off, given as the
bump origin (the position of one VDD bump from the block's lower-left corner). With the 50 um
checkerboard it fixes the place and the polarity of every bump over the block. The sixteen
copies must be placed at offsets from that alignment that are multiples of 100 um in x and in
y, which keep every VDD bump on a VDD position. A copy at any other offset, or mirrored or
rotated, sees a different set of bumps and needs its own IR run.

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
width across the full height of the block, each about a ninth of its width (about 25 um at
the estimated size). The block puts no wire, strap or pin in a band, so chip wires cross the
block there on M7 from the south edge to the north edge. The LEF obstructs M7 everywhere
outside the bands. The band positions are set by the floorplan.

Test
====

The four modes and their pin values are listed in *Megaclite-FEC decoder slice* (Clocks,
resets and modes). In shift mode the 800 MHz test clock on ``clk`` passes four root clock
gates in turn, one per shift group, so each group shifts at 200 MHz and the groups fire
1.25 ns apart. Counting the first ``clk`` edge after ``scan_en`` rises as edge 0, edge n clocks
group n mod 4. There are 32 scan chains, eight per group, and chain k (``scan_in[k]`` to
``scan_out[k]``) belongs to group k / 8 (rounded down). Chain 12, for example, is in group 1
and shifts on edges 1, 5, 9 and so on, and its pins are timed against those edges. The chain
lengths and their cell order can be read from the final netlist.

In capture and in memory BIST all four groups are clocked on every edge. For BIST the chip
sets ``test_mode`` and ``bist_en`` under the mode pin rule, runs ``clk`` until ``bist_done``
rises, and then reads ``bist_fail``. BIST covers all 14 macros in parallel.

Hand-off
========

Every view is built by make from the final routed database. The GDS (``make gds``), the
final netlist and DEF (``make eco``), the LEF abstract, the SPEF at the extraction's one RC
set, a netlist written with it and the pin-order file (``make handoff``), the SDC of each mode
(``constraints/``), the IR maps (``doc/ir``) and Liberty timing models at the slow and fast
corners (``make handoff``, each corner in a session of its own, from the functional
constraints without their driving cells) exist. The models leave out exceptions with
``-through`` or ``-to``, so they can be tighter than the block, and they have not been
compared with the block's own timing yet. The bump grid starts with VDD at
(25 um, 25 um) of the die, and the three M7 bands lie at 25.92 to 51.84 um, 103.68 to
129.60 um and 181.44 to 207.36 um from the die's west edge.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with its SRAM macros
   * - LEF
     - outline, pins, M1 to M7 obstructions with the three bands left open, VDD and VSS on M9
   * - Liberty
     - timing model of the ports at the slow (SS, 0.63 V, 100 C) and fast (FF) corners
   * - netlist
     - the final Verilog netlist, with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - the block's constraints for each mode (``func``, ``shift``, ``capture``, ``bist``)
   * - pin order
     - edge, layer and position of every pin
   * - bump alignment
     - bump origin and polarity used by the IR analysis
   * - IR maps
     - static drop on VDD and VSS for the decoding and shift workloads

The SRAM macros have only a typical timing view, so the timing of paths through them in the
Liberty model is an estimate at both corners.
