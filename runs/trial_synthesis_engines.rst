=============================================
Trial synthesis at one, two and three engines
=============================================

The specification sets ENGINES after the first synthesis: the value that brings the cell
count nearest 48,000 among those that the issue rate justifies. We synthesized the whole
block at each value (slow corner, RVT and LVT, the functional constraints, registers kept)
and measured the issue rate with the decode core's unit testbench on the same 100 blocks at
4e-3 (seed 81). The case files and the script of that measurement were not kept, so it
cannot be repeated from the repository. Since release 1.0.1, ``make unit-decode-core``
generates the bench's cases from the model, but it runs 43 fixed blocks, not those 100.

First pass (commit ace5f0e, before the update network was rebuilt)
==================================================================

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
   * - 1
     - 79,721
     - 12,077
   * - 2
     - 111,360
     - 12,367
   * - 3
     - 143,907
     - 13,714

About 32,000 cells came with every engine, almost all in the update network, which kept one
entry for every word of the cross dimension and merged each engine result into it through a
256-way decode. The update network was rebuilt around queues of 32 entries that hold the
word, the half and the codeword index, and the scheduler lost its separate conflict vector.

Current RTL (commit e4f750c)
============================

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
     - Area (um2)
     - Synthesis slack estimate (ps)
     - Mean decode (cycles)
     - First half-iteration (cycles for 164 decodes)
   * - 1
     - 58,318
     - 8,469
     - 17,564
     - -334
     - 358.7
     - 198.3
   * - 2
     - 62,114
     - 8,750
     - 17,948
     - -161
     - 352.2
     - 197.2
   * - 3
     - 74,056
     - 10,332
     - 19,679
     - -203
     - 358.0
     - 199.6

The issue rate is the same at every value. The two flip queues, which take a read and a write
of a single-port macro for each flip, set the pace (about one flip a cycle for the pair), so
a third engine only waits. A third engine is therefore not taken.

One engine would be nearest 48,000 cells, but the half-iteration limit is 4 x ENGINES. With
the model at ENGINES = 1 (limit 4), 5 of 3,000 blocks at 4e-3 (seeds 4000, 0 to 2,999) were
left with errors, while at ENGINES = 2 (limit 8) the 10,000-block study left none; 11 of those
blocks needed a fifth half-iteration. ENGINES = 2 is the smallest value at which the decoder
meets its error-rate purpose, and it stays the design's value.

The count is above the planned 48,000 cells. The remaining size is in the scheduler (about
18,000 cells, most of it per-bit logic of the 1,792 flag, mark and protect bits), the update
network (about 12,000) and the front end (about 10,000). It is within the size check of the
locked limits (1.5 times the planned 96,000 cells).
