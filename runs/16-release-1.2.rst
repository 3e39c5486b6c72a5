Release 1.2
===========

Release 1.2 is commit 5d5daf9, built from a fresh clone with an empty build folder on 7 cores a revision, both revisions side by side:
``make -j 2 signoff`` (releases 1.0 and 1.1 of each revision from the RTL to GDS, both ECO steps of release 1.2, ``signoff run signoff/wce_r12b.toml`` and the project's own checks on each metal-only layout, then ``make check-r12-pins``), then ``signoff run signoff/wce_r12b.toml -D rev=REV --release`` on each, then ``make r12-handoff`` for each.

``make -j 2 signoff`` took 35 minutes and passed. It rebuilt the layouts of every release and step byte for byte (DEF) as those of the main build, which the run records *Release 1.2, base-layer step* and *Release 1.2, metal-only step* signed off, and the record check found every figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 201 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels

   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels

The project's checks on both release 1.2 layouts, from the same run:

.. code-block:: text

   make r12-equiv       Verdict: EQUIVALENT (exit 0) for base and for k5, scan_en held at 0
   make check-scan      scan: 7014 flops on 16 chains, 7014 scan flops in the netlist; every chain PASS (both)
   make check-reset     no control output unknown after either reset; PASS for both
   make check-final     layers: 0 kinds of shape on TopMetal2 or of signal above Metal5; SRAM clock-pin slew 48 ps at slow
   make check-r12-pins  outline and pins identical: base against k5, and each against its release 1.1 and 1.0 layouts

The release runs, with the release bars, after ``make -j 2 signoff``:

.. code-block:: text

   signoff run signoff/wce_r12b.toml -D rev=base --release
   PASS  frozen       6 of 6 items passed, 152 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 222 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels

   signoff run signoff/wce_r12b.toml -D rev=k5 --release
   PASS  frozen       6 of 6 items passed, 180 s
   PASS  drc          3 of 3 items passed, 782 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 196 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels

Nothing stands in ``signoff/pending``. Releases 1.1 and 1.0 stay buildable as they were. The ECO script and netlist script of release 1.1 gained hooks and shared functions for release 1.2, so the scripts of commit 47ebc5c were run once more on this machine's release 1.0 layouts: they gave the same release 1.1 edit scripts and layouts, byte for byte (DEF), as the current scripts.

.. list-table:: Release 1.2 against release 1.1, sign-off figures
   :header-rows: 1

   * - Figure
     - base, 1.2 (1.1)
     - k5, 1.2 (1.1)
   * - setup, slow corner
     - +0.306 ns (+0.293)
     - +0.364 ns (+0.383)
   * - hold, fast corner
     - +0.057 ns (+0.105)
     - +0.046 ns (+0.102)
   * - throughput, latency
     - 36 a cycle, 34 cycles
     - 36 (25 on 5x5), 34 cycles
   * - static IR drop, worst rail
     - 0.108% (0.113%)
     - 0.110% (0.082%)
   * - power on the workload, typical
     - 44.6 mW (43.7)
     - 45.8 mW (44.8)
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.5%
   * - mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - metal-only step: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 15
     - 0, 0, 0, 0; 16
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The six surviving mutants of each revision are among those that ``tb/README.rst`` explains. Power rose by about 0.9 mW, mostly the clock pins of the spare flip-flops and the decap's leakage.

Hand-off views
--------------

``make r12-handoff`` built every view of both revisions from the release 1.2 layouts, timed with the Liberty that sign-off reads, and set their worst slacks beside those of the sign-off run above (ps, views minus sign-off):

.. code-block:: text

                           base setup  base hold   k5 setup   k5 hold
   func  slow_1p08V_125C      -70.6       -1.1       -99.9      -0.4
   func  typ_1p20V_25C        -18.9       -0.7       -16.0      -0.2
   func  fast_1p32V_m40C      -10.7       +0.1        -9.6      +2.0
   shift slow_1p08V_125C      -18.5       -1.2       -20.1      -0.5
   shift typ_1p20V_25C        -10.3       -0.7       -11.2      -0.2
   shift fast_1p32V_m40C       -5.5       +0.1        -6.0      +2.0

Every figure lies within 20 ps but setup at the slow corner in the functional mode (both revisions) and, by 0.1 ps, in shift mode (k5).
The difference is the extraction alone. The views were timed once more in the same way with the slow SPEF of the sign-off run in place of the hand-off SPEF (``read_verilog`` and ``link_design`` of the views' netlist, ``read_sdc`` of the mode's hand-off constraints, ``read_spef`` of ``build/signoff/r12-b-REV/wce/parasitics/slow_1p08V_125C.spef``, after ``flow/handoff.tcl`` with ``CORNER=slow_1p08V_125C``):

.. code-block:: text

                 hand-off SPEF   sign-off SPEF   sign-off
   base  func       0.2351          0.3054         0.3056
   base  shift      3.9311          3.9487         3.9495
   k5    func       0.2636          0.3637         0.3639
   k5    shift      4.0247          4.0451         4.0452

With sign-off's parasitics the views give sign-off's worst setup slack within 0.8 ps. The hand-off extraction puts about 0.085 fF more at each cell pin (run record *Hand-off views on sign-off's Liberty*), and the worst paths of release 1.2 run through the long nets of the load unit's release 1.1 logic and of the new scan links, where it costs up to 100 ps at the slow corner. The hand-off parasitics are the more pessimistic, so the chip times these paths on the safe side.
Outputs on the hand-off constraints get no credit for the clock path that a port register shares with the reference register (*Integration notes*, Views).

Base-layer step
---------------

``make -j 2 signoff-r12a`` then ran the base-layer step's sign-off and the project's checks in the same clone, on its layouts, which equal those of the run record *Release 1.2, base-layer step* byte for byte (DEF). It passed in 40 minutes:

.. code-block:: text

   SIGNOFF PASS wce-r12a-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wce-r12a-k5: 31 passed; not applicable: rebuilt, levels, faults
   make r12-equiv STEP=a, check-scan, check-reset, check-final: passed for both

The GDS files differ from the main build's in their time stamps only, as the DEF files are the same.
