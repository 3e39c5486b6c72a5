# Marketplace-WCE

Marketplace-WCE is the quantized Winograd convolution engine of the front-camera SoC.
It convolves int8 feature maps with pre-transformed 3x3 kernels as F(4x4,3x3): 6x6 tiles from the line buffer become 36 transform bins, which are multiplied by the kernel bins, summed over the input channels, rescaled, inverse transformed and requantized into 4x4 int8 output tiles.
It is one flat block, `wce`, in IHP SG13G2 at 148.5 MHz, with seven SRAMs, nine product lanes and about 43,000 synthesized cells.

![Routed layout of wce](doc/images/wce_layout.png)

## Targets and results

Figures are from the run record *Second sign-off* in `runs/`, on the layout built from commit e715049, and from the runs that it names.

| Target | Specified | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 200 ps | 148.5 MHz, 6.734 ns | +0.008 ns worst, func | sign-off, slack |
| Register clock, 600 ps | 50 MHz | met | sign-off, slack |
| Hold at the fast and slow corners, 50 ps | no violation | +0.109 ns fast, +0.362 ns slow | sign-off, slack |
| Scan shift mode, 25 MHz | timed | +3.966 ns setup, +0.109 ns hold | sign-off, slack |
| Port budgets | tile 2.7 ns, load 3.4 ns, result 3.0 ns, register 10 ns | met in every mode and corner; port-register skew 0.10 ns | sign-off, slack and clocks |
| Tile latency | at most 40 cycles | 34 cycles, also at 1 and 3 input channels with gaps | bench, `latency_cycles` |
| Throughput | one step every 3 cycles planned (12 lanes); 9 to 18 lanes accepted | 36 multiply-accumulates a cycle with 9 lanes | bench, `macs_per_cycle`; **open** |
| Size | about 31,500 cells | 43,080 synthesized, 51,997 placed | run record *Trial synthesis and the lane count* |
| Utilization | 51%, the final drop near 55% | 51.4% | `make check-floorplan` |
| Outline | 3:2, long edge south | 1806 x 1204 um | sign-off, placement |
| Pins | stream ports south in the line buffer's order, register port west | 235 south in order, 111 west | `make check-final` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required | `make check-final`, sign-off routing |
| Static IR drop | within 2.5% per rail | 0.11%, fed at the chip's strap crossings | sign-off, ir |
| Full scan and clock gating | throughout | 6,799 flip-flops on 16 chains, flushed; 5,421 behind 287 clock gates | `make check-scan`, synthesis counts |
| DRC, LVS, antennas | none | 0, clean, 0 | sign-off, drc, lvs, antenna |
| Power on the workload | (not specified) | 43.5 mW | sign-off, power |


## Status

The base revision is **not signed off**: `signoff run` gives SIGNOFF OPEN, with every check passing but the throughput goal. `make signoff` from a fresh clone rebuilt the same layout and gave the same verdict (run record *Clean rebuild and sign-off*).

Closed: function (bench, coverage of 100% of lines and 99.4% of branches, 90% of mutants in both draws, gate simulation), logic (equivalence, RTL match, structure, crossings), timing in both modes at all three corners, placement, routing, antennas, the power grid, IR drop, DRC with the extra rules and LVS, and the project's own checks of scan, reset, clock trees and layers.

Open:

- The throughput goal of 48 multiply-accumulates a cycle. The trial synthesis gave 44,721 cells at 12 lanes and 43,042 at 9, both far above the planned size of about 31,500 cells, and the design is built with 9 lanes, the count nearer the estimate, which gives 36. It stands in `signoff/pending`.
- The cell count, 43,080 against about 31,500. The output transform (17,800 cells, with four 25 x 16 channel multipliers) and the input transform (8,500) make most of the excess. No function was cut.
- The 5x5 revision is specified and modelled, not built, so its 55% in the same outline is not yet shown.
- The worst setup path, into an SRAM address at the slow corner, has 8 ps of slack (run record *Second sign-off*).

The RTL of the base revision is frozen at commit 1dc4df6. A later change to it is made as an ECO.


## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's test, as CI runs it: model tests, function checks of sign-off (lock, design, bench, mutants), synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off check |
| `make synth` | synthesis, with the cell count by unit in `build/synth/counts.txt` |
| `make finish` | placement, clock tree, routing, fill and GDS in `build/pnr` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC in `build/handoff` |

`build/` may be a link to a kept folder. Stages are redone when the content of their inputs changes.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the installed OpenROAD flow platform in `$FLOW_HOME`, Verilator, KLayout, OpenROAD, Python 3 with pytest, the `signoff` command, which is the project's sign-off, and the synthesis, placement and routing, simulation and equivalence tools named in the tool notes in `tools/`, where their versions and steps are listed.

## Documents

In `doc/`:

- *Marketplace-WCE specification*: the arithmetic, latency, units, memories, floorplan and clocking
- *Interface*: ports, registers, formats, resets, and the outcome where requests meet on one resource
- *Integration notes*: outline, pins, power, scan and hand-off views
- *Design review*: faults found in the plan, their fixes and the tests that cover them

Elsewhere: the table of runs and a record of each run that decided something in `runs/`, the testbench's runs in `tb/`, the model's cases in `tests/cases/`, and the gate-level checks in `checks/`.
