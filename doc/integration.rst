Integration notes
=================

The block ``wce`` is delivered flat, as one hard macro of 1806 x 1204 um (releases 1.0 to 1.2.2) or of 1620 x 1080 um (releases 2.0 to 2.2, the compact derivative, in `Compact derivative`_, `Release 2.1`_ and `Release 2.2`_), in IHP SG13G2.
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
The figures below were measured by ``make check-final`` on the release 1.2 layouts, with each corner's parasitics extracted by the flow's extraction (run record *Release 1.2.1*). Insertion is from the pin to the register clock pins; the port-register window is the spread of the port registers of every stream about the mean arrival of all registers.
The earliest registers of ``core_clk`` are spare flip-flops of release 1.2. Nine of them in the base revision and ten in the second have a leaf buffer of their own on the SRAM branch, which was the nearest branch with room, so they lead the register tree as the SRAMs do (``spare_41_flop0`` and ``spare_63_flop0`` lead most). A later metal fix that takes one of these flip-flops must be timed with that lead.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion, min, mean, max (ns)
     - SRAM clock pins against the register mean (ns)
     - Port registers against the mean (ns)
     - ``cfg_clk`` insertion, mean (ns)
   * - slow, 1.08 V, 125 C
     - base 0.826, 1.984, 2.157; k5 0.367, 1.999, 2.148
     - base -1.635 to -0.882; k5 -1.631 to -0.972
     - base -0.084 to +0.048; k5 -0.103 to +0.113
     - base 0.861; k5 0.903
   * - typical, 1.2 V, 25 C
     - base 0.550, 1.257, 1.379; k5 0.234, 1.274, 1.361
     - base -1.036 to -0.523; k5 -1.040 to -0.596
     - base -0.056 to +0.045; k5 -0.072 to +0.077
     - base 0.542; k5 0.572
   * - fast, 1.32 V, -40 C
     - base 0.393, 0.846, 0.959; k5 0.159, 0.866, 0.938
     - base -0.697 to -0.321; k5 -0.707 to -0.385
     - base -0.037 to +0.038; k5 -0.050 to +0.056
     - base 0.359; k5 0.382

The scale SRAM, whose leaf hangs from the tap, leads most; the weight SRAMs at the north edge least.
At the typical corner, where sign-off holds register clock pins to 150 ps, the worst clock-pin slew is 80 ps (base) and 144 ps (second) at the registers, 125 and 141 ps at the clock gates and 32 ps at the SRAMs, and at the slow corner 123 and 175 ps, 185 and 171 ps, and 48 ps.
The second revision's worst register slew is at a spare flip-flop's clock pin (sign-off's own clock check reads 141.8 ps at ``spare_37_flop0``).
``make check-final`` reports these for every corner and mode, and fails where an SRAM clock pin exceeds 150 ps at any corner.
The hand-off timing models carry these latencies, and the chip's tree must allow for them.

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through two-stage synchronizers inside the block.
Each must stay low for at least four cycles of both clocks, 80 ns at the nominal clocks.
``test_mode`` is static. In scan shift both resets are held high.

Power
-----

The supply pins are the upright TopMetal1 stripes of ``VDD`` and ``VSS``, 2.2 um wide at a pitch of 75.6 um, and the TopMetal1 ring. Both SRAM supplies, ``VDD!`` and ``VDDARRAY!``, are on ``VDD``.
The chip joins the stripes from level TopMetal2 straps. The static IR drop was judged with the block fed only where such straps cross the stripes, at the feed points listed in the sign-off configuration (``signoff/wce.power.toml``, written by ``make feed-points``).
These feed points assume the straps of each net at a pitch of 150 um, the lowest ``VDD`` strap 75 um and the lowest ``VSS`` strap 150 um above the bottom edge of the core.
At the sign-off workload's power at the typical corner (44.6 mW in the base revision, 45.8 mW in the second), the block's own grid drops 0.108% on ``VDD`` and 0.077% on ``VSS`` in the base revision, and 0.110% and 0.089% in the second (run record *Release 1.2.1*).
That is under a twentieth of the 2.5% that the requirements allow per rail. The chip's own drop up to the feed points adds to it, so the chip's grid and package may take up to 2.39% on each rail.

``make ir-pitch PITCH=300`` runs sign-off's IR check alone with the straps of each net at another pitch, the lowest ``VDD`` strap half a pitch and the lowest ``VSS`` strap a whole pitch above the bottom edge of the core.
At 600 um the core holds two ``VDD`` straps and a single ``VSS`` strap, across its middle. The figures are from the run record *Release 1.2.1*.
A chip whose straps lie otherwise must judge the drop again with its own points.

.. list-table:: Static drop of release 1.2 at the sign-off workload's power, typical corner
   :header-rows: 1

   * - Strap pitch, each net
     - Feed points, ``VDD`` and ``VSS``
     - Base, ``VDD``
     - Base, ``VSS``
     - Second, ``VDD``
     - Second, ``VSS``
   * - 150 um
     - 184, 168
     - 1.30 mV (0.108%)
     - 0.92 mV (0.077%)
     - 1.32 mV (0.110%)
     - 1.07 mV (0.089%)
   * - 300 um
     - 92, 72
     - 1.46 mV (0.121%)
     - 1.47 mV (0.122%)
     - 1.51 mV (0.126%)
     - 1.48 mV (0.123%)
   * - 600 um
     - 46, 24
     - 1.88 mV (0.157%)
     - 3.99 mV (0.333%)
     - 1.96 mV (0.163%)
     - 3.92 mV (0.326%)

Every pitch stays far inside the 2.5% per rail. At 600 um the single ``VSS`` strap still leaves 2.16% to the chip's grid and package.

The sign-off workload's power at the typical corner splits as below (``make power-groups``, from sign-off's power of each instance). A cell's switching power is that of the net it drives. The clock network is every buffer between a clock pin and the clock port or a clock gate, and the clock gates.

.. list-table:: Power of release 1.2 on the sign-off workload, typical corner
   :header-rows: 1

   * - Group
     - Base (mW)
     - Base (%)
     - Second (mW)
     - Second (%)
   * - Clock network (base 1,406 buffers, second 1,439, and 295 clock gates)
     - 10.00
     - 22.4
     - 9.94
     - 21.7
   * - Registers (7,014 flip-flops)
     - 23.49
     - 52.7
     - 23.80
     - 52.0
   * - Combinational logic
     - 9.33
     - 20.9
     - 10.18
     - 22.2
   * - SRAMs (7)
     - 1.71
     - 3.8
     - 1.83
     - 4.0
   * - Leakage, all cells but the decap
     - 0.01
     - 0.03
     - 0.01
     - 0.03
   * - Leakage, decap cells
     - 0.03
     - 0.06
     - 0.03
     - 0.05
   * - Total
     - 44.57
     - 100
     - 45.79
     - 100

78.0% (base) and 78.1% (second) of the register clock pins are behind a clock gate. The spare flip-flops are not gated.
The 1,470 registers in use that are clocked straight from the tree (1,470 in the second revision too), mostly the product and channel registers of the lanes, rescale and output transform and the load port, draw 10.1 mW in both revisions. That is 6.9 uW each against 2.4 uW for a gated register, and release 2.1 gates all but 302 of them (``make power-groups``, run record *Figures behind the open items*, and `Release 2.1`_).

``make check-current`` places every resistor of the solver's current file on the routed layout and compares it with the technology LEF's ``DCCURRENTDENSITY AVERAGE``, in mA per um of width on metal and mA per cut on vias, as the kit's process specification states them.
A stretch of wire, block pin or a cell's or SRAM's supply pin is judged at its narrowest width along it, and a resistor of no length at the narrowest shape that holds its point.
A via resistor is judged on the via array whose two metals hold its nodes, with its current spread over the cuts.
The solver also joins 1,000 to 1,300 Via1 and TopVia1 resistors of each net to a node up to 3.8 um beyond the via's metal, so that no array holds both nodes. Each of these is taken on the nearest via that it crosses and listed in the report as a fallback.
A resistor that lies on no shape of its net, a layer without a limit or a line that cannot be read fails the check.

The kit's limits hold for 11 years of operation at 105 °C with under 0.01% of lines failing (*SG13G2 Process Specification*, section Maximum Current Densities, and Attachment A, item A.v).
They are applied as they stand at every corner, so a chip whose die runs above 105 °C for long must derate them itself, which the kit gives no rule for.
For narrow lines the specification gives a current for each line as well (0.36 mA on Metal1 from 0.16 to 0.36 um wide, 0.6 mA on Metal2 to Metal5 from 0.2 to 0.3 um). The check takes the LEF's figure per um of width at every width, which is the lower one on such lines (0.26 mA on a 0.26 um pin finger).

The grid is solved three ways, each in the functional mode with sign-off's cell-level model and fed at the feed points above:

.. list-table:: Solutions of the supply grid for the current-density check
   :header-rows: 1

   * - Command
     - Corner
     - Activity
     - Parasitics
     - Power, base
     - Power, second
   * - ``make check-current``, in ``make signoff``
     - typical, 1.20 V, 25 °C
     - sign-off workload
     - sign-off's
     - 44.57 mW
     - 45.79 mW
   * - ``make current-fast``
     - fast, 1.32 V, -40 °C (SRAMs -55 °C)
     - sign-off workload
     - hand-off's, max RC of the slow corner
     - 56.88 mW
     - 58.46 mW
   * - ``make current-default``
     - typical, 1.20 V, 25 °C
     - the timer's default
     - hand-off's, typical
     - 147.66 mW
     - 131.91 mW

``make current-fast`` solves the grid in OpenROAD with the fast Liberty of the cells and SRAMs and the activity of every pin from the sign-off run's workload simulation, and then runs the same check. It fails if any connected pin is left without the workload's activity.
The wire capacitance varies apart from the cells, so the fast cells drive the max RC extraction, which is the nominal one with every capacitance 1.12 times. On the fast corner's own min RC extraction the power is 54.76 mW (base) and 56.19 mW (second), and the worst Metal1 density 0.2276 and 0.2686 mA/um (4.4x and 3.7x), 11 to 13% lower.
The SRAMs' read data is timed from ``A_CLK`` by a ``rising_edge`` arc, past which the timer carries no activity, so the run reads a copy of each SRAM's Liberty file with that one arc made combinational. Without it 748 pins of the base revision, the read data and the pins that it feeds up to a register, were left without activity.
At the typical corner on sign-off's parasitics (``CURRENT_CORNER=typ_1p20V_25C`` and ``CURRENT_SPEF`` set to sign-off's file) the same run gives sign-off's 44.57 mW, and its worst densities agree with sign-off's within 2%, Metal1 to the last digit. The hand-off's typical parasitics give 44.85 mW.
The fast corner on the max RC extraction draws 28% more power than the typical corner but only 16% more current, since the supply is 10% higher. The worst densities rise by 13 to 28%.

Each figure below is the worse of ``VDD`` and ``VSS``, with the margin as the limit over the worst density (run record *Current density at the fast corner*):

.. list-table:: Worst current density of the supply grid, release 1.2, base revision
   :header-rows: 1

   * - Layer
     - Limit
     - Workload, typical
     - Workload, fast
     - Default activity, typical
   * - Metal1
     - 1 mA/um
     - 0.2033 mA/um, 4.9x
     - 0.2610 mA/um, 3.8x
     - 0.4788 mA/um, 2.1x
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.0095 mA, 42.2x
     - 0.0110 mA, 36.4x
     - 0.0355 mA, 11.3x
   * - Metal4 (SRAM supply pins)
     - 2 mA/um
     - 0.0042 mA/um, 481.6x
     - 0.0050 mA/um, 396.9x
     - 0.0261 mA/um, 76.6x
   * - Metal5
     - 2 mA/um
     - 0.0065 mA/um, 309.9x
     - 0.0073 mA/um, 273.7x
     - 0.0376 mA/um, 53.2x
   * - TopVia1
     - 1.4 mA a cut
     - 0.0237 mA, 59.1x
     - 0.0275 mA, 50.9x
     - 0.0887 mA, 15.8x
   * - TopMetal1
     - 15 mA/um
     - 0.1631 mA/um, 91.9x
     - 0.1890 mA/um, 79.3x
     - 0.6518 mA/um, 23.0x

.. list-table:: Worst current density of the supply grid, release 1.2, second revision
   :header-rows: 1

   * - Layer
     - Limit
     - Workload, typical
     - Workload, fast
     - Default activity, typical
   * - Metal1
     - 1 mA/um
     - 0.2465 mA/um, 4.1x
     - 0.3022 mA/um, 3.3x
     - 0.4358 mA/um, 2.3x
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.0100 mA, 40.1x
     - 0.0121 mA, 33.0x
     - 0.0352 mA, 11.4x
   * - Metal4 (SRAM supply pins)
     - 2 mA/um
     - 0.0036 mA/um, 553.7x
     - 0.0045 mA/um, 449.2x
     - 0.0175 mA/um, 114.1x
   * - Metal5
     - 2 mA/um
     - 0.0066 mA/um, 302.0x
     - 0.0075 mA/um, 266.1x
     - 0.0285 mA/um, 70.1x
   * - TopVia1
     - 1.4 mA a cut
     - 0.0249 mA, 56.1x
     - 0.0303 mA, 46.2x
     - 0.0880 mA, 15.9x
   * - TopMetal1
     - 15 mA/um
     - 0.1752 mA/um, 85.6x
     - 0.2035 mA/um, 73.7x
     - 0.4732 mA/um, 31.7x

The worst Metal1 figure is always at a cell's supply pin finger, 0.25 or 0.26 um wide, where the rail feeds the cell. On the rails alone the workload reads at most 0.156 mA/um at the typical corner (run record *Release 1.2.1*).
None of these solutions holds a resistor of no length on one layer, so judging such a point at its narrowest shape changes no figure.
The LEF format gives a cut layer's limit per um2 of cut. Read that way, the 0.4 of Via1 would allow 0.0144 mA for each 0.19 um cut, which the workload stays under (66 to 69% at the typical corner, 76 to 84% at the fast one) and the default activity exceeds 2.4 to 2.5 times. The kit's process specification states the via limits per via, and the check follows it.

The chip keeps its own TopMetal2 lines 5 um apart where one is wider than 5 um and they run side by side for over 50 um.

Scan
----

All flip-flops are on 16 chains, stitched by location after a first global placement, and from release 1.2 the spare flip-flops are on the chains of their clocks too.
In release 1.2 chains 0 to 14 are clocked by ``core_clk`` and hold 444 to 456 flip-flops each in the base revision and 443 to 458 in the second, and chain 15 is clocked by ``cfg_clk`` and holds 297 (base) or 299 (second). No chain crosses a clock domain, so no lockup latch is needed. In releases 1.0 and 1.1 the chains held 443 or 444 and 291 flip-flops.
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

Compact derivative
------------------

Release 2.0 is the same engine in a smaller outline, for a chip whose slot for it is smaller: 1620 x 1080 um, 19.5% less than the 1806 x 1204 um of releases 1.0 to 1.2, 3:2 with the long edge south (*Specification*, Compact derivative). Its function, register map, ports and pin order are those of release 1.2, and ``ID[15:8]`` reads 0x20.
Its layout was made afresh, so no cell, wire or pin position of release 1.2 carries over, and a chip must floorplan it as a block of its own. Both revisions of the derivative have the same outline and pins (``make check-compact-pins``).
The timing and sign-off figures below are from the run record *Compact derivative closure*, and the clocks, the power by group, the drop at three strap pitches and the current density from the run record *Figures of release 2.0*, which names the command and report of each.

Pins keep their edges, layers and order. The 235 south pins stand from 29.28 um to 1590.72 um at about 6.67 um, and the 111 west pins from 28.98 um to 595.98 um above the bottom edge at about 5.16 um. *Pins of the compact derivative* lists every pin with its position.

The supply pins are the upright TopMetal1 stripes, 2.2 um wide, each net every 75.6 um, 42 stripes centred on the core, with the ring on Metal5 and TopMetal1. The feed points of the sign-off configuration (``signoff/wce_compact.power.toml``) take the chip's TopMetal2 straps every 150 um per net, placed as for release 1.2.

.. list-table:: Clocks of the derivative, ``make check-final``, functional mode
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion, min, mean, max (ns)
     - SRAM clock pins against the register mean (ns)
     - Port registers against the mean (ns)
     - ``cfg_clk`` insertion, mean (ns)
   * - slow
     - base 1.914, 2.041, 2.172; k5 1.856, 1.950, 2.108
     - base -1.732 to -1.189; k5 -1.638 to -1.003
     - base -0.091 to -0.008; k5 -0.094 to +0.012
     - base 0.924; k5 0.796
   * - typical
     - base 1.242, 1.317, 1.404; k5 1.183, 1.253, 1.374
     - base -1.121 to -0.755; k5 -1.056 to -0.612
     - base -0.049 to -0.004; k5 -0.070 to +0.010
     - base 0.586; k5 0.505
   * - fast
     - base 0.862, 0.905, 0.988; k5 0.806, 0.862, 0.972
     - base -0.773 to -0.514; k5 -0.728 to -0.400
     - base -0.026 to +0.004; k5 -0.053 to +0.010
     - base 0.389; k5 0.335

Every spare flip-flop is on the register tree, none on the SRAM branch. The worst register clock-pin slew at the typical corner is 72 ps in both revisions on the router's extraction (``make check-final``), under the 150 ps limit. Sign-off's clock check reads 68.6 ps (base) and 67.9 ps (second) on its own extraction.

The workload draws 43.8 mW (base) and 45.1 mW (second) at the typical corner. By group (``make compact-power-groups``), the clock network takes 9.33 mW (21.3%), the registers 23.16 mW (52.8%), the logic 9.59 mW (21.9%) and the SRAMs 1.73 mW (3.9%) in the base revision, and 21.4%, 52.5%, 22.0% and 4.1% of 45.1 mW in the second. 78.1% of the register clock pins are behind a clock gate in both. The 1,470 registers in use that are clocked straight from the tree draw 10.1 mW in both revisions (the base revision's count, 1,471, takes in one spare flip-flop that ends a chain at its scan output, which the script counts as in use).

.. list-table:: Static drop of the derivative at the sign-off workload's power, typical corner (``make compact-ir-pitch``)
   :header-rows: 1

   * - Strap pitch, each net
     - Feed points, ``VDD`` and ``VSS``
     - Base, ``VDD``
     - Base, ``VSS``
     - Second, ``VDD``
     - Second, ``VSS``
   * - 150 um
     - 147, 147
     - 1.87 mV (0.156%)
     - 1.22 mV (0.102%)
     - 1.80 mV (0.150%)
     - 1.16 mV (0.097%)
   * - 300 um
     - 84, 63
     - 1.87 mV (0.156%)
     - 2.08 mV (0.173%)
     - 2.01 mV (0.168%)
     - 1.90 mV (0.158%)
   * - 600 um
     - 42, 21
     - 2.54 mV (0.212%)
     - 5.19 mV (0.433%)
     - 2.86 mV (0.238%)
     - 4.98 mV (0.415%)

The straps lie as for release 1.2, the lowest ``VDD`` strap half a pitch and the lowest ``VSS`` strap a whole pitch above the core's bottom edge, so at 600 um the core holds a single ``VSS`` strap. Every figure is under a fifth of the 2.5% allowed per rail.

The current density of the grid is under the kit's DC limits everywhere (``make check-current``, ``make compact-current-fast``, ``make compact-current-default``); the worst margins, at the worst net:

.. list-table:: Current density of the derivative's grid, worst margin to the limit
   :header-rows: 1

   * - Solution
     - Power
     - Metal1
     - Via1 to Via4
     - TopVia1
     - TopMetal1
   * - workload, typical, base
     - 43.8 mW
     - 4.9x
     - 30.8x
     - 43.1x
     - 77.1x
   * - workload, typical, second
     - 45.1 mW
     - 3.4x
     - 36.9x
     - 51.7x
     - 73.1x
   * - workload, fast, base
     - 55.8 mW
     - 4.0x
     - 25.7x
     - 35.9x
     - 66.5x
   * - workload, fast, second
     - 57.5 mW
     - 3.0x
     - 31.8x
     - 44.5x
     - 63.2x
   * - default activity, typical, base
     - 129.1 mW
     - 2.0x
     - 12.8x
     - 18.0x
     - 20.9x
   * - default activity, typical, second
     - 136.3 mW
     - 2.2x
     - 13.1x
     - 18.4x
     - 22.9x

The limits hold at 105 C, as for release 1.2. The worst Metal1 is at a cell's supply pin finger.

``make compact-handoff`` builds the derivative's views into ``build/handoff-compact-REV``, in the formats of release 1.2. Their worst slack is not negative in any mode or corner; at the slow corner their setup reads below sign-off by 43.1 ps (base) and 113.8 ps (second) in the functional mode, which leaves the second revision's views +0.022 ns, and every hold within 15.3 ps of sign-off (the open item of the extraction in ``signoff/pending``).


Release 2.1
-----------

Release 2.1 is the compact derivative laid out again for the workload's power: the same function, outline, pins and register map as release 2.0, with clock enables on the data registers that release 2.0 clocks in every cycle and the inputs of the accumulators and drain banks held at zero while they do not load (*Specification*, Release 2.1 register enables). ``ID[15:8]`` reads 0x30. Both revisions have release 2.0's outline and pins, and the same as each other (``make check-r21-pins``), so a chip floorplanned with release 2.0 takes release 2.1 unchanged. Its layout is new, so its timing views, parasitics and power must be taken afresh.
The figures below are from the run record *Release 2.1 closure*.

The workload draws 36.7 mW (base) and 38.3 mW (second) at the typical corner, against 43.8 and 45.1 mW in release 2.0 (``make r21-power-groups``):

.. list-table:: Workload power by group, typical corner, release 2.0 against release 2.1
   :header-rows: 1

   * - Group
     - 2.0 base
     - 2.1 base
     - 2.0 second
     - 2.1 second
   * - Clock network (buffers and gates)
     - 9.33 mW
     - 8.70 mW
     - 9.64 mW
     - 8.94 mW
   * - Registers
     - 23.16 mW
     - 16.55 mW
     - 23.69 mW
     - 16.70 mW
   * - Logic
     - 9.59 mW
     - 9.70 mW
     - 9.91 mW
     - 10.78 mW
   * - SRAMs
     - 1.73 mW
     - 1.71 mW
     - 1.84 mW
     - 1.84 mW
   * - Total
     - 43.82 mW
     - 36.68 mW
     - 45.10 mW
     - 38.28 mW

94.8% of the register clock pins are behind a clock gate, against 78.1% in release 2.0. The 302 registers in use that are still clocked straight from the tree draw 1.70 mW, and the spare flip-flops 0.40 mW.

.. list-table:: Clocks of release 2.1, ``make check-final``, functional mode
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion, min, mean, max (ns)
     - Register clock-pin slew, worst
     - Spare flip-flops against the register mean (ns)
   * - slow
     - base 1.964, 2.042, 2.269; second 1.827, 1.960, 2.102
     - base 139 ps; second 117 ps
     - base -0.046 to +0.178; second -0.060 to +0.121
   * - typical
     - base 1.246, 1.306, 1.435; second 1.165, 1.249, 1.347
     - base 95 ps; second 73 ps
     - base -0.032 to +0.098; second -0.049 to +0.085
   * - fast
     - base 0.837, 0.884, 0.958; second 0.790, 0.850, 0.919
     - base 70 ps; second 47 ps
     - base -0.027 to +0.054; second -0.040 to +0.069

Sign-off's clock check reads 93.3 ps (base) and 69.5 ps (second) as the worst register clock pin at the typical corner, against its limit of 150 ps. Every spare flip-flop hangs on a leaf that drives only flip-flops, within 60 um, or on a leaf buffer of its own beside it, so a metal fix that takes one sees the registers' clock within 0.18 ns.
The clock gates' own clock pins see up to 267 ps at the slow corner in the base revision, where a gate drives the tree behind it.

.. list-table:: Static drop of release 2.1 at the sign-off workload's power, typical corner (``make r21-ir-pitch``)
   :header-rows: 1

   * - Strap pitch, each net
     - Feed points, ``VDD`` and ``VSS``
     - Base, ``VDD``
     - Base, ``VSS``
     - Second, ``VDD``
     - Second, ``VSS``
   * - 150 um
     - 147, 147
     - 1.01 mV (0.084%)
     - 1.16 mV (0.097%)
     - 1.72 mV (0.143%)
     - 1.18 mV (0.098%)
   * - 300 um
     - 84, 63
     - 1.22 mV (0.102%)
     - 1.65 mV (0.138%)
     - 2.02 mV (0.168%)
     - 2.15 mV (0.179%)
   * - 600 um
     - 42, 21
     - 2.01 mV (0.168%)
     - 4.44 mV (0.370%)
     - 3.10 mV (0.258%)
     - 5.07 mV (0.423%)

The straps lie as for release 2.0. Every figure is under a fifth of the 2.5% allowed per rail.

.. list-table:: Current density of release 2.1's grid, worst margin to the limit (``make check-current``, ``make r21-current-fast``, ``make r21-current-default``)
   :header-rows: 1

   * - Solution
     - Power
     - Metal1
     - Via1 to Via4
     - TopVia1
     - TopMetal1
   * - workload, typical, base
     - 36.7 mW
     - 4.2x
     - 32.8x
     - 45.9x
     - 75.6x
   * - workload, typical, second
     - 38.3 mW
     - 3.3x
     - 23.3x
     - 32.6x
     - 63.6x
   * - workload, fast, base
     - 47.0 mW
     - 3.5x
     - 27.7x
     - 38.7x
     - 65.4x
   * - workload, fast, second
     - 49.2 mW
     - 2.8x
     - 19.5x
     - 27.3x
     - 54.7x
   * - default activity, typical, base
     - 103.5 mW
     - 1.7x
     - 10.9x
     - 15.3x
     - 26.4x
   * - default activity, typical, second
     - 97.2 mW
     - 1.7x
     - 11.9x
     - 16.7x
     - 28.4x

The second revision's worst Metal1 margin at the fast corner, 2.8x, is below release 2.0's 3.0x although its power is lower; the cause was not analysed. Every figure is under the kit's limits at 105 C.

The hand-off views read functional setup at the slow corner +0.562 ns (base) and +0.016 ns (second), the latter below the 0.100 ns that the release aims at (``signoff/pending``, ``handoff-margin``); hold is not negative in any mode or corner.

Two workloads are given for power. The sign-off workload (``+test=workload``) loads the kernels and scales of one pass of 8 input and 8 output channels and five tiles, then computes it (a 3x3 and then a 5x5 pass in the second revision). It is idle for a fifth of its cycles and never loads while it computes, and the budget of 40 mW holds on it: 36.68 mW (base) and 38.28 mW (second), against 43.82 and 45.10 mW in release 2.0.
The sustained workload (``+test=sustained``, bench patch ``r22/sustained-workload.patch``) runs eight such passes back to back on alternating halves and slots, the next pass's kernels, scales and commit sent while the current pass runs. Over its steady passes it is idle for 0.4% of the cycles, at pass switches only, and 98% of its loading cycles overlap computing. On it release 2.1 draws 54.93 mW (base) and 55.76 mW (second), and release 2.0 draws 61.83 and 62.32 mW (run record *Sustained workload*, ``make sustained-power RELEASE=r21 REV=base``). A chip that keeps the engine busy must therefore budget about 56 mW for release 2.1 at 148.5 MHz. On that activity the static drop stays within 0.2% (0.120% and 0.195%), and the grid's least current-density margin is 3.7x and 2.5x at the typical corner and 3.2x and 2.2x at the fast corner, on Metal1 at a cell's supply pin.

The placed netlist of release 2.1 fills 74.0% (base) and 74.7% (second) of the core outside the SRAMs, against the ceiling of 74.7% that routing sets (*Specification*, Release 2.2, Utilization ceiling): 0.7 points of headroom in the base revision, about 7,900 um2, and none in the second, so a base-layer fix that adds cells to the second revision does not fit.

``make check-final`` measures the transition at every pin of both clock trees on the router's extraction at each corner (run record *Clock transition at every pin of the clock tree*), and for release 2.2 and later on the extraction of the layout's sign-off run as well (run record *Release 2.2.1*). Release 2.1's constraints set no clock transition limit, so its figures are reported alone. Under release 2.2's 0.25 ns it would fail in the base revision on one leaf net, whose driver feeds a clock gate and five spare flip-flops' leaves (266 to 269 ps at the slow corner), and in the second on the SRAM branch's feed to the column drivers (312 ps slow, 256 ps typical).

.. list-table:: Worst clock-tree transition of release 2.1, functional mode, ps (``make check-final``)
   :header-rows: 1

   * - Pins
     - Count, base and second
     - Slow, base and second
     - Typical, base and second
     - Fast, base and second
   * - Clock ports
     - 2, 2
     - 108, 146
     - 68, 90
     - 44, 57
   * - Clock gate clock pins
     - 389, 389
     - 267, 149
     - 163, 91
     - 100, 62
   * - Clock gate outputs
     - 389, 389
     - 218, 199
     - 139, 128
     - 90, 83
   * - Tree buffer inputs
     - 1,882, 1,910
     - 269, 312
     - 183, 256
     - 155, 223
   * - Tree buffer outputs
     - 1,882, 1,910
     - 266, 186
     - 161, 112
     - 97, 71
   * - Register clock pins
     - 7,006, 7,008
     - 139, 117
     - 95, 73
     - 70, 47
   * - SRAM clock pins
     - 7, 7
     - 46, 56
     - 31, 39
     - 22, 28

Release 2.2
-----------

Release 2.2 is release 2.1's function laid out again in release 2.0's outline with its pins, for a camera whose pipeline clock is 164.34 MHz (*Specification*, Release 2.2 at 165 MHz). ``ID[15:8]`` reads 0x40. Both revisions have release 2.0's outline and pins, and the same as each other (``make check-r22-pins``), so a chip floorplanned with release 2.0 or 2.1 takes it unchanged; its views must be taken afresh.
One layout of each revision serves both grades, and its views are written for each grade (``make r22-handoff`` for 165 MHz, ``make r22-handoff-148`` for 148.5 MHz), with constraints of their own.

Release 2.2.1 replaces the base revision's layout: in release 2.2's, one pin of the clock tree (``spare_clock_leaf_42/A``, a spare flip-flop's leaf buffer) reads 250.3 ps at the slow corner on sign-off's extraction, over the constraints' 0.25 ns. Release 2.2.1's base layout has the driver of that net, ``clkbuf_5_5__f_core_clk``, as a buf_16 in the same place, with two nets routed again, and every pin of its trees within the limit on both extractions (run record *Release 2.2.1*). Its RTL, ``ID[15:8]`` (0x40), outline and pins are release 2.2's, and its second revision is release 2.2's layout; a chip that took release 2.2's base views takes release 2.2.1's.

.. list-table:: Which release serves which grade
   :header-rows: 1

   * - Grade
     - Base revision
     - Second revision
   * - 148.5 MHz
     - release 2.2.1 (release 2.2, and release 2.1 before it)
     - release 2.2 (release 2.1 before it)
   * - 165 MHz
     - release 2.2.1 (release 2.2 before it)
     - release 2.2

The figures below are from the run record *Release 2.2.1* for the base revision (its sustained workload, drop table and current density from release 2.2's layout, run record *Release 2.2 closure*) and *Late capture clocks in the second revision* for the second, whose final stage makes the clocks of 34 registers late (*Specification*, Release 2.2 at 165 MHz).

.. list-table:: Power of release 2.2 at the typical corner, on the two workloads
   :header-rows: 1

   * - Workload and grade
     - Base
     - Second
   * - sign-off workload, 165 MHz (at most 44.4 mW)
     - 39.64 mW
     - 41.63 mW
   * - sign-off workload, 148.5 MHz (at most 40 mW)
     - 36.13 mW
     - 37.84 mW
   * - sustained workload, 165 MHz
     - 60.20 mW
     - 61.62 mW
   * - sustained workload, 148.5 MHz
     - 54.11 mW
     - 55.47 mW

A chip that keeps the engine busy budgets the sustained figure: about 62 mW at 165 MHz and 56 mW at 148.5 MHz.

.. list-table:: Static drop of release 2.2 at the 165 MHz grade's sign-off workload, worst per rail (``make r22-ir-pitch``)
   :header-rows: 1

   * - Strap pitch, each net
     - Base, ``VDD``
     - Base, ``VSS``
     - Second, ``VDD``
     - Second, ``VSS``
   * - 150 um
     - 0.204%
     - 0.101%
     - 0.159%
     - 0.215%
   * - 300 um
     - 0.208%
     - 0.163%
     - 0.183%
     - 0.224%
   * - 600 um
     - 0.248%
     - 0.425%
     - 0.229%
     - 0.441%

On the sustained workload the drop at 150 um is 0.219% and 0.233% at 165 MHz, and 0.197% and 0.211% at 148.5 MHz. Every figure is under a fifth of the 2.5% allowed per rail.

.. list-table:: Current density of release 2.2's grid on the sustained workload at 165 MHz, worst Metal1 margin to the limit (``make sustained-power``, ``make sustained-current-fast``)
   :header-rows: 1

   * - Corner
     - Base
     - Second
   * - typical
     - 3.6x
     - 2.9x
   * - fast (1.32 V), 77.3 and 79.3 mW
     - 3.1x
     - 2.4x

On the sign-off workload at 165 MHz the worst Metal1 margin at the typical corner is 3.8x and 3.1x, and on the sustained workload at 148.5 MHz 4.0x and 3.2x. Every figure is under the kit's limits at 105 C.

The tree at the slow corner, from ``make check-final`` on the router's extraction (sign-off's clock check in brackets):

.. list-table:: Clock tree of release 2.2 at the slow corner, functional mode
   :header-rows: 1

   * - Figure
     - Base
     - Second
   * - ``core_clk`` insertion to the registers, earliest, mean and latest
     - 1.898, 2.017, 2.212 ns (mean 2.010)
     - 1.846, 1.974, 2.832 ns (mean 1.968); without the 34 registers whose clocks are made late, 1.815 to 2.221 ns on the router's extraction
   * - skew
     - 0.314 ns (0.306)
     - 0.986 ns (0.981), with the late registers; 0.406 ns (0.415) without them
   * - SRAM clock pins against the registers' mean
     - -1.669 to -1.193 ns
     - -1.635 to -1.148 ns
   * - worst transition: clock gate clock pins, tree buffer inputs, register clock pins, SRAM clock pins
     - 164, 235, 159, 51 ps (sign-off's extraction: 159, 238, 150, 51 ps)
     - 208, 243, 242, 55 ps (sign-off's extraction: 193, 232, 231, 55 ps)
   * - register clock pin slew at the typical corner (sign-off, at most 150 ps)
     - 96.5 ps
     - 149.3 ps

Every pin of both trees stays within the constraints' 0.25 ns at every corner on the router's extraction and on sign-off's, which sign-off does not judge (``signoff/pending``, ``clock-transition``) and the final-layout check does. The SRAMs lead the registers by 1.1 to 1.7 ns at the slow corner, as the SRAM inputs' hold and the read paths need; a chip that clocks the block must keep the block's own tree.
The placed netlist fills 73.1% (base) and 74.4% (second) of the core outside the SRAMs against the ceiling of 74.7%, leaving 1.6 and 0.3 points (about 18,000 and 3,400 um2) for a base-layer fix, and the final layouts 81.0% and 82.1% against the 82.2% that routed clean.

The hand-off views read, in functional setup at the slow corner, +0.236 ns (base, 165 MHz), +0.910 ns (base, 148.5 MHz), +0.104 ns (second, 165 MHz) and +0.778 ns (second, 148.5 MHz), 62 to 66 ps below sign-off, and hold at the fast corner +0.064 and +0.053 ns; hold is not negative in any mode or corner.
In the second revision 34 registers of the input transform and of three multiplier lanes take their clock 0.12 to 0.77 ns after the other registers of their leaf at sign-off's slow corner, through 53 buffers that the repairs placed where the rows had room, up to 860 um of clock wire from the leaf (run record *Late capture clocks in the second revision*). The views carry them; a chip's own timing of the block must keep its tree.

Release 2.3
-----------

Release 2.3 is release 2.2 with three faults of its RTL mended (*Interface*, Release 2.2), laid out again in release 2.0's outline with its pins, and ``ID[15:8]`` reads 0x50.
Both revisions have release 2.0's outline and pins, and the same as each other (``make check-r23-pins``), so a chip floorplanned with releases 2.0 to 2.2 takes it unchanged; its views must be taken afresh (``make r23-handoff`` and ``make r23-handoff-148``).
A chip sees three changes at the ports: a ``COMMIT`` or ``STATUS`` read right after ``cfg_rst_n`` alone is served, the tile latency is 34 cycles again once ``res_ready`` stays high after a stall, and the commit wait behind a held burst ends only where *Interface*, Commit says, at the source's gap or beat whatever the engine still holds, with the payload of a burst sent after that point waiting at the source until the commit is taken.
With ``res_ready`` low the engine takes one output channel fewer than release 2.2 before ``tile_ready`` falls (three in the 3x3 mode, five in the 5x5 mode), since no channel waits in the accumulators.

.. list-table:: Which release serves which grade
   :header-rows: 1

   * - Grade
     - Base revision
     - Second revision
   * - 148.5 MHz
     - release 2.2.1 (release 2.3 passes sign-off, not released)
     - release 2.2 (release 2.3 passes sign-off, not released)
   * - 165 MHz
     - release 2.2.1 (release 2.3 passes sign-off, not released)
     - release 2.2 (release 2.3 passes sign-off, not released)

Release 2.3's part of ``make signoff`` passes in both revisions at both grades from a clean checkout (run record *Release 2.3, commit gap and clock trees*), but the whole ``make signoff``, its runs under the release bars and its views have not been made at one commit, so release 2.2.1 (base) and release 2.2 (second revision) serve each grade until release 2.3 is released. A chip that takes release 2.2 or 2.2.1 has the faults of *Interface*, Release 2.2. Release 2.3's power and drop by grade are those of that run record alone.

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
``wce_typ_1p20V_25C.spef`` is that extraction, made by the router's extraction, as in the flow. The max RC of ``wce_slow_1p08V_125C.spef`` and the min RC of ``wce_fast_1p32V_m40C.spef`` are the same extraction with every capacitance scaled by 1.12 and 0.88 through the file's ``C_UNIT``, and resistance kept nominal.
This is the spread of the kit's other rule sets about their own nominal, and sign-off scales its own extraction the same way.
Every via layer is extracted with the resistance of the technology LEF (20 ohm a cut from Via1 to Via4), where the platform's RC script leaves a tenth of it in the database for the placement estimates.

The views time the standard cells with the flow platform's Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``), which is the copy that sign-off reads, and the SRAMs with the kit's Liberty, which equals sign-off's mended copy.
On the same layouts and with the same rules, the hand-off parasitics hold more capacitance than sign-off's extraction (521.0 against 502.5 pF nominal in the base revision, 553.8 against 534.8 pF in the second).
Neither extraction counts a cell pin's own metal into the wire, which Liberty holds once. Sign-off's extraction reads the routed wires alone and gives no capacitance to the via enclosures beyond the wire (5.1 pF in the base revision) or to the coupling of routed wires to the cells' own Metal1 below them (5.3 pF). Both are metal that Liberty does not hold, so sign-off's reading of them is optimistic.
The rest of the difference (8.1 pF), a stronger coupling to the supply grid and the line ends of wires, is read differently by the two extractions and was not assigned to either (run record *Hand-off parasitics against sign-off's*).
The released layouts were repaired against the router's extraction, the fuller reading, so they meet timing on the hand-off parasitics too.

The hand-off views' worst slack is therefore the stated figure for the chip, and sign-off's worst setup slack at the slow corner is high by about 36 ps (base) and 48 ps (second), what the two missing parts cost in the hand-off parasitics, and at most by the whole difference below.
On the release 1.2 layouts the views and sign-off give these worst slacks (run record *Release 1.2.1*):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Base setup, views (sign-off), ns
     - Base hold
     - Second setup
     - Second hold
   * - func, slow
     - 0.235 (0.306)
     - 0.215 (0.216)
     - 0.264 (0.364)
     - 0.256 (0.256)
   * - func, typical
     - 1.903 (1.922)
     - 0.112 (0.113)
     - 1.950 (1.966)
     - 0.149 (0.149)
   * - func, fast
     - 2.479 (2.490)
     - 0.057 (0.057)
     - 2.513 (2.523)
     - 0.048 (0.046)
   * - shift, slow
     - 3.931 (3.949)
     - 0.215 (0.216)
     - 4.025 (4.045)
     - 0.256 (0.256)
   * - shift, typical
     - 4.998 (5.008)
     - 0.112 (0.113)
     - 5.050 (5.061)
     - 0.149 (0.149)
   * - shift, fast
     - 5.592 (5.598)
     - 0.057 (0.057)
     - 5.625 (5.631)
     - 0.048 (0.046)

Every hold figure agrees within 2 ps. Setup in the functional mode at the slow corner reads 71 ps (base) and 100 ps (second) below sign-off, and every other setup figure within 21 ps.
With sign-off's parasitics in place of the hand-off SPEF the same views give sign-off's worst setup slack within 0.8 ps, so the difference is the extraction alone.
Without the via enclosures and the coupling to the cells' Metal1, the hand-off parasitics read 0.271 ns (base) and 0.312 ns (second) at the slow corner.
``make r12-handoff`` fails if any view's worst setup or hold slack is negative in any mode or corner.
The views of releases 1.0 and 1.1 were built with the kit's standard cell Liberty, whose input pins have a capacitance range, and ``HANDOFF_LIBERTY=kit`` rebuilds them (run record *Hand-off views on sign-off's Liberty*).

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
     - Against the project's constraints, release 1.2, base and second (ps)
     - Against sign-off, release 1.1, base and second (ps)
   * - slow, 1.08 V, 125 C
     - 123, 127
     - 203, 200
   * - typical, 1.2 V, 25 C
     - 67, 90
     - 128, 127
   * - fast, 1.32 V, -40 C
     - 46, 54
     - 86, 86

The first column is the reconvergence credit of the shared clock path, as the router's timer reads the project's constraints on the same parasitics (``handoff-summary.txt`` of release 1.2). The second was measured on the release 1.1 layouts (run record *Hand-off views on sign-off's Liberty*) and not again.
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
Each mode and corner gets a verdict of its own, which fails where its worst setup or hold slack is negative, and any such failure fails the build.
Where ``HANDOFF_SIGNOFF`` names the ``report.json`` of a sign-off run on the same layout, the summary also sets the worst setup and hold slack of every mode and corner beside sign-off's and marks each difference beyond 20 ps, the correlation target. A difference beyond it fails nothing, because its cause lies in sign-off's extraction, which stands as an open item in ``signoff/pending`` (run record *Hand-off parasitics against sign-off's*). ``make r12-handoff`` and ``make eco-handoff`` take that of their release's sign-off run when it exists.
