Integration notes
=================

These notes are for the team that places ``bcr_engine`` in the SoC. The SoC carries two engines, one per
camera pair, each fed by its own localizer. Ports and registers are described in :doc:`interface`.

Outline and pins
----------------

The block is a rectangle of 1.6:1, long east-west, with the die and core of each revision given in
``flow/config.mk``. The base revision is the full width. The narrow revision keeps the height and 50/56
of the width, and gives the east strip to the neighbouring block.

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

Revisions
---------

Both revisions are laid out from the same synthesized netlist. ``REVISION`` on the make command line
selects one (``base`` by default), for example ``make REVISION=narrow layout``. The narrow core keeps the
base's rows and west edge and holds 50/56 of its 4744 sites, rounded down to 4235 (228.69 um). The same
cells and macros then fill 56% of it once routed.

========  ======================  ==========================  ============  ===================
Revision  Die (um)                Core (um)                   Sites, rows   Utilization, routed
========  ======================  ==========================  ============  ===================
base      0 0 258.336 161.460     1.08 1.08 257.256 160.380   4744, 590     50%
narrow    0 0 230.850 161.460     1.08 1.08 229.770 160.380   4235, 590     56%
========  ======================  ==========================  ============  ===================

Pins and macros are placed from 50/56 of the base core's width in both revisions, so the macros and
the north and south pins have exactly the same positions and layers in both. The east pins are the
same list in both revisions, in port order from the south: ``res_valid``, ``res_ready``, ``res_first``,
``res_last``, then ``res_data[63]`` down to ``res_data[0]``. Each keeps its height and layer, starting at
y = 12.0 um on M4, and lies on the east edge of its die, at x = 258.336 um in the base and 230.850 um in
the narrow revision. ``make compare-pins`` compares the final DEFs of the two revisions and lists every
pin that differs. For the neighbour, the hand-off of each revision carries the east pins in order with
their layers and heights as a generated file, ``bcr_engine_REVISION_RELEASE_east_pins.txt``, which
``flow/handoff_pins.tcl`` writes from the final DEF.

The hand-off views of each revision and release are collected in ``build/handoff/REVISION/RELEASE/``.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous. Every crossing inside the block goes through a
two-flop synchronizer with held data, so the SoC needs no relation between the two. The port budgets
(650 ps outside the block on the tile link, 450 ps on the result stream, 1.0 ns on the AHB and the
other ports) count from the mean arrival of the clock at the block's port registers. The SoC's clock
tree must therefore clock the localizer's, the result consumer's and the AHB master's registers at the
block's clock pin plus the insertion delay below, within its own skew budget. The port registers of each
interface lie within 22 ps of that mean in every product, by the sign-off command's port skew (21.2 ps
in the narrow product, run 23).

Each release builds its own tree, so the SoC's balance of the block's clock pin follows the table of the
release it takes. Release 2.0 keeps each slot's balance: its ``clk`` port registers lie within 20 ps of
the figures that the SoC uses for the slot, 300.2 / 174.4 ps (base) and 289.3 / 168.2 ps (the narrow
slot, which the narrow product and the grade share), at the slow and the fast corner.

========  ======  =================  ===================  ==================  ==================
Product   Corner  ``clk`` port regs  ``clk`` all regs     ``hclk`` port regs  ``hclk`` all regs
========  ======  =================  ===================  ==================  ==================
base      slow    294.6 ps           294.7 ps, skew 33.6  133.1 ps            133.1 ps, skew 15.1
base      fast    172.3 ps           170.6 ps, skew 24.3  76.8 ps             76.8 ps, skew 9.0
narrow    slow    301.7 ps           299.9 ps, skew 45.4  129.2 ps            128.4 ps, skew 17.6
narrow    fast    174.6 ps           172.4 ps, skew 30.3  74.2 ps             73.7 ps, skew 9.9
fast      slow    274.4 ps           272.9 ps, skew 25.4  106.8 ps            106.9 ps, skew 3.2
fast      fast    174.0 ps           170.3 ps, skew 21.8  65.4 ps             65.4 ps, skew 4.2
========  ======  =================  ===================  ==================  ==================

Against the slot's figures, the ``clk`` port registers of release 2.0 land -5.6 / -2.1 ps (base),
+12.4 / +6.4 ps (narrow) and -14.9 / +5.8 ps (grade) at the slow / fast corner. ``hclk`` has no window;
its port registers moved by +8.2 ps (base), +11.3 ps (narrow) and -11.8 ps (grade) at the slow corner
against releases 1.1 to 1.3 (124.9, 117.9 and 118.6 ps).

The figures are mean arrivals after the clock pin, from ``make check-layout`` on the final layouts of
release 2.0's second hand-off (runs 23 and 24). The first hand-off (run 22, commit ``2e12300``) gave
289.1 / 168.2 ps (base), 289.0 / 168.4 ps (narrow) and 275.1 / 170.5 ps (grade). Releases 1.1 to 1.3 gave 300.1 / 174.4 ps (base), 289.3 / 168.2 ps (narrow)
and 295.9 / 171.7 ps (grade) at the ``clk`` port registers (runs 12 and 16); release 1.0 gave 283.3 ps
(base) and 290.2 ps (narrow) at the slow corner (run 07). The SDCs of the hand-off refer each budget to
a register near that mean, and the timing models carry the same delays.

``rst_n`` may be asserted at any time. The block synchronizes both its assertion and its release, so the
localizer and the result consumer see ``tile_ready`` and ``res_valid`` fall at a ``clk`` edge, never in
mid-cycle. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, because the
block uses it directly as the synchronous reset of its ``hclk`` logic.

In scan shift both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, and the eight chains run
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``hclk``
registers. In function mode both scan controls must be tied to 0, and ``scan_out`` is then held at 0.
``scan_in`` is ignored in function mode and may carry any value. The function-mode constraints
therefore time it with a two-cycle setup against the scan flops' SI pins, which ``scan_en`` never
selects there, and the testbench drives it with random values in every function-mode run.
``scan_mode`` also bypasses the core reset synchronizer for test, so it must never rise in function
mode.

Power
-----

The supply pins are on M9, on the straps of the block's M8 and M9 mesh (1.6 um wide, M9 at a pitch of
21.6 um and M8 at 10.8 um). Signals use M1 to M7 only, so M8 and M9 carry nothing but the two supplies.
Below the mesh, M7 straps (0.544 um at 10.8 um) join the M6 straps, which join the M5 straps over the
cells and SRAMs and the M1 and M2 rails. ``flow/pdn.tcl`` builds the grid.

The static IR-drop analysis assumes that the SoC feeds the block from a flip-chip bump array over it, with
VDD and VSS bumps on a square grid of 43.2 um pitch (twice the strap pitch), each bump landing on an M9
strap of its own net. The feed points given to the sign-off run (``[power] sources`` in
``signoff/bcr_engine.toml`` and ``signoff/bcr_engine_narrow.toml``) are those bump sites. Every site of
the base lies inside the narrow outline, so both revisions are fed at the same points. The limit for the
block is 3% of the supply per rail.

The 3% is the specification's limit for the whole path from the bumps to the cells, and the drops of
the two levels add. The SoC's own grid, from the package to the bump sites above, may drop the rest:

=======  ========  ==============  =============  ==============  ==============
Release  Revision  Workload power  Block drop     SoC share, VDD  SoC share, VSS
                                   VDD / VSS
=======  ========  ==============  =============  ==============  ==============
1.0      base      56.3 mW         2.57% / 1.88%  0.43%           1.12%
1.0      narrow    56.5 mW         2.60% / 1.89%  0.40%           1.11%
1.1      base      32.5 mW         1.49% / 1.01%  1.51%           1.99%
1.1      narrow    32.7 mW         1.55% / 1.12%  1.45%           1.88%
1.2      base      32.5 mW         1.49% / 1.01%  1.51%           1.99%
1.2      narrow    32.7 mW         1.55% / 1.12%  1.45%           1.88%
1.3      fast      35.4 mW         1.59% / 1.09%  1.41%           1.91%
2.0      base      32.1 mW         1.80% / 1.34%  1.20%           1.66%
2.0      narrow    32.2 mW         1.54% / 1.14%  1.46%           1.86%
2.0      fast      36.3 mW         1.76% / 1.13%  1.24%           1.87%
=======  ========  ==============  =============  ==============  ==============

All products sit on the same bump sites. With release 2.0 the SoC's grid may drop at most
1.46% of the supply on VDD and 1.86% on VSS with the narrow product, 1.20% and 1.66% with
the base, and 1.24% and 1.87% with the grade, up to the bumps. The figures are the sign-off command's
static analysis in runs 07 (release 1.0), 12 (release 1.1), 14 (release 1.2), 16 (release 1.3) and
23 (release 2.0, second hand-off). A bump map
with other sites or a wider pitch needs a new analysis of the block.

The SRAM power in the analysis is an estimate on abstract models: 1.5 mW for each tile bank and 1.0 mW for
each other macro at 1.0 GHz (15 mW), and 1.65 and 1.1 mW at the grade's 1.1 GHz (16.5 mW), on top of
what the SRAM Liberty gives.

Spare cells
-----------

Every product carries 144 groups of spare cells for metal-only changes on the same grid over the
core, clear of the macros (``flow/spares.tcl``). Each group is ``spare_N_tie`` (``TIELOx1``, its output on
net ``spare_N_low``) and eight gates whose inputs that net holds at 0 and whose outputs are open:
``spare_N_INVx4``, ``spare_N_INVx2``, ``spare_N_NAND2x2``, ``spare_N_NOR2x2``, ``spare_N_AOI22x1``,
``spare_N_OAI22x1``, ``spare_N_AO22x2`` and ``spare_N_BUFx4``, all of the L threshold and marked
dont_touch. There is no spare flip-flop. Release 1.2's ECO used 46 of them in each revision; release
2.0 lays every product out anew, so all 1,152 spare gates of each are free again.

Code 128 strings
----------------

Since release 1.2 every Code 128 FNC1 after the first value of a symbol arrives as the character GS
(0x1D), so that software can split a GS1-128 label into its element strings at each GS. The leading FNC1
gives no character. A GS counts toward the 30 characters, and a label whose string with separators is
longer is not read. Release 1.1 dropped every FNC1.

Release 2.0 also tells software whether a string is GS1-128. Header bit 39 of a result packet, the
GS1-128 mark, is 1 when the symbol's first value after the start character was FNC1, and 0 for every
other Code 128 symbol and every other symbology. Software that reports symbology identifiers gives a
marked Code 128 string as ``]C1`` and an unmarked one as ``]C0``. It must take the mark from the header
and never from a leading GS, because a code set A symbol can start with a literal GS (value 93) and is
not GS1-128. For example:

===================================  ====================  ====  ==========
Symbol                               String                Mark  Identifier
===================================  ====================  ====  ==========
START C FNC1 (01)09506000134352      ``0109506000134352``  1     ``]C1``
START C 10 12 FNC1 20 89             ``1012`` GS ``2089``  0     ``]C0``
START A 93 ``A`` ``B`` (literal GS)  GS ``AB``             0     ``]C0``
===================================  ====================  ====  ==========

Releases 1.x send bit 39 as 0, so software written for them sees the packets it knew. A tile whose
scanlines read the same characters once with and once without a leading FNC1 gives a packet only for a
mark that three scanlines agree on. :doc:`interface` and :doc:`spec/decode` give the rules. Nothing else
at the ports or registers changes.

Grade fast
----------

Grade ``fast`` is the product for the SoC stepping that gives the east strip to the neighbour and runs
its core clock at 1.1 GHz: the narrow outline closed at a ``clk`` period of 0.909 ns (``make
REVISION=fast layout``). It has the function of the base and narrow products and is synthesized from the
same RTL at its own period, so its cells, clock tree and wiring are its own. It takes the narrow slot:
the outline, every signal and supply pin (position, layer and shape) and the east pin file are release
1.2's narrow ones, so the floorplan, the bump sites and the neighbour's pin file stay as they are
(``make compare-release-pins``). ``hclk``, scan shift and every port budget are unchanged; the budgets
stay absolute, so the localizer keeps its 650 ps.

Its clock insertion, drop and power are its own, and the SoC must time and analyse the grade from its own
views. The tree lands the ``clk`` port registers 14.9 ps earlier than the slot's 289.3 ps at the slow
corner and 5.8 ps later than its 168.2 ps at the fast one (the table above), within the 20 ps that the
SoC's balance of the narrow slot allows. The grade draws 36.3 mW on the workload (goal 44 mW at 1.1 GHz)
and drops 1.76% on VDD and 1.13% on VSS, so on the same bump sites the SoC's grid may drop 1.24% on VDD
and 1.87% on VSS (table above). The figures are from run 23. The block's drop limit for the grade is 2.0% per rail, which leaves the SoC at
least 1.0%.

Hand-off views
--------------

``make REVISION=base handoff`` (or ``narrow`` or ``fast``) collects the views of a product in
``build/handoff/REVISION/RELEASE/`` from its final layout, and ``make check-views`` checks them. Every
file is named for the product and the release, which the make variable ``RELEASE`` sets (2.0 for this
tree), so the base views of release 2.0 are ``bcr_engine_base_2.0.*``. Each view carries the same words,
``bcr_engine base release 2.0``, in its header as well: in the first comment line of the LEF, the SDCs
and the east pin list, in a ``//`` line on top of the netlist and the SPEF, in the ``comment`` attribute
of each Liberty library, and as the GDS library name. The cell is ``bcr_engine`` in every view, whatever
the product. The grade's constraints and timing models are at 0.909 ns, which its check requires.
``make release-signoff`` builds and checks the views of all three products as release 2.0. Views of
earlier releases come from the commits that released them (README).

In the table, ``NAME`` stands for ``bcr_engine_REVISION_RELEASE``. Each file is its own make target (for
example ``make build/handoff/base/2.0/bcr_engine_base_2.0.lef``), built by the script named in the table, all
of which are in ``flow/``.

============  ==========================  ==========================  =====================================================
View          File                        Built by                    Contents
============  ==========================  ==========================  =====================================================
Layout        ``NAME.gds``                ``handoff_gds.tcl``         the final layout, with the tag as its library name
Abstract      ``NAME.lef``                ``handoff_abstract.tcl``    pins on M4 to M6, supply pins on M9, obstructions per
                                                                      layer
Netlist       ``NAME.v``                  copy                        the final netlist
Parasitics    ``NAME.spef``               copy                        the routed parasitics
Constraints   ``NAME_func.sdc``           ``handoff_sdc.tcl``         function mode: clocks, port budgets, ``scan_en`` and
                                                                      ``scan_mode`` at 0
Constraints   ``NAME_shift.sdc``          ``handoff_sdc.tcl``         scan shift: both clocks at 100 MHz, the tester's port
                                                                      budgets, ``scan_en`` and ``scan_mode`` at 1
Model input   ``NAME_func_model.sdc``,    the mode's SDC              the mode's constraints without the ports' driving
              ``NAME_shift_model.sdc``                                cells, which the model writer would count into every
                                                                      arc
Timing model  ``NAME_func_slow.lib``,     ``handoff_timing.tcl``      function mode at the slow and the fast corner, with
              ``NAME_func_fast.lib``                                  propagated clocks and the routed parasitics
Timing model  ``NAME_shift_slow.lib``,    ``handoff_timing.tcl``      the same in scan shift, with arcs on ``scan_in`` and
              ``NAME_shift_fast.lib``                                 ``scan_out``
East pins     ``NAME_east_pins.txt``      ``handoff_pins.tcl``        the east pins in order, with layer and height, for the
                                                                      neighbour
============  ==========================  ==========================  =====================================================

The SDCs are written from the routed layout with both corners loaded, so each port budget refers to the
clock pin of a register near the mean arrival of its clock, as the constraints in ``constraints/`` ask.
The SoC reads them as they are and needs no helper script. Each timing model is written in a session of
its own with only its corner's libraries loaded, because with both corners loaded the fast model would
get the slow corner's clock-to-output delays and hide hold misses at the top.

In function mode ``scan_out`` is held at 0, so it has no arcs in the function models. The shift models
have the same arcs plus the clock-to-output arcs of ``scan_out``. They keep the setup and hold arcs of the
functional inputs too, because the scan flops' checks at their data pins do not depend on ``scan_en`` in
the cells' Liberty, so the shift models are pessimistic there. The models leave out path exceptions that pass through or end inside the block, such as the
bounds on the crossings between ``clk`` and ``hclk``, so they are slightly pessimistic for those paths.
The SRAM timing views are typical-only, so timing that involves the macros is an estimate.

``make check-views`` requires every view to be present and non-empty, named and tagged for the revision and
release, and the GDS and SPEF to name ``bcr_engine``. It also requires both SDCs to define exactly ``clk``
and ``hclk`` with their mode's case settings, and each model SDC to equal its mode's SDC without the driving
cells. The ports of the LEF, the netlist and the four models must match, every timed input and output must
have arcs, and the fast model's clock-to-output delays, tree delays and minimum periods must lie below 0.9
of the slow model's. The folder holds one release only. A file named for another revision or release
fails the check, so clear the folder when ``RELEASE`` changes.
