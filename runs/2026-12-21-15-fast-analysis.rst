Run 15: release 1.2's narrow layout timed at the fast grade's 909 ps
=====================================================================

The fast grade (release 1.3) runs the narrow outline at 1.1 GHz, a clk period of 909 ps instead of
1,000 ps, from a new synthesis of release 1.2's RTL. Before that synthesis, this run times release 1.2's
routed narrow database (``build/orfs/results/asap7/bcr_engine/narrow_eco``, final DEF MD5 ``3ac89816``,
the layout of runs 13 and 14) with the grade's constraints, ``constraints/bcr_engine_fast_func.sdc`` and
``constraints/bcr_engine_fast_shift.sdc``, and sorts the failing endpoints into classes. The layout is
not changed. The parasitics are the flow's own ``6_final.spef``, not the sign-off command's extraction.

The run was made on ``cb2b529``, which holds the grade's constraints, with the script and the make
include as committed after it::

    make FLOW_THREADS=4 fast-analysis

``tools/fast_analysis.mk`` runs ``flow/fast_analysis.tcl`` through the stock flow's ``run`` target, one
session per mode, each with the slow (SS) and fast (FF) corners loaded. The script reads the SPEF of each
corner before the constraints and sets ``::clock_tree_built``, so the clocks are propagated and the port
budgets count from the mean clock arrival at the port registers. It writes into ``build/fast/analysis/``
a table per mode (``func_classes.txt``, ``shift_classes.txt``), every endpoint within the window below
with its class and slack (``*_endpoints.txt``), and the worst path of each class (``*_paths.txt``). Both
sessions took about 8 s together.

Classes
-------

The combinational cells carry flat names, so the rules go by the names of the registers at the two ends
of a path, by the cells on it, and by the kind of check. They are tried in order, and the first that
matches gives the class. Every endpoint within 300 ps of failing setup or 30 ps of failing hold is
classified, not only the failing ones, and one that matches no rule stops the run with exit 1. The
max_delay exceptions come first because their slack is measured against the 909 ps bound, not a clock
edge.

=====  ===================================  ==================================================================
Order  Class                                Rule
=====  ===================================  ==================================================================
1      Crossing                             a max_delay path between clk and hclk
2      Core reset                           a max_delay path from ``rst_n``
3      Tile link input                      starts at a ``tile_*`` input port, or ends at ``tile_ready``
4      Bank grant loop, lane lookup accept  ends at ``u_bank_arbiter.*``, a bank's ``address_q`` or
                                            ``enable_q``, the lane fetch's ``port_*``, ``delay_valid`` or
                                            ``queue_valid``, or the word cache's ``tag``, ``last_user``,
                                            ``busy_entry`` or ``allocated``
5      Decoder arithmetic                   ends in ``g_direction[*].u_dec_*`` (with its front) or a lane's
                                            ``u_quantizer``, through at least one ``FAx1`` or ``HAxp5``
6      Clock gate enable                    ends at the enable of an ICG cell
7      SRAM read                            starts at a ``fakeram*`` macro
8      Rest                                 any other register input with a setup or hold check, or an
                                            output port with an output delay
=====  ===================================  ==================================================================

Rules 4 and 5 skip scan inputs (SI), which end shift paths. A clock gate's enable is matched in rules 4
and 5 by the registers that the gate clocks, found through the buffers of the clock tree. The inferred
gates of the word cache's ``last_user`` registers, for example, take the lookup accept as their enable
and fall in class 4. The table breaks the rest down by module.

Results
-------

Only function mode at SS fails. Setup there, in ps (the slack column is the class's least slack, also
where nothing fails):

======================================  =======  =======  ==========  ==============================================
Class                                   Failing  Worst    TNS         Worst endpoint
======================================  =======  =======  ==========  ==============================================
Crossing, core reset                    0        > +300   0
Tile link input                         12       -31.3    -258.6      ``u_tile_rx.link_beat[1]``
Bank grant loop, lane lookup accept     0        +46.5    0           ``clockgate$_1318/ENA`` (lane 0 word cache)
Decoder arithmetic                      14       -27.9    -135.4      ``g_direction[0].u_dec_code128.threshold_4[124]``
Clock gate enable                       0        +67.8    0           ``clockgate$_344/ENA`` (vote unit)
SRAM read                               0        +201.1   0           ``u_vote.third_line``
Rest, Code 128 decoder 0                56       -32.1    -881.3      ``g_direction[0].u_dec_code128.text[146]``
Rest, line setup                        8        -28.0    -98.7       ``u_sequencer.u_line_setup.product_x[19]``
All endpoints                           90       -32.1    -1,374.1
======================================  =======  =======  ==========  ==============================================

No endpoint fails at FF in setup, or in hold at either corner, in either mode. The least slack of each
class in the other checks, in ps (a blank means none within the window, 300 ps for setup and 30 ps for
hold):

======================================  ===============  ===============  ===============
Class                                   Setup FF, func   Hold SS, both    Hold FF, both
======================================  ===============  ===============  ===============
Tile link input                         +85.3                             +19.8
Bank grant loop, lane lookup accept                                       +21.4
Decoder arithmetic                                                        +18.0
Clock gate enable                       +275.5
Rest                                    +286.7                            +13.0
All endpoints                           +85.3            +34.7            +13.0
======================================  ===============  ===============  ===============

In shift mode the least setup slack is +383.8 ps at SS and +621.7 ps at FF, both on the core reset's
max_delay path from ``rst_n`` through the reset bypass to the enable of
``g_direction[1].u_gate_code39.u_icg``. Hold in shift mode gives the same figures as in function mode,
class by class. No crossing and no ``rst_n`` path fails in either mode.

Worst paths
-----------

The tile link input, from ``func_paths.txt``. The input delay counts from the mean clock arrival at the
port registers (309.9 ps), and the capture clock of ``link_beat[1]`` comes 44.3 ps earlier::

    650.0  959.9 v input external delay
     18.3  980.5 v input1922/Y (BUFx6f_ASAP7_75t_SL)
     41.1 1085.2 ^ _076552_/Y (AO32x2_ASAP7_75t_SL)
     47.2 1143.0 v _076558_/Y (OA33x2_ASAP7_75t_L)
    265.6 1174.6   clock network delay (propagated)
                           -31.3   slack (VIOLATED)

The Code 128 text write of decoder 0 runs from ``char_count[1]`` through the commit driver of run 13 and
the ECO's spare AO22 in group 95, which drives 13 loads, and its buffer::

    140.7  452.9 ^ g_direction[0].u_dec_code128.char_count[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    106.2  804.1 ^ _064400_/Y (AND3x1_ASAP7_75t_L)
     81.3 1035.6 ^ spare_95_AO22x2/Y (AO22x2_ASAP7_75t_L)
     82.1 1117.8 ^ rebuffer3588/Y (BUFx3_ASAP7_75t_L)
                           -32.1   slack (VIOLATED)

The decoder arithmetic is a ripple through 15 ``FAx1`` from ``total_3[2]`` to ``threshold_4[124]`` in
the Code 128 decoder, 789 ps from the register's output to the data input. The line setup's worst path, ``sine_q[1]`` to
``product_x[19]``, is a chain of ``FAx1`` as well, outside the decoders. In class 4, the worst endpoint
is the lookup accept from the stepper's ``step_slot[3]`` to the gate of the word cache's ``last_user``
registers (+46.5 ps). The grant loop proper is well clear, with ``u_bank_arbiter.route_valid[5]`` at
+167.0 ps and a bank's ``address_q`` at +259.8 ps. The worst clock gate enable is the vote unit's hit
search (``u_vote.hits[59]``, 24 cells, mostly AO331 and OA331). The SRAM read is the vote table's output
(239.8 ps after its clock) through four ``FAx1`` into ``u_vote.third_line``.

Check against release 1.2
-------------------------

The same script with release 1.2's function constraints (``ANALYSIS_SDC=constraints/bcr_engine_func.sdc``,
1,000 ps) on the same database, run into a scratch folder, gave a least setup slack of +58.9 ps at SS.
Run 13's timing through the edit points gave the same figure for this path. Every class's least slack moved by exactly 91.0 ps,
as it must with the layout and the port budgets unchanged:

======================================  ==========  ==========
Class, setup at SS                      1,000 ps    909 ps
======================================  ==========  ==========
Tile link input                         +59.7       -31.3
Bank grant loop, lane lookup accept     +137.5      +46.5
Decoder arithmetic                      +63.1       -27.9
Clock gate enable                       +158.8      +67.8
SRAM read                               +292.1      +201.1
Rest                                    +58.9       -32.1
======================================  ==========  ==========

The sign-off figure of release 1.2's narrow revision, +59.9 ps, less 91 ps gives -31.1 ps. The flow's
timing is 1.0 ps below the sign-off figure at 1,000 ps as well.

What it means at 909 ps
-----------------------

Four groups of paths are short by 28 to 32 ps, and everything else meets. The Code 128 text write is
the worst, but 163 ps of it are the ECO's spare gate and buffer. The grade's own synthesis builds the FNC1
logic in place, and in release 1.1's narrow layout the same commit point had +176.7 ps at 1,000 ps
(run 13), so this figure says little about the grade's netlist. The tile link input is a budget
question. The 650 ps input delay leaves 259 ps from the mean arrival, and the link registers clock
44.3 ps early. A capture clock at the mean arrival would gain those 44.3 ps without touching the logic,
at the cost of the paths that these registers launch and of their hold slack (+19.8 ps at FF). The Code 128
threshold arithmetic needs 28 ps from its 15-stage ripple, and the EAN decoder's ``total35_3[18]`` follows
at +0.5 ps, so synthesis must treat both decoders' adders. The line setup's products need 28 ps as well.
The grant loop, the lookup accept (+46.5 ps), the clock gate enables (+67.8 ps), the SRAM reads
(+201.1 ps), the crossings and the core reset all meet with margin. Hold does not depend on the period
and stays at +13.0 ps at FF, against release 1.2's sign-off figure of +11.9 ps.

Not checked
-----------

This is the flow's timing only. No sign-off step ran, so the sign-off command's extraction, its slew,
capacitance and clock checks, and its own slack figures were not applied at 909 ps. The classes say
where the grade's synthesis must look. They do not predict its netlist, whose adders, buffers and clock
tree will differ from this layout's.
