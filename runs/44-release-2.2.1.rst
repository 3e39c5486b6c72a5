Release 2.2.1
=============

Release 2.2's base revision, from a clean checkout of commit 7c8aa19, breaks the constraints' clock transition limit at one pin, which neither sign-off nor the final-layout check showed:

.. code-block:: text

   wce-r22-base:electrical:slew/func/slow_1p08V_125C       1 pin over; worst spare_clock_leaf_42/A 0.2503 ns (at most 0.25)
   wce-r22-base:electrical:slew/shift/slow_1p08V_125C      the same
   wce-r22-148-base:electrical:slew/func/slow_1p08V_125C   the same (one layout serves both grades)
   wce-r22-148-base:electrical:slew/shift/slow_1p08V_125C  the same

This record covers the final-layout check that now sees it, the trim that mends it, and the sign-off of the base revision's new layout, release 2.2.1. The second revision's layout is release 2.2's; the RTL, ``ID[15:8]`` (0x40) and the pins are release 2.2's.

Cause
-----

Release 2.2's base layout (6_final.def 46d98d1f8a606590) was rebuilt byte for byte, and sign-off's electrical group (``--only electrical``, 1.6d) run on it. On that run's extraction, with the flow platform's Liberty that sign-off reads, ``spare_clock_leaf_42/A`` has a 0.250262 ns edge at the slow corner. Its net is the feed from ``clkbuf_5_5__f_core_clk`` (a buf_8) to one register leaf and the leaf buffers of five spare flip-flops, whose tree stage hangs each spare on a leaf of its own from the nearest feed with room (``r22/cts_spares.tcl``); ``spare_clock_leaf_42`` stands 340 um south of the driver.

.. code-block:: text

   pin (slow corner)              sign-off's extraction   router's extraction (final stage)   router's (final-layout check)
   spare_clock_leaf_42/A          250.3 ps                247.7 ps                             249 ps
   spare_clock_leaf_34/A          244.0                   243.6
   spare_clock_leaf_32/A          243.8                   243.4
   spare_clock_leaf_24/A          242.9                   242.5
   spare_clock_leaf_17/A          240.8                   240.0
   clkbuf_5_5__f_core_clk/X       231.0

Three measures of one pin: the final stage times the router's extraction with the platform's Liberty and judged drivers at 0.25 ns, the final-layout check timed the router's extraction with the kit's Liberty, and sign-off's extraction reads the net heavier than both. The electrical check still passes all 19 items on this layout: sign-off does not judge a ``set_max_transition -clock_path`` limit (``signoff/pending``, ``clock-transition``).

Final-layout check
------------------

``make check-final`` with ``CHECK_SIGNOFF`` naming a sign-off run measures every pin of both clock trees at each corner and mode a second time, on that run's SPEF and with the platform's Liberty, and fails above the limit on either extraction. ``flow/signoff_input.py`` first fails unless the run's report lists the layout among its inputs at its present content. Release 2.2's flow, and release 2.3's through it, names the layout's 165 MHz run (``r22-checks``). The tables gain an extraction column, and transitions are given to 0.1 ps.

On release 2.2's base layout with the electrical run above the check fails, as the limit requires:

.. code-block:: text

   FAIL slow_1p08V_125C func signoff: 1 tree buffer inputs above the clock transition limit, the worst 250 ps at spare_clock_leaf_42/A, 250 ps allowed
   FAIL slow_1p08V_125C shift signoff: 1 tree buffer inputs above the clock transition limit, the worst 250 ps at spare_clock_leaf_42/A, 250 ps allowed

These lines were printed before the transitions gained their decimal, which was added for this reason; the pin reads 250.262 ps.

Release 2.2's second revision (3bddda5cb7732cb4) passes on both: 243.1 ps on the router's extraction and 231.7 ps on sign-off's at the slow corner (``late_clock_3221408/A``). The input check failed on a run of another layout (``the run read build/r22/pnr-base/6_final.def at 46d98d1f8a606590, the layout is now de603462e8134aa4``), on a layout that the run did not read, and on a missing report; the check stopped on a SPEF whose divider is not ``/``.

Trim
----

The eco stage ends, where ``ECO_CLOCK_TRANSITION`` is set, with a session of its own (``flow/eco_clock_transition.tcl``) on the final stage's database, timed as the final stage times it. The driver of each clock-tree pin above the aim takes the next size, legalized alone with every other cell held, and is put back where it would move more than 10 um or lift another pin above the aim; the nets whose pins changed are routed again. Release 2.2's base revision sets 0.24 ns, so that the 2.6 ps between the two extractions on this net is covered about four times; its second revision and release 2.3 set nothing.

.. code-block:: text

   before: worst clock tree pin spare_clock_leaf_42/A 0.2477 ns
   pins over the aim: 5, all driven by clkbuf_5_5__f_core_clk
     clkbuf_5_5__f_core_clk sg13g2_buf_8 to sg13g2_buf_16, moved 0.0 um
   drivers sized: 1; nets routed again: 2
   after: worst clock tree pin spare_clock_leaf_37/A 0.2343 ns
   before, func: slow_1p08V_125C setup +0.237 ns, hold +0.339 ns; fast_1p32V_m40C setup +1.782 ns, hold +0.097 ns
   after, func:  slow_1p08V_125C setup +0.236 ns, hold +0.339 ns; fast_1p32V_m40C setup +1.782 ns, hold +0.097 ns

Since the settings file of a release 2.2 layout changed, the base revision was laid out again from its floorplan; every stage before the trim came out as release 2.2's, and the new layout's DEF is de603462e8134aa4 (7 threads), the same in the main build and in a fresh clone.

Sign-off
--------

The base revision was built and signed off in a fresh clone of commit 9fb0095 with an empty build folder and an empty HOME, 7 threads a layout: ``make REV=base compact-finish`` and ``make REV=k5 compact-finish`` rebuilt release 2.0's layouts, which the frozen and pin checks read, byte for byte as released (DEF 9625f74fed689bcf and 871745e789744c3f); ``make REV=base r22-finish`` gave the new base layout (de603462e8134aa4, the main build's) and ``make REV=k5 r22-finish`` release 2.2's second revision byte for byte (3bddda5cb7732cb4). The two sign-off runs of ``make REV=base signoff-r22-rev`` then ran side by side (``-j 7`` each), followed by ``make REV=base r22-checks`` and ``make check-r22-pins``:

.. code-block:: text

   design              verdict                 setup ns  hold ns   power mW  IR %    clock skew ns  typical clock slew ps
   wce-r22-base        SIGNOFF PASS, 32 passed  +0.302    +0.102    39.64     0.205   0.306          96.5
   wce-r22-148-base    SIGNOFF PASS, 32 passed  +0.976    +0.102    36.13     0.185   0.306          96.5
   release 2.2's base  (run record Release 2.2)  +0.303    +0.102    39.61     0.204   0.307          96.5
                                                 +0.977              36.11     0.184

Every figure lies within 2% of the recorded rows (``runs/signoff.csv``), which stay release 2.2's; wire length 3.0397e6 um against 3.03966e6. 26 of 30 mutants are caught (19 of 20 control mutants), and the F1 fault and both release 1.1 guards are caught.

The project's checks on the new layout: the final netlist is EQUIVALENT to release 2.2's RTL; the enable checks pass (12 bench runs); scan shift flushes all 16 chains and the reset check passes; the outline and all 348 pins equal release 2.0's and the second revision's; every segment and via of the grid is within its limit (worst margin 3.8x, Metal1 at a cell's supply pin). The final-layout check passes on both extractions at every corner and mode, utilization 81.0% against 82.2%:

.. code-block:: text

   corner           mode  extract  clock tree pins          count  worst ps  limit ps   over  worst pin (clock)
   slow_1p08V_125C  func  router   tree buffer inputs        1539     235.2       250      0  spare_clock_leaf_37/A (core_clk)
   slow_1p08V_125C  func  router   register clock pins       7006     158.6       250      0  u_mac_array.stage_first[1]$_DFF_PN0_/CLK (core_clk)
   slow_1p08V_125C  func  signoff  clock gate clock pins      392     159.3       250      0  u_wmem.clockgate$_3/CLK (core_clk)
   slow_1p08V_125C  func  signoff  tree buffer inputs        1539     238.3       250      0  spare_clock_leaf_37/A (core_clk)
   slow_1p08V_125C  func  signoff  tree buffer outputs       1539     164.3       250      0  clkbuf_5_7__f_core_clk/X (core_clk)
   slow_1p08V_125C  func  signoff  register clock pins       7006     150.1       250      0  u_mac_array.stage_first[1]$_DFF_PN0_/CLK (core_clk)

   corner           mode  extract  clock    insertion ns       skew   SRAM - mean
   slow_1p08V_125C  func  router   core_clk 1.898 2.017 2.212  0.314  -1.669 -1.192
   slow_1p08V_125C  func  signoff  core_clk 1.894 2.010 2.200  0.306  -1.661 -1.182

In the same clone ``signoff run signoff/wce_r22.toml -D rev=base --release`` and ``signoff run signoff/wce_r22_148.toml -D rev=base --release`` (``-j 4`` each, side by side) gave the same figures:

.. code-block:: text

   SIGNOFF PASS wce-r22-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS wce-r22-148-base: 32 passed; not applicable: rebuilt, levels

``make REV=base r22-handoff`` and ``make REV=base r22-handoff-148`` then wrote the views. None is negative in any mode or corner; they read as release 2.2's did against sign-off:

.. code-block:: text

   grade      mode   corner            setup   sign-off  diff ps   hold    sign-off  diff ps
   165 MHz    func   slow_1p08V_125C   0.236   0.302     -66.1     0.221   0.335     -114.3
   165 MHz    func   fast_1p32V_m40C   1.740   1.823     -83.3     0.064   0.102     -38.2
   148.5 MHz  func   slow_1p08V_125C   0.910   0.976     -66.1     0.221   0.335     -114.3

Release 2.2.1 is released at commit 9fb0095, with release 2.2's second revision.

``.ci/run`` in a fresh clone of commit 7cdeb3c with an empty HOME and the system's PATH gave 5 passed, 0 failed in 7.8 minutes.

Not run
-------

- The rest of ``make signoff`` (releases 1.0 to 2.1 and 2.3) was not run at this commit; the clone built only what release 2.2.1's runs and checks read.
- Release 2.2's second revision was not signed off again; its layout is unchanged (3bddda5cb7732cb4), and its final-layout check on both extractions above used an electrical run of sign-off alone.
- The power by group, the sustained workload, the drop at other strap pitches and the current density at the fast corner were not rerun on the new base layout; the documents give release 2.2's figures for them and say so.
- The aim of 0.24 ns on the router's extraction covers the 2.6 ps seen on this net between the extractions; the final-layout check judges both, so a larger difference elsewhere shows there, not in the trim.
- Release 2.3's layouts were rebuilt in the main build with this commit's files, byte for byte as in its run record (9e6f26f219cef9f3 and 7d9427936acfb2bb), and measured by the final-layout check on both extractions with electrical runs of sign-off alone: every pin within the limit, the worst 233.8 ps (base, ``spare_clock_leaf_6/A``) and 219.4 ps (second, ``clkbuf_leaf_87_core_clk/A``) on sign-off's extraction at the slow corner, 233.1 and 221.5 ps on the router's. Their full sign-off was not run again.
