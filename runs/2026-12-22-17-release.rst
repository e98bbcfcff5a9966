Run 17: release 1.3 sign-off from a clean clone, with releases 1.1 and 1.2 beside it
====================================================================================

Run 16 closed grade fast and signed it off, and a whole ``--record`` run of
``signoff/bcr_engine_fast.toml`` on the same layout then gave ``SIGNOFF PASS bcr_engine_fast: 29 passed``
and wrote its 17 figures into ``runs/signoff.csv`` at ``642730f``. ``make release-signoff`` then ran in a
fresh clone of ``642730f`` with an empty build folder, beside the project's locked limits, so that the
sign-off command's ``lock`` check compared them, the grade's limits included.

The clone's final DEFs are identical, byte for byte, to those of run 14 for releases 1.1 and 1.2
(release 1.1 base ``9611dc16`` and narrow ``edb4cd16``, release 1.2 base ``966e9cfd`` and narrow
``3ac89816``, MD5), and to run 16's for the grade (``95d274f5``).

Results
-------

The runner's tally::

    --- base-layout passed in 146 s
    --- narrow-layout passed in 127 s
    --- base-eco-layout passed in 103 s
    --- narrow-eco-layout passed in 95 s
    --- fast-layout passed in 157 s
    --- base-signoff passed in 1051 s
    --- base-eco-signoff passed in 1277 s
    --- base-scan-shift passed in 8 s
    --- narrow-scan-shift passed in 7 s
    --- base-eco-scan-shift passed in 7 s
    --- narrow-eco-scan-shift passed in 7 s
    --- fast-scan-shift passed in 6 s
    --- reset-x passed in 1 s
    --- fast-reset-x passed in 0 s
    --- eco-reset-x passed in 1 s
    --- eco-unit passed in 12 s
    --- base-eco-proof-control passed in 7 s
    --- narrow-eco-proof-control passed in 7 s
    --- base-checks passed in 125 s
    --- narrow-checks passed in 155 s
    --- base-eco-checks passed in 200 s
    --- narrow-eco-checks passed in 153 s
    --- fast-checks passed in 130 s
    --- pins passed in 2 s
    --- eco-pins passed in 1 s
    --- base-handoff passed in 135 s
    --- narrow-handoff passed in 77 s
    --- base-eco-handoff passed in 54 s
    --- narrow-eco-handoff passed in 47 s
    --- fast-handoff passed in 52 s
    --- east-pins passed in 0 s
    --- fast-pins passed in 1 s
    --- fast-bench passed in 68 s
    --- narrow-signoff passed in 1009 s
    --- narrow-eco-signoff passed in 855 s
    --- fast-signoff passed in 881 s
    36 passed, 0 failed

The release run took 116 minutes. Every check of the five configurations passed; the lines below are
excerpts for the grade. The other four configurations gave::

    SIGNOFF PASS bcr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of grade fast::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  frozen       4 of 4 items passed, 146 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  power        4 of 4 items passed, 674 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  rtl          7 of 7 items passed, 865 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bcr_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's figures equal run 16's: setup +18.8 ps at SS and +110.0 ps at FF, hold +28.8 ps at SS and
+10.8 ps at FF, 35.4 mW, drop 1.59% (VDD) and 1.09% (VSS), port registers within 11.3 ps of their mean.
Its own checks in the same run: utilization 56.35% and SLVT 2.03%, ``clk`` port registers at 295.9 ps
(SS) and 171.7 ps (FF) against the narrow revision's 289.3 and 168.2 ps, pins, supply pins and east
pins identical to narrow 1.2, scan shift through its eight chains, the four-state run of its netlist,
its views as release 1.3 at 0.909 ns, and the locked bench at the design's period (12 of 12) with the
listed miss at exactly 0.909 ns (12 of 12 fail, as expected).

CI
--

``.ci/run`` in another clean clone of ``642730f``, with an empty ``HOME`` and only ``PATH`` in its
environment, passed its 23 steps in 16 minutes (949 s), beside this release run and with four flow
threads and three sign-off workers instead of eight and six. Its longest lane is sign-off's function
group (948 s). A second dry run, on a clean clone of the records commit ``979a790`` with the machine to
itself and the suite's own thread counts, passed the same 23 steps in 9 minutes (522 s).

What was not done
-----------------

No ECO repair stage ran on the grade, which met every limit after routing. The drop analysis, like the
SRAM timing, rests on the macros' estimates. The sign-off deck ran on its sample of windows.
