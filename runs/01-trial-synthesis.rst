Trial synthesis and the lane count
==================================

Synthesis at the slow corner (1.08 V, 125 C) with the layer views, registers kept, and sg13g2_slgcp_1 freed for clock gating.
Counts are cells of the synthesized netlist by unit, from ``make synth`` (``build/synth/counts.txt``).

The first full RTL (commit 57b5bf6, 12 lanes) gave 54,422 cells, 52,034 without buffers and ties.
The input transform alone took 16,766 cells against the plan's 6,500, because it had 36 requantizers and a 3:1 group selection of the V register in front of the lanes.
The product array takes one bin group a cycle, so the requantizers were shared over the step's cycles (commit f31cb99): the unit fell to about 8,700 cells and the selection left the product path.

.. list-table::
   :header-rows: 1

   * - Unit
     - 12 lanes, f31cb99
     - 9 lanes, 8dfb42d
   * - input transform
     - 8,759
     - 8,454
   * - product array
     - 7,214
     - 5,812
   * - drain bank
     - 1,811
     - 1,824
   * - rescale
     - 4,011
     - 3,990
   * - output transform and result FIFO
     - 17,773
     - 17,833
   * - loader
     - 2,527
     - 2,496
   * - memory control, pass control, registers, crossings, top
     - 2,626
     - 2,633
   * - total
     - 44,721
     - 43,042
   * - without buffers and ties
     - 43,343
     - 41,616
   * - registers (behind clock gates)
     - 6,919 (5,541)
     - 6,799 (5,421)
   * - clock gates (instantiated)
     - 301 (29)
     - 287 (29)

Both counts lie far above the planned size of about 31,500 cells. The lane count moves the total by 1,700 cells, or 4%.
What makes up the excess is the output transform (17,800 cells against the plan's 8,000: four 25 x 16 channel multipliers without adder cells, and 16 row sums of 25 bits) and the input transform (8,500 against 6,500).
Following the rule for the trial, the lane count nearer 31,500 was taken: ``LANES`` is 9. A kernel step then takes four cycles, and the throughput is 36 multiply-accumulates a cycle, below the requirements' planned 48 but inside the 9 to 18 lanes that they accept.
No function was cut or padded to move the count.

Before any repair, the synthesis timing report (estimated wires, ideal clocks) showed the rescale product at -0.95 ns, the input transform's column sums at -0.87 ns, the output transform's row sums at -0.72 ns and the products at -0.51 ns. Every one of these groups met the clock at placement after repair (see the nine-lane flow record).

Figures: commit 8dfb42d, ``make synth``.
