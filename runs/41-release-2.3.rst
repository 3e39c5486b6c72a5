Release 2.3
===========

Release 2.3 is release 2.2 with three faults of its RTL mended, laid out again in release 2.0's outline with its pins and signed off at both grades.
The layouts are new: the routed databases of release 2.2 could not take the change as an ECO, since the changed enables regroup the load unit's clock gates and the project's netlist ECO (``eco/netlist_eco.py``) refuses a register whose clock pin changes (``u_load.port_data[0]``, tried on the base revision).

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A ``COMMIT`` raised in the first three ``cfg_clk`` cycles after ``cfg_rst_n`` alone was acknowledged and ignored, and ``STATUS`` read 0x0000_0004.
     - ``wce_cdc.sv`` cleared both stages of the core-up and status synchronizers with the register reset, so they read 0 until the fourth edge after the release, while the port serves its first request from the third.
     - Neither synchronizer has a register reset. Their sources are core registers that the core reset clears, so both stages are current two edges after any change, through a register reset too.
   * - After a result stall with ``CIN`` of 1 to 4, every later output tile was offered 39 to 51 cycles after its ``tile_last`` beat while the source kept up.
     - ``wce_tile_in.sv`` admitted a new channel when one channel was still waiting for the drain bank and the last grant was 13 cycles old. After a stall the waiting channel is a finished one, and each new channel waited ``21 - 4*CIN`` cycles for the drain. The same term admitted a channel while the one ahead waited for room in the result FIFO, which gave up to 50 cycles with ``CIN`` of 5 to 16 after short stalls.
     - A channel is admitted only when its own drain slot will be free as its last step ends and, while one channel still waits, only when the result FIFO has room for it (``drain_room`` from the rescale unit). ``tile_ready`` stays a register.
   * - The commit wait behind a held burst ended before the source's gap that *Interface*, Commit counts: with padding beats, a gap of one or two cycles, or a short burst with a late payload beat behind the held burst, the new pass started on old kernels.
     - ``wce_load.sv`` kept the wait only while the held burst or its writes were inside the load path (``burst_open | header_queued``), and any header at the port ended it.
     - The wait is kept by the port's view of the source: it ends at the third cycle with ``load_valid`` low after a final beat, or at a payload beat that is not the final one of a burst into neither the waiting pass's half nor its slots (``next_half``, ``next_scale_base`` and ``next_cout`` of the controller).

Bench
-----

``r23/bench-2.3.patch`` adds, after release 2.2's patches, within the twelve runs of each revision:

* latency in every run but ``vectors``, judged at exactly 34 cycles for each output tile whose channel's first beat was taken with ``res_ready`` high up to the tile's first beat, and stall cases with ``CIN`` 1 to 4 in both modes (``latency`` and ``backpressure``);
* a ``COMMIT`` and a ``STATUS`` read raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` alone, with the core idle, running, with a commit pending, and over the commit handshake (``reset``);
* 23 chains behind a held burst: held kernel bursts with 32, 20 or no bytes of padding followed by gaps of 0 to 2 cycles or a one-word burst, a late payload beat behind an unpadded held burst, and held scale bursts of 1 to 10 words with a gap inside the short burst behind them (``passes``).

On release 2.2 with the new cases, in both revisions and both simulators, ``latency``, ``backpressure``, ``passes``, ``regport`` and ``reset`` fail: latency 51, 47, 43 and 39 cycles after a stall for ``CIN`` 1 to 4, ``STATUS`` 0x00000004 and the ``COMMIT`` dropped after a register reset, and 16 of the 23 chains taken early. With the mends every run passes in both simulators, every measured tile is at 34 cycles, and ``macs_per_cycle`` is 36 (25 in the 5x5 mode). Each new check was also seen to fail on a deliberately wrong expected value in a scratch copy of the bench (eleven trials). Every run prints the worst latency that it measured, which sign-off's ``bench_max_latency_cycles`` gathers over all runs, and the configurations add a goal of at most 40 on it.

Layouts
-------

Both revisions were laid out by ``make r23-finish REV=REV`` at 7 threads with release 2.2's flow and settings, synthesis to GDS in six to nine minutes. The trials below restarted the final repair stage (``flow/eco_final.tcl``) on the same routed database, by hand with the settings of the flow, or ran the flow again in a trial folder; the figures are the stage's timing on the hand-off views' Liberty and extraction at the slow corner.

Second revision. The routed repair left -0.195 ns at ``u_load.wm_wr_data`` and ``u_wmem.pin_addr`` (the load unit's queue read and the kernel address, long wires to the weight SRAMs) and the input transform's ``x_q``. Release 2.2's final stage, whose late capture clocks are bounded only by one round's estimate (*Design review*, S2 to S4), diverged:

.. code-block:: text

   trial   stage                                                  rounds, setup (hold)                      end
   pre     release 2.2's: tile_ready, a port register, taken      -0.195, +0.063 (-0.321), -2.080 ...        -4.942
           0.143 ns late; its 63 hold buffers legalized far
   pre2    bounded: no port register, crossing or synchronizer    -0.195, -0.007 (-0.153), -0.066,           -0.963
           stage; hold of the data and scan inputs; limit over    -0.080 (-0.449), -0.594
           all rounds
   pre2b   + each buffer legalized at once, taken out beyond      -0.195, -0.216, -0.216                      -0.216
           30 um: 24 of 31 registers had no site (56 to 314 um)
   pre2c   + reach 150 um, the new wire timed as a load of the    -0.195, -0.196, -0.040, -0.040 (-0.122),   -0.686
           clock wire's capacitance                               -0.685 (9 hold buffers at a scan input)
   pre2d   + neighbours within 20 um whose outputs keep 1.0 ns    -0.195, -0.052, +0.009, +0.057             +0.057
           set free to make room                                  (report stale, see below)
   kept    + accepted buffers held through their round, the       -0.195, -0.038, +0.017, -0.014, -0.019     +0.013
           report timed after the last routing, the moved
           drivers of SRAM test pins sized up

In ``pre2d`` 98 nets that the last round's incremental global route had ripped were routed after the last extraction, and the report missed them; timed again, two late registers' scan inputs held -0.233 ns, after later legalizations in the same round had moved their buffers up to 443 um. Its sign-off, run on the layout before the last fix, failed only sign-off's slew check, on ``A_BIST_ADDR`` of one weight SRAM (1.038 ns against 0.595): a constant's driver, set free as a neighbour, had moved away from the SRAM's test pins, where the timer gives a constant no edge. A first mend sized up every untimed driver into an SRAM (about 200 cells) and cost 0.55 ns at the end of the stage; the kept stage sizes up only the drivers that moved (five).

Base revision. Placed at release 2.2's density (0.84) the routed repair left -0.755 ns at ``u_out_xform.channel_input[3]`` from ``u_rescale.channel_bias``, whose logic lay up to 480 um east of both registers, with a one-drive inverter on 124 fF; the final stage with late clocks then diverged to -1.24 ns, and without neighbours set free ended at -0.82 ns. Placed at 0.80 (the placer raised it to 0.82) that path left, and the multiplier lanes' ``product_q`` remained, about -0.6 ns once every net was routed. The final stage sized up a clock buffer behind a gate of one size (``clkbuf_0_u_mac_array__0008_``, buf_4 to buf_16), whose input edge then took 1.1 ns and put the lane's weight registers 1.0 ns late; the stage now leaves such a driver as it is. Late clocks there found no site near the lanes' registers (196 to 324 um) and their hold repairs diverged (-2.34 ns). The kept base layout is placed at 0.80 and takes no late clocks.

Kept layouts, the final stage's report (hand-off views' Liberty and extraction, slow corner for setup, fast for hold):

.. code-block:: text

   revision  density  late clocks          setup    hold func  hold shift   DEF sha256, first 16 digits
   base      0.80     none                 -0.594   +0.052     +0.052       6b4ccac49ba4dea8
   k5        0.84     bounded, 20 um free  +0.082   +0.053     +0.035       8e03a2d4dd4c53c3

The layouts were made by ``make r23-finish REV=REV`` at 7 threads from the files of commit a696d2f; commit b0d5b1b then added a target to ``r22/r22.mk``, which the floorplan stage reads, so a later ``make`` lays both out again from the floorplan with the same settings (not repeated here). The base revision's final stage found nothing more to repair after round 3, the second revision's after round 5.

Sign-off
--------

``signoff run signoff/wce_r23.toml -D rev=REV --record`` and ``signoff run signoff/wce_r23_148.toml -D rev=REV --record``, four runs side by side at 4 threads, on the kept layouts:

.. code-block:: text

   design             state when this record was written (14:51)
   wce-r23-base       28 checks ended, failed: slack
   wce-r23-k5         26 checks ended, failed: clocks
   wce-r23-148-base   27 checks ended, failed: none
   wce-r23-148-k5     28 checks ended, failed: clocks

The base revision's 165 MHz run fails ``slack``: setup at the slow corner -0.494 ns, 8 of 14,770 endpoints, from ``u_mac_array.weight_q[6][1]`` to ``u_mac_array.g_lane[6].u_lane.product_q[14]``; every other check of that run that had ended passed, DRC and gate simulation among them. The failing check of the second revision's 148.5 MHz run is ``clocks``, register clock slew at the typical corner, 176.48 ps at ``u_load.wm_wr_data[205]$_DFFE_PP_/CLK``, 1 of 7,019 pins over 150 ps, in both modes; the 165 MHz run of the second revision fails it at the same pin. Setup and hold (``slack``, 36 items) passed in both runs of the second revision and at 148.5 MHz in the base revision.

The project's checks on both kept layouts: the final netlists EQUIVALENT to release 2.3's RTL (``make r23-equiv``), the enable checks of every bench run passed (``make r23-enable-checks``), scan shift flushed 16 chains and the reset check passed. The final-layout check failed on both:

.. code-block:: text

   base  FAIL slow_1p08V_125C func: 3 clock gate outputs above the clock transition limit, the worst 752 ps at u_mac_array.clockgate$_3/GCLK, 250 ps allowed
         FAIL slow_1p08V_125C func: 12 tree buffer inputs above the clock transition limit, the worst 757 ps at clkbuf_0_u_mac_array__0008_/A, 250 ps allowed
         FAIL utilization 82.2 % above the 82.2 % that routed clean
   k5    FAIL slow_1p08V_125C func: 2 tree buffer inputs above the clock transition limit, the worst 305 ps at late_clock_120202/A, 250 ps allowed
         FAIL slow_1p08V_125C func: 1 tree buffer outputs above the clock transition limit, the worst 305 ps at late_clock_020201/X, 250 ps allowed
         FAIL utilization 83.3 % above the 82.2 % that routed clean

Register clock slew at the typical corner (final-layout check): 107 ps (base) and 174 ps (k5); tree at the slow corner, mean insertion and skew: 1.902 and 1.031 ns (base), 1.940 and 0.857 ns (k5).

Not done or not met
-------------------

- Verdicts: SIGNOFF FAIL in all four runs before the pending rows were added: wce-r23-base (28 passed; mutants, slack, faults), wce-r23-148-base (29 passed; mutants, faults; setup +0.180 ns, hold +0.056 ns, 37.02 mW), wce-r23-148-k5 (28 passed; mutants, clocks, faults; setup +0.782 ns, hold +0.033 ns, 38.63 mW); the 165 MHz run of the second revision had not ended. The fault builds take back hunks of the release 1.1 and 1.2 patches, which no longer apply to release 2.3's load unit and top level; fault patches for release 2.3 are not written (rows ``wce-r23-*:faults``).
- The base revision misses 165 MHz (pending row ``wce-r23-base:slack``) and the second revision sign-off's register clock slew at one pin at both grades (``wce-r23-k5:clocks``, ``wce-r23-148-k5:clocks``). Release 2.2's layouts remain the released ones for those grades, with its faults.
- The final-layout check fails on both layouts (clock transition, utilization), as above.
- The mutants check fails in all four runs: 25 of 30 caught against the bar of 26, control mutants passed. Survivors: ``u_ctrl.cfg_clamp_lo`` never reset and an SRAM clock pin inverted (reasons in ``tb/README.rst``), ``u_mac_array``'s ``move_group`` term stuck at 0 and ``move_group == g`` stuck at 1, and ``stream_slot_q >= next_scale_base`` stuck at 0 in ``u_load.stream_waited``, new with the commit-wait mend: no bench chain ends the wait with a burst into slots below the waiting pass's first slot. They have no new test yet; the rows ``wce-r23-*:mutants`` of ``signoff/pending`` hold them open, so that CI's function checks end open rather than failed.
- Not run for release 2.3: the hand-off views (``make r23-handoff``, ``r23-handoff-148``), current density (``check-current``, which reads the sign-off run's IR folder), the power by group, the sustained workload, the pin comparison between the revisions (``make check-r23-pins``; sign-off's frozen check compared each with release 2.0's), and a rebuild of release 2.2's layouts after the final stage's script changed (its new steps are off under release 2.2's settings).
- CI's time with release 2.3's function checks (coverage and mutants on the patched copy of both revisions) was not measured in this session.
- The trials searched one routed database of each revision; every change was made for a cause read in the previous trial, but the kept stage has been run on these two layouts only.
