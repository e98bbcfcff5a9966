Run 11: spare cells, placed with the logic
==========================================

Run 10 left the narrow revision at 55.35% utilization, below its band of 55.5% to 56.5%, because release
1.1 needs 1,100 to 1,200 fewer hold buffers than release 1.0 and the outline is fixed. This run put the
free room to use for spare cells for metal-only changes (``3e334a4``, ``flow/spares.tcl``): 144 groups,
the same in both revisions, each a tie-low cell and eight gates (two inverters, NAND2, NOR2, AOI22,
OAI22, AO22, a buffer) with their inputs held at 0 and their outputs open, 147 um2 in all, marked
dont_touch. Each group was added before global placement at a point of a grid over the core and left
to the placer. The netlist and every other input were those of run 10.

Both revisions were laid out at commit ``801c784`` and judged by the sign-off command with
``--record --only size,structure,equiv,frozen,placement,routing,slack,power,goals,clocks,electrical,macros,grid``
(the narrow revision with ``frozen``), which wrote the figures of commit ``83b9672`` into
``runs/signoff.csv``. Every check that ran passed. ``goals`` failed only on the two figures that this
partial run does not measure (the IR drop and the cycles per lane line), and its utilization items
passed. A first sign-off of these layouts was cut off by a restart of the machine; the layouts were
rebuilt from the same commit and came out identical to the first ones, byte for byte.

==============================================  ====================  ====================
Figure (sign-off, partial)                      Base                  Narrow
==============================================  ====================  ====================
Setup slack, func, SS / FF                      +37.2 / +166.8 ps     +32.0 / +160.8 ps
Hold slack, func, SS / FF                       +16.1 / +10.0 ps      +21.1 / +8.9 ps
Port-register skew, ``clk``                     10.6 ps               10.4 ps
Workload power                                  32.6 mW               32.7 mW
Utilization (sign-off)                          50.33%                55.91%
Routed wire                                     394.8 mm              479.2 mm
==============================================  ====================  ====================

The picture of the base showed where the groups went, and the DEF confirms it: all 144 groups stood
west of x = 75 um, 143 of them west of x = 50 um, in the free room between the core's west edge and
the logic. The groups have no wire to any other cell, so the placer's density force alone moved them,
and it moved them to the emptiest part of the core. A metal-only change in the east half of the block
would have had its nearest spare gates 150 um or more away. The worst setup path at SS stayed the tile
link input in both revisions (``tile_first`` into ``u_tile_rx.link_open``), 9 ps worse in the base than
in run 10.

Run 12 fixes each group at its grid point, legal on the row there and clear of its taps, and lays both
revisions out again.
