Hand-off timing models and the bench across simulators
======================================================

Two probes on the release 1.2 build of the clean clone (commit 5d5daf9, run record *Release 1.2*), both in a scratch folder outside the repository. Neither changed a layout, a netlist or a figure of the release.

Timing models: corners and the driving cell
-------------------------------------------

A block's timing model can go wrong in two known ways: with several corners loaded in one session, the fast model gets the slow corner's clock-to-output; and the model can count the driving cell that the constraints set on the clock port into every arc.

``flow/handoff_lib.tcl`` writes each model in a session of its own, with only that corner's Liberty and SPEF loaded (``flow/handoff.mk`` passes ``CORNER`` to each session). The three models of the base revision give ``core_clk`` to ``tile_ready`` at the smallest slew and load as 2.835 ns (slow), 1.762 ns (typical) and 1.168 ns (fast), so the fast model carries the fast delays.

The hand-off constraints set ``set_driving_cell -lib_cell sg13g2_buf_4`` on every input, the clocks included. The fast model of the base revision was written twice in the same way as ``flow/handoff_lib.tcl`` writes it (``read_db`` of ``build/r12/pnr-b-base/6_final.odb``, ``read_spef`` of the fast hand-off SPEF, ``read_sdc``, ``write_timing_model``), once from ``wce_func.sdc`` and once from a copy of it without the ``set_driving_cell`` line. The two files were byte-identical (``cmp``), so the models count no driving cell into their arcs.

The same session then timed ``core_clk`` to ``tile_ready`` with ``set_input_transition 0`` on ``core_clk`` and no external load:

.. code-block:: text

   constraints                      arrival at tile_ready, rise
   wce_func.sdc                     1.26537 ns   (the driving cell's delay on the clock port is kept)
   without set_driving_cell         1.22625 ns   (0.83942 clock network, 0.26297 clock to Q, 0.12376 output buffer)
   fast model, first table entry    1.16786 ns

The difference between the second line and the model is the constraints' late derate of 1.05 on cells and nets (1.22625 / 1.05 = 1.16786): the models are written at the nominal delays, and the chip applies its own derates to them. The driving cell on the clock port costs 39 ps in the block's own reports, as in sign-off's, and nothing in the models.

The bench across simulators
---------------------------

The run ``passes`` with seed 4 on the release 1.2 base revision's RTL passed in the simulator and in Verilator (the sign-off command's bench run), but the two logs differ after the first line: 2,031 against 2,109 cycles of held-off payload, and different cycles for the two-burst cases. Each simulator repeats its own run exactly (two runs in each, logs compared).

A copy of the bench that printed the handshake signals at every rising edge of both clocks showed the two simulators equal up to 414 ns, and first apart at 421 ns, in ``res_ready``. The bench turns the result sink random at 398 ns (``set_sink_random``). From then on, three processes at the falling edge of ``core_clk`` draw from the bench's one generator in the same time step: the tile source and the load source for their idle data, and the result sink for ``res_ready``. SystemVerilog leaves the order of those processes to the simulator, so the same numbers can go to different processes. A copy that printed every draw with the process that made it showed both simulators drawing the same values in the same order, but handing them out in opposite orders from the first falling edge on: the simulator runs the tile source, the load source and the result sink in that order, Verilator in the reverse order. While only the two sources draw, that changes nothing that the engine reads, since their idle data stand beside a low ``valid``. At the falling edge of 404 ns the sink draws for the first time, first in one simulator and last in the other, gets other numbers, and the runs part.

Both runs are legal stimulus and both pass; the claim in ``tb/README.rst`` that a run repeats in every simulator was wrong and now says that it repeats in one simulator. The bench is not changed: a generator for each source would change every run's stimulus, and with it the coverage and mutant figures of the release.

The release after the corrected notes
-------------------------------------

The corrected sentence stands as context in both release 1.2 patches, which changes them without changing a line of RTL or bench code in the patched copies (compared file by file). ``make -j 2 signoff`` at commit 9e395ba, in the release's clean clone with its build folder kept, copied the patched sources anew, rebuilt no netlist or layout, and passed in 52 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1567 s
   PASS  faults       1 of 1 items passed, 196 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wce-r12b-base: 32 passed; not applicable: rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wce-r12b-k5: 32 passed; not applicable: rebuilt, levels
   make r12-equiv       Verdict: EQUIVALENT (exit 0) for base and for k5
   make check-scan      scan: 7014 flops on 16 chains (both)
   make check-r12-pins  outline and pins identical (five comparisons)
