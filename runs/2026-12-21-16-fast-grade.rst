Run 16: grade fast closed at 0.909 ns
=====================================

The fast grade is release 1.2's RTL (the patched copy under ``build/eco/src``) synthesized anew at a
``clk`` period of 909 ps with the frozen synthesis script, and laid out in the narrow outline as the flow
variant ``fast`` (``flow/config_fast.mk``, ``make REVISION=fast layout``). This run covers the layouts
that decided its settings, all on the same synthesis, and the whole sign-off run of
``signoff/bcr_engine_fast.toml`` on the last of them, at commit ``f135062``, with ``fast/design.json``,
the layout scripts and the constraints as committed there. Each layout took between two and three
minutes on eight threads, and the sign-off run 17 minutes.

.. image:: ../doc/images/layout_fast.png
   :width: 800

Synthesis
---------

At 909 ps synthesis gives 56,684 cells, 16,924 of them registers, against 56,615 at 1.0 ns, and its
estimate misses the clock by 2 ps (``FLOW-040``), on the output ``tile_ready``. It keeps the decoders'
adders much as at 1.0 ns (2,929 full-adder cells against 2,934), and the decoder arithmetic that run 15
found 27.9 ps short closes after layout with +35.5 ps, so no adder was remapped. SLVT is 3.1% of the
synthesized cells.

At placement
------------

Placed and repaired (``3_place.odb``), with ideal clocks, the grade's constraints (OCV derates and
uncertainty included) and placement parasitics, the worst setup path at SS keeps +16.1 ps, from
``g_direction[0].u_dec_code128.total_3[1]`` to ``threshold_4[102]``, followed by the EAN decoder's
``total35_3[18]`` (+17.2 ps) and the line setup's ``start_y[19]`` (+17.3 ps). Nothing failed setup
before the clock tree, so the layout went on to the tree. These figures come from a timing session on
the final run's placed database, made after run 16 with the same settings.

The first layout
----------------

With the narrow revision's settings and its own scan chains, the first layout met every path but the
tile link. The flow's final report gave -16.3 ps at SS on 19 endpoints, and a sign-off timing run agreed::

    FAIL  slack  fail setup/func/SS: -0.015373 ns (at least 0), tile_first to u_tile_rx.link_beat[4]$_SDFFE_PP0P_/D;
                 19 of 36183 endpoints miss, by 0.1143 ns in all

The stock repair after global routing runs before ``flow/route_repair.tcl``, where the tile link inputs
are held, and it had put a hold buffer (``hold17312``, 31 ps at SS) between ``tile_first`` and its input
buffer, so that every setup path from the port paid for it.

Sign-off times the tile link from the late clock of the register that ``at_mean_arrival`` picks
(``u_read_xbar.fetch_data[280]``, 317.7 ps at SS) and captures it at ``link_beat``'s early clock
(268.0 ps). The 50 ps between them is the 5% derate on both clock paths and the reference register's
own place in the tree. The beat counter itself is not tapped early: ``flow/fast_cts.tcl`` measures its
clock 2.5 ps before the registers' mean at SS, midway between early and late, and inserts nothing.

Attempts on the tile link
-------------------------

Each attempt ran from the clock tree on, in a work folder of its own (``ORFS_WORK=build/fast/exp/NAME``),
with the flow's final report at SS:

================================================================  ===========  ==========  =========
Attempt                                                           Setup at SS  Hold at FF  Endpoints
================================================================  ===========  ==========  =========
First layout (hold buffer ahead of the input buffer)              -16.3 ps     +13.0 ps    19
``link_beat`` clock one BUFx4 later (29.2 ps), port nets held     -60.0 ps     +10.8 ps    15
Port nets held through the stock repair, clock unchanged          -31.1 ps     +12.2 ps    24
``link_beat`` clock one BUFx2 later (31.5 ps), stock repair       -58.9 ps     +10.5 ps    16
``link_beat`` clock one BUFx4 later (31.7 ps), stock repair       -87.5 ps     +11.7 ps    15
Hold credit of 16 ps on the link inputs, clock unchanged          +14.0 ps     +11.5 ps    0
================================================================  ===========  ==========  =========

The endpoints are those that miss setup at SS.

A later ``link_beat`` clock gains its delay in setup at SS, but it costs the same delay in hold at FF on
the same inputs, and since ``tile_first`` and ``tile_valid`` reach ``link_beat`` by short and long paths
through the same last gates, hold repair put its buffers where the long paths pay them too (four of them,
116 ps at SS, on ``tile_valid`` to ``link_beat[9]``). Held port nets alone did the same behind the input
buffer. The fix is in the hold target instead: hold repair counts the link inputs as arriving 16 ps after
their minimum input delay rather than 8 (``LINK_INPUT_HOLD_CREDIT``), which the routed extraction, 9 to
12 ps better on these paths than the estimates, returns as margin. The tile link then needs no hold
buffer at all. The input buffer of ``tile_first`` is an LVT BUFx4 (39 ps), and its slowest path at SS::

    0.9677 v input external delay
    1.0098 v input1913/Y (BUFx4_ASAP7_75t_L)
    1.0258 ^ rebuffer2442/Y (INVx6_ASAP7_75t_SL)
    1.0441 v remap4800/Y (AOI21x1_ASAP7_75t_SL)
    1.0709 v remap4801/Y (AND2x4_ASAP7_75t_SL)
    1.1067 v _077283_/Y (AO332x1_ASAP7_75t_SL)
    1.1067 v u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    1.1289   data required time
    0.0222   slack (MET)

==============================  ===========================  ==============================
Tile link input, sign-off       First layout                 This run
==============================  ===========================  ==============================
``tile_first`` setup at SS      -15.4 ps                     +22.2 ps
Worst tile link input at SS     -15.4 ps (``tile_first``)    +18.8 ps (``tile_valid``)
Tile link hold at FF            above +12.2 ps               +10.8 ps (``input_entry[64]``)
Hold buffers on ``tile_first``  1, ahead of its input        0
                                buffer
==============================  ===========================  ==============================

The first layout's worst hold at FF (+12.2 ps) lay in a lane's resampler, not on the tile link.

Release 1.2's narrow layout at 909 ps (run 15) missed the tile link by 31.3 ps.

Sign-off
--------

The whole run gave every check but ``record`` a pass; ``runs/signoff.csv`` had no row for the grade yet,
which a ``--record`` run then wrote::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       runs/signoff.csv has no row for bcr_engine_fast: run once with --record, and commit it

=====================================  =====================  =====================
Figure                                 Narrow 1.2 (run 14)    Grade fast (this run)
=====================================  =====================  =====================
Setup at SS, FF                        +59.9, +176.2 ps       +18.8, +110.0 ps
Hold at SS, FF                         +34.4, +11.9 ps        +28.8, +10.8 ps
Port registers from their mean (SS)    7.8 ps                 11.3 ps
Power                                  32.7 mW                35.4 mW
Static drop VDD, VSS                   1.55%, 1.12%           1.59%, 1.09%
Cells placed                           74,692 logic cells     76,444 logic cells
SLVT share (own check)                 2.08%                  2.03%
Utilization (own check)                55.98%                 56.35%
Signal wire                            464.0 mm               392.7 mm
Mutants killed                         27 of 30, 17 of 20     27 of 30, 17 of 20
=====================================  =====================  =====================

The own checks on the same layout: ``clk`` port registers at 295.9 ps (SS) and 171.7 ps (FF), 6.6 and
3.5 ps from the narrow revision's 289.3 and 168.2 ps; the pins, the supply pins of the abstract and the
east pin file identical to release 1.2's narrow revision; scan shift through the eight chains (lengths
2,384 to 2,385 for ``clk``, 235 for ``hclk``) and the four-state run of the netlist passed; the hand-off
views as release 1.3 passed their check at 0.909 ns. ``make fast-classes`` gives the slack and SLVT share
by class (:doc:`release note <../doc/release>`).

The bench
---------

The locked bench places its stimulus by the nominal period. At 0.909 ns its clock, a half period of
454.5 ps at 1 ps resolution, runs at 910 ps, the stimulus drifts 1 ps a cycle against the edges and lands
on them, and every run fails (``make fast-bench``, 12 of 12). The design description gives 0.910 ns, the
period that the simulator makes of 0.909 ns, and there all 12 runs pass, as they do at 1.0 ns. This stays
a listed miss in the README.

What was not checked
--------------------

The attempts were judged by the flow's final report, not by sign-off. The sign-off deck ran on its sample
of 82 of 408 windows.
