Release 2.3, commit gap and clock trees
=======================================

Release 2.3 as closed in the run record *Release 2.3 closure* had two faults left: the commit wait behind a held burst could still run past a three-cycle gap at the source, and both layouts missed the constraints' 0.25 ns clock transition limit at one pin (268 ps and 295 ps at the slow corner) and the final-layout check's utilization bound.
This record covers the mend in the load unit, its bench cases, the new layouts of both revisions and their sign-off. Release 2.3 keeps ``ID[15:8]`` at 0x50, since its first layouts were never released.

Commit gap
----------

The input that shows the fault: pass A (3x3, ``HALF`` 1, slots 8 to 10) runs with its last tile beat held back, a one-kernel burst into half 1 is held off by it, and the ``COMMIT`` of pass B (``HALF`` 0, slots 13 to 16) is written. A ends, the held burst's payload is taken with its final beat at edge t, a kernel header with ``load_last`` high (a burst without payload) follows at t+1, ``load_valid`` is low at t+2 to t+4, and a scale burst into slot 13 starts at t+5.
The load unit lets a header leave its queue only once every word of the burst ahead has reached the memory. The held burst's last words were written at t+4, so the empty burst's header was still queued in the third cycle of the gap, where the chain's own term (``header_waiting``) fell, and the next header came at the edge after. ``burst_unknown`` stayed high throughout, and the commit then waited for the slot 13 burst as well: B was taken at t+19 and ran on slot 13's new words.

The load unit now marks the end of the chain. While a commit waits (``commit_waiting``, from the controller), the gap or the payload beat that ends the chain sets a fence that holds until the commit is taken. A header taken behind the fence is flagged in its queue entry, counts as decoded for the commit check and does not leave the queue, and ``load_ready`` stays low for its payload. The commit therefore waits only for the bursts ahead of the fence, whatever of them the queue and the word buffers still hold, and is then taken, so that a burst of B behind the fence meets B running and is held off.
A first version let the payload behind the fence enter the queue. The bench's three-cycle case behind a carried scale burst then failed: the first payload beat of the burst behind the gap was taken two cycles before the pass started, and written after it ended, where the interface holds a payload beat off at the port. The kept version keeps that payload at the source.

*Interface*, Commit now states that the wait ends at that beat or gap whatever the engine still holds of the bursts before it, that no gap of three cycles or more is left free, and that the payload of a burst whose header follows the end waits at the source for the commit. *Interface*, Load stream names that wait among the reasons for ``load_ready`` low, and the specification's load-unit section describes the fence. The RTL change is ``r23/commit-gap.patch`` (load unit, controller and top level), applied after the bench patch ``r23/bench-2.3c.patch``.

Bench
-----

``r23/bench-2.3c.patch`` ends the ``passes`` run with 16 cases of a three-cycle gap behind a short burst that the wait carries along: held bursts of one to four kernels and of ten scale words, the empty burst or a one-word burst into a free slot, and after the gap either two kernels into half 0 or words 2 to 9 of slot 13. Two of them send two of B's kernels into half 0 right behind the held burst, which the wait carries along with their last words still to be written when the empty header is taken. Each case fails if B starts before the short burst's final beat, if the burst behind the gap takes a payload beat before B has ended, or if B's results differ from those of half 0 and slot 13 as they were before that burst. The four earlier cases of a gap behind a carried burst now expect the three-cycle gap to end the wait too (``CARRIED_GAP`` 3).

.. code-block:: text

   release 2.3 without the mend, base (k5 alike)
   1 held kernels, empty burst, 3-cycle gap before words 2 to 9 of slot 13: wait carried (expected wait ended),
     held burst's final beat 81564, burst ahead of the gap from 81565 to 81565, Y from 81569 (first payload beat 81571)
     to 81578, pass 110 from 81586 to 81805
   ERROR: ... first payload beat of Y taken at cycle 81571, before pass 110 ended at cycle 81805
   ERROR: ... 4 of 16 result beats of pass 110 differ from the results of half 0 and slot 13 as they were
   3-cycle gap after a carried scale burst: wait carried (expected wait ended)

   with the mend
   1 held kernels, empty burst, ...: wait ended (expected wait ended), ... Y from 82025 (first payload beat 82254) ...,
     pass 110 from 82029 to 82251
   summary: test passes, seed 4, passes 141, ... errors 0

The twelve cases with held kernels and an empty burst and the carried scale case fail without the mend in both revisions; the four cases with held scale words or a one-word burst pass there, as the cause predicts. With the mend every run of both design files passes at both grades (12 runs each, 10 to 20 s). Both sign-off configurations plant the fault build ``release_2_3_commit_gap``, which takes the mend back, and the F1 build now names the unknown-header term as the mend writes it.
The cases were run in both simulators: in the project's simulator by hand, with and without the mend, and in Verilator by sign-off's bench and faults checks, which caught the fault build in all four runs. Not checked: the cycle at which B starts against the header behind the gap (B's first tile beat came 4 cycles after that header behind held kernels and 3 behind held scale words).

Layouts
-------

Both revisions were laid out again from synthesis with release 2.3's flow. The base revision, placed at 0.80 (raised to 0.82 by the placer), had 308 gcell edges over capacity at global routing against 628 in its first layout, and its final stage ended at +0.106 ns with 4 registers clocked late. The final-layout check read 233 ps at most on its trees (``spare_clock_leaf_6/A``) and 81.5 % utilization.

The second revision's first layout at release 2.3's settings (density 0.84) placed ``u_out_xform.channel_input[3][11]`` far from its logic (-1.433 ns at placement, an o21ai_1 on 168 fF), left 1,422 gcell edges over capacity at global routing against 396 in release 2.3's first layout, and its routed repair diverged to -2.77 ns on the load port's register; its final stage opened at -4.48 ns and was stopped. The same netlist was placed at three other densities and judged at placement and global routing:

.. code-block:: text

   density   placer's   placement WNS   global route WNS   gcell edges over   routed repair
   0.84      0.84       -1.433          -1.076             1,422 (2,473)      diverged, -2.77 ns
   0.80      0.83       -0.326          -0.306             1,888 (3,960)      legalization failed in round 3 (A_REN of g0_a, -1.68 ns)
   0.86      0.86       -0.023          -0.438               670 (1,452)      legalization failed
   0.88      0.88       -0.039          +0.113               437   (985)      -0.093 ns on 2 endpoints (kit's Liberty)

The over-capacity edges lay around the load unit (0.80) and the input transform (0.84). At 0.88 the final stage ended at +0.129 ns and hold +0.070 ns by its own timing, but the rows beside the SRAMs were full, the stage's repairs found sites only 150 to 600 um away, and the final-layout check read edges up to 0.75 ns:

.. code-block:: text

   pin (slow corner)                                   ps    cause
   u_load.clockgate$_57/GCLK                          747    a clock gate (one size) drives the root of its branch 695 um away
   clkbuf_0_u_load__0058_/A                           750    the same net
   u_wmem.clockgate$_6_drive/X                        463    a buf_2 on 1,101 um; sizing it would move it 16 um, over the 10 um allowed
   u_load.wm_wr_data[204]$_DFFE_PP_/CLK               368    the branch's buffer sits by the gate, 330 um from its six registers at
                                                             SRAM g2; the registers' own buffers found no site within 20 um

The final stage got three more means, each off by default and set for the second revision: a clock gate, or a tree buffer that a larger size would move, takes a buf_16 that drives its loads, within ``ECO_FINAL_CLOCK_DRIVER_REACH`` um; a tree buffer whose loads lie over 100 um away is first tried among them; and a register's own clock buffer may count its delay at the fast corner against hold (``ECO_FINAL_REGISTER_CLOCK_HOLD_DELAY``). In both revisions a late clock's buffer is now held before the next one is legalized, where the second revision's first layout had a buffer moved 274 um. Trials restarted the final stage on the 0.88 layout's routed database at 7 threads:

.. code-block:: text

   trial  settings beyond release 2.3's                               stage end          check, slow corner (ps)
                                                                      setup    hold      worst tree pin   worst register pin
   d88    none                                                        +0.129   +0.070    750              368
   cdb2   buffer for a driver, within 40 um                           +0.109   +0.105    704              688
   t1     + size-up may move 20 um, drivers judged at 0.24 ns         +0.077   +0.053    405              396
   t2     + size-up may move 20 um                                    +0.095   +0.051    420              411
   t3     t1 + hold delay 0.06 ns                                     as t1
   t4     t2 + hold delay 0.06 ns                                     as t2
   t5     t3 + move to the loads, register buffer within 50 um        +0.048   +0.054    414              231
   t6     t4 + move to the loads, register buffer within 50 um        +0.099   +0.101    485              248
   t7     t5 + size-up may move 200 um                                +0.051   +0.074    228              191
   t8     t5 + buffer for a driver within 200 um                      +0.058   +0.105    225              178

t8 is kept: the gate's buffer stands 19 um from it, the gated branch's buffer took a buf_16 171 um away that drives its six loads, and every clock-tree pin is within the limit at every corner (225 ps at the slow corner, ``clkbuf_leaf_87_core_clk/A``). The move to the loads found no site within 200 um of them in any trial, and the hold delay changed nothing where it was compared (t1 and t3), since the registers then lacked a site, not hold room; both stay in the kept settings, which the layout was made with. The stage's timing here is the hand-off views' Liberty on the router's extraction, which read 0.07 ns below sign-off at the slow corner on release 2.3's first second-revision layout.

Sign-off
--------

The base revision's layout (DEF sha256 9e6f26f219cef9f3) came out the same in the main build and in a fresh clone at commits 01a7073 and e61b17e. The second revision's kept layout is that of commit 9633225 (DEF sha256 7d9427936acfb2bb), whose final stage also sizes the driver of the SRAMs' tied test pins by its routed wire (below). Both were run in the main build folder, the second revision's runs with ``--record``:

.. code-block:: text

   design              verdict            setup ns  hold ns   power mW  IR %    mutants   failed
   wce-r23-base        31 passed, 1 fail  +0.176    +0.067    40.33     0.217   26 of 30  record (wire length 3.127e6 against 3.396e6 um)
   wce-r23-148-base    31 passed, 1 fail  +0.850    +0.067    36.75     0.198   26 of 30  record (the same)
   wce-r23-k5          SIGNOFF PASS, 31   +0.187    +0.071    40.97     0.114   26 of 30  -  (--record)
   wce-r23-148-k5      SIGNOFF PASS, 31   +0.861    +0.071    37.24     0.102   26 of 30  -  (--record)

The base revision's record then took the new wire length (``--only routing --record``, commit e61b17e); its other figures lie within 2% of the first layout's, which the rows keep.
The second revision's layout before that sizing (commit 01a7073, the final stage of trial t8), run once in the fresh clone, failed sign-off's slew check, where every check that had ended by then passed (the run was stopped before drc, faults and the record): four tied test pins of SRAM g2_a took 0.621 ns at the slow corner against 0.595 ns, on 1,019 um of wire from a buf_4 over a net that spans 388 um. The final stage sizes the drivers of such nets by their span; in the second revision it now counts the routed length where longer, and the driver became a buf_8.

Clean clone
-----------

Release 2.3's part of ``make signoff`` was run in a fresh clone with an empty build folder and an empty HOME, 7 threads a layout:

1. At commit 7f26e7b, ``make REV=base compact-finish`` and ``make REV=k5 compact-finish`` rebuilt release 2.0's layouts, which release 2.3's frozen and pin checks read, byte for byte as released (DEF 9625f74fed689bcf and 871745e789744c3f). A ``make -j 2 signoff-r23`` started there gave the second revision the base revision's placement density and weak-driver sizing, since the release's settings were expanded at the top with ``REV`` unset; it was stopped, and commit 01a7073 expands them in each revision's make.
2. At commit 01a7073, ``make -j 2 signoff-r23`` rebuilt both layouts (the base revision's DEF equal to the main build's, the second revision's final stage equal to trial t8's) and was stopped at its first sign-off runs, whose record had not been renewed.
3. At commit e61b17e, ``make REV=base r23-finish`` and ``make REV=k5 r23-finish`` brought both layouts up to date (the base revision's DEF unchanged, the second revision's 7d9427936acfb2bb, the main build's), and ``make REV=base signoff-r23-rev`` ran the base revision's sign-off at both grades and its checks.
4. At commit 1e096c0, which adds the second revision's recorded figures, ``make REV=k5 r23-finish`` found nothing to do, the target's two sign-off runs of the second revision ran side by side (``-j 4`` each), and ``make REV=k5 r23-checks`` and ``make check-r23-pins`` followed.

.. code-block:: text

   SIGNOFF PASS wce-r23-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r23-148-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r23-k5: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r23-148-k5: 32 passed; not applicable: rebuilt, levels

The figures equal the main build's. In both revisions the final netlists are EQUIVALENT to the RTL, the enable checks, scan shift and reset pass, the final-layout check passes (every clock-tree pin within 0.25 ns at each corner, the worst 233 ps and 221 ps at the slow corner, 81.5 % and 81.7 % utilization against 82.2 %), every segment and via of the grid is within its limit (worst margin 3.0x and 3.7x), and the outline and pins equal each other's and release 2.0's. CI's flow steps for release 2.3 (``make REV=REV test-r23``) passed in the main build for both revisions, and ``.ci/run`` in a fresh clone of commit 4c0214a with an empty HOME and the system's PATH gave 5 passed, 0 failed in 12.0 minutes.

Not run: the rest of ``make signoff`` (releases 1.0 to 2.2) in the clone, ``signoff run --release``, the hand-off views, the power by group and the sustained workload for release 2.3.
The final stage's script changed after release 2.2's layouts were last rebuilt (commit 0d16de1); each change acts only under settings that release 2.2 does not set, or keeps its former value by default. Both release 2.2 layouts were rebuilt from their routed rounds in the main build at commit f461231 with the same DEF as released (46d98d1f8a606590 and 3bddda5cb7732cb4).
