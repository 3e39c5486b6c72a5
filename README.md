# Marketplace-WCE

Marketplace-WCE is the quantized Winograd convolution engine of the front-camera SoC.
It convolves int8 feature maps with pre-transformed kernels: 6x6 tiles from the line buffer become 36 transform bins, which are multiplied by the kernel bins, summed over the input channels, rescaled, inverse transformed and requantized into int8 output tiles.
The base revision runs 3x3 kernels as F(4x4,3x3). The second revision (`REV=k5`) adds a 5x5 mode, F(2x2,5x5), chosen per pass, in the same outline with the same pins.
It is one flat block, `wce`, in IHP SG13G2 at 148.5 MHz, with seven SRAMs, nine product lanes and about 43,000 synthesized cells.

![Routed layout of wce, base revision](doc/images/wce_layout.png)

## Targets and results

Figures are from the run records *Sign-off of both revisions* (layouts built from commit d71fba7) and *Release 1.0* (commit a646416, the same layouts), and from the records that they name. "base" is the current program's revision and "k5" the revision with the 5x5 mode.

| Target | Specified | base | k5 | Source |
|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 200 ps | 148.5 MHz, 6.734 ns | +0.594 ns worst | +0.399 ns worst | sign-off, slack |
| Register clock, 600 ps | 50 MHz | met | met | sign-off, slack |
| Hold at the fast and slow corners, 50 ps | no violation | +0.105 ns | +0.102 ns | sign-off, slack |
| Scan shift mode, 25 MHz | timed | met, every chain flushed | met, every chain flushed | sign-off, slack; `make check-scan` |
| Port budgets | tile 2.7 ns, load 3.4 ns, result 3.0 ns, register 10 ns | met; port registers within 0.10 ns of the mean | met; within 0.08 ns | sign-off, slack and clocks |
| Tile latency | at most 40 cycles | 34 cycles | 34 cycles, 3x3 and 5x5 | bench, `latency_cycles` |
| Throughput | 36 multiply-accumulates a cycle with 9 lanes | 36 | 36 (25 on the 5x5 workload) | bench, `macs_per_cycle` |
| Size | about 43,000 cells, about 46,500 with the 5x5 mode | 43,300 synthesized | 43,931 synthesized | sign-off, size |
| Utilization | 51%, the drop near 55% | 52.1% | 52.4% | `make check-floorplan` |
| Outline, same for both | 1806 x 1204 um, 3:2, long edge south | 1806 x 1204 um | same, pins identical | sign-off, goals; `make check-pins` |
| Pins | stream ports south in the line buffer's order, register port west | 235 south in order, 111 west | same | `make check-final`, *Pins* |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | `make check-final`, sign-off routing |
| Static IR drop | within 2.5% per rail | 0.112% VDD, 0.077% VSS | 0.084% VDD, 0.074% VSS | sign-off, ir |
| SRAM clock pins | slew within sign-off's 150 ps for register clock pins | 47 ps at slow, 1.06 to 1.63 ns ahead | 43 ps, 1.11 to 1.61 ns ahead | `make check-final` |
| Full scan and clock gating | throughout | 6,937 flip-flops on 16 chains; 5,474 behind 295 clock gates | 6,938; 5,475 behind 295 | `make check-scan`, synthesis counts |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | sign-off, drc, lvs, antenna |
| Power on the workload (typical) | (not specified) | 44.5 mW | 45.7 mW | sign-off, power |

## Status

Both revisions are **signed off**: `signoff run` gave SIGNOFF PASS for `wce-base` and `wce-k5` (run record *Sign-off of both revisions*), and the project's own checks passed on both.

**Release 1.0** is commit a646416. From a clean clone with an empty build folder, `make -j 2 signoff` rebuilt both revisions, gave SIGNOFF PASS for each with the project's own checks and identical pins, and `signoff run --release` then gave SIGNOFF PASS for `wce-base` and `wce-k5`; `make handoff` built every view of both (run record *Release 1.0*). The release rebuilt the layouts of the sign-off record byte for byte, so the figures above are the release's.

Closed: function (bench, 100% of lines and 99.4% of branches, 86.7% of mutants and 90% of control mutants, gate simulation), logic (equivalence, RTL match, structure, crossings), timing in both modes at all three corners, placement, routing, antennas, the power grid, IR drop, DRC with the extra rules and LVS, the goals (throughput, latency, outline), and the project's checks of scan, reset, clock trees, layers and pins.

Open and noted:

- The drop took 860 cells at its first synthesis (631 on the final netlists) against the requirements' estimate of about 2,500, because the 5x5 input transform reuses the 3x3 adders, so the second revision places at 52.4% instead of near 55% (run record *First synthesis of the second revision*). Nothing was padded.
- Four mutants survive in each revision; `tb/README.rst` gives each with the reason no legal test sees it. Sign-off's RTL comparison rests 792 of 22,487 compare points on random cycles.
- Metal density is not checked at block level; fill is plain filler cells, and metal fill is left to the chip.
- The IR figures assume the chip's TopMetal2 straps every 150 um per net (*Integration notes*, Power).

The RTL of both revisions is frozen at commit 27df7f8.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): the model tests, then for both revisions side by side the function checks of sign-off (lock, design, bench, coverage, mutants), synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off check |
| `make synth REV=base` | synthesis of one revision, with the cell count by unit in `build/synth-REV/counts.txt` |
| `make finish REV=base` | floorplan, placement, clock tree, routing, the routed ECO, fill and GDS in `build/pnr-REV` |
| `make -j 2 signoff` | both revisions from the RTL to GDS, then `signoff run` and the project's own checks (scan shift, reset, clock trees and layers) on each, then the check that both have the same outline and pins |
| `make handoff REV=base` | GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode, with timing and IR reports, in `build/handoff-REV` |
| `make pin-order` | *Pins* (`doc/pins.rst`) from the routed layout and the committed pin lists |
| `make picture` | the layout picture above, from the routed DEF |

`make test` took 14.5 minutes for both revisions from a fresh clone with an empty HOME, on a machine that was also running two sign-off runs. `REV` is `base` unless given. `build/` may be a link to a kept folder. Stages are redone when the content of their inputs changes.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the installed OpenROAD flow platform in `$FLOW_HOME`, Verilator, KLayout, OpenROAD, OpenSTA, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
Synthesis, placement and routing, simulation and the equivalence check run on the tools named in `tools/`, whose notes give their versions and the step that each runs.

## Documents

In `doc/`:

- *Marketplace-WCE specification*: the arithmetic, latency, units, memories, floorplan, clocking and the 5x5 mode
- *Interface*: ports, registers, formats, resets, and the outcome where requests meet on one resource
- *Integration notes*: outline, pins, power, clocks, scan, the hand-off views and what is left to the chip
- *Pins*: every pin by edge, order, layer and position (generated)
- *Design review*: faults found in the plan and in later changes, their fixes and the tests that cover them

Elsewhere: the table of runs and a record of each run that decided something in `runs/`, the testbench and its runs in `tb/`, the model's cases in `tests/cases/`, and the gate-level checks in `checks/`.
