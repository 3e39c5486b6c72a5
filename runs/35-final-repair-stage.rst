Final repair stage
==================

Release 2.1's second revision hands off with +0.016 ns of functional setup at the slow corner, on the load unit's handshake path from ``u_load.port_ready`` to ``u_load.load_ready``, while the last report of the routed repair named the input transform's ``u_in_xform.x_q[1][7][14]`` as its worst endpoint (run record *Release 2.1 closure*).
The last stage of the routed repair (release 2.1's stage hook) ran after that report and wrote none of its own.
This run traced the handshake path through the routed repair of that layout and tried, on a copy of it, a final stage for release 2.2 that repairs and times the routed block as the hand-off views do.
No released layout or file was changed.

Method
------

The routed repair of release 2.1 k5 was run again by ``flow/eco.tcl`` with release 2.1's settings, on a copy of its ``5_2_route.odb`` in a scratch folder, at 4 threads (the release used 7).
With the stage hook in place it wrote ``5_3_eco.def`` byte for byte as released (sha256 81cb413d...), and the finish stage on it wrote ``6_final.def`` as released (436b9f59...).
Runs with ``ECO_ROUNDS`` at 1 to 5 and a hook that only saves the database gave the state after each round, and the same save ahead of release 2.1's hook in the full run gave round 6, the state that the last stage starts from.

Every database was timed in two ways, at the slow corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - Timing
     - Cells
     - Parasitics
   * - as the hand-off views
     - the flow platform's Liberty (IHP revision 0.1.3), the kit's SRAMs
     - the router's extraction with the LEF's via resistance, capacitance 1.12 times nominal
   * - as the routed repair
     - the kit's Liberty (revision 0.1.4), as every layout stage reads it
     - the same extraction with the database's via resistance, a tenth of the LEF's

Both are probe sessions in the scratch folder that read the project's constraints after the parasitics, with the propagated clocks. The first way gives +0.0155 ns on ``6_final.odb``, the views' +0.016 ns.

Cause
-----

.. code-block:: text

   database                        as the views                as the routed repair
                                   load_ready   x_q[1][7][14]  load_ready   x_q[1][7][14]
   5_2_route                       +0.640       +0.067         +0.530       -0.210
   after round 1                   -0.043       +0.052         -0.162       -0.224
   after rounds 2 and 3            -0.045       +0.052         -0.164       -0.224
   after round 4                   +0.039       +0.052         -0.097       -0.224
   after rounds 5 and 6            +0.017       +0.052         -0.117       -0.224
   5_3_eco, after the last stage   +0.017       +0.052         -0.117       -0.224
   6_final                         +0.016       +0.052         -0.119       -0.224

The last stage does not touch the handshake path. Between round 6 and ``5_3_eco`` every cell, size, place, wire and arrival on it is the same to 0.1 ps, and so are the launch and capture clocks (2.1026 and 8.7107 ns). The stage changed two drivers elsewhere (``hold15328`` and ``rebuffer6067``) and six nets. The finish stage adds 0.1 fF to a few of the path's nets, through the Metal1 of its decap and fill cells, 1.7 ps in all.

The path lost its margin in the first routed round, 0.683 ns of it. No cell on the path was resized, moved or added in any round, and only one of its wires changed, the net from ``_2606_`` to ``_2607_``, which round 4 routed anew in 908 um instead of 1,534 um. Round 1 added 195 cells (119 buffers of the design repair at 30% slew and capacitance margins, 76 hold buffers), resized 24 and routed 383 nets again, and the new wires run beside the path's nets. Stage by stage, capacitance in fF and delay in ps:

.. code-block:: text

   output pin          5_2_route     round 1       round 6       6_final
   rebuffer2885/Y      117.7  318    147.8  380    147.8  380    147.8  380
   u_load._1841_/Y      20.7  240     20.8  262     20.8  262     20.9  263
   u_load._1842_/Y      50.3  348     64.0  420     66.2  430     66.2  430
   rebuffer14853/X     104.8  463    112.2  502    116.8  516    116.8  516
   u_load._2091_/Y      15.6  301     15.6  308     15.6  313     15.6  313
   u_load._2606_/X     217.9  619    218.7  623    189.8  566    189.9  566
   u_load._2607_/Y       3.5  263      3.5  264      3.5  251      3.5  251
   u_load._2608_/Y      36.6  576     59.6  829     59.7  824     59.7  824
   u_load._2609_/Y      25.0  582     31.6  776     31.7  778     31.7  778
   u_load._3432_/X       4.2  281      4.1  318      4.1  318      4.1  318
   data arrival         7.590 ns      8.294 ns      8.235 ns      8.237 ns
   capture clock        8.688 ns      8.709 ns      8.711 ns      8.711 ns

The seven other cells of the path change by about 1 ps or less. The added capacitance is coupling, by the rounds' own extractions (nominal) before and after round 1:

.. code-block:: text

   net, driver                  coupling, fF    new neighbours, fF
   net2885, rebuffer2885        52.4 -> 80.9    max_cap15449 13.6, max_cap15437 6.5, max_cap15429 4.5
   u_load._0183_, _1842_        30.8 -> 43.6    max_cap15435 13.8
   u_load._0948_, _2608_        18.8 -> 41.9    rebuffer2510 12.6, load_slew15496 5.7, max_cap15446 2.5

The routed repair's last report named the adder tree because the repair times the block with the kit's Liberty, as every layout stage does. On it the adder tree reads 0.107 ns worse than the handshake path, while on the platform's Liberty, which the views and sign-off read, the order is the other way round. The via resistance matters little:

.. code-block:: text

   round 6, timed with                              load_ready   x_q[1][7][14]
   platform Liberty, LEF via resistance (views)     +0.017       +0.052
   platform Liberty, database's via resistance      +0.016       +0.068
   kit Liberty, LEF via resistance                  -0.113       -0.242
   kit Liberty, database's via resistance (repair)  -0.117       -0.224

The WNS of the ``final`` row in each round's setup table is this slack, not the slack below the 0.25 ns aim: round 6 reads ``-0.224`` with 6 endpoints, which are the four ``x_q`` ends, ``load_ready`` and ``header_hidden`` below zero on the kit's Liberty. In all six rounds the setup repair changed no cell (0 removed, resized, inserted and cloned in every row) and reported ``Unable to repair all setup violations``, so neither path was lifted after round 1. The handshake path was the worst on the views' models from round 1 on.

The flow has no timing of the final database with wires. The finish stage's ``6_final.rpt`` is timed before the extraction that it writes is read, and reads +0.993 and -0.209 ns on any of these layouts.

The fix
-------

``ECO_FINAL_REPAIR=1`` (commit cdb7728) ends the routed repair with ``flow/eco_final.tcl``, a session of its own after ``flow/eco.tcl`` in the stage's make rule. It reads the views' Liberty and extracts as the views do (``flow/extract.tcl``), keeps the rounds' database as ``5_3_eco_rounds``, and repairs in rounds on the routed block, each repair only where its own limit or margin is missed: the design repair for pins over their slew or capacitance limit, hold at 0.05 ns and setup at 0.1 ns. Placed cells are locked. Each net whose pins, or whose cells' sizes or places, changed is routed again, open nets are mended when ``OPEN_NETS_SCRIPT`` is set, and the block is extracted again. The rounds end when every margin is met or a round changes nothing. The stage then writes ``5_3_eco`` and ``reports/5_3_eco_final.rpt``: its rounds, the worst setup and hold by path group and into outputs at the slow and fast corners in both modes, the worst paths, and the pins over a slew or capacitance limit.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
   * - ``ECO_FINAL_REPAIR``
     - off; ``1`` runs the stage
   * - ``ECO_FINAL_SETUP_MARGIN``, ``ECO_FINAL_HOLD_MARGIN``
     - 0.1 and 0.05 ns
   * - ``ECO_FINAL_ROUNDS``
     - 3; ``0`` times and reports only
   * - ``SHIFT_SDC``
     - ``wce_shift.sdc`` beside ``SDC``

With the option off the stage and its content stamp are unchanged: ``make`` writes the ECO stamp of release 2.1 k5 line for line as the release build's, with ``ECO_FINAL_REPAIR`` unset or 0. With it on the stamp also reads ``flow/eco_final.tcl`` and ``flow/extract.tcl``. With ``ECO_FINAL_ROUNDS=0`` the stage wrote ``5_3_eco.def`` byte for byte as it read it.
Constraints that time no setup or no hold check stop the stage (seen with an empty SDC).

Release 2.1 k5 with the stage
-----------------------------

``make REV=k5 THREADS=4`` with release 2.1's routed-repair settings and ``ECO_FINAL_REPAIR=1``, on the copy of ``5_2_route.odb`` (``-o`` on it), at release 2.1's own constraints (148.5 MHz); then the finish stage, and the scripts of ``make r21-handoff`` for the extraction, constraints and timing of the views:

.. code-block:: text

   round 1: setup +0.017 ns, hold +0.087 ns, 0 pins over their slew or capacitance limit; +32 cells, 45 nets routed again
   round 2: setup +0.052 ns, hold +0.087 ns, 0 pins over their slew or capacitance limit; +0 cells, 0 nets routed again
   final func  slow_1p08V_125C  setup +0.052 ns, hold +0.321 ns
   final func  fast_1p32V_m40C  setup +2.238 ns, hold +0.087 ns
   final shift slow_1p08V_125C  setup +3.581 ns, hold +0.321 ns
   final shift fast_1p32V_m40C  setup +5.479 ns, hold +0.087 ns

The 32 cells are inverters and buffers in the load unit's handshake logic. Twelve stand on the path's five coupled nets, whose capacitance fell to 6.5 to 13.7 fF. The router left no violation, open net or antenna fault.

.. code-block:: text

                                          release 2.1 k5              with the final stage
   last timing of the flow                round 6: -0.224 ns, x_q     final stage: +0.052 ns, x_q
   views, func, slow, setup               +0.016 ns, load_ready       +0.052 ns, x_q[1][7][14]
   load_ready on the views                +0.016 ns                   +1.843 ns
   views, func, fast, hold                +0.087 ns                   +0.087 ns
   sign-off, setup and hold               +0.074, +0.085 ns           +0.189, +0.085 ns (slack and electrical only)

The stage's report against the views, ps, views less the report (the release: the stage with ``ECO_FINAL_ROUNDS=0`` on the released ``5_3_eco`` against the released views):

.. code-block:: text

   mode   corner  group          setup, release  setup, stage   hold, release  hold, stage
   func   slow    core_clk       -1              0              +1             +1
   func   slow    cfg_clk        -27             -27            0              0
   func   slow    asynchronous   -1              -1             0              0
   func   slow    outputs        -83             -82            -87            -87
   func   fast    core_clk       -35             -35            0              0
   func   fast    cfg_clk        +4              +4             0              0
   func   fast    outputs        -35             -35            -26            -26
   shift  slow    core_clk       -2              -3             +1             +1
   shift  slow    cfg_clk        -27             -27            0              0
   shift  fast    core_clk       -1              -1             0              0
   shift  fast    cfg_clk        -14             -14            0              0

Where the worst path ends at a register or an SRAM, the views equal the report within 4 ps. Where it ends at an output (``load_ready`` in core_clk at the fast corner, ``reg_rdata[23]`` in cfg_clk), the views read lower by the clock credit that the hand-off constraints leave out (*Integration notes*, Views). The report's port budgets also count from another reference register than the views' single-corner sessions, since it times both corners in one session: ``load_ready`` as an output reads 1.117 ns there and 1.142 ns with the slow corner alone.

Not run or not met
------------------

- The adder tree stays at +0.052 ns on the views, below the +0.100 ns aimed at. With placed cells locked the setup repair only buffers, and a higher price of area, a setting of the router's own (tools notes), changed nothing.
- Of sign-off, only ``--only slack,electrical`` ran on the copy. Power, DRC, LVS, antennas, equivalence of the new netlist and the project's checks were not run, and the base revision and the 165 MHz grade were not tried.
- The typical corner is not in the stage's report.
- Round 1's design repair at 30% margins, which made the coupling, is release 2.1's setting and was left as it is.
