Release 1.2.1
=============

Release 1.2.1 is commit c4b15af. It changes no layer of any layout: the bench, sign-off configuration and checks of release 1.2, the hand-off package and the documents.
It was built from a fresh clone with an empty build folder on 7 cores a revision, both revisions side by side: ``make -j 2 signoff``, then ``signoff run signoff/wce_r12b.toml -D rev=REV --release`` on each revision, and ``make r12-handoff``, ``make current-default`` and ``make power-groups`` on each.

``make -j 2 signoff`` took 36 minutes and passed. It rebuilt releases 1.0 and 1.1 and both steps of release 1.2 of each revision from the RTL, and every layout is byte for byte (DEF) that of the release 1.2 clone (run record *Release 1.2*):

.. code-block:: text

   layout            sha256 of 6_final.def, first 16 digits, 1.2.1 and 1.2
   pnr-base          b336aedff2443975  b336aedff2443975
   pnr-k5            a6326570d62ba245  a6326570d62ba245
   eco/pnr-base      c2427928f8ac174a  c2427928f8ac174a
   eco/pnr-k5        ceca3b81a6b73fa9  ceca3b81a6b73fa9
   r12/pnr-a-base    55ffb63412630dc4  55ffb63412630dc4
   r12/pnr-a-k5      fa6c36a83ca3431e  fa6c36a83ca3431e
   r12/pnr-b-base    3f9401c4ac21ce3f  3f9401c4ac21ce3f
   r12/pnr-b-k5      5b566955d01c96ae  5b566955d01c96ae

The sign-off runs of ``make -j 2 signoff``, with the two restored guards among the faults:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 186 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 256 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels

   PASS  faults       3 of 3 items passed, 268 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels

The project's checks on both release 1.2 layouts, from the same run:

.. code-block:: text

   make r12-equiv       Verdict: EQUIVALENT (exit 0) for base and for k5, scan_en held at 0
   make check-scan      scan: 7014 flops on 16 chains; chains of 444 to 456 and 297 (base), 443 to 458 and 299 (k5), every chain PASS
   make check-reset     PASS for both
   make check-final     layers: 0 kinds of shape on TopMetal2 or of signal above Metal5; SRAM clock-pin slew 48 ps at slow
   make check-current   PASS every segment and via of the grid within its layer's limit (both)
   make check-r12-pins  outline and pins identical: base against k5, and each against its release 1.1 and 1.0 layouts

The release runs, with the release bars, after ``make -j 2 signoff``, each took 17 minutes side by side:

.. code-block:: text

   signoff run signoff/wce_r12b.toml -D rev=base --release
   PASS  frozen       6 of 6 items passed, 168 s
   PASS  drc          3 of 3 items passed, 668 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 183 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels

   signoff run signoff/wce_r12b.toml -D rev=k5 --release
   PASS  frozen       6 of 6 items passed, 215 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  faults       3 of 3 items passed, 189 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` holds one row of the project's own, ``wce-r12b-*:extraction``, whose reason starts with ``tool:`` (sign-off's extraction, below). Its key names no check of the sign-off command, which reads it as the project's own and judged every check as above.

Sign-off's figures are those of release 1.2 to the last digit that its report prints: setup at the slow corner +0.306 ns (base) and +0.364 ns (k5), hold at the fast corner +0.057 and +0.046 ns, drop 0.108% and 0.110%, power 44.57 and 45.79 mW, 100% of lines, 99.4% and 99.5% of branches, 86.7% of mutants and 90% of control mutants.

The restored guards
-------------------

``release_1_0_load_unit`` takes the release 1.1 patch's RTL hunks back out of the release 1.2 copy (the F1 fix stays), and ``release_1_0_reset_bound`` sets the bench's bounds to five cycles, as in release 1.1's configuration. The release 1.2 bench catches both:

.. code-block:: text

   release_1_0_load_unit    caught by bench:run/test=regport,seed=5: LOAD_ERROR reads 1 after 1 kernels from 127 and 1 beats of padding, expected 0
   release_1_0_reset_bound  caught by bench:run/test=reset,seed=6: scale burst 60 cycles into pass 22 lost a word to a core reset 5 cycles after it, bound 5
   release_1_1_commit_order caught by bench:run/test=passes,seed=4: result mismatch, pass 11 tile 0 co 0 beat 0

The reset guard is caught by the scale bursts. The reset sweep sees kernel losses up to 3 cycles after the final beat (``kernel bursts: largest reset offset with a lost word 3 cycles (16 of 104 resets), bound 6``), so a kernel bound of 4 or 5 alone cannot fail.

The commit rule behind a held burst
-----------------------------------

The two new cases of the ``passes`` run (``eco/release-1.2.1.patch``) were run with the new bench on the RTL of release 1.1, of the base-layer step and of release 1.2, in the simulator with seed 4:

.. code-block:: text

   release 1.1 and base-layer step (identical lines), base revision
   burst chain: pass 15 took its first tile beat at cycle 17429, before the final beat of the last burst, into slot 19, at cycle 18225
   burst chain: 13 of 48 result beats of pass 15 differ from the results of the kernels and scales just loaded
   chain limit: pass 16 ended at cycle 19923, X1 from 19268 to 19935, X2 from 19936 to 19948, pass 17 started at 19928 and ended at 20516, Y from 19950 (first payload beat 20519) to 20693
   summary: test passes, seed 4, passes 18, result beats 944, errors 9
   BENCH FAIL

   release 1.2, base revision
   burst chain: pass 14 ended at cycle 17738, X from 17189 to 17750, kernels from 17751 to 17927, slot 14 from 17928 to 17940, slot 19 from 17941 to 17952, pass 15 started at 17959
   chain limit: pass 16 ended at cycle 20185, X1 from 19547 to 20197, X2 from 20198 to 20209, pass 17 started at 20205 and ended at 20720, Y from 20210 (first payload beat 20723) to 20897
   BENCH PASS

The k5 revision gives the same verdicts (chain case on 1.1 and the base-layer step: 33 of 48 beats wrong). The other seven errors on 1.1 are the two F1 cases.
The limit case passes on release 1.1 too, which takes every commit at the pass end. On release 1.2 the new pass starts 5 cycles before the header of Y and Y's first payload beat is taken 3 cycles after the pass ends, in both simulators, both revisions and seeds 1 to 30 of the simulator.
With the new bench, sign-off's bench, coverage, mutant and fault checks gave the figures of release 1.2 on both revisions.

Hand-off views
--------------

``make r12-handoff`` built every view of both revisions and set their worst slacks beside those of the sign-off run above (ps, views minus sign-off):

.. code-block:: text

                           base setup  base hold   k5 setup   k5 hold
   func  slow_1p08V_125C      -70.6       -1.1       -99.9      -0.4
   func  typ_1p20V_25C        -18.9       -0.7       -16.0      -0.2
   func  fast_1p32V_m40C      -10.7       +0.1        -9.6      +2.0
   shift slow_1p08V_125C      -18.5       -1.2       -20.1      -0.5
   shift typ_1p20V_25C        -10.3       -0.7       -11.2      -0.2
   shift fast_1p32V_m40C       -5.5       +0.1        -6.0      +2.0
   worst slack on the hand-off views: not negative in any mode or corner (both)

The views are those of release 1.2, since neither the layouts nor the hand-off extraction changed. The target of every view within 20 ps of sign-off is not met in the functional mode at the slow corner. The run record *Hand-off parasitics against sign-off's* found the cause in sign-off's extraction, which leaves out the via enclosures beyond the wire and the coupling to the cells' own Metal1, about 36 ps (base) and 48 ps (k5) of this difference. That item stands in ``signoff/pending`` as a row of the project's own whose reason starts with ``tool:``, and the views' slack is the stated figure: +0.235 ns (base) and +0.264 ns (k5) in the functional mode at the slow corner.

Current density
---------------

``make check-current``, in ``make -j 2 signoff``, on sign-off's currents at the workload, and ``make current-default`` at the timer's default activity (OpenSTA's 147.66 mW base and 131.91 mW k5), both PASS. The worst of ``VDD`` and ``VSS`` on each layer, with the margin as the limit over the worst density:

.. code-block:: text

   layer      limit          base workload     base default      k5 workload       k5 default
   Metal1     1 mA/um        0.2033    4.9x    0.4788    2.1x    0.2465    4.1x    0.4358    2.3x
   Via1-4     0.4 mA/cut     0.0095   42.2x    0.0355   11.3x    0.0100   40.1x    0.0352   11.4x
   Metal4     2 mA/um        0.0042  481.6x    0.0261   76.6x    0.0036  553.7x    0.0175  114.1x
   Metal5     2 mA/um        0.0065  309.9x    0.0376   53.2x    0.0066  302.0x    0.0285   70.1x
   TopVia1    1.4 mA/cut     0.0237   59.1x    0.0887   15.8x    0.0249   56.1x    0.0880   15.9x
   TopMetal1  15 mA/um       0.1631   91.9x    0.6518   23.0x    0.1752   85.6x    0.4732   31.7x

Every worst Metal1 figure is at a cell's supply pin finger, 0.25 or 0.26 um wide. The check was seen to fail on a current file with one Metal1 current raised to 0.3 mA (``FAIL VDD Metal1: 1 segment over the limit of 1 mA/um, the worst 1.1538 mA/um at (650.050, 914.739)``), and on a Metal5 stripe narrowed to 4 nm, a deleted stripe, a technology LEF without Via2's limit, a cut line and a missing folder.

Strap pitch and power by group
------------------------------

``make ir-pitch PITCH=P REV=R`` wrote the feed points of straps every 300 and 600 um per net from each release 1.2 layout (92 and 72 points at 300 um, 46 and 24 at 600 um, for ``VDD`` and ``VSS``) and ran sign-off's IR check alone on a copy of ``signoff/wce_r12b.toml`` with only those sources changed, at 2 threads, each in its own ``--out``. At 150 um the figures are those of the sign-off run above:

.. code-block:: text

   pitch   base VDD             base VSS             k5 VDD               k5 VSS
   150     1.30 mV (0.108 %)    0.92 mV (0.077 %)    1.32 mV (0.110 %)    1.07 mV (0.089 %)
   300     1.46 mV (0.121 %)    1.47 mV (0.122 %)    1.51 mV (0.126 %)    1.48 mV (0.123 %)
   600     1.88 mV (0.157 %)    3.99 mV (0.333 %)    1.96 mV (0.163 %)    3.92 mV (0.326 %)

At 600 um the core holds two ``VDD`` straps and one ``VSS`` strap, so ``VSS`` more than quadruples.

``make power-groups`` split sign-off's power of each instance at the typical corner on the workload (``build/power-groups/REV.tsv``):

.. code-block:: text

   group                               base mW    share    k5 mW     share
   clock network                        10.003    22.4 %    9.939    21.7 %
   registers                            23.494    52.7 %   23.798    52.0 %
   combinational                         9.328    20.9 %   10.184    22.2 %
   SRAMs                                 1.711     3.8 %    1.835     4.0 %
   leakage, logic and SRAMs              0.013     0.03 %   0.013     0.03 %
   leakage, decap cells                  0.026     0.06 %   0.025     0.06 %
   total                                44.575   100.0 %   45.794   100.0 %
   register clock pins behind a gate    5474 of 7014 (78.0 %)   5475 of 7014 (78.1 %)

The clock network is 1,406 buffers (k5 1,439) and 295 clock gates. The groups agree with sign-off's own clock, sequential, macro and combinational figures of the same run.

Left out
--------

The strap pitches were run at one placement of the straps each. The default-activity currents are a figure, not a sign-off item, and rest on OpenSTA's default activity (147.7 mW base, 131.9 mW k5), which is higher than the router's (123.4 mW base) for a cause not found.
