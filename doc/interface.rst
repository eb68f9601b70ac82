==============================
Megaclite-FEC interface
==============================

This document gives what is seen at the ports and registers of ``megaclite_fec``. The
decoding itself, the status fields and the block timing are defined in the specification
(*Megaclite-FEC decoder slice*). Times are in cycles of the clock named.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 830.08 MHz (1.000 GHz in the 1 GHz grade); 800 MHz test clock in test modes
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is present
   * - ``in_start``
     - in
     - 1
     - ``clk``
     - west
     - the beat is the first of a block
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - west
     - one 8 x 8 tile
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beat is present
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - east
     - the beat is the first of a block
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - east
     - one corrected tile
   * - ``out_status``
     - out
     - 32
     - ``clk``
     - east
     - the block's status word, on every beat of the block, 0 between blocks
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data, 0 outside a read's last cycle
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - shift enable, held by the tester
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - group clock of each chain
     - south
     - scan chain k ends; chain k belongs to shift group k / 8
   * - ``test_mode``, ``bist_en``
     - in
     - 1
     - static
     - south
     - mode selects
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - ``clk``
     - south
     - memory BIST result, read after ``bist_done`` rises

Input stream
============

A beat is taken at every rising edge of ``clk`` where ``in_valid`` is high. A beat with
``in_start`` high begins a block; the next 1,023 beats complete it. There is no
backpressure. In normal operation beats arrive on every cycle, and a new block's first beat
follows the last beat of the previous one.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``in_start`` while a block is filling
     - the unfinished block is abandoned and never output; the new block takes its slot; one input error
   * - beat without ``in_start`` while no block is filling
     - dropped; one input error
   * - ``in_valid`` low during a block
     - no beat; the fill continues later, and decoding starts later, so the block has a shorter issue window
   * - block not complete when its fill closes (cycle 1,968 after its first beat); a beat in cycle 1,968 or later is late
     - not decoded, output at its normal time with the status word 0x0000_0004 (the incomplete bit alone), so ``FAILED`` counts it; unwritten words leave as zeros; one input error for the block, and each of its late beats is a beat without a block
   * - ``in_valid`` high during core reset
     - ignored
   * - ``in_start`` and ``in_valid`` in the first cycle after the core reset ends
     - taken as the first beat of a block

``in_start`` is ignored while ``in_valid`` is low.

Output stream
=============

The first beat of a block leaves exactly 2,056 cycles after its first input beat, with
``out_start`` high, and its 1,024 beats follow on consecutive cycles with ``out_valid`` high
and the block's status word on ``out_status``. Between blocks ``out_valid``, ``out_start``,
``out_data`` and ``out_status`` are 0. Blocks leave in the order in which they came in.

Registers
=========

The registers are 32 bits wide, on word addresses. The APB slave takes a transfer in the
usual two phases. Registers of the APB domain answer in the access phase with ``apb_pready``
high. Registers of the core domain are fetched across the clock crossing, and
``apb_pready`` stays low until the value is in (four ``pclk`` wait cycles at the nominal clocks).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4D46_0100
     - design identification and metal revision (below); 0x4D46_0101 in ECO 2's layout
   * - 0x004
     - ``CONFIG``
     - RW
     - APB
     - 0x0000_0033
     - bits 2:0 stall rows K, bits 6:4 stall columns L (0 to 4; a larger value is stored as 4); others read 0
   * - 0x008
     - ``STATE``
     - RO
     - APB
     - 0
     - bit 0: the core is out of reset; bit 1: the value now in ``CONFIG`` has reached the core (0 from a ``CONFIG`` write until then, and from a core reset until the core has taken the value again)
   * - 0x010
     - ``BLOCKS``
     - RO
     - core
     - 0
     - blocks output
   * - 0x014
     - ``FAILED``
     - RO
     - core
     - 0
     - blocks output without the success bit
   * - 0x018
     - ``FLIPS``
     - RO
     - core
     - 0
     - flips applied, summed over output blocks from their status (saturating)
   * - 0x01C
     - ``INPUT_ERRORS``
     - RO
     - core
     - 0
     - input errors
   * - 0x020
     - ``LAST_STATUS``
     - RO
     - core
     - 0
     - status word of the last block output
   * - 0x024
     - ``CLEAR``
     - WO
     - core
     -
     - writing 1 to bit 0 clears the four counters, and ``LAST_STATUS`` in ECO 2's layout; reads 0

``ID`` is a constant. Its metal revision is set by wiring in the metal layers rather than held
in a register, and it tells software whether it talks to a base layout or to ECO 2's. It does
not tell revision 3.1 from revision 2.1, nor the 1 GHz grade from the base.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:8
     - design identification
     - 0x4D4601
   * - 7:0
     - metal revision
     - 0 in the base layouts of revisions 2.1 and 3.1 and in the 1 GHz grade (and in release
       2.0), 1 in the ECO 2 layouts

Counters saturate at 0xFFFF_FFFF. Every counter changes on the core clock when a block's
first beat leaves (``BLOCKS``, ``FAILED``, ``FLIPS``, ``LAST_STATUS``) or when an input
error is found.

Access rules:

* A read or write of an address outside the map, a write to a read-only register, and any
  access to a core-domain register while the core is in reset end with ``apb_pslverr`` high
  and change nothing. Reads that end in an error return 0.
* A new ``CONFIG`` reaches the core within about ten core cycles and 4 ``pclk`` cycles, and
  the core takes it when a block starts decoding. A block that is already decoding keeps the
  values it started with.
* A ``CLEAR`` in the same core cycle as a counter event clears the four counters and then
  counts the event, so they hold that event alone: ``BLOCKS`` 1, ``FAILED`` 1 if the block
  failed, ``FLIPS`` the block's flip count and ``INPUT_ERRORS`` 1. An event one core cycle
  earlier is cleared, and an event one core cycle later is counted after the clear. This is
  the rule from release 1.1 (ECO 1); in release 1.0 the clear won in that cycle and the event
  was not counted.
* In the base layouts and the 1 GHz grade, as in release 2.0, a ``CLEAR`` leaves
  ``LAST_STATUS`` as it is.
* ECO 2 changes this in its layouts (``ID`` bits 7:0 = 1). A ``CLEAR`` also
  clears ``LAST_STATUS``, by the same rule as the counters. A ``CLEAR`` in the core cycle of a
  block event clears the register and then loads the event, so it holds that block's status
  word. A block event one core cycle earlier is cleared, so the register reads 0, and a block
  event one core cycle later sets it to that block's status word. An input error does not load
  ``LAST_STATUS``, so after a ``CLEAR`` it reads 0 until the next block event.
* A read or ``CLEAR`` of a core-domain register acts in one core cycle. A read and a
  ``CLEAR`` whose setup phases end on ``pclk`` edges that meet ``clk`` in the same phase act
  the same number of core cycles after those edges. Near the synchronizer's sampling point
  the number can differ by one from edge to edge.
* A read of a counter in the same core cycle as a counter event returns the value before
  the event. Counters change one core cycle after the first beat of a block leaves.
* An access phase (``apb_penable`` high) that follows no setup phase, for example one whose
  setup fell while the APB domain was in reset (up to the second ``pclk`` edge after
  ``presetn`` rises), ends with ``apb_pslverr``.
* For up to three ``pclk`` cycles after the core leaves reset, reads of core-domain registers
  can still end with ``apb_pslverr``, since the core's state reaches the APB domain through a
  synchronizer.

Test port
=========

``test_mode``, ``scan_en`` and ``bist_en`` select the mode (see the specification's mode
table). They change only while ``clk`` and ``pclk`` are both stopped low, and the next clock
edge comes at least 10 ns after the change. In test modes ``pclk`` is not used, and the APB
domain runs on shift group 3 of ``clk``.

Memory BIST starts when ``test_mode`` and ``bist_en`` are both high and the core is out of
reset. It runs a March C- test over all 14 macros in parallel. ``bist_done`` is high after the
2,568th ``clk`` edge of the run, the first being the first edge with ``test_mode`` and
``bist_en`` high and the core out of reset, and ``bist_fail`` is then high if any read differed
from the expected value. The run takes one start cycle, 2,560 cycles of March C-
(256 + 4 x 512 + 256) and seven more to finish the last compares and register the result.
Both outputs stay until ``bist_en`` falls, and are 0 outside BIST mode. A new run needs
``bist_en`` low for at least one ``clk`` edge and then high again. A core reset clears
``bist_done`` and ``bist_fail``, and BIST runs again once the core leaves reset.

On the return to functional mode after shift, capture or BIST, both domains must be reset
before traffic. These modes overwrite flops and macros, and after a power-up in a test mode
the APB domain may never have been reset.

Resets
======

Each reset is asserted asynchronously and must be held low for at least four cycles of its
own clock, with the clock running. The domain leaves reset two of its clock edges after the
reset pin rises, when its reset synchronizer releases. The first cycle after that is the first
in which the domain takes a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - APB domain
   * - ``rst_n`` alone
     - every block in flight is lost; ``out_valid`` stays low; input beats are ignored until two ``clk`` cycles after ``rst_n`` rises; counters clear; configuration returns to K = 3, L = 3 until the APB domain sends ``CONFIG`` again, which it does once it sees the core out of reset, a few ``pclk`` cycles later
     - keeps running; core-domain registers answer with ``apb_pslverr`` while the core is in reset; ``STATE`` bit 0 falls
   * - ``presetn`` alone
     - keeps decoding with the configuration it has; a ``CLEAR`` in flight may act or not; it clears all four counters (and ``LAST_STATUS`` in ECO 2's layout) together or none
     - registers return to their reset values; ``apb_pready`` is low while in reset; a transfer cut by the reset ends with ``apb_pslverr`` if the master keeps it; after reset the default ``CONFIG`` is sent to the core
