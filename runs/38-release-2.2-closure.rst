Release 2.2 closure
===================

The kept layouts are those of the fourth layout's flow (run record *Release 2.2 layouts*), rebuilt at commit f1650a3 with two more steps of the final repair stage: OpenSTA names the drivers of pins over their slew limit (``flow/slew_drivers.tcl``), and the final stage sizes them and any clock driver above the 0.25 ns transition limit.
In the base revision neither step found anything, and its DEF is byte for byte that of the fourth layout (sha256 46d98d1f...). In the second revision OpenSTA named five buffers driving twelve SRAM mask pins (0.76 to 0.98 ns against the SRAMs' 0.595 ns at the slow corner, which sign-off's electrical check had failed on), and the stage sized them and the driver of one spare flip-flop's leaf (254 ps), with its setup unchanged (DEF 8eac3a51... before, a070c6e8... after).
Both were built by ``make r22-finish`` at 7 threads in the main build folder, signed off by ``signoff run`` with ``--record`` at 3 threads each, four runs side by side, and checked by the project's targets.

Sign-off
--------

.. code-block:: text

   signoff run signoff/wce_r22.toml -D rev=base --record      SIGNOFF PASS wce-r22-base: 31 passed; not applicable: rebuilt, levels, record
   signoff run signoff/wce_r22_148.toml -D rev=base --record  SIGNOFF PASS wce-r22-148-base: 31 passed; not applicable: rebuilt, levels, record
   signoff run signoff/wce_r22_148.toml -D rev=k5 --record    SIGNOFF PASS wce-r22-148-k5: 31 passed; not applicable: rebuilt, levels, record
   signoff run signoff/wce_r22.toml -D rev=k5 --record        SIGNOFF FAIL wce-r22-k5 (not signed off): 30 passed; failed: slack
     fail setup/func/slow_1p08V_125C: -0.14033 ns (at least 0), u_in_xform.half_q[1][1]$_DFFE_PP_/Q to u_in_xform.v_q[1][4]$_DFF_P_/D; 4 of 14754 endpoints miss

The last run was made before its row ``wce-r22-k5:slack`` stood in ``signoff/pending``; with the row, ``signoff run signoff/wce_r22.toml -D rev=k5 --only slack`` reads ``OPEN  slack  35 of 36 items passed``.

.. code-block:: text

   grade, revision   power_mw  setup_slack_ns  hold_slack_ns  ir_drop_pct  clock_latency_ns  clock_skew_ns  clock_slew_ps
   165 MHz, base       39.613       +0.303          +0.102         0.204          2.010             0.307          96.5
   165 MHz, k5         41.215       -0.140          +0.084         0.215          1.963             0.311         104.7
   148.5 MHz, base     36.106       +0.977          +0.102         0.184          2.010             0.307          96.5
   148.5 MHz, k5       37.469       +0.534          +0.084         0.193          1.963             0.311         104.7

Release 2.1 read 2.034 and 1.954 ns of insertion and 0.309 and 0.275 ns of skew: the base revision's tree is below both, the second revision's above both.

Project checks
--------------

.. code-block:: text

   make r22-equiv REV=base / k5          EQUIVALENT (exit 0), both
   make r22-enable-checks REV=base / k5  PASS, both
   make check-scan (release 2.2 flags)   7006 and 7008 flops on 16 chains, every chain PASS
   make check-reset                      PASS, both
   make check-final (release 2.2 flags)  PASS, both; utilization 81.0% and 82.0% (bound 82.2%)
   make check-r22-pins                   outline and pins identical, base against k5 and each against release 2.0
   make check-current (sign-off's IR)    PASS; worst Metal1 3.8x (base) and 3.1x (k5) under the limit, typical corner

The final-layout check's clock-tree tables at the slow corner, functional mode:

.. code-block:: text

   base  clock gate clock pins  392  164 ps   tree buffer inputs 1539  249 ps   register clock pins 7006  159 ps   SRAM clock pins 7  51 ps
   k5    clock gate clock pins  392  208 ps   tree buffer inputs 1681  220 ps   register clock pins 7008  169 ps   SRAM clock pins 7  55 ps
   base  core_clk insertion 1.898 / 2.018 / 2.213 ns, skew 0.315 ns, SRAMs -1.669 to -1.193 ns from the mean
   k5    core_clk insertion 1.846 / 1.969 / 2.153 ns, skew 0.307 ns, SRAMs -1.630 to -1.143 ns from the mean

Hand-off views
--------------

``make r22-handoff`` and ``make r22-handoff-148`` gave, on the views' own netlist, parasitics and constraints:

.. code-block:: text

                              setup   sign-off   diff       hold   sign-off   diff
   base 165  func slow        0.237    0.303    -66.0 *    0.221    0.335   -114.3 *
             func fast        1.740    1.823    -83.3 *    0.064    0.102    -38.2 *
   base 148  func slow        0.911    0.977    -66.0 *    0.221    0.335   -114.3 *
   k5 148    func slow        0.456    0.534    -77.7 *    0.299    0.301     -2.1
             func fast        2.395    2.391     +4.3      0.080    0.084     -4.3
   k5 165    func slow       -0.218   (the summary fails on the negative slack, as it must)

Every other mode and corner of the three passing sets is positive (the summaries in ``build/handoff-r22-*``).

Every mode and corner of the views, worst slack against sign-off's (``handoff-summary.txt``):

base, 165 MHz:

.. code-block:: text

                              setup  signoff    diff       hold  signoff    diff    verdict
     func  slow_1p08V_125C    0.237    0.303   -66.0 *     0.221    0.335  -114.3 *  pass
     func  typ_1p20V_25C      1.321    1.356   -34.6 *     0.121    0.202   -81.3 *  pass
     func  fast_1p32V_m40C    1.740    1.823   -83.3 *     0.064    0.102   -38.2 *  pass
     shift slow_1p08V_125C    3.284    3.297   -12.7       0.221    0.335  -114.4 *  pass
     shift typ_1p20V_25C      4.335    4.345   -10.4       0.121    0.202   -81.2 *  pass
     shift fast_1p32V_m40C    4.917    4.922    -4.8       0.064    0.102   -38.2 *  pass

base, 148.5 MHz:

.. code-block:: text

                              setup  signoff    diff       hold  signoff    diff    verdict
     func  slow_1p08V_125C    0.911    0.977   -66.0 *     0.221    0.335  -114.3 *  pass
     func  typ_1p20V_25C      1.995    2.030   -34.6 *     0.121    0.202   -81.3 *  pass
     func  fast_1p32V_m40C    2.414    2.497   -83.3 *     0.064    0.102   -38.2 *  pass
     shift slow_1p08V_125C    3.284    3.297   -12.7       0.221    0.335  -114.4 *  pass
     shift typ_1p20V_25C      4.335    4.345   -10.4       0.121    0.202   -81.2 *  pass
     shift fast_1p32V_m40C    4.917    4.922    -4.8       0.064    0.102   -38.2 *  pass

second revision, 148.5 MHz:

.. code-block:: text

                              setup  signoff    diff       hold  signoff    diff    verdict
     func  slow_1p08V_125C    0.456    0.534   -77.7 *     0.299    0.301    -2.1    pass
     func  typ_1p20V_25C      1.914    1.907    +7.2       0.171    0.172    -0.8    pass
     func  fast_1p32V_m40C    2.395    2.391    +4.3       0.080    0.084    -4.3    pass
     shift slow_1p08V_125C    2.760    2.785   -24.8 *     0.299    0.301    -2.1    pass
     shift typ_1p20V_25C      4.040    4.054   -13.8       0.171    0.172    -0.8    pass
     shift fast_1p32V_m40C    4.745    4.753    -7.8       0.080    0.084    -4.3    pass

Second revision, 165 MHz, the core clock's path group in each timing report (the summary is not written, since the functional setup at the slow corner is negative):

.. code-block:: text

     func  slow_1p08V_125C  core_clk setup  -0.218 (project -0.218), hold  0.299 (project 0.298)
     func  typ_1p20V_25C    core_clk setup   1.240 (project 1.241), hold  0.171 (project 0.170)
     func  fast_1p32V_m40C  core_clk setup   1.721 (project 1.722), hold  0.085 (project 0.085)
     shift slow_1p08V_125C  core_clk setup  27.260 (project 27.355), hold  0.299 (project 0.298)
     shift typ_1p20V_25C    core_clk setup  28.310 (project 28.327), hold  0.171 (project 0.170)
     shift fast_1p32V_m40C  core_clk setup  28.843 (project 28.843), hold  0.085 (project 0.085)

The second revision at 148.5 MHz keeps +0.456 ns, which closes release 2.1's open margin row at that grade.

Not run
-------

Under ``--release``, on the same layouts at commit 01ce083 (only documents changed after f1650a3):

.. code-block:: text

   signoff run signoff/wce_r22.toml -D rev=base --release       SIGNOFF PASS wce-r22-base: 32 passed; not applicable: rebuilt, levels
   signoff run signoff/wce_r22_148.toml -D rev=base --release   SIGNOFF PASS wce-r22-148-base: 32 passed; not applicable: rebuilt, levels
   signoff run signoff/wce_r22_148.toml -D rev=k5 --release     SIGNOFF PASS wce-r22-148-k5: 32 passed; not applicable: rebuilt, levels

Release 2.2 was not rebuilt from a clean clone within this run. A clean clone of commit 01ce083 with an empty build folder and an empty HOME started ``make -j 2 signoff`` (7 threads a revision) at 22:26; by 23:54 it had rebuilt every layout of releases 1.0 to 2.1 byte for byte (DEF) as released, with the flow's changes of release 2.2 in place, and given SIGNOFF PASS for releases 1.2.2 and 2.0 of both revisions:

.. code-block:: text

   pnr-base b336aedff2443975   pnr-k5 a6326570d62ba245   (release 1.0)
   eco/pnr-base c2427928f8ac174a   eco/pnr-k5 ceca3b81a6b73fa9   (release 1.1)
   r12/pnr-b-base 3f9401c4ac21ce3f   r12/pnr-b-k5 5b566955d01c96ae   (release 1.2)
   compact/pnr-base 9625f74fed689bcf   compact/pnr-k5 871745e789744c3f   (release 2.0)
   r21/pnr-base 6e0a07cc41649be5   r21/pnr-k5 436b9f5986cb1ef0   (release 2.1)
   SIGNOFF PASS wce-r12b-base, wce-r12b-k5, wce-compact-base, wce-compact-k5: 31 passed
   SIGNOFF PASS wce-r21-base, wce-r21-k5: 31 passed (by 00:16)

Release 2.2's layouts and sign-off were still running in that clone when these results were committed, so release 2.2 is not yet shown to rebuild from a clean clone. The sustained workload's figures, the drop at other strap pitches and the fast-corner current density are in the run record *Sustained workload* and the integration notes.
