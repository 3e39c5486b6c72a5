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
*Pins* lists every pin by edge and order, with its layer and position, and the supply pins.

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

Budgets count from the mean clock arrival at the block's registers. Inputs are driven by sg13g2_buf_4 and outputs see 10 fF.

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

``make handoff`` builds the views of one revision (``REV=base`` or ``REV=k5``) from its routed layout into ``build/handoff-REV``, with the reports beside them.
``make pin-order`` writes *Pins* from the routed layout.
Each timing view comes from a session of its own, with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Corner and mode
   * - Layout
     - ``wce.gds``
     - the routed block's GDS
     - all
   * - Netlist
     - ``wce.v``
     - the routed netlist, with the clock trees, scan chains and repair buffers
     - all
   * - Abstract
     - ``wce.lef``
     - the router's abstract, each used layer blocked over the whole die, with an opening around each pin as wide as the layer's spacing
     - all
   * - Timing model
     - ``wce_slow_1p08V_125C.lib``, ``wce_typ_1p20V_25C.lib``, ``wce_fast_1p32V_m40C.lib``
     - the block's timing model, written with the corner's parasitics and the hand-off constraints of the functional mode
     - functional, one corner each
   * - Parasitics
     - ``wce_slow_1p08V_125C.spef``, ``wce_typ_1p20V_25C.spef``, ``wce_fast_1p32V_m40C.spef``
     - one extraction with the platform's rules
     - max, nominal and min RC
   * - Constraints
     - ``wce_func.sdc``, ``wce_shift.sdc``
     - written from the project's constraints and the routed block by ``flow/handoff_sdc.tcl``
     - one mode each, every corner

The abstract has the outline, the signal pins on Metal2 and Metal3, the supply pins on TopMetal1 and obstructions on Metal1 to Metal5 and TopMetal1, which also cover every SRAM.
It has nothing on TopMetal2. ``make handoff`` fails if any of these is missing.

The platform's extraction rules hold a single, nominal model.
``wce_typ_1p20V_25C.spef`` is that extraction. The max RC of ``wce_slow_1p08V_125C.spef`` and the min RC of ``wce_fast_1p32V_m40C.spef`` are the same extraction with every capacitance scaled by 1.12 and 0.88 through the file's ``C_UNIT``, and resistance kept nominal.
This is the spread of the kit's other rule sets about their own nominal, and sign-off times the block with the same parasitics.

Every view rests on SRAM timing characterized at its own corner, so none is an estimate. The SRAMs' fast Liberty is at -55 C where the cells are at -40 C.
The timing models leave out exceptions given with ``-to`` or ``-through``, so they time ``scan_out`` as an ordinary output. They carry the latency of the block's clock trees, which the chip's trees must allow for.

The hand-off constraints stand alone. They source no helper, and their clocks are propagated.
Each holds a table of the mean clock arrival at the block's registers, early and late, at each corner, measured on the routed block.
The variable ``wce_corner`` picks the row and is the slow corner unless it is set before the file is read.
Port delays count from that arrival, as the project's constraints count from a register near the mean.
An input's delay adds the late arrival for setup and the early one for hold. An output's delay takes off the early arrival for setup and the late one for hold.
Every exception of the project's constraints is kept with its comment.
The project's constraints name a reference register, whose clock path partly coincides with that of each port register, and so they credit the outputs with clock reconvergence pessimism.
The hand-off constraints give no such credit, since the chip's capturing register shares none of the block's tree. Outputs therefore show less slack with them, by at most the spread between early and late arrival. Inputs agree within 10 ps, and paths inside the block are timed alike.

Reports
-------

The reports stand in ``reports/`` beside the views, one session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``timing-MODE-CORNER.rpt``
     - on the netlist, parasitics and hand-off constraints alone: the worst setup and hold slack of each path group and the worst slack of each port interface against its budget, each beside the same figure with the project's constraints on the routed block; the five worst endpoints of each group, the worst path of each group in full, and the timer's check of the constraints
   * - ``ir-MODE-CORNER.rpt``
     - the worst static drop on ``VDD`` and on ``VSS`` at a cell's supply pin, with its place and the average drop, and the power that it was computed with
   * - ``ir-NET-MODE-CORNER.vsrc``
     - the sources of that analysis, one for each feed point

A timing report fails the build where an input's slack differs from the project's by more than 10 ps, where any figure is better than the project's by more than 10 ps, or where an output or a path group is worse by more than the spread between early and late arrival and 10 ps.
The drop is computed with the feed points of the sign-off configuration as the only sources. Each is a square of its stripe's width on TopMetal1, the top layer of both supply nets, where the solver places its sources.
Its power comes from the Liberty files with the timer's default switching activity in the report's mode, not from a workload, so the drop differs from sign-off's, which is judged at the workload's power.
``handoff-summary.txt`` lists each view with its size and the key figures of every report, and ``make handoff`` fails if any view or report is missing or empty, or any session fails.
