Release 2.2
===========

Release 2.2 is release 2.1's function in release 2.0's outline with its pins, closed at 165 MHz and signed off at 148.5 MHz as well, one layout of each revision for both grades (run records *Release 2.1 at 165 MHz, and the measures of release 2.2*, *Release 2.2 layouts*, *Release 2.2 closure* and *Late capture clocks in the second revision*).
It was built in a fresh clone with an empty build folder and an empty HOME, on 7 cores a revision, both revisions side by side, in four steps:

1. ``make -j 2 signoff`` at commit 01ce083, from 22:26 on 26 December. By 00:16 it had rebuilt releases 1.0 to 2.1 and given their verdicts, and it was building release 2.1's last checks of the second revision when the machine restarted and ended every run.
2. ``make -j 2 signoff-r22`` at commit fb801c2, from 02:31, which carries the final stage's late capture clocks for the second revision. It rebuilt both release 2.2 layouts from the floorplan, since their settings had changed, and ran their sign-off and checks. Between 01ce083 and fb801c2 no file changed that releases 1.0 to 2.1 read: the final stage's script is read only with release 2.2's settings, and the recorded figures changed only in release 2.2's rows.
3. At commit 1017912, which changes documents only, the checks of release 2.1's second revision that the restart had cut short, by ``make REV=k5 SIGNOFF=true signoff-r21-rev``, which runs the target's checks with its sign-off run left out (that run had passed in step 1), and ``make check-r21-pins``.
4. At commit 1017912, ``signoff run --release`` on both configurations of each revision, and ``make REV=REV r22-handoff`` and ``r22-handoff-148``.

An earlier resumption at 00:31 (commit 6b1fd7d) built release 2.2 with the second revision's layout of the run record *Release 2.2 closure*, which missed 165 MHz (SIGNOFF OPEN); step 2 replaced it.
The clone was moved beside the project's lock folder before step 4, so that sign-off's lock check found the lock (in steps 1 and 2 it read not applicable).

Rebuilt layouts
---------------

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
   r22/pnr-base      46d98d1f8a606590   (release 2.2, as in the run record Release 2.2 closure)
   r22/pnr-k5        3bddda5cb7732cb4   (release 2.2, as in the run record Late capture clocks in the second revision)

Every layout of releases 1.0 to 2.1 is byte for byte its release's, and both release 2.2 layouts are those of the main build.

make signoff
------------

.. code-block:: text

   step 1   SIGNOFF PASS wce-r12b-base, wce-r12b-k5, wce-compact-base, wce-compact-k5, wce-r21-base, wce-r21-k5: 31 passed each
            (not applicable: lock, rebuilt, levels)
   step 2   SIGNOFF PASS wce-r22-base: 31 passed          setup +0.303 ns, hold +0.102 ns, 39.61 mW, IR 0.204%
            SIGNOFF PASS wce-r22-k5: 31 passed            setup +0.166 ns, hold +0.049 ns, 41.63 mW, IR 0.214%
            SIGNOFF PASS wce-r22-148-base: 31 passed      setup +0.977 ns, hold +0.102 ns, 36.11 mW, IR 0.184%
            SIGNOFF PASS wce-r22-148-k5: 31 passed        setup +0.840 ns, hold +0.049 ns, 37.84 mW, IR 0.194%

The record check passed in every run. In steps 1 to 3 the final netlists of releases 1.2, 2.0, 2.1 and 2.2 of both revisions were EQUIVALENT to their RTL, the enable checks passed for releases 2.1 and 2.2, scan shift (16 chains each), reset, the final-layout check and current density passed on all eight layouts, the power analysis gave 36.677 and 38.278 mW for release 2.1, and the outline and pins were identical between the two layouts of each release, between release 1.2's and its earlier layouts, and between each release 2.1 and 2.2 layout and release 2.0's.
The figures equal those of the main build to the last digit.

Under the release bars
----------------------

``signoff run signoff/wce_r22.toml -D rev=REV --release`` and ``signoff run signoff/wce_r22_148.toml -D rev=REV --release``, two runs side by side:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 166 s         (outline, pins, pin order and ports against release 2.0)
   PASS  goals        4 of 4 items passed, 0 s           (power_mw at most 44.4, or 40.0 at 148.5 MHz)
   PASS  faults       3 of 3 items passed, 255 s         (F1 and both release 1.1 guards)
   PASS  record       17 of 17 items passed, 0 s         (k5 18 of 18)

   SIGNOFF PASS wce-r22-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r22-k5: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r22-148-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r22-148-k5: 32 passed; not applicable: rebuilt, levels

The four runs took 16 to 19 minutes each, from 03:33 to 04:11.

Hand-off
--------

``make REV=REV r22-handoff`` and ``make REV=REV r22-handoff-148`` passed for both revisions: GDS, LEF, Liberty and SPEF at three corners, the netlist and the SDC of each mode. Every view equals the main build's byte for byte but the GDS, which in each of the four has the same records and differs only in the dates of its library record and of 271 to 274 structure records (of 6,854,517 records in the base revision and 7,524,651 in the second). No view's worst slack is negative in any mode or corner (worst setup and hold of the views, of sign-off on the same layout, and the difference in ps, by mode and corner):

.. code-block:: text

                                      setup  signoff    diff       hold  signoff    diff    verdict
   base 165    func  slow_1p08V_125C    0.237    0.303   -66.0 *     0.221    0.335  -114.3 *  pass
   base 165    func  typ_1p20V_25C      1.321    1.356   -34.6 *     0.121    0.202   -81.3 *  pass
   base 165    func  fast_1p32V_m40C    1.740    1.823   -83.3 *     0.064    0.102   -38.2 *  pass
   base 165    shift slow_1p08V_125C    3.284    3.297   -12.7       0.221    0.335  -114.4 *  pass
   base 165    shift typ_1p20V_25C      4.335    4.345   -10.4       0.121    0.202   -81.2 *  pass
   base 165    shift fast_1p32V_m40C    4.917    4.922    -4.8       0.064    0.102   -38.2 *  pass
   k5 165      func  slow_1p08V_125C    0.104    0.166   -61.6 *     0.172    0.177    -4.9    pass
   k5 165      func  typ_1p20V_25C      1.234    1.221   +12.6       0.100    0.094    +6.4    pass
   k5 165      func  fast_1p32V_m40C    1.718    1.710    +7.5       0.053    0.049    +4.2    pass
   k5 165      shift slow_1p08V_125C    2.760    2.785   -24.8 *     0.172    0.177    -4.9    pass
   k5 165      shift typ_1p20V_25C      4.040    4.054   -13.8       0.100    0.094    +6.4    pass
   k5 165      shift fast_1p32V_m40C    4.745    4.753    -7.8       0.053    0.049    +4.2    pass
   base 148.5  func  slow_1p08V_125C    0.911    0.977   -66.0 *     0.221    0.335  -114.3 *  pass
   base 148.5  func  typ_1p20V_25C      1.995    2.030   -34.6 *     0.121    0.202   -81.3 *  pass
   base 148.5  func  fast_1p32V_m40C    2.414    2.497   -83.3 *     0.064    0.102   -38.2 *  pass
   base 148.5  shift slow_1p08V_125C    3.284    3.297   -12.7       0.221    0.335  -114.4 *  pass
   base 148.5  shift typ_1p20V_25C      4.335    4.345   -10.4       0.121    0.202   -81.2 *  pass
   base 148.5  shift fast_1p32V_m40C    4.917    4.922    -4.8       0.064    0.102   -38.2 *  pass
   k5 148.5    func  slow_1p08V_125C    0.778    0.840   -61.6 *     0.172    0.177    -4.9    pass
   k5 148.5    func  typ_1p20V_25C      1.908    1.895   +12.6       0.100    0.094    +6.4    pass
   k5 148.5    func  fast_1p32V_m40C    2.392    2.384    +7.5       0.053    0.049    +4.2    pass
   k5 148.5    shift slow_1p08V_125C    2.760    2.785   -24.8 *     0.172    0.177    -4.9    pass
   k5 148.5    shift typ_1p20V_25C      4.040    4.054   -13.8       0.100    0.094    +6.4    pass
   k5 148.5    shift fast_1p32V_m40C    4.745    4.753    -7.8       0.053    0.049    +4.2    pass
   * beyond the 20 ps correlation target

Both revisions' views keep at least +0.100 ns of functional setup at the slow corner at both grades. Each timing view is written in a session with its one corner loaded. The second revision's fast model at 165 MHz, written again in a scratch session from the functional constraints with no driving cell on the two clock ports, was byte for byte the view, so the models count no clock port drive into their arcs. The differences from sign-off beyond 20 ps stand in ``signoff/pending`` as ``handoff-timing``.

After the release
-----------------

The commits after 1017912 change documents (*Design review*, items S1 to S5, with the late clocks' routed range corrected), CI's install of pytest, which failed where the system Python refuses pip, and the note above the final stage's late capture clocks (commit 2a23a6d), after which both release 2.2 layouts were rebuilt in the main build with the same DEF and netlist. CI (``.ci/run``, fresh clone of a69a0bc, empty HOME, only the system's PATH, 2 threads a revision beside the release runs) passed: 17 passed, 0 failed, in 687 seconds. It passed again at cbb1af7, after the later document and script-note commits: 17 passed, 0 failed, in 607 seconds.
