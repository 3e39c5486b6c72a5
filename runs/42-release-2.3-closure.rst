Release 2.3 closure
===================

The first layouts of release 2.3 (run record *Release 2.3*) missed sign-off in three places besides the bench: the base revision's 165 MHz setup (-0.494 ns), one register clock pin of the second revision at both grades (176.5 ps against 150 ps at the typical corner), and the fault builds, which no longer applied to release 2.3's load unit.
This record covers the fault builds, the bench cases for the surviving mutants, three changes to the final repair stage (``flow/eco_final.tcl``) and the layouts that they gave.

Fault builds
------------

The F1 fault and the release 1.0 load-unit guard were built by taking back hunks of the release 1.1 and 1.2 patches, and the commit-wait mend of release 2.3 had rewritten the lines that those hunks name.
Release 2.3's configurations now plant both in release 2.3's own RTL. F1 drops the commit wait's term from ``burst_unknown``, so that the next header counts as unknown only at the port or in the queue, as in release 1.1. The load-unit guard takes back the release 1.1 patch's load-unit hunks, which still apply, and the top level's port name with them.
Sign-off's faults check (``--only faults``) caught all three faults in both revisions: F1 in ``passes`` (a result mismatch of pass 11), the load unit in ``regport`` (``LOAD_ERROR`` after padding) and the reset bound in ``reset``.

Surviving mutants
-----------------

Sign-off's mutants check had caught 25 of the 30 drawn mutants against the bar of 26 in every run, and 17 of the 20 control mutants. ``r23/bench-2.3b.patch`` adds cases to the ``passes`` run, within the twelve runs of each revision:

.. code-block:: text

   mutant                                                  case                                                     seen on the mutant
   20   'stream_slot_q >= next_scale_base' stuck at 0      six held chains: X held, a scale burst of 2 or 10        pass 91 took its first tile beat at cycle 70908,
        (u_load.stream_waited)                             words into a slot of B, a one-word burst into a free     before the final beat of Y at cycle 71083
                                                           slot, then Y, one kernel of B
   111  '6'(burst_slot) < next_slot_end' inverted          the commit written in a 400-cycle gap inside a scale     pass 102 took its first tile beat at cycle 75975,
        (u_ctrl.scale_conflict, control)                   burst into a slot of the idle engine's next pass         before the final beat of the open burst at 76335
   101  'port_taken && write_ptr == i' inverted for        as 111, with a second burst into the pass's half or      pass 105 took its first tile beat at cycle 78249,
        u_load.entry_header alone (control)                slots right behind the first                             before the final beat of the second burst at 78440

The case that the first reading of mutant 20 suggested, a scale burst into B's slots with Y right behind it, passed on the mutant with gaps of 0, 1 and 2 cycles: the wait ends at the scale burst, but the commit still waits for that burst's writes, whose last one ends in the cycle in which Y's header reaches the port. A one-word burst into a free slot behind the scale burst, which *Interface*, Commit carries along, leaves the mutant a cycle to take the commit in. Each new case failed on its mutant, planted by hand, in both revisions and in both simulators, and every run of the bench passes on the unmutated RTL in both (Verilator at sign-off's settings, 5.4 s for all runs in the base revision and 5.0 s in the second, a build taking 47 minutes under the machine's load).

The two survivors in ``u_mac_array`` (``!op_valid && pending_q[g]`` stuck at 0 and ``move_group == g`` stuck at 1) change only the move of a sum held in the accumulators, and no input holds one. A sum is held when a channel's last step reaches the adders of a drain-bank group that the readout of the channel ahead has not yet freed, which needs the last step less than 11 cycles after that channel's drain grant. Release 2.3's tile admission gives at least 14 cycles where every started channel is granted and at least 12 where one is not (only with ``CIN`` of 4 or more), independently of ``res_ready``, gaps in the tile stream and the mode, and a commit waits for every result of the previous pass. The argument is made by hand over the RTL and written in ``tb/README.rst``; it was not checked by a property checker. A watch bound into the bench for the purpose, and not part of it, saw ``pending_q`` stay clear in every run of both revisions and in 20 more seeds of the stall runs, with 14 cycles the smallest distance found. Both mutants pass the whole bench, as the reason says. The surviving-mutant table of ``tb/README.rst`` now lists the draw's remaining survivors (``cfg_clamp_lo`` never reset, the inverted SRAM clock pin, the two move-logic mutants, and ``port_ready`` never reset among the control mutants), each with its reason. Whether ``u_rescale.scale_next``, a survivor of the ``--seed 2`` draw in release 2.2, still survives that draw was not checked, and the table no longer names it.

Final repair stage
------------------

The base revision's stage had ended at -0.594 ns although its first round started at -0.146 ns. The round's clock-driver sizing took ``clkbuf_0_u_mac_array__0008_``, the root of the branch behind the multiplier lanes' weight clock gate, from buf_4 to buf_8, and the round's legalization, with every other cell held, found room for it only 630 um away, at (625.9, 801.4) against the gate at (219.8, 574.6) and the branch's leaves near x = 220 um:

.. code-block:: text

   stage               clockgate$_3          clkbuf_0_u_mac_array__0008_
   4_cts               211.2 574.6 slgcp_1    201.6 574.6 buf_4
   5_3_eco_rounds      219.8 574.6 slgcp_1    210.2 574.6 buf_4
   6_final (before)    219.8 574.6 slgcp_1    625.9 801.4 buf_8

That gave the gate's output a 752 ps edge at the slow corner, put the lanes' weight registers late and left the product registers at -0.6 ns. In the bounded mode a sized clock driver is now legalized at once, among neighbours that keep 1.0 ns, and keeps its size and place where it would move more than ``ECO_FINAL_CLOCK_MOVE`` (10 um). In the second revision the same rule kept ``clkbuf_leaf_0_u_load__0053_``, which would have moved 809 um, and ``rebuffer1531`` (20 um).

The second revision's failing pin, ``u_load.wm_wr_data[205]``, and a second one, ``u_load.wm_wr_addr[39]``, are registers in the channel between the SRAM rows g0 and g1 whose leaves lie beyond the lower SRAM, 337 to 363 um away, on nets routed to 969 and 1,040 um. Sizing the leaf barely changes such an edge, which the wire's resistance sets. A register clock pin over ``ECO_FINAL_REGISTER_CLOCK_SLEW`` at the slow corner now takes a buffer of its own (buf_4), beside the register or, where the rows there are full (the nearest free site was 183 um away), where neither part of the wire from the leaf exceeds 0.6 of the routed length, if its data and scan inputs keep 0.15 ns of hold and its own paths the setup margin. Release 2.3 sets 0.185 ns, which reads about 145 ps at the typical corner by the ratio of the first layouts (229 ps slow to 174 ps typical). Both pins took a buffer in the first round (174 and 183 um from the register, 476 and 504 um from the leaf), and no pin was over the limit after it.

With the driver held in place, the base revision's stage ended at -0.128 ns, on two paths: the drain banks' ``bank_q[7][22]`` from ``u_drain.bank_free`` through lane 7, and ``u_load.wm_wr_data[99]`` to the data input ``A_DIN[3]`` of ``u_wmem.u_wmem_g1_a``, through a one-drive inverter (``rebuffer2801``, 0.87 ns on 181 fF) and a chain of 15 slew buffers. The rounds' timing repair resized nothing (it leaves the held cells at their size). With ``ECO_FINAL_WEAK_DRIVER_DELAY`` set, a cell of drive 1 or 2 whose own delay on a path under the margin exceeds the limit takes drive 4, legalized in place as above. The base revision sets 0.5 ns and takes the bounded late capture clocks again, which now delay the drain banks' registers.

Trials restarted the final stage on the same routed database at 4 or 7 threads (figures of the stage's timing on the hand-off views' Liberty and extraction, slow corner):

.. code-block:: text

   revision  trial                                         rounds                                        end
   base      driver held in place                          -0.146, -0.128                                -0.128
   base      + late capture clocks                         -0.146, -0.129, -0.157                        -0.157
   base      + drive 4 for weak drivers                    -0.146, -0.144                                -0.144
   base      + both                                        -0.146, -0.006, +0.093, +0.110                +0.110
   base      density 0.84, late clocks, register limit     -0.755, -0.512, -0.357, -0.359, -0.359        -0.359
   k5        driver held, register buffer beside it        -0.195, -0.038, +0.053 ... (one pin left)      +0.058
   k5        + buffer along the wire                       -0.195, -0.038, +0.058, +0.041, +0.048         -0.014
   k5        + weak drivers, late buffers held at once     -0.195, -1.450, -0.422, -0.423, -0.483         -0.410

The second revision keeps its layout without the weak-driver sizing, which was tried there only together with another change and diverged. The trials with the kept settings gave the same rounds as the layouts that ``make`` then made at 7 threads, and the second revision's final stage, run again after the weak-driver step was added, gave the same DEF byte for byte.

Layouts
-------

Both revisions were laid out by ``make r23-finish REV=REV`` at 7 threads from the floorplan, since ``r22/r22.mk`` and the settings had changed. The routed rounds start from the same figures as the first layouts (-0.146 and -0.195 ns).

.. code-block:: text

   revision  density  final stage                                   setup    hold func  hold shift   DEF sha256, first 16 digits
   base      0.80     late clocks, register limit, weak drivers     +0.110   +0.094     +0.060       f0d345471e39f5b8
   k5        0.84     late clocks, register limit                   -0.014   +0.076     +0.038       8107aca314765333

Sign-off's ``slack``, ``clocks`` and ``electrical`` checks, run alone at 165 MHz on these layouts, passed in both revisions: setup +0.188 ns and hold +0.061 ns (base), +0.058 ns and +0.036 ns (k5), register clock slew at the typical corner 106.2 ps and 113.5 ps against 150 ps, every port register within its skew.

The project's checks on both layouts: the final netlists are EQUIVALENT to release 2.3's RTL (``make r23-equiv``), scan shift flushes all 16 chains, the reset check passes, and the outline and all 348 pins equal release 2.0's in each revision (``make check-r23-pins``). The final-layout check fails on both:

.. code-block:: text

   base  FAIL slow_1p08V_125C func: 1 tree buffer inputs above the clock transition limit, the worst 268 ps at clkbuf_leaf_2_core_clk/A, 250 ps allowed
         FAIL utilization 82.2 % above the 82.2 % that routed clean
   k5    FAIL slow_1p08V_125C func: 1 tree buffer inputs above the clock transition limit, the worst 295 ps at late_clock_120192/A, 250 ps allowed
         FAIL slow_1p08V_125C func: 1 tree buffer outputs above the clock transition limit, the worst 295 ps at late_clock_020191/X, 250 ps allowed
         FAIL utilization 83.2 % above the 82.2 % that routed clean

In the base revision the pin is a branch of ``core_clk``'s root, whose driver is of the largest size, as the tree was built. In the second revision it is the input of a register's second late-clock buffer, whose first buffer the legalization of the second moved 274 um (the first buffer is held only after the register's last one). Holding each buffer at once was tried only in the diverged trial above. Both are listed in ``signoff/pending`` (``r23-final-layout``).

Sign-off
--------

``signoff run signoff/wce_r23.toml -D rev=REV --record`` and ``signoff run signoff/wce_r23_148.toml -D rev=REV --record``, four runs side by side at 3 threads each, on the layouts above and the bench of commit 467600d, from 18:10 to 20:00:

.. code-block:: text

   SIGNOFF PASS wce-r23-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS wce-r23-k5: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS wce-r23-148-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS wce-r23-148-k5: 31 passed; not applicable: rebuilt, levels, record

.. code-block:: text

   design             setup     hold      power      IR drop VDD, VSS   mutants, control   coverage lines, branches
   wce-r23-base       +0.188    +0.061    40.55 mW   0.117%, 0.120%     26/30, 19/20       98.8%, 98.4%
   wce-r23-k5         +0.058    +0.036    42.49 mW   0.147%, 0.097%     26/30, 19/20       98.8%, 98.5%
   wce-r23-148-base   +0.862    +0.061    36.98 mW   0.106%, 0.109%     26/30, 18/20       98.8%, 98.4%
   wce-r23-148-k5     +0.732    +0.036    38.62 mW   0.133%, 0.088%     26/30, 18/20       98.8%, 98.5%

The survivors of the draw over all modules are the same in every run: ``cfg_clamp_lo`` never reset, the inverted clock pin of ``u_wmem.u_wmem_g2_b``, and the two move-logic mutants. The control draw differs between the configurations: ``port_ready`` never reset survives in all four, and the queue entry's ``entry_header`` condition inverted is caught by ``passes`` in the 165 MHz runs but survives in the 148.5 MHz runs, which was not analysed. The faults check caught F1 in ``passes``, the release 1.0 load unit in ``regport`` and the reset bound in ``reset``, in every run. An earlier round of the four runs, started on the bench with the mutant 20 cases alone, was stopped after 55 minutes when the cases for mutants 101 and 111 were ready.

After the runs, on the same layouts: the enable checks of every bench run passed in both revisions (``make r23-enable-checks``), and the current density of the supply grid on each 165 MHz run's currents is within the kit's limits, the worst margin 2.7x (base, ``Via3`` at (298.6, 574.6)) and 3.2x (k5).

Not done or not met
-------------------

- The final-layout check fails on both layouts, on one clock pin of each and on the utilization bound (``signoff/pending``, ``r23-final-layout``).
- A control mutant (the queue entry's ``entry_header`` condition inverted) survives the bench in the 148.5 MHz runs, where no case catches it; ``tb/README.rst`` lists it without a reason.
- The reason for the two move-logic survivors is a hand argument over the RTL, not a proof by a tool.
- The weak-driver sizing was tried on the second revision only together with holding each late-clock buffer at once; that trial diverged, and neither change is used there.
- Not run for release 2.3: the hand-off views, the power by group, the sustained workload, a rebuild from a clean clone, and ``signoff run --release``. Release 2.2's layouts were rebuilt by ``make r22-finish`` at commit 0d16de1, with the final stage's script as it now stands, byte for byte (DEF 46d98d1f8a606590 and 3bddda5cb7732cb4).
- CI's time (``make test`` from a fresh clone, 7 threads a revision): 15.7 minutes at commit 25c5fec beside other runs, and 13.6 minutes at commit 1f7ab3c alone on the machine, 5 passed, 0 failed. CI's own machine was not timed.
