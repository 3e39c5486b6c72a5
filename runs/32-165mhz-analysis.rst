Release 2.1 at 165 MHz, and the measures of release 2.2
======================================================

Release 2.1's routed layouts of both revisions were timed at 6.06 ns with release 2.2's constraints (``constraints/r22``, functional mode, slow corner), before any change.
``flow/endpoint_timing.tcl`` wrote every setup and recovery endpoint below +0.5 ns with the split of its worst path into cells, wires and the clock arrivals at its two registers, once on the hand-off views' parasitics (the router's extraction), once on the parasitics of a sign-off run (``signoff run`` with ``--only slack,clocks,electrical`` on a copy of the configuration that names release 2.1's layout), and once with no parasitics at all.
``flow/endpoint_classes.py`` sorted the endpoints into classes.
``make r22-analysis`` repeats all of it (commit of this record).

Sign-off's own run gave:

.. code-block:: text

   base  fail setup/func/slow_1p08V_125C: -0.020879 ns, u_ctrl.cfg_scale_base[0]$_DFF_PN0_/Q to u_wmem.clockgate$_4/GATE; 1 of 14747 endpoints miss
   k5    fail setup/func/slow_1p08V_125C: -0.60022 ns, u_load.port_ready$_DFF_PN0_/Q to u_load.load_ready$_DFF_PN0_/D; 135 of 14751 endpoints miss
   k5    fail recovery/func/slow_1p08V_125C: -0.35935 ns, u_core_reset_sync.stage2$_DFF_PN0_/Q to u_wmem.wt_rd_data_g2[69]$_DFF_PN0_/RESET_B; 13 of 1371 endpoints miss
   clock_latency_ns 2.034 / 1.954, clock_skew_ns 0.309 / 0.275, hold at the fast corner +0.108 / +0.085 ns

Endpoints by class
------------------

Counts are of endpoints below the views' aim of +0.100 ns and below zero, on the router's extraction, and below zero on sign-off's.
"Without wires" is the worst endpoint's slack with no parasitics, and the wire's cost the difference to the router's figure, which holds the wire's own delay and the slower edges and cell delays that its load gives.
Skew is the capture register's clock arrival less the launch register's.

.. code-block:: text

   base                          <aim  <0   router  <0 so  sign-off  no wires  wire cost  skew   levels
   SRAM reads                       2   0   +0.028      0    +0.016    +0.789     0.761     -        1
   clock gate enables               5   2   -0.112      1    -0.021    +2.071     2.183     -       20
   input transform                  8   6   -0.047      0    +0.092    +1.939     1.986  +0.001     20
   load port                        2   0   +0.041      0    +0.126   above 3       -    -0.045     13
   rescale and output transform    28   1   -0.017      0    +0.062    +1.158     1.175  -0.271     31
   MAC array and drain              9   1   -0.001      0    +0.082    +1.575     1.576  -0.057     28
   other                            1   0   +0.015      0    +0.103    +2.122     2.107  -0.052     20

   k5
   reset recovery                  36  21   -0.405     13    -0.359    +1.343     1.748  +0.072     35
   ports (res_ready)               17   9   -0.252      9    -0.221    +0.745     0.997     -       11
   SRAM reads                      33  18   -0.362     18    -0.309    +0.821     1.183     -        2
   clock gate enables               2   2   -0.169      2    -0.087    +2.156     2.325     -       24
   input transform (5x5 tree)      75  41   -0.622     27    -0.485    +1.401     2.023  +0.023     28
   load port handshake             11   4   -0.658      3    -0.600    +1.987     2.645  +0.079     17
   rescale and output transform   188 122   -0.321     70    -0.246    +0.920     1.241  -0.008     31
   MAC array and drain             34   9   -0.237      6    -0.150    +1.488     1.725  +0.011     20
   other (tile_in.done_q)           3   2   -0.192      2    -0.093    +1.532     1.724  -0.013     23

No SRAM input is below +0.5 ns (setup at the slow corner +0.704 ns at ``u_wmem_g1_b`` ``A_DIN[28]``, hold +0.426 ns), and no crossing or register-port path is below +0.1 ns.
Every class meets 6.06 ns by 0.75 ns or more without wires, and synthesis of release 2.1's RTL against the 165 MHz constraints estimates the clock met by 0.06 ns with its layout model, the SRAM read being its latest path (45,771 and 47,044 cells, area +0.1% and +0.6%).
No cone is too deep for the period, and the misses are wire and placement: the same output transform, identical in both revisions, reads -0.017 ns in the base revision and -0.321 ns in the second.

What the worst paths show
-------------------------

- SRAM reads (k5 ``u_wmem_g0_b`` ``A_DOUT[42]`` to ``wt_rd_data_g0[90]``). The SRAM's clock pin is at 1.111 ns and the capture register's at 1.979 ns, a lead of 0.87 ns. The read takes 5.472 ns, then two ``inv_1`` carry the bit over 148 fF of wire to a capture register about 0.7 mm away (0.690 ns at a 0.930 ns edge, then 0.497 ns), and the slow edge costs 0.430 ns of setup. The capture registers sit toward the MAC lanes that read them.
- Reset recovery (k5, ``u_core_reset_sync.stage2`` to 21 ``RESET_B`` pins). The reset reaches the far registers through 34 buffers in series, mostly ``load_slew`` and ``rebuffer`` cells of one and two drives, 5.5 ns, where a tree of eight-way fanout needs five or six levels.
- Load port handshake (``u_load.port_ready`` to ``u_load.load_ready``). 17 levels, of which four drive 60 to 190 fF with one-drive cells (edges of 0.47 to 0.93 ns); 2.6 ns is wire and slow edges.
- 5x5 input transform (``u_in_xform.row_q`` to ``x_q``). 28 levels, the column adders as ripple carries, 5.6 ns from the clock; without wires +1.4 ns.
- Rescale and output transform (``u_rescale.channel_shift`` to ``u_out_xform.result``, 62 of the endpoints; ``issue_row`` to ``channel_input``; ``row_index`` to ``row_sum``). 31 levels, 1.2 ns of wire.
- Ports (``res_ready`` to ``u_out_xform.u_res_fifo.res_data``). The input arrives 3.0 ns after the mean register clock and fans out to the result register's 64 bits.
- Clock gate enables (``u_ctrl.cfg_scale_base`` to ``u_wmem.clockgate$_4/GATE``). The gate's clock pin is at 1.51 ns, 0.5 ns ahead of the registers, and its setup is 0.443 ns.

The clock tree's share
----------------------

The register tree starts behind the four root delay buffers (0.46 ns) that put the SRAM clock pins about 1 ns ahead of the registers, then runs nine to ten levels to a mean of 2.03 ns (base) and 1.95 ns (k5) at the slow corner, with 0.309 and 0.275 ns of skew.
On the worst paths the launch and capture branches part at the second level (0.886 ns), so 1.1 to 1.2 ns of each is uncommon: the 5% derate costs 0.105 ns on the late launch and 0.099 ns on the early capture, of which the reconvergence credit returns 0.084 to 0.121 ns, leaving about 0.12 ns of each path to the OCV of the tree's uncommon part.
Skew on the worst paths is within -0.07 to +0.08 ns, except the base revision's output transform (-0.271 ns, a launch behind a clock gate).
The clock gates add 0.20 to 0.28 ns each to their branch and their clock pins reach 267 ps at the slow corner.

Measures of release 2.2
-----------------------

Each measure is put where the paths show its cause. The expected gain is on the class's worst path, from the delays above; the figure after the measures is what the views should reach.

.. code-block:: text

   measure                                               cause it removes                                   classes                 expected gain
   R1 synthesis, placement, tree and every repair        the layout was sized for 6.734 ns: one-drive       all                     0.3-1.0 ns on wire-bound
      against the 165 MHz constraints                    cells on 60-190 fF nets                                                    paths (k5 output transform,
                                                                                                                                    load port, MAC array)
   R2 capture registers of each SRAM's read data         0.7 mm of wire and a 0.93 ns edge between the      SRAM reads              +0.8 ns (1.19 -> ~0.3 ns
      placed in a region at its data pins, with their    read pin and its register                                                   of wire, setup 0.43 -> 0.35)
      clock gate
   R3 the reset net built once as a tree after global    34 buffers in series from the synchronizer         reset recovery          +3 ns (5.5 -> ~1.5-2 ns)
      placement and kept out of later repairs
   R4 the input transform's, the output transform's and  the repair at global routing moved 1,186 cells    input transform,        +0.3 ns k5 (base's wire
      the load unit's cells held near their places       of the input transform's region (run record       output transform,       cost of the same cones)
      through the repair at global routing               Second revision's margin in the compact           load port
                                                         derivative)
   R5 the routed repair ends with setup and hold timed   the last stage resized and rerouted after the      load port and every     keeps the views equal to
      and repaired on the final database                 last report (review item L2)                       class                   the flow's last report
   R6 clock transition limit of 0.25 ns on every clock   gates' clock pins at 267 ps and drive-1 gate       clock gate enables,     0.03-0.05 ns on gated
      pin, the first buffer behind a gate sized for its  outputs unmeasured                                 gated launches          branches
      subtree (review item L4)
   R7 SRAM clocks kept 0.9-1.0 ns ahead, as in release   the reads need the lead, and the inputs keep      SRAM inputs             none; inputs stay at
      2.1                                                 +0.70 ns setup and +0.43 ns hold with it                                   +0.7 ns setup
   R8 ID release field 0x40                              release 2.2's own value                            -                       -
   R9 the synthesized buffers removed before the         1,324 (k5) buffers and ties that placement's       utilization             -0.8 points at the
      floorplan check, placement's repair buffering      repair would size again                                                    floorplan check
      where the placed wires need it

The tree keeps release 2.1's structure (root delay for the SRAM lead, 8-sink clusters under the kit's fanout limit); R6 bounds its gated branches.
No RTL stage moves: no cone is too deep once its wires are short, so the tile latency stays 34 cycles, the 36 multiply-accumulates a cycle stay, and the enables' read cycles of release 2.1 stand unchanged.
No multicycle path is added.

Expected per class on the views (k5, the harder revision): SRAM reads -0.36 + 0.8 = +0.44 ns; reset recovery -0.41 + 3 = above +2 ns; the load port, input and output transforms, the MAC array and the port from R1, R4 and R5, which must recover 0.72, 0.72, 0.42, 0.34 and 0.35 ns of the 2.0 to 2.6 ns that their wires cost now, about the gap between the two revisions' output transforms (0.30 ns) plus the re-sizing of their one-drive drivers; clock gate enables from R1 and R6 (+0.27 ns needed).
The last group is the risk: if a class stays below +0.100 ns after the first layout, the next attempt pipelines its cone in the RTL, beginning with the 5x5 input transform's column adders.

Utilization
-----------

Release 2.1's final layouts hold 80.9% (base) and 82.2% (k5) of the core outside the SRAMs in standard cells, after 6.9 and 7.5 points of growth from the floorplan check's 74.0% and 74.7%; release 2.0's grew 7.0 and 6.9 points to 79.1% and 79.6%.
The ceiling is derived in the specification, section Release 2.2, from that growth and the densest share that routed clean: 74.7%.
Synthesis against the 165 MHz constraints adds 7,324 um2 of cells in the second revision, 0.65 points, so release 2.1's RTL would start at about 75.35% there; R9 has to give back at least 0.65 points. (The first version of this record gave 0.45 points, a share of the area with the SRAMs, and a ceiling of 74.5% from the detailed placer's row fill, a different measure; the plan's review found both, item R3 of the design review.)
The floorplan check was seen to fail on a netlist above its ceiling: on release 2.1's second revision (``3_1_scan``, 74.7% placed) with the ceiling of this record's first version, 74.5%, ``$(PNR) flow/check_floorplan.tcl`` with ``CHECK_DB=3_1_scan CHECK_UTILIZATION=1 UTILIZATION_CEILING=74.5`` ended with

.. code-block:: text

   utilization 74.7 %, cells 840904 um2 over 1125793 um2 of core outside the SRAMs
   FAIL utilization 74.7 % above the routable ceiling of 74.5 %
   Error: check_floorplan.tcl, 432 1 faults against the floorplan and scan targets

Not run
-------

Hold was not classified (+0.108 and +0.085 ns at the fast corner at 6.734 ns, and hold does not depend on the period).
The shift mode and the typical and fast corners were not classified, since they meet with more than 1 ns.
The wire's cost counts the slower edges with the wire, so it bounds what short wires and sizing can return; it is not a prediction.
