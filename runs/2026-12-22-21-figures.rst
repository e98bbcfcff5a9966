Run 21: release 2.0's layouts rebuilt, the mutants item and the figure runs
===========================================================================

On a new build folder, ``make REVISION=base layout``, then ``narrow`` and ``fast`` (eight threads
each), rebuilt the three products of ``51ac337`` from synthesis. Each final DEF equals run 20's byte for
byte (md5 base ``8d4916583c0a``, narrow ``6c30d6f9187b``, grade fast ``6aae171dfa7b``).

Sign-off command runs on these layouts (none of them is a sign-off: each left checks out):

- base, ``--only bench,coverage,mutants``: bench 16 of 16 items, coverage 6 of 6, mutants 2 of 2.
  The draw's survivors are the same six sites as release 1.3's, with the same draw numbers: 7 (lane 1's
  grant delay bit), 17 (the resampler valid's lost reset), 21 (the Code 39 clock gate's test enable),
  and control draws 90 (Code 39 candidate tile), 98 (Code 128 ``have_last``) and 103 (I2of5 delay
  ``advance``). The mid-traffic resets of the ``core_reset`` run do not catch draw 17 (run 18); it stays
  listed.
- narrow and grade fast, ``--record --only design,bench,size,placement,routing,power,ir,slack,exceptions,goals,record``,
  then ``--record --only constrained``: every item run passed, and the figures went into
  ``runs/signoff.csv``. The base's rows come from the whole ``--record`` run of the previous build of
  the same DEF, which was cut off after ``drc`` with every item up to there passed; its rows were
  written before that and equal this build's figures where they were rerun.

Figures of the sign-off command, worst mode, slow / fast corner:

=========================  ===================  ===================  ===================
Figure                     Base                 Narrow               Grade fast
=========================  ===================  ===================  ===================
Setup slack                +36.6 ps             +38.1 / +157.1 ps    +17.6 / +108.2 ps
Hold slack                 +6.0 ps (worst)      +23.0 / +4.8 ps      +24.8 / +6.3 ps
Synthesized cells          56,712               56,712               56,830
Workload power             32.3 mW              32.2 mW              36.3 mW
Static drop VDD / VSS      not rerun here       1.55% / 1.08%        1.72% / 1.30%
Utilization (goal)         n/a                  55.62% (55.5-56.5)   n/a
=========================  ===================  ===================  ===================

Release 1.3's sign-off counted 56,615 cells at the base's synthesis and 56,673 at the grade's; the mark
adds 97 and 157. The worst setup path of the 1.0 GHz products and of the grade is the tile link into
``u_tile_rx.link_beat[0]``; the worst hold path at FF is a tile link data input into
``u_tile_rx.input_entry``.

Not run
-------

``make release-signoff`` in a clean clone was not run for release 2.0, and no whole sign-off run of
the narrow revision or the grade was made on these layouts: lock, coverage, mutants (narrow and fast),
gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, corners,
parasitics, clocks, electrical, sdc, rebuilt, levels and faults are open for them. The base's ``bench``,
``coverage``, ``mutants``, ``ir``, ``goals`` and ``record`` items of its whole run were not reached.
Release 2.0 is not signed off.
