Compact derivative closure
==========================

The compact derivative of both revisions was laid out in the outline of 1620 x 1080 um chosen by the run record *Compact outline trials*, signed off, checked and handed off.
The layouts come from commit c3b4d09 (``make compact-finish``, 7 cores a revision, both side by side), the sign-off runs and the figures that ``runs/signoff.csv`` records from commit 13d2474, and the project's checks and hand-off views from commit e324895.

.. image:: ../doc/images/wce_layout_2.0.png

The derivative's layout, base revision. The channel of capture and write registers between g0 and g1 runs across the top, the product array fills the centre column and the band below the SRAM columns, and the scale SRAM stands at the east edge above the rescale and output transform.

Decisions
---------

The outline's trial at 1620 x 1080 um, without spare cells or decap, was taken through sign-off as it stood (base revision). Every check passed but the record check, which had no row yet for the new design: setup +0.551 ns at the slow corner, on the read path from g1's east SRAM into its capture register, and hold +0.108 ns at the fast corner.

The one change after it was the spare cells, the decap and the release field's stubs, which the derivative's flow adds by hooks of its stages (*Specification*, Compact derivative, and *Design review*, item C4). The spare groups raise the placed utilization by about one point and move the worst setup path to the load unit's write strobes:

.. code-block:: text

                                   trial c, base       trial c, k5         release 2.0, base   release 2.0, k5
   utilization, placed netlist     71.1%               71.7%               72.1%               72.7%
   after placement and repair      73.7%               74.6%               74.8%               74.9%
   congested gcell edges, tracks   178 / 689           192 / 772           193 / 766           329 / 998
   global route setup, hold        +0.446, +0.100 ns   +0.519, +0.100 ns   +0.423, +0.100 ns   +0.158, +0.100 ns
   router violations               0                   0                   0                   0
   sign-off setup (slow)           +0.551 ns           -                   +0.439 ns           +0.136 ns
   sign-off hold (fast)            +0.108 ns           -                   +0.087 ns           +0.113 ns
   standard cells, final           -                   -                   79.1% of the core outside the SRAMs, 79.6% (k5)

The second revision's trial was taken through detailed routing and fill but not signed off (run record *Compact outline trials*). Timed as sign-off times it, its final layout reads +0.421 ns, on an SRAM read path, and +0.729 ns on the input transform (run record *Second revision's margin in the compact derivative*).

.. image:: ../doc/images/compact_closure_layout.png

The routed layouts, base revision: trial c without the hooks on the left, release 2.0 on the right.

.. image:: ../doc/images/compact_closure_congestion.png

Congestion at global routing, trial c on the left and release 2.0 on the right, base above and the second revision below. The spare groups add no hot spot of their own. The second revision's channel mouths and the strip east of the scale SRAM carry more, as in the trials.

The worst setup paths at the slow corner in sign-off:

.. code-block:: text

   base  0.4391  u_load.sram_index[2] -> u_wmem.pin_write[1]
   base  0.4443  u_load.sram_index[2] -> u_wmem.pin_enable[3]
   k5    0.1358  u_in_xform.row_q[4][38] -> u_in_xform.x_q[1][6][14]
   k5    0.2124  u_in_xform.row_q[4][37] -> u_in_xform.x_q[2][3][13]

The second revision's worst path is the 5x5 input transform's adder tree, which has no counterpart in the base revision. The smaller outline is not what shortened its margin, since the trial of the same outline kept +0.519 ns on it at global routing. The margin was lost in the repair of the global-routing stage, which moved the tree's cells apart so that the path runs 921 um from cell to cell against 454 um in the trial, and no spare cell stands on the path (run record *Second revision's margin in the compact derivative*).

Violations by class
-------------------

No violation class was open in either revision after the routed ECO rounds of the flow, so no ECO of the project's own was needed.
``signoff run signoff/wce_compact.toml -D rev=REV --record`` (7 cores a revision; the lines are the base revision's):

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 182 s
   PASS  slack        36 of 36 items passed, 676 s
   PASS  electrical   19 of 19 items passed, 674 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  lvs          11 of 11 items passed, 406 s
   PASS  antenna      1 of 1 items passed, 657 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  faults       3 of 3 items passed, 217 s
   SIGNOFF PASS wce-compact-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS wce-compact-k5: 31 passed; not applicable: rebuilt, levels, record

The record check is not applicable in a recording run. ``frozen`` holds the ports and their order on each edge against release 1.2's layout of the same revision, and the three faults (``release_1_1_commit_order``, ``release_1_0_load_unit``, ``release_1_0_reset_bound``) were caught.

.. code-block:: text

                                 base                 k5
   power on the workload         43.82 mW             45.10 mW
   static IR drop, worst rail    0.156%               0.150%
   clock latency, skew (slow)    2.034 ns, 0.253 ns   1.944 ns, 0.251 ns
   clock slew (typical)          68.6 ps              67.9 ps
   wire                          2.80 m               3.01 m
   lines, branches               100%, 99.4%          100%, 99.5%
   mutants, control mutants      86.7%, 90%           86.7%, 90%

The project's checks
--------------------

Both revisions:

.. code-block:: text

   make compact-equiv             Verdict: EQUIVALENT (exit 0), scan_en held at 0
   make check-scan                7,005 (base) and 7,006 (k5) flip-flops on 16 chains, every chain PASS
   make check-reset               PASS
   make check-final               1620.0 x 1080.0 um, 235 south in order, 111 west, 0 shapes on TopMetal2
   make check-current             PASS every segment and via of the grid within its layer's limit
   make check-compact-pins        outline and pins identical
   make compact-check-floorplan   utilization 72.1% (base), 72.7% (k5), floorplan and scan targets met

The current-density check at first failed on the base layout: on five crossings of the SRAMs' Metal5 straps with a TopMetal1 stripe, the solver put a node a few um beside the via array, so that the resistor crossed no via. The check now takes the via within 5 um of both nodes in that case, and counts it with the fallbacks, and a planted resistor 10 um from every via still fails.

Hand-off
--------

``make compact-handoff`` on both revisions. The views are not negative in any mode or corner, and read lower than sign-off as release 1.2's do, beyond the 20 ps target at the slow corner:

.. code-block:: text

                           setup  signoff    diff       hold  signoff    diff    verdict
   base func  slow         0.396    0.439   -43.1 *     0.326    0.326    +0.0    pass
   base shift slow         3.708    3.729   -21.4 *     0.326    0.326    -0.0    pass
   k5   func  slow         0.022    0.136  -113.8 *     0.337    0.337    +0.1    pass
   k5   shift slow         3.651    3.686   -35.4 *     0.337    0.337    +0.2    pass
   k5   func  fast         2.452    2.460    -7.5       0.098    0.113   -15.2    pass

Every other view is within 20 ps of sign-off. The second revision's functional setup on the views, +0.022 ns, is the thinnest margin of the release.

Not checked
-----------

The flow's routed repair rounds read the router's extraction, which the views use, but could not bring the second revision's adder tree to their 0.1 ns margin, so its views keep 22 ps at the slow corner. The congestion at the channel mouths and east of the scale SRAM was left as it routed. Metal density is not checked at block level.
