Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and reviewed again the same way later. The 5x5 drop was reviewed from the requirements, the plan and the specification of the base revision as built (items K), and the registered SRAM inputs and the SRAM clock branch from the specification and the change itself (items M). Release 1.0 was reviewed from the interface, the specification, the testbench and the base revision's RTL (items E), and its two faults were fixed in release 1.1 by an ECO on the routed release 1.0 layouts. Release 1.1 was reviewed the same way with its patch applied (item F), whose fault was fixed in release 1.2 in metal alone, after the base-layer step that added the spare cells (items P). Release 1.2 was reviewed from its patches, the interface, the specification and the run records of both steps (item G), and release 1.2.1 from its changes, the Commit section against the load and control RTL, and its run records (items H). The compact derivative's floorplan was reviewed by reading, from the specification, its scripts and the LEFs, before its first recorded trial layout (items C). Release 2.0 was reviewed from the Commit section against the load and control RTL with every patch applied, from the cases of release 1.2.2, and from its run records and its builds (items J). The power plan of release 2.1 was reviewed by reading, from its analysis, the table of measures, the new enables, the RTL patch and the flow's scripts, before its first layout (items W1 to W5), and its later changes, the data gating of the accumulators and drain banks and the stage hooks for spare flip-flops and port antennas, the same way (item W6). Release 2.1 was reviewed from its patches, the specification's table of enables, the hooks, the routed repair, the final-layout check and its run records (items L1 to L5), and the plan of release 2.2 from its analysis, the table of measures, the constraints, the sign-off configurations and the flow's scripts, before its first layout (items Q1 to Q9); the late capture clocks of release 2.2's final stage were reviewed after the second revision's layout was signed off, from the stage's script, the layout, its sign-off reports and views and the run record *Late capture clocks in the second revision* (items S1 to S5).
Each row is a failing case that was shown against the plan, with the change made and the test or run that covers it.
No requirement was eased by any fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``res_ready`` registered, a rise shows beat 0 twice and a fall drops beat ``j+1``.
     - serious
     - ``res_ready`` drives the result FIFO's read enable directly. Every other input is registered first.
     - bench: random back-pressure on ``res_ready``, every beat compared
   * - R2
     - ``CIN`` 6, ``COUT`` 4, ``res_ready`` low for 40 cycles: the second output tile overwrites the first in the result stage.
     - serious
     - Result FIFO of two tiles. A drain starts only when the FIFO has room for every tile in flight, so the drain bank, then the accumulators, then ``tile_ready`` hold.
     - bench: long ``res_ready`` low spans in mid-tile and mid-pass
   * - R3
     - ``CIN`` 3, ``COUT`` 24: ordinary back-pressure queues channel ``n+1`` behind the drain, and its first result beat comes 45 or more cycles after its ``tile_last``.
     - serious
     - The first beat of an output channel is held off, see S1 for the final rule.
     - bench: latency runs at ``CIN`` 1 and 3
   * - R4
     - Passes A and B with ``CIN`` 16, ``COUT`` 8 share scale slots. B's burst is held off, B is taken at A's end and runs on A's scales.
     - serious
     - ``SCALE_BASE`` in the pass configuration, alternating 0 and 12 for passes of up to 12 channels. A commit waits for open or held bursts into the new pass's half or slots. Larger passes use the order pass end, scale load, commit.
     - bench: back-to-back passes with loads in flight, ``COUT`` 8 and 16
   * - R5
     - With the pass end at the last ``tile_last``, a held scale burst is released while the final drain still reads slot 0.
     - serious
     - A pass ends with the last result beat of its last tile, counted from ``TILES``. A burst open then runs to ``load_last`` before a pending commit is taken.
     - bench: a held scale burst and a commit waiting on one pass end
   * - R6
     - Toggle-coded commit: ``cfg_rst_n`` alone clears the request toggle and the core sees a new commit; ``core_rst_n`` alone makes the core copy a half-written set.
     - serious
     - Four-phase level handshake, idle at the reset values. The core copies only on request high with its acknowledge low. Shadow writes are held off while a commit is pending.
     - bench: each reset alone and both together in each cycle of the commit handshake, at minimum length, from a random start
   * - R7
     - A one-cycle ``reg_ack``: the CPU lowers ``reg_req`` late, the block repeats the access, a repeated commit cancels itself.
     - moderate
     - Four-phase register port. ``reg_ack`` stays high until ``reg_req`` is seen low.
     - bench: back-to-back register accesses with the request released late
   * - R8
     - 18 lanes reuse each tile channel for two output channels, and the second channel's first result beat comes about 54 cycles after ``tile_last``.
     - moderate
     - ``LANES`` is 9 or 12.
     - trial synthesis record (runs, trial synthesis and the lane count): 9 lanes chosen, 18 never built
   * - R9
     - The kit's Liberty marks both clock-gate cells ``dont_use``, so synthesis infers no clock gates.
     - moderate
     - The mark is lifted for sg13g2_slgcp_1 alone, with the reason in the synthesis script. Whole units are gated through ``wce_clock_gate``.
     - trial synthesis record: 287 clock gates, 5,421 of 6,799 registers gated
   * - R10
     - Counting to the last step's completion gives 144N / (3N + 1), under 48 for every N.
     - serious
     - ``macs_per_cycle`` counts from the first step's issue to ``36 / LANES`` cycles after the last step's issue, exactly 36 with the 9 lanes built (48 with 12).
     - bench: workload run, ``FIGURE macs_per_cycle``
   * - R11
     - No adder cells in the kit: eight parallel 25 x 16 channel multipliers take about 14,000 cells, one shared multiplier breaks the latency limit.
     - serious
     - Four shared 25 x 16 multipliers, four cycles for the channel stage.
     - trial synthesis record by unit (output transform 17,800 cells); workload run, ``FIGURE latency_cycles`` of 34
   * - R12
     - SRAM inputs need 0.85 to 1.08 ns of hold at the slow corner; a 0.3 to 0.5 ns early tap leaves about 400 pins short.
     - moderate
     - SRAM clock pins tapped near the root, about 1 ns ahead of the register sinks, with hold delay cells for what remains.
     - run record *SRAM inputs from flip-flops and a designed SRAM clock branch*: SRAMs 1.0 to 1.5 ns ahead at the slow corner, hold into every SRAM input +0.31 ns (slow) and +0.14 ns (fast), setup into them +2.6 ns; ``make check-final`` at every corner and mode
   * - R13
     - 15 um2 a cell understates the standard-cell area: the scan flip-flops alone take 72% of it.
     - moderate
     - Outline estimate at 19 um2 a cell, replaced by the first synthesis.
     - outline derivation in the specification (Floorplan), from the trial synthesis
   * - R14
     - The lowest band cannot hold the rescale and output transform (484,000 um2 needed, 294,000 um2 available).
     - moderate
     - The band holds only the port registers, tile and load assembly and the result FIFO. The rescale and output transform sit above the scale SRAM.
     - placement density map of the first placed floorplan (first placement record)
   * - S1
     - ``CIN`` 3, a gap of ten cycles after a channel's eighth beat: the next channel's first beat is spaced 18 cycles from this one's first beat, so it reaches the drain bank 9 cycles early and its latency is 45 (51 at ``CIN`` 1).
     - serious
     - Channels are spaced by their last beats: the first beat of channel ``n+1`` is taken no earlier than ``19 - 3*CIN`` cycles after the last beat of channel ``n``.
     - bench: latency runs at ``CIN`` 1 and 3 with random ``tile_valid`` gaps
   * - S2
     - A core reset alone while a commit is pending and its burst is open: the request stays high in ``cfg_clk``, and after the release the idle core takes it on half-loaded kernels. A reset that removes the acknowledge before ``cfg_clk`` sees it lets one commit be taken twice.
     - serious
     - The core's reset state is synchronized into ``cfg_clk`` and clears the request there. After its reset the core takes no commit until it has seen the request low. The minimum reset length covers both.
     - bench: core reset alone in each cycle of the commit handshake
   * - S3
     - A register reset alone clears the request and the shadow set at once, while the core's synchronizer still shows the request for two cycles. A pass end in that window copies a cleared set.
     - serious
     - The shadow set has no reset, and is stable while a commit is pending, so a copy in that window takes the complete set from before the reset.
     - bench: register reset alone in each cycle around a pass end with a commit pending
   * - K1
     - The result FIFO credit, counted in beats, falls by two for each grant and rises by one for each beat taken. A 5x5 tile leaves in one beat, so a 5x5 pass of four tiles hangs, and a 3x3 pass after a short 5x5 pass breaks the latency limit (46 cycles).
     - serious
     - A 5x5 grant takes one credit. The interface gives the FIFO depth in tiles for each mode (two 3x3 tiles or four 5x5 tiles).
     - bench ``kernel5`` run: a 5x5 pass of six tiles, and 3x3 passes right after 5x5 passes of one, two and three tiles at latency 34 and 36 multiply-accumulates a cycle
   * - K2
     - The 3x3 output rows issue at edge 26, once ``R`` row 4 is summed. Column 5 of ``AT5`` is not zero for row 1, so with ``R`` zero but ``R[5][0]`` = 1000 an early 5x5 issue gives ``Y5[1][0]`` = 0 instead of 1000.
     - moderate
     - The 5x5 rows issue at edge 29, the channel stage ends at 33 and the beat is offered at 34, so the latency stays 34.
     - bench ``vectors`` run on the ``row5`` case (scales zero outside ``R`` row 5); latency of 34 over every 5x5 tile in the ``kernel5`` run
   * - K3
     - The floorplan check held the second revision to 55 +- 1.5% utilization, so an honest drop of fewer than about 1,760 cells would fail it and invite padding.
     - moderate
     - The check reports the second revision's figure against the planned 55% and fails only above a routable ceiling of 58%. The specification takes the drop's growth from the built base.
     - ``make check-floorplan REV=k5``: 52.4% on the final netlist, and a failure when the ceiling is set below it (run record *Both revisions through the flow, and their violations by class*)
   * - M1
     - A core reset that falls just after a write edge cleared the SRAM address and write data inside the macro's hold window (0.85 and 1.08 ns at the slow corner) while the strobes had met theirs, so the write could land on another word, which a core reset must keep.
     - moderate
     - The SRAM pin address and the weight write buffers have no reset; only the strobes do. The interface states that the word being written when a core reset falls may hold any value.
     - by reasoning on the macro's hold windows; zero-delay simulation cannot show it, and no test covers it
   * - M2
     - A burst whose last beat was taken up to four cycles before a core reset can lose its last words, which the interface did not state.
     - minor
     - The interface states that such a burst may be partly written.
     - interface, section Resets; no test
   * - M3
     - During a scale burst ``load_ready`` stays low for two or three cycles while each drain reads the scale SRAM in its last cycles, where the interface promised single cycles.
     - minor
     - The interface allows up to three cycles in a scale burst.
     - interface, section Load stream; no test measures the length of these gaps
   * - M4
     - 40 of the 352 SRAM read-data pins reach their capture registers through placement buffers (0.84 ns at worst), against the specification's claim of nothing between.
     - minor
     - The specification states it, and the read path's margin rests on the SRAM clock lead, which sign-off's setup check covers at every corner.
     - sign-off, slack: read paths +0.77 ns at the slow corner (run record *SRAM inputs from flip-flops and a designed SRAM clock branch*)
   * - E1
     - ``CIN`` 2, ``COUT`` 8, ``TILES`` 4 running, a ten-word scale burst into unused slot 12 during a drain: the drain reads the scale SRAM every other cycle, so the last word is written up to 10 cycles after the final beat, and a core reset 6 cycles after that beat loses it. The interface allowed five cycles, and the bench forgot every word of the 24 cycles before a reset, so no run could see it.
     - serious
     - No RTL change. The interface states the bounds that the design keeps, 6 cycles after a kernel burst and 10 after a scale burst, derived in the specification from the queue depth and each memory's read pattern. The bench forgets only the words within those bounds.
     - bench ``reset`` run: a core reset 2 to 14 cycles after the final beat of scale and kernel bursts at 20 and 8 start cycles, each followed by a pass on the burst's words without reloading (losses seen up to 9 and 3 cycles); it fails with the bound of five cycles (sign-off fault ``release_1_0_reset_bound``, run record *ECO of release 1.1*)
   * - E2
     - A kernel burst with ``HALF`` 1, ``FIRST`` 20 and six payload beats: the sixth beat completes words 6 and 7, which overwrite bins 0 to 11 of kernel 21. With ``FIRST`` 127 the words were dropped and ``LOAD_ERROR`` set, where the interface says the bytes are ignored.
     - serious
     - A kernel's six words are held in the write buffers until the kernel is whole and then written together; a partial kernel at the end of a burst is dropped without ``LOAD_ERROR``. Made as a functional ECO on the routed release 1.0 layouts of both revisions (release 1.1). Kernel loads take up to 1.33 cycles a payload beat during a full-rate pass instead of 1.00, first to last payload beat of a 128-kernel burst.
     - bench ``regport`` run: bursts of one to four kernels with one to four beats of padding, the last whole kernel at 126 or 127, ``LOAD_ERROR`` read after each, and a pass on kernel 127 after each; it fails on release 1.0 (sign-off fault ``release_1_0_load_unit``); ECO and sign-off in run record *ECO of release 1.1*
   * - F1
     - ``HALF`` 0, ``SCALE_BASE`` 0, ``COUT`` 8 running, burst X of scales into slot 3 and burst Y of kernels into half 1 sent back to back, and a commit of ``HALF`` 1, ``SCALE_BASE`` 12, ``COUT`` 8: X's payload is held off, so Y's header never reaches the port before the pass ends, and the commit is taken with half 1 unloaded. Every result of the pass is wrong, and no status bit shows it.
     - serious
     - While a burst whose payload the running pass held off is open, and until the next header reaches the port, a pending commit waits, whatever the held burst touches. One flag register in the load unit, on the free-running core clock. The interface states the rule once, with the gap at the source that ends the guarantee. Made in metal alone from the spare cells (release 1.2).
     - bench ``passes`` run: the case above and the same with X a kernel burst into half 0, each checking the pass's results against Y's kernels and its first tile after Y's final beat; both fail on release 1.1 and on the base-layer step (sign-off fault ``release_1_1_commit_order``); run record *Release 1.2, metal-only step*
   * - P1
     - A fix after base-layer tapeout needs cells in reach of the logic that it changes: with no spare cells, F1 or a change of release 1.1's size would need new base layers.
     - moderate
     - 71 groups (70 in the second revision) of 14 spare cells with their own tie cells, on a 210 um grid with a second grid in the control, load and register units and one group at each SRAM's pins, so that every cell lies within 150 um of a group. Spare flip-flops are clocked and on the scan chains.
     - run record *Release 1.2, base-layer step*: farthest cell 147.9 um (147.3 um) from a group, 43 (38) groups near the load and control units
   * - P2
     - A metal-only change that the router makes by rerouting neighbours, or by adding buffers or diodes, changes the base layers or more of the metal than the fix.
     - moderate
     - The metal-only step connects spare cells only, routes the touched nets with every other net held as fixed wiring, and fails on any change of a cell, of the fill or of another net's wires. Antennas are repaired by layer jumpers, never by diodes.
     - sign-off ``frozen`` with ``base_layers``, and goals of no cell added, removed, moved or resized, in run record *Release 1.2, metal-only step*
   * - G1
     - ``HALF`` 0 and slots 0 to 7 running, a commit of ``HALF`` 1 and slots 12 to 19, and bursts X1 (scales into slot 3, held off), X2 (scales into slot 4) and Y (kernels into half 1) sent without gaps: the commit is taken once X2 is decoded, before Y's header, and the new pass runs on the old kernels of half 1, where the bench notes promised that it follows Y. With X held and then the new pass's kernels and two of its scale bursts without gaps, the engine waits for the last of them, where the interface forbade that order. The rule was written three ways, and none matched the engine.
     - moderate
     - No RTL change. The interface states the rule once, in section Commit, as the engine keeps it: the wait carries along a chain of bursts sent without gaps behind the held one while each burst touches the new pass's half or slots, and ends at the first burst that touches neither or at a gap at the source. The table of cases gives the outcome only, and the bench notes agree (release 1.2.1).
     - bench ``passes`` run: the chain case (the new pass starts after the last of its three bursts and gives their results), which fails on release 1.1 and on the base-layer step (sign-off fault ``release_1_1_commit_order``), and the X1, X2, Y case, in which the new pass starts before Y's header and Y's payload is held off until the new pass ends; run record *Release 1.2.1*
   * - H1
     - The limit case of G1 with X2 a header-only or one-word scale burst: Y's header is taken in the cycle in which X2 is decoded, so the commit waits for all of Y and the new pass runs on Y's kernels, where the interface said that X2 ends the wait and the pass runs on half 1 as it was.
     - serious
     - No RTL change. The interface states the limit that the engine keeps: a burst that touches neither ends the wait only with two or more payload beats, and a shorter one is carried along (release 1.2.2).
     - bench ``passes`` run: the limit case with X2 of 0, 1 and 2 payload beats, each checking the outcome that the interface gives; seen to fail with the limit set to 1 or 3, and all three fail on the base-layer step's load unit; run record *Release 1.2.2*
   * - H2
     - X held off, the new pass committed, and a gap of one or two cycles at the source before Y, the new pass's kernels: ``load_ready`` falls and rises again on its own, so Y's header is taken as with no gap, the commit waits for Y and the pass runs on Y's kernels, where the interface said that a gap ends the wait. The review expected a longer gap after a held kernel burst; the bench found three cycles after both kinds.
     - serious
     - No RTL change. The interface gives the shortest gap that ends the wait, three cycles of ``load_valid`` low after the final beat, after a kernel burst and after a scale burst (release 1.2.2).
     - bench ``passes`` run: gaps of 1, 2 and 3 cycles after a held scale burst and after a held kernel burst, each followed by Y and checking the outcome that the interface gives; seen to fail with either limit set to 2 or 4; run record *Release 1.2.2*
   * - H3
     - The extraction's open item stood under a sign-off-style key that no check has, and its evidence rested on comparing the two extractions, with no calculation from the rules.
     - moderate
     - A project row keyed by the check that stands in (``handoff-timing``) with the correlation miss and its figures, each view's verdict printed beside its difference from sign-off, and a hand calculation of a via enclosure and of a wire over a cell's Metal1 from the rules file, which supports the router's extraction.
     - ``make r12-handoff`` (fails on a negative view slack, seen); run record *Hand-off parasitics against sign-off's*
   * - C1
     - The derivative's layout rules passed no RTL file list to the layout's make, so it synthesized release 1.0's RTL into the derivative's netlist folder before the floorplan: the layout lacked the changes of releases 1.1 and 1.2, and ``ID[15:8]`` read 0.
     - serious
     - The layout's make gets the patched copy's RTL files, and each trial starts from the derivative's synthesis stamp, so it never synthesizes again. The three layouts made before the review were discarded.
     - netlists checked for the release field's cells after the fix; run record *Compact outline trials*
   * - C2
     - The floorplan check failed every row within 20 um of an SRAM, which the derivative's 10 um keep-out leaves, and never checked the deeper keep-out at the pin edges.
     - moderate
     - The check takes both depths from the floorplan, needs a placement blockage over each pin edge and fails a legalized cell within either.
     - ``make compact-check-floorplan`` on all trials; seen to fail on a cell moved into a pin-edge keep-out and on a floorplan without the blockages (run record *Compact outline trials*)
   * - C3
     - One utilization ceiling of 63% for every trial failed the smaller outlines by the specification's own table, whose cell area was that of an earlier netlist.
     - moderate
     - The cell area is measured on the derivative's netlist, each trial has its own ceiling and density, and the table gives the measured figures.
     - ``make compact-trials``; seen to fail with a ceiling one point below the figure
   * - C4
     - The derivative's flow placed no spare cells and no decap, which the area derivation counted and release 1.2 carries.
     - moderate
     - Spare groups by release 1.2's plan from placement, spare flip-flops on the register tree, decap in the fill and stubs on the release field, by hooks of the derivative's flow.
     - finish stage's checks of the groups, the spare flip-flops' clocks and the stubs; 61 groups and every cell within 148.1 um of one in the base revision (run record *Compact derivative closure*)
   * - C5
     - The pin-edge keep-outs ended 20 um from the macro, off the row grid, which left seven rows partly blocked (9,900 um2 that the placer counted free) and 37.8 um of whole rows in the channel where 39.4 um was stated.
     - minor
     - The keep-out's far edge goes out to the next row boundary, and the specification states the whole rows.
     - floorplan DEF of every trial: every blockage edge on the row grid
   * - C6
     - The ceiling trial of 1688 x 1125 um was 1.50044:1, which the check's tolerance of 0.001 let through.
     - minor
     - The ceiling trial is 1687.5 x 1125 um, and the check holds the die to exactly 3:2.
     - floorplan check: fails on 1688 x 1125, passes on the trials
   * - C7
     - The trial rule laid out the base revision only, whose utilization is the lower.
     - minor
     - The rule runs every trial for both revisions.
     - ``make compact-trials``: six trial layouts
   * - C8
     - The only feed-point file was that of the 1806 x 1204 um layout, whose points miss every compact stripe and partly lie off the die.
     - minor
     - The derivative gets its own feed points from its layout (``make compact-feed-points``), in its own sign-off configuration.
     - sign-off ir on the derivative: 0.156% (base) and 0.150% (second), run record *Compact derivative closure*
   * - C9
     - The specification stated about 120 signal pins for a weight SRAM (the LEF has 266 on Metal2), a saving of 40,000 um2 by the narrow keep-out (26,000 um2 of whole rows), 13 free tracks between south pins (12 at some gaps of the smallest outline), one west pin pitch for all outlines, and g0 flush with the core top (2.18 um below it).
     - minor
     - The figures are corrected from the LEF and the floorplan logs.
     - specification, Compact derivative
   * - J1
     - ``HALF`` 0 and slots 0 to 7 running, X (kernels 0 to 7 of half 0) held off, a commit of ``HALF`` 1 and slots 12 to 19, Y1 (two scale words into slot 12) straight behind X, and Y2 (the new pass's kernels into half 1) after ``load_valid`` has been low for three cycles: Y1's header waits in the queue for X's last kernel writes, so Y1's scale write is still pending in the third cycle after its final beat, Y2's header is taken at the next edge, and the commit waits for all of Y2 and the pass runs on Y2's kernels, where the interface said that three cycles after any burst's final beat end the wait. The release 1.2.2 cases put the gap only straight after the held burst.
     - serious
     - No RTL change. The interface gives four cycles as the gap that ends the wait after a burst that the wait has carried along, the longest over the kinds and lengths of that burst, keeps three after the held burst, and states that a gap of one to three cycles after a carried burst may end the wait or carry it along (release 2.1).
     - bench ``passes`` run: the case above with gaps of 3 and 4 cycles, and the same with Y1 four kernels into half 1, the four-cycle cases checking that Y2 is held off and the pass runs on half 1 with Y1 alone, the three-cycle cases that the pass follows Y1 and runs on one whole order; each seen to fail on a bad input; run record *Commit gap after a carried burst*
   * - J2
     - Release 2.0's second revision fell from +0.519 ns at global routing in the outline trial to +0.158 ns there, +0.136 ns at sign-off and +0.022 ns on its views, and the records gave the smaller outline as the cause, left the trial's second revision out of the closure table and did not break down the views' 113.8 ps.
     - serious
     - The cause was measured: the repair of the global-routing stage moved 1,186 cells of the input transform's region by more than 5 um (the trial 106), and the worst path runs 921 um from cell to cell against 454 um, with no spare cell on it. The views' gap is split by part of the extraction, the via enclosures and the cells' Metal1 being 63 of the second revision's 113 ps and all of the base revision's 43 ps. The README and the closure record are corrected and the table has the trial's column.
     - run record *Second revision's margin in the compact derivative*
   * - J3
     - The specification's table of spare cells, decap and stubs, the integration notes' clock table, the drop at three strap pitches, the power by group and the fast and default-activity current density of the derivative appeared in no run record, although the specification cited the closure record for them, and the 72 ps clock slew of the README and the integration notes was shown by no record beside sign-off's 68.6 and 67.9 ps.
     - moderate
     - Each figure is given with its command, commit and report lines, and each clock slew with the check that reads it (the final-layout check's worst register clock pin at the typical corner, and sign-off's clock check). The specification, the integration notes and the README cite the new record. The cell movement of 197 um has no report and is listed as unrecorded.
     - run record *Figures of release 2.0*; ``make compact-power-groups`` repeated on the release build's inputs, the same tables
   * - W1
     - The power recovery after routing stopped at its first power report (two corners loaded, no scene named), and with that mended it changed no cell, because it locked every placed cell first. Without the lock it resized 1,108 cells of release 2.0's base layout, took setup from +0.255 to +0.095 ns below the 0.1 ns margin with nothing to repair it, and saved about 0.1 mW.
     - serious
     - The measure is dropped: the saving is a fifth of the 0.5 mW planned and costs the hand-off margin. The flow has no power recovery stage.
     - run record *Power analysis of release 2.0 and the plan of release 2.1*, table of measures
   * - W2
     - Synthesis spreads an inferred enable over gates of about six flip-flops, so the enables gave about 180 new gates, not 18, at about 4.2 uW each (0.75 mW), which the table of measures left out.
     - moderate
     - The output transform's three channel stages, clocked on one cycle in fourteen, take one explicit gate each with their tree behind it (389 gates in all), and the table counts the new gates' power.
     - synthesis of both revisions (389 gates); run record *Release 2.1 closure*, measured saving by measure
   * - W3
     - The tree measure counted the net switching of the leaves' loads, which a smaller leaf buffer does not save, and counted the leaves that the enables stop as well: at most 0.49 mW, not 0.9 mW.
     - moderate
     - The estimate is 0.3 mW, and the total is restated.
     - run record *Power analysis of release 2.0 and the plan of release 2.1*
   * - W4
     - The enable of the load port's data took the ``load_valid`` input straight into a clock gate, against the interface's rule that every input but ``res_ready`` is registered before any logic, and the gates' clocks arrive up to 0.82 ns before the port registers'.
     - moderate
     - The enable is ``load_ready`` alone, a register of the unit, still exact; the saving falls from 0.33 to 0.18 mW.
     - bench with the enable checks; sign-off's timing
   * - W5
     - The planned tree settings were not in release 2.1's settings file, and a ``CTS_BUFFERS`` given on make's command line would not redo the layout.
     - minor
     - The leaf drivers' setting is release 2.1's default and part of its settings file, which the floorplan's stamp reads; the flow sets no tree buffers of its own.
     - ``build/r21/pnr-REV/settings.txt``
   * - W6
     - The hook that moves spare flip-flops to a near leaf took any free-tree leaf with room, some of which drive clock gates or tree buffers, and fed a spare's own leaf buffer from any net of the free tree, up to a trunk net beside the root: ``spare_5_flop0`` (k5) arrived 0.70 ns and ``spare_58_flop0`` (base) 0.91 ns before the registers' mean at the slow corner, and two base spares 0.39 ns after it, so a metal fix using one would lose that much hold or setup.
     - moderate
     - A spare keeps or takes only a leaf whose sinks are all flip-flops, and its own leaf buffer is fed only from a net that feeds such leaves, so it is clocked at the registers' level of the tree.
     - ``make check-final`` on both release 2.1 layouts: the spare flip-flops' arrival against the registers' mean, in the run record *Release 2.1 closure*
   * - L1
     - The power workload is idle a fifth of the time (k5 18.2%) and never loads while it computes, where the engine is built to load the next pass's half while it computes on the other, so the 40 mW holds only on that workload; about 8 mW is drawn in every cycle.
     - serious
     - A sustained workload in a bench patch of its own: back-to-back passes, the next pass's kernels and scales loading during the current pass, no idle cycle. Its timeline and its power at the typical corner are given for releases 2.0, 2.1 and 2.2 beside the sign-off workload's, with the static drop and the current density on its activity. The locked power goals stay on the sign-off workload.
     - run record *Sustained workload*
   * - L2
     - The second revision's views read +0.016 ns on ``u_load.port_ready`` to ``u_load.load_ready``, a path that the routed repair's last report did not name, and nothing timed the layout after the repair's last stage; the README said that the repair could not lift the path.
     - serious
     - Traced: the path lost 0.683 ns in the first routed round to the coupling of that round's new wires and was unchanged from round 5 on, the last stage included; the routed stages time with the kit's Liberty, on which other paths read worst. The README and the open row are corrected. Release 2.2's flow ends with a final stage that repairs and times the routed block on the views' Liberty and extraction after every stage that moves, sizes or routes a cell.
     - run record *Final repair stage*: the stage's report equal to the views within 4 ps on register paths, and the path before and after each round
   * - L3
     - Release 2.1's floorplan check ceiling was raised from 73.5% to 75% to fit the result, so the check could not fail on the release it was set for, and the second revision kept 0.3 points of headroom that no document stated.
     - serious
     - The ceiling is derived in the specification (Release 2.2, Utilization ceiling) from the densest final share that routed clean and the largest growth of the derivative's layouts, 74.7%, before release 2.2's first layout, and kept; the integration notes state each release's headroom. Release 2.2's final-layout check also fails above the densest share that routed clean.
     - the floorplan check failing on release 2.1's second revision at a ceiling of 74.5% (74.7% placed), recorded in the run record *Release 2.1 at 165 MHz, and the measures of release 2.2*
   * - L4
     - The clock gates' clock pins rose from 169 to 267 ps at the slow corner from release 2.0 to 2.1, and no check judged them or the gates' outputs; sign-off judges register clock pins at the typical corner alone.
     - moderate
     - Release 2.2's constraints set a transition limit of 0.25 ns on every clock pin of both trees, the final-layout check measures every pin of the trees at each corner by kind and fails above the limit, the tree stage sizes up the driver of any tree pin above 0.16 ns by the placement's estimate, and the final repair stage any above 0.25 ns.
     - ``make check-final``: release 2.1's tables by pin kind and corner, and the check failing on release 2.1 under the 0.25 ns limit (run record *Clock transition at every pin of the clock tree*)
   * - L5
     - The README gave 95% of control mutants for release 2.1 with no run behind it.
     - moderate
     - Sign-off's mutant check was run on release 2.1 of both revisions.
     - run record *Mutants of release 2.1*: 19 of 20 control mutants and 26 of 30 in all, in each revision
   * - Q1
     - The 0.25 ns clock transition limit of release 2.2's constraints is judged by nothing: on release 2.1's base revision a clock gate's clock pin reads 264 ps at the slow corner, and the timer's slew check, which sign-off's electrical check runs, reports no violator even with the clock-path limit at 0.05 ns; the tree builder aims at register pins alone, and the last stage sized only drivers of register clock pins.
     - serious
     - The final-layout check measures every pin of both trees at each corner and fails above the constraints' limit (item L4), the tree stage sizes up the driver of any tree pin above 0.16 ns by the placement's estimate, and the final repair stage any above 0.25 ns. Sign-off's check of the limit is listed as open in ``signoff/pending`` with a reason that starts with 'tool:'.
     - ``make check-final`` failing on release 2.1 under the limit; release 2.2's table by pin kind (run record *Release 2.2 closure*)
   * - Q2
     - The plan's expected gains did not add up to +0.100 ns on the views: at the tree stage of release 2.1 (6.734 ns less 0.674) the worst endpoints of the input transform, the load port, the output transform, the MAC array, the result port and the tile input already read -0.279 to -0.025 ns, so holding the cones together could not close them alone; and the fallback of pipelining the column adders adds a cycle, which the locked bench's latency check (34 exactly) fails.
     - serious
     - The first layout with every measure is the trial that gives the per-class table; the fallback must keep every cycle of release 2.1 (the locked bench holds the latency at 34), so a cone that stays short is mended without moving a stage.
     - run record *Release 2.2 layouts*, the per-class table of each layout
   * - Q3
     - One capture clock gate served both SRAMs of a weight group, 400 to 1,000 um apart, so a band at each SRAM's pins could hold the gate for one half only.
     - moderate
     - One gate for each SRAM with the group's enable (``wce_wmem``, release 2.2 patch), cycle for cycle as release 2.1, placed in its SRAM's band.
     - bench and the enable checks on release 2.2; equivalence of the final netlists with the patched RTL
   * - Q4
     - The stamps did not follow release 2.2's constraints: synthesis stamped ``constraints/wce_common.sdc`` where release 2.2 sources its own, an exported ``CORE_PERIOD`` changed the synthesis clock with no stamp changing, and the source stamp did not read the make include that edits the design files.
     - moderate
     - The synthesis stamp reads the common file beside the given constraints, synthesis and layout run with ``CORE_PERIOD`` unset, and the source stamp reads ``r22/r22.mk``.
     - ``make -n`` after an edit of each file
   * - Q5
     - The utilization ceiling mixed measures (the detailed placer's row fill against the floorplan check's share), took synthesis's growth as a share of the area with the SRAMs (0.45 for 0.65 points), and averaged the growth wrongly, so the second revision would have started above its ceiling.
     - moderate
     - The ceiling is restated in the floorplan check's own measure, 82.2% less the largest growth 7.5 points, 74.7%, and the final-layout check of release 2.2 fails above 82.2%.
     - specification, Release 2.2, Utilization ceiling; the floorplan check on release 2.2 (74.4% in the second revision)
   * - Q6
     - "The synthesized buffers removed before the floorplan check" could be read as every buffer of the database the check reads, which would take the port buffers, the scan buffers and the buffer of ``test_mode`` with them (2,806 buffers in a trial).
     - moderate
     - The buffers are removed by name after the first global placement and before the chains are stitched and the ports buffered, those on a net of a port kept, and dont_touch cells stay.
     - the floorplan check's census of release 2.2 (1,227 and 1,394 buffers removed); sign-off's port buffer item
   * - Q7
     - A reset tree frozen after placement gets no repair after routing, so a long net of it could break sign-off's slew or capacitance limit.
     - moderate
     - The tree is dont_touch (the repairs rebuilt it into a chain otherwise), with buffers sized for their groups, and sign-off's electrical check judges its nets as any other.
     - sign-off's electrical check on release 2.2
   * - Q8
     - ``make r22-analysis`` did not repeat the synthesis at 165 MHz, the path reports or the SRAM pins' figures of the analysis record.
     - moderate
     - The target repeats all of them.
     - ``make r22-analysis REV=k5``
   * - Q9
     - The interface and the specification still gave ``core_clk`` as 148.5 MHz and did not name release 2.2.
     - minor
     - Both name the 165 MHz grade.
     - *Interface*, Ports; specification, Clocks and resets
   * - S1
     - The integration notes gave the late registers' clocks as 0.12 to 0.41 ns after their leaf, the stage's estimate before routing; at sign-off's slow corner they arrive 0.12 to 0.77 ns after the other registers of their leaf (``u_in_xform.x_q[0][8][14]`` 0.770 ns, five more above 0.41 ns).
     - minor
     - The integration notes, the specification and the README give the routed figures, and the estimate only beside it.
     - the figures recomputed from sign-off's database and extraction, and the final-layout check's latest register (2.832 ns against 2.221 ns without the late ones)
   * - S2
     - The stage's limit (``ECO_FINAL_USEFUL_SKEW``, 0.4 ns) holds for one round's estimate before routing, not for a register's total: each buffer is judged with the register's new nets unwired and the buffer at the register, the legalizer then moves it up to 427 um, a register can be delayed again in a later round (``product_q[14]`` of lane 1, in rounds 1 and 2), and the loop stops on the buffer that passes the aim (``half_q[8][3]`` needed 0.047 ns and got 0.117 ns). The room that the register's own paths keep is judged on the same estimate, so on another layout a register could be pushed past its own margin after routing; here they keep at least +0.51 ns at sign-off.
     - moderate
     - Release 2.2's layouts keep the stage as it is. Release 2.3's bounded stage (``ECO_FINAL_USEFUL_SKEW_BOUNDS``) keeps each register's total within the limit over all rounds, legalizes each buffer at once, times its new wire as a load and takes it out beyond 150 um; the room is still judged before routing.
     - the final stage's log of release 2.3's second revision: ``u_load.wm_wr_data[183]`` given no more in round 3 with 0.407 ns spent; 24 registers without a site within 150 um left alone (run record *Release 2.3*). No test of the flow script itself
   * - S3
     - The stage picks any register data pin under the margin: one whose worst path is bounded by ``set_max_delay -ignore_clock_latency`` (the ``cfg_clk`` crossings), a synchronizer's first stage, an SRAM capture register or a port register would take up to four buffers with no gain, or lose resolution time, or move a port register against sign-off's port skew limit. Two buffers put on ``u_ctrl.cfg_cin[7]`` in a scratch session moved its clock 0.21 ns and its slack from +2.785 to +2.762 ns. No such register was under the margin in release 2.2.
     - moderate
     - Release 2.3's bounded stage skips port registers (a path from the clock pin to an output), crossings (the worst path into the data pin starts in another clock) and synchronizer stages. It does not stop a register whose slack stops rising.
     - the final stage's log of release 2.3's second revision: ``u_tile_in.tile_ready``, a port register, skipped in every round; no crossing was under the margin, so the ``cfg_cin[7]`` case was not met on these layouts
   * - S4
     - The stage does not look at hold when it picks a delay, and leaves the rounds after it to repair the hold that it takes from the register's data and scan inputs; in one trial that repair diverged (-0.271 ns setup, -0.107 ns hold), and in the kept run round 2 opened at -0.141 ns of hold. The script's comment gave the inputs' 0.14 ns of hold as if it were checked.
     - moderate
     - Release 2.2's kept layout holds +0.049 ns at sign-off's fast corner (scan input of ``half_q[4][2]``) and +0.070 ns at the late registers' data pins, with the stage as it is. Release 2.3's bounded stage bounds each delay by the hold at the register's data and scan inputs less the hold margin.
     - release 2.3's bounded stage bounds each delay by the hold at the data and scan inputs less the hold margin (the log gives it for each register skipped); a layout's scan inputs still lost 0.233 ns of hold where a later legalization moved the buffers, which the stage now prevents by holding accepted buffers in place (run record *Release 2.3*)
   * - S5
     - The README gave the second revision's skew without the late registers as 0.406 ns under sign-off's clock check; that figure is the router's extraction, and sign-off's sinks read 0.415 ns (1.836 to 2.251 ns).
     - minor
     - The README and the integration notes give both with their sources.
     - the figures recomputed from sign-off's database and extraction
