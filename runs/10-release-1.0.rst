Release 1.0
===========

Release 1.0 is commit a646416, built from a fresh clone with an empty build folder on 7 cores a revision, both revisions side by side:
``make -j 2 signoff`` (every stage from the RTL to GDS, ``signoff run`` and the project's own checks on each revision, then ``make check-pins``), then ``signoff run signoff/wce.toml -D rev=REV --release`` on each, then ``make handoff`` for each.

``make -j 2 signoff`` took 49 minutes and passed. Both routed layouts are the same byte for byte (DEF) as those of the run record *Sign-off of both revisions*, and the record check found every figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-k5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   outline and pins identical

The release runs, with the release bars:

.. code-block:: text

   signoff run signoff/wce.toml -D rev=base -D layout=build/pnr-base --release
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/wce.toml -D rev=k5 -D layout=build/pnr-k5 --release
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-k5: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of the run record *Sign-off of both revisions*: setup +0.594 and +0.399 ns, hold +0.105 and +0.102 ns, 36 multiply-accumulates a cycle, latency 34, IR drop 0.112% and 0.084% on the worst rail, power 44.5 and 45.7 mW, DRC 0, LVS clean and antennas 0.
Nothing stands in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` built every view of both revisions: the GDS, the netlist, the LEF abstract (outline 1806 x 1204 um, 348 pins, 25 VDD and 26 VSS shapes on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1), Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode, which stands alone.
Excerpts of the reports beside them, base revision, func mode, slow corner, hand-off views against the project's constraints in parentheses:

.. code-block:: text

   interface budget  input setup       output setup      input hold        output hold
   tile         2.7  2.345 (2.352)      2.567 (2.671)      0.412 (0.417)      0.577 (0.683)
   load         3.4  1.784 (1.791)      1.843 (1.947)      0.367 (0.372)      0.568 (0.674)
   result       3.0  0.751 (0.759)      1.242 (1.395)      0.467 (0.472)      0.504 (0.659)
   register    10.0  6.725 (6.728)      7.093 (7.126)      1.088 (1.091)      1.093 (1.127)

   func  slow_1p08V_125C  108.3 mW, worst drop VDD 6.17 mV (0.572 %) on 184 points, VSS 6.51 mV (0.603 %) on 168 points

Second revision, func mode, slow corner:

.. code-block:: text

   group             setup  project     diff       hold  project     diff
   core_clk          0.206    0.206     +0.0      0.329    0.329     +0.0
   cfg_clk           6.778    6.776     +2.4      1.073    1.075     -1.7

   func  slow_1p08V_125C  94.6 mW, worst drop VDD 9.68 mV (0.896 %) on 184 points, VSS 5.22 mV (0.483 %) on 168 points

Two differences from the sign-off figures are expected and stated in *Integration notes*.
The hand-off constraints give outputs no credit for the clock path that a port register shares with the reference register, so outputs read up to 155 ps less slack than with the project's constraints.
The hand-off IR reports take the power from the timer's default switching activity (95 to 155 mW in the func mode), not from the workload (44.5 and 45.7 mW), and so read several times sign-off's drop. They are estimates.

Not expected: the router's extraction, from which the hand-off SPEF files are written, gives the worst path of each revision less slack than the sign-off command's own extraction of the same layout does, with the same rules and the same 1.12 scaling: +0.206 ns against +0.399 ns in the second revision and +0.42 ns against +0.59 ns in the base. Its SPEF is about a third larger. The cause was not found; the hand-off views are the more pessimistic of the two, and both pass.
