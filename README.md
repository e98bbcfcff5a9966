# bcr_engine

`bcr_engine` is the scanline barcode decode engine of a fixed-mount logistics reader SoC. It takes a
128x128 tile of 8-bit pixels from the upstream localizer, samples fifteen parallel scanlines across it at
the tile's angle, locates the bar edges to a sixteenth of a pixel, decodes EAN-13, EAN-8, UPC-A, Code 128,
Code 39 and Interleaved 2 of 5 with their check digits, and sends a string on the result stream once three
scanlines of the tile agree. It is one flat block in ASAP7 at 1.0 GHz (slow corner), with three scanline
lanes, about 56,000 cells and eleven SRAM macros, and it ships in two revisions from one netlist: the base
outline and a narrow one whose east strip goes to the neighbouring block.

![Routed base revision](doc/images/layout.png)

**Status.** Release 1.1 is signed off in both revisions. `make release-signoff` from a clean clone of
commit `559ef09` (run 12, `runs/2026-12-21-12-release.rst`) gave SIGNOFF PASS under the sign-off
command's release bars for the base and for the narrow revision, with the locked limits compared, and
every own check passed (12 of 12 steps, 52 minutes). Release 1.1 gates the clocks of the tile banks
and edge lists, which brings the workload power from 56.3 to 32.5 mW and the static drop below 2.0% per
rail; the release note (`doc/release.rst`) gives what changed and why. The RTL is frozen at commit `c9d95e6`. `signoff/pending`
is empty. The integration notes are `doc/integration.rst`.

Release 1.0 (RTL `d963505`) stays buildable: clone the repository, `git checkout 746ee02`, and run
`make release-signoff` in that clone (run 09, `runs/2026-12-21-09-release.rst`).

## Targets and results

All figures are from run 12 (release 1.1). Slack is the sign-off command's, with its own extraction and
5% OCV, in both modes at the slow and fast corners; the worst mode is given.

| Target (specification, or goal of release 1.1) | Base | Narrow |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup uncertainty | setup slack +49.4 ps (SS), +167.3 ps (FF) | +61.9 ps (SS), +175.9 ps (FF) |
| Hold, 8 ps uncertainty | +18.3 ps (SS), +11.1 ps (FF) | +34.4 ps (SS), +11.9 ps (FF) |
| AHB-Lite clock 400 MHz, scan shift 100 MHz | met in both modes | met in both modes |
| Port budgets: tile link 650 ps, result stream 450 ps, AHB, scan, clock and reset 1.0 ns | met; port registers within 10.1 ps of their mean arrival (limit 50 ps) | met; within 7.8 ps |
| Outline 1.6:1, long east-west; die area at most 41,711 um2 | 258.336 x 161.460 um (41,711 um2) | 230.850 x 161.460 um (37,273 um2), east strip given away |
| Utilization: base 50%, narrow 56% | 50.22% | 55.98% |
| Signals on M1 to M7, M8 and M9 power | met (sign-off `routing`) | met |
| Workload power at most 40 mW (goal of release 1.1) | 32.5 mW (release 1.0: 56.3 mW) | 32.7 mW (56.5 mW) |
| Static IR drop 3% per rail; at most 2.0% (goal of release 1.1) | VDD 1.49%, VSS 1.01% at 32.5 mW (release 1.0: 2.57%, 1.88%) | VDD 1.55%, VSS 1.12% at 32.7 mW (2.60%, 1.89%) |
| SLVT at most 35% of cells | 1.86% | 2.08% |
| North and south pins identical, east order kept | | `make compare-pins`: identical, order kept |
| One netlist for both revisions | | sign-off `frozen`: no change of ports, logic or pin order against the base |
| At most 600 cycles per line a lane carries, at the worst orientation | 395 (1,973 cycles over 5 lines per lane, angle 832, pitch 48) | same netlist |
| About 50,000 cells | 56,174 at synthesis (three lanes) | same netlist |
| Bench, coverage 90%, mutants | 15 of 15 runs, 94.3% lines, 91.4% branches, 27 of 30 and 17 of 20 mutants killed | same |
| Clock insertion and skew (own check, SS) | `clk` 300.1 ps mean, 33.8 ps skew; `hclk` 124.9 ps, 3.4 ps | `clk` 288.5 ps, 24.6 ps; `hclk` 117.9 ps, 4.8 ps |
| SRAM clock pins within 25 ps of their registers' mean (own check, both corners) | -19.1 to +24.0 ps at SS, 559 hold buffers at SRAM inputs (release 1.0: 1,047) | -19.2 to +21.1 ps, 909 (1,092) |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Open items

| Item | State |
|---|---|
| Surviving mutants | 3 of 30 (lane 1's grant delay bit behind a clock-gate enable, a lost reset of a resampler valid, a Code 39 clock gate held open) and 3 of 20 control mutants (Code 39 candidate tile condition, Code 128 `have_last`, I2of5 delay `advance`) survive, the same six mutations as in release 1.0 (draw numbers 7, 17, 21, 90, 98, 103 since the SRAM gates added sites). The locked block bench catches none of them. Unit benches outside it now catch three (the Code 39 gate held open, the resampler valid's reset, the Code 39 candidate tile) and pass on the other three. Of these, `make mutant-proofs` proves the Code 128 and I2of5 mutants equal to the real decoders at their ports by k-induction, and the lane fetch mutant rests on reasoning and simulation (`doc/spec/decode.rst`). The equivalence checker's runs on the whole engine against the frozen RTL of release 1.0 (`make mutant-equiv`) gave no answer (run 08), and the sign-off configuration lists none as equivalent. The bars (85% and 70%) are met |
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
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree and layout settings for OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the list of open items (`signoff/pending`) |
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
| `make test` | the CI suite, in three lanes side by side: sign-off's function group (lock, design, bench, coverage, mutants); synthesis and placement with scan, the floorplan check, equivalence, the early sign-off run and scan shift; the model tests, unit benches, four-state simulation, the mutant proofs and the bad inputs of the own checks |
| `make synth`, `make place` | synthesis, and layout through global placement with scan stitched |
| `make layout` | clock tree, routing, GDS and the final DEF; `REVISION=narrow` for the narrow revision, after the base's placement |
| `make check-layout` | own checks of a final layout: utilization, SLVT share, M1 use, pin layers, clock insertion and skew at both corners |
| `make compare-pins` | north and south pins of the two revisions identical, east order kept |
| `make handoff`, `make check-views` | the views of a revision for release `RELEASE` (1.1 by default): GDS, LEF, netlist, SPEF, the SDC of each mode, a timing model per mode and corner, and the east pin order, in `build/handoff/REVISION/`, and their check (see `doc/integration.rst`) |
| `make signoff` | both revisions from a clean checkout to GDS, the whole sign-off run of each, and every own check; the last line counts passes and failures |
| `make release-signoff` | the same with the sign-off command's release bars, under which nothing may stay open |
| `make scan-wire` | routed wire of both final layouts by kind of net (scan chains, nets shared by chain and function, scan enable, clocks, the rest) |
| `make chain-order-probe` | the frozen check on a narrow layout with two flops' scan inputs exchanged, which must fail |
| `make mutant-proofs` | k-induction proofs that the Code 128 and I2of5 survivors equal the real decoders at their ports, with two controls that must fail (in `make test`) |
| `make mutant-equiv` | sequential equivalence from reset of the surviving mutants in `tests/mutants/` with the frozen RTL (`make mutant-equiv-NUMBER` for one) |
| `make model` | the Murphi models (outside CI; needs the Debian package `rumur`) |
| `make cases` | regenerates the test case sets from the model |

CI runs `.ci/run`, which installs `pytest` and calls `make test`.

The sign-off command `signoff` is the project's sign-off and is required. The project writes no check
that it makes: the own scripts in `scripts/` cover only what it does not measure.
