Run 12: spare cells fixed on a grid, release 1.1 sign-off from a clean clone
============================================================================

Run 11 showed every spare group in the free room west of the logic. This run fixes each group at its grid
point (``f3e589c``): the point's row, the row's orientation, the site grid, clear of the taps and end
caps, with the nearest of six rows that holds the whole group, from the point or 10 um west of it where a
row ends at a macro's halo. The netlist and every other input are those of runs 10 and 11. Both
revisions were laid out at commit ``f3e589c`` and judged with the same partial sign-off as run 11, whose
figures went into ``runs/signoff.csv`` at ``559ef09``. Then ``make release-signoff`` ran in a fresh clone
of ``559ef09`` with an empty build folder, beside the project's locked limits, so that the sign-off
command's ``lock`` check compared them. Its final DEFs are identical, byte for byte, to those of the
partial run (base ``9611dc16``, narrow ``edb4cd16``, MD5).

Spare cells
-----------

The final DEFs and the layout picture of the base show the groups spread over the core. By 25 um
column of the core, from the west, the base's 144 groups stand 11, 20, 18, 11, 26, 7, 11, 15, 5 and 20;
by 20 um band from the south, 20, 20, 24, 29, 28, 17, 2 and 4 (the bands above 120 um hold the tile
banks). All 1,296 cells are ``FIXED`` in both final DEFs. With the groups fixed, the flow's setup at SS after routing rose from +35.3 to +49.4 ps in the base and from +28.3 to +58.3 ps
in the narrow revision, and the narrow revision's signal wire fell from 479.2 to 462.8 mm. The
placement of the logic changed with the groups' places, and the cause of the gain was not traced
further. Global
routing ended in the base with 2 gcell edges 2 tracks over the adjusted capacity, all with free tracks,
and in the narrow revision with none; detailed routing left no violation in either.

Results
-------

The runner's tally::

    --- base-layout passed in 159 s
    --- narrow-layout passed in 156 s
    --- base-signoff passed in 1230 s
    --- base-scan-shift passed in 13 s
    --- narrow-scan-shift passed in 7 s
    --- reset-x passed in 0 s
    --- base-checks passed in 172 s
    --- narrow-checks passed in 172 s
    --- pins passed in 1 s
    --- base-handoff passed in 62 s
    --- narrow-handoff passed in 60 s
    --- narrow-signoff passed in 1075 s
    12 passed, 0 failed

Sign-off of the base revision::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 210 s
    PASS  coverage     6 of 6 items passed, 237 s
    PASS  slack        36 of 36 items passed, 557 s
    PASS  power        4 of 4 items passed, 716 s
    PASS  gatesim      22 of 22 items passed, 909 s
    PASS  drc          3 of 3 items passed, 1007 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=56174 die_area_um2=41711 core_area_um2=40809 cell_area_um2=12429 wire_length_um=3.9544e+05
             power_mw=32.488 period_ns=1 setup_slack_ns=0.049433 hold_slack_ns=0.0111 ... cycles_per_lane_line=394.6
    SIGNOFF PASS bcr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the narrow revision::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 246 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  frozen       3 of 3 items passed, 277 s
    PASS  coverage     6 of 6 items passed, 368 s
    PASS  power        4 of 4 items passed, 739 s
    PASS  gatesim      22 of 22 items passed, 814 s
    PASS  drc          3 of 3 items passed, 909 s
            note: the deck ran on 82 of the die's 408 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 973 s
    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=56174 die_area_um2=37273 core_area_um2=36430 cell_area_um2=12346 wire_length_um=4.6282e+05
             power_mw=32.665 period_ns=1 setup_slack_ns=0.061883 hold_slack_ns=0.01189 ... cycles_per_lane_line=394.6
    SIGNOFF PASS bcr_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

==============================================  ====================  ====================
Figure (sign-off)                               Base                  Narrow
==============================================  ====================  ====================
Setup slack, func, SS / FF                      +49.4 / +167.3 ps     +61.9 / +175.9 ps
Hold slack, func, SS / FF                       +18.3 / +11.1 ps      +34.4 / +11.9 ps
Port-register skew, ``clk``                     10.1 ps               7.8 ps
Workload power                                  32.5 mW               32.7 mW
Static IR drop, VDD / VSS                       1.49% / 1.01%         1.55% / 1.12%
Utilization (sign-off)                          50.22%                55.98%
Routed wire                                     395.4 mm              462.8 mm
Mutants caught                                  27 of 30, 17 of 20    27 of 30, 17 of 20
==============================================  ====================  ====================

The goals of release 1.1 passed in both runs (base: ``power_mw`` 32.488, at most 40; ``ir_drop_pct``
1.4914, at most 2; narrow: 32.665 and 1.548), and so did the utilization, outline and die-area goals of
the narrow revision. From the own steps of the same run::

    Pin comparison: north and south pins identical, east order kept
    views of bcr_engine base release 1.1: PASS, 0 misses
    views of bcr_engine narrow release 1.1: PASS, 0 misses
    scan shift: chain 7, 235 flops, 705 bits compared, 0 wrong
    scan shift passed: 8 chains, 9540 clocks
    xprop: 1911 core and 765 bus cycles checked, 0 unknown outputs, 0 wrong reads
    check_layout: 0 misses
    check_clocks: 0 misses

The scan shift lines are the same for both revisions, and the layout and clock checks gave 0 misses for
both revisions, the clock check at both corners.

Power of the base by group (sign-off ``power``), release 1.0 (run 09) against this run: macros 43.5 to
19.7 mW, of which the SRAM Liberty 28.5 to 4.7 mW and the specification's estimate 15 mW in both; clock
tree 5.1 to 5.1 mW; registers 5.5 to 5.5 mW; other logic 2.2 to 2.2 mW; leakage 1.55 mW in both, 1.42 mW
of it in the macros. Each tile bank now takes 0.44 to 0.46 mW of Liberty power, each edge list 0.41 mW
and the vote SRAM 0.24 mW; the ten gates take 0.03 mW and the spare cells 0.002 mW.

SRAM clocks
-----------

``make check-layout``, slow corner: every SRAM clock pin within 25 ps of its registers' mean, transitions
62 to 64 ps (the SRAM Liberty characterizes up to 227 ps). From the base::

    u_tile_store.g_bank[0].u_bank.u_ram: clock 284.0 ps, transition 62.4 ps, 138 registers (74 in, 64 out) at 285.0 to 306.1 ps, mean 301.8 ps, offset -17.7 ps, 55 input hold buffers
    u_tile_store.g_bank[4].u_bank.u_ram: clock 324.8 ps, transition 63.1 ps, 138 registers (74 in, 64 out) at 292.7 to 304.5 ps, mean 300.8 ps, offset 24.0 ps, 132 input hold buffers
    u_vote.u_table.u_ram: clock 282.2 ps, transition 64.4 ps, 320 registers (319 in, 18 out) at 290.1 to 307.9 ps, mean 301.4 ps, offset -19.1 ps, 86 input hold buffers
    SRAM input hold buffers: 559
    check_clocks: 0 misses

==================================  =========================  =========================
SRAM input hold buffers             Base                       Narrow
==================================  =========================  =========================
Release 1.0 (run 09)                1,047                      1,092
Run 10 (no spares)                  568                        550
Run 11 (spares placed with logic)   933                        773
This run                            559                        909
SRAM clock offsets at SS            -19.1 to +24.0 ps          -19.2 to +21.1 ps
SRAM clock offsets at FF            -14.7 to +10.2 ps          -12.9 to +10.7 ps
==================================  =========================  =========================

The hold buffers stand on the nets between the bank channels' registers and the macros. Their count
follows the tap levels more than anything else: the levels lie about 45 ps apart at SS, so a macro
whose registers' mean falls between two levels lands near an edge of the window of -25 to +20 ps that
the clock script aims at, and on the late side its inputs need more hold. In the base, tile banks 4
and 5 (tapped at the leaf, +24.0 and +20.9 ps) take 132 each, against 55 to 101 for the banks tapped a
level up; in the narrow revision eight of the eleven macros land 15 to 21 ps late, and the vote SRAM
takes 254. A tap through a delay buffer between two levels was not tried.

The ``clk`` tree has 2,624 buffers for the 16,689 sinks (release 1.0: 2,459; run 10: 2,791), with a mean
insertion delay at SS of 300.1 ps in the base (283.8 and 322.9 ps) and 288.5 ps in the narrow revision.

Tile link input
---------------

Sign-off timing, function mode; the tightest hold path comes from a timing session of this run's
layouts with the sign-off command's parasitics and constraints:

==============================================  ==================  ==================
Tile link input                                 Base                Narrow
==============================================  ==================  ==================
``tile_first`` setup at SS, release 1.0         +30.0 ps            +9.2 ps
``tile_first`` setup at SS, run 10              +46.2 ps            +34.5 ps
``tile_first`` setup at SS, this run            +52.1 ps            +66.4 ps
Worst tile link input at SS (``tile_valid``)    +49.4 ps            +61.9 ps
Tightest hold from ``tile_first`` at FF         +27.4 ps            +18.8 ps
==============================================  ==================  ==================

The tile link inputs still decide setup at SS in both revisions, with 29 and 52 ps more than in
release 1.0. Their hold need is real. In the base, ``tile_first`` to ``u_tile_rx.link_beat[3]`` at FF is
launched at 162.2 ps (the reference register of the input budget) and captured at 188.9 ps; without its
two hold buffers (``hold7636``, ``hold7637``, 28.8 ps) it would miss by 1.4 ps, so one of them would have
met it, and the path keeps about 15 ps more than it needs. In the narrow revision ``tile_first`` to
``link_beat[9]`` is launched at 154.7 ps and captured at 179.1 ps, and its one hold buffer (``hold7717``,
17.9 ps) brings it from +0.9 to +18.8 ps.

The release run's ``record`` check compared ``runs/signoff.csv`` of ``559ef09`` (19 of 19 figures
within its 2%). Every figure there equals the release run's own but ``timed_endpoints``, which had
stayed at release 1.0's 72,554 because the partial runs left out the check that measures it; the release
run measured 72,574. A ``--record --only constrained,exceptions`` run on the same layouts then wrote
72,574 for both revisions, so the table now holds exactly the release run's figures.

CI
--

``.ci/run`` in another clean clone of ``559ef09``, with an empty ``HOME``, passed its 16 steps in 10
minutes (600 s). Once the unit benches and the mutant proofs of the six survivors were added (they change
no layout and no sign-off figure), a clean clone of ``5cd60ce`` passed 17 steps in 9 minutes (527 s).

What was not done
-----------------

No ECO followed the routed layouts: every check passed without one. The tap granularity above and the
surplus hold delay on the base's tile link input are listed as open items.
