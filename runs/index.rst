Runs
====

One row per run that decided something. Slack figures are at the slow corner in function mode, hold at
the corner named. A run record (``runs/*.rst``) gives the cause, the fix and the report lines behind each
row. ``runs/signoff.csv`` holds the main figures that the sign-off command's record check compares
against; the whole sign-off run of run 05 (``--record``) wrote the base revision's rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`01 sizing <2026-12-20-01-sizing>`
     - ``5ad1ace``
     - synthesis
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,036 (3 lanes)
   * - :doc:`02 placement <2026-12-20-02-placement>`
     - ``15632fe``
     - global placement, scan stitched
     - +40.5 (ideal clocks)
     - 0
     - -3.8 (not repaired)
     - n/a
     - n/a
     - 12,150 (4 lanes)
   * - :doc:`03 routed <2026-12-20-03-routed>`
     - ``8e3ec7c``
     - GDS, final DEF
     - +34.2
     - 0
     - +6.8 (fast corner)
     - 0 after global route
     - 0
     - 12,527
   * - :doc:`04 sign-off <2026-12-20-04-signoff>`
     - ``9a02b74``
     - whole sign-off run, FAIL (gatesim, crossings, ir, drc, record)
     - +36.8
     - 0
     - +5.9 (fast corner)
     - 0
     - 176 markers (grid)
     - 12,336
   * - :doc:`05 reset and grid <2026-12-20-05-reset-grid>`
     - ``d278dc8``
     - whole sign-off run; only a stale pending row failed
     - +31.2
     - 0
     - +5.3 (fast corner)
     - 0
     - 0
     - 12,219
   * - :doc:`06 narrow <2026-12-20-06-narrow>`
     - ``b623c2c``
     - narrow revision, whole sign-off run; frozen logic failed (rebuilt cones)
     - +19.8
     - 0
     - +8.2 (fast corner)
     - 0
     - 0
     - 12,212
   * - :doc:`07 make signoff <2026-12-20-07-make-signoff>`
     - ``5e2a990``
     - both revisions from a clean checkout; SIGNOFF PASS for each, every own check passed
     - +30.0 (base), +9.2 (narrow)
     - 0
     - +11.6 (base), +10.5 (narrow), fast corner
     - 0
     - 0
     - 12,307 (base), 12,225 (narrow)
   * - :doc:`08 closure <2026-12-21-08-closure>`
     - ``4c9b0a3``
     - function group and CI in a clean clone (no new layout); 27 of 30 and 17 of 20 mutants caught
     - n/a (layouts of run 07)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`09 release 1.0 <2026-12-21-09-release>`
     - ``746ee02``
     - both revisions from a clean clone with the release bars; SIGNOFF PASS for each, 12 of 12 own steps
     - +30.0 (base), +9.2 (narrow)
     - 0
     - +11.6 (base), +10.5 (narrow), fast corner
     - 0
     - 0
     - 12,307 (base), 12,225 (narrow)
   * - :doc:`10 SRAM gates <2026-12-21-10-sram-gates>`
     - ``2b0bdc3``
     - both revisions routed from the release 1.1 netlist; whole sign-off run of each: base SIGNOFF PASS, narrow failed only its utilization goal (55.35%)
     - +46.2 (base), +34.5 (narrow)
     - 0
     - +9.5 (base), +9.6 (narrow), fast corner
     - 0
     - 0
     - 12,230 (base), 12,117 (narrow)
   * - :doc:`11 spares placed with the logic <2026-12-21-11-spares>`
     - ``801c784``
     - both revisions routed with spare cells; partial sign-off (no bench, DRC, IR); every check run passed; all spare groups west of x = 75 um
     - +37.2 (base), +32.0 (narrow)
     - 0
     - +10.0 (base), +8.9 (narrow), fast corner
     - 0
     - 0
     - 12,471 (base), 12,322 (narrow)
   * - :doc:`12 release 1.1 <2026-12-21-12-release>`
     - ``559ef09``
     - spare groups fixed on a grid; both revisions from a clean clone with the release bars; SIGNOFF PASS for each, 12 of 12 own steps
     - +49.4 (base), +61.9 (narrow)
     - 0
     - +11.1 (base), +11.9 (narrow), fast corner
     - 0 (base: 2 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 12,429 (base), 12,346 (narrow)
   * - :doc:`13 ECO of both revisions <2026-12-21-13-eco>`
     - ``064b398``
     - release 1.2 as a metal-only ECO on both release 1.1 databases: 46 spare gates rewired per revision, proof before routing, 0 DRC; base ECO sign-off SIGNOFF PASS (29 passed), no cell added, removed, moved or resized
     - +49.3 (base, sign-off); through the edit points +123.5 (base), +58.9 (narrow), flow report
     - 0
     - +11.1 (base), fast corner
     - 0
     - 0
     - 12,429 (base), 12,346 (narrow), unchanged
   * - :doc:`14 release 1.2 <2026-12-21-14-release>`
     - ``356ef22``
     - both releases of both revisions from a clean clone with the release bars; SIGNOFF PASS for all four configurations, 28 of 28 own steps; no cell added, removed, moved or resized, 99 (base) and 106 (narrow) nets rerouted
     - +49.3 (base), +59.9 (narrow), release 1.2
     - 0
     - +11.1 (base), +11.9 (narrow), fast corner
     - 0
     - 0
     - 12,429 (base), 12,346 (narrow), as release 1.1
   * - :doc:`15 fast grade analysis <2026-12-21-15-fast-analysis>`
     - ``cb2b529``
     - analysis only: release 1.2's narrow layout timed at the fast grade's 909 ps, no layout change; 90 endpoints fail setup at SS in function mode (tile link, Code 128 text write through the ECO spares, decoder arithmetic, line setup), none at FF or in shift mode
     - -32.1 (909 ps)
     - -1,374.1
     - +13.0 (fast corner)
     - n/a
     - n/a
     - 12,346 (narrow, release 1.2)
   * - :doc:`16 fast grade <2026-12-21-16-fast-grade>`
     - ``f135062``
     - sign-off of grade fast at 909 ps (every check but ``record``, which a ``--record`` run then wrote); five layouts before it tried the tile link's clock, its port nets and its hold target
     - +18.8 (909 ps)
     - 0
     - +10.8 (fast corner)
     - 0
     - 0
     - 12,481 (grade fast)
   * - :doc:`17 release 1.3 <2026-12-22-17-release>`
     - ``642730f``
     - releases 1.1 and 1.2 of both revisions and grade fast from a clean clone with the release bars; SIGNOFF PASS for all five configurations, 36 of 36 own steps; releases 1.1 and 1.2 byte for byte as run 14, the grade as run 16
     - +49.3 (base), +59.9 (narrow), release 1.2; +18.8 (grade fast, 909 ps)
     - 0
     - +11.1 (base), +11.9 (narrow), +10.8 (grade fast), fast corner
     - 0
     - 0
     - 12,429 (base), 12,346 (narrow), 12,481 (grade fast)
   * - :doc:`18 release 2.0 bench <2026-12-22-18-bench-2.0>`
     - ``ffbacd3``
     - bench only, on release 1.3's RTL: 10 of 12 runs pass at 1.0 ns and at exactly 0.909 ns, ``fnc1`` and ``core_reset`` fail on the GS1-128 mark as expected; mutant 16 not caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`19 survivor proofs <2026-12-22-19-survivor-proofs>`
     - ``a3f4a7b``
     - mutant proofs only, no layout: draw 7 proved equal at the lane fetch ports by k-induction under the arbiter's, crossbar's and sequencer's rules; draw 90 differs at the Code 39 decoder's ports (48-cycle trace) and is proved only with an unspecified tile gap; the equivalence checker gave no answer on either
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`20 products <2026-12-22-20-products>`
     - ``51ac337``
     - three products laid out from release 2.0's RTL (flow final report): clock tree LVT at skew 40 (grade SLVT trunk), SRAM tap buffers, link input forks split and held before global-route repair, hold credit 16
     - +32.9 / +29.1 / +16.3 (flow)
     - 0
     - +9.0 / +7.2 / +4.7 FF (flow)
     - 0
     - not run
     - n/a
   * - :doc:`21 figures <2026-12-22-21-figures>`
     - ``6f5b4df``
     - run 20's layouts rebuilt byte for byte; base bench, coverage and mutants passed (survivors 7, 17, 21, 90, 98, 103); narrow and grade figure runs passed and recorded; no whole sign-off and no release run
     - +36.6 / +38.1 / +17.6 (sign-off)
     - 0
     - +6.0 / +4.8 / +6.3 FF (sign-off)
     - 0
     - not run
     - 12,460 / 12,215 / 12,368
   * - :doc:`22 release <2026-12-22-22-release>`
     - ``2e12300``
     - ``make release-signoff`` in a clean clone: SIGNOFF PASS under the release bars for base, narrow and grade fast (30 checks each), 22 of 22 steps in 83 minutes; DEFs of run 20 byte for byte
     - +36.6 / +38.1 / +17.6 (sign-off)
     - 0
     - +6.0 / +4.8 / +6.3 FF (sign-off)
     - 0
     - 0 (sampled windows)
     - 12,460 / 12,215 / 12,368
   * - :doc:`23 mends <2026-12-23-23-mends>`
     - ``b1f9091``
     - RTL mends (link enable, RESTART under a new configuration, ``res_valid`` in reset, Code 128 FNC4) with bench cases that fail before them; three products laid out anew, root pad moved (base one, grade none); a whole sign-off run of each with ``--record``: SIGNOFF PASS, 29 passed each
     - +63.8 / +50.6 / +9.1 (sign-off)
     - 0
     - +8.2 / +11.9 / +9.5 FF (sign-off)
     - 0
     - 0 (sampled windows)
     - 12,420 / 12,207 / 12,356
   * - :doc:`24 release <2026-12-23-24-release>`
     - ``b1f9091``
     - ``make release-signoff`` in a clean clone: SIGNOFF PASS under the release bars for base, narrow and grade fast (30 checks each), 22 of 22 steps in 89 minutes; DEFs of run 23 byte for byte
     - +63.8 / +50.6 / +9.1 (sign-off)
     - 0
     - +8.2 / +11.9 / +9.5 FF (sign-off)
     - 0
     - 0 (sampled windows)
     - 12,420 / 12,207 / 12,356
