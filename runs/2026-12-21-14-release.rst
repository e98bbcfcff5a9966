Run 14: release 1.2 sign-off from a clean clone, with release 1.1 beside it
===========================================================================

Run 13 built the ECO of both revisions and signed off the base ECO. Its narrow counterpart,
``signoff/bcr_engine_narrow_eco.toml``, then ran whole with ``--record`` on the same layouts at commit
``2b46a1b`` and gave ``SIGNOFF PASS bcr_engine_narrow_eco: 29 passed`` in 22 minutes, with no cell
added, removed, moved or resized and 106 nets rerouted; its 17 figures went into ``runs/signoff.csv``
at ``356ef22``. Then ``make release-signoff`` ran in a fresh clone of ``356ef22`` with an empty build
folder, beside the project's locked limits, so that the sign-off command's ``lock`` check compared them.
A first start of that run, at ``2b46a1b``, was stopped after its first step because the narrow ECO had
no recorded figures yet; it judged nothing.

The clone's final DEFs are identical, byte for byte, to those of runs 12 and 13: release 1.1 base
``9611dc16`` and narrow ``edb4cd16``, release 1.2 base ``966e9cfd`` and narrow ``3ac89816`` (MD5).

Results
-------

The runner's tally::

    --- base-layout passed in 198 s
    --- narrow-layout passed in 147 s
    --- base-eco-layout passed in 132 s
    --- narrow-eco-layout passed in 98 s
    --- base-signoff passed in 1129 s
    --- base-eco-signoff passed in 1296 s
    --- base-scan-shift passed in 8 s
    --- narrow-scan-shift passed in 8 s
    --- base-eco-scan-shift passed in 9 s
    --- narrow-eco-scan-shift passed in 10 s
    --- reset-x passed in 1 s
    --- eco-reset-x passed in 0 s
    --- eco-unit passed in 16 s
    --- base-eco-proof-control passed in 7 s
    --- narrow-eco-proof-control passed in 8 s
    --- base-checks passed in 174 s
    --- narrow-checks passed in 175 s
    --- base-eco-checks passed in 147 s
    --- narrow-eco-checks passed in 202 s
    --- pins passed in 1 s
    --- eco-pins passed in 2 s
    --- base-handoff passed in 64 s
    --- narrow-handoff passed in 51 s
    --- base-eco-handoff passed in 53 s
    --- narrow-eco-handoff passed in 61 s
    --- east-pins passed in 0 s
    --- narrow-signoff passed in 1141 s
    --- narrow-eco-signoff passed in 1053 s
    28 passed, 0 failed

The release run took 103 minutes. The sign-off lines below are excerpts, the checks that bear on the
ECO; every other check of the four configurations passed as well.

Sign-off of the base ECO::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  frozen       6 of 6 items passed, 302 s
    PASS  bench        16 of 16 items passed, 367 s
    PASS  slack        36 of 36 items passed, 439 s
    PASS  power        4 of 4 items passed, 940 s
    PASS  drc          3 of 3 items passed, 1025 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  rtl          7 of 7 items passed, 1268 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 99, with no bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bcr_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of the narrow ECO::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  frozen       6 of 6 items passed, 238 s
    PASS  bench        16 of 16 items passed, 283 s
    PASS  drc          3 of 3 items passed, 773 s
            note: the deck ran on 82 of the die's 408 windows; --seed draws others
    PASS  power        4 of 4 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  rtl          7 of 7 items passed, 1034 s
    PASS  goals        14 of 14 items passed, 0 s
            note: nets_rerouted = 106, with no bound
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bcr_engine_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two release 1.1 configurations gave ``SIGNOFF PASS bcr_engine: 29 passed`` and ``SIGNOFF PASS
bcr_engine_narrow: 30 passed``, with run 12's figures. From the own steps of the same run::

    Verdict: EQUIVALENT (exit 0): ... (eco-proof, base and narrow, before routing)
    Verdict: NOT-EQUIVALENT (exit 1)  (eco-proof-control, base and narrow)
    fnc1 unit: release 1.2 passed 17 cases, release 1.1 failed the 12 cases that it reads otherwise
    scan shift passed: 8 chains, 9540 clocks          (all four layouts)
    xprop: 1911 core and 765 bus cycles checked, 0 unknown outputs, 0 wrong reads   (frozen RTL and patched copy)
    check_layout: 0 misses                            (all four layouts)
    check_clocks: 0 misses                            (all four layouts, both corners)
    Pin comparison: north and south pins identical, east order kept   (release 1.1 and release 1.2)
    views of bcr_engine base release 1.1: PASS, 0 misses
    views of bcr_engine narrow release 1.1: PASS, 0 misses
    views of bcr_engine base release 1.2: PASS, 0 misses
    views of bcr_engine narrow release 1.2: PASS, 0 misses
    east pins: release 1.2 keeps release 1.1's order and places

==============================================  ===================  ===================  ===================  ===================
Figure (sign-off)                               Base 1.1             Base 1.2             Narrow 1.1           Narrow 1.2
==============================================  ===================  ===================  ===================  ===================
Setup slack, func, SS / FF                      +49.4 / +167.3 ps    +49.3 / +168.7 ps    +61.9 / +175.9 ps    +59.9 / +176.2 ps
Hold slack, func, SS / FF                       +18.3 / +11.1 ps     +18.3 / +11.1 ps     +34.4 / +11.9 ps     +34.4 / +11.9 ps
Port-register skew, ``clk``                     10.1 ps              9.9 ps               7.8 ps               7.8 ps
Workload power                                  32.49 mW             32.49 mW             32.67 mW             32.67 mW
Static IR drop, VDD / VSS                       1.49% / 1.01%        1.49% / 1.01%        1.55% / 1.12%        1.55% / 1.12%
Utilization (sign-off)                          50.22%               50.22%               55.98%               55.98%
Routed wire                                     395.4 mm             396.5 mm             462.8 mm             464.0 mm
Coverage, lines / branches                      94.33% / 91.39%      94.98% / 92.41%      94.33% / 91.39%      94.98% / 92.41%
Mutants caught                                  27 of 30, 17 of 20   27 of 30, 17 of 20   27 of 30, 17 of 20   27 of 30, 17 of 20
Cells added, removed, moved, resized            n/a                  0, 0, 0, 0           n/a                  0, 0, 0, 0
Nets rerouted                                   n/a                  99                   n/a                  106
==============================================  ===================  ===================  ===================  ===================

The worst setup path of the narrow revision is the tile link input ``tile_valid`` to
``u_tile_rx.link_beat[1]`` in both releases, with the same cells and delays (sign-off ``setup.rpt``,
func, SS). It lost 2.0 ps because the sign-off run started the input's 650 ps budget at another
register's clock, ``u_tile_store.g_bank[2].address_q[6]`` at 310.3 ps in release 1.1 and
``u_vote.key[113]`` at 312.4 ps in release 1.2::

    0.3103 ^ u_tile_store.g_bank[2].address_q[6]$_DFF_P_/CLK      (release 1.1)
    0.3124 ^ u_vote.key[113]$_DFFE_PP_/CLK                      (release 1.2)
    0.6500    0.9624 v input external delay
    1.2144   data required time
    0.0599   slack (MET)

The narrow release 1.1 configuration's ``frozen`` check compares it with the base, so it reports the
cells and nets that differ between the two revisions, which the table leaves out. The coverage of
release 1.2 is the patched copy's, with the bench's new test ``fnc1``. The six surviving mutants are the
same mutations in both releases.

ECO footprint
-------------

The sign-off ``frozen`` check compares each ECO layout with its release 1.1 database and finds 0
changes of base layers, ports, pins, pin order, outline and clock tree, and no cell added, removed,
moved or resized. Its ``nets_rerouted`` (99 in the base, 106 in the narrow revision) equals the nets
whose routes differ between the two final DEFs: the nets that the ECO script touched (98 and 101) and
nets that the detailed router moved at pins next to the rewired spares, ``net2963`` in the base and
``_023963_``, ``_028904_``, ``_028999_``, ``net2913`` and the clock leaf net ``clknet_leaf_40_clk`` in
the narrow revision. On the clock net the drop from M7 to one pin moved by about 0.1 um (from
x = 121.980 um to 122.076 um and y = 32.528 um to 32.656 um); the own clock check gives release 1.1's
arrivals within 0.1 ps.

The DRC deck runs on a random sample of windows about 10 um square. In the base ECO the sample held 33 of
the 46 rewired gates (89 of 442 windows), in the narrow ECO 31 of 46 (82 of 408 windows). The router's own check of
the ECO route found no violation in either revision.

Picture
-------

Decoder 0's ECO in the narrow revision (``make eco-picture``, ``scripts/eco_picture.tcl``): the 23
rewired spare gates of groups 66, 79, 80, 81, 94, 95, 109 and 110 and their nets highlighted over the
routed layout. The base's is ``doc/images/eco_base_decoder0.png``.

.. image:: ../doc/images/eco_narrow_decoder0.png
