Run 10: SRAM clock gates, both revisions laid out again and signed off
=====================================================================

Release 1.1 gates the clocks of the eight tile banks and the two edge lists (commit ``c9d95e6``). The
reason is the power report of run 09: of the macros' 28.5 mW of Liberty power in the base, 26.9 mW was the
clock pins of these ten macros, 2.69 pJ a cycle whether ``ce_in`` was 1 or not, while the workload
enables a bank in 11 to 12% of its cycles and an edge list in 10%. The RTL is frozen again at
``c9d95e6``. This run synthesized the new RTL, laid out both revisions from the one netlist at commit
``2b0bdc3``, and ran the whole sign-off run of each with ``--record``. The base passed; the narrow
revision passed every check but its utilization goal, which run 11 takes up.

Synthesis gives 56,174 cells (56,706 in release 1.0) with the same 16,924 registers and ten
``ICGx4_ASAP7_75t_L``. The bench's eleven runs passed on the new RTL in the project simulator before the layout, and
``make equivalence`` proved the placed netlist equal to the RTL (exit 0).

SRAM clocks
-----------

Each gate drives only its macro's clock pin, which the tree builder does not balance (DR-9), so the
clock script sets the gates' clock inputs aside before the tree is built and taps each one afterwards,
at the input of the leaf buffer nearest to the macro or one or two levels up. A first version took the
level closest to the mean arrival of the macro's registers. ``make check-layout`` then showed the tile
banks clocked at the leaf level 17 to 20 ps after their registers with 177 to 211 hold buffers on their
inputs each, against 81 to 101 for the banks clocked a level up, 14 to 17 ps before them. It also showed
the vote SRAM 51.8 ps late: its buffer had been tapped from a mid-level net of the vote unit's tree. The
script now takes the earliest level within 25 ps before and 20 ps after the registers' mean, by the
placement estimate, and taps the vote SRAM's buffer the same way. From the clock tree step of the base::

    Clock tree: u_tile_store.g_bank\[0\].u_bank.u_clock_gate tapped 1 levels above its leaf on clknet_5_0__f_clk,
                138 registers, macro clock +22.9 / -22.1 / -60.8 ps from their mean
    Clock tree: u_tile_store.g_bank\[4\].u_bank.u_clock_gate tapped 0 levels above its leaf on clknet_leaf_42_clk,
                138 registers, macro clock +18.3 / -26.9 / -67.3 ps from their mean
    Clock tree: clkbuf_sram_0 tapped 2 levels above its leaf on clknet_3_1__f__017757_, 320 registers,
                macro clock +53.4 / +20.0 / -21.8 ps from their mean

On the routed layouts the macro clocks came 4 to 8 ps later against their registers than estimated.
``make check-layout`` of the base, slow corner (clock arrival, transition, registers, offset, hold
buffers on the macro's input nets)::

    u_edge_store.g_list[0].u_list.u_ram: clock 305.3 ps, transition 63.0 ps, 192 registers, offset -16.8 ps, 30 input hold buffers
    u_tile_store.g_bank[0].u_bank.u_ram: clock 306.4 ps, transition 62.8 ps, 138 registers, offset -13.9 ps, 85 input hold buffers
    u_tile_store.g_bank[4].u_bank.u_ram: clock 335.2 ps, transition 63.0 ps, 138 registers, offset 17.5 ps, 151 input hold buffers
    u_vote.u_table.u_ram: clock 316.2 ps, transition 64.4 ps, 320 registers, offset -17.2 ps, 71 input hold buffers
    SRAM input hold buffers: 568
    check_clocks: 0 misses

At the fast corner every offset lies between -15.2 and +7.0 ps and every transition near 31 ps. The
SRAM clock transitions (62 to 64 ps at the slow corner) are well inside the 227 ps that the SRAM
Liberty characterizes (DR-10). The hold buffers on the SRAM input nets fell from 1,047 to 568 in the
base and from 1,092 to 550 in the narrow revision (release 1.0 layouts of run 09, measured with the
same check); they stand on the nets between the bank channels' registers and the macros.

Tile link input
---------------

In run 09 the worst class was the tile link input, ``tile_first`` into ``u_tile_rx``: +30.0 ps at SS
in the base, with three hold buffers ahead of its input buffer, and +9.2 ps in the narrow revision
with five. The fast corner's hold paths show why. The input is launched at the reference register's
early clock (152.0 ps at FF) and captured by ``link_beat[9]`` at its late clock (177.1 ps), and the
path's own delay without hold buffers (about 29 ps) leaves it 11 ps short, so some delay is needed.
But the repair sized it on estimates: at the clock tree step the placement estimate gave the path
+21.2 ps with the three buffers, while the routed extraction gave +30.2 ps, and the repair after
global routing works on estimates of its own. Every tile link input ended with 21 to 35 ps of hold
slack at FF, and on ``tile_first`` and ``tile_valid`` that delay stood on the paths that
decide setup at SS.

The hold repairs now count the data of the tile link inputs and ``res_ready`` 8 ps later than the
minimum input delay of 0, and keep the net from each port to its input buffer, so that the buffers go
behind the input buffer on the loads that need them (``b6fc323``). Sign-off, slow corner, function mode:

==========================================  ==================  ==================
``tile_first`` into ``u_tile_rx``            Base                Narrow
==========================================  ==================  ==================
Setup slack at SS, run 09                   +30.0 ps            +9.2 ps
Setup slack at SS, this run                 +46.2 ps            +34.5 ps
Tightest hold from ``tile_first`` at FF     +23.0 ps            +32.1 ps
==========================================  ==================  ==================

The hold need is real: in the base, ``tile_first`` to ``link_beat[9]`` at FF is launched at 175.3 ps
and captured at 209.2 ps, and its two remaining hold buffers (``hold5073``, ``hold5074``) bring it to
+23.0 ps. The narrow revision keeps five hold buffers on its worst setup path (``link_beat[10]``),
placed there by the repair at the clock tree for paths that had +36 ps or more at FF once routed, so
its tile link input still carries about 20 ps more hold delay than the fast corner needs; a routed
trim of those buffers was not tried.

Logic of the two revisions
--------------------------

The narrow revision's first sign-off run of this release failed ``frozen``::

    fail logic: 1078 changes: g_direction[0].u_dec_code128.start_6 (its logic differs from _067427_.Y on), ...

The base's timing repair at the clock tree had kept a rebuild of logic cones (row ``3r`` of its setup
table), which run 07's base had taken back. Both revisions now set ``SKIP_PIN_SWAP`` = 1, so repair
only sizes and buffers (``2b0bdc3``); the base's flow setup at SS went from +40.8 to +46.7 ps, and the
narrow revision's ``frozen`` check passed against the new base (ports, logic and pin order).

Results
-------

Base, ``signoff run signoff/bcr_engine.toml --record``::

    PASS  slack        36 of 36 items passed, 1515 s
    PASS  power        4 of 4 items passed, 1681 s
    PASS  ir           2 of 2 items passed, 2611 s
    PASS  mutants      2 of 2 items passed, 2758 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=56174 die_area_um2=41711 core_area_um2=40809 cell_area_um2=12230 wire_length_um=3.9156e+05
             power_mw=32.495 period_ns=1 setup_slack_ns=0.046231 hold_slack_ns=0.009522 ...
    SIGNOFF PASS bcr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Narrow, ``signoff run signoff/bcr_engine_narrow.toml --record``::

    PASS  frozen       3 of 3 items passed, 578 s
    PASS  slack        36 of 36 items passed, 465 s
    PASS  ir           2 of 2 items passed, 2285 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail utilisation_pct/min: 55.351 (at least 55.5)
    SIGNOFF FAIL bcr_engine_narrow (not signed off): 28 passed; failed: goals; ...

==============================================  ====================  ====================
Figure (sign-off)                               Base                  Narrow
==============================================  ====================  ====================
Setup slack, func, SS / FF                      +46.2 / +174.7 ps     +34.5 / +160.7 ps
Hold slack, func, SS / FF                       +16.0 / +9.5 ps       +17.8 / +9.6 ps
Port-register skew, ``clk``                     10.5 ps               25.4 ps
Workload power                                  32.5 mW               32.5 mW
Static IR drop, VDD / VSS                       1.40% / 1.04%         1.63% / 1.00%
Utilization (sign-off)                          49.74%                55.35%
Routed wire                                     391.6 mm              457.4 mm
Mutants caught                                  27 of 30, 17 of 20    27 of 30, 17 of 20
==============================================  ====================  ====================

Power of the base by group, release 1.0 (run 09) against this run: macros 43.5 to 19.7 mW, of which
the SRAM Liberty 28.5 to 4.7 mW and the specification's estimate 15 mW in both; clock tree 5.1 to
5.2 mW; registers 5.5 to 5.5 mW; other logic 2.2 to 2.1 mW. Leakage is 1.55 mW in both, 1.42 mW of it
in the macros. The ten gates take 0.02 mW.

The survivors are the same six mutations as in run 09. The first three now carry the draw numbers 7,
17 and 21 (6, 16 and 20 in run 09), because the new gates added sites ahead of them; the jobs of
``make mutant-equiv`` keep the old numbers. No survivor is of the kind that DR-11 names.

What was not found: the ``clk`` tree is one level deeper than release 1.0's (10 against 9, 2,791
buffers against 2,459, for the same 16,689 sinks), and its insertion delay at SS rose from 283.8 to
322.9 ps in the base. The placement of the new netlist is the only input of the tree builder that
changed, and the cause was not traced. The narrow revision's ``clk`` skew at SS is 44.8 ps by the own
check (35.3 ps in release 1.0), and its port registers lie within 25.4 ps of their mean (limit 50 ps).

The narrow revision's utilization fell below its band (55.5% to 56.5%) because its cells shrank by
95 um2, most of it the 1,144 hold buffers fewer than in release 1.0. Its outline is fixed, so run 11
takes the free room for spare cells in both revisions.
