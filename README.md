# Marketplace-WCE

Marketplace-WCE is the quantized Winograd convolution engine of the front-camera SoC.
It convolves int8 feature maps with pre-transformed kernels: 6x6 tiles from the line buffer become 36 transform bins, which are multiplied by the kernel bins, summed over the input channels, rescaled, inverse transformed and requantized into int8 output tiles.
The base revision runs 3x3 kernels as F(4x4,3x3). The second revision (`REV=k5`) adds a 5x5 mode, F(2x2,5x5), chosen per pass, in the same outline with the same pins.
It is one flat block, `wce`, in IHP SG13G2 at 148.5 MHz, and from release 2.2 at 165 MHz as well, with seven SRAMs, nine product lanes and about 43,000 synthesized cells.

Five layouts are released. Release 1.2.2 is the block in 1806 x 1204 um, whose layouts are those of release 1.2 (spare cells, decap and a release field added to release 1.1 by a base-layer ECO, then fault F1 fixed in metal alone). Release 2.0 is a compact derivative of it, the same function laid out afresh in 1620 x 1080 um, 19.5% less area, for a smaller slot in a cost-reduced chip. Release 2.1 is the compact derivative laid out again for power, in release 2.0's outline with its pins: clock enables on the registers that release 2.0 clocked in every cycle and data gating of the accumulators and drain banks take the sign-off workload from 43.8 and 45.1 mW to 36.7 and 38.3 mW at the typical corner, within the 40 mW that the chip budgets. Release 2.2 is release 2.1's function laid out again in the same outline with the same pins for a camera whose pipeline clock is 164.34 MHz: one layout of each revision serves both grades. Release 2.2.1 is release 2.2 with the base revision's layout mended at one clock driver, so that every pin of its clock trees is within the constraints' 0.25 ns on sign-off's extraction as well as the router's; its second revision is release 2.2's. Both revisions are signed off at both grades; in the second revision, 34 registers at the ends of the 5x5 input transform's longest paths take their clocks late on purpose (see Status). Release 2.3 is release 2.2 with three faults of its RTL mended (a `COMMIT` lost right after a register reset, the tile latency after a result stall, and the end of the commit wait behind a held burst; *Interface*, Release 2.2), laid out again in the same outline with the same pins, and its part of `make signoff` passes at both grades; it is not yet released (see Status).

| Release 1.2.2, base revision, 1806 x 1204 um | Release 2.1, base revision, 1620 x 1080 um | Release 2.2, base revision, 1620 x 1080 um | Release 2.3, second revision, 1620 x 1080 um |
|---|---|---|---|
| ![Routed layout of wce, release 1.2](doc/images/wce_layout.png) | ![Routed layout of wce, release 2.1](doc/images/wce_layout_2.1.png) | ![Routed layout of wce, release 2.2](doc/images/wce_layout_2.2.png) | ![Routed layout of wce, release 2.3, second revision](doc/images/wce_layout_2.3_k5.png) |

## Targets and results

Release 2.3's figures are from the run record *Release 2.3, commit gap and clock trees* (layouts made from the files of commit 9633225 and rebuilt byte for byte in a fresh clone, sign-off figures recorded in commits e61b17e and 1e096c0); release 2.0's and 2.1's columns have left this table for their run records. Release 2.0's figures are from the run record *Compact derivative closure* (commits c3b4d09 to e324895), which the release run from a clean clone of 91b90b8 repeated to the last digit (run record *Release 2.0*), with the reports behind its clocks, power by group, drop and current density in the run record *Figures of release 2.0*. Release 2.1's are from the run record *Release 2.1 closure* (layouts of commit f76d013, sign-off record in commit 819b916), its sustained-workload figures from the run record *Sustained workload*. Release 2.2's are from the run records *Release 2.2.1* (base revision, layout of commit 9fb0095 built and signed off in a fresh clone; its views, power by group and sustained workload are release 2.2's layout's, from *Release 2.2 closure*, layout of commit f1650a3, where the table says so) and *Late capture clocks in the second revision* (second revision, layout of commit e0ef02a, sign-off record in commit fb801c2), built in the main build folder, which the release build from a fresh clone repeated to the last digit (run record *Release 2.2*). "base" is the current program's revision and "k5" the revision with the 5x5 mode. Release 1.2.2's figures are in the run records *Release 1.2.2* and *Release 1.2.1*.

| Target | Specified | 2.2.1 base, 165 MHz | 2.2 k5, 165 MHz | 2.2.1 base, 148.5 MHz | 2.2 k5, 148.5 MHz | 2.3 base, 165 MHz | 2.3 k5, 165 MHz | 2.3 base, 148.5 MHz | 2.3 k5, 148.5 MHz | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 200 ps, with +0.100 ns aimed at on the views | 148.5 MHz, 6.734 ns; release 2.2 also 165 MHz, 6.06 ns | +0.302 ns (views +0.236) | +0.166 ns (views +0.104) | +0.976 ns (views +0.910) | +0.840 ns (views +0.778) | +0.176 ns (final stage +0.106) | +0.187 ns (final stage +0.118) | +0.850 ns | +0.861 ns | sign-off, slack; hand-off summary |
| Register clock, 600 ps | 50 MHz | met | met | met | met | met | met | met | met | sign-off, slack |
| Hold at the fast and slow corners, 50 ps | no violation | +0.102 ns (views +0.064) | +0.049 ns (views +0.053) | +0.102 ns (views +0.064) | +0.049 ns (views +0.053) | +0.067 ns (final stage +0.066, shift) | +0.071 ns (final stage +0.066) | +0.067 ns | +0.071 ns | sign-off, slack; hand-off summary |
| Scan shift mode, 25 MHz | timed, every chain flushed | met, 16 chains flushed | met | met | met | met, 16 chains flushed | met, 16 chains flushed | same layout | same layout | sign-off, slack; `make check-scan` |
| Port budgets | tile 2.7, load 3.4, result 3.0, register 10 ns | met | met | met | met | met | met | met | met | sign-off, slack and clocks |
| Tile latency | at most 40 cycles | 34 | 34 | 34 | 34 | 34, every run, stalls included | 34 | 34 | 34 | bench, `latency_cycles` |
| Throughput | 36 multiply-accumulates a cycle with 9 lanes | 36 | 36 (25 in 5x5) | 36 | 36 (25 in 5x5) | 36 | 36 (25 in 5x5) | 36 | 36 (25 in 5x5) | bench, `macs_per_cycle` |
| Size | about 43,000 cells, about 46,500 with the 5x5 mode | 45,787 | 47,029 | same layout | same layout | 45,831 synthesized | 47,176 | same layout | same layout | sign-off, size |
| Outline, same for both revisions | at most 1,900,000 um2, 3:2, long edge south | release 2.0's | same, pins identical | same layout | same layout | release 2.0's, by frozen | same, pins identical | same layout | same layout | sign-off, goals and frozen; `make check-compact-pins`, `make check-r22-pins` |
| Utilization, starting and final standard-cell share | the ceiling that routing sets (release 2.2: 74.7% and 82.2%) | 73.1%, 81.0% | 74.4%, 82.1% | same layout | same layout | 73.4%, 81.5% | 74.6%, 81.7% | same layout | same layout | floorplan check, `make check-final` |
| Ports, pin order and pins | release 1.2's: streams south in the line buffer's order, register port west | release 2.0's, by frozen | same | same layout | same layout | release 2.0's, by frozen | same | same layout | same layout | sign-off, frozen; `make check-final` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | same layout | same layout | as required | as required | same layout | same layout | `make check-final`, sign-off routing |
| Clock slew at the register pins (typical) | under 150 ps | 96.5 ps | 149.3 ps | same layout | same layout | 114.8 ps | 103.5 ps | same layout | same layout | sign-off, clocks |
| Clock transition at every pin of the trees, every corner | at most 0.25 ns (release 2.2) | 238.3 ps on sign-off's extraction, 235.2 ps on the router's | 231.7 ps on sign-off's, 243.1 ps on the router's | same layout | same layout | 233.8 ps on sign-off's, 233.1 ps on the router's | 219.4 ps on sign-off's, 221.5 ps on the router's | same layout | same layout | `make check-final` on both extractions (release 2.3's sign-off extraction from an electrical run of the same layout, run record *Release 2.2.1*) (sign-off does not judge the limit, `signoff/pending`) |
| Clock tree at the slow corner, mean insertion and skew | less than release 2.1's | 2.010 ns, 0.306 ns | 1.968 ns, 0.981 ns with 34 registers late on purpose; 0.415 ns without them (more than 2.1's) | same layout | same layout | 1.919 ns, 0.596 ns (final-layout check) | 1.924 ns, 0.909 ns (final-layout check) | same layout | same layout | sign-off, clocks |
| Static IR drop, sign-off workload | within 2.5% per rail | 0.205% | 0.214% | 0.185% | 0.194% | 0.217% | 0.114% | 0.198% | 0.102% | sign-off, ir |
| Full scan | throughout | 7,006 flip-flops on 16 chains | 7,008 on 16 chains | same layout | same layout | 16 chains flushed | 16 chains flushed | same layout | same layout | `make check-scan` |
| Reset checks | outputs defined after reset | pass | pass | same layout | same layout | pass | pass | same layout | same layout | `make check-reset` |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off, drc, lvs, antenna |
| F1 fault and release 1.1's guards | caught | caught | caught | caught | caught | caught, and the commit-gap build | caught, and the commit-gap build | caught, and the commit-gap build | caught, and the commit-gap build | sign-off, faults |
| Spare cells | about 2%, every cell within about 150 um of a whole group | 854 (1.87%), 147.7 um | 868 (1.85%), 147.0 um | same layout | same layout | 896 (1.96%), 147.9 um | 868 (1.84%), 147.9 um | same layout | same layout | spare plan reports |
| Current density, sign-off workload, typical | under the kit's DC limits (105 C) | 3.8x | 3.1x | - | - | 3.0x | 3.7x | - | - | `make check-current` |
| Hand-off views against sign-off | within 20 ps | not met: setup 66 ps, hold 114 ps low (slow) | not met: setup 62 ps | not met: setup 66 ps | not met: setup 62 ps | not written | not written | not written | not written | hand-off summary; open item (see Status) |
| Power on the sign-off workload (typical) | at most 40 mW (2.1 and 2.2 at 148.5 MHz), 44.4 mW (2.2 at 165 MHz) | **39.64 mW** | **41.63 mW** | **36.13 mW** | **37.84 mW** | **40.33 mW** | **40.97 mW** | **36.75 mW** | **37.24 mW** | sign-off, power |
| Power on the sustained workload (typical) | stated | 60.20 mW (release 2.2's layout) | 61.62 mW | 54.11 mW (release 2.2's layout) | 55.47 mW | not run | not run | not run | not run | sign-off, power with the sustained run (`make sustained-power`) |

Power on the sign-off workload at the typical corner by group (`make compact-power-groups`, `make r21-power-groups`, `make r22-power-groups`; a buffer's switching power is that of the net it drives; the 2.2 columns are release 2.2's layouts, not rerun on release 2.2.1's base layout, whose total differs by 0.03 and 0.02 mW):

| Group | 2.0 base | 2.0 k5 | 2.1 base | 2.1 k5 | 2.2 base, 165 | 2.2 k5, 165 | 2.2 base, 148.5 | 2.2 k5, 148.5 |
|---|---|---|---|---|---|---|---|---|
| Clock network, buffers and gates | 9.33 mW | 9.64 mW | 8.70 mW | 8.94 mW | 8.77 mW | 9.31 mW | 7.95 mW | 8.45 mW |
| Registers | 23.16 mW | 23.69 mW | 16.55 mW | 16.70 mW | 18.21 mW | 18.50 mW | 16.54 mW | 16.76 mW |
| Logic | 9.59 mW | 9.91 mW | 9.70 mW | 10.78 mW | 10.77 mW | 11.82 mW | 9.90 mW | 10.79 mW |
| SRAMs | 1.73 mW | 1.84 mW | 1.71 mW | 1.84 mW | 1.84 mW | 1.97 mW | 1.70 mW | 1.82 mW |
| Total | 43.8 mW | 45.1 mW | 36.7 mW | 38.3 mW | 39.6 mW | 41.6 mW | 36.1 mW | 37.8 mW |

The sign-off workload loads one pass's kernels and scales and then computes it, idle for a fifth of its cycles. The sustained workload runs eight passes back to back, the next pass's loads and commit overlapping the current pass, idle for 0.4% of its cycles (run record *Sustained workload*); a chip that keeps the engine busy budgets its figure.

## Status

**Release 2.3** mends three faults of release 2.2's RTL in both revisions (*Interface*, Release 2.2): a `COMMIT` raised right after a register reset alone was acknowledged and ignored, the tile latency stayed at up to 51 cycles after a result stall with `CIN` of 1 to 4, and the commit wait behind a held burst did not end where the source's gap or a burst into neither half nor slots ends it, so that the next pass could start on old kernels or on words sent after the gap. Each mend is at its cause (run records *Release 2.3* and *Release 2.3, commit gap and clock trees*): the load unit now orders the commit where the wait ends, whatever it still holds of the bursts before that point, and keeps the payload of a later burst at the source until the commit is taken. The bench cases that show the faults fail without the mends and pass with them in both revisions, and a fault build that takes the commit-gap mend back is caught by sign-off. Latency is judged in every run, after stalls too, and sign-off's function checks with coverage and mutants run in CI on release 2.3's patched copy. Both revisions were laid out again with release 2.2's flow and release 2.3's final stage, which bounds the late capture clocks (*Design review*, S2 to S4), gives far register clock pins buffers of their own and, in the second revision, mends the clock drivers that sizing cannot and sizes the drivers of the SRAMs' tied test pins by their routed wire; the base revision is placed at 0.80 and the second at 0.88. At sign-off (run record *Release 2.3, commit gap and clock trees*) release 2.3's part of `make signoff` passes from a clean checkout: in a fresh clone with an empty build folder and an empty HOME, `make REV=base signoff-r23-rev` at commit e61b17e, and at commit 1e096c0, which adds the second revision's recorded figures, the same target's two sign-off runs of the second revision side by side, `make REV=k5 r23-checks` and `make check-r23-pins`, gave SIGNOFF PASS for `wce-r23-base` and `wce-r23-k5` at 165 MHz (setup +0.176 ns and +0.187 ns, hold +0.067 ns and +0.071 ns, 40.33 mW and 40.97 mW) and for `wce-r23-148-base` and `wce-r23-148-k5` at 148.5 MHz (setup +0.850 ns and +0.861 ns, 36.75 mW and 37.24 mW), 31 checks passed in each, with release 2.0's outline, pins, pin order and ports frozen, the F1 fault, both release 1.1 guards and the commit-gap build caught, and 26 of 30 mutants caught (19 of the 20 control mutants). The clone first rebuilt release 2.0's layouts, byte for byte as released, which the frozen check reads; releases 1.0 to 2.2 were not signed off again, so the whole `make signoff` that the requirements name has not been run at one commit. The project's checks on both layouts: the final netlists are EQUIVALENT to release 2.3's RTL, the enable checks, scan shift (16 chains) and reset pass, the outline and all 348 pins equal release 2.0's in each revision, every pin of the clock trees is within the constraints' 0.25 ns at each corner (233 ps and 221 ps at the slow corner), the final utilization is 81.5% and 81.7% against the 82.2% bound, and every segment and via of the supply grid is within the kit's DC current limits on the sign-off workload (worst margin 3.0x and 3.7x). Not done for release 2.3: the rest of `make signoff`, `signoff run --release`, the hand-off views, the power by group and the sustained workload. **Release 2.2.1's base revision and release 2.2's second revision remain the released layouts** until release 2.3 is released.

**Release 2.2.1** replaces release 2.2's base-revision layout. On release 2.2's base layout sign-off's extraction reads 250.3 ps at `spare_clock_leaf_42/A`, a spare flip-flop's leaf buffer, at the slow corner against the constraints' 0.25 ns clock transition limit, which neither sign-off's electrical check (it does not judge that limit) nor the final-layout check (it measured the router's extraction alone, 249 ps) showed. The final-layout check now measures the clock trees on the layout's sign-off extraction as well and fails on release 2.2's base layout; a last session of the eco stage sizes the net's driver from buf_8 to buf_16 in place and routes its two nets again, and the worst pin of the trees reads 238.3 ps on sign-off's extraction and 235.2 ps on the router's (run record *Release 2.2.1*). In a fresh clone of commit 9fb0095 with an empty build folder and HOME, the two runs of `make REV=base signoff-r22-rev` gave SIGNOFF PASS for `wce-r22-base` (+0.302 ns, hold +0.102 ns, 39.64 mW) and `wce-r22-148-base` (+0.976 ns, 36.13 mW), 32 passed each, with the project's checks and both pin checks passing; `signoff run --release` then gave SIGNOFF PASS for both (32 passed each), and `make REV=base r22-handoff` and `r22-handoff-148` wrote its views in the same clone (setup +0.236 and +0.910 ns at the slow corner, hold +0.064 ns at the fast corner, none negative; 66 ps below sign-off in setup and 114 ps in hold at the slow corner, as release 2.2's). **Release 2.2.1 is released at commit 9fb0095**, the commit that the clone built, and CI passed at 7cdeb3c (5 passed, 0 failed); the second revision was not signed off again, since its layout is release 2.2's byte for byte. Its RTL, `ID[15:8]` (0x40), outline and pins are release 2.2's, and its second revision is release 2.2's layout, which reads 231.7 ps on sign-off's extraction and 243.1 ps on the router's.

**Release 2.2** of both revisions is **signed off at both grades**: `signoff run signoff/wce_r22.toml` gave SIGNOFF PASS for `wce-r22-base` and `wce-r22-k5` at 165 MHz, and `signoff run signoff/wce_r22_148.toml` for `wce-r22-148-base` and `wce-r22-148-k5` at 148.5 MHz, with release 2.0's outline, pins, pin order and ports frozen, the F1 fault and both release 1.1 guards caught, and the project's checks passing on both layouts: equivalence of the final netlists with the patched RTL, the enable checks, scan, reset, the final-layout check with the clock transition limit and the utilization bound, pins identical to release 2.0's and between the revisions, and current density. Release 2.1 was first timed at 165 MHz and its misses sorted by class before any change (run record *Release 2.1 at 165 MHz, and the measures of release 2.2*); the plan was reviewed before the first layout (*Design review*, items Q1 to Q9), and five layouts were made (run record *Release 2.2 layouts*). The SRAM reads, which bound release 2.1 at 165 MHz, close with their capture registers in bands at the SRAMs' data pins, and the core reset, which reached its far registers through 34 buffers in series, runs as a tree. The second revision still missed 165 MHz by 0.140 ns at sign-off (run record *Release 2.2 closure*) on registers at the ends of the input transform's carry chains and of one long wire, whose own paths had 0.7 to 4.9 ns to spare; the final stage now makes their clocks late, with buffers ahead of their clock pins alone, and the second revision meets 165 MHz with +0.166 ns at sign-off and +0.104 ns on its views (run record *Late capture clocks in the second revision*, nine runs of that stage, three of which diverged). The base revision's layout is unchanged by it. The review of release 2.1 is closed in items L1 to L5: a sustained workload with its power for releases 2.0 to 2.2 (run record *Sustained workload*), the cause of release 2.1's second-revision margin (run record *Final repair stage*), the utilization ceiling derived from routability (*Specification*, Release 2.2, Utilization ceiling), the clock transition at every pin of the trees (run record *Clock transition at every pin of the clock tree*) and the mutants of release 2.1 (run record *Mutants of release 2.1*). At 148.5 MHz the second revision's views keep +0.778 ns, so release 2.2 closes release 2.1's `handoff-margin` row at that grade, and the row is removed.

Release 2.2 was built and signed off in a fresh clone with an empty build folder (run record *Release 2.2*). `make -j 2 signoff`, started at commit 01ce083 and cut short by a restart of the machine during release 2.1's last checks, rebuilt releases 1.0 to 2.1, every layout byte for byte (DEF) as released, and gave SIGNOFF PASS for releases 1.2.2, 2.0 and 2.1 of both revisions; `make -j 2 signoff-r22` at commit fb801c2 rebuilt release 2.2 as closed and gave SIGNOFF PASS for all four designs with the project's checks passing, and release 2.1's remaining checks of the second revision and its pins were run afterwards on the same build. `signoff run --release` then gave SIGNOFF PASS for `wce-r22-base`, `wce-r22-k5`, `wce-r22-148-base` and `wce-r22-148-k5` (32 passed each). **Release 2.2 is released at commit 1017912.** `make REV=REV r22-handoff` and `r22-handoff-148` passed for both revisions in the same clone, with views equal to the main build's. The commits after it change documents, CI's install of pytest and a note in the final stage's script, after which both release 2.2 layouts were rebuilt byte for byte in the main build (commit 2a23a6d, and again at commits 0d16de1 and f461231 after release 2.3's changes to the final stage's script); CI passed at a69a0bc and again at cbb1af7 (17 passed, 0 failed, 607 s).


**Release 2.1** of both revisions is **signed off**: `signoff run signoff/wce_r21.toml` gave SIGNOFF PASS for `wce-r21-base` and `wce-r21-k5`, under the locked limits (40 mW on the workload, release 2.0's outline), with release 2.0's outline, pins, pin order and ports frozen, the F1 fault and both release 1.1 guards caught, and the project's checks passing: equivalence of the final netlists with the patched RTL, the bench with the checks that no held register is read, scan, reset, clock trees, layers, pins and current density (run record *Release 2.1 closure*). The power was analysed before any change (run record *Power analysis of release 2.0 and the plan of release 2.1*), and the plan was reviewed by reading before its first layout (*Design review*, items W1 to W5; its later changes, item W6). The review of release 2.0 is closed in items J1 to J3: the commit gap after a carried burst is stated as the RTL keeps it, four cycles, with four new bench cases (run record *Commit gap after a carried burst*); the second revision's margin in release 2.0 was lost in the repair at global routing, not to the outline or the spare cells (run record *Second revision's margin in the compact derivative*); and release 2.0's figures have their run record (*Figures of release 2.0*).

Release 2.1 was built and signed off from a fresh clone of commit e4948d8 with an empty build folder (run record *Release 2.1*). `make -j 2 signoff` rebuilt releases 1.0 to 2.0, every layout byte for byte (DEF) as released, and release 2.1 as closed, and gave SIGNOFF PASS for releases 1.2.2, 2.0 and 2.1 of both revisions with the project's checks passing. `signoff run signoff/wce_r21.toml --release` then gave SIGNOFF PASS for `wce-r21-base` and `wce-r21-k5`, and `make r21-handoff` passed for both revisions. **Release 2.1 is released at commit e4948d8.** The commits after it change documents and move two features of the router that the layout's scripts named into `tools/`, with both release 2.1 layouts rebuilt byte for byte; CI passed at 7c1b0f5.

**Release 2.0** of both revisions is **signed off**: `signoff run signoff/wce_compact.toml` gave SIGNOFF PASS for `wce-compact-base` and `wce-compact-k5`, with the ports and pin order of release 1.2 frozen and the F1 fault and both release 1.1 guards caught, and the project's checks of scan, reset, clock trees, layers, pins, floorplan and current density passed (run record *Compact derivative closure*). The outline, 1620 x 1080 um, was chosen from three trial outlines (run record *Compact outline trials*) after a review of the floorplan by reading (*Design review*, items C1 to C9).

**Release 1.2.2** of both revisions is **signed off**: `signoff run signoff/wce_r12b.toml --release` gave SIGNOFF PASS for both metal-only layouts of release 1.2 with the release 1.2.2 bench (run record *Release 1.2.2*). It changes no layout. It states the two limits of the commit rule that the engine keeps, with nine new bench cases (*Design review*, items H1 and H2), keys the extraction's open item by the check that stands in (H3), corrects the current-density check and adds its fast-corner margins (run record *Current density at the fast corner*), and gives three open-item figures their runs (run record *Figures behind the open items*).

Both releases were built and signed off from a fresh clone of commit 91b90b8 with an empty build folder (run record *Release 2.0*). `make -j 2 signoff` rebuilt releases 1.0, 1.1 and 1.2, every layout byte for byte (DEF) as released, and the derivative as closed, and gave SIGNOFF PASS for release 1.2.2 and release 2.0 of both revisions with the project's checks passing. `signoff run --release` then gave SIGNOFF PASS for `wce-r12b-base`, `wce-r12b-k5`, `wce-compact-base` and `wce-compact-k5`, and `make r12-handoff` and `make compact-handoff` passed for both revisions. **Release 2.0 and release 1.2.2 are released at commit 91b90b8.** The commits after it change the documents and, in commit 0779512, the order of CI's steps for the derivative, which failed on a fresh clone at 91b90b8 and which `make signoff` does not read; CI passed at 0779512.

Two items stay open, in rows of `signoff/pending`: `handoff-timing` and `clock-transition`, whose reasons start with `tool:`; both were tried again for release 2.2's release. Sign-off's extraction reads the routed wires alone and leaves out the capacitance of via enclosures beyond the wire and of wires over the cells' own Metal1, which Liberty does not hold, so sign-off's setup at the slow corner reads high (run record *Hand-off parasitics against sign-off's*, with a hand calculation from the rules that supports the router's extraction). The hand-off views' timing on the router's extraction is the figure for the chip, and it is not negative in any mode or corner of releases 1.2.2 to 2.2; the views miss the 20 ps correlation target in setup at the slow corner, and in release 2.2's base revision in hold as well (114 ps lower than sign-off at the slow corner, 38 ps at the fast corner, where the views keep +0.064 ns). Sign-off's electrical check does not judge the constraints' clock transition limit (tried again on release 2.2's base revision with the limit at 0.05 ns, and with sign-off 1.6d on release 2.2's base layout, whose one pin reads 250.3 ps on sign-off's extraction: no violator), and the final-layout check stands in for it, on the router's extraction and, for release 2.2 and later, on the extraction of the layout's sign-off run.

Closed in releases 1.2.2 to 2.2: function (bench, 100% of lines, 99.4% and 99.5% of branches, 86.7% of mutants, 90% of control mutants (95% in release 2.1), gate simulation), logic (equivalence, RTL match, structure, crossings, frozen), timing in both modes at all three corners, placement, routing, antennas, the power grid, IR drop, current density, DRC with the extra rules and LVS, the goals, the F1 fault and the release 1.1 guards, and the project's checks.

Open and noted:

- Release 2.2.1's base revision keeps release 2.2's figures where they were not rerun on its layout: the power by group, the sustained workload, the drop at other strap pitches and the current density at the fast corner. Its trim aims at 0.24 ns on the router's extraction, and sign-off's extraction read its worst tree pin 3.1 ps higher (238.3 against 235.2 ps); the final-layout check judges both.

- Release 2.3: the hand-off views, the power by group and the sustained workload were not run on its layouts.
- Release 2.3's mutants: 26 of 30 caught in all four sign-off runs, which draw the same mutants. The survivors `cfg_clamp_lo` and the SRAM clock pin have reasons, the two move-logic mutants of `u_mac_array` a reason argued by hand over the tile admission, not by a tool, and the control mutant `port_ready` never reset its reason (`tb/README.rst`).
- Release 2.3's final-stage settings were chosen by trials on one routed database of each revision, and the second revision's placement density among four by the congestion at global routing (run record *Release 2.3, commit gap and clock trees*). Two of the second revision's settings, a tree buffer tried among its far loads and a register clock buffer's hold taken at the fast corner, changed nothing where they were compared, and stay because the layout was made with them. The base revision's weak-driver sizing was not tried on the second revision's new layout. A clock driver whose revert restores its place keeps the orientation that the legalizer gave it; the final placement check judges the result. In the second revision the rows beside the SRAMs are full, and the final stage's repairs found sites 150 to 600 um from where they were asked for.
- Release 2.2's second revision meets 165 MHz only with 34 registers clocked late on purpose, 0.12 to 0.77 ns after the other registers of their leaf at sign-off's slow corner (0.12 to 0.41 ns by the final stage's estimate before routing), through 53 buffers that the repairs placed where the rows had room, up to 427 um apart; the clock of a late register runs 334 um from its leaf on average and 860 um at most, against 70 um direct (run record *Late capture clocks in the second revision*). The clock transition limit and sign-off's register clock slew hold with 7 ps and 0.7 ps to spare (243 of 250 ps at the slow corner, 149.3 of 150 ps typical), utilization is 82.1% against the 82.2% bound, and hold at the fast corner fell from +0.084 to +0.049 ns on the late registers' own inputs. The stage's settings were chosen from nine runs on one layout; three diverged (to -0.27 and -4.7 ns). No RTL stage was added, since the locked bench holds the latency at 34 cycles.
- Release 2.2's second revision's tree has 0.981 ns of skew at sign-off's slow corner with the late registers, and 0.415 ns without them (1.836 to 2.251 ns), against release 2.1's 0.275 ns; its mean insertion is 1.968 ns against 1.954 ns. The base revision's is below release 2.1's in both (2.010 and 0.307 ns against 2.034 and 0.309 ns).
- The router's timer read a 0.19 ns edge on a weakly driven SRAM mask net where OpenSTA reads 0.97 ns, so release 2.2's flow has OpenSTA name such drivers before its final stage (`tools/README.rst`). Other nets of that kind are seen only where OpenSTA reads them over their limit.
- Release 2.2's views at 165 MHz keep +0.237 ns (base) and +0.104 ns (second) of setup and +0.064 and +0.053 ns of hold at the fast corner; at 148.5 MHz the second revision keeps +0.778 ns and +0.053 ns.
- Release 2.1's second revision keeps +0.074 ns of setup at sign-off and +0.016 ns on its hand-off views at the slow corner. The load unit's path lost 0.68 ns in the first round of the routed repair, when the wires of that round's new buffers were routed beside three of its nets, and nothing after that round, the last stage included, changed it; the routed repair times the block with the kit's Liberty, on which both of its worst paths fail (run record *Final repair stage*). Release 2.2 at 148.5 MHz replaces it.
- Release 2.1's data gating and its last routed stage came after the plan's review and were reviewed by reading on their own (*Design review*, item W6). The power's saving by measure is read from the group tables of the two releases, not from layouts of one measure at a time (run record *Release 2.1 closure*).
- Release 2.1's placed netlist fills 74.0% (base) and 74.7% (k5) of the free core. Its floorplan check holds it to 75%, raised after its layouts; the ceiling derived from routability is 74.7% (*Specification*, Release 2.2, Utilization ceiling), which leaves release 2.1's second revision no headroom for a base-layer fix.

- Hand-off views against sign-off (above): 71 ps (1.2.2 base), 100 ps (1.2.2 k5), 43 ps (2.0 base) and 114 ps (2.0 k5) low in functional setup at the slow corner, and up to 35 ps in shift setup there; every other figure within 20 ps. Release 2.0's second revision keeps only +0.022 ns on its views, since the flow's routed repair on the router's extraction could not lift its adder tree to the repair's 0.1 ns margin. Of its 114 ps, 63 ps are the via enclosures and the cells' Metal1 that sign-off leaves out.
- Release 2.0's second revision meets the clock with +0.136 ns at sign-off, on the 5x5 input transform's adder tree, against +0.364 ns in release 1.2. The outline is not the cause: the outline trial of the same size kept +0.519 ns at global routing, and the margin was lost in the repair of the global-routing stage, which pulled the tree's cells apart (run record *Second revision's margin in the compact derivative*).
- The commit rule's limits: a burst that touches neither the new pass's half nor its slots ends the wait only with two or more payload beats, and a gap at the source only with three cycles or more of `load_valid` low (*Interface*, section Commit). From release 2.3 the wait ends there whatever the engine still holds of the bursts before it, and the payload of a burst whose header comes after that point waits at the source until the commit is taken, which a burst into neither half nor slots there also does. A source that stalls inside a held burst holds every commit back.
- In release 1.2.2, 9 (base) and 10 (k5) spare flip-flops hang on leaf buffers of the SRAM clock branch and lead the mean register clock arrival by up to 1.16 ns and 1.63 ns at the slow corner (run record *Figures behind the open items*); a metal fix that takes one must be timed with that lead. Release 2.0 puts every spare flip-flop on the register tree, but the tree builder hangs an isolated one on a far leaf, up to 246 um away in the base revision.
- The unloaded tie cell of each release bit has no wire in release 1.2.2. Release 2.0 gives each a routed stub to a diode beside the read-path pin (2.0 to 37.5 um of wire).
- Release 2.0's decap holds 0.22 nF (base) against release 1.2's 1.16 nF, since the smaller outline leaves fewer free sites.
- The congestion at the channel mouths between the g0 and g1 SRAM rows and east of the scale SRAM was left as it routed in release 2.0 (run record *Compact outline trials*).
- Current density at the timer's default activity: OpenSTA reads 147.7 mW (1.2.2 base) and 129.1 mW (2.0 base) against the router's 123.4 and 105.6 mW; the check takes the higher, and the cause was not found. Via limits are read per cut, as the kit's process specification gives them. The kit's limits hold at 105 C and are not derated for a hotter die. The default-activity solution leaves the SRAM read-data cones without activity.
- Outputs on the hand-off constraints get no credit for the clock path that a port register shares with the reference register, up to 177 ps at the slow corner (*Integration notes*, Views).
- Hold at the fast corner fell by about 50 ps from release 1.1 to 1.2 (+0.057 and +0.046 ns), on the spare flip-flops' scan links.
- Kernel loads are slower since release 1.1 (up to 1.33 cycles a payload beat, first to last payload beat of a 128-kernel burst during a full-rate pass), because the next kernel's first words wait for the previous kernel's writes.
- The reset sweep saw kernel losses up to 3 cycles after the final beat against the derived bound of 6, so the kernel half of the reset-bound guard can only fail below 4 cycles; the guard is caught by the scale bursts.
- The ECO's endpoint comparison of release 1.1 rests on random patterns for about 3,400 endpoints of each revision; the equivalence proofs of the whole netlists cover both.
- The bench's runs do not repeat between the simulator and Verilator for one seed (run record *Hand-off timing models and the bench across simulators*); each simulator repeats its own runs.
- M1.b was not seen with decap on this design's layouts.
- The drop took 860 cells at its first synthesis against the requirements' estimate of about 2,500, so the second revision places at 52.4% instead of near 55% in release 1.2. Nothing was padded.
- Six mutants survive in each revision; `tb/README.rst` gives each with the reason no legal test sees it.
- Metal density is not checked at block level, and metal fill is left to the chip.
- The IR figures at 300 and 600 um strap pitch are for one placement of the straps each; a chip with its straps elsewhere must run `make ir-pitch` or `make compact-ir-pitch` with its own points.

Releases 1.0 (commit a646416), 1.1 (commit e8ccd88) and 1.2 (commit 5d5daf9) are rebuilt by `make` byte for byte. `rtl/`, `tb/` and the flow's stage scripts are those of release 1.0. `eco/release-1.1.patch`, `eco/release-1.2a.patch`, `eco/release-1.2b.patch`, `eco/release-1.2.1.patch` and `eco/release-1.2.2.patch` hold the RTL and bench changes of the releases after it, and `compact/release-2.0.patch` the derivative's release field; `make` applies them to copies. Release 1.2.1 is commit c4b15af. Release 1.2.2 was signed off at commit b5fd40a and released with release 2.0 at commit 91b90b8.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the project's test, as CI runs it (`.ci/run`): the model tests, then for both revisions side by side the function checks of sign-off (lock, design, bench, coverage, mutants) on release 2.3's patched copy, and release 2.3's synthesis through global placement with the floorplan and scan check, the equivalence of the placed netlist with the RTL, the early sign-off check and the enable checks |
| `make test-releases` | the same checks of the releases before release 2.3, outside CI: lock, design and bench on release 1.0's RTL and the patched copies of releases 1.1 and 1.2, and synthesis through global placement, equivalence and the early check for release 1.0's flow and the compact derivative's |
| `make synth REV=base` | synthesis of one revision, with the cell count by unit in `build/synth-REV/counts.txt` |
| `make finish REV=base` | release 1.0: floorplan, placement, clock tree, routing, the routed timing ECO, fill and GDS in `build/pnr-REV` |
| `make eco-layout REV=base` | release 1.1: the patched copy in `build/eco/src-REV`, its synthesis, and the ECO on the release 1.0 layout in `build/eco/pnr-REV` |
| `make r12-layout-a REV=base` | the base-layer step of release 1.2 on the release 1.1 layout, in `build/r12/pnr-a-REV` |
| `make r12-layout-b REV=base` | the metal-only step on the base-layer layout, in `build/r12/pnr-b-REV` (release 1.2) |
| `make -j 2 signoff` | release 1.2 of both revisions from the RTL to GDS, then `signoff run signoff/wce_r12b.toml`, the equivalence check and the project's own checks (scan shift, reset, clock trees and layers, current density of the supply grid) on each, then `make check-r12-pins`; then the same for release 2.0 with `signoff/wce_compact.toml`, and `make check-compact-pins`; then the same for release 2.1 with `signoff/wce_r21.toml`, the enable checks and the power analysis, and `make check-r21-pins`; then release 2.2 with `signoff/wce_r22.toml` and `signoff/wce_r22_148.toml` and its checks, and `make check-r22-pins`, then the same for release 2.3 with `signoff/wce_r23.toml` and `signoff/wce_r23_148.toml` |
| `make compact-finish REV=base` | release 2.0: the patched copy in `build/compact/src-REV`, its synthesis, and the layout from the floorplan to GDS in `build/compact/pnr-REV` |
| `make r21-finish REV=base` | release 2.1: the patched copy in `build/r21/src-REV` (release 2.0's chain, the commit-gap cases, the enables and data gating, the enable checks), its synthesis, and the layout from the floorplan to GDS in `build/r21/pnr-REV` |
| `make r23-finish REV=base` | release 2.3: the patched copy in `build/r23/src-REV` (release 2.2's chain, the new bench cases, the three mends and the ID field), its synthesis and the layout from the floorplan to GDS in `build/r23/pnr-REV`, with release 2.2's flow and release 2.3's settings |
| `make signoff-r23`, `make r23-checks REV=base`, `make check-r23-pins`, `make r23-picture` | release 2.3's sign-off at both grades with the project's checks, the checks alone after a sign-off run, the pins against release 2.0's and between the revisions, and the layout pictures |
| `make r22-finish REV=base` | release 2.2: the patched copy in `build/r22/src-REV` (release 2.1's chain, the ID field, one capture gate for each SRAM), its synthesis against the 165 MHz constraints, and the layout from the floorplan to GDS in `build/r22/pnr-REV`, the base revision's with release 2.2.1's clock transition trim |
| `make r22-analysis REV=base` | release 2.1's layout timed at 6.06 ns on the router's extraction, sign-off's and none, with the misses by class, the worst paths and the synthesis at 165 MHz, in `build/analysis-r22` |
| `make r22-handoff REV=base`, `make r22-handoff-148 REV=base` | release 2.2's views at 165 MHz and at 148.5 MHz, in `build/handoff-r22-REV` and `build/handoff-r22-148-REV` |
| `make r22-ir-pitch PITCH=300 REV=base`, `make r22-power-groups REV=base`, `make r22-picture`, `make check-r22-pins`, `make r22-enable-checks REV=base` | for release 2.2, what the commands of release 2.1 below do |
| `make sustained-power RELEASE=r22 REV=base`, `SUSTAINED_GRADE=148`, `make sustained-timeline`, `make sustained-current-fast` | the sustained workload's power, drop and current density with sign-off's power and IR checks, its timeline and its fast-corner current density, for `RELEASE` compact (2.0), r21 or r22 |
| `make r21-enable-checks REV=base`, `make r21-timeline REV=base` | every bench run with the checks that no held register of release 2.1 is read; the workload's cycles by loading, computing and draining (`TIMELINE_SRC=build/compact/src-REV` for release 2.0) |
| `make r21-power-analysis REV=base`, `make compact-power-analysis REV=base` | the workload's power by group, clock tree level, unit and register group, from a sign-off run of release 2.1 or 2.0, in `build/power-analysis` |
| `make r21-handoff REV=base`, `make r21-ir-pitch PITCH=300 REV=base`, `make r21-power-groups REV=base`, `make r21-current-fast REV=base`, `make r21-current-default REV=base`, `make r21-picture`, `make check-r21-pins` | for release 2.1, what the commands below do for release 1.2 |
| `make compact-trials` | the three outline trials of both revisions through global routing, with the floorplan check, in `build/compact/trial-NAME-REV` |
| `make compact-handoff REV=base`, `make compact-ir-pitch PITCH=300 REV=base`, `make compact-power-groups REV=base`, `make compact-current-fast REV=base`, `make compact-current-default REV=base`, `make compact-pin-order`, `make compact-picture` | for release 2.0, what the commands below do for release 1.2 |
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

`make test` took 12.0 minutes for both revisions from a fresh clone with an empty HOME and only the system's PATH (`.ci/run` at commit 4c0214a, 7 threads a revision, alone on the machine; 5 passed, 0 failed), and 15.7 minutes at commit 25c5fec beside other runs, of which sign-off's function checks on release 2.3's patched copy took about 11 minutes a revision, mutants 648 to 652 s of it. `make test-releases` runs the older releases' checks, which CI also ran up to commit 5437906, where it took 20.6 minutes. `REV` is `base` unless given. `build/` may be a link to a kept folder. Stages are redone when the content of their inputs changes.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the installed OpenROAD flow platform in `$FLOW_HOME`, Verilator, KLayout, OpenROAD, OpenSTA, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
Synthesis, placement and routing, simulation and the equivalence check run on the tools named in `tools/`, whose notes give their versions and the step that each runs.

## Documents

In `doc/`:

- *Marketplace-WCE specification*: the arithmetic, latency, units, memories, floorplan with the spare cells and decap, the compact derivative's floorplan, clocking and the 5x5 mode
- *Interface*: ports, registers, formats, resets, the outcome where requests meet on one resource, and how earlier releases differ
- *Integration notes*: outline, pins, power, clocks, scan, revisions and releases, the compact derivative, the hand-off views and what is left to the chip
- *Pins* and *Pins of the compact derivative*: every pin by edge, order, layer and position (generated)
- *Design review*: faults found in the plan and in later changes, their fixes and the tests that cover them

Elsewhere: the table of runs and a record of each run that decided something in `runs/`, the testbench and its runs in `tb/`, the model's cases in `tests/cases/`, and the gate-level checks in `checks/`.
