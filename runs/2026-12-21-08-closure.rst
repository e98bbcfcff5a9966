Run 08: better tests for the survivors, the narrow wire, and CI in lanes
========================================================================

This run closes what run 07 left open without touching the RTL (frozen at ``d963505``) or either
layout. The function group ran in a clean clone of commit ``4c9b0a3`` with an empty home folder, as
part of ``.ci/run``. The narrow wire was measured on the final DEFs of run 07, which the working tree
rebuilds byte for byte.

Surviving mutants
-----------------

Run 07 left four of the 30 mutants drawn over all modules and four of the 20 control mutants alive.
Two of them now fail a bench run.

Mutant 19 holds bit 1 of the status channel's settle counter at 0, so the channel waits 12 ``clk``
cycles after a core reset instead of 24. No value ever goes wrong in a zero-delay simulation, so only
the length of the wait shows. The ``core_reset`` run now ends with a one-cycle core reset placed
between two ``hclk`` edges, so that the register file keeps its copy of the counters, and reads
``TILE_COUNT`` in every ``hclk`` cycle. The old count must hold for 28 ``clk`` cycles plus two ``hclk``
cycles (33 ns). The design holds it for 37.4 ns, the mutant for 24.9 ns::

    BENCH FAIL [64123.370 ns, clk cycle 64123] status settle: TILE_COUNT cleared 24.9 ns after a
    one-cycle reset, before the status source's wait

Control mutant 104 holds an age bit of bank 7's arbiter at 1, so with lanes 1 and 2 both asking, each
sees the other as ahead for a cycle. Nothing is lost, and each tile of the workload takes two cycles
longer to scan. The ``workload`` run now bounds the slowest scan interval at 1,973 cycles, the figure
that the design reaches and that ``runs/signoff.csv`` records::

    BENCH FAIL [36285.500 ns, clk cycle 36285] workload: a tile took 1975 cycles to scan, at most 1973 allowed

The other six have no bench case. Each is rebuilt as a patch on a copy of the RTL
(``tests/mutants/NUMBER.patch``), and ``make mutant-equiv-NUMBER`` compares it with the frozen RTL from
reset, as the block that holds it with free inputs and as the whole engine. The candidate is synthesized
with every register kept and no inferred clock gate, so that registers pair by name. Every run used one
thread. None ended with a proof, so all six stay survivors.

======  ==============================================  =============================  =================================
Mutant  Change                                          Block job, free inputs         Engine job
======  ==============================================  =============================  =================================
6       lane 1 grant delay bit, feeds only the clock    exit 1 at ``fetch_busy``       exit 2 after 2,636 s
        gate's enable                                   (23 s)
16      lost reset of lane 1's resampler                exit 1 at ``busy``, and at     exit 2 after 1,864 s
        ``sample_valid``                                ``lane_active`` as a lane
20      Code 39 clock gate of direction 0 held open     exit 2 after 2,204 s           exit 2 after 1,848 s
90      Code 39 ``cand_tile`` condition, direction 1    exit 1 at ``cand_tile[10]``    exit 2 after 1,467 s
98      Code 128 ``have_last`` in the stop check        exit 2 after 2,259 s           not run
103     I2of5 delay ``advance`` in ``active``,          exit 2 after 548 s             exit 2 after 600 s (earlier job)
        direction 1
======  ==============================================  =============================  =================================

An exit 1 of a block job shows a difference at the block's ports under inputs that the engine may
never give, so it decides nothing for the engine. For 6 the trace grants a port that nothing asked
for, which the engine's arbiter never does, and for 90 ``cand_tile`` moves while no candidate is
offered, where the vote unit reads it only when it grants a line-end beat. For 16 the trace is
reachable in the engine: a one-cycle reset while ``valid_2`` holds 1 leaves a stray ``sample_valid``
and keeps ``lane_active`` high a cycle longer, and ``bcr_reset_sync`` does pass a one-cycle ``rst_n``
pulse. Whether that reaches an engine output was not decided. The bench case to write is a one-cycle
``rst_n`` pulse while lane 1 resamples, followed by a normal line, with results and status compared.
A sweep of one-cycle resets over part of a Code 128 scan found nothing, which shows nothing either way.

The engine jobs all stop the same way::

    diagnosis: 373 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2635 s;
    no-proof no relation between the registers was found

The unpaired registers are the locator's remainder registers of every lane and registers that nothing
reads (``u_ahb_regs.phase_strobe``, for example), a weakness of every engine job. For 98 the reason is
known: a start clears both ``have_last`` and ``length``, and ``length`` only grows once ``have_last`` is 1,
so ``length != 0`` already implies ``have_last``. The checker would need that invariant and does not find
it by itself (its open result asks for more relation lines), and no form of hint line that it accepts
was found. For 90 a directed case was built (the second direction's line 14 read last while the vote held
on a stopped result stream) and did not catch the mutant, because the edge store leaves 16 cycles between
tiles and the line-end beat comes 6 cycles after the last element. The case was dropped again.

The mutants check of the function group in the clean clone::

    PASS  mutants      2 of 2 items passed, 987 s
        all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
        control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=================  ==========  ==========
Mutants caught     Run 07      Run 08
=================  ==========  ==========
All modules        26 of 30    27 of 30
Control logic      16 of 20    17 of 20
=================  ==========  ==========

scan_in in function mode
------------------------

The function constraints give paths from ``scan_in`` two cycles, because ``scan_en`` is 0 there and the
scan flops' SI pins are never selected. The testbench now drives ``scan_in`` with a new random value at
every ``clk`` edge of every run, asserts that it changed and that ``scan_en`` is 0, and so checks every
run on the RTL and on both netlists (sign-off's ``gatesim``) against the model with ``scan_in`` moving.
``make scan-leak-bad`` builds the bench on an RTL copy with ``scan_in`` folded into the tile data and
requires a failure, which the workload run gives (``8 tiles, 0 packets received, 15 checks, 8
failures``). The bench and coverage figures did not move (15 of 15 runs, 94.3% lines, 91.4% branches).

Narrow wire
-----------

``make scan-wire`` splits the routed wire of each final DEF by kind of net. A chain net drives only
scan inputs, and a shared net drives a scan input beside function loads, since the scan flops have a
single QN output. The scan loads' part of a shared net is estimated as the growth of its cells'
bounding box when they are added.

==========================================  ============  ============  ==========
Routed wire                                 Base          Narrow        Change
==========================================  ============  ============  ==========
Chain nets (7,521 / 7,087)                  3.4 mm        6.5 mm        +3.1 mm
Nets shared by chain and function           58.0 mm       96.6 mm       +38.6 mm
of which the scan loads' bounding box       7.6 mm        40.7 mm       +33.1 mm
Scan enable tree                            26.9 mm       25.0 mm       -1.9 mm
Clock nets                                  38.1 mm       39.9 mm       +1.8 mm
Other nets                                  267.6 mm      302.5 mm      +34.9 mm
All signal nets                             394.0 mm      470.5 mm      +76.5 mm
==========================================  ============  ============  ==========

About 36 mm of the 76.5 mm (47%) follow the chains, which keep the base's order while the cells move to
the narrower core. Most of the rest is function wire in the denser placement (56% against 50%). So scan
wiring is about half of the difference, not most of it.

A chain order of its own would not pass the narrow revision's ``frozen`` check. ``make
chain-order-probe`` exchanges the scan inputs of two flops in a copy of the narrow final DEF, the
smallest change of order, and runs ``frozen`` on it::

    FAIL  frozen       2 of 3 items passed, 319 s
        fail logic: 2 changes: u_ahb_regs.edge_threshold[5] (its cell or an input differs),
        u_ahb_regs.edge_threshold[6] (its cell or an input differs)

The layout stays as it is.

CI time
-------

``make test`` now runs in three lanes side by side: the function group (six cores), the flow to
placement with the floorplan check, equivalence, the early sign-off run and scan shift (eight threads),
and the model tests, unit benches and bad inputs. No step was dropped or shortened, and two bad inputs
joined (the view check's and ``scan-leak-bad``). A clean clone of ``4c9b0a3`` with an empty home folder
ran ``.ci/run`` to ``16 passed, 0 failed`` in 16 min 34 s, against 23 minutes for 14 steps in one lane
before. The function group is the long lane (990 s); the other two ended after 12 minutes.

What was not run: the engine job of mutant 98, and a hint for its invariant; the shift mode of the bench, which has no
function-mode stimulus to check (scan shift is simulated by ``make scan-sim``).
