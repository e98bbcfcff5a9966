Run 05: reset bypass from kit cells, power grid through M7, whole sign-off run
==============================================================================

Run 04 left four misses. This run takes the two that needed a new layout, the core reset's crossing
and the grid, into one layout of the base revision (RTL ``d963505``, grid ``d278dc8``) and runs the
whole sign-off on it. Synthesis, layout to GDS and the final DEF took 4 minutes 18 seconds on 8 threads,
the sign-off run 34 minutes.

Reset bypass
------------

The bypass ``rst = scan_mode ? ~rst_n : reset_delay`` had come out of synthesis as an OA222 with a
consensus term, so ``rst_n`` reached 905 core registers and clock-gate enables in function mode. The
bypass is now ``bcr_reset_bypass``: an INVx1 and an AO22x1 instantiated under ``dont_touch``, with
``scan_mode`` on one AND input. The netlist keeps both cells (``u_reset_sync.u_bypass.u_select`` and
``u_reset_sync.u_early_bypass.u_select``), and the crossing check now passes::

    PASS  crossings    6 of 6 items passed, 224 s

Synthesis gives 56,706 cells (56,885 before). The RTL is frozen at ``d963505``.

Power grid
----------

In run 04 the M5 straps joined M8 through via stacks whose M6 and M7 pads took the 1.6 um width of the
M8 strap. M6 allows 640 nm (159 markers of M6.W.2), and the narrow M7 pads did not enclose the V7 cuts
(17 markers of V7.M7.EN.1). The grid now joins each layer only to its neighbours: 0.544 um M7 straps at
10.8 um take M6 up to M8, with set cut pitches for V6 and V7.

The drop on VDD (3.83%) sat over the tile banks under the north edge. Of 56.3 mW, the macros take
43.5 mW, and the banks feed it through 0.12 um M5 straps (3.9 ohm per um) that ran up to 10.8 um to the
next M8 strap of their net. M8 now runs at 10.8 um, and the M6 to M7 to M8 path takes the bank current
to the mesh within a few microns. The bump sites and the M9 straps did not change.

Results
-------

The sign-off run ended in SIGNOFF FAIL with 27 checks passed, because the gatesim row in
``signoff/pending`` no longer had anything under it. With the row removed nothing is open for the base
revision in sign-off::

    PASS  slack        36 of 36 items passed, 982 s
    FAIL  gatesim      22 of 23 items passed, 1242 s
            fail pending/*: nothing fails under the pending row bcr_engine:gatesim: remove the row
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  clocks       16 of 16 items passed, 1886 s
    figures: power_mw=56.272 setup_slack_ns=0.031164 hold_slack_ns=0.005301 cycles_per_lane_line=394.6

=========================================  ===================  ===================
Figure                                     Run 04               Run 05
=========================================  ===================  ===================
Setup slack, func, SS (sign-off)           +36.8 ps             +31.2 ps
Hold slack, func, FF (sign-off)            +5.9 ps              +5.3 ps
IR drop, VDD / VSS                         3.83% / within 3%    2.56% / 1.88%
DRC rules beyond a stock block             2 (176 markers)      0
Crossings                                  reset fails          pass
Gate-level runs, synthesized and final     0 of 22              22 of 22
Utilization (``make check-layout``)        50.0%                49.71%
SLVT share of logic cells                  2.0%                 1.71%
``clk`` insertion, mean / largest (SS)     290 ps               283.7 / 311.3 ps
``clk`` skew at the registers (SS)         34 ps                25.4 ps
Port registers, worst from their mean      12.3 ps              12.1 ps (sign-off)
=========================================  ===================  ===================

The gate-level runs are all eleven bench runs on the synthesized and the final netlist, each from three
random start states and from all ones. The scan shift simulation through all eight chains of the final
netlist passes (9,540 clocks), and so does the four-state simulation. ``make check-layout`` on this layout
gave 0 misses, and ``make handoff`` with ``make check-views`` built and checked the views.

The DRC deck ran on 89 of the die's 442 windows, which it draws at random; the other windows were not
checked in this run. ``runs/signoff.csv`` was rewritten by this run (``--record``).
