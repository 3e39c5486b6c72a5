Second revision's margin in the compact derivative
==================================================

In the outline trials at 1620 x 1080 um the second revision had +0.519 ns of setup at global routing (run record *Compact outline trials*). Release 2.0, the same netlist in the same outline with the spare groups, decap and stubs designed in, had +0.158 ns there, +0.136 ns at sign-off and +0.022 ns on its hand-off views, all on the 5x5 input transform's adder tree from ``u_in_xform.row_q`` to ``u_in_xform.x_q`` (run record *Compact derivative closure*).
This run found where that margin went and what the views' 113.8 ps below sign-off consist of.
Every probe read the existing layouts in a scratch folder: trial c of commit 50df250 (``build/compact/trial-c-REV``) and release 2.0 of commit c3b4d09, whose final DEFs are byte for byte those of the clean clone of 91b90b8 (run record *Release 2.0*). No layout, netlist or view was changed. Timing is setup in the functional mode at the slow corner, with the router's timer and the project's constraints.

The worst paths side by side
----------------------------

Global routing is timed on the stage's database as the detailed router took it (``global_route`` again on ``5_1_global_route.odb``, with the stage's layer adjustments), which reads the two worst paths 20 and 30 ps away from the stage's own report. The final rows use the final layouts. The trial was never signed off, so its final row uses an extraction of its own made as sign-off makes one (OpenROAD, the kit's rules, the LEF's via resistance, capacitance 1.12 times nominal).

.. code-block:: text

                             trial c, k5                 release 2.0, k5
   global route, worst x_q   +0.539 ns (report +0.519)   +0.128 ns (report +0.158)
     start, end              row_q[4][37], x_q[3][0][13] row_q[4][38], x_q[1][6][14]
     cells between flops     22                          27 (7 added by the stage's repair)
     cell, wire delay        5.529, 0.009 ns             5.884, 0.015 ns
     wire capacitance        106 fF on 23 nets           214 fF on 28 nets
     launch, capture clock   2.049, 1.807 ns             2.096, 1.786 ns
     path box                55.0 x 177.7 um             106.3 x 196.6 um
     cone box                225 cells, 139.0 x 185.2 um 241 cells, 177.6 x 207.9 um
     cell to cell, direct    454 um, 184 um (2.5x)       921 um, 178 um (5.2x)
     spare cells in the path box, between the path's cells, in the cone box
                             0, 0, 0                     0, 0, 8 (group 9)
   final, worst x_q          +0.729 ns (OpenROAD)        +0.136 ns (sign-off)
     wire capacitance        113 fF                      240 fF
     routed wire of its nets 676 um                      1,286 um
     spare cells in the path box, between the path's cells, in the cone box
                             0, 0, 0                     0, 0, 28 (groups 9, 59)
   final, worst path         +0.421 ns, SRAM read into   +0.136 ns, the same x_q path
                             u_wmem.wt_rd_data_g0[81]

The cone is every cell in the fan-in of the worst endpoint that the ``row_q`` registers drive, and the "between" test takes each step from one cell of the path to the next as a rectangle widened by 2 um.
Of the 0.411 ns lost at global routing, 0.361 ns is the data path and 0.050 ns the clock (launch 47 ps later, capture 21 ps earlier, 8 ps less reconvergence credit, less 26 ps of setup time).
No spare cell stands on the path or between its cells, and the groups in the cone's box hold 142 um2 (global route) and 363 um2 (final) against 37,800 and 54,400 um2 of other cells there. No gcell edge was over its adjusted capacity between x 100 and 450 um, y 150 and 500 um in either layout.

Base revision, global route: the worst ``row_q`` to ``x_q`` path reads +0.660 ns in the trial (30 cells between the flops, 280 um cell to cell against 230 um direct) and +0.585 ns in release 2.0 (33 cells, 436 um against 276 um), with 14 spare cells of group 9 in its box and none between its cells. Neither is the revision's worst path (+0.446 and +0.423 ns).

Where the margin went
---------------------

The same endpoint, ``x_q[1][6][14]``, and the worst ``x_q`` endpoint at each step of the flow:

.. code-block:: text

                                                      trial c, k5            release 2.0, k5
   tree built, placement parasitics (4_cts)           +0.635, worst +0.561   +0.517, worst +0.511
   global route on that placement, no repair          +0.641, worst +0.641   +0.572, worst +0.562
   then the stage's repair_design                     +0.589, worst +0.536   +0.237, worst -0.023
   stage's result (5_1_global_route)                  +0.608, worst +0.539   +0.128, worst +0.128
   its cells, cell to cell (4_cts, 5_1)               406, 435 um            432, 921 um

Up to the tree the two layouts of the adder tree are alike, and global routes on the tree's placement read them within 80 ps of each other.
The loss is made by the repair of the global-routing stage. Its first step, the fix of slew, capacitance and fanout limits, inserted 287 buffers in the release (308 in the stage's own run) and 207 in the trial, 53 of them in the input transform's region (x 0 to 350 um, y 200 to 450 um; the trial 26). The placement that makes room for them moved 1,382 cells by more than 5 um, 1,186 of them in that region and 814 in ``u_in_xform`` (the trial 319, 106 and 155). The cone's cells moved by 8.8 um on average and up to 46 um (the trial 0.9 and 10.5 um).
The stage's own log shows what followed. Its first timing after that step read -0.254 ns at ``x_q[0][3][14]`` on 5 endpoints (the trial +0.244 ns on an SRAM read, no endpoint failing), so its setup repair resized 1,352 cells, removed 47 buffers, inserted 110 and rebuilt 52 cones of logic, and the detailed placement after it left the path at 921 um from cell to cell. The routed repair rounds, which read the router's extraction, then found 13 endpoints under their 0.1 ns margin, the worst ``x_q[1][6][14]`` at -0.209 ns in the repair's own reckoning, and reported ``Unable to repair all setup violations``. The trial's rounds found none.

The spare groups do not cause this by standing in the way. The displaced cells are not gathered at them (2.1% of the cells within 25 um of a group moved, 3.2% of those 50 to 100 um away), and with every spare cell made movable before the stage the same probe read -0.043 ns at ``x_q[0][3][14]``, no better. The outline is not the cause either, since the trial of the same outline and netlist kept +0.539 ns and its final layout +0.729 ns on this tree.
What differs is the placement from the first global placement on: the hook stands between it and the timing-driven placement, and the release's placement left more nets of the region over the fanout limit for the global-routing stage (8 ``row_q`` nets, 11 nets inside ``u_in_xform`` and 32 behind the placement repair's buffers were buffered there, against 1, 2 and 17). Which step of the placement made them was not isolated.

The views against sign-off
--------------------------

Both hand-off sessions agree with sign-off when the parasitics are swapped: the views read +0.1356 ns (k5) and +0.4390 ns (base) on sign-off's SPEF, against sign-off's +0.1358 and +0.4391 ns, and a session built as sign-off's on the hand-off SPEF reads +0.0224 and +0.3962 ns. The whole difference is the extraction.
As in the run record *Hand-off parasitics against sign-off's*, the block was extracted again by the router from the final DEF with every Via1 to Via4 metal shape cut down to the cut (at least a wire wide, so the router keeps the layout), with the cells' LEF obstructions removed, and with both. The full extraction from the DEF gave the hand-off SPEF to the last digit. The base layout's extractions without the enclosures lost one net's connection (``net2947`` of ``u_out_xform``, joined by a patch to a via) and were kept with the router's fault override. The worst paths are sign-off's, timed with each SPEF:

.. code-block:: text

                                          k5, row_q[4][38] -> x_q[1][6][14]   base, u_load.sram_index[2] -> u_wmem.pin_write[1]
   sign-off's extraction                  +135.6 ps                           +439.0 ps
   router, as the views                   +22.2 ps (113.4 below)              +395.9 ps (43.1 below)
   router without via enclosures          +58.6 ps (+36.4)                    +422.9 ps (+27.0)
   router without the cells' Metal1       +49.3 ps (+27.1)                    +415.4 ps (+19.5)
   router without both                    +85.6 ps (+63.4)                    +442.2 ps (+46.3)
   not accounted for                      50.0 ps                             -3.2 ps

The difference lies in the data path (k5: 113.4 ps of cell delay, the clock's launch and capture both 9 ps later). Per net, on the same paths:

.. code-block:: text

                         nets   sign-off   router    via enclosures   cells' Metal1   the rest
   k5 worst path         28     239.8 fF   252.6 fF  4.00 fF          2.95 fF         5.92 fF
   base worst path       14     518.4 fF   521.4 fF  4.12 fF          2.17 fF         -3.22 fF
   k5 block                     549.6 pF   569.0 pF  6.02 pF          6.45 pF         6.93 pF

The two parts that sign-off leaves out account for 63 of the second revision's 113 ps and for all of the base revision's 43 ps. The other 50 ps (k5) come with 5.9 fF that the router reads more on the path's nets for neither part, about half the path's excess, as in release 1.2, where 48 of that revision's 99.9 ps were accounted for. On 28 nets of minimum-size gates at the slow corner 12.9 fF moves the path by 113 ps. The rest was not assigned to either tool.

Recommendation
--------------

* Spare groups. No group needs to move for this path. If the plan is drawn again, groups 9 (338, 333 um) and 59 (233, 227 um) are the only ones inside the input transform's cone (x 163 to 371 um, y 176 to 440 um), with 0.7% of its cell area.
* Global routing. A new layout should hold the adder tree together through the stage's repair. Its worst ``x_q`` should lose no more than 0.1 ns from the global route on the tree's placement (here +0.562 ns) to the stage's result, and the cone's cells should move no more than about 3 um on average (the trial 2.6 um, the release 11.1 um). The fanout limits should be met before the tree, so that the stage finds no more buffering in the region than the trial's 26 buffers.
* Margin on the router's extraction. The views are the chip's figure and read 113 ps below sign-off on this tree. For the views to keep +0.150 ns the second revision needs +0.128 ns more on the router's extraction, on the 7 endpoints of ``u_in_xform`` that are now under +0.2 ns, and sign-off would then read about +0.26 ns. The routed repair rounds, with their 0.1 ns margin on that extraction, could not reach it from this placement. The trial's placement of the same netlist read +0.617 ns on the router's extraction.

Not checked
-----------

The placement step that left the release more nets over the fanout limit was not found, and no layout was made again with another placement or spare plan. The global-routing probes route the stage's database again and read 20 to 30 ps away from the stage's report. The 50 ps of the second revision's views that neither part explains were not split further.
