# bcr_engine

`bcr_engine` is the scanline barcode decode engine of a fixed-mount logistics reader SoC. It takes a
128x128 tile of 8-bit pixels from the upstream localizer, samples fifteen parallel scanlines across it at
the tile's angle, locates the bar edges to a sixteenth of a pixel, decodes EAN-13, EAN-8, UPC-A, Code 128,
Code 39 and Interleaved 2 of 5 with their check digits, and sends a string on the result stream once three
scanlines of the tile agree. It is one flat block in ASAP7 at 1.0 GHz (slow corner), with three scanline
lanes, about 57,000 cells and eleven SRAM macros, and it ships in two revisions from one netlist.

![Routed base revision](doc/images/layout.png)

**Status.** The base revision is routed to GDS and meets setup and hold in both modes at the slow and
fast corners. The first whole sign-off run (run 04) ended in SIGNOFF FAIL, with 24 checks passed. Open
since then: gate-level simulation (a bench fault, fixed and partly rerun), the core reset's crossing
structure, static IR drop on VDD (3.83% against 3%) and two DRC rules on the power grid; the run record
has been written since. It is **not signed off**. Every open item stands in `signoff/pending`. The narrow revision has not been started.

## Targets and results

Measured on the routed base revision of run 03 (`runs/2026-12-20-03-routed.rst`, layout commit
`8e3ec7c`, RTL as of `46eb3c6`) unless the row names another run. Slack is from the sign-off command's
own extraction where it says so, else from the flow's final report.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5% OCV | setup slack +36.8 ps (SS), +160 ps (FF) | sign-off `slack`, run 03 |
| Hold, 8 ps uncertainty | +28.9 ps (SS), +5.9 ps (FF) | sign-off `slack`, run 03 |
| AHB-Lite clock 400 MHz; scan shift 100 MHz | met; shift setup +341 ps, hold +6.8 ps | flow final report, run 03 |
| Port budgets: tile link 650 ps, result stream 450 ps, AHB and scan 1.0 ns, from the mean clock arrival | met; port registers within 12.3 ps of the mean arrival of `clk` | sign-off `sdc`, `slack` and `clocks`, run 04 |
| Outline 1.6:1, long east-west | 258.336 x 161.460 um (1.600) | `flow/config.mk` |
| Base utilization 50% | 50.0% (standard cells, taps and macros over the core) | flow final report, run 03 |
| Signals on M1 to M7, M8 and M9 power | routing limited to M7; sign-off `routing` passes | run 03 |
| Static IR drop 3% per rail | VDD 3.83% (open), VSS within 3%, at 56.6 mW of workload power and the assumed bump map | sign-off `ir`, run 04 |
| SLVT at most 35% of cells | 2.0% of the placed logic cells | counted in the final DEF, run 03 |
| Throughput: at most 600 cycles per line a lane carries, at the worst orientation | 395 (1,973 cycles over 5 lines per lane, angle 832, pitch 48) | bench `+test=workload`, commit `46eb3c6` |
| About 50,000 cells | 56,885 at synthesis (three lanes) | run 01 |
| Bench, coverage (90%), mutants (26 of 30, 14 of 20) | 15 of 15 runs; 94.3% lines, 91.4% branches; 26 of 30 and 16 of 20 | sign-off function group, commit `46eb3c6` |
| Narrow revision at 56% from the same netlist | not started | |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Open items

| Item | State |
|---|---|
| Gate-level simulation | the bench judged outputs before the first reset; fixed, workload run passes on the synthesized netlist, the rest not rerun |
| Core reset crossing | the reset bypass is mapped with a consensus term, so `rst_n` reaches the core registers structurally; needs an RTL change |
| IR drop on VDD | 3.83%: more M8 and M9 metal over the tile banks |
| DRC on the power grid | 159 markers of M6 maximum width and 17 of V7 enclosure by M7, not yet diagnosed |
| Surviving mutants | 4 of 30 survive (lane fetch clock-gate enable term, lost reset of a resampler's valid, a CDC settle bit, a clock gate's test enable); the bars are met |
| RTL freeze | not declared |
| Narrow revision, hand-off LEF and Liberty, `make signoff` from a clean checkout | not done |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bcr_pkg.sv` holds the lane count and the bank map |
| `tb/` | the top-level self-checking testbench, and simulation models of the SRAMs and the clock-gate cell |
| `model/` | the bit-accurate reference model, the case generator, the orientation sweep, and the Murphi models |
| `tests/` | case sets (`tests/cases/`), model unit tests, unit benches, the scan shift and four-state benches |
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree and layout settings for OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Required tools

The flow needs the tools named in `tools/README.rst`, OpenROAD with the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI suite: model tests, unit benches, sign-off's function group (lock, design, bench, mutants), synthesis and placement with scan, floorplan and scan checks, equivalence, the early sign-off run, scan shift and four-state simulations |
| `make synth`, `make place` | synthesis, and layout through global placement with scan stitched |
| `make layout` | clock tree, routing, GDS and the final DEF |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make model` | the Murphi models (outside CI; needs the Debian package `rumur`) |
| `make cases` | regenerates the test case sets from the model |

CI runs `.ci/run`, which installs `pytest` and calls `make test`.
