Hand-off views on sign-off's Liberty
====================================

The hand-off views of release 1.1 read 0.13 ns (base) and 0.25 ns (k5) less setup slack than sign-off at the slow corner, and the integration notes gave the Liberty files as the main cause.
This run finds which files each reads, moves the views onto sign-off's, and compares the worst slack of the views with sign-off's in both modes at all three corners, on the release 1.1 ECO layouts (``build/eco/pnr-REV``) as they stand.

Liberty files
-------------

The sign-off command's timing scripts (``timing/MODE/CORNER/sta.tcl`` of ``signoff run signoff/wce_eco.toml --only slack``) read these files at each corner:

.. list-table::
   :header-rows: 1

   * - Cells
     - Sign-off
     - Views of releases 1.0 and 1.1
   * - Standard cells
     - ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib``
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_CORNER.lib``
   * - SRAMs
     - the platform's ``RM_IHPSG13_1P_256x48_c2_bm_bist_SRAMCORNER.lib`` and ``..._256x64_...``, copied into the run folder with ``max_capacitance : "6.4e-14"`` mended to ``0.064``
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/`` files of the same names

``SRAMCORNER`` is the cell corner with the fast one at -55 C.
The mended SRAM copies are the kit's files byte for byte (``cmp``), so only the standard cells differ.
The kit's standard cell files (revision 0.1.4) give each input pin a capacitance range, and the platform's (0.1.3) a single value. With the range, the timer loads late paths with the upper and early paths with the lower bound, which also widened the mean clock arrival's early-to-late spread at the slow corner from 0.198 to 0.251 ns (base, ``core_clk``).

The change
----------

``flow/handoff.tcl`` reads the platform's standard cells unless ``HANDOFF_LIBERTY=kit``, and the kit's SRAMs in either case.
``flow/handoff.mk`` passes the variable on and stamps the chosen files, so a switch rebuilds every session that times the block. The views are not part of the layout, so the default moved to the platform for every release.
``HANDOFF_LIBERTY=kit`` rebuilt both revisions' release 1.1 views identical to those built with the scripts of commit 47ebc5c (GDS, netlist, LEF, SPEF and SDC by ``cmp``, every key figure of the summary), the timing models but for their second comment line.

Results
-------

``make eco-handoff REV=REV THREADS=1 HANDOFF_JOBS=2`` with ``HANDOFF_SIGNOFF`` naming the slack run's ``report.json``, the views' worst slack less sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Base setup, kit (platform)
     - Base hold
     - k5 setup
     - k5 hold
   * - func, slow
     - -132.4 (-32.4)
     - -42.5 (-2.5)
     - -245.1 (-76.1)
     - -39.3 (-1.4)
   * - func, typical
     - -123.9 (-17.9)
     - -44.3 (+0.7)
     - -98.0 (-13.0)
     - -34.2 (-0.2)
   * - func, fast
     - -94.6 (-9.6)
     - -31.9 (-4.9)
     - -79.7 (-7.7)
     - -18.1 (+2.9)
   * - shift, slow
     - -55.6 (-15.6)
     - -42.6 (-2.6)
     - -47.6 (-15.6)
     - -39.4 (-0.4)
   * - shift, typical
     - -35.8 (-8.8)
     - -44.3 (+0.7)
     - -33.8 (-7.8)
     - -34.2 (-0.2)
   * - shift, fast
     - -25.7 (-4.7)
     - -31.9 (-4.9)
     - -26.9 (-4.9)
     - -18.1 (+2.9)

Sign-off's figures are those of ``report.json`` (base setup 0.293 and hold 0.105 ns, k5 0.383 and 0.102 ns, worst over the corners).
All but the functional setup at the slow corner now lie within 18 ps.

The slow corner's setup
-----------------------

Both revisions' worst setup endpoint is the same in the views and in sign-off (``u_wmem.pin_enable[3]$_DFF_PN0_/D`` and ``u_load.wm_wr_valid[0]$_DFF_PN0_/D``).
The views were timed again with sign-off's SPEF in place of ``wce_CORNER.spef``. At the slow corner this gave sign-off's worst setup and hold slack in both modes of both revisions within 1.1 ps, and to the last digit of ``report.json`` where sign-off's timer ran the same session.
At the typical and fast corners setup came within 3 ps, the rest being the arrival table of the hand-off constraints, which was measured on the hand-off SPEF. Hold came within 10.4 ps there, where the worst hold of the base views is an output (``scan_out[2]``, ``reg_rdata[30]``) without the credit described below.
So the derates (0.95 and 1.05 on cells and nets in both), the uncertainty, the reconvergence credit (0.0795 against 0.0796 ns) and the setup time (0.333 ns) are equal, and the difference is the extraction.

Stage by stage on the k5 path, with the hand-off SPEF against sign-off's (load in fF, delay in ns):

.. code-block:: text

   pin                             cell              load    load    delay   delay    ps
   u_load.wm_wr_valid[5]/Q         sg13g2_sdfrbpq_1  154.0   152.7   1.0174  1.0081   +9.3
   eco_u_load__1828/Y              sg13g2_o21ai_1     28.8    27.6   0.4679  0.4521  +15.8
   eco_u_load__1798/Y              sg13g2_a22oi_1      6.3     5.9   0.1969  0.1913   +5.6
   launch clock +6.7 ps, data cells +74.0 ps, data wires -1.1 ps, capture clock +2.8 ps
   arrival 7.7968 against 7.7177 ns, required 8.1042 against 8.1008 ns, slack 0.3074 against 0.3831 ns

The base path gives data cells +38.1 ps, launch and capture clocks +3.9 and +3.8 ps, and slack 0.2609 against 0.2923 ns.
Both paths run through the load unit's ECO logic, where single-drive cells drive the long nets to the weight SRAM strobes, so each femtofarad costs 7 to 14 ps a stage.

A fit of the capacitance difference of every net against its pin count gives 0.087 fF (base) and 0.085 fF (k5) a connected pin, plus 0.2% of the net's own capacitance. The hand-off extraction totals 511.6 pF (base) and 545.5 pF (k5) at nominal against sign-off's 496.6 and 530.1 pF, 3.0% and 2.9% more, and 0.4% less resistance.
A difference that goes with the pin count points at the cells' own pin shapes, whose capacitance the Liberty pin capacitance already holds. The hand-off SPEF is therefore the pessimistic one, and it was kept.

Outputs
-------

With the hand-off SPEF in both, each output was timed on the hand-off constraints and on the project's constraints with the sign-off helper, in the router's timer. Inputs and every inner endpoint agree within 1.3 ps. The outputs differ by the reconvergence credit that the project's reference register shares with each port register:

.. code-block:: text

   base func  slow_1p08V_125C  setup 23.7 to 102.4 ps (tile_ready), hold 24.4 to 104.9 ps (scan_out[7])
   k5   shift slow_1p08V_125C  setup 26.2 to 120.3 ps (scan_out[12]), hold 26.2 to 122.9 ps (scan_out[12])
   base func  typ_1p20V_25C    hold 15.0 to 80.4 ps (res_data[7])
   k5   shift fast_1p32V_m40C  hold 10.5 to 63.4 ps (scan_out[11])

Against sign-off's own figures, on sign-off's SPEF, the outputs lose up to 203 ps (base) and 200 ps (k5) at the slow corner, 128 and 127 ps at the typical and 86 ps at the fast.
Sign-off's timer takes the reference register's clock arrival on the data's side and gives no reconvergence credit, where the router's takes the capture side and credits the shared path. On ``res_data[61]`` (k5, func, slow, setup) the reference path reads 0.1354 ns at ``register_clock_delay_0``, its late delay, with a credit of 0.0000, against 0.1249 ns early and 0.0796 ns credit in the router's timer (slack 2.0121 against 1.8947 ns).

The hand-off constraints keep no credit, because the chip's capturing register shares none of the block's tree. The integration notes give the figures by corner (*Integration notes*, Views), and the timing reports now name the output with the largest credit left out in each mode and corner.

Commands and times
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
   * - ``signoff run signoff/wce_eco.toml -D rev=base --only slack --out build/signoff/slack-base -j 4``
     - 67 s (PASS, 36 of 36)
   * - the same with ``-D rev=k5``
     - 74 s (PASS, 36 of 36)
   * - ``make eco-handoff REV=REV THREADS=1 HANDOFF_JOBS=2``, both revisions side by side
     - 22 to 31 s each
   * - the same with ``HANDOFF_LIBERTY=kit``, and with the scripts of commit 47ebc5c
     - 25 s each
   * - 36 timing sessions of the views with either SPEF, four at a time
     - 45 s

Not checked: the views of the release 1.0 layouts, which were not in this build folder, and the timing models against sign-off, which times the flat block only.
