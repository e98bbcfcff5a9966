Run 02: first placement with scan
=================================

The first layout run took the full four-lane netlist (63,717 cells, 18,869 registers) through the
floorplan, scan swap, power grid, global placement and scan stitching (``make synth place``, 6 threads,
about 75 s), on a core sized from that netlist (276.0 x 172.5 um die). It decided the floorplan's shape
and the equivalence set-up, and showed that placed timing met with margin before any clock tree.

Figures at global placement, function mode, slow corner, ideal clocks:

==========================  ====================================
Placed standard cells       66,046, of which 1.7% SLVT
Cell area                   12,150 um2, utilization 42.9%
Setup WNS / TNS             +40.5 ps / 0
Hold WNS                    -3.8 ps (no hold repair at this stage)
Scan chains                 7 x 2,662 on ``clk``, 1 x 235 on ``hclk``
==========================  ====================================

The worst paths were all inside RTL modules, none across the die::

    +40.5  u_sequencer.u_line_setup   sine_q[0] -> start_y[18]
    +49.9  g_direction[1].u_dec_code128   total_3[1] -> threshold_4[82]
    +65.8  u_tile_rx   link_closing -> error_count, tile_ready

Two things failed on the way and were fixed in the scripts. The first scan stitch ended chain 7 on the
first stage of the core-reset synchronizer in ``u_cdc``; the floorplan check caught it, and the stitch
now rejects a tail whose input cone reaches another clock's flop. The first equivalence runs between the
RTL and the placed netlist gave no answer within their 1,200 s budget; treating the RTL's X as don't-care
and the clock gates as enables gave EQUIVALENT in 54 s.

Not checked in this run: clock tree, hold repair, shift-mode timing, DRC of the grid's via arrays.
