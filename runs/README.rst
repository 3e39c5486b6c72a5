Runs
====

Each row is a run that decided something. Slacks are at the slow corner (setup) and the fast corner (hold), in ns; TNS is the total negative setup slack.
Rows up to placement use placement parasitics; routed rows use the sign-off command's extraction unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Trial synthesis and the lane count <01-trial-synthesis.rst>`_
     - 57b5bf6, f31cb99, 8dfb42d
     - synthesis
     - -0.95 (estimate, no repair)
     -
     -
     -
     -
     - 54,422, 44,721 and 43,042 cells
   * - `First placement of the first netlist <02-first-placement.rst>`_
     - 57b5bf6
     - global route
     - +0.618
     - 0
     - +0.100 (estimate)
     - 0
     -
     - 1914 x 1276 um, 52.6%
   * - `Nine-lane flow to GDS and the first sign-off <03-nine-lane-flow.rst>`_
     - e48d30d
     - sign-off
     - +0.270 (func), -0.120 (shift recovery)
     - -0.842 (shift)
     - +0.082
     - 0
     - 0
     - 1806 x 1204 um, 51.2%
   * - `Second sign-off <04-second-signoff.rst>`_
     - e715049
     - sign-off
     - +0.008
     - 0
     - +0.109
     - 0
     - 0
     - 1806 x 1204 um, 51.4%
   * - `Clean rebuild and sign-off <05-clean-signoff.rst>`_
     - 86364d3
     - sign-off, from an empty build folder
     - +0.008
     - 0
     - +0.109
     - 0
     - 0
     - 1806 x 1204 um, 51.4%
   * - `SRAM inputs from flip-flops and a designed SRAM clock branch <06-sram-inputs-and-clock-branch.rst>`_
     - c6c91ae, bb2998b, 2c77551
     - sign-off timing (``--only``)
     - +0.642
     - 0
     - +0.095
     - 0
     - 
     - 1806 x 1204 um, 52.0%
   * - `First synthesis of the second revision <07-k5-first-synthesis.rst>`_
     - ee7c0e5
     - synthesis, placement
     - +0.20 (estimate, k5)
     - 
     - 
     - 
     - 
     - 43,228 and 44,088 cells, 52.0% and 52.5%
   * - `Both revisions through the flow, and their violations by class <08-both-revisions-burn-down.rst>`_
     - 27df7f8 to f54c65b
     - sign-off timing (``--only``), both revisions
     - +0.594 (base), +0.399 (k5)
     - 0
     - +0.105, +0.102
     - 0
     - 0 (router)
     - 52.1%, 52.4%
   * - `Sign-off of both revisions <09-signoff-both-revisions.rst>`_
     - d71fba7
     - sign-off, SIGNOFF PASS for both
     - +0.594 (base), +0.399 (k5)
     - 0
     - +0.105, +0.102
     - 0
     - 0
     - 1806 x 1204 um, 52.1%, 52.4%
   * - `Release 1.0 <10-release-1.0.rst>`_
     - a646416
     - release, from a clean clone: SIGNOFF PASS for both under ``--release``
     - +0.594 (base), +0.399 (k5)
     - 0
     - +0.105, +0.102
     - 0
     - 0
     - 1806 x 1204 um, 52.1%, 52.4%
   * - `ECO of release 1.1 <11-release-1.1-eco.rst>`_
     - a0b8edf
     - sign-off of the ECO layouts, SIGNOFF PASS for both
     - +0.293 (base), +0.383 (k5)
     - 0
     - +0.105, +0.102
     - 0
     - 0
     - 1806 x 1204 um, 160 and 161 cells added, 27 and 28 removed
   * - `Release 1.1 <12-release-1.1.rst>`_
     - e8ccd88
     - release, from a clean clone: SIGNOFF PASS for both ECO layouts under ``--release``
     - +0.293 (base), +0.383 (k5)
     - 0
     - +0.105, +0.102
     - 0
     - 0
     - 1806 x 1204 um, the release 1.0 outline and pins
   * - `Hand-off views on sign-off's Liberty <13-handoff-liberty.rst>`_
     - 47ebc5c and the change it records
     - hand-off views of both release 1.1 ECO layouts, against sign-off's slack run
     - +0.261 (base), +0.307 (k5) on the views; sign-off's +0.293, +0.383
     -
     - +0.100, +0.105 on the views; sign-off's +0.105, +0.102
     -
     -
     - 1806 x 1204 um
   * - `Release 1.2, base-layer step <14-release-1.2-base-layers.rst>`_
     - 3b9f5e0
     - sign-off of the base-layer layouts, SIGNOFF PASS for both
     - +0.306 (base), +0.368 (k5)
     - 0
     - +0.057, +0.046
     - 0
     - 0
     - 1806 x 1204 um, 1,370 and 1,324 cells added (994 and 980 spares), 40 and 43 removed
   * - `Release 1.2, metal-only step <15-release-1.2-metal.rst>`_
     - 3b9f5e0, 7ba461b
     - sign-off of the metal-only layouts: 30 passed, electrical failed (reset branch at nine loads), mended in 7ba461b
     - +0.306 (base), +0.364 (k5)
     - 0
     - +0.057, +0.046
     - 0
     - 0
     - 0 cells added, removed, moved or resized; 15 and 16 nets rerouted
   * - `Release 1.2 <16-release-1.2.rst>`_
     - 5d5daf9
     - release, from a clean clone: SIGNOFF PASS for both metal-only layouts, and under ``--release``
     - +0.306 (base), +0.364 (k5)
     - 0
     - +0.057, +0.046
     - 0
     - 0
     - 1806 x 1204 um, the release 1.1 and 1.0 outline and pins
   * - `Hand-off timing models and the bench across simulators <17-handoff-models-and-bench-repeatability.rst>`_
     - 5d5daf9, 9e395ba
     - probes of the release 1.2 build (the timing models, one bench run in two simulators), and the release's sign-off repeated after the corrected notes: SIGNOFF PASS for both
     -
     -
     -
     -
     -
     -
   * - `Hand-off parasitics against sign-off's <18-handoff-parasitics.rst>`_
     - e6ab621
     - probes of both extractions on the release 1.2 layouts: sign-off's leaves out via enclosures and the coupling to the cells' own Metal1, so its setup slack reads about 36 ps (base) and 48 ps (k5) high; the views' timing is the stated figure
     - +0.235 (base, hand-off parasitics), +0.264 (k5)
     -
     - +0.057, +0.048 (hand-off)
     -
     -
     -
   * - `Release 1.2.1 <19-release-1.2.1.rst>`_
     - c4b15af
     - clean clone: every release rebuilt byte for byte (DEF) as release 1.2's, SIGNOFF PASS for both revisions with the restored guards, under ``--release`` too, current density within the limits, hand-off views of both
     - +0.306, +0.364 (sign-off); +0.235, +0.264 (hand-off parasitics)
     - 0
     - +0.057, +0.046
     - 0
     - 0
     - 1806 x 1204 um, the release 1.2 layouts
   * - `Figures behind the open items <20-figures-behind-open-items.rst>`_
     - 6cc8bab, with the reporting scripts of the next commit
     - release 1.2 layouts measured again: pass start behind a held burst, power of the registers clocked straight from the tree, spare flip-flops on the SRAM branch
     -
     -
     -
     -
     -
     - 1806 x 1204 um, the release 1.2 layouts
   * - `Compact outline trials <21-compact-outline-trials.rst>`_
     - 50df250
     - three 3:2 outlines of the compact derivative, both revisions, through detailed routing and fill: 1620 x 1080 um chosen
     - +0.235 to +0.630 (global route, the flow's estimate)
     - 0
     - +0.100 (global route)
     - 0
     - 0
     - 1687.5 x 1125, 1656 x 1104, 1620 x 1080 um; 63.0 to 71.7%
   * - `Current density at the fast corner <22-current-density-fast-corner.rst>`_
     - 808874c
     - the current-density check corrected (zero-length resistors at the narrowest shape, every fallback counted), and the release 1.2 grid solved at the fast corner on the workload: 56.9 and 58.5 mW, worst Metal1 3.8x and 3.3x under its limit
     -
     -
     -
     -
     -
     - 1806 x 1204 um, the release 1.2 layouts
   * - `Release 1.2.2 <23-release-1.2.2.rst>`_
     - b56215e
     - the commit rule's two limits stated and tested in a bench patch of their own; SIGNOFF PASS for both metal-only layouts under ``--release`` with that bench
     - +0.306, +0.364 (sign-off); +0.235, +0.264 (hand-off parasitics)
     - 0
     - +0.057, +0.046
     - 0
     - 0
     - 1806 x 1204 um, the release 1.2 layouts
   * - `Compact derivative closure <24-compact-closure.rst>`_
     - c3b4d09, 13d2474, e324895
     - release 2.0 of both revisions in 1620 x 1080 um with spare cells, decap and stubs designed in: SIGNOFF PASS for both, the project's checks and hand-off views
     - +0.439 (base), +0.136 (k5) (sign-off); +0.396, +0.022 (hand-off parasitics)
     - 0
     - +0.087, +0.113
     - 0
     - 0
     - 1620 x 1080 um, 72.1%, 72.7%
   * - `Release 2.0 <25-release-2.0.rst>`_
     - 91b90b8
     - clean clone: releases 1.0 to 1.2 rebuilt byte for byte (DEF), the derivative as closed, SIGNOFF PASS for release 1.2.2 and release 2.0 of both revisions, also under ``--release``, hand-off views of both
     - +0.306, +0.364 (1.2.2); +0.439, +0.136 (2.0)
     - 0
     - +0.057, +0.046 (1.2.2); +0.087, +0.113 (2.0)
     - 0
     - 0
     - 1806 x 1204 um (1.2.2), 1620 x 1080 um (2.0)
   * - `Commit gap after a carried burst <26-commit-gap-after-carried-burst.rst>`_
     - a94b6d6
     - bench only: the gap that ends a commit's wait after a carried burst found in simulation and stated, four cases in a bench patch of their own, the bench passing on release 2.0 of both revisions
     -
     -
     -
     -
     -
     - release 2.0, unchanged
   * - `Second revision's margin in the compact derivative <27-compact-k5-margin.rst>`_
     - 50df250 and c3b4d09 (the layouts), probes on the release 2.0 build
     - probes of trial c and release 2.0: the second revision's margin lost in the repair at global routing, which pulled the adder tree apart, not to the outline or to spare cells on the path; the views' 113.8 ps (k5) and 43.1 ps (base) below sign-off split by part of the extraction
     - +0.539 (trial c, k5), +0.128 (2.0, k5), global route; +0.136, +0.022 (views)
     -
     -
     -
     -
     - 1620 x 1080 um
   * - `Figures of release 2.0 <28-release-2.0-figures.rst>`_
     - 91b90b8 (release build), c3b4d09 to 91b90b8 (closure build), the same layouts
     - the command and report lines behind release 2.0's figures in the specification, the integration notes and the README: spare cells, decap and stubs, clock insertion and the two clock slews, power by group, drop at three strap pitches, current density; one figure without a report
     - +0.439, +0.136
     - 0
     - +0.087, +0.113
     - 0
     - 0
     - 1620 x 1080 um
   * - `Power analysis of release 2.0 and the plan of release 2.1 <29-power-analysis.rst>`_
     - d3ed854 (analysis), 1423e05 (the plan as reviewed)
     - release 2.0's workload power by group, tree level and register group; the table of measures with the saving expected of each, corrected by the plan's review
     -
     -
     -
     -
     -
     - release 2.0, unchanged
   * - `Release 2.1 closure <30-release-2.1-closure.rst>`_
     - f76d013 (layouts), 819b916 (record)
     - the power recovery in release 2.0's outline: six layouts from the first to SIGNOFF PASS for both revisions, 36.68 and 38.28 mW, the saving of each measure against the plan, the second revision's views at +0.016 ns
     - +0.653, +0.074
     - 0
     - +0.108, +0.085
     - 0
     - 0
     - 1620 x 1080 um, 74.0%, 74.7%
   * - `Release 2.1 <31-release-2.1.rst>`_
     - e4948d8
     - clean clone: releases 1.0 to 2.0 rebuilt byte for byte (DEF) and release 2.1 as closed, SIGNOFF PASS for releases 1.2.2, 2.0 and 2.1 of both revisions, release 2.1 also under ``--release``, hand-off views of release 2.1
     - +0.653, +0.074
     - 0
     - +0.108, +0.085
     - 0
     - 0
     - 1620 x 1080 um
   * - `Clock transition at every pin of the clock tree <34-clock-transition.rst>`_
     - a15a8f0, on the layouts of release 2.1 and 2.0
     - the final-layout check measures every pin of the clock trees and fails above the constraints' clock transition limit; release 2.1 fails a limit of 0.25 ns at a leaf net of the base revision (267 ps at a clock gate) and at the SRAM branch's feed in the second (312 ps); hold cells of release 2.1
     - +0.653, +0.074
     - 0
     - +0.108, +0.085
     - 0
     - 0
     - 1620 x 1080 um
   * - `Final repair stage <35-final-repair-stage.rst>`_
     - f76d013 (the layout of release 2.1 k5), cdb7728 (the stage); probes and a copy of its routed repair
     - the handshake path of release 2.1 k5 lost 0.683 ns to coupling in the first routed round, the last stage left it as it was, and the routed stages time with the kit's Liberty; a final repair stage for release 2.2, off by default, tried on the copy
     - +0.016 (views), +0.052 (views, with the stage); sign-off +0.074, +0.189
     - 0
     - +0.085 (sign-off, both)
     -
     - 0
     - 1620 x 1080 um, 32 cells added by the stage
   * - `Sustained workload <36-sustained-workload.rst>`_
     - 9125ee0 (bench patch), 30d7e21 (targets), on the layouts of releases 2.0 and 2.1
     - sign-off's power and IR checks only: eight back-to-back passes with the next pass's loads during the current one, 0.4% of the steady passes' cycles idle against the workload's 20.6% (base), 61.83 and 62.32 mW (release 2.0), 54.93 and 55.76 mW (release 2.1) at the typical corner, drop and current density at the typical and fast corners
     -
     -
     -
     -
     -
     - 1620 x 1080 um, unchanged
   * - `Release 2.1 at 165 MHz, and the measures of release 2.2 <32-165mhz-analysis.rst>`_
     - d8d3bd9, on the layouts of release 2.1
     - timing at 6.06 ns on three extractions by endpoint class, the clock tree's share, synthesis at 165 MHz, the table of measures and the utilization ceiling
     - -0.021, -0.600 (sign-off); -0.112, -0.658 (router's extraction)
     - 1 and 135 endpoints (sign-off)
     - +0.108, +0.085
     -
     - 0
     - 1620 x 1080 um
   * - `Mutants of release 2.1 <33-release-2.1-mutants.rst>`_
     - d8d3bd9, release 2.1's RTL and bench
     - sign-off's mutant check alone: 26 of 30 and 19 of 20 control mutants caught in each revision
     -
     -
     -
     -
     -
     -
   * - `Release 2.2 layouts <37-release-2.2-layouts.rst>`_
     - aa9653b, bb252f3, 0d181e8, 04c87ec, b02da56
     - five layouts of both revisions at 165 MHz to GDS, judged by the final repair stage's report; the fourth kept
     - base -0.001, -0.089, -4.023, +0.237, -0.100; k5 failed, -3.070, -0.084, -0.218, -0.069 (views' timing)
     -
     - +0.097 and +0.085 (fourth)
     - 0
     - 0
     - 1620 x 1080 um
   * - `Release 2.2 closure <38-release-2.2-closure.rst>`_
     - f1650a3
     - SIGNOFF PASS for wce-r22-base, wce-r22-148-base and wce-r22-148-k5; wce-r22-k5 fails setup by 0.140 ns (open); the project's checks and hand-off views
     - +0.303, -0.140 (165 MHz); +0.977, +0.534 (148.5 MHz)
     - 0, 4 endpoints by 0.188 ns
     - +0.102, +0.084
     - 0
     - 0
     - 1620 x 1080 um, 81.0% and 82.0% of the core outside the SRAMs
   * - `Late capture clocks in the second revision <39-late-capture-clocks.rst>`_
     - e0ef02a, fb801c2
     - nine runs of the second revision's final stage on one routed database; the ninth kept, signed off at both grades
     - views -0.218 to +0.104 (kept); sign-off +0.166 (165 MHz), +0.840 (148.5 MHz)
     - 0
     - +0.049
     - 0
     - 0
     - 1620 x 1080 um, 82.1% of the core outside the SRAMs
   * - `Release 2.2 <40-release-2.2.rst>`_
     - 01ce083, fb801c2, 1017912
     - releases 1.0 to 2.2 from a fresh clone with an empty build folder, sign-off under the release bars and the hand-off views
     - +0.303, +0.166 (165 MHz); +0.977, +0.840 (148.5 MHz)
     - 0
     - +0.102, +0.049
     - 0
     - 0
     - 1620 x 1080 um
   * - `Release 2.3 <41-release-2.3.rst>`_
     - a696d2f
     - three RTL faults of release 2.2 mended with their bench cases, both revisions laid out again with a bounded final stage, signed off at both grades
     - -0.494 (base, 165 MHz); met for the other three
     - -
     - met
     - 0
     - see record
     - 1620 x 1080 um, 82.2% and 83.3%
   * - `Release 2.3 closure <42-release-2.3-closure.rst>`_
     - 9fb52bc, 467600d
     - fault builds for release 2.3, bench cases for the surviving mutants, the final stage's clock drivers held in place, buffers for far register clock pins and drive for weak drivers; SIGNOFF PASS for all four designs
     - +0.188 (base), +0.058 (k5) at 165 MHz; +0.862, +0.732 at 148.5 MHz
     - 0
     - +0.061, +0.036
     - 0
     - 0
     - 1620 x 1080 um, 82.2% and 83.2%
   * - `Release 2.3, commit gap and clock trees <43-release-2.3-commit-gap.rst>`_
     - 9633225, e61b17e, 1e096c0
     - the commit wait ordered where it ends, with its bench cases and fault build; both revisions laid out again, the second at 0.88 with its clock drivers mended in the final stage; SIGNOFF PASS for all four designs
     - +0.176 (base), +0.187 (k5) at 165 MHz; +0.850, +0.861 at 148.5 MHz
     - 0
     - +0.067, +0.071
     - 0
     - 0
     - 1620 x 1080 um, 81.5% and 81.7%
   * - `Release 2.2.1 <44-release-2.2.1.rst>`_
     - 828db26, 9fb0095
     - the final-layout check judges the clock trees on sign-off's extraction too and fails on release 2.2's base layout (250.3 ps); the base revision's clock driver sized in a last session of the eco stage; SIGNOFF PASS for the base revision at both grades from a fresh clone
     - +0.302 (165 MHz), +0.976 (148.5 MHz)
     - 0
     - +0.102
     - 0
     - 0
     - 1620 x 1080 um, 81.0%

``runs/signoff.csv`` holds the main figures of the last recorded sign-off run of each revision, which the sign-off command compares with every later run.
