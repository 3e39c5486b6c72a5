Clock transition at every pin of the clock tree
===============================================

Each clock of the block has its own tree from its port: buffers, the clock gates (``sg13g2_slgcp_1``) with a buffer subtree behind each, and the register and SRAM clock pins at its leaves.
Up to release 2.1 the final-layout check took the worst slew at the register, clock-gate and SRAM clock pins and failed only on an SRAM clock pin over 150 ps, and sign-off holds the register clock pins to 150 ps at the typical corner alone.
No figure was taken at the gates' outputs or at the tree buffers, and the gates' clock pins rose from 169 to 267 ps at the slow corner from release 2.0 to release 2.1 (base revision) without failing anything.

``make check-final`` (commit a15a8f0) now measures the transition at every pin of each tree and judges it against the clock transition limit of the constraints. This record gives the tables of releases 2.0 and 2.1, the run that fails on the limit planned for the next release, and the hold cells of release 2.1. Nothing was laid out again.

The check
---------

Each corner and mode session follows every clock in the timer from its port through buffers, inverters and clock gates to the register and SRAM clock pins, and takes the worst slew of each pin on the router's extraction at that corner, as the clock rows of the check already do.
A pin of the tree on any other cell, or a gate reached at a pin other than its clock, fails the check.
The pins are reported by kind in ``build/checks-final-REV/transition.txt`` with their count, the worst transition, its pin and clock, the limit and the count of pins above it. ``make check-final`` prints the table after the summary.

The limit is what the constraints give with ``set_max_transition <value> -clock_path [get_clocks ...]``, taken by clock as the timer reads the mode's SDC, so a limit in a file that the SDC sources counts as well.
The check reads ``CHECK_CONSTRAINTS/wce_MODE.sdc``, with ``CHECK_CONSTRAINTS=constraints`` by default, so a release with its own constraints folder names it there.
A pin above the limit of its clock fails. A ``-clock_path`` line without a value or on an object other than a clock stops the session with an error, which fails the check as well. The constraints of releases 1.0 to 2.1 set no such limit, so for them the table is printed and judges nothing.

The walk was checked against the timer on release 2.1's base revision at the slow corner. The timer finds a clock at 11,555 pins of the design, which are exactly the walk's pins apart from the two ports. With the limit of 0.25 ns, ``report_check_types -max_slew -violators`` lists the same nine pins that the check counts over it, and for the second revision the same four.

Release 2.1
-----------

``make check-final PNR_DIR=$KEPT/r21/pnr-REV CHECK_DIR=build/checks-final-r21-REV THREADS=2``, where ``$KEPT`` is the build folder that holds release 2.1's final layouts (commit f76d013, rebuilt byte for byte in the release at e4948d8), passed for both revisions.
Worst transition in ps, functional mode. The rows of shift mode are the same to the digit. Every worst pin is on ``core_clk`` unless marked.

.. code-block:: text

   base                     pins   slow   typical   fast   worst pin at the slow corner
   clock ports                 2    108       68      44   cfg_clk
   clock gate clock pins     389    267      163     100   u_out_xform.clockgate$_16/CLK
   clock gate outputs        389    218      139      90   u_regs.g_shadow_gate[3].u_gate.u_cell/GCLK (cfg_clk)
   tree buffer inputs       1882    269      183     155   spare_clock_leaf_33/A (typical and fast: sram_clock_west/A)
   tree buffer outputs      1882    266      161      97   clkbuf_leaf_69_core_clk/X
   register clock pins      7006    139       95      70   u_wmem.wt_rd_data_g2[28]$_DFF_PN0_/CLK
   SRAM clock pins             7     46       31      22   u_wmem.u_wmem_g1_b.u_macro/A_CLK

   k5                       pins   slow   typical   fast   worst pin at the slow corner
   clock ports                 2    146       90      57   cfg_clk
   clock gate clock pins     389    149       91      62   u_rescale.clockgate$_32/CLK
   clock gate outputs        389    199      128      83   u_ctrl.u_config_gate.u_cell/GCLK
   tree buffer inputs       1910    312      256     223   sram_clock_east/A
   tree buffer outputs      1910    186      112      71   clkbuf_6_3__f_core_clk/X
   register clock pins      7008    117       73      47   u_wmem.wt_rd_data_g1[47]$_DFF_PN0_/CLK
   SRAM clock pins             7     56       39      28   u_wmem.u_wmem_g0_b.u_macro/A_CLK

Against release 2.0, from the same command on its final layouts (``$KEPT/compact/pnr-REV``, 295 clock gates, 1,429 and 1,431 tree buffers):

.. code-block:: text

                             slow                         typical                      fast
                             2.0    2.1    2.0    2.1     2.0    2.1    2.0    2.1     2.0    2.1    2.0    2.1
                             base   base   k5     k5      base   base   k5     k5      base   base   k5     k5
   clock ports               154    108    130    146      95     68     81     90      59     44     51     57
   clock gate clock pins     169    267    160    149     133    163    127     91     110    100    105     62
   clock gate outputs        188    218    190    199     122    139    123    128      80     90     80     83
   tree buffer inputs        220    269    310    312     172    183    254    256     141    155    222    223
   tree buffer outputs       162    266    157    186      92    161     91    112      57     97     57     71
   register clock pins       113    139    112    117      72     95     72     73      48     70     47     47
   SRAM clock pins            46     46     47     56      30     31     31     39      21     22     22     28

The clock gates' outputs stay under 220 ps at every corner in both releases.
Most gates have one to three buffers behind them (356 of 389 in the base revision of release 2.1), and the largest subtree behind one gate holds 51 buffers (base) and 140 (k5).

The same check passed on the final layouts of releases 1.0, 1.1 and both steps of release 1.2, both revisions. Its worst pins there are tree buffer inputs at the slow corner: 208 ps (base) and 201 ps (k5) in releases 1.0 and 1.1, and 443 ps at ``spare_66_leaf0/A`` (base) and 283 ps at ``spare_48_leaf0/A`` (k5) in release 1.2, leaves of spare flip-flops.
For every one of these twelve layouts the summary of ``make check-final`` is the same to the byte as that of the check before this change, run on the same files.

With the next release's limit
-----------------------------

The next release's constraints will hold the tree to ``set_max_transition 0.25 -clock_path [get_clocks {core_clk cfg_clk}]``. For this run a scratch folder held a ``wce_func.sdc`` and a ``wce_shift.sdc`` of two lines each, one sourcing the committed constraints of the mode and one adding that limit:

.. code-block:: text

   make check-final PNR_DIR=$KEPT/r21/pnr-REV CHECK_DIR=build/checks-final-limit-r21-REV \
     CHECK_CONSTRAINTS=build/clock-limit THREADS=2

Both revisions failed (make's exit code 2). The summary of the base revision:

.. code-block:: text

   FAIL slow_1p08V_125C func: 1 clock gate clock pins above the clock transition limit, the worst 267 ps at u_out_xform.clockgate$_16/CLK, 250 ps allowed
   FAIL slow_1p08V_125C func: 7 tree buffer inputs above the clock transition limit, the worst 269 ps at spare_clock_leaf_33/A, 250 ps allowed
   FAIL slow_1p08V_125C func: 1 tree buffer outputs above the clock transition limit, the worst 266 ps at clkbuf_leaf_69_core_clk/X, 250 ps allowed
   FAIL slow_1p08V_125C shift: (the same three)

   corner           mode  clock tree pins         count  worst ps  limit ps   over  worst pin (clock)
   slow_1p08V_125C  func  clock gate clock pins     389       267       250      1  u_out_xform.clockgate$_16/CLK (core_clk)
   slow_1p08V_125C  func  tree buffer inputs       1882       269       250      7  spare_clock_leaf_33/A (core_clk)
   slow_1p08V_125C  func  tree buffer outputs      1882       266       250      1  clkbuf_leaf_69_core_clk/X (core_clk)
   make: *** [Makefile:212: check-final] Error 1

and of the second revision, where every pin over the limit is on the SRAM branch:

.. code-block:: text

   FAIL slow_1p08V_125C func: 4 tree buffer inputs above the clock transition limit, the worst 312 ps at sram_clock_east/A, 250 ps allowed
   FAIL typ_1p20V_25C func: 2 tree buffer inputs above the clock transition limit, the worst 256 ps at sram_clock_east/A, 250 ps allowed
   (the same in shift mode)

The typical and fast corners of the base revision and the fast corner of the second pass.

Cause
-----

In the base revision the gate's clock pin and every buffer input over 250 ps are loads of one net, ``clknet_leaf_69_core_clk``.
Its driver, a buf_4 at (1499, 217) um, drives 129 fF of wire (160 fF in all at the slow corner) to two tree buffers, the clock gate ``u_out_xform.clockgate$_16`` and five spare flip-flop leaves (``spare_clock_leaf_5``, ``6``, ``10``, ``11`` and ``33``), which lie from 123 to 433 um up. The other three loads lie within 45 um of each other vertically.
The last stage of release 2.1 sizes up the drivers of register clock pins slower than 0.18 ns at the slow corner, so this net, whose loads are buffers and a gate, kept its buf_4.

In the second revision a buf_8 beside the SRAM tap (``wire9310`` at (1143, 267) um) drives the two column drivers of the weight SRAMs, ``sram_clock_east`` and ``sram_clock_west`` (buf_16, at about 800 um up), through 174 fF of wire. Their inputs see 312 ps at the slow corner, and the leaf buffers of the g0_b and g1_b SRAMs behind them about 290 ps.
The base revision has the same feed (``wire8702``), at 240 ps, and release 2.0's second revision read 310 ps there. The branch is judged only at the SRAM clock pins, which read at most 56 ps.

Hold cells of release 2.1
-------------------------

Counted in the final netlists (``6_final.v``) of the same layouts, by the names that the repair gives its hold cells and by the delay cells:

.. code-block:: text

   awk '$1 ~ /^sg13g2_/ && ($2 ~ /^hold/ || $1 ~ /^sg13g2_dly/) {print ($2 ~ /^hold/ ? "hold" : "other"), ($1 ~ /^sg13g2_dly/ ? "delay" : "buffer")}' \
     $KEPT/r21/pnr-REV/6_final.v | sort | uniq -c

.. code-block:: text

                                            2.0 base   2.1 base   2.0 k5   2.1 k5
   named hold, delay cells (sg13g2_dly*)        776        777      996      790
   named hold, buffers                          628        587      515      488
   delay cells of other names                    87         67       81      105
   total                                      1,491      1,431    1,592    1,383

The delay cells of other names carry the names of other repair steps (in release 2.1 ``input*``, ``rebuffer*``, ``load_slew*`` and ``scan_out_buffer_*``). The totals are the hold buffer group of the power analysis (``make r21-power-analysis``, and 1,491 and 1,592 for release 2.0 in the run record *Power analysis of release 2.0 and the plan of release 2.1*).

Not checked
-----------

- The transitions are on the router's extraction, as the hand-off views are made. Sign-off's extraction, which reads lower (run record *Hand-off parasitics against sign-off's*), was not run on the trees.
- The clock ports' transition comes from the driving cell that the constraints assume (sg13g2_buf_4) and not from the chip's tree, and it is judged like every other pin.
- The walk was compared with the timer's own limit check at the slow corner alone.
- No layout was made with the 0.25 ns limit, so what it costs in buffers and power is not known.
