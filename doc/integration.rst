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

``core_clk`` (148.5 MHz) and ``cfg_clk`` (50 MHz) are asynchronous, and each has its own tree from its pin.
The register tree of ``core_clk`` starts behind four buffers beside the pin. A separate branch from the same pin clocks the seven SRAMs: a tap beside the pin, one driver for each column of weight SRAMs and a leaf buffer beside each SRAM's clock pin.
The SRAMs therefore lead the registers, which the SRAM inputs' hold and the read paths need.
The figures below were measured by ``make check-final`` on the release 1.0 layouts, with each corner's parasitics extracted as for the hand-off views. The ECO of release 1.1 adds six registers to the tree, and its insertion figures lie within 11 ps of these. They agree with the sign-off command's own clock figures within 2 ps for ``core_clk`` and 7 ps for ``cfg_clk``. Insertion is from the pin to the register clock pins; the port-register window is the spread of the port registers of every stream about the mean arrival of all registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion, min, mean, max (ns)
     - SRAM clock pins against the register mean (ns)
     - Port registers against the mean (ns)
     - ``cfg_clk`` insertion, mean (ns)
   * - slow, 1.08 V, 125 C
     - base 1.885, 1.974, 2.088; k5 1.869, 1.955, 2.034
     - base -1.626 to -1.059; k5 -1.612 to -1.106
     - base -0.089 to +0.050; k5 -0.074 to +0.059
     - base 0.851; k5 0.894
   * - typical, 1.2 V, 25 C
     - base 1.191, 1.250, 1.368; k5 1.192, 1.245, 1.301
     - base -1.030 to -0.647; k5 -1.028 to -0.698
     - base -0.059 to +0.046; k5 -0.052 to +0.042
     - base 0.536; k5 0.567
   * - fast, 1.32 V, -40 C
     - base 0.803, 0.842, 0.951; k5 0.810, 0.845, 0.889
     - base -0.693 to -0.417; k5 -0.699 to -0.470
     - base -0.038 to +0.039; k5 -0.035 to +0.030
     - base 0.356; k5 0.379

The scale SRAM, whose leaf hangs from the tap, leads most; the weight SRAMs at the north edge least.
At the typical corner, where sign-off holds register clock pins to 150 ps, the worst clock-pin slew of either revision is 70 ps at the registers, 124 ps at the clock gates and 32 ps at the SRAMs, and at the slow corner 109 ps, 184 ps and 47 ps.
``make check-final`` reports these for every corner and mode, and fails where an SRAM clock pin exceeds 150 ps at any corner.
The hand-off timing models carry these latencies, and the chip's tree must allow for them.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through two-stage synchronizers inside the block.
Each must stay low for at least four cycles of both clocks, 80 ns at the nominal clocks.
``test_mode`` is static. In scan shift both resets are held high.

Power
-----

The supply pins are the upright TopMetal1 stripes of ``VDD`` and ``VSS``, 2.2 um wide at a pitch of 75.6 um, and the TopMetal1 ring. Both SRAM supplies, ``VDD!`` and ``VDDARRAY!``, are on ``VDD``.
The chip joins the stripes from level TopMetal2 straps. The static IR drop was judged with the block fed only where such straps cross the stripes, at the feed points listed in the sign-off configuration (``signoff/wce.power.toml``, written by ``make feed-points``).
These feed points assume the straps of each net at a pitch of 150 um, the lowest ``VDD`` strap 75 um and the lowest ``VSS`` strap 150 um above the bottom edge of the core. A chip whose straps lie otherwise must judge the drop again with its own points.
At the sign-off workload's power at the typical corner (44.5 mW in the base revision, 45.7 mW in the second), the block's own grid drops 0.112% on ``VDD`` and 0.077% on ``VSS`` in the base revision, and 0.084% and 0.074% in the second (run record *Sign-off of both revisions*).
That is under a twentieth of the 2.5% that the requirements allow per rail. The chip's own drop up to the feed points adds to it, so the chip's grid and package may take up to 2.38% on each rail.
The chip keeps its own TopMetal2 lines 5 um apart where one is wider than 5 um and they run side by side for over 50 um.

Scan
----

All flip-flops are on 16 chains, stitched by location after a first global placement. Chains 0 to 14 are clocked by ``core_clk`` and hold 443 or 444 flip-flops each; chain 15 is clocked by ``cfg_clk`` and holds 291. No chain crosses a clock domain, so no lockup latch is needed.
From release 1.2 the spare flip-flops are on the chains of their clocks too, which then hold 444 to 456 flip-flops (chain 15 holds 297 in the base revision).
Chain ``N`` runs from ``scan_in[N]`` to ``scan_out[N]`` on the west edge. Both clocks shift at 25 MHz.
``scan_en`` high selects the scan inputs and opens every clock gate. ``test_mode`` high takes the resets past their synchronizers.
``make check-scan`` shifts a pattern through every chain of the routed netlist.

Left to the chip
----------------

The block draws nothing on TopMetal2, so the straps and their spacing are the chip's.
Metal density is not checked at block level, and metal fill and its density are left to the chip. From release 1.2 the fill holds about 1.1 nF of decap between ``VDD`` and ``VSS`` (*Specification*, section Decap); releases 1.0 and 1.1 are filled with plain filler cells.
The block's seven SRAMs are the kit's, unrotated (R0 and MX), with their BIST ports tied off.

Revisions
---------

The base revision and the second revision (5x5 mode) have the same outline, pins, power grid, macro places and hand-off formats, so either can be placed in the same slot of the chip.
``make check-pins`` compares the two routed layouts and fails on any difference in outline or in a pin's name, layer or rectangle.
The ``ID`` register reads revision 1 or 2.

Release 1.1 of each revision is its release 1.0 layout with a functional ECO, so its outline, pins, power grid, macro places and every release 1.0 cell stay where they were, and a chip floorplanned with release 1.0 takes release 1.1 unchanged.
``make check-eco-pins`` compares the two release 1.1 layouts, and each with its release 1.0 layout.
Software sees the change at the load port only (*Interface*, section Release 1.0). The ``ID`` register does not tell releases 1.0 and 1.1 apart.

Release 1.2 of each revision is made in two steps on its release 1.1 layout. The base-layer step adds the spare cells (*Specification*, section Spare cells), decap in the fill and the release field of ``ID``, and moves no release 1.1 cell. The metal-only step then fixes F1 (*Interface*, section Commit) from the spare cells and sets the metal release to 1. It changes no cell and nothing below Metal1, so every base layer of release 1.2 is that of the base-layer step.
``ID`` reads 0x5743_1101 (base) or 0x5743_1102 (second) in release 1.2, and ``[11:8]`` counts later fixes made in metal alone (*Interface*, section Release values of ``ID``).
``make check-r12-pins`` compares the two release 1.2 layouts, and each with its release 1.1 and 1.0 layouts.

A later fix in metal takes the spare cells. Each group of the plan holds every spare type, every standard cell lies within 150 um of a group, and the groups near the load and control units hold several times the cells of the release 1.1 change. The spare flip-flops are clocked and on the scan chains, so a fix keeps full scan, and each sits on a clock leaf without a gate. ``reports/spare_flops.rpt`` of the base-layer step lists each flip-flop with its clock and leaf.

Programming
-----------

A pass is set up by loading its kernels and scales over the load port, writing the pass configuration registers and writing ``COMMIT``.
The next pass can be committed while a pass runs. It is taken at that pass's end. Its kernels go into the other half, and its scales into slots that the running pass does not use.
*Interface* gives the registers, the formats, and the outcome of every request that meets another on one resource.

Views
-----

``make r12-handoff`` builds the views of release 1.2 for one revision (``REV=base`` or ``REV=k5``) from its metal-only layout into ``build/handoff-r12-b-REV``, with the reports beside them. ``make eco-handoff`` builds those of release 1.1 into ``build/handoff-eco-REV``, and ``make handoff`` those of release 1.0 into ``build/handoff-REV``.
``make pin-order`` writes *Pins* from the routed layout.
Each timing view comes from a session of its own, with one corner loaded, so that the fast model carries the fast corner's clock to output.
The models hold nominal delays, without the block's derates, and count no driving cell into their arcs: a fast model written from the functional constraints without their ``set_driving_cell`` was byte-identical to the view (run record *Hand-off timing models and the bench across simulators*). The chip's own derates and drive apply to them.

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
     - one extraction with the platform's rules and the LEF's via resistance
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

Every via layer is extracted with the resistance of the technology LEF (20 ohm a cut from Via1 to Via4), where the platform's RC script leaves a tenth of it in the database for the placement estimates.
Timed with the Liberty files that sign-off reads, one corner a session, the hand-off extraction and the sign-off command's extraction of the release 1.0 layouts give these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, hand-off
     - Base, sign-off
     - Second, hand-off
     - Second, sign-off
   * - Worst setup slack, slow corner (ns)
     - 0.597
     - 0.595
     - 0.347
     - 0.400
   * - Worst hold slack, fast corner (ns)
     - 0.105
     - 0.105
     - 0.105
     - 0.102
   * - Total capacitance, nominal (pF)
     - 506.9
     - 491.9
     - 540.8
     - 525.4
   * - Total resistance (kohm)
     - 9472
     - 9514
     - 9679
     - 9722

The hand-off parasitics give a worst setup slack within 55 ps of sign-off's, never more than 5 ps above it, and a worst hold slack within 5 ps. Total resistance agrees within 0.5%.
The total capacitance is 3% higher. A fit over every net of the base layout puts about 0.07 fF at each connected cell pin, which sign-off's extraction does not count, so the hand-off parasitics are the more pessimistic, mostly on short nets (run record *ECO of release 1.1*).

The timing views time the standard cells with the flow platform's Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``), which is the copy that sign-off reads, with a single capacitance for each input pin.
The SRAMs are timed with the kit's Liberty. Sign-off reads the platform's SRAM files with their one malformed ``max_capacitance`` mended, and the result is the kit's file byte for byte.
The views of releases 1.0 and 1.1 were built with the kit's standard cell Liberty, whose input pins have a capacitance range, and read 0.13 ns (base) and 0.25 ns (second) less setup slack than sign-off at the slow corner.
``HANDOFF_LIBERTY=kit`` rebuilds those views, identical to what the release 1.1 scripts build but for the provenance comment of the timing models.
On the release 1.1 ECO layouts, the views and sign-off give these worst slacks (run record *Hand-off views on sign-off's Liberty*):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Base setup, views (sign-off), ns
     - Base hold
     - Second setup
     - Second hold
   * - func, slow
     - 0.261 (0.293)
     - 0.355 (0.358)
     - 0.307 (0.383)
     - 0.353 (0.354)
   * - func, typical
     - 1.905 (1.923)
     - 0.205 (0.204)
     - 1.979 (1.992)
     - 0.204 (0.204)
   * - func, fast
     - 2.481 (2.491)
     - 0.100 (0.105)
     - 2.536 (2.544)
     - 0.105 (0.102)
   * - shift, slow
     - 3.943 (3.959)
     - 0.355 (0.358)
     - 4.098 (4.114)
     - 0.354 (0.354)
   * - shift, typical
     - 5.005 (5.014)
     - 0.205 (0.204)
     - 5.098 (5.106)
     - 0.204 (0.204)
   * - shift, fast
     - 5.596 (5.601)
     - 0.100 (0.105)
     - 5.653 (5.658)
     - 0.105 (0.102)

Every figure lies within 18 ps of sign-off's except setup in the functional mode at the slow corner, which the views read 32 ps (base) and 76 ps (second) low.
That difference is the extraction alone. With sign-off's parasitics in place of the hand-off SPEF, the same views give sign-off's worst setup and hold slack within 1.1 ps at the slow corner.
Both worst paths end at the load unit's ECO logic (``u_wmem.pin_enable[3]`` and ``u_load.wm_wr_valid[0]``), where small cells drive long nets, so the extra capacitance of about 0.085 fF at each cell pin costs up to 16 ps a stage and 74 ps over the 22 stages of the second revision's path.
The hand-off parasitics are the more pessimistic, so the chip times these paths on the safe side.
On the release 1.2 layouts the views read functional setup at the slow corner 71 ps (base) and 100 ps (second) below sign-off's +0.306 and +0.364 ns, and every other figure within 20.1 ps. With sign-off's parasitics the same views give sign-off's worst setup slack within 0.8 ps (run record *Release 1.2*).

Every view rests on SRAM timing characterized at its own corner, so none is an estimate. The SRAMs' fast Liberty is at -55 C where the cells are at -40 C.
The timing models leave out exceptions given with ``-to`` or ``-through``, so they time ``scan_out`` as an ordinary output. They carry the latency of the block's clock trees, which the chip's trees must allow for.

The hand-off constraints stand alone. They source no helper, and their clocks are propagated.
Each holds a table of the mean clock arrival at the block's registers, early and late, at each corner, measured on the routed block.
The variable ``wce_corner`` picks the row and is the slow corner unless it is set before the file is read.
Port delays count from that arrival, as the project's constraints count from a register near the mean.
An input's delay adds the late arrival for setup and the early one for hold. An output's delay takes off the early arrival for setup and the late one for hold.
Every exception of the project's constraints is kept with its comment.
The project's constraints name a reference register, whose clock path partly coincides with that of each port register, and so they credit the outputs with clock reconvergence pessimism.
The hand-off constraints give no such credit, since the chip's capturing register shares none of the block's tree. A credit for the shared part of the block's tree would let an output pass that the chip, timing its own capture clock, finds late.
Outputs therefore show less slack with the hand-off constraints, by at most the spread between early and late arrival. Inputs agree within 10 ps, and paths inside the block are timed alike.
The credit left out is largest at the slow corner, taken over every output, both modes and setup and hold:

.. list-table::
   :header-rows: 1

   * - Corner
     - Against the project's constraints, base and second (ps)
     - Against sign-off, base and second (ps)
   * - slow, 1.08 V, 125 C
     - 105, 123
     - 203, 200
   * - typical, 1.2 V, 25 C
     - 80, 70
     - 128, 127
   * - fast, 1.32 V, -40 C
     - 45, 63
     - 86, 86

The first column is the reconvergence credit of the shared clock path, as the router's timer reads the project's constraints on the same parasitics.
Sign-off reads more, because its timer takes the reference register's clock arrival on the side of the data, late for setup and early for hold, and so credits the outputs with the whole early-to-late spread of the reference's clock path.

Reports
-------

The reports stand in ``reports/`` beside the views, one session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``timing-MODE-CORNER.rpt``
     - on the netlist, parasitics and hand-off constraints alone: the worst setup and hold slack of each path group and the worst slack of each port interface against its budget, each beside the same figure with the project's constraints on the routed block; the largest clock credit left out at any single output; the five worst endpoints of each group, the worst path of each group in full, and the timer's check of the constraints
   * - ``ir-MODE-CORNER.rpt``
     - the worst static drop on ``VDD`` and on ``VSS`` at a cell's supply pin, with its place and the average drop, and the power that it was computed with
   * - ``ir-NET-MODE-CORNER.vsrc``
     - the sources of that analysis, one for each feed point

A timing report fails the build where an input's slack differs from the project's by more than 10 ps, where any figure is better than the project's by more than 10 ps, or where an output or a path group is worse by more than the spread between early and late arrival and 10 ps.
The drop is computed with the feed points of the sign-off configuration as the only sources. Each is a square of its stripe's width on TopMetal1, the top layer of both supply nets, where the solver places its sources.
Its power comes from the Liberty files with the timer's default switching activity in the report's mode, not from a workload, so the drop differs from sign-off's, which is judged at the workload's power.
``handoff-summary.txt`` lists each view with its size and the key figures of every report, and ``make handoff`` fails if any view or report is missing or empty, or any session fails.
Where ``HANDOFF_SIGNOFF`` names the ``report.json`` of a sign-off run on the same layout, the summary also sets the worst setup and hold slack of every mode and corner beside sign-off's. ``make r12-handoff`` and ``make eco-handoff`` take that of their release's sign-off run when it exists.
