=========================
Update merging, not built
=========================

The plan's update network merges updates to one syndrome word, and the specification said that
an update whose word is still in the read-modify-write pipeline takes the value being written.
The RTL did neither in every case. Each accepted flip is an entry and a read-modify-write of its
own, and the head of a queue waits while its word is in the write stage, since a read in the
cycle of a write returns the old contents and the value is forwarded only from the write stage
to the modify stage. A queue whose entries all go to one word therefore writes two updates in
four cycles, and one that alternates between two words of its macro writes two in three.

The case that shows it is a block whose column half-iteration sends every cross update to one
syndrome macro: errors at (20, c) and (36, c) for c = 0 to 254, with the stall step off. Rows 20
and 36 fail in half-iteration 0, and each of the 255 column decodes of half-iteration 1 flips
both rows, so syndrome macro 0 gets two updates per decode, to words 34 and 36. With rows 20 and
37 the updates go to macros 0 and 1 instead.

Test
====

The decode core unit testbench gained both blocks, each with the window of a block sent back to
back and with a later last beat (``tb/README.rst``). The flip queues allow at least 141 decodes in
the first 300 cycles of half-iteration 1 and a last decode within 527 cycles of the first. On
the RTL of release 3.0 (commit 18b87e5, two engines):

.. code-block:: text

   FAIL updates_one_macro: 2 differences; ... second_half_window_decodes=102 second_half_issue_span=794
       half-iteration 1 issued 102 decodes in its first 300 cycles, the flip queues' pace gives at least 141
       half-iteration 1 issued its last decode 794 cycles after its first, the flip queues' pace gives at most 527
   FAIL updates_one_macro_late: 29 differences; ... status 1d074022, model 1fe80021 ... cut_index=232, flips=464

.. list-table:: Issue pace of half-iteration 1, decodes in its first 300 cycles / cycles from its first to its last decode
   :header-rows: 1

   * - Engines
     - Rows 20 and 36
     - Rows 20 and 37
   * - 1
     - 104 / 791
     - 161 / 499
   * - 2
     - 102 / 794
     - 156 / 516
   * - 3
     - 102 / 797
     - 152 / 525

Candidate
=========

A candidate update network was written and measured, and not committed:

* No wait. The head is taken whenever issue leaves the port free. If its word is in the write
  stage, it takes that stage's flags, and for the same half it adds the value being written to
  its change, so that the old contents that the macro returns are not used. This needs no flop.
* Merging. The updates of one cycle to one codeword are queued next to each other, and the head
  takes up to ENGINES consecutive entries of one word and half at refill, holding the sum of
  their parity-check columns (17 bits instead of the 8-bit index, and a merge count). The
  credits still count one per update.

.. list-table:: Synthesis of the candidate (cells and registers from the synthesis summary)
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
   * - release 3.0
     - 46,937
     - 8,777
   * - candidate
     - 51,387
     - 8,817
   * - candidate with merging off (no wait only)
     - 46,261
     - 8,817

Most of the 4,450 cells are the three extra column lookups of each macro's head and a second
read multiplexer of the banks. With the candidate the block with rows 20 and 36 issued 170
decodes in 300 cycles and was corrected (0x1FE8_0021, 510 flips) with its last beat in cycle
1,208, and the block with rows 20 and 37 issued 169. At one and three engines both blocks were
corrected as well.

Why it stays out
================

The locked top-level testbench fails with the candidate, in both grades' function runs:

.. code-block:: text

   cut block 2: status 10e80052, expected 10e73052

Cut block 2 is the loaded block of the ``cut`` case (a 3 x 3 stall rectangle with random errors
at 4e-3) with a 550-cycle gap before its last beat. Half-iteration 3 drains two cycles sooner, so
half-iteration 4 starts in decode cycle 377 instead of 379 and row 230, the last of its three
active rows, is issued before the window closes: the cut point moves from (5, 230, 0) to
(5, 256, 0) with the same 270 flips. Each half of the candidate moves it alone, with the same
status. The locked case holds the cut point of the RTL without merging, and the specification
requires an RTL change to keep the locked testbench, so the update network is unchanged. The
decode core unit testbench lists its two failing blocks as misses (``update_merging`` in
``signoff/pending``), and the specification's flow control section gives the pace that the
design has.

What was not done: a form of merging that keeps every cut point of the locked cases was not
looked for, and the candidate's cell count was not brought down.
