Release 1.2.2
=============

Release 1.2.2 changes no layer of any layout. It states the two limits of the commit rule that the engine keeps, adds their bench cases in a patch of its own, keys the extraction's open item by the check that stands in, and corrects the current-density check (run records *Figures behind the open items* and *Current density at the fast corner*).
The release layouts are release 1.2's, as built by the release 1.2.1 clone, and the metal-only layouts were signed off again on them with the release 1.2.2 bench, from commit b56215e on 3 cores a revision, both side by side:

.. code-block:: text

   layout            sha256 of 6_final.def, first 16 digits (release 1.2 and 1.2.1 alike)
   r12/pnr-b-base    3f9401c4ac21ce3f
   r12/pnr-b-k5      5b566955d01c96ae

The commit rule's limits
------------------------

The interface's Commit section now gives the limits of the wait behind a held burst (*Design review*, items H1 and H2). A burst that touches neither the new pass's half nor its slots ends the wait only with two or more payload beats, and a gap at the source ends it only when ``load_valid`` stays low three cycles or more after a burst's final beat. The review expected a longer gap after a held kernel burst. Its last write does complete a cycle later, but ``load_ready`` is low in the fourth cycle after the final beat, so the next header is taken no sooner, and three cycles end the wait after both kinds.

``eco/release-1.2.2.patch`` (bench only, applied after release 1.2.1's) runs nine cases at the end of the ``passes`` run: the limit case with X2 of 0, 1 and 2 payload beats, and gaps of 1, 2 and 3 cycles after a held scale burst and after a held kernel burst, each followed by the waiting pass's kernels. Each case checks the outcome that the interface gives. Where the wait is carried, the pass must start after Y's final beat and give the results of Y's kernels. Where it ends, Y's payload must wait until the pass has ended and the pass must give the results of half 1 as it was. The limits stand once in the bench, as ``NEITHER_BEATS``, ``SCALE_GAP`` and ``KERNEL_GAP``.
From sign-off's bench run of the base revision in Verilator:

.. code-block:: text

   header-only X2: wait carried (expected wait carried), held burst's final beat 22369, Y from 22372 (first payload beat 22374) to 22548, pass 19 from 22556 to 23020
   1-word X2: wait carried (expected wait carried), held burst's final beat 24757, Y from 24761 (first payload beat 24763) to 24937, pass 21 from 24945 to 25625
   2-word X2: wait ended (expected wait ended), held burst's final beat 27355, Y from 27360 (first payload beat 27924) to 28098, pass 23 from 27363 to 27921
   1-cycle gap after a held scale burst: wait carried (expected wait carried), held burst's final beat 29696, Y from 29699 (first payload beat 29701) to 29875, pass 25 from 29883 to 30581
   2-cycle gap after a held scale burst: wait carried (expected wait carried), held burst's final beat 32254, Y from 32257 (first payload beat 32259) to 32433, pass 27 from 32441 to 33012
   3-cycle gap after a held scale burst: wait ended (expected wait ended), held burst's final beat 34638, Y from 34643 (first payload beat 35317) to 35491, pass 29 from 34645 to 35314
   1-cycle gap after a held kernel burst: wait carried (expected wait carried), held burst's final beat 37354, Y from 37357 (first payload beat 37359) to 37533, pass 31 from 37541 to 38190
   2-cycle gap after a held kernel burst: wait carried (expected wait carried), held burst's final beat 40017, Y from 40020 (first payload beat 40022) to 40196, pass 33 from 40204 to 40851
   3-cycle gap after a held kernel burst: wait ended (expected wait ended), held burst's final beat 42544, Y from 42549 (first payload beat 43171) to 43345, pass 35 from 42552 to 43168

Where the wait ends at these limits, the commit is taken in the cycle in which Y's header is taken, or one cycle before, and the pass's first tile beat comes three cycles after the commit. Only the longer X2 of the release 1.2.1 limit case leaves the pass starting before Y's header.
In the simulator, on scratch copies of both revisions, each limit moved by one made its cases fail (``NEITHER_BEATS`` 1 and 3, either gap 2 and 4), on the pass's start or on its results, and the base-layer step's load unit (release 1.1's behaviour) failed all nine cases. The mutated copies were not kept. A burst of 3 words, gaps of 0 and of 4 to 6 cycles, and held bursts of 1 to 10 scale words and 1 to 8 kernels gave the same limits in the base revision.

Sign-off
--------

``signoff run signoff/wce_r12b.toml -D rev=REV --release`` on both metal-only layouts, with the release 1.2.2 bench in the patched copies:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 111 s
   PASS  drc          3 of 3 items passed, 1269 s
   PASS  bench        16 of 16 items passed, 1565 s
   PASS  slack        36 of 36 items passed, 1614 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 259 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels

The three faults (``release_1_1_commit_order``, ``release_1_0_load_unit``, ``release_1_0_reset_bound``) were caught in both revisions.

Not checked
-----------

The kernel gap has no margin: were ``load_ready`` low in the first cycle after the final beat (a full queue), a header could be taken a cycle sooner and a gap of three would not end the wait. No burst size tried showed it, and held bursts with gaps or stalls inside them, an X2 of kernels, and seeds other than 4 were not tried.
``make -j 2 signoff`` from a clean clone was not run for this release alone; release 2.0's release run rebuilds it.
