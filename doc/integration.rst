Integration notes
=================

These notes are for the team that places ``bcr_engine`` in the SoC. The SoC carries two engines, one per
camera pair, each fed by its own localizer. Ports and registers are described in :doc:`interface`.

Outline and pins
----------------

The block is a rectangle of 1.6:1, long east-west, with the die and core given in ``flow/config.mk``
(``DIE_AREA``, ``CORE_AREA``). The base revision is the full width. The narrow revision keeps the height
and 50/56 of the width, and gives the east strip to the neighbouring block.

=========================  ======  =======  =================================================================
Pins                       Edge    Layer    Placement
=========================  ======  =======  =================================================================
``tile_*``                 north   M5       spread over the narrow width, 10 um or more clear of the strip
``res_*``                  east    M4, M6   port order from the south, alternating M4 and M6, 1.2 um apart
AHB-Lite, ``irq``          south   M5       west part, under the register file
``clk``, ``rst_n``         south   M5       near the middle of the narrow width
``scan_*``                 south   M5       east of the clock, 10 um or more clear of the strip
=========================  ======  =======  =================================================================

North and south pins have the same positions and layers in both revisions. East pins keep their order
and heights and move with the east edge, so the neighbour sees the same order in both. ``flow/pins.tcl``
places them, and the routed DEF gives the exact coordinates.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous. Every crossing inside the block goes through a
two-flop synchronizer with held data, so the SoC needs no relation between the two. The port budgets
count from the mean arrival of the clock at the block's port registers, so the SoC's clock tree should
deliver ``clk`` to the block's clock pin balanced with the localizer's and the result consumer's
registers. The block's own insertion delay is in the run records.

``rst_n`` may be asserted at any time. The block synchronizes both its assertion and its release, so the
localizer and the result consumer see ``tile_ready`` and ``res_valid`` fall at a ``clk`` edge, never in
mid-cycle. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, because the
block uses it directly as the synchronous reset of its ``hclk`` logic.

In scan shift both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, and the eight chains run
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``hclk``
registers. In function mode both scan controls must be 0, and ``scan_out`` is then held at 0.

Power
-----

The supply pins are on M9, on the straps of the block's M8 and M9 mesh (pitch 21.6 um, 1.6 um wide).
Signals use M1 to M7 only, so M8 and M9 above the block are free for the SoC's own power routing.

The static IR-drop analysis assumes that the SoC feeds the block from a flip-chip bump array over it, with
VDD and VSS bumps on a square grid of 43.2 um pitch (twice the strap pitch), each bump landing on an M9
strap of its own net. The feed points given to the sign-off run (``[power] sources`` in
``signoff/bcr_engine.toml``) are those bump sites. The limit for the block is 3% of the supply per rail.
Because the SoC's own grid drops too, its share must be budgeted on top of the block's figure.

The SRAM power in the analysis is an estimate on abstract models: 1.5 mW for each tile bank and 1.0 mW for
each other macro.

Hand-off views
--------------

The Makefile builds the GDS, the final DEF, the netlist and the parasitics of the base revision (see the
README for the targets). The SRAM timing views are typical-only, so timing that involves the macros is an
estimate.
