Figures behind the open items
=============================

Three figures in the README and the documents had no run behind them: the delay of a pass start behind a held burst, the power of the registers clocked straight from the tree, and the lead of the spare flip-flops on the SRAM clock branch.
Each was measured again on the release 1.2.1 build (the release 1.2 layouts, byte for byte those of commit c4b15af), from commit 6cc8bab with ``flow/power_groups.py`` and ``flow/check_final.tcl`` extended to print the last two. Every command ran at 2 threads and rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - As quoted
     - As measured
   * - Pass start behind a held burst that does not touch the new pass
     - 186 cycles, in no log
     - 20 cycles after the running pass ended, 8 after the held burst's final beat (limit case, seed 4, both revisions, both simulators)
   * - Registers in use clocked straight from the tree, base
     - 1,469, 10.1 mW
     - 1,470, 10.142 mW (6.90 uW each, 2.36 uW behind a gate); k5 1,470, 10.082 mW
   * - Spare flip-flops on the SRAM branch and their lead at the slow corner
     - 9 and 10, up to 1.6 ns
     - 9 (base) up to 1.159 ns, 10 (k5) up to 1.632 ns, against the mean register arrival

Pass start behind a held burst
------------------------------

The bench prints no pass start delay as such. For each held-burst case of the ``passes`` run it prints the cycle at which the running pass ended, the span of each burst and the cycle at which the waiting pass took its first tile beat.
Only the limit case isolates a held burst that touches nothing of the new pass (X1, into slot 3), and there the new pass starts 20 cycles after the running pass ends.
In the other cases the new pass also waits for bursts into its own half or slots (197, 231 and 221 cycles after the pass end in the base revision), so none of them measures the wait for the held burst alone. No line of either simulator gives 186 cycles.

The patched copies were made by ``make REV=base STEP=b r12-source`` and ``make REV=k5 STEP=b r12-source``, and the ``passes`` run with seed 4 ran in the simulator on each copy's design files with the kit's cell and SRAM models. Sign-off's Verilator runs of the same bench, from the release 1.2.1 sign-off, give the same delays:

.. code-block:: text

   base, simulator
   chain limit: pass 16 ended at cycle 20185, X1 from 19547 to 20197, X2 from 20198 to 20209, pass 17 started at 20205 and ended at 20720, Y from 20210 (first payload beat 20723) to 20897
   summary: test passes, seed 4, passes 18, result beats 944, errors 0
   k5, simulator
   chain limit: pass 16 ended at cycle 19666, X1 from 19027 to 19678, X2 from 19679 to 19690, pass 17 started at 19686 and ended at 20189, Y from 19691 (first payload beat 20192) to 20366
   base, Verilator (sign-off's bench check, test=passes, seed=4)
   chain limit: pass 16 ended at cycle 20001, X1 from 19284 to 20013, X2 from 20014 to 20025, pass 17 started at 20021 and ended at 20599, Y from 20026 (first payload beat 20602) to 20776
   k5, Verilator
   chain limit: pass 16 ended at cycle 19942, X1 from 19366 to 19954, X2 from 19955 to 19966, pass 17 started at 19962 and ended at 20690, Y from 19967 (first payload beat 20693) to 20867

The base revision's simulator line is the one in the run record *Release 1.2.1*, which the README now cites.

Registers clocked straight from the tree
----------------------------------------

``make power-groups REV=base`` and ``REV=k5`` now split the registers by clock (behind a clock gate or straight from the tree) and by use. A register is in use where an output reaches a block port or a pin other than a scan input, through buffers and inverters, so that the spare flip-flops, which only pass the scan chain on, are counted apart:

.. code-block:: text

   base
   registers by clock, in use or spare: count, dynamic power (mW), each (uW)
     in use, behind a clock gate        5474   12.913   2.36
     spare, behind a clock gate            0    0.000   -
     in use, straight from the tree     1470   10.142   6.90
     spare, straight from the tree        70    0.439   6.27
   k5
     in use, behind a clock gate        5475   13.288   2.43
     in use, straight from the tree     1470   10.082   6.86
     spare, straight from the tree        69    0.428   6.21

The spare counts equal those of ``make check-scan`` (70 and 69). The integration notes gave 1,469 registers, which leaves out the F1 flag register (``u_load.header_hidden``), made from ``spare_19_flop0`` in the metal-only step and clocked straight from the tree.
The split was seen to fail on a copy of the typical Liberty file without its ``test_scan_in`` marks (``power_groups: no register of the netlist has a scan input in Liberty, so spares can't be told apart``, exit 1).

Spare flip-flops on the SRAM branch
-----------------------------------

``make check-final`` on the release 1.2 layouts, with the flags that ``make signoff`` gives it (``make STEP=b REV=k5 PNR_DIR=build/r12/pnr-b-k5 CHECK_DIR=build/checks-final-r12-b-k5 GATE_CHECK_DIR=build/checks-r12-b-k5 STAMP_DIR=build/stamps/r12-b-k5 HANDOFF_DIR=build/handoff-r12-b-k5 check-final``, and the same for base), now follows the clock of every spare flip-flop back through single-input cells and prints those that reach ``sram_clock_tap``, with their lead on the mean arrival of the clock's registers:

.. code-block:: text

   slow_1p08V_125C  func  core_clk 9 spare flip-flops on the SRAM branch lead the register mean by 0.874 to 1.159 ns, the most spare_41_flop0
   typ_1p20V_25C    func  core_clk 9 spare flip-flops on the SRAM branch lead the register mean by 0.515 to 0.707 ns, the most spare_41_flop0
   fast_1p32V_m40C  func  core_clk 9 spare flip-flops on the SRAM branch lead the register mean by 0.314 to 0.453 ns, the most spare_41_flop0
   slow_1p08V_125C  func  core_clk 10 spare flip-flops on the SRAM branch lead the register mean by 0.962 to 1.632 ns, the most spare_63_flop0
   typ_1p20V_25C    func  core_clk 10 spare flip-flops on the SRAM branch lead the register mean by 0.585 to 1.041 ns, the most spare_63_flop0
   fast_1p32V_m40C  func  core_clk 10 spare flip-flops on the SRAM branch lead the register mean by 0.375 to 0.707 ns, the most spare_63_flop0

The first three lines are base, the last three k5, and the shift mode gives the same. The largest leads equal the mean less the earliest register arrival of each revision's clock-tree rows (1.984 - 0.826 ns and 1.999 - 0.367 ns), and every other row of the summary is unchanged.
The check was seen to fail on a copy of the k5 DEF with ``sram_clock_tap`` renamed (``FAIL slow_1p08V_125C func: no sram_clock_tap, so no spare flip-flop can be traced to the SRAM branch``, and ``make check-final`` failed).

Not checked
-----------

The worst register clock slew at a spare flip-flop in k5 (141.8 ps at the typical corner, in the README) was not measured again. The pass start was measured at seed 4 only.
