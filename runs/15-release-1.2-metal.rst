Release 1.2, metal-only step
============================

The metal-only step fixes F1 (*Design review*) and sets the metal release of ``ID`` to 1, on the routed database of the base-layer step and from its spare cells alone. Release 1.2 is this step's layout of each revision.
Its RTL and bench change is ``eco/release-1.2b.patch``. ``make r12-layout-b REV=REV`` synthesizes the patched copy, maps the change onto the spares (``eco/metal_eco.py``, ``make r12-metal``) and routes it (``eco/metal_layout.tcl``). The figures are from the layouts of commit 7ba461b, which release 1.2 (commit 5d5daf9) rebuilt byte for byte (DEF).

Tests on release 1.1
--------------------

The two F1 cases were added to the bench's ``passes`` run and run on the release 1.1 RTL first. Both fail in both revisions:

.. code-block:: text

   two bursts, case 1: pass 11 took its first tile beat at cycle 12504, before the final beat of Y into its half at cycle 13419
   two bursts, case 1: 45 of 48 result beats of pass 11 differ from the results of the kernels of Y
   two bursts, case 2: pass 13 took its first tile beat at cycle 15182, before the final beat of Y into its half at cycle 15943
   two bursts, case 2: 28 of 48 result beats of pass 13 differ from the results of the kernels of Y

A trace of the control unit, from a copy of the bench that is not kept, confirmed the review's finding: pass A ends at cycle 12508, the commit is taken at 12510 with X open and ``burst_unknown`` low, and Y's header is taken at 12521.
The sign-off configuration keeps this as a fault (``release_1_1_commit_order`` puts the base-layer step's load unit into the patched copy), and the bench must fail on it.

The fix
-------

A review's suggestion, a flag set from ``held`` and cleared at the held burst's final beat, was tried first in a directed sweep of 77 cases, run from a copy of the bench that is not kept (X sent at every cycle around the end of A, for scale X, kernel X and a scale X behind a burst into idle slots). It left five cases open, where the pass ended between X's header reaching the port and its decode, and ungated it deadlocked, because ``held`` stays high on the fields of a burst that has ended.
The fix sets the flag ``header_hidden`` from ``stream_held``, the signal that already holds ``load_ready`` low for a burst into the running pass, and keeps it while a burst is open or a header is queued until the next header reaches the port register. It is ORed into ``burst_unknown``.
With no gap at the source the next header is taken by the edge at which the held burst's final beat leaves the queue, so the wait passes from the flag to the queued header and then to the decoded burst without a free cycle. The directed sweep then found no case where a pass started before Y's final beat.

Mapping onto the spares
-----------------------

``eco/metal_eco.py`` first moves the release field's bit 0 from its tie-low to its tie-high cell, a move of one load pin. It then compares the endpoints of the two synthesized netlists as the release 1.1 ECO does and finds the same changed endpoints in both revisions: six pins of the control unit's commit logic and the new register.
Rather than rebuild those cones, it tries every routed net that can carry the change and maps the new logic over routed nets with synthesis restricted to the spare types, and keeps the smallest plan. The old ``burst_unknown`` net is the rectification point in both revisions, with one load pin moved.

.. list-table:: Spares used
   :header-rows: 1

   * - Revision
     - Cell
     - Spare
     - Distance to the centre of its pins
     - Farthest pin
   * - base
     - ``sg13g2_a21o_1``
     - ``spare_19_andor0``
     - 18.5 um
     - 77.3 um
   * - base
     - ``sg13g2_nand2_1``
     - ``spare_19_nand0``
     - 16.9 um
     - 26.0 um
   * - base
     - ``sg13g2_o21ai_1``
     - ``spare_52_orand0``
     - 29.4 um
     - 109.0 um
   * - base
     - ``sg13g2_sdfrbpq_1``, the flag
     - ``spare_19_flop0``
     - 39.0 um
     - 132.6 um
   * - k5
     - ``sg13g2_a21o_1``
     - ``spare_54_andor0``
     - 29.9 um
     - 142.0 um
   * - k5
     - ``sg13g2_nand2_1``
     - ``spare_54_nand1``, ``spare_19_nand0``
     - 21.1, 59.1 um
     - 39.5, 63.9 um
   * - k5
     - ``sg13g2_o21ai_1``
     - ``spare_19_orand0``
     - 93.1 um
     - 191.1 um
   * - k5
     - ``sg13g2_sdfrbpq_1``, the flag
     - ``spare_54_flop0``
     - 70.4 um
     - 213.9 um

The flag's spare is on a free leaf of ``core_clk`` beside ``u_load.burst_active``. Its ``RESET_B`` moves from the group's tie-high net to the nearest branch of that neighbour's reset tree that has room below the fanout limit, its ``Q`` keeps its scan net, so the chain stays whole, and no clock sink is added.
The first layouts joined ``RESET_B`` to the neighbour's own branch, which already drove eight loads, and sign-off's electrical check failed on it (``fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer5474/X 9 (at most 8)``). The script now takes the nearest branch with room, through buffers of the same reset tree (``net5525`` in the base revision, ``net8627`` in the second), and the layout step fails on any touched net over the limit, which it was seen to do on the first edit script.
The second revision takes one NAND2 more, because ``stream_held`` exists there only as two nets. The new register's data cone spans 47 inputs, so the sampled comparison leaves rows free, and only the equivalence proof below covers it.
The base revision's change touches 14 nets and the second's 16.

Routing
-------

``eco/metal_layout.tcl`` applies the edits, checks that no cell or fill changed, and routes only the touched nets. Every other net is held as special wiring during the route and gets its own wiring back afterwards, so its DEF text is that of the base-layer step.
In the base revision the unloaded tie-high pin of bit 0 had never been routed, and the held wires around it left the router no access point (DRT-0073). The script released the 9 held nets over that cell and routed again, and the router moved one of them (``net10848``). ``eco/def_changes.py`` then compares the DEF with the base-layer step's and fails on any change outside the touched and released nets.
No net broke the antenna rule, so the script's fallback, a reroute with layer jumpers (``repair_antennas -jumper_only``), did not run. A metal-only change can add no diode, and the cell comparison would fail the step if one appeared.

.. code-block:: text

                        base            k5
   nets touched         14              16
   nets released        9, 1 moved      0
   nets rerouted        15              16
   cells added, removed, moved, resized   0, 0, 0, 0
   routing violations   0               0
   antenna violations   0               0
   run time             18 s            20 s

The worst slack through each touched net, from the step's own extraction (``reports/6_metal_paths.rpt``, layouts of commit 7ba461b):

.. code-block:: text

   base  flag data (eco_metal_1, u_load._0124_)   setup 0.979 ns slow   hold 0.314 ns fast
         flag output on its scan net               setup 4.024 ns        hold 0.138 ns
         reset branch net5525                      recovery 2.045 ns     removal 1.346 ns
   k5    flag data (eco_metal_1)                   setup 1.319 ns        hold 0.423 ns
         flag output on its scan net               setup 4.240 ns        hold 0.097 ns
         reset branch net8627                      recovery 1.841 ns     removal 1.301 ns

The worst paths of the block are those of the base-layer step, untouched: setup 0.134 ns (base) and 0.132 ns (k5) at the slow corner, hold 0.050 and 0.044 ns at the fast corner on the flow's extraction.

Sign-off
--------

The configuration is ``signoff/wce_r12b.toml``. Its ``[frozen]`` table starts from the base-layer step's layout and keeps outline, pins, pin order, placement, the clock tree and the base layers, with no exception, since the fix adds no clock sink.
Its goals were set from the plan before the first run: no cell added, removed, moved or resized, and at most 40 nets rerouted.

The first runs of both revisions, on the layouts of commit 3b9f5e0, passed every check but electrical (the reset branch at nine loads, above) and, in the base revision, the routing check, which the machine's memory stopped with four runs side by side. Frozen with ``base_layers``, the goals and the fault ``release_1_1_commit_order`` passed in both, and ``--record`` wrote their figures. The layouts of commit 7ba461b take the branch with room; a run of electrical, frozen, goals, slack and antenna on the base revision's then passed every item (the goals of the bench's figures aside, which that partial run does not measure), with 0 cells added, removed, moved or resized and 15 nets rerouted.


The release's clean build of these layouts gave SIGNOFF PASS for both revisions, 32 checks each with the frozen base layers, the goals and the F1 fault among them (run record *Release 1.2*).
