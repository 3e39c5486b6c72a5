Sustained workload
==================

The sign-off workload, the bench's ``workload`` run, loads the kernels and scales of a pass and then computes it (a 3x3 and a 5x5 pass in the second revision).
It is idle for 20.6% (base) and 18.2% (k5) of its cycles and never loads while it computes (run record *Power analysis of release 2.0 and the plan of release 2.1*), although the engine is built to load one half and its slots while a pass runs on the other.
This record adds the bench's ``sustained`` run, in which passes follow each other and each loads while the pass ahead of it runs, and gives its timeline and its power, drop and current density on the layouts of releases 2.0 and 2.1 of both revisions.

Over its steady passes release 2.1 draws 54.93 mW (base) and 55.76 mW (k5) at the typical corner, 50% and 46% more than on the sign-off workload and 15 to 16 mW above the 40 mW that the chip budgets for the engine. Release 2.0 draws 61.83 and 62.32 mW.
The energy of a pass is 7 to 14% below the workload's, because the idle cycles are gone.

The run
-------

``r22/sustained-workload.patch`` (bench only) adds ``+test=sustained`` to the bench and applies after a release's own patches, on release 2.0's bench as on release 2.1's.
The run has eight passes of ``CIN`` 8, ``COUT`` 8 and five tiles, the workload's shape, on half 0 with slots 0 to 7 and half 1 with slots 12 to 19 in turn. In the second revision every other pass is in the 5x5 mode.
The first pass is loaded and committed as in the workload. While each pass runs, the load source sends the next pass's kernels and scales without gaps and the bench writes the next shadow set, and once those loads are taken it writes the ``COMMIT``, which the engine takes at the end of the running pass (*Interface*, section Commit).
The loads of the pass after that go into the half and slots of the running pass, so the source sends them from its end.
``tile_valid`` and ``res_ready`` stay high. Every result beat is compared with the bench's reference, each output tile is held to the latency of 34 cycles and each pass to one step every four cycles, as in the workload.
The run fails if a pass's loads and commit are not in place before the pass ahead of it ends, or if its first tile beat comes more than ``SWITCH_CYCLES`` (8) cycles after that end. Every pass here starts 5 cycles after the end of the pass ahead of it.

The design files keep their twelve runs, the most that sign-off allows. ``make sustained-config`` writes the release's sign-off configuration into ``build/sustained/REL-REV/`` with the design file of the patched copy, the layouts of the build folder ``LAYOUT_BUILD``, and a ``[power]`` table that names the run's plusargs as the workload and its figures ``sustained_from_ns`` and ``sustained_to_ns`` as the window.
The window runs from the final result beat of the first pass to that of the seventh, so that each of its six passes follows a pass and loads the next one. Sign-off's activity run on the final netlist reads, for release 2.1 base:

.. code-block:: text

   FIGURE sustained_from_ns 13841.737
   FIGURE sustained_to_ns 67134.613
   summary: test sustained, seed 13, passes 8, result beats 640, errors 0
   BENCH PASS
   note: activity is counted from 13841.7 to 67134.6 ns of the run's 76696.9

The commands, for ``REL`` of ``compact`` (release 2.0) and ``r21`` and ``REV`` of ``base`` and ``k5``, with the layouts, synthesized netlists and hand-off views of the release build (the DEFs of the run record *Release 2.1*, sha256 9625f74fed689bcf and 871745e789744c3f for release 2.0, 6e0a07cc41649be5 and 436b9f5986cb1ef0 for release 2.1):

.. code-block:: text

   make sustained-timeline RELEASE=REL REV=REV
   make sustained-power RELEASE=REL REV=REV LAYOUT_BUILD=DIR THREADS=4
   make sustained-current-fast RELEASE=REL REV=REV LAYOUT_BUILD=DIR

``sustained-power`` runs ``signoff run build/sustained/REL-REV/wce.toml -D rev=REV --only power,ir --out build/signoff/sustained-REL-REV -j 4``, then ``flow/power_groups.py``, ``flow/power_analysis.py`` and ``flow/check_current.py`` on that run. ``flow/power_analysis.py`` joined the target after these runs and was run by hand with the target's command line. The four sign-off runs gave ``PASS power`` (4 of 4 items, 100% of the pins annotated) and ``PASS ir``, and both current density checks passed on every layout.
Release 2.2 takes the same commands with ``RELEASE=r22`` once ``r22-source``, ``signoff/wce_r22.toml`` and its layouts exist, and its design files' clock of 6.06 ns reaches the bench as ``+period_ns``, where the run gives the same cycles.
The sustained run passed in the simulator on both releases and revisions at 6.734 ns and on release 2.1 at 6.06 ns, in Verilator on the final netlist of each layout in sign-off's power check, and in Verilator on the RTL, built as sign-off builds its bench, at 6.734 and 6.06 ns on release 2.1 base only. The twelve runs of the design files still pass in the simulator on all four patched copies.

Timeline
--------

``make sustained-timeline`` runs the sustained run in the simulator with ``r21/timeline.sv``, which now also counts the steady passes, the cycles of the power window.
Releases 2.0 and 2.1 give the same counts. The workload's columns are those of the power analysis record.

.. code-block:: text

                             workload (whole run)       sustained, whole run        sustained, steady passes
                             base          k5           base          k5            base          k5
   cycles                    2121          4116         11357         11353         7914          7911
   idle                       437 20.6%     749 18.2%     477  4.2%     480  4.2%      30  0.4%      33  0.4%
   loading only               377 17.8%     754 18.3%     424  3.7%     421  3.7%      42  0.5%      39  0.5%
   computing only             147  6.9%     333  8.1%     777  6.8%     899  7.9%     542  6.8%     625  7.9%
   loading and computing        0             0           399  3.5%     433  3.8%     340  4.3%     374  4.7%
   draining only               24  1.1%      47  1.1%     192  1.7%     188  1.7%     144  1.8%     141  1.8%
   loading and draining         0             0             0             0             0             0
   computing and draining    1136 53.6%    2233 54.3%    6889 60.7%    6758 59.5%    4934 62.3%    4842 61.2%
   all three                    0             0          2199 19.4%    2174 19.1%    1882 23.8%    1857 23.5%

In the steady passes 98% of the loading cycles overlap computing (2,222 of 2,264, base).
The idle cycles left are the pass switches, five at each, and in the second revision one more inside the last output tile of each 5x5 pass (``timeline: steady: idle at pass switches 30, within passes 3``).
At a switch, with E the edge at which the final result beat of the ending pass is taken, release 2.1 base:

.. code-block:: text

   cycle   activity       what happens
   E-2     idle           the final output tile enters the result FIFO
   E-1     idle           its first result beat is taken
   E       idle           its second result beat is taken, the pass ends
   E+1     idle           the pass end is registered
   E+2     loading        the commit is taken; the header of the pass after next, into the half just freed
   E+3     idle           the new pass starts; load_ready is low after the header
   E+4     loading        first payload beat
   E+5     loading        first tile beat of the new pass
   E+10    computing      first products

The commit rule leaves no way to fill these cycles from the next pass's loads. A load into the ending pass's half or slots is held off until E and would make the commit wait for its whole burst, and the waiting pass's own loads must be in place before E. Only a burst into slots that neither pass uses could be taken there, which the run does not send.
The last switch of the run has no loads behind it and is idle for 12 cycles, outside the window.

Power
-----

At the typical corner, from sign-off's power check. The workload's figures are those of the releases' sign-off runs.

.. code-block:: text

                                      release 2.0               release 2.1
                                      base        k5            base        k5
   workload                           43.82       45.10         36.68       38.28    mW
   sustained, steady passes           61.83       62.32         54.93       55.76    mW
   increase                           +41%        +38%          +50%        +46%
   energy of a pass, workload         635.5       629.9         531.9       534.7    nJ
   energy of a pass, sustained        549.2       553.3         487.9       495.0    nJ

The workload's energy of a pass is that of its whole run divided by its passes (one in the base revision, two in k5), and the sustained run's is the window's energy divided by its six passes, each with its switch.
The same run of release 2.1 base without the window, over all 76.7 us of the run with its start-up and last pass, gives 51.36 mW (``signoff run`` of that configuration without ``from_ns`` and ``to_ns``, ``--only power``).

By group (``flow/power_groups.py``, mW; a buffer's switching power is that of the net it drives):

.. code-block:: text

                          release 2.0, base    release 2.0, k5      release 2.1, base    release 2.1, k5
                          workload  sustained  workload  sustained  workload  sustained  workload  sustained
   clock network            9.33     10.98       9.64     11.22       8.70     10.90       8.94     11.00
   registers               23.16     31.34      23.69     31.70      16.55     24.50      16.70     24.15
   logic                    9.59     15.21       9.91     15.12       9.70     15.27      10.78     16.34
   SRAMs                    1.73      4.27       1.84      4.26       1.71      4.24       1.84      4.25
   leakage                  0.02      0.02       0.02      0.02       0.02      0.02       0.02      0.02
   total                   43.82     61.83      45.10     62.32      36.68     54.93      38.28     55.76

By the split of the power analysis record (``flow/power_analysis.py``, mW):

.. code-block:: text

                                   release 2.0, base    release 2.0, k5      release 2.1, base    release 2.1, k5
                                   workload  sustained  workload  sustained  workload  sustained  workload  sustained
   clock buffers above gates         5.966     5.966      6.141     6.141      4.152     4.152      4.241     4.241
   clock buffers below gates         2.201     3.611      2.317     3.662      2.989     4.853      3.089     4.835
   clock gates                       0.996     1.239      1.015     1.245      1.444     1.784      1.469     1.787
   register clock pins              14.447    18.041     14.616    18.209      9.430    14.258      9.546    13.984
   register data                     8.712    13.303      9.077    13.494      7.121    10.241      7.158    10.161
   hold buffers                      0.272     0.273      0.265     0.269      0.307     0.284      0.216     0.209
   repair buffers                    2.161     3.272      2.062     2.963      1.934     2.856      2.733     3.809
   logic                             7.322    11.831      7.747    12.056      7.575    12.242      7.974    12.461
   SRAMs                             1.728     4.274      1.841     4.262      1.710     4.243      1.835     4.253
   total                            43.823    61.829     45.097    62.319     36.677    54.928     38.278    55.756

The free branch of the clock tree draws the same in both runs, since it toggles in every cycle. The rest follows the activity: the gated registers are clocked in more of the cycles, logic and register data toggle in all of them, and the SRAMs are written while they are read.
Release 2.1's enables still save 6.9 mW (base) and 6.6 mW (k5) on the sustained run, against 7.1 and 6.8 mW on the workload.

Drop and current density
------------------------

Static drop at the typical corner (sign-off's ir check), worst of each net:

.. code-block:: text

                     release 2.0               release 2.1
                     base        k5            base        k5
   VDD, workload     0.156%      0.150%        0.085%      0.143%
   VDD, sustained    0.172%      0.179%        0.120%      0.195%
   VSS, workload     0.102%      0.097%        0.097%      0.098%
   VSS, sustained    0.123%      0.117%        0.117%      0.124%

The worst is 2.34 mV (0.195%, release 2.1 k5, VDD at ``rebuffer1556``), against the limit of 2.5%.

Current density, the worst margin to the technology LEF's DC limit (Metal1, at a cell's supply pin, and Via1), at the typical corner on sign-off's IR currents and at the fast corner (1.32 V, -40 C) on the hand-off's max RC parasitics and feed points. The workload's typical figures are ``make check-current`` of the releases' sign-off runs, and its fast ones ``make compact-current-fast`` and ``make r21-current-fast``:

.. code-block:: text

                                      release 2.0               release 2.1
                                      base        k5            base        k5
   Metal1 VDD, typical, workload      4.9x        4.6x          5.9x        3.5x
   Metal1 VDD, typical, sustained     4.4x        3.5x          4.1x        3.3x
   Metal1 VSS, typical, workload      4.9x        3.4x          4.2x        3.3x
   Metal1 VSS, typical, sustained     3.7x        2.5x          3.7x        2.5x
   Metal1 VDD, fast, workload         4.0x        3.7x          5.1x        2.8x
   Metal1 VDD, fast, sustained        3.8x        3.0x          3.5x        2.7x
   Metal1 VSS, fast, workload         4.2x        3.0x          3.5x        2.8x
   Metal1 VSS, fast, sustained        3.3x        2.2x          3.2x        2.2x
   Via1, fast, sustained              21.5x       25.6x         23.2x       18.1x
   power at the fast corner, workload      55.79       57.47         46.99       49.17   mW
   power at the fast corner, sustained     78.88       79.58         70.44       71.66   mW

The least margin is 2.2x, at the VSS pin of a result FIFO flip-flop of the second revision at the fast corner (``u_out_xform.u_res_fifo.g_entry[0].stored[28]`` in release 2.1, ``g_entry[1].stored[14]`` in release 2.0), where the workload left 2.8x and 3.0x.

Checks seen to fail
-------------------

On scratch copies of release 2.1 base with the patch applied, in the simulator:

* With a scale burst into slot 12, of pass 3, sent 30 cycles after the last tile beat of pass 2 (the bench numbers passes from 0) and still open when pass 2 ended, the commit waited for it: ``pass 3 took its first tile beat 15 cycles after pass 2 ended, more than 8``.
* With the shadow set, loads and commit of pass 3 sent only after pass 2 ended: ``loads and commit of pass 3 in place only after pass 2 ended`` and ``pass 3 took its first tile beat 230 cycles after pass 2 ended, more than 8``.
* ``make sustained-config``'s check of the design line fails on a configuration whose key is written ``design=``, which the rewrite does not match.

Not run
-------

Sign-off ran its power and IR checks alone with this configuration. Its bench, gate simulation, coverage and mutant checks never see the run, since it is in no design file, and its goal of 40 mW was not judged on it.
Release 1.2.2 was not run. Release 2.2 has no layout yet, so its targets were not tried.
The default-activity current check and the drop at other strap pitches were not repeated on the sustained run.

Release 2.2
-----------

The same runs on release 2.2's layouts (run record *Release 2.2 closure*), at 165 MHz with ``make sustained-power RELEASE=r22 REV=...`` (the bench at 6.06 ns) and at 148.5 MHz with ``SUSTAINED_GRADE=148`` (6.734 ns), and the fast corner with ``make sustained-current-fast RELEASE=r22``:

.. code-block:: text

                                   base      k5
   sustained, 165 MHz, typical     60.20 mW  60.99 mW   drop 0.219% / 0.233%   Metal1 3.6x / 2.9x
   sustained, 148.5 MHz, typical   54.11 mW  54.91 mW   drop 0.197% / 0.211%   Metal1 4.0x / 3.2x
   sustained, 165 MHz, fast        77.32 mW  78.48 mW                          Metal1 3.1x / 2.4x

Release 2.2 draws about 1% less than release 2.1 on the sustained workload at 148.5 MHz.
