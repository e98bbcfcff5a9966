# bcr_engine

`bcr_engine` is the scanline barcode decode engine of a fixed-mount logistics reader SoC. It takes a
128x128 tile of 8-bit pixels from the upstream localizer, samples fifteen parallel scanlines across it at
the tile's angle, locates the bar edges to a sixteenth of a pixel, decodes EAN-13, EAN-8, UPC-A, Code 128,
Code 39 and Interleaved 2 of 5 with their check digits, and sends a string on the result stream once three
scanlines of the tile agree. It is one flat block in ASAP7 with three scanline lanes, about 57,000 cells
and eleven SRAM macros, built as three products from one RTL tree:

- **base**, 1.0 GHz (slow corner), the full outline;
- **narrow**, 1.0 GHz, the base's netlist in an outline whose east strip goes to the neighbouring block;
- **grade `fast`**, 1.1 GHz (0.909 ns), its own synthesis in the narrow outline.

Release 2.0 is the second RTL revision: release 1.2's Code 128 separators (each FNC1 after the first
value arrives as GS) are in the tree, header bit 39 of a result packet marks a GS1-128 string, and the
bench takes its timing from the simulator's clock edges. Its second hand-off, this tree, mends four
faults of the first (`2e12300`): a cleared `CTRL.enable` no longer stops the link inside a tile, a
RESTART during a configuration change runs under the new configuration, `res_valid` stays 0 through
the core's reset after a one-cycle `rst_n` pulse, and a Code 128 symbol with FNC4 is not read
(`doc/release.rst`).

![Routed base product, release 2.0](doc/images/layout.png)

**Status.** Release 2.0's second hand-off is signed off in all three products. `make release-signoff`
in a clean clone of commit `b1f9091`, with an empty build folder, gave SIGNOFF PASS under the sign-off
command's release bars for `bcr_engine`, `bcr_engine_narrow` and `bcr_engine_fast` (30 checks passed
each), and all 22 steps passed, every own check on the three layouts among them, in 89 minutes (run 24,
`runs/2026-12-23-24-release.rst`). The three final DEFs are those of run 23 byte for byte (the mends,
their bench cases and the recorded figures, `runs/2026-12-23-23-mends.rst`). Releases 1.0 to 1.3 are
rebuilt from their own commits (below), and the first hand-off of release 2.0 from `2e12300`.

## Targets and results

Release 2.0's figures are from the release run, run 24 (`runs/2026-12-23-24-release.rst`), and equal run 23's. Slack is the
sign-off command's, with its own extraction and 5% OCV, in both modes at the slow (SS) and fast (FF)
corners; the worst mode is given. Own checks are `make check-layout` and the pin comparisons.

| Target (specification, or goal of the release) | Base | Narrow | Grade fast |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 30 ps setup uncertainty | 1.0 GHz: setup slack +63.8 ps (SS), +183.4 ps (FF); release 1.2 +49.3, +168.7 | 1.0 GHz: +50.6 ps (SS), +173.1 ps (FF); release 1.2 +59.9, +176.2 | 1.1 GHz (0.909 ns): +9.1 ps (SS), +107.1 ps (FF); release 1.3 +18.8, +110.0 |
| Hold, 8 ps uncertainty | +13.4 ps (SS), +8.2 ps (FF) | +28.0 ps (SS), +11.9 ps (FF) | +29.4 ps (SS), +9.5 ps (FF) |
| AHB-Lite clock 400 MHz, scan shift 100 MHz | met in both modes | met in both modes | met in both modes |
| Port budgets: tile link 650 ps, result stream 450 ps, AHB, scan, clock and reset 1.0 ns (absolute for the grade) | met; `clk` port registers within 12.5 ps of their mean arrival (limit 50 ps) | met; within 21.2 ps | met; within 8.0 ps |
| Outline 1.6:1, long east-west; die area at most 41,711 um2; release 1.2's pins | 258.336 x 161.460 um (41,711 um2) | 230.850 x 161.460 um (37,273 um2), east strip given away | the narrow outline |
| Every signal and supply pin and the east pin file as release 1.2 (own check, `make compare-release-pins`) | 262 signal and 2 supply pins and the die area identical to base 1.2 | the same against narrow 1.2, east pin file identical | the same against narrow 1.2, east pin file identical |
| Frozen (sign-off `frozen`) | ports, pins, pin order and outline against release 1.2's base: 0 changes | ports, logic and pin order against the base: 0 changes | ports, pins, pin order and outline against release 1.2's narrow: 0 changes |
| North and south pins identical, east order kept | | `make compare-pins`: identical, order kept | |
| One netlist for base and narrow | synthesized at 1.0 ns | the base's netlist (sign-off `frozen` logic) | its own synthesis at 0.909 ns; sign-off `equiv` and `rtl` prove it |
| Utilization: base 50%, narrow 55.5 to 56.5% (goal) | 50.20% | 55.60% | 56.01% (own check, at most 60%) |
| Signals on M1 to M7, M8 and M9 power | met (sign-off `routing`) | met | met |
| Workload power at most 40 mW (goal; 44 mW for the grade) | 32.1 mW (release 1.2: 32.5) | 32.2 mW (32.7) | 36.3 mW (release 1.3: 35.4) |
| Static IR drop 3% per rail; at most 2.0% (goal) | VDD 1.80%, VSS 1.34% | VDD 1.54%, VSS 1.14% | VDD 1.76%, VSS 1.13% |
| SLVT at most 35% of logic cells (own check) | 1.99% | 2.59% | 5.48% |
| At most 600 cycles per line a lane carries, at the worst orientation | 395 (1,973 cycles over 5 lines per lane) | same netlist | 395 |
| About 50,000 cells | 56,711 synthesized (release 1.3: 56,615), 76,037 logic cells placed | 56,711; 73,694 placed | 56,821 synthesized at 0.909 ns (release 1.3: 56,673), 75,000 placed |
| Bench, coverage 90%, mutants 85% and 70% | 16 of 16 bench items, 95.27% lines, 92.89% branches, 27 of 30 and 17 of 20 mutants caught | the same | 16 of 16 bench items at exactly 0.909 ns, 95.27%, 92.89%, 27 of 30 and 17 of 20 |
| `clk` insertion at the port registers within 20 ps of the slot's figure (own check, SS / FF) | 294.6 / 172.3 ps against 300.2 / 174.4 ps (-5.6 / -2.1) | 301.7 / 174.6 ps against 289.3 / 168.2 ps (+12.4 / +6.4) | 274.4 / 174.0 ps against 289.3 / 168.2 ps (-14.9 / +5.8) |
| SRAM clock pins within 25 ps of their registers' mean (own check) | -6.8 to +21.8 ps at SS; 725 input hold buffers at the SRAMs | -17.5 to +10.0 ps; 642 | -19.1 to +17.3 ps; 534 |

## Open items

| Item | State |
|---|---|
| Surviving mutants | in the release run's draw 3 of 30 (draw 7, lane 1's grant delay bit behind a clock-gate enable; draw 17, a lost reset of a resampler valid; draw 21, a Code 39 clock gate held open) and 3 of 20 control mutants (draw 90, Code 39 candidate tile condition; draw 98, Code 128 `have_last` stuck at 1; draw 103, I2of5 delay `advance`) survive the block bench, the sites of run 21. The bars (85% and 70%) are met. Unit benches catch draws 21 and 90. `make mutant-proofs` proves draws 98 and 103, and draw 7 under the arbiter's, crossbar's and sequencer's rules, equal to the real units at their ports by k-induction; the equivalence checker gave no answer on the whole engine. Draw 17 passes the bench's mid-traffic core resets, because the stray sample only ends lane 1's next empty line early (run 18), and stays listed. Draw 90 changes the Code 39 decoder's ports when the next tile follows a held beat at once, and is proved equal only with a tile gap that the specification does not give (run 19) |
| Long labels through the block bench (DR-13, DR-14) | the 30-digit label of DR-13 and the SSCC of DR-14 are 211 and 222 modules long and fit no 128 x 128 tile, so the block bench holds short GS1-128 labels (separators in sets A, B and C, check value 102 in both directions, the worst orientation), and the long labels are read by the unit bench `tests/unit/fnc1` at the Code 128 decoder's ports, not through the whole engine |
| Labels longer than 30 characters with separators | a label whose string with its GS characters exceeds 30 characters is not read, as the specification's limit requires; release 1.1 read such labels without separators |
| Gated SRAM faults (DR-11) | a gate enable or `ce_in` tied to 1 changes no output of the block, so only the unit bench `tests/unit/sram_gate` catches it, not the block bench |
| Sign-off `rtl` check | 103 (base, narrow) and 99 (grade) of 51,837 compare points, registers of the resamplers among them, rest on 64 random runs of 20,000 cycles rather than a proof, as the check's note says; the `equiv` check is a full proof |
| DRC coverage | the sign-off deck runs on a random sample of windows (89 of 442 in the base, 82 of 408 in the narrow outline) |
| SRAM views | typical-only abstract models, so SRAM timing and power are estimates; 15 mW of each 1.0 GHz product's power (16.5 mW of the grade's) is the specification's estimate for the macros |
| Timing models | the hand-off models leave out the block's internal `-through` and `-to` exceptions, so they are slightly pessimistic on the crossings between `clk` and `hclk` |
| Above 1.1 GHz | the tile link input path (an unregistered line-buffer read with an absolute 650 ps budget) sets the grade; a faster clock needs a register behind the input, which release 2.0 does not change |
| Narrow wire | the narrow product carries about 21% more signal wire than the base (478.6 against 395.0 mm), much of it along the scan chains, which keep the base's order because the `frozen` check compares them (run 08) |

## Earlier releases

Release 2.0 replaces the patches of releases 1.2 and 1.3 by the tree itself, so earlier releases are
rebuilt from the commits that signed them off: clone the repository, `git checkout 642730f` for
releases 1.1, 1.2 and 1.3 (run 17, `runs/2026-12-22-17-release.rst`) or `git checkout 746ee02` for
release 1.0 (run 09, `runs/2026-12-21-09-release.rst`), and run `make release-signoff` in that clone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bcr_pkg.sv` holds the lane count and the bank map |
| `tb/` | the top-level self-checking testbench, and simulation models of the SRAMs, the clock-gate cell and the reset bypass cells |
| `model/` | the bit-accurate reference model, the case generator, the orientation sweep, and the Murphi models |
| `tests/` | case sets (`tests/cases/`), model unit tests, unit benches, mutant proofs, the scan shift and four-state benches |
| `constraints/` | SDC by mode, `func` and `shift`, for 1.0 GHz and for the grade at 0.909 ns (`bcr_engine_fast_*.sdc`) |
| `fast/` | the grade's design description |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and hand-off scripts for OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations of the three products, release 1.2's pin reference, the locked limits and the list of open items (`signoff/pending`) |
| `scripts/` | own checks (floorplan, layout, clocks, pins, views), the bump sites, the picture, the test runner |
| `doc/` | specification, interface, integration notes, the release note and the design review |
| `runs/` | the run table, `runs/signoff.csv`, and a record of each run that decided something |

## Required tools

The flow needs the tools named in `tools/README.rst`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository. The project writes no check that `signoff` makes:
the own scripts in `scripts/` cover only what it does not measure.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI suite (`.ci/run` installs `pytest` and calls it), in three lanes side by side: sign-off's function group (lock, design, bench, coverage, mutants); synthesis and placement with scan, the floorplan check, equivalence, the early sign-off run and scan shift; the model tests, unit benches, four-state simulation, the mutant proofs, the bad inputs of the own checks, and the grade's `design` and `bench` checks |
| `make release-signoff` | the three products from a clean checkout to GDS, the sign-off command's whole run of each with its release bars (nothing may stay open), and every own check on each layout; the last line counts passes and failures. `make signoff` is the same without the release bars |
| `make synth`, `make place`, `make layout` | synthesis, placement with scan stitched, and clock tree, routing, GDS and final DEF of `REVISION` (`base`, `narrow` after the base's placement, or `fast`) |
| `make classes-placed` | worst setup by path class on the placed layout of `REVISION`, with ideal clocks and its own constraints |
| `make check-layout` | own checks of a final layout: utilization, SLVT share, M1 use, pin layers, clock insertion and skew at both corners, SRAM clock taps |
| `make compare-pins` | north and south pins of base and narrow identical, east order kept |
| `make compare-release-pins` | every signal pin, the LEF's supply pins and the east pin file of each product against release 1.2's (`signoff/reference/`) |
| `make handoff check-views` | the views of `REVISION` for release `RELEASE` (2.0 for this tree): GDS, LEF, netlist, SPEF, the SDC of each mode, a timing model per mode and corner, and the east pin order, in `build/handoff/REVISION/RELEASE/`, and their check (`doc/integration.rst`) |
| `make fast-bench` | the block bench at the grade's exact period of 0.909 ns and at 1.0 ns (every run must pass) |
| `make scan-sim`, `make layout-reset-x` | scan shift through every chain, and the four-state run from reset, on a final netlist |
| `make mutant-proofs` | the k-induction proofs of the surviving mutants, with their covers and the controls that must fail |
| `make mutant-equiv` | sequential equivalence from reset of the surviving mutants with the RTL (gave no answer, run 08) |
| `make eco-layout` | a metal-only ECO on a released database, the method of release 1.2, kept with its scripts (`flow/eco_*.tcl`) for the next metal-only change, outside `make signoff` and CI. It runs at commit `642730f`, where `make release-signoff` builds release 1.2's ECO layouts (run 17); it is not run on this tree, whose products are laid out from the RTL |
| `make cases`, `make model` | regenerate the case sets from the model; the Murphi models (outside CI; needs the Debian package `rumur`) |
