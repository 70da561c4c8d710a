Chien width
===========

The Chien search width is the sizing parameter of the block: any width from 69
to 137 keeps the decode cadence at 4 cycles or less. It is set to come nearest
the planned 38,000 cells.

The first synthesis of the whole RTL (commit 42addc2, ``make synth``, flow
script flow/synth.tcl) gave 54,754 cells at width 72. After the fixes that
followed, the same RTL was synthesized at both ends of the choice:

.. list-table::
   :header-rows: 1

   * - width
     - cells
     - area with macros (um2)
     - run
   * - 72
     - 53,633
     - 2,210,000
     - ``make synth BUILD=build/w72 CHIEN_WIDTH=72``
   * - 69
     - 52,880
     - 2,210,000
     - ``make synth BUILD=build/w69 CHIEN_WIDTH=69``

Every width in the range exceeds 38,000 cells, so the smallest, 69, is the
nearest and is set as the top's default. With all 128 words of the read return buffer tracked (commit 0948b26) the
count at width 69 is 60,888 cells (run clock-tree-5, 0.549 mm2 of standard
cells). The cadence stays at 4 cycles
(69 x 4 = 276 positions, at least 274) and the decoder's latency at 9 cycles.
Most of the logic is the request path with its buffers and hazard table, the
decoder and the encoder, whose XOR trees the area-oriented mapping turns into
NAND networks. The planned figure was an estimate, and the locked limit of
76,000 cells, with its allowance of 1.5 times, leaves room.
