Release 1.1
===========

Release 1.1 is commit e8ccd88, built from a fresh clone with an empty build folder on 7 cores a revision, both revisions side by side:
``make -j 2 signoff`` (release 1.0 of each revision from the RTL to GDS, the ECO on it, ``signoff run signoff/wce_eco.toml`` and the project's own checks on each ECO layout, then ``make check-eco-pins``), then ``signoff run signoff/wce_eco.toml -D rev=REV --release`` on each, then ``make eco-handoff`` for each.

``make -j 2 signoff`` took 60 minutes and passed.
It rebuilt both release 1.0 layouts and both ECO layouts byte for byte (DEF) as those of the run record *ECO of release 1.1*, and the record check found every figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 433 s
   PASS  drc          3 of 3 items passed, 2826 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 144 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-eco-base: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       6 of 6 items passed, 384 s
   PASS  drc          3 of 3 items passed, 2992 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 134 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-eco-k5: 32 passed; not applicable: rebuilt, levels

The project's checks on both ECO layouts, from the same run:

.. code-block:: text

   make eco-equiv      Verdict: EQUIVALENT (exit 0) for base and for k5, scan_en held at 0
   make check-scan     scan: 6943 flops on 16 chains (base), 6944 (k5); every chain PASS
   make check-reset    no control output unknown after either reset; PASS for both
   make check-final    SRAM clock-pin slew 48 ps (base) and 44 ps (k5) at slow, no shape on TopMetal2
   make check-eco-pins outline and pins identical: base against k5, and each against its release 1.0 layout

The release runs, with the release bars, started while ``make check-eco-pins`` and the hand-off were running:

.. code-block:: text

   signoff run signoff/wce_eco.toml -D rev=base --release
   PASS  frozen       6 of 6 items passed, 481 s
   PASS  drc          3 of 3 items passed, 1501 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 136 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-eco-base: 32 passed; not applicable: rebuilt, levels

   signoff run signoff/wce_eco.toml -D rev=k5 --release
   PASS  frozen       6 of 6 items passed, 484 s
   PASS  drc          3 of 3 items passed, 1546 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 141 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-eco-k5: 32 passed; not applicable: rebuilt, levels

The figures equal those of the run record *ECO of release 1.1*: setup +0.293 (base) and +0.383 ns (k5), hold +0.105 and +0.102 ns, 36 multiply-accumulates a cycle (25 on the 5x5 workload), latency 34, IR drop 0.113% and 0.082% on the worst rail, power 43.7 and 44.8 mW, DRC 0, LVS clean, antennas 0, 160 and 161 cells added, 27 and 28 removed, 367 and 351 nets rerouted, no start cell moved or resized.
Nothing stands in ``signoff/pending``.
Release 1.0 stays as it was: its layouts, rebuilt here as the ECO's start, are the same byte for byte as those of the run record *Release 1.0*.

Hand-off views
--------------

``make eco-handoff`` built every view of both revisions from the ECO layouts: the GDS, the netlist, the LEF abstract (outline 1806 x 1204 um, 348 pins, 25 VDD and 26 VSS shapes on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1), Liberty and SPEF at the slow, typical and fast corners (the SPEF with the LEF's via resistance), and the SDC of each mode.
Excerpts of the reports beside them, func mode, hand-off views against the project's constraints on the same layout in parentheses or as the difference:

.. code-block:: text

   base, slow_1p08V_125C
   interface budget  input setup       output setup      input hold        output hold
   tile         2.7  2.324 (2.322)      2.525 (2.645)      0.420 (0.416)      0.602 (0.725)
   load         3.4  1.784 (1.782)      1.825 (1.945)      0.360 (0.355)      0.571 (0.694)
   result       3.0  0.745 (0.743)      1.207 (1.302)      0.457 (0.453)      0.511 (0.608)
   register    10.0  6.717 (6.720)      7.083 (7.116)      1.090 (1.092)      1.090 (1.123)

   base  func  slow_1p08V_125C  setup +0.161 ns, hold +0.315 ns
   base  func  fast_1p32V_m40C  setup +2.396 ns, hold +0.073 ns
   k5    func  slow_1p08V_125C  setup +0.138 ns, hold +0.315 ns, outputs -176.2 to -36.6 ps against the project's
   k5    func  fast_1p32V_m40C  setup +2.464 ns, hold +0.084 ns

The views read 0.13 (base) and 0.25 ns (k5) less setup slack than sign-off, because they take the kit's Liberty (*Integration notes*, Views), and outputs up to 176 ps less than the project's constraints, because the hand-off SDC gives outputs no credit for the clock path that a port register shares with the reference register. The IR reports use the timer's default activity (108.2 mW for the base at slow), not the workload.
