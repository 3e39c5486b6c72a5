Commit gap after a carried burst
================================

The interface's Commit section gave three cycles of ``load_valid`` low after a burst's final beat as the gap that ends the wait for a commit behind a held burst, after any burst of the chain, and the release 1.2.2 cases tried the gap only straight after the held burst.
Behind a burst that the wait has carried along, release 2.0 can need four cycles (*Design review*, item J1).
The RTL is unchanged. The interface now gives four cycles after a carried burst and keeps three after the held one, and a gap of one to three cycles after a carried burst may give either outcome.
``r21/carried-gap.patch`` (bench only, applied after release 2.0's patch) adds four cases at the end of the ``passes`` run.

Cause
-----

A header leaves the load queue only once the previous burst's last writes are done. Behind a held kernel burst X, the header of a short burst Y1 waits in the queue while X's last kernel is written, and Y1's final beat is taken at the port before Y1 is decoded.
The commit can be taken in the first cycle in which no write is pending and no header is at the port or in the queue. Whether the header of Y2 is taken before that cycle depends on ``load_ready``, which alternates while no burst is open, so its phase at the end of Y1 decides a gap of three cycles.
The finding holds. In Verilator, with the bench built as sign-off builds it, on a scratch copy of the base revision, with X the kernels 0 to 7 of half 0, Y1 the two scale words into slot 12 and Y2 the new pass's kernels, f is the edge at which X's final beat was taken.
A row holds the cycle that starts at that edge, with ``load_valid`` as sampled at the edge and the beat taken there. The queue column gives the entry that leaves the load queue, and the last three columns are the load unit's ``burst_unknown`` and the control unit's ``load_conflict`` and ``take``, which commits at the next edge. With a gap of three cycles, the scale write of Y1 is still pending in f+7 and Y2's header is taken at f+8:

.. code-block:: text

   cycle  load_valid  load_ready  taken      queue   writes  unknown  conflict  take
   f+0     1           1           final      payload kernel  1        1         0
   f+1     1           0           header     payload kernel  1        1         0
   f+2     1           1           -          -       kernel  1        1         0
   f+3     1           1           payload    -       kernel  1        1         0
   f+4     1           0           final      header  -       1        1         0
   f+5     0           1           -          payload -       0        1         0
   f+6     0           0           -          payload scale   0        1         0
   f+7     0           1           -          -       scale   0        1         0
   f+8     1           0           header     -       -       1        1         0
   f+9     1           1           -          header  -       1        1         0
   f+10    1           1           payload    -       -       0        1         0

With a gap of four cycles the commit is taken in f+8 and Y2's header at f+10:

.. code-block:: text

   cycle  load_valid  load_ready  taken      queue   writes  unknown  conflict  take
   f+7     0           1           -          -       scale   0        1         0
   f+8     0           0           -          -       -       0        0         1
   f+9     1           1           -          -       -       0        0         0
   f+10    1           0           header     -       -       1        1         0

With Y1 the kernels 0 to 3 of half 1, g the edge of Y1's final beat and a gap of three cycles, the last kernel write is also pending in the third cycle, but ``load_ready`` is low there, so Y2's header comes one edge after the commit:

.. code-block:: text

   cycle  load_valid  load_ready  taken      queue   writes  unknown  conflict  take
   g+0     1           1           final      payload kernel  0        1         0
   g+1     0           0           -          payload kernel  0        1         0
   g+2     0           1           -          -       kernel  0        1         0
   g+3     0           0           -          -       kernel  0        1         0
   g+4     1           1           -          -       -       0        0         1
   g+5     1           0           header     -       -       1        1         0

The shortest gap that ends the wait was found the same way for each carried burst, over held bursts of 1 to 8 kernels and of 1 to 10 scale words, with 0, 1 or 2 cycles of ``load_valid`` low between the held burst and the carried one, and gaps of 0 to 5 cycles after it. A row of the table covers every held burst and every gap before the carried one.

.. list-table::
   :header-rows: 1

   * - Carried burst behind the held one
     - Gap that ends the wait (cycles)
   * - header alone, kernels or scales, into the new pass or not
     - 2 to 4
   * - 1 scale word
     - 3
   * - 2 scale words
     - 4 straight behind a held kernel burst, 3 otherwise
   * - 3 to 10 scale words
     - 3
   * - 1 to 10 whole kernels
     - 3
   * - 1 to 4 kernel payload beats, no whole kernel
     - 1 to 3
   * - 5 to 10 kernel payload beats, the last kernel partial
     - 3, and 2 for 8 beats
   * - a header or 1 to 3 kernels or scale words, then a burst of 1, 2, 3 or 10 words into slot 13
     - 3, and 3 or 4 behind 2 words into slot 13
   * - 1 payload beat into neither half 1 nor slots 12 to 19
     - 1, and 0 behind a gap of 1 or 2 cycles after the held burst

The longest is four cycles. In all 22,356 cases of the 3,726 chains, every gap of four or five cycles ended the wait, a longer gap never carried it where a shorter one had ended it, and no case gave a mixed order. Behind some bursts a gap of one or two cycles ends the wait, which the interface had stated as carried along after any burst, and a one-beat burst that touches neither ends it at once behind a short gap, so the interface now gives those outcomes only straight behind the held burst.

Cases
-----

X goes into kernels 0 to 7 of half 0 and is held off. Y1 follows without a gap, as words 0 and 1 of slot 12 or as kernels 0 to 3 of half 1, and Y2, the 32 kernels for half 1, follows after the gap.
At four cycles (``CARRIED_GAP``) a case expects Y2 held off until the new pass ends and the pass's results from half 1 and slot 12 with Y1 written and Y2 not.
At three cycles it expects either whole order, with the pass after Y1, and the pass's results from the memory image as loaded.
From sign-off's bench run of each revision in Verilator (``signoff run signoff/wce_compact.toml -D rev=REV --only lock,design,bench``, on patched copies that include ``r21/carried-gap.patch``):

.. code-block:: text

   3-cycle gap after a carried scale burst: wait carried (expected either), held burst's final beat 45085, Y1 from 45086 to 45089, Y2 from 45093 (first payload beat 45095) to 45269, pass 37 from 45277 to 45947
   4-cycle gap after a carried scale burst: wait ended (expected wait ended), held burst's final beat 47645, Y from 47655 (first payload beat 48253) to 48427, pass 39 from 47657 to 48250
   3-cycle gap after a carried kernel burst: wait ended (expected either), held burst's final beat 50143, Y1 from 50144 to 50167, Y2 from 50172 (first payload beat 50832) to 51006, pass 41 from 50175 to 50829
   4-cycle gap after a carried kernel burst: wait ended (expected wait ended), held burst's final beat 52781, Y from 52810 (first payload beat 53337) to 53511, pass 43 from 52813 to 53334

.. list-table::
   :header-rows: 1

   * - Y1
     - Gap
     - Outcome expected
     - Release 2.0, base
     - Release 2.0, k5
   * - 2 scale words, slot 12
     - 3
     - either, whole
     - wait carried, pass on Y2's kernels
     - wait carried, pass on Y2's kernels
   * - 2 scale words, slot 12
     - 4
     - wait ended, Y2 held off
     - wait ended
     - wait ended
   * - 4 kernels, half 1
     - 3
     - either, whole
     - wait ended, Y2 held off
     - wait ended, Y2 held off
   * - 4 kernels, half 1
     - 4
     - wait ended, Y2 held off
     - wait ended
     - wait ended

Both runs gave ``BENCH PASS`` for all twelve runs (``PASS bench 16 of 16 items``). The nine cases of release 1.2.2 print the same cycles as without the patch in the base revision.

Failure on bad inputs
---------------------

Each case was run once against a bad input, on scratch copies of the base revision in Verilator, which were not kept.
With ``CARRIED_GAP`` set to 3 the cases run at gaps of 2 and 3 cycles, and the scale case at three cycles, now expecting the wait to end, failed:

.. code-block:: text

   3-cycle gap after a carried scale burst: wait carried (expected wait ended), held burst's final beat 3861, Y from 3869 (first payload beat 3871) to 4045, pass 3 from 4053 to 4517
   3-cycle gap after a carried scale burst: first payload beat of Y taken at cycle 3871, before pass 3 ended at cycle 4517
   3-cycle gap after a carried scale burst: 35 of 48 result beats of pass 3 differ from the results of half 1 as it was before Y

The kernel case at three cycles passed there, because the engine ends the wait at that gap.
With the control unit's load check made to ignore kernel bursts, the three-cycle kernel case failed on the pass's start and the three-cycle scale case on the order:

.. code-block:: text

   3-cycle gap after a carried kernel burst: pass 5 took its first tile beat at cycle 6096, before the final beat of Y1 at cycle 6579
   3-cycle gap after a carried scale burst: pass 1 started at cycle 1657, before the final beat of Y2 at cycle 2295, and ended at cycle 2121, after its first payload beat at cycle 1653

With the load check holding a burst's conflict one cycle past its last write, the four-cycle kernel case failed and the four-cycle scale case passed, since its commit still came ahead of Y2's header.
Held for two cycles, in sign-off's bench run of the base revision, both four-cycle cases failed, and the ``passes`` run with them:

.. code-block:: text

   4-cycle gap after a carried scale burst: wait carried (expected wait ended), held burst's final beat 47481, Y from 47491 (first payload beat 47493) to 47667, pass 39 from 47677 to 48318
   4-cycle gap after a carried scale burst: 44 of 48 result beats of pass 39 differ from the results of half 1 as it was before Y
   4-cycle gap after a carried kernel burst: wait carried (expected wait ended), held burst's final beat 52603, Y from 52632 (first payload beat 52634) to 52808, pass 43 from 52818 to 53511
   4-cycle gap after a carried kernel burst: 28 of 48 result beats of pass 43 differ from the results of half 1 as it was before Y
   FAIL  bench        15 of 16 items passed, 108 s

The simulator, run on the same scratch copy with the four cases alone, gave the same outcomes and cycles for the four cases and for the three bad inputs, and behind the held burst of 8 kernels the same gaps as the table for carried bursts of a header and of 1 to 10 scale words or kernels. Its counts of differing result beats are not Verilator's, because the bench's random draws fall in another order there.

Not checked
-----------

The rest of the sweep ran in Verilator alone. It ran in the base revision, for seed 4, with held bursts and carried bursts without gaps or stalls inside them and Y2 always the 32 kernels for half 1. Chains of more than two carried bursts, and a short burst that touches neither behind a carried one, were not tried.
The four cases were not run on release 1.1 or on the base-layer step, and sign-off's fault list is unchanged.
