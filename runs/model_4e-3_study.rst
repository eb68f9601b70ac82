===========================================
Model study: rejection and demotion at 4e-3
===========================================

The design review found that rejecting decodes against frozen flags locks in miscorrections,
and the plan answered with the demotion rule (*Iterative decoding* in the specification). We
checked the specified decoding against plain iterative decoding, and against rejection
without demotion, on 10,000 blocks at a bit error rate of 4e-3, using the reference model::

    python3 model/study.py

The defaults are 10,000 blocks, rate 4e-3, seed 4000 and six processes. The run took 21 s.
Every block gets its own errors from NumPy's generator seeded with (4000, block), and all
three decoders see the same errors. Plain decoding uses the same BDD and the same limit of
8 half-iterations (ENGINES = 2), without rejection, demotion or the stall step. The decoder
works on syndromes alone, so the all-zero codeword stands in for any codeword, and a bit left
wrong is a one in the output.

Results
=======

The input bit error rate came out at 3.998e-3 (262 errors a block on average).

.. list-table::
   :header-rows: 1

   * - Decoder
     - Failed blocks
     - Blocks with errors left
     - Bits left wrong
     - Output BER
     - Mean half-iterations
   * - specified
     - 0
     - 0
     - 0
     - 0 (below 1.5e-9)
     - 3.35
   * - plain
     - 0
     - 0
     - 0
     - 0 (below 1.5e-9)
     - 2.55
   * - rejection without demotion
     - 5,794
     - 5,794
     - 53,537
     - 8.2e-5
     - 3.90

Blocks by the number of half-iterations they used (none used 0, 1 or 8):

.. list-table::
   :header-rows: 1

   * - Decoder
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - specified
     - 2,343
     - 1,861
     - 5,785
     - 11
     - 0
     - 0
   * - plain
     - 4,505
     - 5,451
     - 44
     - 0
     - 0
     - 0
   * - rejection without demotion
     - 2,343
     - 1,861
     - 335
     - 5,392
     - 10
     - 59

No block of any decoder made a stall step. Every failed block without demotion ended by the
no-progress rule.

Work per half-iteration of the specified decoding, over the blocks that ran it (a decode is
one issued codeword, a flip one bit inverted by an accepted decode, which is also one cross
syndrome update):

.. list-table::
   :header-rows: 1

   * - Half-iteration
     - Blocks
     - Mean decodes
     - Most decodes
     - Mean accepted
     - Mean rejected
     - Mean flips
     - Most flips
   * - 0
     - 10,000
     - 164.1
     - 193
     - 143.3
     - 1.26
     - 192.5
     - 244
   * - 1
     - 10,000
     - 63.3
     - 105
     - 57.4
     - 5.10
     - 64.1
     - 118
   * - 2
     - 7,657
     - 4.3
     - 21
     - 4.3
     - 0
     - 4.6
     - 27
   * - 3
     - 5,796
     - 9.1
     - 34
     - 9.1
     - 0
     - 9.3
     - 39
   * - 4
     - 11
     - 3.1
     - 4
     - 3.1
     - 0
     - 3.3
     - 6

Over all 33,464 half-iterations the mean was 70.5 decodes and 79.3 flips, and a block took
236.0 decodes and 265.5 flips in all.

What it shows
=============

At 4e-3 the specified decoding corrected every block, as plain decoding did, so the rejection
rule costs nothing at the planned rate. Without demotion 58% of the blocks failed, which
matches the review's 165 of 300, and every one of them was repaired by the demotion rule. The
demotion is therefore exercised in most ordinary blocks and not only in rare ones. The 5.1
rejected column decodes of half-iteration 1 are nearly all repairs of rows that miscorrected
in half-iteration 0 (we checked the first 300 blocks by hand, where 1,507 of 1,509 hit such a
row), and they go through in half-iteration 3. This is why the specified decoding
needs about 0.8 half-iterations more than plain decoding, and why 58% of its blocks use four.

For the hardware, the first half-iteration carries most of the work, 164 decodes with 1.17
cross updates each, so it issues at most 4 / 2.17 = 1.84 codewords a cycle on the four read
ports and takes at least 89 cycles. Half-iteration 1 has 63 decodes, and the last two have
under 35. No block needed more than five half-iterations against a limit of eight.

The run cannot show an output BER below about 1.5e-9 (6.6e8 bits), so it says nothing about
the error floor, which is what rejection and demotion are there for. A second run of the same
command at 7e-3 and 2,000 blocks (``--rate 7e-3 --blocks 2000``) left 4 blocks failed with six
bits wrong each, where plain decoding corrected all 2,000. In each of those blocks the six bits
lie in one column, locked into a weight-six word. Its demotion takes effect one half-iteration
after the block has stopped making progress elsewhere, so the no-progress rule ends decoding
first (after six half-iterations in all four blocks).
