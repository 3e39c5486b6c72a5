# Marketplace-WCE

Marketplace-WCE is the quantized Winograd convolution engine of the front-camera SoC.
It convolves int8 feature maps with pre-transformed kernels: 6x6 tiles from the line buffer become 36 transform bins, which are multiplied by the kernel bins, summed over the input channels, rescaled, inverse transformed and requantized into int8 output tiles.
The base revision runs 3x3 kernels as F(4x4,3x3). The second revision (`REV=k5`) adds a 5x5 mode, F(2x2,5x5), chosen per pass, in the same outline with the same pins.
It is one flat block, `wce`, in IHP SG13G2 at 148.5 MHz, with seven SRAMs, nine product lanes and about 43,000 synthesized cells.
Release 1.2 adds spare cells, decap and a release field to the routed layouts of release 1.1, and then fixes fault F1 of the commit rule in metal alone, from those spares. Release 1.2.1 corrects the hand-off package and the project's checks of release 1.2 and keeps its layouts byte for byte.

![Routed layout of wce, base revision, release 1.2](doc/images/wce_layout.png)

## Targets and results

Figures are from the run record *Release 1.2.1* (commit c4b15af, built from a clean clone), whose layouts equal byte for byte (DEF) those of release 1.2 and of the run records *Release 1.2, base-layer step* and *Release 1.2, metal-only step*, and from the records that they name. "base" is the current program's revision and "k5" the revision with the 5x5 mode.

| Target | Specified | base | k5 | Source |
|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 200 ps | 148.5 MHz, 6.734 ns | +0.235 ns worst on the hand-off parasitics (sign-off +0.306 ns) | +0.264 ns (sign-off +0.364 ns) | hand-off views, `make r12-handoff`; sign-off, slack (tool row, see Status) |
| Register clock, 600 ps | 50 MHz | met | met | sign-off, slack |
| Hold at the fast and slow corners, 50 ps | no violation | +0.057 ns | +0.046 ns | sign-off, slack |
| Scan shift mode, 25 MHz | timed | met, every chain flushed | met, every chain flushed | sign-off, slack; `make check-scan` |
| Port budgets | tile 2.7 ns, load 3.4 ns, result 3.0 ns, register 10 ns | met | met | sign-off, slack and clocks |
| Tile latency | at most 40 cycles | 34 cycles | 34 cycles, 3x3 and 5x5 | bench, `latency_cycles` |
| Throughput | 36 multiply-accumulates a cycle with 9 lanes | 36 | 36 (25 on the 5x5 workload) | bench, `macs_per_cycle` |
| Size | about 43,000 cells, about 46,500 with the 5x5 mode | 43,208 synthesized | 44,023 synthesized | sign-off, size |
| Outline, same for both | 1806 x 1204 um, 3:2, long edge south | 1806 x 1204 um | same, pins identical | sign-off, frozen; `make check-r12-pins` |
| Outline, pins and start cells against releases 1.1 and 1.0 | unchanged | unchanged, no release 1.1 cell moved | unchanged | sign-off, frozen; `make check-r12-pins` |
| Base layers of the metal-only step | those of the base-layer step | identical, 0 cells added, removed, moved or resized, 15 nets rerouted | identical, 0 cells, 16 nets | sign-off, frozen (`base_layers`) and goals |
| Pins | stream ports south in the line buffer's order, register port west | 235 south in order, 111 west | same | `make check-final`, *Pins* |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | `make check-final`, sign-off routing |
| Static IR drop | within 2.5% per rail | 0.108% worst rail | 0.110% worst rail | sign-off, ir |
| Full scan | throughout | 7,014 flip-flops on 16 chains: 6,944 in use, 70 spare | 7,014: 6,945 in use, 69 spare | `make check-scan` |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | sign-off, drc, lvs, antenna |
| F1 and G1 tests (commit behind a held burst) | fail on 1.1, pass on 1.2 | the F1 cases and the chain case fail on 1.1 and on the base-layer step and pass; the limit case passes as the interface states it | same | bench `passes`; sign-off fault `release_1_1_commit_order` |
| Release 1.1 guards (E1, E2) | caught by the release 1.2 bench | caught (reset and regport runs) | caught | sign-off faults `release_1_0_reset_bound`, `release_1_0_load_unit` |
| Spare cells | about 2% of the cells, every cell within about 150 um of a whole group | 994 (2.30%), farthest cell 147.9 um | 980 (2.22%), 147.3 um | `eco/spare_plan.py`, run record *Release 1.2, base-layer step* |
| Hand-off views against sign-off | within 20 ps at each corner and mode | not met: hold within 1.2 ps, setup 71 ps low in func at slow, the rest within 19 ps | not met: hold within 2.0 ps, setup 100 ps low in func at slow, the rest within 20.1 ps | `make r12-handoff`; sign-off's extraction leaves out capacitance (tool row, see Status) |
| Supply grid current density | under the technology LEF's DC limits (105 C) | worst Metal1 0.203 mA/um of 1 (4.9x), vias 42x; at the fast corner 0.261 mA/um (3.8x), vias 36x | 0.247 mA/um (4.1x), vias 40x; fast 0.302 mA/um (3.3x), vias 33x | `make check-current` in `make signoff`; `make current-fast`, run record *Current density at the fast corner* |
| Power on the workload (typical) | (not specified) | 44.6 mW | 45.8 mW | sign-off, power |

## Status

Release 1.2.1 of both revisions is **signed off**, with one item open in a row of the project's own in `signoff/pending`, whose reason starts with `tool:`. From a clean clone of commit c4b15af, `make -j 2 signoff` rebuilt releases 1.0 and 1.1 and both steps of release 1.2 of each revision, every layout byte for byte (DEF) as release 1.2's, gave SIGNOFF PASS for both metal-only layouts with the two restored release 1.1 guards among the faults, proved both netlists equal to the patched RTL, passed the project's checks of scan, reset, clock trees, layers and current density, and found the outline and pins of the two release 1.2 layouts, and of each with its 1.1 and 1.0 layouts, identical. `signoff run signoff/wce_r12b.toml --release` then gave SIGNOFF PASS for `wce-r12b-base` and `wce-r12b-k5`, and `make r12-handoff`, `make current-default` and `make power-groups` passed for both (run record *Release 1.2.1*).

The open item: sign-off's extraction reads the routed wires alone, and leaves out the capacitance of via enclosures beyond the wire and of wires over the cells' own Metal1, which Liberty does not hold. Its worst setup slack at the slow corner therefore reads about 36 ps (base) and 48 ps (k5) high, and up to 71 and 100 ps with the whole difference of the two extractions (run record *Hand-off parasitics against sign-off's*). The hand-off views' timing on the router's extraction, which the flow repaired against, is the stated figure, +0.235 ns (base) and +0.264 ns (k5), and `make r12-handoff` fails if any view's worst slack is negative. So the views do not agree with sign-off within 20 ps in the functional mode at the slow corner, and miss it by 0.1 ps in k5's shift mode there, which release 1.2.1 set out to reach.

**Release 1.2.1** is commit c4b15af. No layer of any layout changed, and `ID` still reads 0x11. What changed from release 1.2 (*Interface*, section Commit; *Design review*, item G1; *Integration notes*, sections Power and Views):

- The commit rule behind a held burst is stated once, in the interface's Commit section, as the engine keeps it: the wait carries along a chain of bursts sent without gaps behind the held one while each touches the new pass's half or slots, and ends at the first burst that touches neither or at a gap at the source. The table of cases gives the outcome only, and the bench notes follow it.
- The bench's `passes` run has the chain case (fails on release 1.1 and on the base-layer step, passes on 1.2) and the limit case (the new pass starts 5 cycles before the kernel burst's header, whose payload then waits until the pass ends), in `eco/release-1.2.1.patch`, which holds bench changes only.
- Release 1.2's sign-off plants release 1.1's two guards again (`release_1_0_load_unit`, `release_1_0_reset_bound`); the release 1.2 bench catches both.
- `make check-current` judges every segment and via of `VDD` and `VSS` against the technology LEF's DC limits on sign-off's currents, in `make signoff`; `make current-default` does the same at the timer's default activity.
- `make ir-pitch` runs sign-off's IR check with the chip's straps at another pitch, and `make power-groups` splits the workload's power by group. The integration notes give release 1.2's figures throughout, with the drop at 150, 300 and 600 um and the power by group.
- The hand-off summary fails on any negative slack of the views. The design review's row names are unique (the release 1.2 rows are P1 and P2).

Release 1.2 is commit 5d5daf9, made in two ECO steps, so `rtl/`, `tb/` and the flow's stage scripts stay those of release 1.0. `eco/release-1.1.patch`, `eco/release-1.2a.patch` (base-layer step), `eco/release-1.2b.patch` (metal-only step) and `eco/release-1.2.1.patch` (bench) hold the RTL and bench changes, which `make` applies to copies. Its changes from release 1.1 are in *Interface*, sections Commit and Release 1.1, *Specification*, sections Spare cells and Decap, and *Design review*, items F1, P1 and P2.
Release 1.1 (commit e8ccd88) is rebuilt by `make eco-layout` and signed off as it was by `make signoff-1.1`, and release 1.0 (commit a646416) by `make finish` and `make signoff-1.0`. Both are rebuilt byte for byte as the steps' start.

Closed: function (bench, 100% of lines and 99.4% (base) and 99.5% (k5) of branches, 86.7% of mutants and 90% of control mutants, gate simulation), logic (equivalence, RTL match, structure, crossings, frozen with base layers), timing in both modes at all three corners, placement, routing, antennas, the power grid, IR drop, current density, DRC with the extra rules and LVS, the goals (throughput, latency, outline, both steps' sizes), the F1 fault and the release 1.1 guards, and the project's checks of scan, reset, clock trees, layers, pins and current density.

Open and noted:

- Sign-off's extraction leaves out capacitance (above): the views read functional setup at the slow corner 71 ps (base) and 100 ps (k5) below sign-off, every other figure within 20.1 ps. How the rest of the difference (8.1 pF, coupling to the grid and line ends) divides between the two extractions, and how much of a Liberty pin capacitance is the pin's own metal, were not settled.
- Outputs on the hand-off constraints get no credit for the clock path that a port register shares with the reference register, up to 127 ps at the slow corner (*Integration notes*, Views).
- The commit rule holds only for a source that sends its bursts without gaps behind a held burst. A commit also waits for a held burst that does not touch the new pass, until that burst's final beat and the next header. In the limit case of the bench's `passes` run (seed 4) the new pass started 20 cycles after the running pass ended and 8 cycles after the held burst's final beat (run record *Release 1.2.1*). A source that stalls inside a held burst holds every commit back. In the limit case the margin is small: the new pass starts 5 cycles before the header of the burst that it no longer waits for.
- 9 (base) and 10 (k5) spare flip-flops hang on leaf buffers of the SRAM clock branch and lead the mean register clock arrival by up to 1.16 ns (base) and 1.63 ns (k5) at the slow corner (`make check-final`, run record *Figures behind the open items*). A metal fix that takes one must be timed with that lead. In k5 a spare flip-flop's clock pin has the worst register slew, 141.8 ps at the typical corner against sign-off's 150 ps.
- The current density is judged on sign-off's workload (worst Metal1 at 25% of its limit in k5), on the same workload at the fast corner with the max RC extraction (30%, 58.5 mW), and, as a figure only, at the timer's default activity (Metal1 at up to 48%). At the default activity the router's timer reads 123.4 mW (base) and OpenSTA 147.7 mW; the check takes the higher, and the cause was not found. Via limits are read per cut, as the kit's process specification gives them; read per um2 of cut, as the LEF format defines the unit, Via1 would be over its limit at the default activity. The kit's limits hold at 105 C and are not derated for a hotter die.
- Hold at the fast corner fell by about 50 ps from release 1.1 (+0.057 and +0.046 ns), on the new scan links of the spare flip-flops, which the ECO repairs to zero margin.
- The unloaded tie cell of each release bit has no wire, so the metal change of bit 0 in the base revision found its pin shut in by neighbouring wires and moved one of them. A stub on each unloaded tie pin would leave later metal changes of the field to the touched nets alone.
- Kernel loads are slower since release 1.1 (1.32 cycles a beat during a pass), because the next kernel's first words wait for the previous kernel's writes.
- The reset sweep saw kernel losses up to 3 cycles after the final beat against the derived bound of 6, so the kernel half of the reset-bound guard can only fail below 4 cycles; the guard is caught by the scale bursts (losses up to 9 against a planted bound of 5).
- The ECO's endpoint comparison rests on random patterns for about 3,400 endpoints of each revision, and the new flag's data cone on sampled rows; the equivalence proofs of the whole netlists cover both.
- The bench's runs do not repeat between the simulator and Verilator for one seed, because the tile and load sources and the result sink draw from one generator at the same clock edge, in an order that the language leaves to the simulator; each simulator repeats its own runs (run record *Hand-off timing models and the bench across simulators*). A generator for each source would change every run's stimulus, and was not made.
- M1.b was not seen with decap on this design's layouts, where no routed Metal1 comes within 0.26 um of a free site; the cause was shown on added Via1 landings (*Specification*, Decap).
- The drop took 860 cells at its first synthesis against the requirements' estimate of about 2,500, because the 5x5 input transform reuses the 3x3 adders, so the second revision places at 52.4% instead of near 55% (run record *First synthesis of the second revision*). Nothing was padded.
- Six mutants survive in each revision; `tb/README.rst` gives each with the reason no legal test sees it.
- Metal density is not checked at block level, and metal fill is left to the chip.
- The IR figures were run for straps every 150, 300 and 600 um per net at one placement of the straps each; at 600 um the core has a single `VSS` strap (0.333% on `VSS`). A chip with its straps elsewhere must run `make ir-pitch` with its own points.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): the model tests, then for both revisions side by side the function checks of sign-off (lock, design, bench, coverage, mutants), lock, design and bench on the patched copies of releases 1.1 and 1.2, synthesis through global placement with the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off check |
| `make synth REV=base` | synthesis of one revision, with the cell count by unit in `build/synth-REV/counts.txt` |
| `make finish REV=base` | release 1.0: floorplan, placement, clock tree, routing, the routed timing ECO, fill and GDS in `build/pnr-REV` |
| `make eco-layout REV=base` | release 1.1: the patched copy in `build/eco/src-REV`, its synthesis, and the ECO on the release 1.0 layout in `build/eco/pnr-REV` |
| `make r12-layout-a REV=base` | the base-layer step of release 1.2 on the release 1.1 layout, in `build/r12/pnr-a-REV` |
| `make r12-layout-b REV=base` | the metal-only step on the base-layer layout, in `build/r12/pnr-b-REV` (release 1.2) |
| `make -j 2 signoff` | release 1.2 of both revisions from the RTL to GDS, then `signoff run signoff/wce_r12b.toml`, the equivalence check and the project's own checks (scan shift, reset, clock trees and layers, current density of the supply grid) on each, then `make check-r12-pins` |
| `make -j 2 signoff-r12a` | the same for the base-layer step, with `signoff/wce_r12a.toml` |
| `make -j 2 signoff-1.1`, `make -j 2 signoff-1.0` | the same for releases 1.1 and 1.0 |
| `make r12-handoff REV=base` | GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode, with timing and IR reports, from the release 1.2 layout, in `build/handoff-r12-b-REV` (`make eco-handoff` and `make handoff` for releases 1.1 and 1.0; `HANDOFF_LIBERTY=kit` rebuilds their views as released) |
| `make pin-order` | *Pins* (`doc/pins.rst`) from the routed layout and the committed pin lists |
| `make r12-picture` | the layout picture above, from the base revision's release 1.2 layout |
| `make check-current REV=base` | current density of every segment and via of `VDD` and `VSS` against the technology LEF's DC limits, from the currents of the release 1.2 sign-off run's IR check (`make signoff` runs it) |
| `make current-default REV=base` | the same at the timer's default switching activity, solved in OpenROAD on the hand-off's parasitics and feed points (after `make r12-handoff`), in `build/current-default-REV` |
| `make current-fast REV=base` | the same on the sign-off workload's activity at the fast corner (1.32 V), solved in OpenROAD on the hand-off's max RC parasitics and feed points (after `make signoff` and `make r12-handoff`), in `build/current-fast_1p32V_m40C-REV` |
| `make ir-pitch PITCH=300 REV=base` | sign-off's IR check alone on the release 1.2 layout, with the chip's straps every `PITCH` um per net, the feed points and configuration in `build/ir-pitch/PITCH-REV` and the run in `build/signoff/ir-PITCH-REV` |
| `make power-groups REV=base` | the sign-off workload's power by group (clock network, registers, logic, SRAMs, leakage) and the share of register clock pins behind a clock gate, from the release 1.2 sign-off run's instance table, in `build/power-groups/REV.tsv` |

`make test` took 6 minutes for both revisions from a fresh clone with an empty HOME (`.ci/run` at commit a101038). `REV` is `base` unless given. `build/` may be a link to a kept folder. Stages are redone when the content of their inputs changes.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the installed OpenROAD flow platform in `$FLOW_HOME`, Verilator, KLayout, OpenROAD, OpenSTA, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
Synthesis, placement and routing, simulation and the equivalence check run on the tools named in `tools/`, whose notes give their versions and the step that each runs.

## Documents

In `doc/`:

- *Marketplace-WCE specification*: the arithmetic, latency, units, memories, floorplan with the spare cells and decap, clocking and the 5x5 mode
- *Interface*: ports, registers, formats, resets, the outcome where requests meet on one resource, and how earlier releases differ
- *Integration notes*: outline, pins, power, clocks, scan, revisions and releases, the hand-off views and what is left to the chip
- *Pins*: every pin by edge, order, layer and position (generated)
- *Design review*: faults found in the plan and in later changes, their fixes and the tests that cover them

Elsewhere: the table of runs and a record of each run that decided something in `runs/`, the testbench and its runs in `tb/`, the model's cases in `tests/cases/`, and the gate-level checks in `checks/`.
