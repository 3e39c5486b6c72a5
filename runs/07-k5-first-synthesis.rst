First synthesis of the second revision
======================================

The RTL of commit ee7c0e5 was synthesized with ``REV=base`` and ``REV=k5`` (``make synth``, counts by unit in ``build/synth-REV/counts.txt``).
The base revision's netlist is the same byte for byte as that of commit c6c91ae, before the 5x5 mode was added, so the drop leaves the base logic and its unit counts unchanged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Second revision cells
     - Change
     - Logic cells, without buffers
   * - input transform
     - 8,402
     - 8,986
     - +584
     - 8,162 to 8,707 (+545)
   * - output transform
     - 17,831
     - 18,100
     - +269
     - 17,478 to 17,773 (+295)
   * - registers
     - 779
     - 782
     - +3
     - one flip-flop, ``KERNEL5``
   * - all other units
     - 16,216
     - 16,220
     - +4
     - buffering only, each unit within 40 cells
   * - total
     - 43,228
     - 44,088
     - +860
     - 41,868 to 42,739 (+871)

Cell area grows from 1,204,822 to 1,213,656 um2 (+0.73%), the SRAMs included. Registers grow from 6,937 to 6,938.

The requirements estimate the drop at about 2,500 instances. It came out at 860, because ``BT5`` is ``BT`` with its columns reversed and rows 0 and 5 exchanged: the 5x5 input transform turns the tile by 180 degrees on its way into the 3x3 adders and exchanges transformed rows and columns 0 and 5, so it costs multiplexers (+584 cells) instead of a second adder tree.
The 2x6 output transform keeps the 2x2 tile in the first row of the 3x3 row sums and changes only their coefficients and the issue point (+269 cells). Nothing was padded or cut.

Synthesis estimated the clock met with 0.20 ns to spare in the second revision and 0.26 ns in the base.
The placed second revision fills 52.5% of the core outside the SRAMs by the specification's definition, against 52.0% for the base (51.4% before the SRAM input registers), so the same outline serves it with room to spare.
Equivalence of each revision's netlist with its own RTL was proven.
