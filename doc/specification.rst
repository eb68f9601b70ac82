=====================================
Megaclite-FEC decoder slice
=====================================

Megaclite-FEC decodes one 53.125 Gb/s stream of a hard-decision product code in the
short-reach optical DSP, which places sixteen copies of the slice. It is one flat hardened
block, ``megaclite_fec``, in ASAP7, clocked at 830.08 MHz (53.125 Gb/s divided by the 64-bit
input width, a period of 1.2047 ns). A second speed grade of the same RTL runs at 1.000 GHz
for faster streams (`The 1 GHz grade`_). This document is the specification that the RTL, the
reference model in ``model/`` and the testbench are written against. The ports, registers
and the behaviour seen at them are in the interface document (*Megaclite-FEC interface*).

Code
====

A block is 256 x 256 bits. Bit (r, c) lies in row r and column c. Every row and every
column is a codeword of the extended BCH(256,239) code, which corrects two errors.

The field is GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and
alpha is the class of x. Codeword position j in 0..254 is the element alpha^j. Position 255
is the overall parity bit. In a row codeword the position of bit (r, c) is c, and in a
column codeword it is r.

A syndrome has 17 bits, packed as ``{p, S3, S1}`` (p in bit 16, S3 in bits 15:8, S1 in bits
7:0). Flipping the bit at position i changes the syndrome by the parity-check column H(i):

* H(i) = ``{1, alpha^(3i), alpha^i}`` for i below 255,
* H(255) = ``{1, 0, 0}``.

The parity position is the exception to watch for. Taking (alpha^i, alpha^3i, 1) at i = 255
gives (1, 1, 1), which is position 0, so a single error at (255, 7) would look like a
two-error pattern in column 7. One generated table (``model/gf.py``, emitted as
``rtl/fec_gf_pkg.sv`` by ``scripts/gen_gf_pkg.py``) serves the front end, the update network
and the model.

Bounded-distance decoding
-------------------------

Each engine decodes a syndrome (S1, S3, p) in closed form.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Result
   * - S1 = 0, S3 = 0, p = 0
     - nothing to do (never issued)
   * - S1 = 0, S3 = 0, p = 1
     - one flip at position 255
   * - S1 != 0, S3 = S1^3, p = 1
     - one flip at log(S1)
   * - S1 != 0, S3 = S1^3, p = 0
     - two flips, log(S1) and 255
   * - S1 != 0, S3 != S1^3, p = 0, Tr(c) = 0 with c = (S3 + S1^3) / S1^3
     - two flips at log(S1 y) and log(S1 (y + 1)), where y is a root of y^2 + y = c
   * - anything else
     - failure (no flip)

The two positions of a two-flip result are always different, and the order in which they
are reported does not matter.

Iterative decoding
------------------

Decoding alternates half-iterations over rows (even half-iterations, starting with 0) and
over columns (odd ones). The dimension being decoded is the *active* one and the other is
the *cross* dimension. Every codeword x carries three marks besides its syndrome:
*decoded* (zeroed by its own accepted decode), *conflict* (a decode was rejected on it since)
and *demoted*. All marks are clear when decoding of a block starts.

At the start of every half-iteration, with the engines and the update queues empty, the
decoder freezes its state:

1. In both dimensions every codeword with *decoded* and *conflict* set becomes *demoted*
   and loses *decoded*. Every *conflict* mark is then cleared.
2. The active flags A(x) are taken: A(x) = 1 where the active codeword's syndrome is
   nonzero.
3. The protect marks P(j) of the cross dimension are taken: P(j) = 1 where the cross
   codeword's syndrome is zero and it is not *demoted*.

Every active codeword with A(x) = 1 is then decoded once, in increasing index order, from
its syndrome as frozen (the active syndromes do not change during a half-iteration, since
every update goes to the cross dimension). A result is handled as follows.

* Failure: nothing changes.
* *Rejected*, when any flip position j has P(j) = 1: the decode is dropped and every such
  cross codeword j gets *conflict*.
* *Accepted* otherwise: the active syndrome becomes zero, x gets *decoded* and loses
  *demoted*, each flipped bit is inverted in the block, and each flip at position j adds
  H(x) to the syndrome of cross codeword j.

Because A and P are frozen, the outcome of a half-iteration does not depend on the order
of its decodes. A codeword that a miscorrection has zeroed keeps protecting only until it
draws a conflict, after which it is demoted at the next half-iteration and the other
dimension can repair its bits (the anchor rule with a conflict threshold of one). Without the
demotion a row with four errors that miscorrects to a weight-six word blocks every column
repair, and the stall step cannot help, since no row is left nonzero.

After a half-iteration, in this order:

1. If every syndrome of both dimensions is zero, decoding ends with success.
2. If the half-iteration accepted no decode, the stall step is tried. With R the nonzero
   rows and C the nonzero columns, it applies when 1 <= ``|R|`` <= K and 1 <= ``|C|`` <= L, where K
   and L are the stall limits (``CONFIG`` register, 0 to 4, default 3 and 3; 0 disables the
   step). It inverts every bit (r, c) of R x C, adds H(c) to each row r and H(r) to each
   column c of the intersection, and counts one stall step. No mark changes. If every
   syndrome is then zero, decoding ends with success.
3. If neither this half-iteration nor the previous one made progress, decoding ends without
   success (no progress). A half-iteration makes progress when it accepts a decode, when a
   stall step follows it, or when its freeze demoted a codeword. The rule does not apply
   after half-iteration 0, which has no predecessor.
4. If 4 x ENGINES half-iterations have been made, decoding ends (the limit).
5. Otherwise the next half-iteration starts.

Success means that every syndrome is zero when decoding ends. A block whose syndromes are
all zero when decoding starts ends at once with success and no half-iteration.

Demotion counts as progress because a conflict drawn in half-iteration k demotes its
codeword at the freeze of k + 1, and the demotion only matters in k + 2. Without this, a
block whose only remaining fault is a locked miscorrection (four errors in one row, a
single error elsewhere) would end with no progress before the demotion could act.

The decoded mark stays set when cross updates make a codeword's syndrome nonzero again,
and a demoted codeword stays demoted until its own decode is accepted. The flip count
includes every inverted bit, stall flips and bits flipped back included.

Block timing and the issue window
---------------------------------

Cycle 0 of a block is the cycle in which its first beat is sampled. Its first output beat
is sampled by the receiver exactly 2,056 cycles later, and its 1,024 output beats follow on
consecutive cycles, whatever the error count.

Decoding starts 4 cycles after the last input beat (in cycle 1,027 when the beats come back to
back), when the last column update has been written, and half-iteration 0 starts only if the
last beat came in cycle 1,960 or earlier. Decode issue stops at cycle ``ISSUE_STOP`` (1,968),
chosen so that all flips still in the engines and queues are written before the drain reads
the buffer and all syndrome updates are written before cycle 2,048, when the syndrome set
passes to the next block's fill. The derivation is in `Issue, queues and flow control`_.

When the window closes while the rules would still make a step (the rest of a
half-iteration, a stall step or a new half-iteration), the block ends *cut*. If the rules end
decoding at that moment, the status gives that end and not a cut. When the window has
closed before half-iteration 0, because the last beat came too late, a block with nonzero
syndromes ends cut with no half-iteration and a cut index of 0, and a block whose syndromes
are all zero ends with success as usual. Every decode already issued is completed. Status
then records the number of half-iterations started and the cut index, which is the index of
the first active codeword of the last half-iteration that was not issued (256 if all were).
The model reproduces a cut block from these two numbers: the last half-iteration decodes only
active codewords below the cut index, and no stall step follows it unless the status counts
one more. When the window closes exactly between steps, the half-iteration count and the
stall count say where.

Data flow
=========

A block arrives as 1,024 tiles of 8 x 8 bits, one per valid beat. Tiles come in 16 stripes
of two tile rows. Beat b carries tile (tr, tc) with

* p = b / 64 (the stripe), tc = (b mod 64) / 2, tr = 2p + (b mod 2).

Bit ``in_data[8 rr + cc]`` is block bit (8 tr + rr, 8 tc + cc). The output leaves in the same
order with the same bit map.

Memories
--------

The data buffers are six 256 x 128 single-port macros (fakeram_256x128), two to a buffer,
three buffers (filling, decoding and draining rotate). A word holds two vertically
adjacent tiles, (2p, tc) in bits 63:0 and (2p+1, tc) in bits 127:64. Stripe p lies in macro
p mod 2 of its buffer, at address 32 (p / 2) + tc. Bit (r, c) is bit
64 ((r / 8) mod 2) + 8 (r mod 8) + (c mod 8) of its word.

Alternating stripes matters twice. Flips of a row half-iteration then move between the two
macros every 16 rows rather than all landing in one, and the fill of a new block (stripe 0,
macro 0) never meets the drain of the old one (stripe 15, macro 1) in one macro.

The syndromes are kept in eight 64 x 64 two-port macros with a bit write mask
(fakeregfile_64x64), four to a set, two sets (filling and decoding). Macro q of a set holds
the rows and columns whose index is q modulo 4:

.. list-table::
   :header-rows: 1

   * - Codeword
     - Macro
     - Word
     - Bits
   * - column c
     - c mod 4
     - c / 8 (0 to 31)
     - 16:0 when c mod 8 < 4, else 48:32
   * - row r
     - r mod 4
     - 32 + r / 8 (32 to 63)
     - 16:0 when r mod 8 < 4, else 48:32

A clear flag means a zero syndrome whatever the word holds, so an accepted decode clears
its flag and writes nothing. The update network reads a word as zero where its flag is
clear.

Read data appears one cycle after the read address. A read of a word in the cycle that it
is written returns the old contents, and the logic forwards around it.

Front end
---------

The front end registers the input, computes each tile's eight row and eight column partial
syndromes, and writes the tiles to the filling buffer, one word every two beats. The two
tiles of a stripe and tile column cover columns 8 tc to 8 tc + 7, which are word tc of all
four macros, so every two beats the front end makes exactly one column read-modify-write in
each macro of the filling set (a plain write for stripe 0). Row syndromes of a stripe are
summed in registers and written as two words per macro in the free write slots of the next
stripe. The front end keeps the flags of the filling set, setting each from the value it
writes last.

Decode core
-----------

The scheduler holds the flags and marks of the decoding set, freezes them at each
half-iteration, and issues up to ENGINES nonzero syndromes of the active dimension per cycle
in increasing index order. Each pick reads its word from the syndrome macro of its index.
A second pick that falls in the macro of the first, in another word, waits a cycle, while a
pick in the same word shares the first pick's read. Issue reads have priority over the
update network's reads.

A BDD engine is pipelined to accept one codeword per cycle. It computes the flip positions,
looks them up in the frozen protect marks and returns accept, reject with the positions that
caused it, or failure.

The update network takes each accepted flip at position j of codeword x and adds H(x) to
cross codeword j by read-modify-write, through one queue of 32 entries per syndrome macro.
An entry holds the word, the half and the index x, and the parity-check column is looked up
when the entry leaves the queue. Each write covers one half of a word. The head of a queue is
read in a cycle in which issue leaves the port free, modified in the next cycle and written in
the one after. Since the macro returns the old contents in the cycle of a write, an update read
while an earlier update of its word is being modified takes the value that the earlier one
writes. A head whose word is in the write stage waits until that write is done. Each update
sets the cross flag from the value it writes and passes the flip to the output.

Issue, queues and flow control
------------------------------

Each syndrome macro has one read port, shared by issue and by update reads. At 4e-3 the first
half-iteration takes about 197 cycles for its 164 decodes (trial synthesis record in
``runs/``), because issue is paced by the flip queues. Each data macro applies one flip every
two cycles, and a flip in row r goes to macro (r / 16) mod 2. Since the scheduler issues only
while every flip fits in its queue of 32, a half-iteration that makes F flips in one data
macro lasts at least 2 (F - 32) cycles. Each syndrome macro
has an update queue of 32 entries, which the scheduler counts as credits like the flip
queues.

Updates to one word are not merged: every accepted flip is a read-modify-write of its own.
With the wait for the write stage, a queue whose entries all go to one word writes two
updates in four cycles, and one whose entries alternate between two words of its macro writes
two in three cycles, against one a cycle for words further apart. Where most cross updates of
a half-iteration fall in one or two words of one macro, the update queue then paces issue
below the flip queues' pace. A column half-iteration whose decodes all flip rows 20 and 36
(both in syndrome macro 0) issues 102 decodes in its first 300 cycles, where the flip queues
allow at least 141, and the same block with rows 20 and 37 issues 156. Merging, which would
fold such updates into one read-modify-write, is an open item of the design.

Each flip is applied to the decoding buffer by a read and a write of a single-port macro,
two cycles, through a flip queue of 32 entries in front of each of the buffer's two macros.

The scheduler counts every flip and update that an issued decode may still produce (two
of each) against every queue that it may reach, and issues only while all of them fit. An
overflow is therefore impossible, and the RTL asserts it.

After issue stops, a full flip queue empties in 64 cycles and the engines in less than 16,
so the flips are written by cycle 2,048 with ``ISSUE_STOP`` at 1,968. The update queues empty
faster, since every read port is then free.

Output
------

The output applies flips by read-modify-write of the decoding buffer and, from the block's
drain time, reads one word every two beats and sends its two tiles. Each output beat carries
the block's status word on ``out_status``.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - success: every syndrome was zero when decoding ended
   * - 1
     - cut: the issue window ended decoding
   * - 2
     - incomplete: the block had fewer than 1,024 beats when its fill closed
   * - 3
     - no progress: decoding ended by rule 3
   * - 7:4
     - half-iterations started (0 to 12)
   * - 10:8
     - stall steps (saturating at 7)
   * - 19:11
     - cut index (0 to 256; 256 when not cut, 0 for an incomplete block)
   * - 31:20
     - flips applied, decodes and stall steps together (saturating at 4,095)

Blocks, slots and the sequencer
===============================

A block starts with a beat that has ``in_start`` set. It takes the next buffer (block k in
buffer k mod 3) and syndrome set (k mod 2). The fill counts beats, not cycles; the output
time counts cycles from the first beat. Decoding starts once the last beat is in, so gaps in
``in_valid`` shorten the issue window.

* A beat with ``in_start`` during the fill of an unfinished block restarts that block in
  the same slot. The abandoned block is never output.
* A beat without ``in_start`` when no block is filling is dropped.
* The fill of a block closes at ``ISSUE_STOP``. If it is not complete by then, the block is
  not decoded, later beats of it are dropped, and it is output at cycle 2,056 with the
  incomplete bit set. Its words that were not written leave as zeros (a word is written when
  both its tiles are in).

Each of these events counts one input error (``INPUT_ERRORS``). Since a block leaves either
complete or cut at ``ISSUE_STOP``, block starts that are output lie at least 1,024 cycles
apart, and three buffers and two syndrome sets are enough.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Test modes
   * - ``clk``
     - port
     - 830.08 MHz (1.2047 ns)
     - 800 MHz (1.25 ns)
   * - ``pclk``
     - port
     - 100 MHz, asynchronous
     - not used, the APB domain takes group 3
   * - ``clk_shift_g0`` to ``clk_shift_g3``
     - root clock gate outputs
     - none
     - shift only: 5 ns, rising edges 1.25 ns apart

The core clock passes four root clock gates in ``fec_clock_root``, one per shift group. Every
register of the core, and in test modes every register of the APB domain, is clocked by
one group. The core's register banks are spread over the groups by index in
``fec_group_bank``: bit n of a bank is clocked by group (n + p) mod 4, where the phase p
rotates from bank to bank, and entry n of an array of registers goes to group n mod 4 in the
same way. Each unit therefore holds all four groups wherever it is placed. Synchronizers, the
SRAMs and the control registers that cross into the APB domain stay whole on one group. The
core side of the APB registers is spread over groups 0 to 2 only, because group 3 also clocks
the 64 flops of the APB domain in test modes and the two sit side by side. In functional,
capture and BIST modes all four gates are open. In shift a two-bit
counter on the ungated clock opens one gate per edge in turn, so each group shifts at
200 MHz. The counter is held at group 0 while ``scan_en`` is low, so the first ``clk`` edge
after ``scan_en`` rises clocks group 0 and edge n clocks group n mod 4.

Gated register banks
--------------------

Most registers of the core hold their value in most cycles: flags written one or a few at a
time, queue entries written one word at a time, and pipeline stages that carry a codeword
in only part of each block. Since revision 2.0 these sit in gated banks (``fec_gated_bank``),
and 7,080 of the 8,777 flops are clocked only in the cycles in which they load. A gated bank
clocks its flops through one clock gate (``fec_clock_gate``) per shift group that it uses,
and that gate hangs on the group's root gate, so each flop keeps its group and the shift
rotation is unchanged. Arrays written by word are spread over the groups by word (word w on
group (w + p) mod 4), so that each word needs one gate. A gate serves at least 8 flops.

The gate opens in a cycle in which the bank's enable is high, in the core's synchronous
reset, so that reset still loads every gated flop and the gate's latch is known from the
first low phase of ``clk``, and whenever ``scan_en`` is high, so that every bank gate is open
in shift and the root gates alone set the rotation. In capture and BIST the functional
enables act. Flags written one at a time share a gate in slices of 16 and keep their own hold
multiplexer, because the gate opens for a write to any flag of its slice. Their enable is
decoded from the write index (write valid and the index's upper bits), with no logic level
after the per-flag select. A bank written only as a whole loads its new value without a hold
multiplexer. Simulation checks every bank that keeps its multiplexer: its value must not
change in a cycle in which its gate stays closed.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Gates
     - Spread
     - Enable
   * - scheduler flags and marks (row and column flags, decoded, demoted)
     - 1,536
     - 96
     - by slice of 16
     - decode start, a flag write or an accepted decode in the slice, a conflict in the slice
       (demoted), the freeze (decoded)
   * - scheduler protect marks
     - 256
     - 4
     - by bit
     - freeze
   * - scheduler queue, stall lists, scan, issue and status registers
     - 503
     - 21
     - by bit or whole
     - the state that writes each (issue, scan step, stall list, status)
   * - update network queue entries
     - 1,792
     - 128
     - by word
     - the entry's write (bank write and write pointer)
   * - update network heads, pointers, modify and write stages, lanes, flip outputs
     - 489
     - 30
     - by word or bit
     - refill, arrival, the stage's valid, an accepted decode, a flip
   * - output queue entries
     - 960
     - 64
     - by word
     - the entry's write
   * - output flip entries, read-modify-write, block and high-tile registers
     - 202
     - 12
     - by word or bit
     - the flip's valid, a pop, the block's start, the low tile's valid
   * - front end fill flags
     - 512
     - 64
     - by word of 8
     - the column or tile-row write of that word
   * - engine pipeline stages (two engines)
     - 362
     - 26
     - by bit or whole
     - the valid bit entering the stage
   * - sequencer slot words and status, output status
     - 168
     - 20
     - by slot or bit
     - a block start, fill close or decode done for the slot, a drain
   * - APB registers on the core clock (event and last status, event flips, fetched value,
       counters)
     - 300
     - 23
     - by bit (groups 0 to 2) or whole
     - an event, a ``CLEAR``, a carry, a fetch

These stay ungated: the input and output port registers, which load on every beat and
against whose mean arrival the port budgets are measured; the reset synchronizers; the shift
phase counter and the four root gates; the synchronizers of the APB crossing; the memory
BIST controller; the APB clock domain; and registers that load in most cycles or are
narrower than 8 bits and written alone. The ungated banks keep the spread by bit, and their
phases trim the four group counts to within 2% on the synthesized netlist, since the banks
spread by word land in equal quarters.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted
asynchronously and released through a two-stage reset synchronizer of its own domain. The
logic itself uses synchronous resets, because no ASAP7 scan flop has an asynchronous one.

Between the domains only the toggles of two handshakes, ``core_up`` and the loaded flag of
``CONFIG`` pass through synchronizers. The fields of a request (``CONFIG``, the fetch index
and clear) and the fetched answer (``fetch_data``, ``fetch_error``) cross without one, because
their own side holds them from the toggle until the other side has answered it. A reset of
either domain must keep that promise. In core reset each acknowledge follows its request
without a load, so the core leaves reset with no request pending and acts only on a new
toggle, and ``fetch_error`` changes only when a fetch is taken, so an answer still crossing
stays as served. The APB reset keeps a request and its fields while they are still crossing
to a core seen out of reset. After either reset the APB side sends ``CONFIG`` again once it
sees the core out of reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Clock at ``clk``
   * - ``func``
     - 0
     - 0
     - 0
     - 1.2047 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 1.25 ns, groups at 5 ns
   * - ``capture``
     - 1
     - 0
     - 0
     - 1.25 ns, all groups
   * - ``bist``
     - 1
     - 0
     - 1
     - 1.25 ns, all groups

The three mode pins change only while ``clk`` and ``pclk`` are both stopped low, and at least
10 ns pass before the next clock edge.

Test
====

Scan replaces every flop but the reset synchronizers and the shift-enable counter with a
scan flop after synthesis, and stitches 32 chains, eight per group, by location. Chain k
belongs to group k / 8, and ``scan_in[k]`` and ``scan_out[k]`` are its ends.

The groups exist to share out the shift charge under each bump, not only over the block. A
scan flop belongs to the area of its nearest VDD bump and to that of its nearest VSS bump at
the hand-off alignment. In every area that holds 300 scan flops or more, no group may hold
more than 30% of the area's flops. One scan flop (SDFHx1, typical corner) draws about
1.8 fC from each rail on a clock edge, so an area of average density (about 1,210 flops)
balanced over four groups puts 0.55 pC on its bump per edge. An area of fewer than 300 flops
draws no more than that even with all its flops in one group, so it is exempt, and 30% allows
1.2 times the balanced charge, two standard deviations of a random spread above 25% at 300
flops. The group totals over the block stay within 2% of each other.

Memory BIST runs a March C- test on all 14 macros in parallel through multiplexers inside the
SRAM wrappers and reports through ``bist_done`` and ``bist_fail``.

Spare cells
===========

Since revision 2.1 the base layers carry spare cells, so that a fix found after the masks
are made can be wired from cells that are already there and changes only metal and via
masks. Release 2.0 had none, and ECO 1 had to add 120 cells to release 1.0, which changed
every mask.

The spares come in clusters. A cluster contains 16 cells of standard threshold voltage in
three rows side by side: 13 logic cells of low drive, one plain flop, one tie-low and one
tie-high cell. The kinds are those that a small change to this design's control logic
takes. Each cell has the smallest drive that the flow may use, which is x2 for AND2 and OR2.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs on the tie-high
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - A, B
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     -
   * - ``inv_1``, ``inv_2``
     - INVx1_ASAP7_75t_R
     -
   * - ``and2``
     - AND2x2_ASAP7_75t_R
     - A, B
   * - ``or2``
     - OR2x2_ASAP7_75t_R
     -
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     -
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_R
     - A1, A2
   * - ``oai21``
     - OAI21x1_ASAP7_75t_R
     - B
   * - ``ao21``
     - AO21x1_ASAP7_75t_R
     - A1, A2
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     -
   * - ``buf_1``, ``buf_2``
     - BUFx2_ASAP7_75t_R
     -
   * - ``dff``
     - DFFHQNx1_ASAP7_75t_R
     -
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - (drives the tie-low net)
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_R
     - (drives the tie-high net)

Every cell is named ``spare_<cluster>_<kind>``, for example ``spare_d012_ao21``. The cluster
name is a letter for its region, ``g`` for the regular grid and ``d`` for the dense lattice,
and a three-digit number counted row by row from the south-west corner. An ECO script finds
the nearest free cell of a kind by name and place. A spare is free while its outputs are open
and every input is on a tie net.

Places
------

The regular grid divides the core (230.04 x 153.36 um) into squares of about 20 um, 12
columns and 8 rows of 19.2 um, with a cluster point in the middle of each. Before any
cluster moves off a keep-out, no point of a square is more than 13.6 um, half its diagonal,
from its cluster.

The dense lattice halves that step to 9.6 um, so every second dense point in each direction
is a grid point. It serves the logic where changes to control and status are likeliest:

* the APB registers on their core side (the registers of ``u_apb_regs`` that are not clocked
  from the APB clock multiplexer),
* the sequencer,
* the output unit's status and counter logic (status, block, flip queue count, read and valid
  registers, and the heads, tails and phases of its queues),
* the scheduler's issue logic (scan, queue and issue registers, and the count of decodes in
  flight).

After global placement the script counts the registers and clock gates of each of these
units in the 9.6 um square around each dense point. A dense point whose square holds at least
four of one unit's gets a cluster. The register patterns of each unit are in
``flow/spare_cells.tcl``.

A cluster must sit on three rows with 1 um to spare at either end, clear of every placement
blockage and macro halo. The script finds the rows, blockages and halos by query. A point
that does not fit moves to the nearest place that does, within 9.6 um for a grid point and
4.8 um for a dense point, and is dropped otherwise. No cluster comes within 8.6 um (0.9 of
the dense step) of another. Grid points over the macro rows land in the channels beside the
macros this way.

Revision 2.1's base holds 103 clusters, 72 on the grid and 31 dense, which are 1,648 cells.
After the moves, no row point lies more than 14.0 um from a cluster (placement log of the
base).

Number of spares
----------------

The spares are sized from the changes that this design has needed, not from the
utilization. ECO 1 took about 26 gates of control logic spread over the APB register block,
and ECO 2 takes four spare gates. On the 19.2 um grid every kind lies within about 14 um of
any row, and at the dense pitch over the control logic a change of ECO 1's size finds each
kind that it needs two or three times within 10 um. The spares are counted apart from
the function in every record (cells, area, utilization and leakage), and revision 2.1's
figures are in ``runs/spare_cells.rst``.

Connections and marks
---------------------

Every input of a spare is tied to its own cluster's tie-low or tie-high cell, at the value
that leaves the cell's other inputs in control (high on AND inputs, low on OR inputs, as in
the table). A change that uses part of a cell then moves only the pins it needs. Every output
is open. The tie nets (``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi``) reach only
the cells of their own cluster.

The spare flop's clock and data inputs are tied low, so it is no clock sink and the trees do
not change. The spares are placed after the chains are stitched and the flop has no scan
input, so no chain changes either. A spare flop that an ECO uses is joined by metal to the
branch of the shift group whose count it unbalances least, and timed.

The spare logic and tie cells and their tie nets are dont_touch, so that repair, resizing and
hold buffering neither size, move nor remove them. The spare flops are not dont_touch,
because the tree builder stops at a dont_touch flop. Instead, once detailed placement has
legalized the spares with the rest of the cells, every spare gets a FIRM placement, and its
master and place are recorded in the database.

Every stage from placement to the final database compares the spares with that record,
writes a table of them by kind and region (``<stage>_spares.rpt``) and fails when a spare is
missing, has another master, has moved, or has a pin on any net but its cluster's tie nets.
``make check-spares`` checks the final DEF and routed netlist on their own:

* every cluster holds each kind at its master,
* every input is on its cluster's tie net at its idle value, and none floats,
* no output drives a load, and the tie nets reach only their cluster,
* no spare pin is on a clock net and no spare lies on a path from a ``scan_in`` port,
* the routed netlist joins every spare as the DEF does.

Metal revision field
====================

Bits 7:0 of ``ID`` are the metal revision, which a change made in metal and vias alone can
raise without new cells. It reads 0 in revision 2.1 and 1 after ECO 2. Each bit comes from its
own pair of tie cells in ``fec_revision`` (instance ``u_apb_regs.u_revision``), a
TIEHIx1 (``g_bit[i].u_high``) and a TIELOx1 (``g_bit[i].u_low``) side by side. The bit's net
joins the cell that the wrapper's ``REVISION`` parameter selects, and the other cell's output
is left open. A metal ECO moves the bit's connection to the other cell of its pair, and the
RTL of that ECO changes ``REVISION`` alone.

The tie cells' outputs are constants, and synthesis passes constants from a kept module into
the logic that reads them, so the ``ID`` read multiplexer would take the value and the 16 cells
would go. Moving a wire would then change nothing, and the bit would need new gates. We
therefore make the wrapper's instance dont_touch in synthesis, which keeps the cells and each
bit's net as an input of the read logic, and its 16 cells dont_touch in layout from the
floorplan on, so that repair neither removes, resizes nor shares them. ``make
check-rev-field`` checks a synthesized or routed netlist: both cells of every pair, the cell
that drives each bit, each bit's path through combinational cells to its read-data register
(``response_data``), and the value.

Metal-only changes
==================

ECO 2 is the first change made on revision 2.1's routed database with metal and vias alone.
It makes a ``CLEAR`` also clear ``LAST_STATUS`` (the rule is in the interface document) and
sets the metal revision to 1. Release 2.1 holds both layouts, revision 2.1's base and ECO 2,
each signed off in both power variants. The base keeps its RTL and scripts, so that make
rebuilds its database, and the ECO's RTL and bench changes are ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to copies in
``build/eco2``, and the resynthesized patched RTL serves only as the reference of the
equivalence check.

The edit
--------

``LAST_STATUS`` is a gated bank of 32 flops behind three clock gates, and its next value
already has the reset's term: each flop's data pin comes from a two-input gate of its status
bit and an active-high reset term. The smallest change therefore joins the decoded clear to
that term and to the gate enables, rather than copying the changed registers' fan-in cones as
ECO 1 did, which would have taken about 45 spare gates. ``flow/eco2_1_patch.tcl`` makes three
explicit edits:

1. The 32 reset-term pins move to new nets. A spare AO21 computes the reset term or
   ``clear_now`` and not ``event_block``, where ``clear_now`` is the decoded ``CLEAR`` on the
   core side, and two spare buffers carry its output to 16 of the pins each, split by place.
2. A spare OR2 of the old enable (``event_block``) and ``clear_now`` drives the enables of the
   bank's three clock gates.
3. The read logic of bit 0 of the revision field moves from the bit's tie-low cell to its
   tie-high.

The script finds the bank, its gates and the nets it joins by query, and confirms each role
by simulating the logic with constants on the registers that feed it. It takes the nearest
free spare of each kind to the cells it joins, and its report lists each spare used, its
master and its distance. The changed nets are written with their pins and their class (a new
net, a net that gains pins, loses pins, or both), and make checks that list against the roles
below (``eco/eco2_nets.txt``).

.. list-table::
   :header-rows: 1

   * - Role
     - Nets
     - Change
   * - ``clear_now``
     - 1
     - gains the AO21 and the OR2
   * - ``event_block`` complement
     - 1
     - gains the AO21
   * - old gate enable
     - 1
     - gains the OR2, loses the three gates
   * - new gate enable
     - 1
     - new, from the OR2 to the three gates
   * - clear and reset term
     - 1
     - new, from the AO21 to both buffers
   * - buffered clear and reset term
     - 2
     - new, 16 reset-term pins each
   * - old reset term
     - 1 or more
     - loses the 32 pins, and the net nearest the AO21 feeds it
   * - spare tie nets
     - 1 or more
     - lose the used spares' inputs
   * - revision bit 0, tie-low
     - 1
     - loses the read logic
   * - revision bit 0, tie-high
     - 1
     - gains the read logic

No cell is added, removed, moved or resized, fill included. A hold miss on a changed path is
mended with spare buffers, never with a new cell, and setup keeps at least 100 ps at SS in
every mode.

Routing
-------

A detailed route of the whole database moves wires that the patch does not touch. ECO 1's
route rerouted 241 nets for 199 with changed pins, and the router also moves the clock
trunks on M4 to M7 beside the APB block. Lowering the top layer on the routed database does
not help, since the router then stops at the old route guides. ECO 2 therefore routes its
changed nets alone:

1. Branches that led only to removed pins are trimmed back to their junction, never on M5 or
   above. A net that only gains or loses a pin keeps its other wires.
2. A scratch session opens the trimmed DEF with every other net, the clock nets included, held
   as special wiring, which the router neither moves nor routes, and with M2 to M4 as the
   signal layers. Only the changed nets and branches are routed there.
3. The changed nets' new wiring is spliced into the trimmed DEF.
4. A second session reads the result back, checks opens, antennas and design rules over the
   whole block, and compares it with the start DEF. Only the nets of the patch may differ, and
   nothing on M5 and above (V4 up) may change.

The aim is to change M1 to M4 and their vias alone. M7 to M9 and their vias must not change
in any case, since they hold the feedthrough bands, the power grid and the abstract's
obstructions. ``runs/eco2.rst`` names every layer that changed and the masks that a
metal-only tapeout would need.

Frozen items
------------

ECO 2's sign-off configuration (``signoff/megaclite_fec_eco2.toml``, named
``megaclite_fec_eco2-func`` and ``megaclite_fec_eco2-shift``) holds it to revision 2.1's
routed database:

* the base layers (cells and their places), ports, pins, pin order, outline and clock tree
  are frozen,
* M7, V6, V7, M8, V8 and M9 are listed as unchanged layers,
* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0,
* ``nets_rerouted`` is bounded, before the run, by the size of the patch's net list.

The project's own comparison (``make eco2-compare``) adds two rules. The nets whose wiring
differs between the final DEF and the start DEF are exactly the patch's list, and hold at FF
on every path outside the changed nets' fan-out is within 1 ps of the base's, in every mode.
The patch's gates, spares, nets, layers and timing are recorded in ``runs/eco2.rst``.

Sizing
======

ENGINES (1 to 3) is set after the first synthesis to the value that brings the placed cell
count nearest 48,000 among those that the workload's issue rate justifies. A third engine is
taken only if a run shows a higher issue rate, because four read ports cannot feed three
engines.

ENGINES is 2. The issue rate is the same at one, two and three engines, because the two
flip queues set the pace, and one engine would hold decoding to 4 half-iterations, which left
5 of 3,000 blocks at 4e-3 uncorrected in the model. The frozen RTL synthesized to 56,208
cells and the RTL with spread register banks to 51,069, above the planned 48,000; the trial
synthesis record in ``runs/`` gives the counts of each engine count.

RTL freeze and outline
======================

The RTL is frozen at commit 002ae08. Later changes need a reason from a report, a review
finding or a failing test. One change followed: the register banks were spread over the
shift groups by index, because the groups had been assigned by unit and the flops under one
bump could fire on one edge in four (design review, case 9). It changes no function, and each
changed module was proved sequentially equal to its frozen version with the four group clocks
tied together.

The outline follows from the frozen netlist. At global placement after scan insertion the
standard cells take 7,908 um2 and the macros 10,300 um2, and the taps about 0.5% of the core.
At 52% utilization, less the taps, this asks for 35,354 um2 of core. With a 3:2 outline and a
whole, even number of 0.27 um rows, the core is 568 rows high:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 230.04
     - 153.36
     - 35,279
   * - die (core plus 1.62 um and 1.08 um margins)
     - 233.28
     - 155.52
     - 36,280

Floorplan
=========

The six data macros stand in one row along the north edge, in three pairs whose pin edges
face a shared channel (the left macro of a pair mirrored, FN, the right one N), so that each
channel holds its pair's role multiplexers. The fill bus enters the row from the west and the
drain bus leaves it to the east. The eight syndrome macros stand in a row in the south half,
west of centre, between the front end at the west edge and the decode core in the middle. The
flip queues, the data read-modify-write and the drain sit to the east, and the APB registers,
the memory BIST and the clock root along the south edge. Data in (``in_*``), ``clk`` and
``rst_n`` are on the west edge, data out (``out_*``) on the east, and APB, test and scan pins
on the south.

Signals route on M2 to M7, and clocks on M4 to M7. M7 runs vertically, and a third of its
width lies in three vertical bands of equal width (25.92 um each, centred at 1/6, 1/2 and 5/6
of the die width), reserved for the chip's feedthroughs, where the block puts no wire, strap
or pin. M8 and M9 carry only power.

The power grid has M1 and M2 rails, M5 straps every 2.7 um, M6 straps every 5.4 um, M7 straps
between the bands, and an M8 and M9 mesh of 2 um straps on a 6 um pitch. The macros' M4
supply bars are joined by M5 straps every 1.08 um over each macro. VDD and VSS bumps stand on
a 50 um checkerboard that starts with VDD at (25 um, 25 um) of the die, and each bump feeds
the M9 straps of its net under its 16 um pad. The static drop is held to 2.4% at the
workload's power, which is the specification's 3% at 1.25 times that power.

Clock trees
===========

``clk`` enters on the west edge and reaches the four root clock gates of the clock root,
which drive the four group trees. The SRAMs' clock pins sit on the trees of their groups
and are balanced with its registers. The APB domain has its own tree behind the clock
multiplexer that selects ``pclk`` or group 3. The trees are built with a skew bound of 40 ps
and estimated on M5 wires, and hold is repaired in every mode on these same trees, shift
included.

Since revision 2.0 each group tree has a second level of clock gates, the gates of the
register banks. The placement puts each bank gate at the centre of its flops, and the tree
builder balances the gated and ungated sinks of a group to one insertion delay (about
470 ps at SS and 215 ps at FF, within about 20 ps over all sinks of a group). A bank gate's
own clock pin is earlier than its flops by the delay of the branch behind it, which comes
off the time for its enable. The enable's setup and hold checks on the bank gates are
timed and repaired in every mode at both corners. Chains step between the branches of a
group wherever a gated word ends, and a lockup latch is inserted after the tree only on a
step that fails shift hold at FF before hold repair.

The 1 GHz grade
===============

The 1 GHz grade is a second implementation of the base RTL, unchanged, with the core clock
at 1.000 GHz. It was first laid out from revision 2.1 as revision 3.0, and is now laid out
from revision 3.1. The clock is still the stream's rate divided by the 64-bit input width,
so the grade serves streams up to 64.0 Gb/s with beats back to back, a fifth more than
53.125 Gb/s. Function, block timing in cycles and ``ID`` (0x4D46_0100) are those of the base.
Software cannot tell the two grades apart, and it is the chip that knows which one it
carries. The grade keeps the outline, pins, pin order, M7 bands, power grid and bump
alignment, and its top module and GDS top cell are ``megaclite_fec`` as well. It is laid out
from the base's synthesized netlist with the same scripts by ``make GRADE=1ghz`` in
``build/1ghz``, so layout alone closes the shorter period, and it is signed off by
``signoff/megaclite_fec_1ghz.toml`` as ``megaclite_fec_1ghz-func`` and
``megaclite_fec_1ghz-shift``. The spare cells and the revision field are placed and checked
as in the base, and the grade takes metal-only changes too.

A path that implementation cannot meet is reported with its unit and logic depth. An RTL
change keeps the cycle behaviour and the locked testbench, and it applies to both grades,
which are then laid out and signed off again. Revision 3.1 is such a change, and both grades
are now laid out from its one synthesized netlist.

Clock and stream rate
---------------------

The grade is not a way to give a slower stream more decoding time. The fill counts beats, but
the output time and ``ISSUE_STOP`` count cycles from a block's first beat, and each idle
cycle comes off the issue window. A 53.125 Gb/s stream on a 1 GHz clock delivers a block's
1,024 beats in 1,234 ns, which leaves about 210 idle cycles in each block. Decoding then
starts about 210 cycles later, and the window shrinks from about 939 to 730 cycles. Heavy
blocks are cut sooner than at 830.08 MHz (design review, case 21). The core clock must
therefore be the stream's rate divided by 64, with a beat on every cycle.

Timing
------

Only the functional period of ``clk`` changes, to 1.000 ns, with the same 5% OCV and 36 ps
setup and 8 ps hold uncertainty. The test modes keep the 800 MHz test clock, with the groups
shifting at 200 MHz and firing 1.25 ns apart, and capture and BIST at 1.25 ns. ``pclk`` stays
at 100 MHz, asynchronous.

The port budgets stay fixed in time (input 480 ps, output 600 ps) and still count from the
reference register near the mean arrival of the tree, because the equalizer's and the
framer's timing is set in time, not in cycles. The whole 204.7 ps cut of the period
therefore falls inside the block on a port path. Of an output path the block now keeps 364 ps
(1,000 ps less the 600 ps budget and 36 ps uncertainty) instead of 568.7 ps. The output
registers are placed at their pins with enough drive for the 10 fF load, and the input
registers near theirs, because the 30 ps bound on port skew leaves no room to borrow from
the clock there. The enable checks of the bank clock gates lose the same 204.7 ps. The
enable logic is therefore sized, and each gate is placed between its enable source and its
bank.

The grade is held to the limits below. Those that differ from revision 2.1 come first.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Limit
     - Value
     - Checked by
   * - setup at SS, every mode
     - at least +50 ps (5% of the period)
     - sign-off
   * - setup of the paths from ``event_block`` into the counter and status banks
     - at least +75 ps
     - ``make GRADE=1ghz event-paths``
   * - SLVT cells
     - at most 10% of cells
     - ``make GRADE=1ghz check-implementation``
   * - standard-cell power in sustained decoding (``power_mw - macro_power_mw``)
     - at most 18.5 mW
     - sign-off of ``megaclite_fec_1ghz-func``
   * - throughput of the workload run
     - at least 64.0 Gb/s
     - sign-off
   * - hold at FF, every mode, shift on the functional trees
     - closed
     - sign-off
   * - hold buffers
     - under 8% of cell area
     - ``make GRADE=1ghz check-implementation``
   * - static IR drop per rail at 1.25 times each workload's power
     - at most 3%
     - sign-off, both variants
   * - latency
     - at most 2,056 cycles (2.056 us)
     - sign-off

A metal ECO can neither resize nor re-threshold a cell, and ECO 2's patch cost 21.6 ps on the
base's worst path, which starts at ``event_block``. The paths from ``event_block`` therefore
close with 25 ps more than the rest, so that an ECO like ECO 2 leaves the grade at +50 ps or
better. ECO 2's patch and route stages are tried on the grade's routed database before
release (``make GRADE=1ghz eco2-trial``), and the setup and hold of its changed paths are
recorded.

SLVT is held to 10% of cells, although the specification allows 32%, because SLVT cells leak
most and shorten hold paths at FF. The power limit is revision 2.0's 15.4 mW scaled by the
clock (x 1.2047).

Macro power
-----------

Macro power scales with the access rate, to 2.4 x 1.2047 = 2.891 mW per 256x128 macro and
0.9 x 1.2047 = 1.084 mW per 64x64 macro. The limits hold one figure per macro, which both
power runs charge, as the base charges its figures in both. The shift run therefore
gains about 4.4 mW from the macros although the test clocks do not change, and its power and
IR figures lie on the safe side by that amount (design review, case 22).

Test and verification
---------------------

Capture runs at the 800 MHz test clock, which the specification fixes, and tests the
grade's paths at 1.25 ns, 250 ps slower than their functional period. A delay defect that
fails only at 1 GHz is therefore not caught by capture. This is a limit of the grade's test
coverage.

The locked testbench and its case files run as they stand, with ``+period_ns=1.0`` on every
run, and the workload run's throughput reads 64.0 Gb/s. The collision run
(``test=apb,clear_collision``) clocks ``pclk`` at nine core periods, which is 111 MHz in the
grade's bench, above the interface's 100 MHz. That run checks function only.

Revision 3.1
============

Revision 3.1 makes both resets keep the promise of the crossings (Clocks, resets and modes)
and moves the scheduler's 12-bit flip count from shift group 0 to group 1, which the per-bump
group check of its placement needed. Function, cycle behaviour, ports and ``ID``
(0x4D46_0100, which the locked testbench reads) are those of revision 2.1, so software cannot
tell the revisions apart. The base, ECO 2 on the base's routed database and the 1 GHz grade
are laid out from revision 3.1's netlist with the same scripts, and the run record of
revision 3.1 in ``runs/`` gives the causes and the figures.
