Run 07: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit ``5e2a990`` with an empty build folder: synthesis, both
layouts to GDS, the whole sign-off run of each revision and every own check, one after another, in 100
minutes (12 steps, 12 passed). Both final DEFs match, line for line and dates aside, the ones that the
working tree had built with the same settings, because the flow runs at a fixed thread count of 8.

The runner's tally::

    --- base-layout passed in 279 s
    --- narrow-layout passed in 260 s
    --- base-signoff passed in 2229 s
    --- base-scan-shift passed in 12 s
    --- narrow-scan-shift passed in 18 s
    --- reset-x passed in 1 s
    --- base-checks passed in 253 s
    --- narrow-checks passed in 378 s
    --- pins passed in 2 s
    --- base-handoff passed in 50 s
    --- narrow-handoff passed in 50 s
    --- narrow-signoff passed in 2498 s
    12 passed, 0 failed

Sign-off of the base revision::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=12307 wire_length_um=3.9396e+05 power_mw=56.344 period_ns=1
             setup_slack_ns=0.030041 hold_slack_ns=0.011585 ... cycles_per_lane_line=394.6
    SIGNOFF PASS bcr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off of the narrow revision::

    PASS  slack        36 of 36 items passed, 604 s
    PASS  frozen       3 of 3 items passed, 793 s
    PASS  ir           2 of 2 items passed, 2312 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=12225 wire_length_um=4.705e+05 power_mw=56.538 period_ns=1
             setup_slack_ns=0.009171 hold_slack_ns=0.010531 ... cycles_per_lane_line=394.6
    SIGNOFF PASS bcr_engine_narrow: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The narrow revision's frozen check found 0 changes of ports, logic and pin order against the base's
final DEF, and its goals held the die to 230.85 x 161.46 um and the utilization to 55.65% (55.5 to
56.5).

``lock`` has nothing to judge in a clone that stands outside the project's folder, which holds the
locked copy; in the working tree it passes.

Figures
-------

==============================================  =======================  =======================
Figure                                          Base                     Narrow
==============================================  =======================  =======================
Setup slack, func, SS / FF (sign-off)           +30.0 / +162.2 ps        +9.2 / +157.3 ps
Hold slack, func, SS / FF (sign-off)            +29.3 / +11.6 ps         +17.1 / +10.5 ps
IR drop, VDD / VSS                              2.57% / 1.88%            2.60% / 1.89%
Utilization (sign-off / ``check-layout``)       49.93% / 49.93%          55.65% / 55.65%
SLVT share of logic cells                       1.69%                    1.64%
Signal wire (sign-off)                          394.0 mm                 470.5 mm
Power, workload                                 56.3 mW                  56.5 mW
``clk`` insertion mean / largest, SS            283.8 / 311.3 ps         292.7 / 334.9 ps
``clk`` skew at the registers, SS / FF          25.7 / 19.1 ps           35.3 / 23.3 ps
``hclk`` insertion mean, skew, SS               127.2 ps, 3.2 ps         120.3 ps, 3.9 ps
Port registers, largest deviation (own, SS)     11.9 ps (result stream)  10.4 ps (result stream)
Scan shift, 8 chains, final netlist             9,540 clocks, 0 wrong    9,540 clocks, 0 wrong
==============================================  =======================  =======================

The pin comparison found 85 north, 109 south and 68 east pins, the north and south pins identical and the
east order kept. The hand-off views of both revisions were built and ``check-views`` passed on each
(``build/handoff/base/`` and ``build/handoff/narrow/``).

.. image:: ../doc/images/layout_narrow.png
   :alt: Routed narrow revision

What was not run: the DRC deck covers a random sample of the die's windows in each run, and the hand-off
LEF and Liberty views were checked by the project's own script only, not read into a top-level design.
