# bcr_engine

`bcr_engine` is the scanline barcode decode engine of a fixed-mount logistics reader SoC. It takes a
128x128 tile of 8-bit pixels from the upstream localizer, samples fifteen parallel scanlines across it at
the tile's angle, locates the bar edges to a sixteenth of a pixel, decodes EAN-13, EAN-8, UPC-A, Code 128,
Code 39 and Interleaved 2 of 5 with their check digits, and sends a string on the result stream once three
scanlines of the tile agree. It is one flat block in ASAP7 at 1.0 GHz (slow corner), with three scanline
lanes, about 56,000 cells and eleven SRAM macros, and it ships in two revisions from one netlist: the base
outline and a narrow one whose east strip goes to the neighbouring block. Release 1.3 adds a third
product, grade `fast`: the narrow outline closed at 1.1 GHz from a synthesis of its own.

![Routed base revision](doc/images/layout.png)

**Status.** Release 2.0 (the GS1-128 mark in header bit 39, release 1.2 folded into the tree, the
bench timed from the simulator's clock edges) is built and laid out from one tree at `51ac337` and
later: base and narrow at 1.0 GHz from one netlist, grade `fast` at 0.909 ns from its own synthesis
(runs 20 and 21, `runs/2026-12-22-21-figures.rst`). **Release 2.0 is not signed off yet**: `make
release-signoff` in a clean clone has not been run for it, and only parts of the sign-off run were made
on its layouts (run 21: base bench, coverage and mutants; narrow and grade slack, power, drop, bench,
placement, routing and goals, all passed, setup +36.6 / +38.1 / +17.6 ps at SS, hold +6.0 / +4.8 / +6.3 ps
at FF). The table below and the rest of this file still give release 1.3, which is signed off: `make
release-signoff` from a clean clone of commit `642730f` (run 17, `runs/2026-12-22-17-release.rst`) gave
SIGNOFF PASS for its five configurations. Releases 1.1 to 1.3 are rebuilt and signed off from a clean
clone of `642730f`, and release 1.0 from `746ee02`.

Release 1.2 is signed off in both revisions: `make release-signoff` from a clean clone of commit
`356ef22` (run 14, `runs/2026-12-21-14-release.rst`) gave SIGNOFF PASS for its four configurations.
Release 1.2 reports a Code 128 FNC1 after the first value as GS (0x1D), so that
software can split GS1-128 element strings. It is a metal-only ECO on the routed release 1.1 databases:
46 spare gates rewired in each revision, no cell added, removed, moved or resized, 99 nets rerouted in
the base and 106 in the narrow revision. The pictures `doc/images/eco_base_decoder0.png` and
`doc/images/eco_narrow_decoder0.png` show the rewired spare gates and their nets around decoder 0. The
frozen tree (RTL at commit `c9d95e6`, scripts, testbench and case sets) is unchanged; release 1.2's and
the grade's changes are patches in `eco/` applied to a copy under `build/eco/src`.

Release 1.1 is built from the same tree: `make REVISION=base layout` (and `narrow`) gives its layouts,
`make REVISION=base RELEASE=1.1 handoff check-views` its views in `build/handoff/base/1.1/`, and
`signoff/bcr_engine.toml` and `signoff/bcr_engine_narrow.toml` sign it off (both in `make
release-signoff`). Release 1.0 (RTL `d963505`) stays buildable: clone the repository, `git checkout
746ee02`, and run `make release-signoff` in that clone (run 09, `runs/2026-12-21-09-release.rst`).

## Targets and results

All figures of release 1.2 are from run 14, the grade's from run 17, which equal run 16's. Slack is the sign-off command's, with its own extraction and 5% OCV, in
both modes at the slow and fast corners; the worst mode is given. Release 1.1's figures, from the same
run, equal run 12's.

| Target (specification, or goal of the release) | Base 1.2 | Narrow 1.2 | Grade fast 1.3 |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup uncertainty | setup slack +49.3 ps (SS), +168.7 ps (FF); release 1.1 +49.4, +167.3 | +59.9 ps (SS), +176.2 ps (FF); release 1.1 +61.9, +175.9 | 1.1 GHz (0.909 ns): +18.8 ps (SS), +110.0 ps (FF) |
| Hold, 8 ps uncertainty | +18.3 ps (SS), +11.1 ps (FF) | +34.4 ps (SS), +11.9 ps (FF) | +28.8 ps (SS), +10.8 ps (FF) |
| AHB-Lite clock 400 MHz, scan shift 100 MHz | met in both modes | met in both modes | met in both modes |
| Port budgets: tile link 650 ps, result stream 450 ps, AHB, scan, clock and reset 1.0 ns | met; port registers within 9.9 ps of their mean arrival (limit 50 ps) | met; within 7.8 ps | met, the same absolute budgets; within 11.3 ps |
| Outline 1.6:1, long east-west; die area at most 41,711 um2 | 258.336 x 161.460 um (41,711 um2) | 230.850 x 161.460 um (37,273 um2), east strip given away | 230.850 x 161.460 um, the narrow outline; every pin of narrow 1.2 (`make compare-fast-pins`) |
| Utilization: base 50%, narrow 56% | 50.22% | 55.98% | 56.35% (own check, at most 60%) |
| Signals on M1 to M7, M8 and M9 power | met (sign-off `routing`) | met | met |
| Workload power at most 40 mW (goal) | 32.5 mW, as release 1.1 | 32.7 mW, as release 1.1 | 35.4 mW (goal 44 mW) |
| Static IR drop 3% per rail; at most 2.0% (goal) | VDD 1.49%, VSS 1.01%, as release 1.1 | VDD 1.55%, VSS 1.12%, as release 1.1 | VDD 1.59%, VSS 1.09% (limit 2.0%) |
| SLVT at most 35% of cells | 1.86% | 2.08% | 2.03%; by class in `doc/release.rst` |
| No cell added, removed, moved or resized in the ECO (goals of release 1.2) | 0, 0, 0, 0; 99 nets rerouted | 0, 0, 0, 0; 106 nets rerouted | n/a (own layout) |
| Frozen against release 1.1: base layers, ports, pins, pin order, outline, clock tree | 0 changes (sign-off `frozen`) | 0 changes | against narrow 1.2: ports, pins, pin order, outline 0 changes |
| North and south pins identical, east order kept | | `make compare-pins` on the ECO layouts: identical, order kept; east pin file of release 1.2 equal to release 1.1's | every signal and supply pin and the east pin file identical to narrow 1.2 |
| One netlist for both revisions | | the same 46 edits on the same netlist; sign-off `equiv` and `rtl` prove each ECO layout against the patched RTL | its own synthesis of release 1.2's RTL; `equiv` and `rtl` prove it |
| At most 600 cycles per line a lane carries, at the worst orientation | 395 (1,973 cycles over 5 lines per lane, angle 832, pitch 48) | same netlist | 395, cycles unchanged (2.73 us a tile) |
| About 50,000 cells | 56,615 at the patched RTL's synthesis; the layout holds release 1.1's 56,174 | same | 56,673 synthesized, 76,444 logic cells placed |
| Bench, coverage 90%, mutants | 12 of 12 bench runs (release 1.1's 11 and `fnc1`), 94.98% lines, 92.41% branches, 27 of 30 and 17 of 20 mutants killed | same | 12 of 12 at 0.910 ns (listed miss at 0.909 ns), 94.98%, 92.41%, 27 of 30 and 17 of 20 |
| Clock insertion and skew (own check, SS) | `clk` 300.2 ps mean, 33.8 ps skew; `hclk` 124.9 ps, 3.4 ps | `clk` 288.5 ps, 24.7 ps; `hclk` 117.9 ps, 4.8 ps | `clk` 295.4 ps, 28.0 ps; port registers 295.9 ps SS, 171.7 ps FF (within 20 ps of narrow's 289.3, 168.2) |
| SRAM clock pins within 25 ps of their registers' mean (own check, both corners) | -19.2 to +24.0 ps at SS, 559 hold buffers at SRAM inputs | -19.3 to +21.1 ps, 909 | -22.0 to +24.2 ps at SS, 1,078 |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Open items

| Item | State |
|---|---|
| Release 2.0 sign-off | the whole `make release-signoff` of the three products in a clean clone is not run yet; run 21 lists what was run |
| Locked bench at exactly 0.909 ns (grade fast) | the bench makes its clock at 1 ps resolution, so 0.909 ns runs at 0.910 ns, while it places its stimulus by the nominal period; at exactly 0.909 ns the stimulus drifts onto the clock edge and all 12 runs fail. `fast/design.json` gives 0.910 ns, the period the simulator makes, where all 12 pass; `make fast-bench` keeps the 0.909 ns runs as this listed miss and fails if one of them passes. Static timing is at 0.909 ns. The bench is locked, so the fix (drive points from the measured edge) is not made here |
| Tile link of grade fast (DR-16) | the plan asked for `u_tile_rx.link_beat` clocked at the port registers' mean and one hold buffer behind the input buffer. In the grade's tree `link_beat` already sits 2.5 ps from the mean (midway between early and late), and the 50 ps that sign-off sees between the budget's reference and the capture is the 5% derate on both clock paths, so no clock buffer was added; a clock one buffer later left the tile link 43 to 71 ps worse, through the hold repair it drew (run 16). Hold is met with no hold buffer at all, by counting the link inputs 16 ps late in repair. Setup there is +18.8 ps at SS, hold +10.8 ps at FF |
| Repair stage of grade fast | the grade met every limit after routing, so no ECO repair stage on the routed database was run or written for it, and no net was routed twice |
| Above 1.1 GHz | the tile link would miss by about 57 ps at 1.2 GHz; that needs a register behind the tile link input, an RTL change for a later release |
| GS1-128 strings not marked (DR-15) | release 1.2 reports each FNC1 after the first value as GS but does not mark a string as GS1-128; a leading GS cannot tell it from a set A symbol that holds value 93. A marker needs a header field and an RTL release. Software tells GS1-128 strings from their content |
| Long labels through the block bench (DR-13, DR-14) | the 30-digit label of DR-13 and the SSCC of DR-14 are 211 and 222 modules long and fit no 128 x 128 tile, so the block bench's `fnc1` set holds short labels (check value 102 in both directions, separators in sets A, B and C, after a change to B and after SHIFT, the worst orientation). The long labels are read by the unit bench `tests/unit/fnc1` at the Code 128 decoder's ports, not through the whole engine |
| Labels longer than 30 characters with separators | a label whose string with its GS characters exceeds 30 characters, which release 1.1 read without them, is not read in release 1.2, as the specification's limit requires |
| Nets the ECO's detailed route moved | beside the touched nets (98 in the base, 101 in the narrow revision), the router moved short pieces of 1 net in the base and 5 in the narrow revision at pins next to the rewired spares, among them the clock leaf net `clknet_leaf_40_clk` in the narrow revision (its drop from M7 to one pin moved by about 0.1 um). No clock net was protected from the ECO route; the sign-off `frozen` check finds the clock tree unchanged and the own clock check gives release 1.1's figures within 0.1 ps |
| Sign-off `rtl` check | 92 (release 1.1), 94 (release 1.2) and 102 (grade fast) of 51,828 compare points, registers of the resamplers among them, rest on 20,000 random cycles rather than a proof, as the check's note says; the `equiv` check and, for the ECO, the pre-route proof are full proofs |
| Surviving mutants | 3 of 30 (lane 1's grant delay bit behind a clock-gate enable, a lost reset of a resampler valid, a Code 39 clock gate held open) and 3 of 20 control mutants (Code 39 candidate tile condition, Code 128 `have_last`, I2of5 delay `advance`) survive, the same six mutations as in release 1.0 (draw numbers 7, 17, 21, 90, 98, 103 since the SRAM gates added sites). The locked block bench catches none of them. Unit benches outside it now catch three (the Code 39 gate held open, the resampler valid's reset, the Code 39 candidate tile) and pass on the other three. Of these, `make mutant-proofs` proves the Code 128, I2of5 and lane fetch mutants equal to the real units at their ports by k-induction, the lane fetch mutant under the rules of the arbiter, the read crossbar and the sequencer. The Code 39 candidate tile mutant does change the decoder's ports when the next tile follows a held beat at once, and is proved equal only with a tile gap that the specification does not give (`doc/spec/decode.rst`, run 19). The equivalence checker's runs on the whole engine against the frozen RTL of release 1.0 (`make mutant-equiv`) gave no answer (run 08), and the sign-off configuration lists none as equivalent. The bars (85% and 70%) are met |
| SRAM clock taps | a gate taps whole levels of the tree, about 45 ps apart at SS, so a macro lands up to 24 ps after its registers' mean (limit 25 ps) and the late macros take more input hold buffers (132 at each of tile banks 4 and 5 in the base, 254 at the vote SRAM in the narrow revision). A tap through a delay buffer between two levels was not tried |
| Gated SRAM faults (DR-11) | a gate enable or `ce_in` tied to 1 changes no output of the block, so only the unit bench `tests/unit/sram_gate` catches it, not the locked block bench |
| Tile link input hold | the base's tightest hold path from `tile_first` at the fast corner keeps +27.4 ps with two hold buffers, where one would have met it, so about 15 ps of setup at the slow corner stays on the input (run 12); setup there is +49.4 ps |
| DRC coverage | the sign-off deck runs on a random sample of windows (89 of 442 in the base, 82 of 408 in the narrow revision) |
| SRAM views | typical-only abstract models, so SRAM timing and power are estimates; 15 mW of the 32.5 mW is the specification's estimate for the macros |
| Timing models | the hand-off models leave out the block's internal `-through` and `-to` exceptions, so they are slightly pessimistic on the crossings between `clk` and `hclk` |

The narrow revision carries 17% more signal wire than the base (462.8 against 395.4 mm). Much of the
difference follows the scan chains, which keep the base's order, and a chain order of its own fails the
`frozen` check (run 08), so the layout stays as it is.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bcr_pkg.sv` holds the lane count and the bank map |
| `tb/` | the top-level self-checking testbench, and simulation models of the SRAMs, the clock-gate cell and the reset bypass cells |
| `model/` | the bit-accurate reference model, the case generator, the orientation sweep, and the Murphi models |
| `tests/` | case sets (`tests/cases/`), model unit tests, unit benches, the scan shift and four-state benches |
| `constraints/` | SDC by mode: `func` and `shift`, and grade fast's at 0.909 ns (`bcr_engine_fast_*.sdc`) |
| `fast/` | grade fast's design description (release 1.3) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and layout settings for OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `eco/` | release 1.2: the patches of the RTL, model, bench and case sets, the patched copy's design description, and its make include |
| `signoff/` | sign-off configurations of both revisions and both releases and of grade fast, the locked limits and the list of open items (`signoff/pending`) |
| `scripts/` | own checks (floorplan, layout, clocks, pins, views), the bump sites, the picture, the test runner |
| `doc/` | specification, interface, integration notes, the release note and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Required tools

The flow needs the tools named in `tools/README.rst`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI suite, in three lanes side by side: sign-off's function group (lock, design, bench, coverage, mutants); synthesis and placement with scan, the floorplan check, equivalence, the early sign-off run and scan shift; the model tests, unit benches, four-state simulation, the mutant proofs, the bad inputs of the own checks, release 1.2's `design` and `bench` checks and FNC1 unit bench, and grade fast's `design` and `bench` checks |
| `make synth`, `make place` | synthesis, and layout through global placement with scan stitched |
| `make layout` | clock tree, routing, GDS and the final DEF; `REVISION=narrow` for the narrow revision, after the base's placement; `REVISION=fast` for grade fast, from its own synthesis of the patched copy at 0.909 ns |
| `make check-layout` | own checks of a final layout: utilization, SLVT share, M1 use, pin layers, clock insertion and skew at both corners |
| `make compare-pins` | north and south pins of the two revisions identical, east order kept |
| `make handoff`, `make check-views` | the views of a revision for release `RELEASE` (1.2 by default, from the ECO layout; `RELEASE=1.1` from the release 1.1 layout): GDS, LEF, netlist, SPEF, the SDC of each mode, a timing model per mode and corner, and the east pin order, in `build/handoff/REVISION/RELEASE/`, and their check (see `doc/integration.rst`) |
| `make eco-layout` | release 1.2 of a revision: the patched copy (`make eco-src`) and its synthesis (`make eco-synth`), the edit points, the edits on the spare gates, the proof of the edited netlist (`make eco-proof`), the incremental route, GDS and final DEF in `build/orfs/results/asap7/bcr_engine/REVISION_eco/` |
| `make eco-proof-control` | the ECO proof's job on release 1.1's unedited netlist, which must be found different |
| `make eco-timing`, `make eco-picture` | slack through the edit points in both releases; the picture of the ECO around decoder 0 |
| `make eco-unit` | the FNC1 unit bench of the Code 128 decoder, on release 1.2 (must pass) and release 1.1 (must fail the cases FNC1 changes) |
| `make compare-east-pins` | the narrow revision's east pin files of release 1.1 and 1.2 equal |
| `make compare-fast-pins` | grade fast against narrow 1.2: the DEF's signal and supply pins and outline, the abstract's supply pins and the east pin file identical |
| `make fast-analysis`, `make fast-classes` | failing endpoints and least slack by path class, with the SLVT share on their paths, on release 1.2's narrow layout at 0.909 ns and on the grade's layout |
| `make fast-bench` | the locked bench of release 1.2 at the grade's design period (must pass) and at exactly 0.909 ns (the listed miss, must fail) |
| `make layout-reset-x` | the four-state reset run on a final netlist, after `make scan-sim` for the same `SCAN_DIR` |
| `make signoff` | both revisions of both releases and grade fast from a clean checkout to GDS, the whole sign-off run of the five configurations, and every own check on all five layouts; the last line counts passes and failures |
| `make release-signoff` | the same with the sign-off command's release bars, under which nothing may stay open |
| `make scan-wire` | routed wire of both final layouts by kind of net (scan chains, nets shared by chain and function, scan enable, clocks, the rest) |
| `make chain-order-probe` | the frozen check on a narrow layout with two flops' scan inputs exchanged, which must fail |
| `make mutant-proofs` | k-induction proofs that the Code 128, I2of5 and lane fetch survivors equal the real units at their ports and the Code 39 tile survivor does so with a tile gap, with their covers, the Code 39 survivor's difference without the gap and the controls that must fail (in `make test`) |
| `make mutant-equiv` | sequential equivalence from reset of the surviving mutants in `tests/mutants/` with the frozen RTL (`make mutant-equiv-NUMBER` for one) |
| `make mutant-equiv-rules` | the same for the lane fetch and Code 39 survivors inside wrappers that apply their port rules, and the wrappers without the rules, which must differ |
| `make model` | the Murphi models (outside CI; needs the Debian package `rumur`) |
| `make cases` | regenerates the test case sets from the model |

CI runs `.ci/run`, which installs `pytest` and calls `make test`.

The sign-off command `signoff` is the project's sign-off and is required. The project writes no check
that it makes: the own scripts in `scripts/` cover only what it does not measure.
