Nine-lane flow to GDS and the first sign-off
============================================

The nine-lane RTL (commit 8dfb42d) on the outline of 1806 x 1204 um, taken from synthesis through routing, fill and GDS, then through every check of ``signoff run``.
Layout of the flow at commit e48d30d, sign-off configuration of that commit with the crossings not yet listed.

Placement
---------

The cells with scan flip-flops filled 51.2% of the core outside the SRAMs (``check_floorplan``), which fixed the outline.
After repair alone, placement missed by 0.447 ns, all of it on one path of the output transform: ``issue_row`` selects a row sum, adds the bias and saturates to 25 bits into ``channel_input``, and the last gate, an ``o21ai_1``, drove 0.12 pF with a slew of 1.17 ns, which also raised the flip-flop's setup time to 0.63 ns.

.. code-block:: text

   u_out_xform._26531_/Y (sg13g2_o21ai_1)   cap 0.121   slew 1.171   delay 0.965   6.259 v
   u_out_xform.channel_input[0][15]/D                                          6.351
   slack (VIOLATED)                                                            -0.447

The cause was a weak gate on a long wire, not the logic depth, so the RTL stayed and placement now repairs timing after it repairs slew and load.
With that, every group met at placement with placement parasitics at the slow corner (``build/pnr/reports/3_3_place.rpt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack, ns
   * - SRAM read capture
     - +0.377
   * - input transform
     - +0.600
   * - products and accumulators
     - +0.609
   * - drain bank
     - +0.607
   * - rescale
     - +0.355
   * - output transform
     - +0.340
   * - tile assembly
     - +0.854

Sign-off
--------

The clock tree met its targets (core insertion 1.56 ns at the slow corner, skew 0.186 ns, clock-pin slew 57 ps at the typical corner, port-register skew 0.076 ns), global routing had no overflow and the router left no violation.
``signoff run`` then passed 24 checks, DRC and LVS among them (DRC with the extra rules took 43 minutes), and failed six:

.. code-block:: text

   FAIL  antenna      nets: scan_in[14] on Metal5 at hold11635/A (ratio 1168.54, at most 200.00)
   FAIL  crossings    unlisted/func: 218 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 64 ports meet logic with no buffer or pad between
   FAIL  slack        recovery/shift/slow_1p08V_125C: -0.12049 ns, core_rst_n to u_wmem.wt_rd_data_g1[93]/RESET_B
   FAIL  goals        bench_macs_per_cycle: 36 (at least 48)
   ERROR record       runs/signoff.csv has no row for wce-base

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.270 / +1.994 / +2.584 ns
   * - hold slack, func, slow / typical / fast
     - +0.266 / +0.152 / +0.082 ns
   * - placed cells
     - 51,755
   * - power on the workload
     - 43.6 mW
   * - DRC, router, LVS
     - 0, 0, clean

Causes and fixes, in the next run:

* The antenna fault was the long wire from the ``scan_in[14]`` pin to a hold buffer far inside. Every switching port now gets a buffer at the pin after the chains are stitched, which also answers the port-buffer fault, and antennas are repaired after detailed routing with a second routing pass.
* The crossings were correct but not listed: the commit request, acknowledge, core-up level and status bits as synchronizers, and the shadow configuration as data qualified by the synchronized request.
* In shift mode ``test_mode`` takes ``core_rst_n`` past its synchronizer to all 6,799 flip-flops, and the 6.7 ns bound on the port failed recovery by 0.12 ns through a repair chain of 33 buffers. The tester holds the resets inactive while it shifts, so the shift constraints now take them as constant.
* The throughput goal assumes 12 lanes and stands pending with the lane decision (see the trial synthesis record).
* The four-state reset check of the routed netlist, run on this layout, found ``res_last`` unknown after reset. Its port register now resets.

Not checked in this run: the IR drop was judged with the block fed over all its TopMetal1 pins (0.07%), which the chip does not do.
