Release 2.1
===========

Release 2.1 is the compact derivative of both revisions laid out again for the workload's power (run records *Power analysis of release 2.0 and the plan of release 2.1* and *Release 2.1 closure*), with the review of release 2.0 (*Commit gap after a carried burst*, *Second revision's margin in the compact derivative*, *Figures of release 2.0*).
It was built from a fresh clone of commit e4948d8 with an empty build folder, on 7 cores a revision, both revisions side by side.
The layouts of releases 1.0 to 2.0 were made first in that clone, at commit 4b88fbf, with ``make REV=REV r12-layout-b`` and ``make REV=REV compact-finish``. The checkout was then moved to e4948d8, whose only change that these layouts read is the routed-repair stage's hook lines, which do nothing without release 2.1's settings, and ``make -j 2 signoff`` found releases 1.0 to 1.2 up to date by their content stamps, ran release 2.0's routed repair and finish again for the changed script, built release 2.1, and ran every sign-off and check.
``signoff run signoff/wce_r21.toml -D rev=REV --release`` (4 cores each) and ``make REV=REV r21-handoff`` followed on the same build.

Rebuilt layouts
---------------

Every DEF of releases 1.0 to 2.0 is byte for byte that of its release, and release 2.1's that of the run record *Release 2.1 closure*:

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
   r21/pnr-base      6e0a07cc41649be5   (release 2.1)
   r21/pnr-k5        436b9f5986cb1ef0

make signoff
------------

``make -j 2 signoff`` ran from 14:21 to 16:11 (110 minutes, beside CI and the release runs for its last half hour) and passed:

.. code-block:: text

   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-compact-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-compact-k5: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r21-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r21-k5: 32 passed; not applicable: rebuilt, levels

   design            setup (slow)  hold (fast)  IR drop  power
   wce-r21-base      +0.653 ns     +0.108 ns    0.097%   36.68 mW
   wce-r21-k5        +0.074 ns     +0.085 ns    0.143%   38.28 mW

The record check passed against ``runs/signoff.csv`` for all six. In the same run the six final netlists were EQUIVALENT to their patched RTL, release 2.1's enable checks passed in every bench run of both revisions, scan shift, reset, the final-layout check and current density passed on all six layouts, the power analysis gave 36.677 and 38.278 mW, and the outline and pins were identical between the two layouts of each release, between each release 1.2 layout and its release 1.1 and 1.0 layouts, and between each release 2.1 layout and release 2.0's.

Under the release bars
----------------------

``signoff run signoff/wce_r21.toml -D rev=REV --release`` on the same build, both revisions side by side:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 407 s          (base; k5 196 s)
   PASS  goals        4 of 4 items passed, 0 s            (power_mw at most 40.0, die_area_um2 at most 1,750,000)
   PASS  faults       3 of 3 items passed, 281 s          (F1 and both release 1.1 guards)
   PASS  record       17 of 17 items passed, 0 s          (k5 18 of 18)

   SIGNOFF PASS wce-r21-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r21-k5: 32 passed; not applicable: rebuilt, levels

The figures equal those of the run record *Release 2.1 closure* to the last digit.

Hand-off
--------

``make REV=REV r21-handoff`` passed for both revisions: GDS, LEF, Liberty and SPEF at three corners, the netlist and the SDC of each mode. No view's worst slack is negative in any mode or corner, and the summaries equal those of the closure's main build:

.. code-block:: text

                                  setup  signoff    diff       hold  signoff    diff    verdict
   2.1 base    func  slow         0.562    0.653   -91.1 *     0.305    0.356   -50.5 *  pass
   2.1 base    func  fast         2.422    2.497   -74.9 *     0.099    0.108    -9.2    pass
   2.1 k5      func  slow         0.016    0.074   -57.8 *     0.322    0.315    +6.6    pass
   2.1 k5      func  fast         2.203    2.284   -81.2 *     0.087    0.085    +2.0    pass

The second revision's views keep +0.016 ns of functional setup at the slow corner, below the +0.100 ns that the release aims at; the item stands in ``signoff/pending`` as ``handoff-margin``. The differences from sign-off beyond 20 ps stand as ``handoff-timing``.

After the release
-----------------

The commits after e4948d8 change documents, the tools' notes and two places where the layout's scripts named the router's own features: the open-net mend moved from the flow's routed-repair stage into release 2.1's last-stage hook through ``tools/open_nets.tcl`` (commit 412b0ad), and the tree's slew aim into the tools' include (commit 7c1b0f5). Both release 2.1 layouts were rebuilt at 412b0ad in the main build, byte for byte the same, and 7c1b0f5 leaves the layout's settings file unchanged. CI (`.ci/run`, fresh clone, empty HOME, 2 threads a revision beside the release build) passed at 7c1b0f5: 17 passed, 0 failed, in 21 minutes.
