Floorplan, power and clocking
=============================

The engine is laid out as one flat rectangle of 1.6:1, long east-west. Tiles come in at the north edge,
results leave at the east edge, and the bus, clocks, resets and scan enter from the south. The eleven
SRAMs stand in two rows, the tile banks under the north edge and the edge lists and the vote table on the
south edge, and the placer fills the band between them with the crossbar, the lanes and the decoders.
The narrow revision cuts the east strip off this floorplan. Every macro and every north and south pin
lies west of the cut in both revisions, so only the east pins, the placement and the clock tree change.
The figures are those of the base revision in run 05, at the slow corner unless a table says otherwise.

Outline
-------

We size the core so that the routed cells and macros fill half of it. The cells at global placement grow
by what the clock tree, the hold buffers and the repair add, 15% in run 03 (10,857 to 12,527 um2).

=========================================================  ========
Area                                                       um2
=========================================================  ========
Standard cells and taps at global placement                10,860
Clock tree, hold buffers and repair (15%)                  1,629
SRAMs (eight tile banks, two edge lists, the vote table)   7,876
Routed cells and macros                                    20,365
Core at 50% utilization                                    40,730
=========================================================  ========

The core is rounded to whole sites (0.054 um) and rows (0.27 um) inside a margin of four rows (1.08 um),
and 4744 sites by 590 rows give 40,808.8 um2 in a die of 1.6:1. The routed layout of run 05 holds
12,219 um2 of cells, 191 um2 of taps and 7,876 um2 of macros, 49.71% (``make check-layout`` accepts 50%
within half a point).

The narrow revision keeps the rows and the west edge and takes 50/56 of the sites, rounded down to 4235.
The routed area of run 05 would fill 55.7% of that core, and the narrow sign-off holds its own layout to
55.5% to 56.5%.

Release 1.1 keeps both outlines. Its clock gates at the SRAMs and its hold repair at the tile link put
1,100 to 1,200 fewer hold buffers into each revision, and the narrow layout of run 10 fell to 55.35%. The
free room now holds spare cells for metal-only changes (``flow/spares.tcl``): 144 groups, the same in
both revisions, each a tie-low cell and eight gates (two inverters, NAND2, NOR2, AOI22, OAI22, AO22 and a
buffer) with their inputs held at 0 and their outputs open, 147 um2 in all. They are added before global
placement, each group on a point of a 16 by 16 grid over the core clear of the macros, legal on the row
there and clear of its taps, and fixed and marked dont_touch, so that a metal-only change finds a group
near any logic: in run 12 every 25 um column of the base's core holds between 5 and 26 groups. Left to
global placement, the groups, which have no wire to any other cell, all went into the free room west of
the logic (run 11). There is no spare flop, since a flop with a tied clock would stand outside the scan
chains and the register comparison with the RTL. With them the base holds 50.22% and the narrow revision
55.98% (run 12).

========  ===================  ===================  ============  ===========  ===========
Revision  Die (um)             Core (um)            Sites, rows   Core (um2)   Utilization
========  ===================  ===================  ============  ===========  ===========
base      258.336 x 161.460    256.176 x 159.300    4744, 590     40,808.8     50%
narrow    230.850 x 161.460    228.690 x 159.300    4235, 590     36,430.3     56%
========  ===================  ===================  ============  ===========  ===========

Macro placement
---------------

All three SRAM types have their signal pins on the west edge on M4, so a macro placed ``MY`` faces east
and one placed ``R0`` faces west. ``flow/floorplan.tcl`` finds the macros by master and index and places
them from the base core's west edge and from the line at 50/56 of its width (x = 229.808 um), never from
the die, so both revisions have them at the same places (lower-left corners below).

================  ===================  =============  ===========  ==================================  ======
Macros            Master               Size (um)      Orientation  x (um)                              y (um)
================  ===================  =============  ===========  ==================================  ======
Banks 0, 2, 4, 6  ``fakeram_256x64``   16.72 x 42.00  ``MY``       8.046, 65.178, 122.310, 179.442     110.16
Banks 1, 3, 5, 7  ``fakeram_256x64``   16.72 x 42.00  ``R0``       34.452, 91.584, 148.716, 205.848    110.16
Edge list 0       ``fakeram7_256x32``  8.36 x 42.00   ``MY``       137.646                             2.16
Edge list 1       ``fakeram7_256x32``  8.36 x 42.00   ``R0``       155.682                             2.16
Vote table        ``fakeram7_64x256``  33.25 x 46.80  ``R0``       196.506                             2.16
================  ===================  =============  ===========  ==================================  ======

The tile banks stand in one row under the north edge because the beat enters there. The tile receiver
registers it in the rows above the banks and writes it one cycle later into one of the eight banks, so
the beat fans out along that edge alone. The banks come in four mirrored pairs whose pins face a shared
channel of 9.72 um, which gives the pins routing room and takes their drivers and the hold buffers of the
SRAM inputs. Four pairs of 43.16 um leave 56.1 um of the narrow width, shared out as four gaps of
13.99 um with half a gap at the west end, so the last bank ends 7.2 um inside the narrow core. The y of
every macro is a multiple of 2.16 um, where the 0.27 um rows and the 0.048 um M4 tracks meet, so its pins
land on tracks and its edges on row boundaries. The bank row must leave at least 6.48 um of rows under
the north edge for the tile link's input and skid registers, so it starts at 110.16 um and leaves 8.22 um.

Each read cycle, up to 512 bits leave the bank row and cross the band below it to the lanes. The bank
arbiter sits in that band, and its one-cycle loop is the tightest path of the design (see the bank
arbiter's section). In the base layout the placer puts the lanes and the crossbar under the western banks
and the decoders east of them.

The edge lists face each other across a channel of 9.72 um on the south edge, between the lanes and the
decoders that they serve. The vote table stands in the south-east corner of the narrow outline with its
pins facing west, where the vote unit's logic has 32.4 um between it and the second edge list. It is
placed there because the result transmitter works at the east edge, and because no macro may lie in the
strip. Its x is rounded down to the site grid, so it ends 14 nm inside the narrow core.

Every macro carries a placement halo of 2 um, and the rows are cut 2 um around it. A soft placement
blockage covers each of the five channels. It keeps the placer's random logic out, while buffers and
legalized cells may still go there.

Pins
----

========================================  =====  =====  ======  ===============================================
Pins                                      Count  Edge   Layer   Placement
========================================  =====  =====  ======  ===============================================
``tile_*``                                85     north  M5      x = 9.08 to 218.80 um, 2.50 um apart
``hclk``, ``hresetn``, AHB-Lite, ``irq``  89     south  M5      x = 7.07 to 104.03 um, 1.10 um apart
``rst_n``, ``clk``                        2      south  M5      x = 120.01 and 122.32 um
``scan_*``                                18     south  M5      x = 131.44 to 218.80 um, 5.14 um apart
``res_*``                                 68     east   M4, M6  y = 12.0 to 92.4 um in port order, 1.2 um apart
========================================  =====  =====  ======  ===============================================

North and south pins are on M5, which runs vertically, and the east pins on the horizontal M4 and M6. Each
group spans a share of the narrow width measured on the base core (the bus pins end at 0.45 of it), and
the last north and south pins stand 11 um west of the 50/56 line. Each pin then moves to its nearest
track. The easternmost lie at x = 218.80 um, 12.05 um inside the narrow die, and every north and south pin
has the same place and layer in both revisions. The bus pins sit under the register file.

The east pins run in port order from the south (``res_valid``, ``res_ready``, ``res_first``, ``res_last``,
then ``res_data[63]`` down to ``res_data[0]``), alternating M4 and M6 from M4, so pins on one layer are
2.4 um apart. They keep their heights and layers in both revisions and move with the east edge, from
x = 258.336 um to x = 230.850 um.

Power grid
----------

================  ==========  ===========  ==========  ============================================
Layer             Direction   Width (um)   Pitch (um)  Joins
================  ==========  ===========  ==========  ============================================
M1, M2 rails      along rows  0.018        0.54        each other, and M2 to M5
M5 straps         vertical    0.12         5.4         M2, the SRAMs' M4 supply pins, M6
M6 straps         horizontal  0.288        5.4         M5, M7
M7 straps         vertical    0.544        10.8        M6, M8 (V6 cuts at 0.34 x 0.08 um)
M8 mesh           horizontal  1.6          10.8        M7, M9 (V7 cuts at 0.08 um)
M9 mesh, pins     vertical    1.6          21.6        M8 (V8 cuts at 0.114 um), the supply pins
================  ==========  ===========  ==========  ============================================

The pitch is that of a VDD and VSS pair. The M5 and M6 straps run over the cells and the SRAMs alike, and
a grid of its own joins each SRAM's M4 supply pins to M5, within a halo of 2 um. Signals are routed on
M2 to M7, and M1 serves only for pin access inside the cells, so M8 and M9 carry nothing but the supplies.

Each strap layer joins only the layers next to it. In run 04 via stacks from M5 to M8 left M6 pads wider
than the 640 nm that M6 allows, and M7 pads that did not enclose their cuts (176 DRC markers), so M7
straps with set cut pitches took their place. M8 runs at half the M9 pitch because the tile banks draw
their current in one row under the north edge, where their 0.12 um M5 straps (3.9 ohm per um) had run up
to 10.8 um to M8 and VDD dropped 3.83%. Now the bank current reaches M8 within a few microns.

The static IR analysis feeds the grid at the SoC's assumed bump sites, as the integration notes state.
VDD and VSS bumps each stand on a square grid of 43.2 um, on every other M9 strap of their net, and the VSS
grid is shifted by 21.6 um in y. ``scripts/bump_sites.py`` derives the 24 VDD and 18 VSS sites from the
routed DEF. All of them lie inside the narrow outline, so both revisions are fed at the same points.

The power is that of the workload run of the testbench. In release 1.0 the SRAMs took 43.5 mW of the
56.3 mW: the power of their views at the workload's activity, plus the specification's estimate of
1.5 mW for each tile bank and 1.0 mW for each other macro, which the analysis adds to every instance.
Release 1.1 gates the clocks of the tile banks and edge lists, and the SRAMs take 19.7 mW of 32.5 mW,
15 mW of it the estimate. Both parts rest on abstract models, so the drop is an estimate.

======================  =======  ========  ========  ==============
Run, revision           Power    VDD drop  VSS drop  Limit per rail
======================  =======  ========  ========  ==============
05, base (release 1.0)  56.3 mW  2.56%     1.88%     3%
12, base (release 1.1)  32.5 mW  1.49%     1.01%     3% (goal 2.0%)
12, narrow              32.7 mW  1.55%     1.12%     3% (goal 2.0%)
======================  =======  ========  ========  ==============

Clock tree
----------

Each clock gets its own tree from its south pin, built from ``BUFx12``, ``BUFx8`` and ``BUFx4`` with a
``BUFx12`` root. The builder prices clock wires as M5, where the tree mostly runs, because the platform's
default clock wire has 2.7 times the resistance of M5 and overstates the insertion delay. Clock nets are
routed on M4 and above.

The SoC balances each slot to a published insertion: the mean ``clk`` arrival at the block's port
registers, 300.2 ps (SS) and 174.4 ps (FF) for the base slot and 289.3 ps and 168.2 ps for the narrow
slot, and a product must land within 20 ps of its slot's figures. The builder chooses the tree's depth
itself, so in release 2.0 the insertion is set explicitly. The tree is built short, and
``CLOCK_ROOT_PAD`` buffers (``BUFx4``, about 25 ps each at SS and 14 ps at FF) go between the ``clk``
port and the tree's root, so that every sink moves alike and the skew stays as built. In releases 1.1
to 1.3 the bound on skew was 25 ps. The builder keeps about 46 ps back for what legalizing and routing
add, and against a bound of 25 ps that reserve made it balance release 2.0's netlist with two more
levels, 30 to 44 ps later than the slots allow (run 20). The 1.0 GHz products therefore build an LVT
tree with a bound of 40 ps, and the base takes no pad and the narrow revision one. At 0.909 ns the
skew of that tree put hold buffers into the tile link, so the grade keeps the bound of 25 ps with an
SLVT trunk (``-tree_buf`` and ``-root_buf``), which keeps the tree as short, and takes one pad.

Since release 1.1 each tile bank and edge list is clocked through a clock gate in its wrapper
(``ICGx4_ASAP7_75t_L``, enabled by the wrapper's registered enable, ``scan_en`` as test enable), which
drives only the macro's clock pin. The builder would balance the SRAM clocks on branches apart from the
registers that feed and read them, and every SRAM input would pay for the difference in hold buffers, so
they are set aside before the tree is built: the gate's clock input for the ten gated macros, the clock
pin itself for the vote SRAM, which stays on the vote unit's gated clock. Once the tree stands, each
gate is placed beside its macro's clock pin, and the vote SRAM gets a buffer of its own there. The gate's
or buffer's clock input is tapped at the input of the leaf buffer nearest to the macro, or at the input
of a buffer one or two levels further up, each level a buffer delay earlier. The flow takes the earliest
level that puts the macro's clock within 25 ps before and 20 ps after the mean clock arrival of the
registers that feed and read it, by the placement estimate, because every picosecond that the macro is
clocked ahead of its input registers is one less of hold to buffer at its inputs, while the inputs'
setup has most of a cycle. Where no level fits, because a step of the tree is wider than the window,
the level that comes too early is tried once more through a buffer of its own ahead of the gate
(``clkbuf_tap_N``), and that is kept if it fits. The routed clock pins came 4 to 8 ps later against their registers than that
estimate. In run 03 the pins hung straight on a leaf, and each 25 fF pin delayed its leaf by 47.6 ps and
left 18,860 hold misses.

``make check-layout`` measured the tree of run 12 (base) on the extracted layout, and reports each SRAM
clock pin beside the registers around it. At the slow corner the seven macros tapped one or two
levels above their leaf lie 11 to 19 ps ahead of their registers' mean, and the four tapped at the leaf
(the edge lists and tile banks 4 and 5) 21 to 24 ps after it, with a clock transition of 62 to 64 ps (the SRAM Liberty
characterizes up to 227 ps). At the fast corner every offset lies between -14.7 and +10.2 ps. The levels
that a gate can tap lie a buffer delay apart, about 45 ps at the slow corner, which is more than the
window of 45 ps that the script aims at, so a macro whose registers' mean falls between two levels lands
near an edge of the window, and on the late side its inputs need more hold buffers (132 at each of tile
banks 4 and 5, against 55 to 101 at the others). The tree has 2,624 buffers for the 16,689 sinks (2,459
in release 1.0, 2,791 in run 10).

========  ======  ===========  ===================  ============  ======================
Clock     Corner  Sinks        Mean insertion (ps)  Largest (ps)  Skew at registers (ps)
========  ======  ===========  ===================  ============  ======================
``clk``   slow    16,689 + 11  300.1                324.8         33.8
``clk``   fast    16,689 + 11  172.8                185.0         22.6
``hclk``  slow    235          124.9                126.6         3.4
``hclk``  fast    235          72.7                 74.8          3.9
========  ======  ===========  ===================  ============  ======================

Port budgets
~~~~~~~~~~~~

Each port delay counts from the mean clock arrival at that clock's port registers (``at_mean_arrival``
in the constraints), so the logic outside is taken to be clocked when the block's port registers are.
Once the tree is built, the constraints are read again with propagated clocks and timing is repaired
against it. The SoC's tree must reach the block's ``clk`` pin earlier than the localizer's and the result
consumer's registers by that mean arrival (300.1 ps at the slow corner in run 12, base).

=================  =====  =====  =======  ======  ===================================
Interface          Edge   Clock  Outside  Inside  Port registers from mean, slow (ps)
=================  =====  =====  =======  ======  ===================================
Tile link          north  clk    650 ps   350 ps  5.2 (98 registers)
Result stream      east   clk    450 ps   550 ps  11.0 (71 registers)
AHB-Lite, ``irq``  south  hclk   1.0 ns   1.5 ns  1.5 (116 registers)
=================  =====  =====  =======  ======  ===================================

The minimum delay of every port is 0. ``tile_ready`` and every result output come straight from a
flip-flop. A port register that is early or late against the mean takes its deviation out of the inside
share or the hold margin, and the sign-off run of run 12 found them within 10.1 ps of their mean (base).

Hold margins
~~~~~~~~~~~~

The constraints carry 8 ps of hold uncertainty, and every hold repair in the flow aims at 15 ps of slack
on top of it (``HOLD_SLACK_MARGIN``), in function and in shift mode. The margin was 10 ps in run 03, where
the extracted layout missed hold by 3.0 ps at the tile banks' write data, and the hold buffers there broke
the slew limit, so slew and capacitance now carry 10% margins.

SRAM inputs lose more, because their last wires run along the macro edge. The narrow revision's bank
address pins lost 14 ps of hold between global routing and the routed extraction, so after global routing
the flow repairs hold once more with 23 ps of hold uncertainty at the SRAM clock pins and removes it
before the constraints are written. This step came after run 05, whose layout met hold by 5.3 ps at the
fast corner without it, and the run record that follows run 05 gives its effect. Timing at the SRAM pins
rests on the SRAMs' typical-only views and is an estimate.


The tile link inputs gain the other way. Their hold at the fast corner reads 9 to 12 ps worse at the
clock tree and after global routing than on the routed extraction, so a repair to the full margin left
them 25 to 40 ps of hold slack once routed (run 09), and on ``tile_first`` and ``tile_valid`` that delay
lies on the paths that decide setup at the slow corner. Since run 10 the hold repairs count the data of
the tile link inputs and ``res_ready`` as arriving 8 ps after the constraints' minimum input delay of 0,
and the net from each such port to its input buffer is held, so that hold buffers go behind the input
buffer on the loads that need them rather than in front of all its loads (``flow/link_inputs.tcl``). The
constraints are read again after each repair, and sign-off times them as written. Runs 10 and 12
give the effect.

Release 2.0 goes further, for all three products (run 20). ``tile_first`` feeds the port register
``u_tile_rx.input_entry[64]`` directly and the beat counter through one gate, and ``tile_valid`` its
control logic behind the gate of the core reset. Before hold repair, a port register that shares its data
net gets a buffer of its own, and the shared nets behind the input buffers of ``tile_first`` and
``tile_valid`` are held with the port nets, so that hold delay for the port register goes behind that
buffer only. The stock repair after global routing now keeps the same rules (``flow/route_prepare.tcl``).
The credit is 16 ps: with 8, the repairs padded the one-gate path into ``link_beat`` for hold that the
routed extraction read 20 ps better, which cost the narrow revision's tile link all but 6 ps of setup.

Both revisions keep the synthesized logic: timing repair sizes and buffers, and swaps no pins and
rebuilds no cones of logic (``SKIP_PIN_SWAP`` = 1), so that the narrow revision's logic is the base's.

Scan
----

Synthesis leaves every register as a ``DFFHQN`` or ``DFFLQN``. After the floorplan each is swapped for the
scan flop of the same size and threshold voltage (``SDFH`` or ``SDFL``), which has only ``QN`` as well,
so the chains invert. After global placement all 16,924 are stitched by place into eight chains.

=======  =========  ================  ===============================================
Chains   Clock      Flops per chain   Order
=======  =========  ================  ===============================================
0 to 6   ``clk``    2,384 or 2,385    seven stripes along x, a serpentine in each
7        ``hclk``   235               one serpentine
=======  =========  ================  ===============================================

The ``clk`` flops are sorted by x and cut into seven equal stripes, so the chains are balanced to one
flop. Within a stripe the chain runs back and forth in bands of 2.7 um (ten rows). Each chain stays on
one clock, so it needs no lockup latch, and the shift-mode hold repair covers its joins. No chain ends on
the first stage of a synchronizer, and the stitch moves the last other flop to the tail. Each tail reaches
``scan_out[i]`` through an AND gate with ``scan_mode`` beside the pin and a buffer, so ``scan_out`` stays
0 in function mode. ``scan_en`` gets a buffer tree and drives the test enable of every clock gate.

``make scan-sim`` traces the chains of a netlist and shifts through all of them in the simulator, and
``make xprop-sim`` requires that no control output of the RTL is unknown once each reset has taken hold,
from an all-unknown start. In run 05 both passed, the first on the final netlist in 9,540 clocks.

Revisions
---------

Both revisions are laid out from the one synthesized netlist, and ``REVISION=narrow`` selects the narrow
outline. Macros and north and south pins keep their places, as above. The narrow revision stitches its
chains in the order that the base revision wrote, and the stitch stops if that order names a flop that
the design lacks or leaves one out. The two revisions thus differ only by the repair's sizes and buffers
and share their test patterns. The placement, the clock tree and the routing are made anew, and the bump
sites and the limits are those of the base.

=======================================  ===================================================================
Check                                    What it holds the narrow revision to
=======================================  ===================================================================
``make compare-pins``                    north and south pins identical to the base in shape, layer and
                                         place, east pins in the same order, layer and height on the new edge
``make REVISION=narrow check-layout``    utilization 56% within half a point, SLVT share, clocks
Sign-off, frozen table                   ports, logic and pin order of the base revision's final DEF
Sign-off, goals                          die 230.850 x 161.460 um, utilization 55.5% to 56.5%
=======================================  ===================================================================

The narrow revision's figures are in the run record that follows run 05, so this chapter gives only its
geometry.

Fast grade
----------

The fast grade, added in release 1.3, is a third product: the RTL of the release (release 2.0's since
that release) synthesized on its own and closed at 1.1 GHz, with ``clk`` at 0.909 ns in function mode at
the slow corner (SS, 0.63 V, 100 C). ``hclk`` stays at 2.5 ns, scan shift at 10 ns, and the
uncertainties at 30 ps (``clk``) and 75 ps (``hclk``) for setup and 8 ps for hold. The grade takes the
narrow revision's place in the SoC, so its die (230.850 x 161.460 um), its macro places and every pin
keep release 1.2's narrow shape, layer and place. On the grade's layout the sign-off's outline goal (a
die of at most 37,274 um2) checks the outline, and its frozen table and ``make compare-release-pins``
compare the pins with release 1.2's narrow layout.

The port budgets stay absolute, and the cut of 91 ps comes out of the block's own share. On the tile
link the localizer drives its beat from an unregistered line-buffer read, which a faster clock does not
shorten, and the result consumer and the AHB master keep their own logic as well.

=================  =====  =====  =======  ===============  ===============
Interface          Edge   Clock  Outside  Inside, 1.0 ns   Inside, 0.909 ns
=================  =====  =====  =======  ===============  ===============
Tile link          north  clk    650 ps   350 ps           259 ps
Result stream      east   clk    450 ps   550 ps           459 ps
AHB-Lite, ``irq``  south  hclk   1.0 ns   1.5 ns           1.5 ns
=================  =====  =====  =======  ===============  ===============

Crossings between ``clk`` and ``hclk`` and the path from ``rst_n`` are bounded to one period of the faster
clock, 0.909 ns (``constraints/bcr_engine_fast_func.sdc``). The synchronizers keep two stages, and their
figures at both clocks are given under Clock-domain crossing in the control chapter.

The SoC balances the block's ``clk`` pin against the localizer and the result consumer by the mean
arrival at the block's port registers, 289.3 ps at the slow corner and 168.2 ps at the fast one in the
narrow revision (run 12, as the integration notes give it). The grade's tree must put its ``clk`` port
registers within 20 ps of these figures, so that the SoC can keep the balance that it has for the narrow
block at a cost of at most 20 ps of its skew budget. ``make check-layout`` on the grade's final layout
measures them, and it also holds the grade to the limit of 35% SLVT among the logic cells.

Each rail may drop 2.0% at most, the block's share of the specification's 3%, so that the SoC's grid
keeps at least 1.0%. The estimate added to each macro scales with the clock, to 1.65 mW for each tile
bank and 1.1 mW for each other macro (16.5 mW in all). The workload power goal is 44 mW, the 40 pJ per
core cycle of releases 1.1 and 1.2 at 1.1 GHz. The sign-off's power and drop checks give these figures on
the grade's layout.

Throughput is counted in cycles and does not change: a lane may take at most 600 cycles per line that it
carries, at the worst orientation. With three lanes a tile takes five lines per lane, so it is read in at
most 3,000 cycles, 2.73 us at 1.1 GHz against 3.0 us at 1.0 GHz.
