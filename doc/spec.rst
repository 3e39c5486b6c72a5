Marketplace-WCE specification
=============================

Marketplace-WCE is the quantized Winograd convolution engine of the front-camera SoC.
It convolves int8 feature maps with pre-transformed kernels, in the base revision as F(4x4,3x3).
A 6x6 input tile of one input channel is transformed into 36 bins, each bin is multiplied by the matching bin of the transformed kernel, and the products are summed over the input channels.
After the last input channel the 36 sums are rescaled, inverse transformed and requantized into one 4x4 int8 output tile of one output channel.

The block is one flat level, ``wce``, in IHP SG13G2, with ``core_clk`` at 148.5 MHz (6.734 ns), or at 165 MHz (6.06 ns) from release 2.2, and ``cfg_clk`` at 50 MHz.
Its planned size, corrected to the first synthesis, is about 43,000 cells and seven SRAMs in the base revision and about 46,500 cells with the 5x5 mode. Cell counts are estimates.
Ports, registers, formats and the rules for requests that meet on one resource are in the interface document, *Interface*.

Arithmetic
----------

All values are two's complement. ``sat_n(x)`` clamps ``x`` to the signed ``n``-bit range. ``>>>`` is an arithmetic (flooring) shift.
``rnd(x, s)`` is ``x`` for ``s`` = 0 and ``(x + 2^(s-1)) >>> s`` otherwise, so halves round up.

Input transform, with ``d`` the 6x6 input tile and ``BT`` the F(4x4,3x3) matrix:

.. code-block:: text

   BT = [ 4  0 -5  0  1  0 ]
        [ 0 -4 -4  1  1  0 ]
        [ 0  4 -4 -1  1  0 ]
        [ 0 -2 -1  2  1  0 ]
        [ 0  2 -1 -2  1  0 ]
        [ 0  4  0 -5  0  1 ]

   X = BT * d * transpose(BT)          (each |X| <= 12,800, 15 bits)
   V[b] = sat_8(rnd(X[i][j], SHIFT_b)) for bin b = 6*i + j, SHIFT_b from BIN_SHIFT

Product and sum over the input channels, with ``U`` the transformed kernel bins of kernel ``co * CIN + ci``:

.. code-block:: text

   M[b] = sum over ci of V_ci[b] * U_ci[b]     (24 bits, exact for CIN <= 128)

Rescale, with ``S[b]`` the signed 16-bit bin scale of the output channel's slot:

.. code-block:: text

   R[b] = sat_16(rnd(M[b] * S[b], 14))

Output transform, with ``R`` as a 6x6 matrix:

.. code-block:: text

   AT = [ 1  1  1  1  1  0 ]
        [ 0  1 -1  2 -2  0 ]
        [ 0  1  1  4  4  0 ]
        [ 0  1 -1  8 -8  1 ]

   Y = AT * R * transpose(AT)          (each |Y| <= 11,829,248, 25 bits)

Channel stage, with ``BIAS``, ``CHANNEL_SCALE`` and ``SHIFT`` from slot word 9, and ``RELU``, ``CLAMP_LO`` and ``CLAMP_HI`` from the pass configuration:

.. code-block:: text

   Z   = sat_25(Y + BIAS)
   P   = Z * CHANNEL_SCALE             (CHANNEL_SCALE unsigned)
   Q   = rnd(P, SHIFT)
   Q   = 0 if RELU and Q < 0
   out = min(max(Q, CLAMP_LO), CLAMP_HI)

With ``CLAMP_LO`` above ``CLAMP_HI`` every output is ``CLAMP_HI``.

The 5x5 mode of the second revision is specified in `5x5 kernel mode`_.

Operation
---------

A pass runs one layer for up to 24 output channels with one kernel half.
The accumulators hold the 36 bins of one output channel, so the line buffer sends each tile once for every output channel of the pass, with its input channels in order.
One kernel step is one input channel of one tile for one output channel, 144 direct-equivalent multiply-accumulates. It takes ``36 / LANES`` cycles: four with the 9 lanes that this design is built with, or 36 multiply-accumulates a cycle, and three with 12 lanes, or 48 a cycle.

A pass holds ``CIN * COUT`` kernels in one half of the weight memory, so ``CIN * COUT`` is at most 128, ``COUT`` at most 24 and ``CIN`` at most 128.
After the last input channel the 36 sums move to the drain bank, which feeds the rescale two bins a cycle for 18 cycles.
The next accumulation takes ``4 * CIN`` cycles (``3 * CIN`` with 12 lanes), so from five input channels up (six with 12 lanes) the drain bank is free again before it is needed and the array never stalls.
Below that, and after a gap in the tile stream, the first beat of output channel ``n+1`` is taken no earlier than ``20 - 4*CIN`` cycles after the last beat of channel ``n`` (``19 - 3*CIN`` with 12 lanes).
Channel ``n+1`` then reaches the drain bank at least 18 cycles after channel ``n``, and no channel waits in the pipeline after its last beat, which the latency limit needs.
Spacing the first beats alone is not enough: a gap inside channel ``n`` moves its last beat, and with it the drain, without moving the next channel's first beat.

A drain starts only when the result FIFO has room for every output tile in flight.
The first beat of an output channel is taken only when the drain bank will be free for that channel as its last step ends, and, while an earlier channel still waits for its drain, only when the result FIFO has room for that earlier channel.
A stalled result port therefore holds the drain bank, then ``tile_ready``, and no channel waits in the accumulators, so the latency is 34 cycles again for the first output channel taken once ``res_ready`` stays high.
A pass is configured with its tile count and ends with the last result beat of its last output tile.

Configuration is written into a shadow set in ``cfg_clk`` and committed through a four-phase level handshake, described in `Clocks and resets`_.

Throughput and latency
----------------------

With ``CIN`` of six or more and ``res_ready`` high the engine issues one kernel step every ``36 / LANES`` cycles. With 9 lanes it takes three tile beats in every four cycles, and ``tile_ready`` is low in the cycle after each step's last beat.
``macs_per_cycle`` is 144 times the number of kernel steps, over the cycles from the first step's issue to ``36 / LANES`` cycles after the last step's issue. It is exactly 36 in that case (48 with 12 lanes).

The latency from the edge at which a ``tile_last`` beat is taken to the edge at which the first beat of its output tile is offered is 34 cycles with ``res_ready`` high from the first beat of its output channel on, for every ``CIN``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
   * - last beat in the port register
     - 0
   * - row transform of rows 4 and 5, column transform, requantize, ``V`` register of group ``g``
     - 4 + ``g``
   * - weight SRAM read (address at 1, capture at 3), array register
     - 4 to 6
   * - products, group ``g``
     - 5 + ``g``
   * - accumulators final, group ``g``
     - 6 + ``g``
   * - drain bank, bin pair ``k`` presented
     - 7 + ``k``
   * - rescale of pair ``k`` (two multiplier stages, rounding and saturation)
     - 10 + ``k``
   * - last output-transform row and final sums
     - 29
   * - bias, channel scale on four shared multipliers, ReLU and clamp
     - 33
   * - result FIFO and port register
     - 34

This leaves six cycles of the 40-cycle limit. A stage added after the accumulators is paid out of those six.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - tile assembly
     - ``wce_tile_in``
     - port register, beat, channel and tile counts, ``tile_ready``, framing check
   * - input transform
     - ``wce_in_xform``
     - row transform as beats arrive, column transform, ``LANES`` requantizers shared over a step's cycles (one group a cycle, each bin with its own shift), ``V`` register of one group
   * - product array
     - ``wce_mac_array``, ``wce_mac_lane``
     - ``LANES`` lanes of int8 products, 24-bit accumulators, weight read issue
   * - drain bank
     - ``wce_drain``
     - 36 x 24-bit bank, two bins a cycle
   * - rescale
     - ``wce_rescale``
     - two lanes of 24 x 16 products, rounding, saturation to 16 bits, scale reads
   * - output transform
     - ``wce_out_xform``
     - ``AT * R * A`` by rows, channel stage on four shared 25 x 16 multipliers, result FIFO
   * - memory control
     - ``wce_wmem``, ``wce_smem``, ``wce_load``
     - read ports and capture registers, load header decode, word assembly, write slots
   * - control and registers
     - ``wce_ctrl``, ``wce_regs``, ``wce_cdc``
     - pass sequencer, register file in ``cfg_clk``, commit and status crossings
   * - wrappers
     - ``wce_sram_256x48``, ``wce_sram_256x64``, ``wce_clock_gate``, ``wce_sync``, ``wce_reset_sync``
     - SRAM, clock gate and synchronizer wrappers

``LANES`` is 9 or 12 and gives one step every ``36 / LANES`` cycles. The design is built with 9, chosen at the trial synthesis as the count nearer the planned size (see the trial synthesis record in runs/). Lane ``l`` owns bins ``l + LANES * g`` for group ``g`` of a step, so with 9 lanes a step has four groups of nine bins and with 12 lanes three groups of twelve. The weight memories keep their three groups of twelve bins either way, and with 9 lanes the four bin groups take their weights from the three capture registers.

Unit boundaries
~~~~~~~~~~~~~~~

Cycle numbers below are edges of ``core_clk`` counted from the handshake of a step's last beat (edge 0), for a step that is not held.

* Pass control to the datapath: ``pass_start`` is a one-cycle pulse with the active configuration valid from that cycle until the next ``pass_start``. ``pass_active`` is high from ``pass_start`` until the pass ends.
* Weight reads: the product array presents a read request (``group``, ``address = HALF*128 + k``) for edge ``n``, and ``wce_wmem`` registers it at the pins of that group's SRAMs at edge ``n``. The SRAMs clock it at ``n+1`` and ``wce_wmem`` holds the 96-bit word (bins ``12g`` to ``12g+5`` of SRAM a in bits 47 to 0, the rest from SRAM b) in its capture register from edge ``n+2``. A read has priority over a load write to the same SRAM in the same cycle.
* Scale reads: the rescale presents a request (``address``) for edge ``n``, which ``wce_smem`` registers at the SRAM pins. ``wce_smem`` holds the 64-bit word in its capture register from edge ``n+2``.
* Drain to rescale: the drain bank raises ``drain_request`` with the output channel ``co`` of a complete (or completing) bank. The rescale answers with a one-cycle ``drain_grant`` when the result FIFO has room for every output tile in flight and the bank before it. Pair ``k`` (bins ``2k`` and ``2k+1``) is then presented at edge ``grant + 3 + k`` for ``k`` = 0 to 17, with ``pair_valid`` high.
* Result count: ``wce_ctrl`` counts output tiles from ``res_valid``, ``res_ready`` and ``res_last`` at the port, and ends the pass at ``TILES * COUT`` output tiles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_wmem_g{0,1,2}_{a,b}``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - word ``HALF*128 + k`` holds bins ``12g`` to ``12g+5`` (a) or ``12g+6`` to ``12g+11`` (b) of kernel ``k``, bin ``12g + 6*s + q`` in bits ``[8*q +: 8]`` for ``s`` = 0 (a) or 1 (b)
   * - ``u_smem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - words ``9c`` to ``9c+8`` hold the bin scales of slot ``c``, word ``216+c`` its slot word 9

A group's two SRAMs are read together, one cycle in each four-cycle step, and the loader writes in the other cycles.
The scale SRAM is read for 10 words in each drain and written in the other cycles.
Writes are whole words, so the wrapper sets every bit-mask bit. The wrapper ties the BIST inputs off, ``A_BIST_EN`` low, and ``A_DLY`` high as the datasheet requires.

At the slow corner the SRAMs take 5.26 to 5.40 ns from clock to read data, so every read is captured in flip-flops with no logic between. Placement adds wire and at most a few buffers between a macro and its capture registers, which the SRAM clock's lead on the registers covers (see `Clocks and resets`_).
Every address, strobe and write-data input also comes straight from a flip-flop, so the choice between a read and a load write is made one cycle ahead and never sits on the macro's input timing.
A weight write is issued at the pins from the load unit's word buffer, which is freed in the cycle in which the macro takes the word. The scale SRAM registers its write word at the pins, so a scale burst keeps one word a cycle.

Load writes
~~~~~~~~~~~

The load unit has a queue of three beats behind the port register, six weight word buffers (one for each weight SRAM) and one scale word buffer.
A kernel's six words fill the six buffers in SRAM order and are issued together when its sixth word, which always goes to the last SRAM and never shares a beat with the next kernel, is taken in.
A partial kernel left at the end of a burst is dropped from the buffers.
The first beat of the next kernel waits until its buffers have written the previous kernel's words, one or two cycles after the issue.

The bound on writes after a core reset, given in *Interface*, section Resets, follows from the queue and the read patterns.
The final beat of a burst, taken at edge ``t``, enters the queue at ``t+1``.
``load_ready`` lets the queue hold three beats at that edge only if nothing left it in the two cycles before, and otherwise two.
A word issued in cycle ``c`` is at the SRAM pins from edge ``c+1`` and is written at edge ``c+2``, and a reset that falls before that edge clears the strobes at the pins.

* Kernels. A group is read one cycle in four, so an issued weight word waits at most one cycle for its SRAM. A beat waits for buffer room only at the start of a kernel, so when three beats are queued the final beat is the third of a kernel and completes none, and the last whole kernel was issued before ``t``. A final beat that completes a kernel has at most one beat of the same kernel ahead of it, which does not wait, so it leaves the queue by ``t+2``. Its kernel's first five words are issued in that cycle and its sixth a cycle later, so the last word is issued by ``t+4`` and written at edge ``t+6``. In every other case the last whole kernel is issued earlier.
* Scales. A drain reads the scale SRAM at its grant, on every other cycle of its bin reads and at its channel word, and the next grant can read in the cycle after, so free cycles come every other cycle with one run of three reads between drains. Three beats are queued only when the first two cycles of such a run come just before ``t+1`` and the third at ``t+1``. The buffered word and the three beats then need the free cycles ``t+2``, ``t+4``, ``t+6`` and ``t+8``, and the last word is written at edge ``t+10``. With fewer beats queued it is written earlier.

The bounds are therefore 6 cycles for a kernel burst and 10 for a scale burst. The bench's reset sweep found words lost up to 3 and 9 cycles after the final beat.
The same bounds hold for every kernel and scale word of a burst that is still open at the reset, counted from the beat that completes it, because the beats behind that beat do not delay its words.

The bound on ``load_ready`` at the start of a burst, given in *Interface*, section Load stream, follows from the same queue and the scale SRAM's read pattern.
A header leaves the queue only once the word buffers have passed every word of the previous burst to the SRAM pins, so that the burst fields that the commit check reads cover every pending write. The buffers' flags are registered, so the header leaves in the cycle after the last buffer is freed.
Where the wait for a commit behind a held burst ends (*Interface*, Commit) while that commit waits, the load unit sets a fence until the commit is taken. A header taken behind the fence is marked in the queue, counts as decoded for the commit check and stays in the queue, and ``load_ready`` stays low for its payload, so the commit waits only for the bursts ahead of the fence, whatever of them the queue and the word buffers still hold, and a burst of the new pass behind it is then held off by that pass.
``load_ready`` keeps the port register and the queue to three beats, so once they are full it stays low for as long as no beat leaves the queue.

* Scales. A scale beat enters the word buffer when the buffer is empty or its word is taken at the SRAM pins, which happens in every cycle without a read. The scale SRAM is read for at most three cycles in a row, so inside a burst no beat waits more than three cycles. The last word of a burst enters the buffer in cycle ``c``, the pins take it by ``c+4``, and the header behind it leaves the queue in the cycle after, so no beat leaves from ``c+1`` to ``c+4``.
* Kernels. The sixth word of the last kernel is issued in the cycle after its beat leaves the queue and waits at most one cycle for its SRAM, and its buffer is freed in the cycle after that, so no beat leaves the queue for up to three cycles.

The bound is therefore four cycles, and the header itself may spend them at the port while the queue is full.

Floorplan
---------

The outline is a 3:2 rectangle, 1806 x 1204 um, with its long edge south, facing the line buffer.
Utilization is the standard-cell area of the placed netlist with scan flip-flops, before repair and the clock tree, over the core area outside the SRAM footprints.
The 5x5 drop was planned at about 2,500 cells. On the 43,080 cells of the built base that is 5.8%, which takes 51% to about 54%, near the 55% allowed for it.
The drop as built took 860 cells at its first synthesis, because its input transform reuses the 3x3 adders, so the second revision places at 52.4% (run record *Both revisions through the flow, and their violations by class*).

The trial synthesis at 9 lanes places 789,200 um2 of cells with scan flip-flops. At 51% of the core outside the seven SRAMs (518,280 um2) that needs 2,065,700 um2 of core.
The core of 1767.36 x 1164.24 um, on the site and row grid about 19 um inside the die, gives 2,057,630 um2, and the cells fill 51.2% of it outside the SRAMs.
The outline is fixed for both revisions.

.. code-block:: text

   north +---------------------------------------------------------------+
         | [ g0a  R0 ]      :  route column, 574 um  :       [ g0b  R0 ] |
         |   capture and write registers                                 |
         | [ g1a  MX ]      :                        :       [ g1b  MX ] |
         | [ g2a  R0 ]      :                        :       [ g2b  R0 ] |
         |   product array, accumulators, drain bank, input transform    |
         |   registers                                   [ smem   R0   ] |
         |   load and tile assembly        rescale, output transform,    |
         |                                 result FIFO                   |
   south +--load_*------------tile_*----core_clk----res_*----------------+

The weight SRAMs stand in two columns flush with the west and east core edges, unrotated so that level Metal5 straps cross their upright Metal4 supply pins.
Rows g0 and g1 face each other across one channel of capture and write registers, and g2 faces the product array below.
The scale SRAM is flush with the east edge, above the region of the rescale and output transform, which it faces.
No macro stands in the lowest band, which holds the 235 stream pins, their port registers, the tile and load assembly and the result FIFO.
Each SRAM has a halo of 20 um.

Pins of the south edge follow the line buffer's order, from west to east: load, tile, core clock and reset, result. The register port, register clock and reset, test and scan pins are on the west edge below the SRAM columns.
Signals use Metal1 to Metal5. The supply grid is Metal1 rails strapped by upright TopMetal1 stripes, a ring on Metal5 and TopMetal1, and level Metal5 stripes over each SRAM's supply pins. Nothing of the block is on TopMetal2.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout carries spare cells, so that a later fix can be made in metal alone. They stand in groups, each with every spare type and its own tie cells.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a group
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - 2
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - 2
   * - two-input XOR
     - ``sg13g2_xor2_1``
     - 1
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - AND-OR
     - ``sg13g2_a21o_1``
     - 1
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
   * - two-input multiplexer
     - ``sg13g2_mux2_1``
     - 1
   * - buffer
     - ``sg13g2_buf_2``
     - 1
   * - scan flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each

The mix follows the fixes that this design has needed. The release 1.1 change took mostly two-input and AND-OR gates, six flip-flops and buffers for long wires, and the F1 fix of release 1.2 took an AND-OR, an OR-AND-invert, one or two NAND gates and one flip-flop.
Every logic input is tied low, ``RESET_B`` high, outputs are left open, and every spare is dont_touch.

Every standard cell must lie within a reach of 150 um of a whole group. A square grid of pitch ``150 * sqrt(2)``, rounded down to 210 um, leaves no point farther than that from a node, and the core of 1767 x 1164 um takes 9 x 6 nodes.
A node on an SRAM moves to the nearest cell within its square, and a node with no cell in its square is dropped, which leaves 49.
The control, load and register units get a second grid, offset by half a pitch, with a group at the centre of the unit's cells wherever at least 40 of them lie within half a pitch of a node. Each SRAM gets one group beside the middle of its pin edge.
``eco/spare_plan.py`` draws the plan on the routed release 1.1 layout and measures the reach.

.. list-table::
   :header-rows: 1

   * - Revision
     - Groups (grid, control, load, register, SRAM)
     - Spare cells
     - Of the synthesized cells
     - Farthest cell
     - Near the load and control units
   * - base
     - 71 (49, 3, 8, 4, 7)
     - 994
     - 2.30%
     - 147.9 um
     - 43 groups, 473 gates, 43 flip-flops
   * - second
     - 70 (49, 4, 6, 4, 7)
     - 980
     - 2.22%
     - 147.3 um
     - 38 groups, 418 gates, 38 flip-flops

"Near" counts the groups within the reach of a cell of the load or control unit. A change of release 1.1's size (about 100 gates and 6 flip-flops) fits there several times over.

The spare flip-flops are clocked and stitched into the scan chains, so that a fix in metal keeps full scan. An unclocked spare would leave the fix's register off the chains, and with it the stuck-at faults of the register and of the logic that only it observes, which an automotive part's coverage target cannot spare.
Each spare flip-flop stands beside the nearest register of the nearest clock leaf that has room below the fanout limit of 8 and that no clock gate drives, if that register lies within 60 um of the group. Otherwise it gets a leaf buffer of its own, of the leaf buffers' type, on the nearest branch with room (17 groups in the base revision, 25 in the second). For 9 of these groups in the base revision and 10 in the second the nearest branch with room is the SRAM branch, so their flip-flops lead the register tree as the SRAMs do, by up to 1.16 ns (base) and 1.63 ns (second revision) against the mean register arrival at the slow corner (*Integration notes*, section Clocks and resets, and run record *Figures behind the open items*). A fix that uses one of them must be timed with that lead.
It then joins the chain between the nearest pair of linked registers. A fix uses it for a register of the leaf's clock, and moves ``RESET_B`` to the reset of the register's neighbours.
The added sinks and leaf buffers are the only change to the tree, and the base-layer step's sign-off configuration lists them under ``[frozen]``.

Decap
~~~~~

From release 1.2 the fill holds decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) wherever they keep the Metal1 rules, and plain filler cells elsewhere.
The decap cells' Metal1 is their supply fingers alone, which the LEF gives exactly as drawn, with the closest finger 0.13 um inside the cell's edge. A decap placed by sites alone after routing can therefore put a finger closer than the 0.18 um of rule M1.b to a Via1 landing of a signal that lies within 0.05 um of the free sites, which the router never checked against a cell that was not there.
``eco/decap.tcl`` places a decap only where each of its fingers keeps the technology LEF's Metal1 spacing (0.18 um, up to 0.6 um by width and parallel run) to every Metal1 shape already in the layout, of cells, wires, vias and the grid. It moves nothing and reroutes nothing.
In the routed release 1.1 layouts the nearest routed Metal1 to a free site is 0.26 um away, so no candidate is refused, and the runs shorter than a decap_4 (four sites) stay plain filler.

.. list-table::
   :header-rows: 1

   * - Revision
     - decap_8
     - decap_4
     - Area
     - Free sites with decap
     - Capacitance between ``VDD`` and ``VSS``, typical (slow, fast)
   * - base
     - 28,259
     - 8,539
     - 420,900 um2
     - 87.8%
     - 1.16 nF (1.10, 1.20)
   * - second
     - 27,546
     - 8,632
     - 412,500 um2
     - 87.6%
     - 1.13 nF (1.08, 1.18)

The capacitance comes from ngspice on the kit's netlists of the two cells with the kit's models, 35.5 fF for a decap_8 and 17.9 fF for a decap_4 at the typical corner (33.8 and 17.1 fF slow, 36.9 and 18.6 fF fast), and leaves out the N-well junction and the wiring. The decap leaks 23 uA at the typical corner.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 2.0 is the same engine, in both revisions, in an outline of at most 1,900,000 um2, 12.6% less than the 2,174,420 um2 of releases 1.0 to 1.2, for a smaller slot in a cost-reduced chip. The outline is a 3:2 rectangle with its long edge south, within the site and row grid, and the pins keep their edges and order.
Its RTL is that of release 1.2, with ``ID[15:8]`` reading 0x20 (*Interface*, Release values of ``ID``).

The outline follows from four figures:

* Cells. The placed netlist with scan flip-flops and port buffers, before repair and the tree, holds 800,800 um2 of cells in the base revision and 807,100 um2 in the second (``make compact-check-floorplan``, run record *Compact outline trials*). The spare groups add about 71 x 14 cells and 12,900 um2, and timing-driven placement adds about 3%.
* SRAMs. The six weight SRAMs take 596.48 x 118.78 um each and the scale SRAM 784.48 x 118.78 um, 518,280 um2 in all.
* Keep-outs. Each SRAM keeps 10 um free of cells on every side, and at least 20 um in front of its pin edge, out to the next row boundary, where the 266 pins of a weight SRAM (157 in use and 109 BIST inputs tied off, each with its own wire) come out on Metal2 within 590 um. Release 1.2 kept 20 um on every side, which would cost about 26,000 um2 more of whole rows and gains nothing at the edges without pins. The keep-outs take about 123,000 um2 of the core outside the SRAMs in each outline.
* Routing. Release 1.0 routed 3.24 m of wire in the base revision. Metal2 to Metal5 give 8.9 um of track for each um2 of core outside the SRAMs, 5.7 um after the router's adjustments, and only Metal5 crosses the SRAMs. At the outlines below the routing demand is under 40% of that supply, so the outline is set by the cells' share of the free core and by the local demand at the channel mouths and in the south band, which only a trial shows.

The core keeps release 1.2's offsets from the die (19.2 um at the sides, 18.9 um at the bottom and top), which hold the supply ring, and ends on the last whole site and row. Utilization is defined as for release 1.2, the cells of the placed netlist with scan flip-flops over the core less the SRAM footprints, and is given here without the spare cells, which add about one point.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die area
     - Less than release 1.2
     - Core
     - Utilization, base and second
     - Centre column
     - South pin pitch
   * - 1687.5 x 1125 um
     - 1,898,438 um2
     - 12.7%
     - 1648.80 x 1084.86 um
     - 63.0%, 63.5%
     - 455.8 um
     - 6.96 um
   * - 1656 x 1104 um
     - 1,828,224 um2
     - 15.9%
     - 1617.60 x 1065.96 um
     - 66.4%, 66.9%
     - 424.6 um
     - 6.83 um
   * - 1620 x 1080 um
     - 1,749,600 um2
     - 19.5%
     - 1581.60 x 1039.50 um
     - 71.1%, 71.7%
     - 388.6 um
     - 6.67 um

The first is the ceiling, exactly 3:2. Each step below it takes about 2% off the width and the height, and the choice among them was made by trial placements and global routes of both revisions, judged on the congestion map, the timing at global route and the layout picture (run record *Compact outline trials*).
The placement density is set to the share of the free rows that the second revision's cells take after timing-driven repair, plus 0.01, so that the placer spreads the cells evenly instead of packing some regions and leaving others empty.

All three outlines routed without a violation and met timing at global route, and the smallest had the least congestion, so release 2.0 takes 1620 x 1080 um, 19.5% less than release 1.2.
What stops it there is the share of the rows that the routed cells fill. The routed cells, 866,400 um2 in the base revision and 878,200 um2 in the second, with the spare cells fill about 88% of the 1,002,600 um2 of rows outside the keep-outs. The next step, 1584 x 1056 um, leaves about 930,000 um2 of such rows, which the cells would fill to about 95%, leaving no room for the hold repair and the spare cells' legalization. Its 1545.6 um core would also be narrower than twice the scale SRAM, which could then no longer stand in the east half, beside the result pins.

The macros keep the data flow of release 1.2, and only their spacing changes:

.. code-block:: text

   north +-----------------------------------------------------+
         | [ g0a  R0 ]     centre column       [ g0b  R0 ]     |
         |   capture and write registers, 21 rows              |
         | [ g1a  MX ]                         [ g1b  MX ]     |
         | [ g2a  R0 ]                         [ g2b  R0 ]     |
         |   product array, accumulators, drain bank,          |
         |   input transform                  [ smem   R0  ]   |
         |   load and tile assembly     rescale, output        |
         |                              transform, result FIFO |
   south +--load_*--------tile_*----core_clk----res_*----------+

* The weight SRAMs stand in two columns flush with the west and east core edges, unrotated, as in release 1.2. Two of them side by side take 1192.96 um, which leaves the centre column of the table for the product array's data path and the wires between the channel and the array.
* g0 stands on the highest row boundary below the core top, 2.18 um below it, and g1 is mirrored 21 rows below g0, so that their pin edges face one channel of capture and write registers with 10 whole rows (37.8 um) between the two pin-edge keep-outs.
* g2 stands right below g1, back to back, where release 1.2 left 5 rows. Neither edge there has pins, and the 18.9 um of rows between them held no cell behind the 20 um keep-outs, so the 2.2 um left by the row grid is all that stays between them.
* The scale SRAM is flush with the east edge, its bottom 74 rows (279.7 um) above the core bottom. Its pins face the rescale, which reads it two bins a cycle, and below them 260 um of rows hold the rescale and the output transform beside the result FIFO, whose pins are at the east end of the south edge. The band without macros, about 100 um above the south edge, holds the port registers, the tile and load assembly and the FIFO.
* Every SRAM bottom edge lies on a row boundary, and every place is computed from the core edges and the macros' own sizes (``compact/floorplan.tcl``).

The pins keep release 1.2's edges, order and layers. The 235 south pins are spread evenly from 10 um inside the core's west edge to 10 um inside its east edge, on Metal2, at the pitch of the table, each on the 0.48 um track grid. Between two pins there are 12 or more free Metal2 tracks and as many on Metal4, about 16 after the router's adjustments, against one wire for each pin, so the edge's vertical supply is not what limits it. What limits the south band is the horizontal spread from the pins to the assembly logic, on Metal3 and Metal5, about 3.2 tracks for each um of band height after the adjustments. The 111 west pins stand on Metal3 between 10 um above the core bottom and the pin-edge keep-out of g2, at 5.16 um in the chosen outline.

The supply grid is that of release 1.2 again: Metal1 rails, upright TopMetal1 stripes of 2.2 um with each net every 75.6 um, the ring on Metal5 and TopMetal1, and level Metal5 stripes at 25 um over each SRAM's upright Metal4 supply pins. The stripe pattern is centred on the core, and its pitch keeps a rail's run to its stripe as in release 1.2, where the drop was 0.11% of the supply. The chip's TopMetal2 straps, level and every 150 um for each net, feed the TopMetal1 stripes where they cross, and nothing of the block is on TopMetal2.

What release 1.2 added by a base-layer ECO is designed into the derivative's own flow, by three hooks of the flow's stages that do nothing in releases 1.0 to 1.2.

* Spare cells. After the first global placement ``compact/place_hook.tcl`` draws release 1.2's spare plan again on the placed cells (``compact/spare_plan.py``): the same group of 14 cells and its own tie cells, the 210 um grid, the second grid in the control, load and register units, and a group at each SRAM's pins past its pin keep-out. Timing-driven placement and repair move cells far after the plan is drawn (one in a hundred by more than 197 um at this density), so the plan also reaches every point of the free rows, sampled every 4 um and held to 148 um, and adds a group wherever one is out of reach. Each group is placed on two abutting rows at its node and made firm, so that no later stage moves it or splits it.
* Spare flip-flops. Each group's flip-flop is joined to ``core_clk`` when it is made, before the chains are stitched, so that the flow's stitching puts it on a chain by place and the tree builder takes it as a sink of the register tree, never of the SRAM branch, whose clock pins leave ``core_clk`` before the tree is built. The flip-flops are not dont_touch, because a dont_touch sink stops the tree builder. The finish stage fails if one is off the register tree, on the SRAM branch or on a leaf of more than 8 sinks.
* Decap. The finish stage fills with ``eco/decap.tcl`` before the filler cells, on the routed layout, where every Metal1 finger keeps the technology LEF's spacing to every Metal1 shape. Decap placed before detailed routing would take the free sites in which the routed ECO rounds place their repair buffers.
* Release field. Each bit of the metal release has a tie-high and a tie-low cell, of which one drives the read path. ``compact/route_hook.tcl`` gives the other a stub before global routing: a net from its output to an antenna diode (``sg13g2_antennanp``) beside the read-path pin that its partner drives. A later metal change of the bit moves that pin from one tie net to the other, a jog of a few microns at the stub's end, and touches only the bit's own two nets. The diode gives the router a second pin and the stub a diffusion, so the stub is neither left unrouted nor a floating antenna. The tie cells, the diodes and the tie nets are dont_touch.

.. list-table::
   :header-rows: 1

   * - Revision
     - Groups (grid, control, load, register, SRAM, reach)
     - Spare cells
     - Farthest cell from a whole group
     - Near the load and control units
     - Decap
     - Stubs, wire and end to pin
   * - base
     - 61 (35, 2, 7, 3, 7, 7)
     - 854, 1.98% of the synthesized cells
     - 148.1 um
     - 37 groups, 407 gates, 37 flip-flops
     - 7,920 cells, 82,100 um2, 73.4% of the free sites
     - 5.9 to 31.7 um, 2.7 to 9.2 um
   * - second
     - 61 (35, 2, 7, 3, 7, 7)
     - 854, 1.94%
     - 147.6 um
     - 38 groups, 418 gates, 38 flip-flops
     - 7,385 cells, 76,100 um2, 71.8%
     - 2.0 to 37.5 um, 2.7 to 15.0 um

The figures are those of the final layouts, with the reports that give them in the run record *Figures of release 2.0*. The tree builder clusters a spare flip-flop with the registers around it, and the leaf buffer of an isolated one can stand far from it, up to 246 um in the base revision, so a fix that uses such a flip-flop must be timed with its own leaf.
The decap holds 0.22 nF (base) and 0.20 nF (second) between the supplies at the typical corner, by the values of the two cells in section Decap, where release 1.2 held 1.16 nF in the larger outline's fill.

Release 2.1 register enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0, in both revisions, with enables on the data registers that release 2.0 clocks in every cycle, so that the workload's power at the typical corner falls from 43.82 mW (base) and 45.10 mW (second revision) to at most 40 mW.
Its outline, pins, function and register map are those of release 2.0, and ``ID[15:8]`` reads 0x30 (*Interface*, Release values of ``ID``).
In the layout of release 2.0, 1,439 flip-flops in use are clocked straight from the tree and draw 10.3 mW, and an idle flip-flop clocked in every cycle draws about 6.5 uW.

Each register of the table below loads at an edge only when its enable is high in the cycle before that edge, and holds otherwise.
Its value is not read in any cycle in which the condition of the last column is low, so no register, port or SRAM access then depends on it.
Each enable is the condition under which the register's reader takes it one cycle later, in most cases the valid bit of the stage in front of the register. A register therefore loads at exactly the edges before the cycles in which it is read, and a held value is never read where release 2.0 would have read a new one.
Names are those of each unit's RTL, and the flip-flop counts are those of synthesis.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flip-flops
     - Enable
     - Value not read in cycles without
   * - ``u_mac_array.g_lane[*].u_lane.product_q``
     - 144
     - ``stage_valid[3]``
     - ``stage_valid[4]`` (``op_valid``)
   * - ``u_mac_array.weight_q``
     - 72
     - ``stage_valid[2]``
     - ``stage_valid[3]``
   * - ``u_in_xform.half_q``
     - 81
     - ``quant_valid``
     - ``round_valid``
   * - ``u_load.port_data``
     - 64
     - ``load_ready``
     - ``port_valid`` and ``port_ready``
   * - ``u_out_xform.channel_input``
     - 100
     - ``issue_valid``
     - ``stage_valid[0]``
   * - ``u_out_xform.product_low``, ``product_high``
     - 264
     - ``stage_valid[0]``
     - ``stage_valid[1]``
   * - ``u_out_xform.product``
     - 164
     - ``stage_valid[1]``
     - ``stage_valid[2]``
   * - ``u_rescale.product_low``, ``product_high``
     - 112
     - ``pair_valid``
     - ``stage_valid[0]``
   * - ``u_rescale.product``
     - 52
     - ``stage_valid[0]``
     - ``stage_valid[1]``
   * - ``u_rescale.scaled_bin0``, ``scaled_bin1``
     - 32
     - ``stage_valid[1]``
     - ``scaled_valid``
   * - ``u_rescale.scale_now``
     - 32
     - ``bin_tag[2]`` or ``bin_tag[3]``
     - ``pair_valid``
   * - ``u_wmem.pin_addr[j]``, each SRAM ``j``
     - 6 x 8
     - ``read_next[j]`` or ``write_take[j]``
     - ``pin_enable[j]``
   * - ``u_smem.pin_addr``
     - 8
     - ``sm_rd_en`` or ``write_take``
     - ``pin_enable``

``scale_now`` is the exception. It takes a bin word's lower half at the edge at which ``bin_tag[2]`` is high and the upper half, from ``scale_next``, at the next edge, for which ``bin_tag`` gains a fourth bit. At every other edge release 2.0 reloads the ``scale_next`` that it already holds, so its value equals release 2.0's in every cycle.
The two SRAM address registers take the enable of the SRAM's own ``pin_enable``, so an SRAM's address pins keep the last address between accesses.
The resets, the scan ports, the register interface and the cycle timing of every port are those of release 2.0. ``u_load.port_data`` keeps its reset.

The accumulators and the drain banks take their inputs through an AND with their own gate's enable: each accumulator group loads ``sum & acc_enable[g]`` and each drain bank ``bank_data & bank_load[g]``. A gated register samples its input only at an edge after a cycle in which that enable is high, where the AND passes the sum unchanged, so the registers load exactly what release 2.0 loads. The sums change in most cycles in which the array accumulates, while an accumulator group loads on 15% of the cycles and a drain bank on 2%, and a flip-flop's data pin draws about as much at each change as its clock pin at each edge. Held at zero, the inputs of the 864 accumulator and 864 bank flip-flops change only around their own loads.

A held register also holds the logic that it feeds until the next load. Between steps the nine lane multipliers and the product inputs of the accumulator adders are still. Between bursts the load port's data no longer follows ``load_data``, and the header decode and the queue's write data behind it are still. Between drains the rescale's stage-two adders and saturation, the output transform's row transform and its channel-scale multipliers, stage-two adders and requantization are still.

The lane products share one ``wce_clock_gate`` in ``wce_mac_array`` (``u_product_gate``), because the lanes are kept as separate levels in synthesis and an enable inside the lane would give each lane gates of its own.
The output transform's three channel stages have a ``wce_clock_gate`` each (``u_input_gate``, ``u_scale_gate`` and ``u_product_gate``), with the tree of the stage's registers behind it. These stages run on one cycle in fourteen, and a gate draws about 4 uW whether open or not, so one gate and a tree that stops with it cost less than a gate for every few registers.
The other enables are inferred as clock gates by synthesis, which spreads the registers of one enable over several gates by the gate's drive, about six flip-flops each. Their units run on a third or more of the cycles, where a tree behind one gate would cost more than the gates it saves.
The idle units get no gate of their own at unit level. In the load port the handshake registers (``port_valid``, ``port_ready``, ``load_ready``, the queue count) are read in every cycle, so only the data is gated. In the rescale and the output transform every stage's enable is already low between drains, and a gate for the whole unit would clock every stage for the whole drain and add a second gate on each stage's clock path.
The stage registers of the product array's group pipeline (``stage_group``, ``stage_first``, ``stage_last``), the SRAM strobes and the rescale's ``read_addr`` stay on the free clock. The strobes are read in every cycle, and the others would each need a gate of their own for at most eight flip-flops.

.. list-table::
   :header-rows: 1

   * - Synthesis, base and second revision
     - Release 2.0
     - Release 2.1
   * - Cells
     - 43,209 and 43,954
     - 45,498 and 46,326, of which about 2,100 come with the data gating of 1,728 register inputs
   * - Flip-flops
     - 6,944 and 6,945
     - 6,945 and 6,946
   * - Clock gates
     - 295
     - 389
   * - Flip-flops without a clock gate, both clocks
     - 1,470
     - 301

At 6.5 uW for an idle flip-flop and the workload's share of valid cycles (59% in the product array, 7.4% in the output transform, 33% in the rescale, 56% for ``load_ready``), the enables save about 5.4 mW of flip-flop clock power, less about 0.4 mW for the 94 new gates, each of which draws about 4 uW with its clock pin.

Release 2.2 at 165 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is release 2.1, in both revisions, closed at 165 MHz (6.06 ns), for a camera whose pipeline clock is 164.34 MHz (1080p60 line timing, 2,200 clocks a line and 45 blanking lines).
The same layout is also signed off at 148.5 MHz under release 2.1's limits, so one layout serves both grades.
It keeps release 2.0's outline and pins, release 2.1's RTL with ``ID[15:8]`` at 0x40, and every stage, enable and cycle of release 2.1, so the tile latency stays 34 cycles and the array does 36 multiply-accumulates a cycle.

The constraints are those of release 2.1 with the functional ``core_clk`` at 6.06 ns (6.734 ns for the slower grade, by ``CORE_PERIOD``), the crossings and the resets bounded at 6.0 ns, and a transition limit of 0.25 ns on every pin of both clock trees at every corner.
The port budgets are release 2.1's, in ns.

The layout differs from release 2.1's where the paths of release 2.1 at 6.06 ns show a cause (run record *Release 2.1 at 165 MHz, and the measures of release 2.2*):

- synthesis, placement, the tree and every repair time against the 165 MHz constraints;
- the synthesized buffers are removed before the floorplan check, and placement's repair buffers the placed wires;
- the capture registers of each SRAM's read data and their clock gate are placed in a region beside the SRAM's data pins;
- the core reset is built as one tree after global placement, which later repairs leave as it is;
- the cells of the transforms and the load unit are held near their places through the repair at global routing;
- the routed repair ends with setup and hold timed and repaired on the final database, where OpenSTA first names the drivers of pins over their slew limit and the stage sizes them and any clock driver above the transition limit;
- in the final stage, a register whose data misses the views' setup margin while the paths that it launches have room takes buffers ahead of its clock pin alone, so that its clock arrives later, up to 0.4 ns a round by the stage's estimate before routing (run record *Late capture clocks in the second revision*): none in the base revision, 34 registers of the input transform and three multiplier lanes with 53 buffers in the second, which after routing arrive 0.12 to 0.77 ns after the other registers of their leaf at sign-off's slow corner;
- the SRAM clock pins keep their lead on the register tree, as in release 2.1 (1.1 to 1.7 ns at the slow corner, from the registers' mean).

The capture registers of each weight SRAM (48) and of the scale SRAM (64) stand in a band 15 um deep that starts where the SRAM's pin-edge keep-out ends and runs 20 um past its data pins at each end. Each weight SRAM has a capture gate of its own, with its group's enable, in place of one gate for the two SRAMs of a group, so that every capture register is clocked as in release 2.1.
Each reset synchronizer's output drives a tree of its own: a buf_16 beside the synchronizer, then up to three levels that split the loads into up to eight groups each by halving the longer side at the median, with buf_16 above 64 loads, buf_8 above 8 and buf_4 at the leaves (1,278 loads of ``core_rst_n``, 89 of ``cfg_rst_n``). Its buffers and nets are dont_touch, because the repairs otherwise rebuild a tree that a script put in, and did so into a chain of 26 buffers.
The tree builder's skew is bounded at 0.2 ns. After it, the drivers of every clock-tree pin above 0.16 ns at the slow corner by the placement's estimate are sized up, up to three times, and the trees are evened out again, judged by the worst slack.

Utilization ceiling
^^^^^^^^^^^^^^^^^^^

The floorplan check holds the placed netlist's share of the core outside the SRAMs (keep-outs included) to a ceiling that routing sets, and the final-layout check gives the same share for the routed block.
The densest layout of the derivative that routed without a violation has a final share of 82.2% (release 2.1, second revision), and the repair at global routing had already moved 1,186 cells of the input transform's region there (run record *Second revision's margin in the compact derivative*), so denser rows would cost timing before they cost routing.
From the floorplan check to the final layout, the tree, the timing and hold repairs, the spare cells and legalization added 7.0 and 6.9 points in release 2.0 and 6.9 and 7.5 points in release 2.1.
A layout at 165 MHz repairs more than one at 148.5 MHz, so the ceiling takes the largest of these: 82.2% less 7.5 points, 74.7%. It holds for release 2.2, and the final-layout check of release 2.2 fails above 82.2%.
Release 2.0 placed at 72.1% and 72.7% (2.6 and 2.0 points of headroom), and release 2.1 at 74.0% and 74.7% (0.7 points, and none in the second revision, so a base-layer fix that adds cells to it does not fit).
Release 2.2 removes synthesis's buffers before the check, so the buffers that placement's repair puts back count in its growth, which its final share bounds.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 6.734 ns (6.06 ns in the 165 MHz grade of release 2.2), 40 ns in shift
     - 200 ps, 50 ps
     - everything but the register file
   * - ``cfg_clk``
     - ``cfg_clk``
     - 20 ns, 40 ns in shift
     - 600 ps, 600 ps
     - register file and its side of the crossings

The two clocks are asynchronous.
A ``COMMIT`` raises a request level in ``cfg_clk``, which a two-stage synchronizer carries to the core.
The core copies the held shadow set only when the synchronized request is high, its own acknowledge is low, and it has seen the request low since its reset ended, at a pass end or while idle. It then raises its acknowledge.
The request falls once the acknowledge is seen, and the acknowledge falls once the request is seen low.
Both levels are low in reset. The core's reset state reaches ``cfg_clk`` through a two-stage synchronizer and clears the request there, so a request from before a core reset is dropped and never taken twice.
The shadow set is left out of ``cfg_rst_n``, so a commit that the core takes in the two cycles after a register reset still copies a complete set.
Writes to the shadow set are held off while a commit is pending, so the core never copies a half-written set.
Status returns through two-stage synchronizers.

Each domain has its own reset, ``core_rst_n`` and ``cfg_rst_n``, active low, asserted asynchronously and released through a two-stage reset synchronizer.
What each reset alone does, and its minimum length, are in *Interface*, section Resets.

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift`` (both high, both clocks at 25 MHz).
In test mode the reset synchronizers are bypassed from the reset ports and every clock gate is enabled by ``scan_en``.
All flip-flops are on 16 chains, each in one clock domain, at most 500 flip-flops a chain, so no lockup latch is needed. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``cfg_clk``, and the chains are stitched by location after a first global placement.
Clock gates are sg13g2_slgcp_1 cells with a test enable, instantiated through ``wce_clock_gate`` where the RTL gates a whole unit (drain bank, accumulators, ``V`` register, tile register, and from release 2.1 the lane products) and inferred by synthesis elsewhere.
The core tree starts at the south pin. The SRAM clock pins have a branch of their own: a tap beside the root feeds one driver in the route column for each weight column and the leaf of the scale SRAM, and every SRAM has a leaf buffer beside its clock pin.
The register tree starts behind four buffers at the root, so the SRAM clock pins lead the register sinks by about 1 ns at the slow corner, because the SRAM inputs need 0.85 to 1.08 ns of hold there and the read path gains the same margin. Hold buffers cover what the lead leaves.
The slew at every SRAM clock pin is held to 150 ps at every corner, the limit that sign-off applies to register clock pins.

5x5 kernel mode
---------------

The second revision adds F(2x2,5x5), chosen per pass by ``KERNEL5``.
It is built from the same tree with the build variable ``REV`` set to ``k5``. In the base revision ``KERNEL5`` reads 0 and is ignored.

The 5x5 mode uses the same 6x6 tiles and 36 bins, the same weight, scale and slot formats and the same pass structure as the 3x3 mode.
The requantizers, the products and 24-bit sums, the rescale and the channel stage are unchanged. Only the two transform matrices differ, and an output tile is 2x2.
Both modes compute the correlation ``y[r][c] = sum over i, j of d[r+i][c+j] * g[i][j]`` of the tile ``d`` with the kernel ``g``, here for ``r`` and ``c`` of 0 and 1.

The transforms are built on the interpolation points 0, 1, -1, 1/2, -1/2 and infinity, where the 3x3 mode uses 0, 1, -1, 2, -2 and infinity.
In the usual construction row ``j`` of the input-transform matrix holds the coefficients, lowest power first, of the product of ``(x - a)`` over the finite points ``a`` other than point ``j``, and its last row those of the product over all of them.
These rows are scaled by 4, -4, 4, -2, 2 and 4, and the columns of the output-transform matrix by 1, 1, 1, 2, 2 and 1, so that both matrices hold small integers:

.. code-block:: text

   BT5 = [ 1  0 -5  0  4  0 ]
         [ 0  1  1 -4 -4  0 ]
         [ 0  1 -1 -4  4  0 ]
         [ 0  1  2 -1 -2  0 ]
         [ 0  1 -2 -1  2  0 ]
         [ 0  1  0 -5  0  4 ]

   AT5 = [ 1  1  1  2  2  0 ]
         [ 0  1 -1  1 -1  1 ]

   X = BT5 * d * transpose(BT5)
   Y = AT5 * R * transpose(AT5)

``BT5`` is ``BT`` with its columns in reverse order and its rows 0 and 5 exchanged.
The 5x5 input transform of a tile is therefore the 3x3 input transform of the tile turned by 180 degrees, with transformed rows 0 and 5, and columns 0 and 5, exchanged.

The kernel transform ``U = G5 * g * transpose(G5)`` is computed by software, not by the engine, and ``G5`` absorbs the scale factors of both matrices:

.. code-block:: text

   G5 = [  1     0     0     0     0    ]
        [ -1/6  -1/6  -1/6  -1/6  -1/6  ]
        [  1/6  -1/6   1/6  -1/6   1/6  ]
        [  2/3   1/3   1/6   1/12  1/24 ]
        [ -2/3   1/3  -1/6   1/12 -1/24 ]
        [  0     0     0     0     1/4  ]

With the exact ``G5``, ``AT5 * W * transpose(AT5)``, where ``W`` is the bin-by-bin product of ``U`` and ``X``, equals the correlation exactly. The same holds for the 3x3 mode with its own exact ``G``.
The reference model's tests check both in rational arithmetic.

The value ranges in the 5x5 mode are:

.. list-table::
   :header-rows: 1

   * - Value
     - Largest magnitude
     - Bits
   * - tile ``d``
     - 128
     - 8
   * - ``BT5 * d``, one dimension of the input transform
     - 1,280
     - 12
   * - ``X``
     - 12,800
     - 15
   * - ``V`` and ``U``
     - 128
     - 8
   * - product ``V * U``
     - 16,384
     - 16
   * - ``M``, for ``CIN`` up to 128
     - 2,097,152
     - 24
   * - ``R``
     - 32,768
     - 16
   * - ``AT5 * R``, one dimension of the output transform
     - 229,376
     - 19
   * - ``Y``
     - 1,605,632
     - 22
   * - ``Y + BIAS``
     - 9,994,240
     - 25
   * - ``P``
     - 654,972,518,400
     - 41
   * - output
     - 128
     - 8

``Y + BIAS`` stays inside 25 bits, so ``sat_25`` never acts in this mode.
The bounds on ``BT5 * d`` and ``X`` need +128 in the tile, so the largest reachable values are 1,278 and 12,768.

A 5x5 kernel step takes as long as a 3x3 one, one step every ``36 / LANES`` cycles, and is 100 direct-equivalent multiply-accumulates (four outputs of 25 taps), so a 5x5 workload with ``CIN`` of five or more gives 25 a cycle with 9 lanes.
Each output tile leaves in one result beat, in the format given in *Interface*, section Result stream.

The output-transform rows of a 5x5 tile issue once ``R`` row 5 is summed, at edge 29, because column 5 of ``AT5`` is not zero for row 1. The channel stage is done at edge 33 and the beat is offered at edge 34, so the latency of 34 cycles holds in both modes.
The result FIFO holds four beats, which is two 3x3 tiles or four 5x5 tiles. The rescale counts its room in beats, and a drain grant takes two beats in the 3x3 mode and one in the 5x5 mode, so the count returns to four whenever the FIFO is empty, whatever mix of modes went before.
