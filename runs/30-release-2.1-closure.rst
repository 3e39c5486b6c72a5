Release 2.1 closure
===================

Release 2.1 is the compact derivative of both revisions laid out again for the workload's power, in release 2.0's outline with its pins, from the plan of the run record *Power analysis of release 2.0 and the plan of release 2.1*.
The layouts below were made by ``make REV=REV r21-finish`` at 7 cores a revision, both side by side, and the final ones signed off by ``signoff run signoff/wce_r21.toml -D rev=REV --record`` (commit f76d013 for the layouts, the record in commit 819b916). The same layouts came out byte for byte at commits 5381b9f and 412b0ad in this build and in the release's clean clone of e4948d8 (run record *Release 2.1*).

.. image:: ../doc/images/wce_layout_2.1.png

Release 2.1's layout, base revision. The floorplan, grid and pins are release 2.0's.

Result
------

.. code-block:: text

   SIGNOFF PASS wce-r21-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS wce-r21-k5: 31 passed; not applicable: rebuilt, levels, record

                                    2.0 base    2.1 base    2.0 k5     2.1 k5
   power on the workload, typical   43.823      36.677      45.097     38.278 mW
   setup, slow corner               +0.439      +0.653      +0.136     +0.074 ns
   hold, fast corner                +0.087      +0.108      +0.113     +0.085 ns
   hand-off views, func slow setup  +0.396      +0.562      +0.022     +0.016 ns
   synthesized cells                43,202      45,491      43,947     46,319
   clock gates                      295         389         295        389
   flip-flops without a gate        1,470       301         1,470      301

The record check was not applicable because these runs wrote the record. ``make REV=REV r21-equiv`` (EQUIVALENT), ``r21-enable-checks`` (12 of 12 runs), ``check-scan``, ``check-reset`` and ``check-final`` with release 2.1's folders passed for both revisions on these layouts.

Power by group and the saving of each measure
---------------------------------------------

``make REV=REV r21-power-analysis`` on these sign-off runs, against release 2.0's (record *Power analysis of release 2.0 and the plan of release 2.1*):

.. code-block:: text

                                   2.0 base   2.1 base   saving    2.0 k5   2.1 k5   saving   mW
   clock buffers above gates         5.966      4.152     1.814     6.141    4.241    1.900
   clock buffers below gates         2.201      2.989    -0.788     2.317    3.089   -0.772
   clock gates                       0.996      1.444    -0.448     1.015    1.469   -0.454
   register clock pins              14.447      9.430     5.017    14.616    9.546    5.070
   register data                     8.712      7.121     1.591     9.077    7.158    1.919
   hold buffers                      0.272      0.307    -0.035     0.265    0.216    0.049
   repair buffers                    2.161      1.934     0.227     2.062    2.733   -0.671
   logic                             7.322      7.575    -0.253     7.747    7.974   -0.227
   SRAMs                             1.728      1.710     0.018     1.841    1.835    0.006
   total                            43.823     36.677     7.146    45.097   38.278    6.819

By measure, from the same tables. The register groups that took an enable draw 4.41 mW less (base) and 4.32 mW less (k5), the accumulators and drain banks 2.13 and 2.26 mW less:

.. code-block:: text

   measure                                              expected    measured, base    measured, k5
   M1  enables on the free-clocked stages (flip-flops)  5.4         4.4               4.3
       new clock gates                                  -0.4        -0.45             -0.45
   M2  clock buffers that stop with the new gates       1.0         1.0               1.1     buffers above and below gates
   M3  data gating that comes with the enables          0.5         in M1's figure    in M1's figure
   M4  leaf drivers of buf_2 and buf_4                  0.3         not kept (below)
   M5  power recovery after routing                     0.5         dropped before the first layout (Design review, W1)
   M6  accumulator and drain bank inputs held at zero   -           2.1               2.3     (added after layout 1, below)
       logic, repair and hold buffers                   -0.3        -0.06             -0.85
   total                                                6.5         7.1               6.8

The enables' saving falls short of the estimate because a gated register still draws its data pins' power when its inputs toggle, and the plan priced a held flip-flop at zero. The drain banks, clocked on 2% of the cycles, drew 1.9 uW a flip-flop from their data pins in release 2.0 (1.66 mW for 864). Measure M6 was found in layout 1's table and holds each accumulator group's and each drain bank's inputs at zero in the cycles in which it does not load (*Specification*, Release 2.1 register enables): the banks fall from 1.660 to 0.238 mW and the accumulators from 2.397 to 1.686 mW (base).
In the second revision the repair buffers draw 0.67 mW more than in release 2.0, for 971 more of them; where they stand was not analysed.

Layouts that decided something
------------------------------

.. code-block:: text

   layout   flow and RTL                                          base                            k5
   1, 2     enables, out_xform stage gates, leaf drivers          39.18 mW; setup -0.082 ns          39.24 mW; setup +0.429 ns;
            buf_2/buf_4, routed repair margin 0.25 ns             (channel_input to product_low,     clock slew 298 ps at
                                                                  a 242 fF Q net), antenna ratio     wt_rd_data_g2[32] (7 pins
                                                                  686 on load_data[52]               over 150)
   s        leaf drivers buf_2 to buf_8, register clock           38.83 mW; setup +0.542 ns;         39.65 mW; setup +0.485 ns;
            slew aim 0.15 ns                                      antenna as above                   clocks pass
   4        + data gating (M6), diodes beside port buffers        routed repair left 3 nets open     38.13 mW; +0.271 ns;
            over 300 um from their pins                           (wm_wr_data scan links)            hold buffer 351 fF (300)
   8        + open nets routed again, capacitance margin 30%,     clock slew 276 ps at               hold buffer 320 fF and
            spare flip-flops on register leaves (W6), up to       wt_rd_data_g2[14] (14 pins)        repair buffer 303 fF
            six repair rounds
   9        + last stage: drivers over their limits and slow      36.68 mW, SIGNOFF PASS             38.28 mW, SIGNOFF PASS
            clock leaves sized up (final)

Layout 1 reached 39.2 mW in both revisions (layout 2 is the base revision's again, with the spare hook's fallback changed, signed off in full), inside the budget by 0.8 mW. Its two misses came from the new flow, not from the enables. In the second revision a capture register of g2's SRAM stood 300 um from its leaf, which the tree builder had to drive with a buf_2. In the base revision placement set the output transform's first channel stage 200 um from its multipliers across the scale SRAM's keep-out, and the routed wire reached 242 fF. The trial s layouts kept the leaf limit and let the tree pick buf_8 where a cluster needs it, which cleared the clock slew and cost 0.4 mW in the second revision.

From layout 4 on, the routed repair's rounds and the hooks that it gained are what changed. Hold repair sizes locked cells, and the router's passes left a neighbour's pin unreached (``check_wiring``: three opens of ``_1412_``, ``_1417_`` and ``_1423_``), so the rounds route again every net that the wiring check finds open. A hold buffer that the last of three rounds added had no round after it, so the rounds go on to six. In the second revision they still added cells in the sixth round, and one hold delay cell and one repair buffer kept a net over 300 fF, and in the base revision four leaves of g2's capture registers stayed over the clock slew limit. The last stage (``r21/eco_hook.tcl``) therefore sizes up each driver over its limit on the router's extraction with 10% more capacitance at the slow corner, puts a buffer behind a delay cell, and gives each leaf that drives a register clock pin slower than 0.18 ns at the slow corner a size four times its own:

.. code-block:: text

   base  mend: 4 drivers sized up, 513 nets routed again
         clkbuf_leaf_3_u_wmem__0289_ (clock) sg13g2_buf_8, also leaves 4, 7 and 8
   k5    mend: 2 drivers sized up, 6 nets routed again
         hold15328 (capacitance) drives hold15328_drive
         rebuffer6067 (capacitance) sg13g2_buf_2

Worst paths
-----------

.. code-block:: text

   release 2.0 base   +0.439 ns   load unit's write strobes into the weight SRAMs
   release 2.1 base   +0.653 ns   u_wmem.u_wmem_g2_a.u_macro to u_wmem.wt_rd_data_g2[36] (SRAM read)
   release 2.0 k5     +0.136 ns   u_in_xform.row_q to x_q, the 5x5 input transform's adder tree
   release 2.1 k5     +0.074 ns   u_load.port_ready to u_load.load_ready, through a buf_2 that drives 116 fF
                      +0.165 ns   u_in_xform.row_q[1][48] to x_q[1][7][14]

The second revision's margin is lower than release 2.0's. On the router's extraction the routed repair's rounds read the adder tree 0.224 ns under their 0.25 ns aim (``final`` rows of ``5_3_eco.log``, endpoint ``u_in_xform.x_q[1][7][14]``) and reported that they could not repair it, as in release 2.0 (*Second revision's margin in the compact derivative*). Why the load unit's path, which had margin in release 2.0, became the worst was not analysed.

Clock tree
----------

``make check-final`` on the router's extraction, functional mode:

.. code-block:: text

   corner   rev    core_clk insertion min, mean, max   skew    register slew   gate slew   spare flip-flops from the mean
   slow     base   1.964  2.042  2.269 ns              0.305   139 ps          267 ps      -0.046 to +0.178 ns
   typical  base   1.246  1.306  1.435 ns              0.190    95 ps          163 ps      -0.032 to +0.098 ns
   slow     k5     1.827  1.960  2.102 ns              0.275   117 ps          149 ps      -0.060 to +0.121 ns
   typical  k5     1.165  1.249  1.347 ns              0.182    73 ps           91 ps      -0.049 to +0.085 ns

Sign-off's clock check, which holds register clock pins to 150 ps at the typical corner, passed for both. The tree of ``core_clk`` has 1,812 buffers (base, against 1,371 in release 2.0) in 12 levels from the port and 380 clock gates, and 1,319 of its buffers at the lowest level are behind a gate. No spare flip-flop hangs on a far leaf: 1 (base) and 5 (k5) moved to a register leaf within 60 um, and 37 and 14 got a buf_2 leaf of their own beside them, fed from a net that feeds register leaves.

Closure by class
----------------

.. code-block:: text

   class                    layout 1                        final
   setup                    base -0.082 ns (5 endpoints)    +0.653, +0.074 ns
   clock slew (typical)     k5 298 ps, 7 pins               pass
   capacitance              -                               pass (4 then 2 drivers sized up)
   antennas                 base ratio 686 (load_data[52])  pass, diodes beside 3 (base) and 18 (k5) port buffers
   opens                    -                               none (wiring check after the rounds)
   power                    39.18, 39.24 mW                 36.68, 38.28 mW

Not met or not checked
----------------------

- The second revision's hand-off views read +0.016 ns of functional setup at the slow corner, against the target of +0.100 ns (``make REV=k5 r21-handoff``, worst endpoint ``u_load.load_ready``, then ``u_in_xform.x_q[1][7][14]`` at +0.052 ns). Sign-off reads +0.074 ns. The routed repair aims at 0.25 ns on the router's extraction and could not reach it on these paths. The item stands in ``signoff/pending``.
- The data gating (M6) and the last stage were reviewed by reading after the first layouts (*Design review*, item W6), not before it as the plan was.
- The power's saving by measure is read from the groups of the two releases' tables; the measures were not laid out one at a time.
