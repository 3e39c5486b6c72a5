Release 1.2, base-layer step
============================

The base-layer step of release 1.2 starts from the routed release 1.1 database of each revision and adds what a later fix in metal alone needs: the spare cells (*Specification*, section Spare cells), decap in the fill (section Decap) and the release field of ``ID`` (*Interface*, section Release values of ``ID``).
Its RTL and bench change is ``eco/release-1.2a.patch``, applied after the release 1.1 patch to a copy. ``make r12-layout-a REV=REV`` brings release 1.1 up to date, synthesizes the copy and runs ``eco/eco_layout.tcl``, the release 1.1 ECO script, with the hooks of ``eco/base_layers.tcl``. No release 1.1 cell moves.
The figures below are from the layouts of commit 3b9f5e0.

Tests
-----

The patch's bench reads the whole ``ID`` register in the ``regport`` run, and its reset sweep now checks every word of each kernel of the burst, not only those that the final beat completes.
On the release 1.1 RTL the ``ID`` check fails, as it must:

.. code-block:: text

   ID: register 00 reads 57430001, expected 57431001 under mask ffffffff

With the new kernel probe the sweep sees every word of the last kernel of a burst lost up to 3 cycles after its final beat, and nothing later, against the bound of 6 (scale bursts up to 9, bound 10). The earlier probe saw only the last kernel's third group.

.. code-block:: text

   scale bursts: largest reset offset with a lost word 9 cycles (144 of 260 resets), bound 10
   kernel bursts: largest reset offset with a lost word 3 cycles (16 of 104 resets), bound 6

The change
----------

The release field is ``wce_metal_field``, a tie-high and a tie-low cell for each of the four bits of the metal release, kept by dont_touch through synthesis so that the read logic takes its value from a net and not a constant. ``eco/netlist_eco.py`` takes these cells by name (``--keep``), so the unloaded cell of each pair is placed too, beside its partner.
The read data registers of ``ID[12:8]`` are the only changed endpoints. The ECO removes 40 (base) and 43 (k5) gates of their old cones and adds 42 and 43 cells of new logic and the 8 tie cells.

``eco/spare_plan.py`` draws the groups on the release 1.1 layout:

.. code-block:: text

   base  groups 71: 49 grid, 3 u_ctrl, 8 u_load, 4 u_regs, 7 sram, 0 reach
         spare cells 994, 2.30 % of the synthesized cells
         farthest cell 147.9 um from a group (u_mac_array.g_lane\[8\].u_lane._0549_)
         near load and control units: 43 groups, 473 gates, 43 flip-flops within 150 um of their cells
   k5    groups 70: 49 grid, 4 u_ctrl, 6 u_load, 4 u_regs, 7 sram, 0 reach
         spare cells 980, 2.22 % of the synthesized cells
         farthest cell 147.3 um from a group (u_out_xform._24699_)
         near load and control units: 38 groups, 418 gates, 38 flip-flops within 150 um of their cells

The hooks create each group at its point and the ECO legalizes it with every start cell locked. Each spare flip-flop goes beside the nearest register of the nearest free clock leaf within 60 um of its group, 54 (base) and 45 (k5) of them, and the others get a leaf buffer of their own on the nearest branch with room, 17 and 25. 65 and 63 spare flip-flops are on ``core_clk``, 6 and 7 on ``cfg_clk``.
Each joins its own clock's chain between the nearest pair of linked registers, at most 163 um (base) and 129 um (k5) of chain wire, with the scan enable from the nearest branch with room.

``eco/decap.tcl`` then places decap in the free sites before the plain fill:

.. code-block:: text

   base  sg13g2_decap_8 28259, sg13g2_decap_4 8539, 420884.6 um2, 231969 of 264268 free sites (87.8%)
   k5    sg13g2_decap_8 27546, sg13g2_decap_4 8632, 412503.8 um2, 227350 of 259423 free sites (87.6%)
         candidates rejected: none; the rest are runs shorter than a decap_4

Violations met on the way
-------------------------

* A start cell is dont_touch while the hooks work, so stitching a spare into the chain stopped with ODB-0370 on the next register's scan input. The hooks lift the mark on that register for the two connections.
* The long-wire buffering of the ECO script tried to buffer the scan input of a dont_touch spare (RSZ-3017). Loads on dont_touch cells are now left out of it. That changes nothing for release 1.1, whose new cells are never dont_touch.
* Spare flip-flops on the nearest leaf with room sat up to 475 um from their group in the product array and output transform, where every leaf has eight sinks. A group whose nearest free leaf is farther than 60 um now gets its own leaf buffer. A first version counted a leaf's sinks once and filled some past eight, which the ECO's own check stopped; sinks are now counted live.
* Sign-off's frozen check could not read the layout (``Cannot add cell '\spare_0_high' because a signal with the same name was already created``), since each tie cell and its net had one name. The tie cells are now ``spare_G_tiehi`` and ``spare_G_tielo``.
* Joining a spare's scan enable to its chain neighbour's branch broke the fanout limit on 38 branches, which repair mended with 39 buffers. The spare now takes the nearest branch with room, and 3 (base) and 2 (k5) buffers remain.
* Spare flip-flops on the register clock had been stitched into core-clock chains, because every link of the register clock's chain runs through hold buffers and the first hooks saw only direct links. Links are now traced through buffers, a spare takes only a link of its own clock, and links next to a synchronizer stage are left alone.
* Hold in shift mode. Each new link (the spare's output to the next register's scan input) starts with no hold padding, since the padding of the old link now lies ahead of the spare. Repair added 284 (base) and 125 (k5) hold buffers on these links, at zero margin as for release 1.1.

.. list-table:: The ECO's own figures (flow extraction and the kit's Liberty)
   :header-rows: 1

   * - Figure
     - base
     - k5
   * - cells removed
     - 40
     - 43
   * - cells added (new logic, ties, spares, leaf buffers)
     - 1,061
     - 1,056
   * - long-wire buffers, repair buffers
     - 21, 288
     - 26, 242
   * - nets rerouted
     - 1,048
     - 999
   * - setup at slow, before and after
     - 0.161, 0.134 ns
     - 0.138, 0.132 ns
   * - hold at fast, before and after
     - 0.075, 0.050 ns
     - 0.074, 0.044 ns

Sign-off
--------

The configuration is ``signoff/wce_r12a.toml``. Its ``[frozen]`` table starts from the release 1.1 layout, keeps outline, pins, pin order, placement and the clock tree, and excepts the dead gates of the ID read path and the spare flip-flops and leaf buffers, which join the tree (``signoff/wce_r12a_frozen_REV.toml``, written by ``make r12-frozen-a``).
Its goals were set from the plan before the first run: at most 1,400 cells added (71 groups of 14, a leaf buffer for each group at most, 50 cells of the ID path and a hold buffer or two on each new link), 60 removed, none resized and 1,600 nets rerouted.

.. list-table:: Sign-off of the base-layer step (layouts of commit 3b9f5e0)
   :header-rows: 1

   * - Figure
     - base
     - k5
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed (written with ``--record``)
   * - setup at the slow corner
     - +0.306 ns (release 1.1: +0.293)
     - +0.368 ns (+0.383)
   * - hold at the fast corner
     - +0.057 ns (+0.105)
     - +0.046 ns (+0.102)
   * - cells added, removed, resized; nets rerouted
     - 1,370, 40, 0; 1,449
     - 1,324, 43, 0; 1,468
   * - power on the workload, typical
     - 44.6 mW (43.7)
     - 45.8 mW (44.8)
   * - static IR drop, worst rail
     - 0.108%
     - 0.110%
   * - coverage, lines and branches; mutants, all and control
     - 100%, 99.4%; 86.7%, 90%
     - 100%, 99.5%; 86.7%, 90%

Sign-off counts the added cells without the decap and fill, as the ECO's own count does not, and so reads more than the 1,061 of the ECO's summary by the long-wire and repair buffers.
DRC (with the extra rules) and LVS pass with the decap in the fill, so no decap broke M1.b.
Hold fell by about 50 ps at the fast corner. The worst hold paths are the new scan links, repaired to zero margin in the ECO's session, which reads hold 25 to 30 ps below sign-off.
The first base run of commit 3b9f5e0 lost its routing check to the machine's memory, with four sign-off runs side by side (``openroad exited with -9``), and was run again alone to the verdict above. The project's checks passed on the base layout: ``make check-scan`` (16 chains, 444 to 456 and 297 flip-flops), ``make check-reset``, ``make check-final`` and the equivalence of the final netlist with the patched RTL (``make r12-equiv STEP=a``, EQUIVALENT).
