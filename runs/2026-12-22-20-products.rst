Run 20: release 2.0's three products laid out
=============================================

Release 2.0's RTL (``35802cb``, the GS1-128 mark over release 1.2's function) was synthesized once at
1.0 ns for the base and narrow revisions and once at 0.909 ns for grade ``fast``, and each product was
laid out with the release 1.1 to 1.3 flow first, then with the settings that this run arrived at
(``51ac337``). Every layout ran on eight threads in a work folder of its own, three to four minutes
each, and was judged on the flow's final report and the own layout and clock checks (``make
check-layout``). Two layouts were also timed by the sign-off command (``--only slack``).

Synthesis
---------

The base netlist has 56,723 cells and 16,927 registers. The same synthesis of the tree just before the
mark (release 1.3's function) gives 56,626 cells and 16,924 registers, so the mark costs 97 cells and
three registers: one per Code 128 decoder and one in the vote unit. The grade's synthesis at 0.909 ns
gives 56,841 cells, against 56,673 in release 1.3. The sign-off command counts the base's cells at
synthesis as 56,615 in release 1.3, and its count for release 2.0 is in run 21.

At placement
------------

``make REVISION=NAME classes-placed`` times each placed database (``3_place.odb``) by class, with ideal
clocks, the product's own constraints and placement parasitics. Worst setup at SS:

================================  ============  ============  ===========
Class                             Base          Narrow        Grade fast
================================  ============  ============  ===========
Tile link input                   +13.8 ps      +17.7 ps      -2.0 ps
Bank grant loop, lookup accept    +80.0 ps      +78.7 ps      +123.0 ps
Decoder arithmetic                -24.9 ps      -12.3 ps      +18.2 ps
Clock-gate enables                +113.0 ps     +116.3 ps     +151.6 ps
SRAM reads                        +212.6 ps     +224.5 ps     +230.5 ps
Rest (line setup, line stepper)   -27.7 ps      -20.7 ps      +3.2 ps
================================  ============  ============  ===========

The base and narrow misses are the decoder arithmetic and the line setup's products, which the repair
after the clock tree closes, as in release 1.1. The grade is short only on the tile link, as in release
1.3. No class needed a change of synthesis or placement.

The clock tree
--------------

With the release 1.1 tree settings (LVT buffers, ``-max_skew 25``) every product met the flow's timing
but the grade, and every product missed its insertion window, by the own clock check:

=========  ===================  ===================  ================
Product    ``clk`` port regs,   Reference            Tree
           SS / FF
=========  ===================  ===================  ================
base       329.7 / 193.2 ps     300.2 / 174.4 ps     depth 8 to 10
narrow     333.2 / 195.0 ps     289.3 / 168.2 ps     depth 8 to 10
fast       310.5 / 182.2 ps     289.3 / 168.2 ps     depth 8 to 9
=========  ===================  ===================  ================

Release 1.1's base tree had depth 6 to 8 on the same floorplan and settings. The tree builder reports
that it keeps about 46 ps back for what legalizing and routing add to its skew and that a limit of about
57 ps leaves room (``CTS-0911``). Against 25 ps that reserve made it balance with two more levels on this
netlist. The CTS stage alone (22 s a try) gave these latencies on the base's placement: 347 to 370 ps
at ``-max_skew 25``, 304 to 327 ps at 40, and with an SLVT trunk (``-tree_buf``, ``-root_buf``) 268 to
290 ps at 25. Other cluster sizes and diameters moved it by -36 to +19 ps in no order and were not taken further.

Full layouts:

======================================  ======================  =========  =========  ============  ========
Tree                                    Product, pad            Setup SS   Hold FF    ``clk`` SS/FF  Util.
======================================  ======================  =========  =========  ============  ========
SLVT trunk, skew 25                     base, 0                 +64.3      +12.7      -47.2 / -16.3  50.30%
SLVT trunk, skew 25                     base, 2                 +38.5      +12.7      +3.1 / +12.4   50.28%
SLVT trunk, skew 25                     narrow, 2               +46.0      +10.3      +16.6 / +21.6  55.46%
SLVT trunk, skew 25                     narrow, 1               +1.4       -3.3       -7.5 / +7.6    55.40%
SLVT trunk, skew 25                     fast, 1                 +9.1       +12.6      -14.1 / +2.5   56.07%
LVT, skew 40                            narrow, 1               +35.6      +8.3       -0.6 / +0.3    55.79%
LVT, skew 40, SRAM tap buffers          base, 0                 +32.8      +12.2      -10.8 / -6.1   50.32%
LVT, skew 40, SRAM tap buffers          narrow, 1               +6.2       +9.1       +0.1 / +0.5    55.65%
LVT, skew 40, SRAM tap buffers          fast, 1                 -26.3      +9.6       +1.7 / +3.1    56.31%
======================================  ======================  =========  =========  ============  ========

Setup and hold are the flow's final report in ps, ``clk`` the own check's difference from the reference
in ps, and the pad the number of ``BUFx4`` ahead of the tree's root (``CLOCK_ROOT_PAD``), about 25 ps
each at SS and 14 ps at FF. The SLVT trunk gives the least skew (23 to 25 ps) and the fewest hold
buffers, about 1,900 fewer than the LVT tree in the narrow revision, which takes its utilization below
the 55.5% that its target allows. The LVT tree at 40 ps keeps the narrow revision in its band and lands
both 1.0 GHz products inside their windows. At 0.909 ns its skew of 40 ps put hold buffers into the
tile link (-26.3 ps), so the grade keeps the SLVT trunk at 25 ps. Both trees meet the windows with at
most one pad buffer.

SRAM taps
---------

The LVT tree's steps between levels are wider: the tile banks' clock came +24.9 ps late at the leaf
level and -29.1 ps early one level up, both outside the window of -25 to +20 ps that
``flow/cts_repair.tcl`` allows, and the fallback to the nearest put two tile banks 27.1 ps after their
registers once routed, beyond the 25 ps that release 1.1 holds them to. The tap rule now tries the
level that is too early once more with a buffer of its own ahead of the clock gate (``clkbuf_tap_N``),
and keeps it if that lands inside the window: +0.4 to +4.3 ps for the taps that used it.

The tile link
-------------

The tile link's setup moved by tens of picoseconds from one layout to the next, on the same settings
(+6.2 to +48.7 ps in the narrow revision). Each time the cause was hold buffers on its long paths:

- ``tile_first`` feeds the port register ``u_tile_rx.input_entry[64]`` directly and the beat counter
  through one gate. Hold repair padded the input buffer's output for the port register, and every
  control path paid. Before hold repair, a port register that shares its data net now gets a buffer of
  its own (``link_short_N``), and the shared net is held with the input nets (``flow/link_inputs.tcl``).
- The stock repair after global routing runs before ``flow/route_repair.tcl`` and kept no rule on the
  link inputs: it put ``hold14717`` between ``tile_first`` and its input buffer and ``hold14714`` behind
  ``tile_valid``'s reset gate. ``flow/route_prepare.tcl`` now holds the same nets and counts the same
  hold credit before that repair.
- With the nets held, a credit of 8 ps let the repairs pad ``tile_first``'s one-gate path into
  ``link_beat`` instead, at its D pins and inside the counter's logic: +6.2 ps in the narrow revision and
  -66.9 ps in the base. The routed extraction reads that path's hold 20 ps better than the estimates
  (+23.7 ps with two buffers that it did not need), so all three products now count the link inputs
  16 ps late in hold repair, as the grade did in release 1.3.

=========  ==================================  ========================  ==================
Product    Setting                             Flow, setup SS / hold FF  Sign-off slack
=========  ==================================  ========================  ==================
narrow     forks split, routing prepared,      +29.1 / +7.2 ps           +38.1 / +4.8 ps
           credit 16
fast       the same, SLVT trunk                +16.3 / +4.7 ps           +17.6 / +6.3 ps
base       the same, credit 8                  -66.9 / +12.0 ps          not run
base       credit 16                           +32.9 / +9.0 ps           not run
=========  ==================================  ========================  ==================

The last settings of each product are those of ``51ac337``. Their own checks pass: base utilization
50.30%, ``clk`` 289.1 / 168.2 ps (-11.1 / -6.2 against 300.2 / 174.4); narrow 55.62%, 289.0 / 168.4 ps
(-0.3 / +0.2); grade 56.04%, 275.1 / 170.5 ps (-14.2 / +2.3). SLVT is 1.18%, 1.39% and 4.58% of the logic
cells. The whole sign-off of each product is run 21.

Not checked here
----------------

The signoff runs of this record are slack only. Drop, power, DRC, LVS and the rest of sign-off were
not run on these layouts; run 21 runs them on the committed settings. The layouts with settings that
were not kept were deleted once their figures were read.
