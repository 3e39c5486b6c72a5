Release 2.2 layouts
===================

Five layouts of both revisions were made at 165 MHz after the plan's review (*Design review*, items Q1 to Q9), each by ``make r22-finish REV=base`` and ``REV=k5`` at 7 threads, from synthesis to GDS in about six minutes.
Each was judged at the end of the final repair stage, whose report times the routed block on the hand-off views' Liberty and extraction (run record *Final repair stage*), and the base revision's fourth layout also by the final-layout check.
Setup is at the slow corner in the functional mode, hold at the fast corner.
Before them, three runs stopped on faults of the new scripts and are not counted: the capture bands lay inside the SRAMs' pin-edge keep-outs (the detailed placer was 2,840 sites short), the register tree's spare flip-flops found no feed in the second revision, and the reset trees' nets were marked dont_touch before they were wired.

.. code-block:: text

   layout  commit   change                                                base             k5
   1       aa9653b  every measure of the plan, the review's fixes,        -0.001 x_q       final stage failed
                    clock drivers sized in the final stage at 0.23 ns     (capture 0.224   (clock sizing moved
                                                                          ns before launch) arrivals, hold repair
                                                                                           +282 cells, -3.593)
   2       bb252f3  tree skew bounded at 0.2 ns, capture gates left to    -0.089 half_q    -3.070 tile_q[7]
                    the placer, no clock sizing in the final stage        (launch 0.39 ns  (one long net, 12
                                                                          late), skew      buffers), x_q -0.192
                                                                          0.734 ns
   3       0d181e8  clock drivers sized at the tree stage (0.2 ns),       -4.023           -0.084 x_q
                    spares' leaf buffers at their feed's driver,          tile_data[71]    (capture 0.311 ns
                    stronger reset tree levels                            (18 buffers)     before launch)
   4       04c87ec  sizing at 0.16 ns, the trees evened out after the     +0.237           -0.218 v_q, x_q
                    spares and the sizing, spares' leaves back beside     hold +0.097      (v_q 1 mm from its
                    the spares                                                             logic, x_q skew -0.234)
   5       b02da56  buffers at the clock pin of an RTL gate whose         -0.100 res_data  -0.069 half_q
                    registers arrive early                                (res_ready)

Findings
--------

- The reset trees hold: recovery at the slow corner reads +3.05 to +3.35 ns in every layout from the second on, against -0.405 ns on release 2.1 at 6.06 ns. Without dont_touch the repairs rebuilt the first tree into a chain of 26 buffers (7.63 ns at the slow corner), and with the repair's weak leaf buffers its nets drew the router's warning that switching neighbours could flip a reset (RSZ-9971), so the upper levels are buf_16 and buf_8.
- The SRAM reads no longer bind: no read path is among the worst in any layout, with the capture registers in bands beside the data pins.
- What remains is the input transform of the second revision (the 5x5 column adders into ``x_q``, the requantizer into ``half_q`` and ``v_q``) and, between layouts, single long nets. The worst paths of the input transform are carry chains of 20 to 28 cells of one drive with little wire; on them the gated branches of the tree put the capture register 0.23 to 0.31 ns before the launch register at the slow corner, which the tree builder's own balance and the bound on its skew did not remove. A long net appears where a register stands far from its logic (``tile_q[7]``, ``v_q[1][4]``, the port path of ``tile_data[71]``), which the repair at global routing, holding the placed cells, can only buffer.
- The fifth layout's rule for early gates found no gate of the core clock above 0.1 ns early on average, and put buffers on the register file's ``cfg_clk`` gates, which it compared with the core clock's mean. It was taken out.
- The results of one flow move by 0.1 to 0.3 ns between layouts that differ in a few cells, as the fourth and fifth show.

After the closure, one more pair of layouts of the kept flow let the tree repair spend up to 0.15 ns of skew where data paths gain (``repair_clock_tree -useful_skew``, a trial folder). It reported that it found nothing to gain by skew on purpose, and both DEFs came out byte for byte as the kept layouts, so the option was not kept.

Decision
--------

The fourth layout's flow is kept: the base revision meets 165 MHz with +0.237 ns in the final stage's timing, and the second revision misses it by 0.218 ns on its input transform. After five layouts, the 165 MHz grade of the second revision is left open (``signoff/pending``), and its layout is signed off at 148.5 MHz.

Base revision, fourth layout, final-layout check (``make check-final`` with release 2.2's flags):

.. code-block:: text

   slow_1p08V_125C  func  core_clk 1.898 2.018 2.213  0.315  -1.669 -1.193   159   164   51  tile 99 -0.092 +0.054  load 67 -0.055 +0.108  res 76 -0.066 +0.101
   slow_1p08V_125C  func  tree buffer inputs       1539       249       250      0  spare_clock_leaf_42/A (core_clk)
   die 1620.0 x 1080.0 um, core 1581.6 x 1039.5 um, 7 SRAMs, standard cells 911689 um2, utilization 81.0 %

Not run
-------

Sign-off was run on the kept layouts only (run record *Release 2.2 closure*). The first three layouts' databases were not kept; their figures are those of the final stage's reports, saved beside the build.
