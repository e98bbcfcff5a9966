Run 03: first routed pass of the base revision
==============================================

This run carried the three-lane netlist (56,896 cells, commit ``5ad1ace`` and later RTL up to
``46eb3c6``) from synthesis to GDS with ``make layout`` on 8 threads, in about 4 minutes 15 seconds. The
core was re-sized first: the routed design of the previous pass filled 50.9% of a 39,985 um2 core, so
the core grew to 40,809 um2 (die 258.3 x 161.5 um, 1.6:1) and the routed cells and macros now fill
exactly 50.0%.

==============  ===========  ===========  ======================  ======================
Stage           Cell area    Utilization  Setup WNS slow / fast   Hold WNS slow / fast
==============  ===========  ===========  ======================  ======================
Placement       10,857 um2   45.9%        met (ideal clocks)      -13.6 ps (not repaired)
Clock tree      12,317 um2   49.5%        +6.1 / +144 ps          +32.7 / +15.0 ps
Global route    12,527 um2   50.0%        +28.7 / +159 ps         +33.3 / +15.0 ps
Final           12,527 um2   50.0%        +34.2 / +158 ps         +27.5 / +6.8 ps
==============  ===========  ===========  ======================  ======================

Shift mode at the final stage meets setup by 341 ps (slow) and hold by 6.8 ps (fast). TNS is 0 and no
endpoint fails in any mode or corner. Global routing started with 3,585 overflowed tracks and cleared
them in its congestion iterations; detailed routing ended with no violation.

Clocks on the extracted layout:

=======  ======  ===================  ===========  ===========================
Clock    Corner  Mean insertion (ps)  Range (ps)   Port registers vs mean (ps)
=======  ======  ===================  ===========  ===========================
clk      slow    290                  275 to 309   12.3 at most
clk      fast    170                  161 to 180   6.0 at most
hclk     slow    127                  125 to 129   2.2 at most
=======  ======  ===================  ===========  ===========================

Causes and fixes
----------------

*SRAM clocks and hold.* With the SRAM clock pins hung directly on the nearest leaf of the register
tree, 18,860 endpoints missed hold and repair stopped at its buffer cap (RSZ-0508). The edge-list SRAMs'
clock arrived about 50 ps after their launching flops, because each 25 fF clock pin added 47.6 ps on its
leaf wire. Each SRAM now gets a clock buffer of its own beside its pin, fed like the nearest leaf buffer,
which left about 4,500 endpoints for hold repair.

*Hold margin.* After extraction, hold missed by 3.0 ps at the tile banks' write data, where one INVx6
drives two banks with an 84 ps slew. The hold margin went from 10 to 15 ps.

*Slew.* The BUFx2 hold buffers on the shared write data broke the 320 ps slew limit (332 ps). Design
repair now runs again after the hold repair at global route, with 10% slew and capacitance margins.

*Scan ports.* The first sign-off subset failed ``electrical`` (port_buffers) on ``scan_out[0..7]``,
which came straight from their AND gates. Every ``scan_out`` now gets a buffer, and ``scan_en`` gets a
buffer tree.

The worst setup path is inside ``u_sequencer.u_line_setup`` (``sine_q[0]`` to ``product_x[19]``, 913 ps
of logic with a chain of seven full adders) or inside a Code 128 decoder's modulo sum, at +27 to +48 ps
depending on the run.

Sign-off subsets on this layout
-------------------------------

Each with its own output folder, on the final DEF::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    N/A   antenna      the kit has no antenna rules
    figures: core_area_um2=40809 cell_area_um2=12336 setup_slack_ns=0.036813 hold_slack_ns=0.005935

``clocks`` passed 16 of 16 on the layout before the scan port buffers were added, and was not rerun.
Slack on paths through the SRAMs is an estimate, because their timing views are typical only. The SRAM
macros are empty in the GDS, because the platform ships no layout for them.

Scan shift on the routed netlist
--------------------------------

``make scan-sim NETLIST=build/orfs/results/asap7/bcr_engine/base/6_final.v`` traced and shifted every
chain (16 s)::

    scan shift: chain 6, 2385 flops, 7155 bits compared, 0 wrong
    scan shift: chain 7, 235 flops, 705 bits compared, 0 wrong
    scan shift passed: 8 chains, 9540 clocks

Chains 0 to 6 hold 2,384 or 2,385 ``clk`` flops each, and chain 7 the 235 ``hclk`` flops.
