Release 1.0
===========

Release 1.0 of ``bcr_engine`` is two revisions of the block laid out from one netlist, which is
synthesized from the RTL frozen at commit ``d963505``. The base revision has the full outline. The
narrow revision gives the east strip to the neighbouring block and carries the same cells at 56%
utilization. North and south pins have the same positions and layers in both revisions, the macros
stand at the same places, and the east pins keep their order and heights and move with the edge. The
sign-off command's frozen check compares the narrow layout with the base and finds no change of ports,
logic or pin order.

========  =================  ==========  ===========  ================================
Revision  Die (um)           Area (um2)  Utilization  East edge
========  =================  ==========  ===========  ================================
base      258.336 x 161.460  41,711      49.93%       x = 258.336 um
narrow    230.850 x 161.460  37,273      55.65%       x = 230.850 um, strip given away
========  =================  ==========  ===========  ================================

Views
-----

``make REVISION=base handoff`` (or ``REVISION=narrow``) writes the views of a revision into
``build/handoff/REVISION/`` from its final layout, and ``make check-views`` checks them. Every file is
named for the revision and the release and carries ``bcr_engine REVISION release 1.0`` in its header.
The make variable ``RELEASE`` sets the release. In the table, ``NAME`` stands for
``bcr_engine_REVISION_1.0`` and ``MODE`` for ``func`` or ``shift``. The timing models are written one
per mode and corner, a corner a session.

=============  ==============================================  ===============================================
View           File                                            Contents
=============  ==============================================  ===============================================
Layout         ``NAME.gds``                                    the final layout
Abstract       ``NAME.lef``                                    pins on M4 to M6, supplies on M9, obstructions
Netlist        ``NAME.v``                                      the final netlist, with scan
Parasitics     ``NAME.spef``                                   the routed parasitics
Constraints    ``NAME_func.sdc``, ``NAME_shift.sdc``           clocks, port budgets and case settings per mode
Timing models  ``NAME_MODE_slow.lib``, ``NAME_MODE_fast.lib``  one per mode and corner
East pins      ``NAME_east_pins.txt``                          the east pins in order, with layer and height
=============  ==============================================  ===============================================

The integration notes (:doc:`integration`) give what the neighbour and the SoC need from these views:
the pin order, the clock balance that the port budgets assume, the scan controls, the reset rules and
the SoC's share of the IR-drop limit.

Release sign-off
----------------

``make release-signoff`` builds both revisions from a clean clone, runs the sign-off command with its
release bars (no open item allowed) on each, and runs every own check. Run 09 did this at commit
``746ee02``.

Both sign-off runs ended with SIGNOFF PASS under the release bars, and all 12 steps of ``make
signoff`` passed. The figures below are the sign-off command's, with its own extraction and 5% OCV, at
the worst mode of each corner. The run record (``runs/2026-12-21-09-release.rst``) gives the report lines.

========================================================  =======================  =======================
Target (specification)                                    Base                     Narrow
========================================================  =======================  =======================
``clk`` 1.0 GHz, setup slack at SS / FF                   +30.0 / +162.2 ps        +9.2 / +157.3 ps
Hold slack at SS / FF                                     +29.3 / +11.6 ps         +17.1 / +10.5 ps
``hclk`` 400 MHz, scan shift 100 MHz                      met                      met
Port budgets and port-register skew (50 ps)               met, 12.4 ps             met, 8.4 ps 
Static IR drop, 3% per rail, VDD / VSS                    2.57% / 1.88%            2.60% / 1.89%
Utilization, base 50% and narrow 56%                      49.93%                   55.65%
SLVT, at most 35% of cells                                1.69%                    1.64%
Outline, die area at most 41,711 um2                      41,711 um2               37,273 um2
Cycles per lane line, at most 600                         394.6                    394.6
Coverage, lines and branches, 90%                         94.3%, 91.4%             same netlist
Mutants caught, 85% of 30 and 70% of 20                   27 of 30, 17 of 20       same RTL
========================================================  =======================  =======================

Known limitations
-----------------

- The SRAMs have typical-only abstract views. Their timing carries a 10% derate instead of 5%, and their
  power (1.5 mW for each tile bank, 1.0 mW for each other macro) is an estimate, so the SRAM timing and
  the IR-drop figures rest on estimates.
- The timing models leave out the block's internal path exceptions (``-through`` and ``-to``), such as
  the bounds on the crossings between ``clk`` and ``hclk``, so they are slightly pessimistic there. The
  shift models keep the functional inputs' setup and hold arcs.
- The DRC deck of the sign-off command runs on a random sample of the die's windows in each run (89 of
  442 in the base), not on the whole die.
- The IR-drop analysis feeds the block at an assumed bump map (VDD and VSS bumps on a 43.2 um grid over
  the block). The 3% limit covers both levels, so the SoC's own grid up to those bumps may drop at most
  0.40% of the supply on VDD and 1.11% on VSS (:doc:`integration`).
- Six mutants of the sign-off draw survive (lane 1's grant delay bit behind a clock-gate enable, a lost
  reset of a resampler valid, a Code 39 clock gate held open, the Code 39 candidate tile condition, the
  Code 128 ``have_last`` term and the I2of5 delay ``advance`` term). No bench case catches them, and their
  equivalence runs against the frozen RTL gave no proof (run 08), so none is listed as equivalent.
  The bars are met.
- The narrow revision keeps the base's scan chain order, which the frozen check requires, and carries
  19% more signal wire than the base.
