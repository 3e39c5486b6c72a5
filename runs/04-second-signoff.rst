Second sign-off
===============

The RTL of commit 1dc4df6 with the flow of commit e715049: port buffers after scan stitching, antenna repair after detailed routing, timing repair at placement, guides rebuilt before detailed routing, and the hold ECO on the routed database.
``signoff run`` with ``--record`` gave SIGNOFF OPEN: 28 checks passed, DRC with the extra rules and LVS among them, and the only failure is the throughput goal, which stands pending with the lane decision.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  goals        bench_macs_per_cycle: 36 (at least 48)
   SIGNOFF OPEN wce-base (not signed off): 28 passed; open: goals

.. image:: ../doc/images/wce_layout.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - setup slack, func, slow / typical / fast, ns
     - +0.270 / +1.994 / +2.584
     - +0.008 / +1.995 / +2.528
   * - setup slack, shift, slow, ns
     - -0.120 (recovery)
     - +3.966
   * - hold slack, func, fast / slow, ns
     - +0.082 / +0.266
     - +0.109 / +0.362
   * - antenna, port buffers, crossings
     - 1 net, 64 ports, 218 unlisted
     - 0, 0, 0
   * - placed cells
     - 51,755
     - 51,997
   * - power on the workload
     - 43.6 mW
     - 43.5 mW
   * - static IR drop, worst rail
     - 0.07% (fed over all pins)
     - 0.11% (fed at the chip's strap crossings)
   * - DRC, router, LVS
     - 0, 0, clean
     - 0, 0, clean

The IR figure of the second column comes from ``signoff run --only power,ir`` on the same layout with the feed points of ``signoff/wce.power.toml``: 184 points on ``VDD`` and 168 on ``VSS``, where level TopMetal2 straps of each net, 150 um apart, cross the TopMetal1 stripes.

SRAM timing
-----------

The SRAM clock pins are tapped beside the root of the core tree. ``make check-final`` measured them ahead of the register mean by 0.86 to 1.23 ns at the slow corner and 0.33 to 0.53 ns at the fast one, with the register tree at 1.48 ns of mean insertion and 0.21 ns of skew at the slow corner.
``flow/report_sram.tcl`` on the sign-off netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow corner
     - Fast corner
   * - hold into the SRAM inputs, worst (``u_wmem_g2_b`` ``A_DIN[30]``)
     - +0.831 ns
     - +0.262 ns
   * - read paths into the capture registers, worst (``u_smem``)
     - +0.549 ns
     - +4.435 ns

The worst setup path of the whole design now ends at an SRAM address: sign-off gives +0.008 ns at the slow corner from ``u_mac_array.wt_rd_en`` through the read and write selection of ``u_wmem`` to ``u_wmem_g1_b`` ``A_ADDR[6]``.
Three hold delay cells (2.0 ns) sit on that pin for the fast corner, and the selection is driven through an ``or2_2`` with 0.95 ns of slew on 0.30 pF, because one read enable fans out to every address and enable pin of the group.
It is met, with no margin. The next improvement is a registered read enable for each SRAM, close to its pins, which would take the fan-out off this path.
The same clock tap drives all seven SRAM clock pins through one ``buf_8``, with a clock-pin slew of 373 ps at the slow corner. It is inside the SRAMs' Liberty limits, and sign-off judges clock slew only at register pins.

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make check-scan``
     - PASS, 16 chains (15 of 433 or 434 flip-flops in ``core_clk``, one of 291 in ``cfg_clk``), 1,341 bits each, 3 s
   * - ``make check-reset``
     - PASS, no control output unknown in 2,000 cycles after both resets
   * - ``make check-final``
     - PASS, nothing on TopMetal2, no signal above Metal5, 235 south pins in order and 111 west
   * - ``make check-scan SCAN_BREAK=3``
     - FAIL as it must: chain 3 loses its walking 1, 449 of 1,341 bits wrong

Not run here: the flat timing across levels (there is one level), the 5x5 revision, and a check of metal density after fill, which sign-off reports as not checked.
