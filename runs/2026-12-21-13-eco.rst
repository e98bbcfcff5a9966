Run 13: release 1.2 as a metal-only ECO of both revisions, and the base ECO's sign-off
======================================================================================

Release 1.2 reports a Code 128 FNC1 after the first value as GS (0x1D). The RTL change is
``eco/rtl.patch``, applied to a copy of the frozen tree under ``build/eco/src`` and synthesized with the
frozen synthesis script (``make eco-synth``). This run builds the ECO of each revision on its routed
release 1.1 database (final DEFs MD5 ``9611dc16`` and ``edb4cd16``, those of run 12) with the stages of
commits ``7cf8041`` and ``34c3a13``, and judges it with the ECO's own reports and, for the base, a whole
sign-off run of ``signoff/bcr_engine_eco.toml`` with ``--record`` at commit ``064b398``. The narrow
ECO's sign-off is run 14's. The figures below were made again on the same databases at commit
``dbb9e90``, which changed only the proof's control; the ECO layouts are those of ``064b398``.

Edit points
-----------

``scripts/eco_points.py`` simulates the release 1.1 netlist on random inputs and finds, by their value
signatures, the nets that carry each decoder's interpretation of a value: the commit of an interpreted
value (``commit``), the one-character add to the text (``raw_added0``) and the seven bits of the
character it writes (``char_first0`` to ``char_first6``). The register-by-register comparison of the
release 1.1 netlist with the synthesized patched RTL (DR-12) names the text, the length, ``active`` and
``last_value`` as the registers whose next state differs; all are fed by these nets. The base's
``points.log``::

    decoder 0 commit       _023920_ (driven by _064400_, 1 matching nets)
    decoder 0 raw_added0   _023931_ (driven by _064411_, 1 matching nets)
    decoder 0 char_first2  _024040_ (driven by _064519_, 2 matching nets)
    decoder 1 commit       _024176_ (driven by _064654_, 1 matching nets)
    decoder 1 raw_added0   _024151_ (driven by _064630_, 1 matching nets)

The points have the same names in both revisions, which share one netlist.

Edits and spare gates
---------------------

``flow/eco_edits.tcl`` builds ``fnc1 = (last_value == 102) & (char_count != 1)`` from the Q outputs of
the registers' inverted nets, ORs it into ``raw_added0`` (an AO22 as OR2), sets bits 0, 2, 3 and 4 of the
first character to 1 (0x1D, an AO22 each, from a BUFx4 copy of ``fnc1`` so that one net does not carry
ten loads) and clears bits 1 and 6 (a NAND2 and an INV each). Since ``raw_added0`` and the character
bits sit ahead of every register's enable and synchronous reset, the length, ``active`` and the text
take the change through their own logic. Each gate comes from the spare group nearest its input drivers;
a group's gate that serves another function in an alternate way costs 15 um in the choice. 23 gates per
decoder, 46 per revision, of the 144 groups' 1,296 spare cells:

========  ==========  ================================  ===================
Revision  Decoder     Spare groups used                 Nets touched
========  ==========  ================================  ===================
Base      0           60, 61, 62, 75, 76, 90            98 (both decoders)
Base      1           58, 59, 72, 73, 74, 87
Narrow    0           66, 79, 80, 81, 94, 95, 109, 110  101 (both decoders)
Narrow    1           29, 30, 40, 41, 51, 62, 63
========  ==========  ================================  ===================

No cell is added, removed, moved or resized: the script rewires instances that it finds by name in the
database, clears their ``dont_touch`` for the edit and sets it again.

The proof and its control
-------------------------

The edited netlist is proved equal to the synthesized patched RTL before routing, register by register
in strict mode with scan held off (``make eco-proof``), in 7 to 8 s per revision::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...

The same job on release 1.1's unedited netlist (``make eco-proof-control``) must fail, and did, for both
revisions, naming the text registers of the Code 128 decoders first (123 points that differ found in the
base, 129 in the narrow revision, before the checker stopped)::

    diagnosis: points that differ, with registers paired by name or behaviour (123): g_direction[1].u_dec_code128.text[0]$_DFFE_PP_:data, ...
    Verdict: NOT-EQUIVALENT (exit 1)

Routing
-------

The router routed only the touched nets, globally and in detail, from the routed release 1.1 database.
The base's detailed route went from 4 violations to 0 in three passes, the narrow one's from 1 to 0;
both ended with no antenna violation (``Found 0 net violations``). GDS and the final reports are the
stock flow's stages, run on the ECO database as the flow variant ``REVISION_eco``.

Timing through the edit points
------------------------------

``make eco-timing`` reports the worst slack through each point in the release 1.1 and the ECO layout,
with the flow's parasitics (not the sign-off command's), in ps. The worst point of each revision:

==================================  =============  =============  ==============  ==============
Point, setup at SS                  Base 1.1       Base 1.2       Narrow 1.1      Narrow 1.2
==================================  =============  =============  ==============  ==============
decoder 0 ``commit``                222.6          123.5          176.7           58.9
decoder 0 ``char_first2``           259.1          123.5          224.1           58.9
decoder 0 ``raw_added0``            285.9          173.7          251.2           132.8
decoder 1 ``raw_added0``            280.6          171.6          230.1           118.3
decoder 1 ``commit``                238.3          186.4          159.8           99.0
==================================  =============  =============  ==============  ==============

The least hold slack through the points at the fast corner rose (base 47.9 to 64.0 ps, narrow 59.1 to
76.5 ps), since each edit adds a gate on the paths into the registers. The narrow revision's worst point is the AO22 of decoder 0's
``char_first2`` in group 95, at (204.3, 75.1) um, which the ``commit`` driver at (182.8, 73.7) um reaches
(+58.9 ps, the same path through ``commit``); ``commit`` already had the least slack of decoder 0 there
in release 1.1 (+176.7 ps against +222.6 ps in the base), and the ECO took about 118 ps of it in the
narrow revision and 99 ps in the base. A first design of the edits gave +14.6 ps at that point in the
narrow revision; an AO22 as the OR of ``raw_added0``, a BUFx4 copy of ``fnc1`` for the character bits,
and the choice of each spare by the place of its input drivers gave the +58.9 ps above. Whole-design
setup at SS is unchanged by the ECO in both revisions (the flow's final report: base +49.4 ps, narrow
+58.3 ps).

Picture
-------

``make eco-picture`` (``scripts/eco_picture.tcl``) highlights the decoder 0 ECO nets and the spare
gates on them over the routed layout; the committed copies are ``doc/images/eco_base_decoder0.png`` and
``doc/images/eco_narrow_decoder0.png``. Decoder 0's groups span x = 198 to 229 um and y = 55 to 75 um in
the base (six groups), and x = 177 to 204 um and y = 55 to 85 um in the narrow revision (eight groups);
the highlighted wires join the groups to the decoder's registers on both sides of them.

.. image:: ../doc/images/eco_narrow_decoder0.png

Base ECO sign-off
-----------------

The whole sign-off run of ``signoff/bcr_engine_eco.toml`` at ``064b398`` with ``--record`` gave
``SIGNOFF PASS bcr_engine_eco: 29 passed``, with goals ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` all 0 and ``nets_rerouted`` 99 recorded. Its figures, which
``runs/signoff.csv`` keeps (rows ``bcr_engine_eco``), against run 12's base:

==============================  ===============  ===============
Figure (sign-off)               Base 1.1         Base 1.2 (ECO)
==============================  ===============  ===============
Setup slack, SS                 +49.4 ps         +49.3 ps
Hold slack, FF                  +11.1 ps         +11.1 ps
Workload power                  32.49 mW         32.49 mW
Routed wire                     395.4 mm         396.5 mm
Cells at synthesis              56,174           56,615
==============================  ===============  ===============

The cells at synthesis are those of the patched RTL's own synthesis, which the ``equiv`` check proves
the layout equal to; the layout holds release 1.1's cells. The run's own reports were in a build folder
that did not survive the session, so only the CSV rows and the figures above remain; run 14 repeats
the run from a clean clone.
