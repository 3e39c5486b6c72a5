Release 2.0
===========

Release 2.0 is the compact derivative of both revisions (run records *Compact outline trials* and *Compact derivative closure*), released together with release 1.2.2, whose layouts are those of release 1.2.
It was built from a fresh clone of commit 91b90b8 with an empty build folder, on 7 cores a revision, both revisions side by side: ``make -j 2 signoff``, then ``signoff run --release`` on ``signoff/wce_r12b.toml`` and ``signoff/wce_compact.toml`` for each revision (4 cores each, the four side by side), then ``make r12-handoff`` and ``make compact-handoff`` for each revision.
The commits after it change the documents and the order of two lines of CI's compact target (commit 0779512), and nothing that ``make signoff`` or the layouts read.

``make -j 2 signoff`` took 87 minutes and passed. It rebuilt releases 1.0 and 1.1, both steps of release 1.2 and the derivative of each revision from the RTL, every release 1.x layout byte for byte (DEF) as release 1.2's clone, and the derivative's layouts byte for byte as those of the run record *Compact derivative closure*:

.. code-block:: text

   layout            sha256 of 6_final.def, first 16 digits
   pnr-base          b336aedff2443975   (release 1.0, as released)
   pnr-k5            a6326570d62ba245
   eco/pnr-base      c2427928f8ac174a   (release 1.1, as released)
   eco/pnr-k5        ceca3b81a6b73fa9
   r12/pnr-a-base    55ffb63412630dc4   (release 1.2, base-layer step)
   r12/pnr-a-k5      fa6c36a83ca3431e
   r12/pnr-b-base    3f9401c4ac21ce3f   (release 1.2 and 1.2.2)
   r12/pnr-b-k5      5b566955d01c96ae
   compact/pnr-base  9625f74fed689bcf   (release 2.0)
   compact/pnr-k5    871745e789744c3f

Its sign-off runs, with the release 1.2.2 bench in release 1.2's copies and the record check against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-compact-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-compact-k5: 32 passed; not applicable: rebuilt, levels

   design            setup (slow)  hold (fast)  IR drop  power
   wce-r12b-base     +0.306 ns     +0.057 ns    0.108%   44.57 mW
   wce-r12b-k5       +0.364 ns     +0.046 ns    0.110%   45.79 mW
   wce-compact-base  +0.439 ns     +0.087 ns    0.156%   43.82 mW
   wce-compact-k5    +0.136 ns     +0.113 ns    0.150%   45.10 mW

The project's checks in the same run: the four netlists EQUIVALENT to their patched RTL with ``scan_en`` held at 0, scan shift, reset, clock trees and layers, and current density passed on all four layouts, and the outline and pins were identical between the two release 1.2 layouts, between each and its release 1.1 and 1.0 layouts, and between the two release 2.0 layouts.

Under the release bars
----------------------

``signoff run signoff/wce_r12b.toml -D rev=REV --release`` and ``signoff run signoff/wce_compact.toml -D rev=REV --release`` on the same build, the four side by side on 4 cores each (lines of the two base revisions):

.. code-block:: text

   release 1.2.2                                     release 2.0
   PASS  lock         2 of 2 items passed, 0 s        PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 684 s      PASS  frozen       2 of 2 items passed, 479 s
   PASS  drc          3 of 3 items passed, 1076 s     PASS  drc          3 of 3 items passed, 1227 s
   PASS  faults       3 of 3 items passed, 304 s      PASS  faults       3 of 3 items passed, 313 s
   PASS  record       17 of 17 items passed, 0 s      PASS  record       17 of 17 items passed, 0 s

   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-compact-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-compact-k5: 32 passed; not applicable: rebuilt, levels

The four runs took 34 minutes.

Hand-off
--------

``make r12-handoff`` and ``make compact-handoff`` passed for both revisions. No view's worst slack is negative in any mode or corner, and the summaries equal those of the run records *Release 1.2.1* and *Compact derivative closure*:

.. code-block:: text

                                  setup  signoff    diff       hold  signoff    diff    verdict
   1.2.2 base  func  slow         0.235    0.306   -70.6 *     0.215    0.216    -1.1    pass
   1.2.2 k5    func  slow         0.264    0.364   -99.9 *     0.256    0.256    -0.4    pass
   2.0 base    func  slow         0.396    0.439   -43.1 *     0.326    0.326    +0.0    pass
   2.0 k5      func  slow         0.022    0.136  -113.8 *     0.337    0.337    +0.1    pass

The differences beyond the 20 ps target stand as the open item ``handoff-timing`` in ``signoff/pending``.

Not checked
-----------

The derivative's pins are compared with release 1.2's by sign-off's ``frozen`` check for ports and their order on each edge; their positions differ, as the smaller outline needs.
