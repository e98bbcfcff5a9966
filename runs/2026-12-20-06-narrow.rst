Run 06: first narrow revision and its whole sign-off run
========================================================

The narrow revision was laid out from the frozen netlist of run 05 (RTL ``d963505``) with its own
outline (die 230.850 x 161.460 um, 4235 of the base's 4744 sites), the base's pin and macro places, and
scan chains stitched in the order that the base wrote. ``signoff run signoff/bcr_engine_narrow.toml
--record`` then ran on it, alone on the machine (a first attempt beside a second sign-off run was stopped
by the kernel's out-of-memory killer after 7 minutes).

Hold at the SRAM inputs
-----------------------

The first narrow layout met setup by 12.9 ps but held the bank address pins by only 0.8 ps at the fast
corner in the flow's final report, against 15.0 ps after global routing. The last wires to the SRAM pins
run along the macro edge, and the extraction of the routed wires took 14 ps off (8 ps in the base). The
hold repair after global routing now runs a second time with 23 ps of hold uncertainty at the SRAM clock
pins, 15 ps more than the constraints, and takes it off again before the constraints are written
(``b623c2c``). The flow's final fast-corner hold then read +10.0 ps in the narrow revision and +8.6 ps in
the base; setup did not move.

Results
-------

Every check but ``frozen`` passed::

    PASS  slack        36 of 36 items passed, 565 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  frozen       2 of 3 items passed, 672 s
            fail logic: 791 changes: g_direction[0].u_dec_code128.residue[2] (its logic differs from
            remap4597.Y on), ...
    figures: power_mw=56.535 setup_slack_ns=0.019797 hold_slack_ns=0.008199

==========================================  =================  =================
Figure                                      Base (run 05)      Narrow (run 06)
==========================================  =================  =================
Die (um)                                    258.336 x 161.460  230.850 x 161.460
Utilization (sign-off)                      49.71%             55.61%
Setup slack, func, SS                       +31.2 ps           +19.8 ps
Hold slack, func, FF                        +5.3 ps            +8.2 ps
IR drop, VDD / VSS                          2.56% / 1.88%      2.60% / 1.89%
Signal wire                                 391.4 mm           470.9 mm
Routing and DRC violations                  0                  0
``clk`` insertion, mean / largest (SS)      283.7 / 311.3 ps   292.1 / 335.5 ps
``clk`` skew at the registers (SS)          25.4 ps            36.6 ps
==========================================  =================  =================

The insertion and skew figures come from ``make check-layout`` on each layout. ``make compare-pins``
found the north and south pins identical and the east order kept (85 north, 109 south and 68 east pins).

The narrow revision carries 20% more signal wire than the base. Its scan chains keep the base's order
while the cells move, so part of that is scan wiring; the share was not measured.

The frozen logic item
---------------------

With chains stitched by location in each revision, the first narrow attempt had 15,679 logic changes
against the base's final DEF. With the base's order 791 are left, all behind cells named ``remap*``.
These come from the timing repair after the clock tree, which in the narrow revision rebuilt 77 cones of
logic to mend setup (the base's repair rebuilt none). The narrow revision's repair is now limited to
sizes and buffers (``SKIP_PIN_SWAP`` = 1 for the narrow revision only), which the next layout tests.
``runs/signoff.csv`` got the narrow rows from this run.
