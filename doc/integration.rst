Integration notes
=================

The block ``wce`` is delivered flat, as one hard macro of 1806 x 1204 um, in IHP SG13G2.
It uses Metal1 to Metal5 for signals and TopMetal1 for its supply, and draws nothing on TopMetal2.

Outline and pins
----------------

The die is a 3:2 rectangle with its long edge south, facing the line buffer.
The south edge carries the 235 stream pins on Metal2, from west to east in the order of ``flow/pins_south.txt``: the load port, the tile port, ``core_clk`` and ``core_rst_n``, then the result port.
The west edge carries the register port, ``cfg_clk``, ``cfg_rst_n``, ``test_mode``, ``scan_en`` and the 16 scan chain pairs on Metal3, below the SRAM columns.
Both revisions have the same outline and the same pin positions.

Every output is driven from a flip-flop through a port buffer, and every input but ``res_ready`` reaches a flip-flop through a port buffer only.
The port budgets that the block was closed against are those of the constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, each way
   * - ``tile_*``
     - ``core_clk``
     - 2.7 ns
   * - ``load_*``
     - ``core_clk``
     - 3.4 ns
   * - ``res_*``
     - ``core_clk``
     - 3.0 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 10 ns
   * - all, in scan shift
     - both at 25 MHz
     - 10 ns

Budgets count from the mean clock arrival at the block's port registers. Inputs are driven by sg13g2_buf_4 and outputs see 10 fF.

Clocks and resets
-----------------

``core_clk`` (148.5 MHz) and ``cfg_clk`` (50 MHz) are asynchronous. The block's own trees start at their pins. The scale and weight SRAMs are clocked from a tap beside the root of the core tree, ahead of the register sinks.
``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through synchronizers inside the block. Each must stay low for at least four cycles of both clocks.
``test_mode`` is static. In scan shift both resets are held high.

Power
-----

The supply pins are the upright TopMetal1 stripes of ``VDD`` and ``VSS``, 2.2 um wide at a pitch of 75.6 um, and the TopMetal1 ring.
The chip joins them from level TopMetal2 straps. The static IR drop was judged with the block fed where such straps cross the stripes, at the feed points listed in the sign-off configuration.
These feed points assume the straps of each net at a pitch of 150 um, the lowest ``VDD`` strap 75 um and the lowest ``VSS`` strap 150 um above the bottom edge of the core.
The chip keeps its own TopMetal2 lines 5 um apart where one is wider than 5 um and they run side by side for over 50 um.
Both SRAM supplies, ``VDD!`` and ``VDDARRAY!``, are on ``VDD``.

Scan
----

All flip-flops are on 16 chains. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``cfg_clk``, each with at most 500 flip-flops, so no chain crosses a clock domain and no lockup latch is needed.
``scan_en`` high selects the scan inputs and opens every clock gate. ``test_mode`` high takes the resets past their synchronizers.

Programming
-----------

A pass is set up by loading its kernels and scales over the load port, writing the pass configuration registers and writing ``COMMIT``.
The next pass can be committed while a pass runs. It is taken at that pass's end. Its kernels go into the other half, and its scales into slots that the running pass does not use.
*Interface* gives the registers, the formats, and the outcome of every request that meets another on one resource.

Views
-----

``make handoff`` writes the GDS, the LEF abstract, Liberty timing views for the slow, typical and fast corners, the netlist, the SPEF at nominal RC and the SDC of each mode into ``build/handoff``.
