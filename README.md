# Marketplace-WCE

Marketplace-WCE is the quantized Winograd convolution engine of the front-camera SoC.
It convolves int8 feature maps with pre-transformed kernels: 6x6 tiles from the line buffer become 36 transform bins, which are multiplied by the kernel bins, summed over the input channels, rescaled, inverse transformed and requantized into int8 output tiles.
The base revision runs 3x3 kernels as F(4x4,3x3). The second revision (`REV=k5`) adds a 5x5 mode, F(2x2,5x5), chosen per pass, in the same outline with the same pins.
It is one flat block, `wce`, in IHP SG13G2 at 148.5 MHz, with seven SRAMs, nine product lanes and about 43,000 synthesized cells.
Release 1.1 fixes two faults of the load port by a functional ECO on the routed layouts of release 1.0.

![Routed layout of wce, base revision, release 1.1](doc/images/wce_layout.png)

## Targets and results

Figures are from the run records *ECO of release 1.1* (the ECO layouts of commit a0b8edf, signed off with `--record`) and *Release 1.1* (commit e8ccd88, the same layouts rebuilt from a clean clone), and from the records that they name. "base" is the current program's revision and "k5" the revision with the 5x5 mode.

| Target | Specified | base | k5 | Source |
|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 200 ps | 148.5 MHz, 6.734 ns | +0.293 ns worst | +0.383 ns worst | sign-off, slack |
| Register clock, 600 ps | 50 MHz | met | met | sign-off, slack |
| Hold at the fast and slow corners, 50 ps | no violation | +0.105 ns | +0.102 ns | sign-off, slack |
| Scan shift mode, 25 MHz | timed | met, every chain flushed | met, every chain flushed | sign-off, slack; `make check-scan` |
| Port budgets | tile 2.7 ns, load 3.4 ns, result 3.0 ns, register 10 ns | met; port registers within 0.10 ns of the mean | met; within 0.08 ns | sign-off, slack and clocks |
| Tile latency | at most 40 cycles | 34 cycles | 34 cycles, 3x3 and 5x5 | bench, `latency_cycles` |
| Throughput | 36 multiply-accumulates a cycle with 9 lanes | 36 | 36 (25 on the 5x5 workload) | bench, `macs_per_cycle` |
| Size | about 43,000 cells, about 46,500 with the 5x5 mode | 43,349 synthesized | 44,015 synthesized | sign-off, size |
| Utilization | 51%, the drop near 55% | 52.1% (release 1.0 placement) | 52.4% | `make check-floorplan` |
| Outline, same for both | 1806 x 1204 um, 3:2, long edge south | 1806 x 1204 um | same, pins identical | sign-off, frozen and goals; `make check-eco-pins` |
| Pins | stream ports south in the line buffer's order, register port west | 235 south in order, 111 west | same | `make check-final`, *Pins* |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | `make check-final`, sign-off routing |
| Static IR drop | within 2.5% per rail | 0.113% worst rail | 0.082% worst rail | sign-off, ir |
| SRAM clock pins | slew within sign-off's 150 ps for register clock pins | 48 ps at slow, 1.06 to 1.63 ns ahead | 44 ps, 1.11 to 1.62 ns ahead | `make check-final` |
| Full scan and clock gating | throughout | 6,943 flip-flops on 16 chains; 5,474 behind 295 clock gates | 6,944; 5,475 behind 295 | `make check-scan`, synthesis counts |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | sign-off, drc, lvs, antenna |
| ECO size | at most 250 cells added, 30 removed, 600 nets rerouted, no start cell moved or resized | 160, 27, 367, none | 161, 28, 351, none | sign-off, frozen and goals |
| Power on the workload (typical) | (not specified) | 43.7 mW | 44.8 mW | sign-off, power |

## Status

Release 1.1 of both revisions is **signed off**: `signoff run signoff/wce_eco.toml` gave SIGNOFF PASS for `wce-eco-base` and `wce-eco-k5` on the ECO layouts (run record *ECO of release 1.1*).

**Release 1.1** is commit e8ccd88. From a clean clone with an empty build folder, `make -j 2 signoff` rebuilt release 1.0 of both revisions and the ECO on each, byte for byte as in the ECO's record, gave SIGNOFF PASS for each ECO layout, proved both ECO netlists equal to the patched RTL, passed the project's checks of scan, reset and clock trees, and found the outline and pins of the two ECO layouts, and of each with its release 1.0 layout, identical. `signoff run --release` then gave SIGNOFF PASS for `wce-eco-base` and `wce-eco-k5`, and `make eco-handoff` built every view of both (run record *Release 1.1*).

What changed from release 1.0 (*Interface*, section Release 1.0, and *Design review*, items E1 and E2):

- A kernel's six words are written only once the kernel is whole, and a partial kernel at the end of a burst is dropped without `LOAD_ERROR`. Before, payload beats past the last whole kernel overwrote the next kernel. Kernel loads now take 1.32 cycles a beat during a pass instead of 1.00.
- The interface states the write bounds that the design keeps after a core reset: 6 cycles after a kernel burst, 10 after a scale burst. Release 1.0 stated five, which scale bursts that overlap a drain did not keep.
- The bench has tests for both, and they fail on release 1.0.

Release 1.1 is an ECO: `rtl/`, `tb/` and the scripts of the flow's stages are those of release 1.0, and `eco/release-1.1.patch` holds the RTL and bench change, which `make` applies to a copy. The ECO removes 27 (base) and 28 (k5) gates and adds 92 and 90 cells of new logic and six registers in the free space of the routed release 1.0 layout, with every start cell in place.
Release 1.0 (commit a646416) is rebuilt by `make finish` and signed off as it was by `make signoff-1.0`; its layouts are the ECO's start.

Closed: function (bench, 100% of lines and 99.4% of branches, 86.7% of mutants and 90% of control mutants, gate simulation), logic (equivalence, RTL match, structure, crossings, frozen), timing in both modes at all three corners, placement, routing, antennas, the power grid, IR drop, DRC with the extra rules and LVS, the goals (throughput, latency, outline, the ECO's size), both faults of the ECO's configuration, and the project's checks of scan, reset, clock trees, layers and pins.

Open and noted:

- Kernel loads are slower in release 1.1 (1.32 cycles a beat during a pass), because the next kernel's first words wait for the previous kernel's writes.
- The reset sweep's kernel probe sees only the words completed by a burst's final beat, and it saw kernel losses up to 3 cycles after the final beat against the derived bound of 6; the read conflict that the bound allows for was not met in the sweep.
- The ECO's endpoint comparison rests on random patterns for about 3,400 endpoints of each revision; the equivalence proofs of the whole ECO netlists cover it.
- The hand-off timing views time the cells with the Liberty that sign-off reads, and agree with sign-off within 18 ps in every mode and corner but functional setup at the slow corner, which they read 32 (base) and 76 ps (k5) low, because the hand-off extraction puts about 0.085 fF more at each cell pin. Outputs on the hand-off constraints get no credit for the clock path that a port register shares with the reference register, up to 123 ps at the slow corner (*Integration notes*, Views).
- The drop took 860 cells at its first synthesis (631 on the final netlists) against the requirements' estimate of about 2,500, because the 5x5 input transform reuses the 3x3 adders, so the second revision places at 52.4% instead of near 55% (run record *First synthesis of the second revision*). Nothing was padded.
- Six mutants survive in each revision; `tb/README.rst` gives each with the reason no legal test sees it. Sign-off's RTL comparison rests 793 (base) and 908 (k5) of about 22,500 compare points on random cycles.
- Metal density is not checked at block level; fill is plain filler cells, and metal fill is left to the chip.
- The IR figures assume the chip's TopMetal2 straps every 150 um per net (*Integration notes*, Power).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): the model tests, then for both revisions side by side the function checks of sign-off (lock, design, bench, coverage, mutants), synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off check |
| `make synth REV=base` | synthesis of one revision, with the cell count by unit in `build/synth-REV/counts.txt` |
| `make finish REV=base` | release 1.0: floorplan, placement, clock tree, routing, the routed timing ECO, fill and GDS in `build/pnr-REV` |
| `make eco-layout REV=base` | release 1.1: the patched copy in `build/eco/src-REV`, its synthesis, and the ECO on the release 1.0 layout in `build/eco/pnr-REV` |
| `make -j 2 signoff` | release 1.1 of both revisions from the RTL to GDS, then `signoff run signoff/wce_eco.toml`, the equivalence check of the ECO netlist and the project's own checks (scan shift, reset, clock trees and layers) on each, then the check that both ECO layouts, and each with its release 1.0 layout, have the same outline and pins |
| `make -j 2 signoff-1.0` | the same for release 1.0, with `signoff/wce.toml` |
| `make eco-handoff REV=base` | GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode, with timing and IR reports, from the ECO layout, in `build/handoff-eco-REV` (`make handoff` does the same for release 1.0; `HANDOFF_LIBERTY=kit` rebuilds the views of releases 1.0 and 1.1) |
| `make pin-order` | *Pins* (`doc/pins.rst`) from the routed layout and the committed pin lists |
| `make eco-picture` | the layout picture above, from the base revision's ECO layout |

`make test` also runs lock, design and bench on the patched copy of each revision. It took 9 minutes for both revisions from a fresh clone with an empty HOME (commit a0b8edf). `REV` is `base` unless given. `build/` may be a link to a kept folder. Stages are redone when the content of their inputs changes.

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
