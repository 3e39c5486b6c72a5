Figures of release 2.0
======================

The specification (Compact derivative), the integration notes (Compact derivative) and the README state figures of release 2.0 that no run record showed with the command and the report behind it. This record gives them.
Two builds hold the reports, and their final layouts are the same to the byte (DEF of both revisions).

* The release build: a fresh clone of commit 91b90b8, ``make -j 2 signoff`` (which runs ``make compact-finish``, ``signoff run signoff/wce_compact.toml``, and ``check-scan``, ``check-reset``, ``check-final`` and ``check-current`` with the derivative's check folders for each revision), ``signoff run --release`` and ``make compact-handoff`` (run record *Release 2.0*).
* The closure build: the layouts of commit c3b4d09 (``make compact-finish``), with the report targets below run on the tree of commits e324895 and 91b90b8, which differ in documents alone. These targets were not run in the release build.

Nothing was laid out again. ``make compact-power-groups`` was run once more in a scratch folder, on the release build's netlists and sign-off power files, and gave both tables of the closure build to the byte.

Spare cells, decap and stubs
----------------------------

The table in the specification comes from the reports of the finish stage, ``build/compact/pnr-REV/reports`` (``make compact-finish``, commit c3b4d09, and again in the release build at 91b90b8).

.. code-block:: text

   5_3_eco_spares.rpt, base
   groups             61: 35 grid, 2 u_ctrl, 7 u_load, 3 u_regs, 7 sram, 7 reach
   spare cells        854, 1.98 % of 43202 synthesized cells
   near load and control units: 37 groups, 407 gates, 37 flip-flops within 150 um of their cells
   groups not whole   0
   farthest cell      148.1 um from a whole group (u_out_xform._25249_)

   5_3_eco_spares.rpt, k5
   spare cells        854, 1.94 % of 43947 synthesized cells
   near load and control units: 38 groups, 418 gates, 38 flip-flops within 150 um of their cells
   farthest cell      147.6 um from a whole group (input207)

   6_decap.rpt, base                          6_decap.rpt, k5
   total          7920      82088.9           total          7385      76077.8
   sites with decap    45243   73.4%          sites with decap    41930   71.8%

   6_stubs.rpt, wire um and gap um to the read-path pin
   base  5.92, 11.00, 16.52, 31.70            2.66, 6.48, 9.16, 7.92
   k5    2.00, 37.45, 21.36, 14.07            14.96, 2.66, 6.98, 2.66

   6_spare_clocks.rpt, base
   spare_7_flop0    clknet_leaf_162_core_clk   clkbuf_leaf_162_core_clk   8   12   246.3

The decap's 0.22 nF (base) and 0.20 nF (second) are the counts of ``6_decap.rpt`` times the cells' values in the specification's section Decap (4,521 decap_8 and 3,399 decap_4 in the base revision), not a report line.
The specification's "one in a hundred by more than 197 um" of cell movement after the plan is drawn has no report in either build. Measured here from the release build's DEFs, 1% of the cells move more than 208 um (base) and 253 um (second) from the first placement (``3_1_scan.def``) to the final layout, so the figure is left unrecorded.

Clocks
------

The integration notes' table of clock insertion and the 72 ps come from ``make check-final`` with ``COMPACT_CHECK_FLAGS``, which ``make signoff`` runs for the derivative, in ``build/checks-final-compact-REV/summary.txt`` of the release build (commit 91b90b8). It times the final layout on the router's extraction, as the hand-off views are made, and takes the worst register clock pin. Functional rows of the base revision:

.. code-block:: text

   corner           mode  clock    insertion ns       skew   SRAM - mean     reg slew  gate slew  SRAM slew
   slow_1p08V_125C  func  core_clk 1.914 2.041 2.172  0.258  -1.732 -1.189        113        169         46
   slow_1p08V_125C  func  cfg_clk  0.902 0.924 0.972  0.070              -        112         48          -
   typ_1p20V_25C    func  core_clk 1.242 1.317 1.404  0.161  -1.121 -0.755         72        133         30
   typ_1p20V_25C    func  cfg_clk  0.568 0.586 0.611  0.043              -         71         32          -
   fast_1p32V_m40C  func  core_clk 0.862 0.905 0.988  0.126  -0.773 -0.514         48        110         21

and of the second:

.. code-block:: text

   slow_1p08V_125C  func  core_clk 1.856 1.950 2.108  0.252  -1.638 -1.003        112        160         47
   typ_1p20V_25C    func  core_clk 1.183 1.253 1.374  0.191  -1.056 -0.612         72        127         31
   fast_1p32V_m40C  func  core_clk 0.806 0.862 0.972  0.166  -0.728 -0.400         47        105         22

The port register columns of the same lines give the table's ranges (base, slow: ``tile 99 -0.065 -0.010  load 67 -0.091 -0.008  res 76 -0.091 -0.010``).
There are two clock slew figures, from two checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Check
     - Base
     - Second
   * - Worst register clock pin, typical corner, router's extraction
     - ``make check-final``, column ``reg slew``
     - 72 ps
     - 72 ps
   * - Sign-off's clock slew, its own extraction
     - ``signoff run --release``, check ``clocks``, figure ``clock_slew_ps``
     - 68.562 ps
     - 67.921 ps

Power by group
--------------

``make compact-power-groups REV=base`` and ``REV=k5``, closure build (commit e324895), ``build/power-groups/compact-REV.tsv`` on sign-off's workload at the typical corner. The scratch run on the release build's ``build/signoff/compact-REV/wce/power/instances.tsv`` gave the same files.

.. code-block:: text

   group                base       share      k5         share
   clock network        9.329016   21.2879    9.639657   21.3754
   registers            23.159721  52.8482    23.692778  52.5374
   combinational        9.588648   21.8804    9.906807   21.9678
   SRAMs                1.728213   3.9436     1.840536   4.0813
   total                43.823096  100.0000   45.097007  100.0000

   behind a clock gate                 5474   78.1 %             5475   78.1 %
   in use, straight from the tree      1471   10.087 mW          1470   10.033 mW

Static drop at three strap pitches
----------------------------------

``make compact-ir-pitch PITCH=150``, ``300`` and ``600``, each for ``REV=base`` and ``REV=k5``, closure build (tree of commit 91b90b8), ``build/signoff/ir-compact-PITCH-REV/ir/VDD.log`` and ``VSS.log``, and the feed points of ``build/ir-pitch/compact-PITCH-REV/feed_points.log``:

.. code-block:: text

   pitch  feed points  base VDD   base VSS   k5 VDD     k5 VSS     Worstcase IR drop
   150    147, 147     1.87e-03   1.22e-03   1.80e-03   1.16e-03   V
   300    84, 63       1.87e-03   2.08e-03   2.01e-03   1.90e-03
   600    42, 21       2.54e-03   5.19e-03   2.86e-03   4.98e-03

At 150 um the figures are those of sign-off's own ``ir`` check in the release build (``release-compact-REV/ir``, the same four values, 0.156% and 0.150% of the supply).

Current density
---------------

Worst margin to the limit over both nets, from each ``current.txt`` (every one ends ``PASS every segment and via of the grid within its layer's limit``):

.. list-table::
   :header-rows: 1

   * - Solution
     - Command and build
     - Metal1
     - Via1 to Via4
     - TopVia1
     - TopMetal1
   * - workload, typical, base and second
     - ``make check-current`` in ``make signoff``, release build, ``build/checks-final-compact-REV/current.txt``
     - 4.9x, 3.4x
     - 30.8x, 36.9x
     - 43.1x, 51.7x
     - 77.1x, 73.1x
   * - workload, fast, base and second
     - ``make compact-current-fast CURRENT_CORNER=fast_1p32V_m40C``, closure build, ``build/current-fast_1p32V_m40C-compact-REV``
     - 4.0x, 3.0x
     - 25.7x, 31.8x
     - 35.9x, 44.5x
     - 66.5x, 63.2x
   * - default activity, typical, base and second
     - ``make compact-current-default``, closure build, ``build/current-default-compact-REV``
     - 2.0x, 2.2x
     - 12.8x, 13.1x
     - 18.0x, 18.4x
     - 20.9x, 22.9x

The solutions' power, from ``solve.log``: ``power 55.79 mW on the workload at fast_1p32V_m40C`` (base) and 57.47 mW (second), ``power 129.08 mW at the default activity`` (base) and 136.26 mW (second). The router's 105.6 mW at the default activity (README) is the hand-off summary's ``func  typ_1p20V_25C    105.6 mW`` (``make compact-handoff``, release build).

The README's release 2.0 columns
--------------------------------

.. code-block:: text

   figure                          base, k5                     command, release build at 91b90b8
   setup, slow                     +0.439, +0.136 ns            signoff run --release, setup_slack_ns 0.4391, 0.1358
   views, setup, slow              +0.396, +0.022 ns            make compact-handoff, handoff-summary.txt
   hold, fast                      +0.087, +0.113 ns            signoff run --release, hold_slack_ns 0.0866, 0.1132
   size                            43,202, 43,947 cells         signoff run --release, synth_cells
   utilization, start              72.1%, 72.7%                 make compact-check-floorplan, closure build, check_3_1_scan.log
   utilization, final              79.1%, 79.6%                 make check-final, summary.txt
   pins                            235 south in order, 111 west make check-final, summary.txt
   clock slew, typical             72 ps, 72 ps                 make check-final (sign-off: 68.6, 67.9 ps)
   static IR drop                  0.156%, 0.150%               signoff run --release, ir_drop_pct
   full scan                       7,005, 7,006 flip-flops      make check-scan: 7005 flops on 16 chains, every chain PASS
   spare cells                     854 (1.98%), 148.1 um; 854 (1.94%), 147.6 um   make compact-finish, 5_3_eco_spares.rpt
   current density                 4.9x (fast 4.0x), 3.4x (3.0x)  as in the table above
   views against sign-off          43.1, 113.8 ps               make compact-handoff, handoff-summary.txt
   power on the workload           43.82, 45.10 mW              signoff run --release, power_mw

Not recorded
------------

The cell movement after the spare plan is drawn (one in a hundred by more than 197 um) has no report, and this record's own measurement gives 208 and 253 um, so the figure stands unconfirmed. The decap's capacitance is a product of report counts and the specification's cell values. The power groups, the drop at three strap pitches and the fast and default-activity current density were not run in the release build, only in the closure build on the same layouts.
