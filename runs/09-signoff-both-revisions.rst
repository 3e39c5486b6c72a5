Sign-off of both revisions
==========================

``signoff run signoff/wce.toml -D rev=REV --record`` on each revision's routed layout, built from commit d71fba7 (the RTL and flow of f54c65b, with the bench of d71fba7), with 7 cores each and both side by side, then ``make check-scan``, ``make check-reset`` and ``make check-final`` on each.
Both gave SIGNOFF PASS, and the run wrote its figures to ``runs/signoff.csv``, against which later runs are compared.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3028 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wce-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 3082 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wce-k5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Second revision (k5)
   * - Setup, worst over modes and corners (slow, func)
     - +0.594 ns, product array weight select
     - +0.399 ns, output transform channel multiplier
   * - Hold, worst (fast)
     - +0.105 ns
     - +0.102 ns
   * - Clock latency, skew, port-register skew (slow)
     - 1.974, 0.204, 0.099 ns
     - 1.957, 0.166, 0.076 ns
   * - Register clock-pin slew (typical)
     - 68 ps
     - 67 ps
   * - Multiply-accumulates a cycle, 3x3 workload
     - 36
     - 36 (25 on the 5x5 workload)
   * - Latency, worst
     - 34 cycles
     - 34 cycles over 3x3 and 5x5 passes
   * - Synthesized cells (sign-off's count)
     - 43,300
     - 43,931
   * - Cell area, routed
     - 878,790 um2
     - 887,742 um2
   * - Utilization, specification's definition (placed, before repair and tree)
     - 52.1%
     - 52.4%
   * - Static IR drop, VDD and VSS
     - 0.112% and 0.077%
     - 0.084% and 0.074%
   * - Power, workload at typical
     - 44.5 mW
     - 45.7 mW
   * - DRC (862 KLayout rules), LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - Lines, branches, mutants (all, control)
     - 100%, 99.4%, 86.7%, 90%
     - 100%, 99.4%, 86.7%, 90%

The project's own checks passed on both: every one of the 16 chains shifted its pattern without a wrong or unknown bit, no control output was unknown after reset, and at every corner and mode the SRAM clock pins had at most 44 ps of slew and the port registers lay within 0.10 ns of the register mean.
``make check-pins`` found the two layouts' outlines and pins identical.

Four mutants survive in each revision (tb/README.rst gives each with its reason), and sign-off's RTL comparison rests 792 of 22,487 compare points on random cycles, which it notes.
Metal density was not checked, which sign-off notes.
