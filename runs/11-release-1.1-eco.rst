ECO of release 1.1
==================

Release 1.1 fixes the two load-port faults E1 and E2 (*Design review*).
E1 needs no change of the design: the interface now states the write bounds that the design keeps after a core reset (6 cycles after a kernel burst, 10 after a scale burst), and the bench forgets only the words within them.
E2 changes the load unit: a kernel's six words wait in the write buffers until the kernel is whole and are then written together, and a partial kernel at the end of a burst is dropped without ``LOAD_ERROR``.
The RTL and bench change is ``eco/release-1.1.patch``. It was made as a functional ECO on the routed release 1.0 database of each revision, with the release 1.0 RTL and scripts unchanged, so ``make finish`` still rebuilds both release 1.0 layouts byte for byte.

Tests on release 1.0 and 1.1
----------------------------

The new bench tests were run on the release 1.0 RTL first.
The padded kernel bursts of the ``regport`` run fail there in both revisions:

.. code-block:: text

   LOAD_ERROR reads 1 after 1 kernels from 127 and 1 beats of padding, expected 0
   result mismatch, pass 5 tile 0 co 0 beat 0: got f6f6f6f6f6f605f6, expected f6f6f6f6fff607f6
   FAIL  bench        15 of 16 items passed

With the bench's bounds set to the five cycles that release 1.0 stated, the reset sweep of the ``reset`` run fails on scale bursts with resets 5 to 9 cycles after the final beat:

.. code-block:: text

   scale burst 60 cycles into pass 22 lost a word to a core reset 5 cycles after it, bound 5

On release 1.1 every run passes in both revisions. The sweep reports the largest reset offset at which a word was lost:

.. code-block:: text

   scale bursts: largest reset offset with a lost word 9 cycles (143 of 260 resets), bound 10
   kernel bursts: largest reset offset with a lost word 3 cycles (16 of 104 resets), bound 6

Both cases stand in the ECO's sign-off configuration as faults (``release_1_0_load_unit`` puts release 1.0's load unit into the patched copy, ``release_1_0_reset_bound`` sets the bench's bounds to five cycles), and the bench must fail on each.

The whole-kernel write costs load rate. A burst of 128 kernels into the idle half during a pass took 1.002 cycles a payload beat on release 1.0 and 1.323 (base) and 1.316 (k5) on release 1.1, because the next kernel's first words wait one or two cycles for the previous kernel's writes. The bench's check that a payload beat into an unused half or slot is never held off for 40 cycles passes, and the interface now allows ``load_ready`` to fall for up to two cycles at the start of each kernel.

The ECO
-------

``make eco-layout REV=REV`` brings release 1.0 up to date, applies the patch to a copy, synthesizes the copy with the release's script, and then works on the routed release 1.0 database in two steps.

``eco/netlist_eco.py`` compares the fan-in cone of every endpoint of the old and the new synthesized netlist. Synthesis of the patched RTL restructured about 5,300 endpoints whose function did not change, so a cone counts as changed only where its function differs: cones of up to 20 inputs are compared exhaustively and larger ones on 16,384 random patterns, and the equivalence proofs below cover the result.
Both revisions give the same 25 changed endpoints: the data inputs of the six write-buffer flags ``u_load.wm_wr_valid``, of ``u_load.load_error`` and of the twelve weight SRAM strobes ``u_wmem.pin_enable`` and ``pin_write``, and the six new registers ``u_load.wm_kernel_whole``.
The script writes the edits that disconnect the changed data inputs, delete the gates that then drive nothing, and build the new logic from the new netlist. Where a net of the new cone carries the same function as a routed net, the routed net is taken, which cut the new logic of the base revision from 268 to 92 cells.
The new registers are scan flip-flops, reset like their neighbours and stitched into the chain of the ``wm_wr_valid`` register beside them.

``eco/eco_layout.tcl`` removes the fill, sources the edits, places each new cell at the centre of what it connects to, and legalizes with every start cell locked and kept from repair, so that repair only adds buffers in free space. It then routes the nets whose pins changed, repairs on the extracted wires until a round adds nothing, fills and writes the layout.

Violations met on the way
-------------------------

* Setup. The new logic of the load unit drives the weight SRAM strobes, about 400 um away. Repair does not split a long wire to a few loads, so the first layouts missed setup by 0.24 to 0.81 ns on those nets. Every new net over 150 um now gets a buffer beside its driver (54 in the base revision, 55 in the second).
* Fanout. Some clock leaves of the ``wm_wr_valid`` registers already drive the Liberty limit of eight sinks, so a new register on its sibling's leaf broke the fanout limit. A new register now takes the nearest leaf with room on the same branch of the tree.
* Hold buffers on paths that the change does not touch. With the corrected extraction (below) and both corners in one session, the ECO's session reads hold at the fast corner 25 to 30 ps below sign-off, and a hold margin of 0.05 ns added 68 (base) and 128 (second) hold buffers on the load port's input registers and on scan paths. Hold is now repaired to zero slack in the ECO, which then adds no hold buffer. Repair adds 8 and 10 buffers for fanout.
* Size of the change. Built from whole cones, the first base layout took 268 new cells and 233 repair buffers before it met timing, which the reuse of routed nets above removed.

Sign-off of the ECO layouts
---------------------------

The ECO has its own sign-off configuration, ``signoff/wce_eco.toml``, with the locked limits, the patched copy as its design, the resynthesized netlist as ``files.synth``, and a ``[frozen]`` table per revision (``signoff/wce_eco_frozen_REV.toml``, written by ``eco/frozen_except.py`` from the ECO's report).
The table starts from the routed release 1.0 DEF and keeps the outline, the pins and their order, the placement of every start cell and the clock tree. Its exceptions are the removed gates and the six new registers, by name.
Its goals bound the ECO's size from the patch: at most 250 cells added, 30 removed, 600 nets rerouted and no start cell resized.

``signoff run signoff/wce_eco.toml -D rev=REV --record`` on the ECO layouts of commit a0b8edf (7 cores each, both side by side) gave SIGNOFF PASS for both and wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 602 s
   PASS  drc          3 of 3 items passed, 2902 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 144 s
   SIGNOFF PASS wce-eco-base: 31 passed; not applicable: rebuilt, levels, record

   PASS  drc          3 of 3 items passed, 2844 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 168 s
   SIGNOFF PASS wce-eco-k5: 31 passed; not applicable: rebuilt, levels, record

The equivalence check of the project (``make eco-equiv``) proved each ECO netlist, scan flip-flops included, equal to the patched RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...

``make check-scan``, ``make check-reset`` and ``make check-final`` passed on the base ECO layout. Before and after, from the sign-off runs of release 1.0 and of the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, 1.1
     - Second, 1.0
     - Second, 1.1
   * - Worst setup, slow corner (ns)
     - +0.594, ``stage_group`` to ``weight_q`` in the product array
     - +0.293, ``wm_wr_valid[2]`` to ``u_wmem.pin_enable[3]``
     - +0.399, channel scale to an output-transform product
     - +0.383, ``wm_wr_valid[5]`` to ``wm_wr_valid[0]``
   * - Worst hold, fast corner (ns)
     - +0.105
     - +0.105, the same path
     - +0.102
     - +0.102, the same path
   * - Cells added, removed, resized, moved
     -
     - 160, 27, 0, 0
     -
     - 161, 28, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 367
     -
     - 351
   * - Cell area (um2)
     - 878,790
     - 880,737
     - 887,742
     - 889,615
   * - Power on the workload, typical (mW)
     - 44.5
     - 43.7
     - 45.7
     - 44.8
   * - Static IR drop, worst rail
     - 0.112%
     - 0.113%
     - 0.084%
     - 0.082%
   * - Mutants caught, all and control
     -
     - 86.7%, 90%
     -
     - 86.7%, 90%
   * - Line and branch coverage
     -
     - 100%, 99.4%
     -
     - 100%, 99.4%

The new worst setup paths run through the whole-kernel release, from a write-buffer flag through the buffer-room test to the weight SRAM strobes, and keep 0.29 and 0.38 ns.
Of the cells added, 92 (base) and 90 (second) are the new logic and 6 the new registers; 54 and 55 are the long-wire buffers and 8 and 10 fanout buffers.
The six mutants that survive are among those that the testbench notes list, with the reason that no legal test sees each, so no new test was needed.

Extraction against sign-off
---------------------------

Release 1.0's record stated that the router's extraction read the worst path 0.17 to 0.19 ns worse than sign-off's, cause not found. The two were compared net by net on both release 1.0 layouts, timing each corner in a session of its own.
With the same Liberty and the same SPEF, the router's timer and the one that sign-off uses agreed within 1.2 ps, so the difference lay in the inputs.

* Via resistance. The platform's RC script sets Via1 to Via4 to a tenth of the LEF's 20 ohm a cut for the placement estimates, and the database keeps that value, from which the router extracted. Sign-off extracts with the LEF's values. The router's total resistance was 2.22 Mohm against sign-off's 9.51 (a long net: 617 against 1127 ohm). ``flow/extract.tcl`` now sets the LEF's values around the extraction; total resistance then agrees within 0.5%.
* Capacitance at pins. The router's total capacitance is 3% higher (506.9 against 491.9 pF in the base revision), most of it on short nets. A fit over all 52,309 nets of the base layout gives 0.070 fF for each connected pin and 0.055 fF for each routing patch, and almost nothing per via or per um of wire. No option of the extraction removes it; it is left as it is, so the router's view stays the more pessimistic.
* Liberty. The flow reads the kit's Liberty files, whose input pins have capacitance ranges, and sign-off reads the platform's copies with one value a pin. On sign-off's own SPEF this alone costs a median of 208 ps of setup slack at endpoints within 1.5 ns of failing. Changing the flow's libraries would change every stage of release 1.0, so it was not done.

The coupling, the per-corner scaling (applied once, to coupling and ground alike) and the rules file and model were found the same on both sides.
Worst slack, timed with sign-off's Liberty:

.. list-table::
   :header-rows: 1

   * - Revision
     - Router, release 1.0 extraction
     - Router, LEF via resistance
     - Sign-off
   * - Base, setup at slow
     - 0.632
     - 0.597
     - 0.595
   * - Base, hold at fast
     - 0.111
     - 0.105
     - 0.105
   * - Second, setup at slow
     - 0.413
     - 0.347
     - 0.400
   * - Second, hold at fast
     - 0.104
     - 0.105
     - 0.102

With its own (the kit's) Liberty the router read base setup 0.422 before and 0.469 with a pin correction that was tried and left out, against 0.595 at sign-off; the rest is the Liberty.
The ECO's session reads both corners at once, which puts hold at the fast corner another 9 ps lower (0.074 against 0.083).

The clock check now extracts each corner the same way instead of reading the nominal SPEF at every corner, and reports register, clock-gate and SRAM clock-pin slews apart. The 162 ps that release 1.0's record gave for register clock pins at the slow corner were clock gates: registers reach 109 ps (base) and 109 ps (second), clock gates 184 and 148 ps, and SRAMs 47 and 43 ps. At the typical corner, where sign-off holds register clock pins to 150 ps, the worst are 70 ps (registers) and 124 ps (clock gates).

Not checked
-----------

* The comparison of endpoints in ``eco/netlist_eco.py`` rests on random patterns for about 3,400 endpoints of each revision. Its result is covered by the equivalence proofs of the whole ECO netlist (``make eco-equiv``, and sign-off's ``equiv`` and ``rtl``), not proved on its own. Sign-off's ``rtl`` rests 793 (base) and 908 (second) of about 22,500 compare points on random cycles.
* The kernel probe of the reset sweep sees only the words completed by a burst's final beat; an earlier kernel word lost while the final ones are written would not show. Scale words are written in order, so any scale loss shows.
* The reset sweep found losses up to 3 cycles after kernel bursts against the derived bound of 6; the read conflict that the bound allows for was not seen in the sweep.
* The ECO's new registers are on the scan chains, but ``make check-scan`` ran on the base ECO layout alone in this run (the release run covers both).
