Run 09: release 1.0 sign-off from a clean clone
===============================================

``make release-signoff`` ran in a fresh clone of commit ``746ee02`` with an empty build folder, beside
the project's locked limits, so that the sign-off command's ``lock`` check compared them. It builds both
layouts from the one netlist, runs the whole sign-off run of each revision with the release bars
(``--release``, under which no item may stay open), and runs every own check, one step after another.
It took 107 minutes, and all 12 steps passed. Both final DEFs are identical, byte for byte, to
those of run 07, because neither the RTL nor the flow changed and the flow runs at a fixed thread count.
The bench did change (``scan_in`` driven in every run, the settle wait and the workload pace checked,
run 08), so the function and gate-level checks ran on the new bench.

The runner's tally::

    --- base-layout passed in 309 s
    --- narrow-layout passed in 269 s
    --- base-signoff passed in 2737 s
    --- base-scan-shift passed in 16 s
    --- narrow-scan-shift passed in 18 s
    --- reset-x passed in 1 s
    --- base-checks passed in 378 s
    --- narrow-checks passed in 368 s
    --- pins passed in 2 s
    --- base-handoff passed in 122 s
    --- narrow-handoff passed in 137 s
    --- narrow-signoff passed in 2076 s
    12 passed, 0 failed

Sign-off of the base revision::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 380 s
    PASS  coverage     6 of 6 items passed, 439 s
    PASS  slack        36 of 36 items passed, 1188 s
    PASS  gatesim      22 of 22 items passed, 1627 s
    PASS  drc          3 of 3 items passed, 2330 s
        note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2547 s
    PASS  mutants      2 of 2 items passed, 2563 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=41711 core_area_um2=40809 cell_area_um2=12307 wire_length_um=3.9396e+05
             power_mw=56.344 period_ns=1 setup_slack_ns=0.030041 hold_slack_ns=0.011585 ... cycles_per_lane_line=394.6
    SIGNOFF PASS bcr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the narrow revision::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 375 s
    PASS  coverage     6 of 6 items passed, 407 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  frozen       3 of 3 items passed, 708 s
    PASS  gatesim      22 of 22 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 1699 s
        note: the deck ran on 82 of the die's 408 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1811 s
    PASS  ir           2 of 2 items passed, 1876 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=37273 core_area_um2=36430 cell_area_um2=12225 wire_length_um=4.705e+05
             power_mw=56.538 period_ns=1 setup_slack_ns=0.009171 hold_slack_ns=0.010531 ... cycles_per_lane_line=394.6
    SIGNOFF PASS bcr_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The new goal of the locked limits, a die area of at most 41,711 um2, passed at 41,711 um2 in the base
and at 37,273 um2 in the narrow revision, whose frozen check found 0 changes of ports, logic and pin
order against the base and whose own goals held the outline and 55.65% utilization. The mutants check caught 27 of 30 and 17 of 20 in both runs.

Figures
-------

==============================================  =======================  =======================
Figure                                          Base                     Narrow
==============================================  =======================  =======================
Setup slack, func, SS / FF (sign-off)           +30.0 / +162.2 ps        +9.2 / +157.3 ps
Hold slack, func, SS / FF (sign-off)            +29.3 / +11.6 ps         +17.1 / +10.5 ps
Port-register skew, ``clk``, SS (sign-off)      12.4 ps                  8.4 ps
IR drop, VDD / VSS                              2.57% / 1.88%            2.60% / 1.89%
Power, workload                                 56.3 mW                  56.5 mW
Utilization (``check-layout``)                  49.93%                   55.65%
SLVT share of logic cells                       1.69%                    1.64%
Scan shift, 8 chains, final netlist             9,540 clocks, 0 wrong    9,540 clocks, 0 wrong
Hand-off views (``check-views``)                PASS, 0 misses           PASS, 0 misses
==============================================  =======================  =======================

The own checks gave 0 misses on both layouts (utilization, SLVT, M1 use, pin layers, clock insertion
and skew at both corners, port registers within 11.9 ps of their mean in the base and 10.4 ps in the
narrow revision). The pin comparison found 85 north, 109 south and 68 east pins, the north and south
pins identical and the east order kept. The hand-off of each revision holds the GDS, LEF, netlist, SPEF,
both modes' SDCs and four timing models, each named and tagged for the revision and release 1.0.

.. image:: ../doc/images/layout.png
   :alt: Routed base revision

What was not run: the DRC deck covers a random sample of the die's windows; the SRAMs have only
typical abstract views, so their timing and power are estimates; the timing models leave out the
block's internal ``-through`` and ``-to`` exceptions, which the model writer reports in each model's log.
