Release notes
=============

Release 2.0: the second RTL revision
------------------------------------

Release 2.0 opens the RTL once and builds all three products (base and narrow at 1.0 GHz, grade
``fast`` at 1.1 GHz) from one tree. Each change comes from a finding or a failing test:

#. Release 1.2 folded in. The FNC1-as-GS change, shipped in releases 1.2 and 1.3 as patches over a
   frozen tree, is now the text of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``. The function does
   not change with it. ``eco/`` and the patched copy leave the tree; releases 1.1 to 1.3 are rebuilt from
   the release 1.3 commit and release 1.0 from its own (README).
#. GS1-128 mark (DR-15). Header bit 39 of a result packet is 1 for a Code 128 string whose first value
   after the start character is FNC1, and 0 in every other packet. Bits 63 to 40 stay 0, and the leading
   FNC1 still gives no character, so a consumer of release 1.x reads bit 39 as 0 and sees the packet it
   knew. The Code 128 decoders pass the mark with the candidate, and the vote table keeps it in the key:
   three scanlines agree only on the same string with the same mark (interface, result stream; decode
   chapter, GS1-128 mark).
#. Bench timing. The engine's testbench places its stimulus and samples from the clock edges that the
   simulator makes, not from the nominal period, so it runs at the exact period of each product, the
   grade's 0.909 ns included, and every design description gives its true period. This closes release
   1.3's listed miss (all 12 runs failed at exactly 0.909 ns).
#. Survivors (DR-22). The resampler valid's lost reset (draw 17 of release 1.3) gets one-cycle core
   resets in mid-traffic inside the ``core_reset`` run, which the real RTL passes and the mutant passes
   too: the stray sample only ends lane 1's next empty line early (run 18). Draw 7 is proved equal at
   the lane fetch's ports under the arbiter's, crossbar's and sequencer's rules, by k-induction, since
   the equivalence checker gave no answer. Draw 90 does change the Code 39 decoder's ports when the next
   tile follows a held beat at once; it is proved equal only with a tile gap that the specification does
   not give, and stays caught by its unit bench and listed (run 19).

No other RTL change went into the first hand-off of release 2.0. The tile link's input path stays as it
is.

Four faults of that hand-off's RTL, each shown at the ports with legal input, are mended in the second
hand-off of release 2.0, which supersedes the first (commit ``2e12300``):

#. Clearing ``CTRL.enable`` while a taken beat 0 waits for a configuration no longer stops the link
   inside the tile. ``start_enable`` leaves the enable out, so the tile is received and decoded, and
   the link then stays closed at the boundary.
#. A RESTART that arrives while a configuration is stale or waiting drops the partial tile, counts the
   protocol error, and waits with the link paused until the configuration applies, so the new tile runs
   under the written values. Before, it ran under the dropped tile's configuration.
#. ``res_valid`` clears on ``rst_early`` or ``rst``. After a one-cycle ``rst_n`` pulse it could offer a
   beat without ``res_first`` at the edge where the core reset.
#. A Code 128 symbol with FNC4 is no longer read. Its characters lie above 127, which a 7-bit result
   can't carry, and the engine reported another string (START B, FNC4, 'Z' gave "Z").

The block bench has a case for each, which fails on the first hand-off's RTL and passes on the second,
within its twelve runs (run 23). The documents now also give derived bounds where they gave estimates
(``tile_ready`` after a reset, the counters' lag, the status after ``hresetn``) and correct the
descriptions of ``RESULT_COUNT``, ``IRQ_STATUS[0]`` and ``OVERFLOW_COUNT[15:0]``. All three products
are laid out anew from the mended RTL.

Releases 1.0 to 1.3 are rebuilt and signed off from the commits that released them (README); the
sections below describe them as they were released, and the commands they name are those of those
commits.

The products
~~~~~~~~~~~~

One synthesis at 1.0 ns serves the base and narrow products, and the grade has its own at 0.909 ns, as
in release 1.3. Each product sits in its release 1.2 outline with every signal and supply pin at its
release 1.2 position, layer and shape, so the SoC's floorplan, bump sites and the neighbour's pin file
stay as they are. The flow is release 1.3's, with three changes that run 20 found necessary
(``runs/2026-12-22-20-products.rst``):

- **Clock tree.** On the new netlists the release 1.1 tree settings (LVT buffers, 25 ps of skew) built
  two more levels and landed the ``clk`` port registers 30 to 44 ps late against the SoC's balance of
  each slot. The 1.0 GHz products take an LVT tree at 40 ps of skew, and the grade an SLVT trunk at
  25 ps, whose smaller skew keeps hold buffers off its tile link; a ``BUFx4`` ahead of the root
  (``CLOCK_ROOT_PAD``) brings the base and narrow products into their windows, and the grade's tree
  lands in its window without one (run 23; the first hand-off had pads in the narrow product and the
  grade).
- **SRAM clock taps.** The LVT tree's levels are further apart, so a tap that lands too early one level
  up may take a buffer of its own ahead of its clock gate (``clkbuf_tap_N``) when that puts it inside
  the window.
- **Tile link inputs.** A port register that shares its data net with other logic gets a buffer of its
  own before hold repair, the link input nets are held before the stock repair after global routing as
  well, and hold repair counts the link inputs 16 ps late, which the routed extraction returns, in all
  three products.

Figures
~~~~~~~

The sign-off command's figures from the release run of the second hand-off (run 24, equal to run
23's), with its own extraction and 5% OCV, at the worst mode of each corner; the own checks' figures
from the same run. Run 22 gives the first hand-off's. Release 1.3's products are
from run 17 (base and narrow are release 1.2's ECO layouts, the grade its own layout).

==============================================  ==================  ==================  ==================  ==================  ==================  ==================
Target (specification, or goal of the release)  Base 1.2            Base 2.0            Narrow 1.2          Narrow 2.0          Grade fast 1.3      Grade fast 2.0
==============================================  ==================  ==================  ==================  ==================  ==================  ==================
``clk`` period at SS                            1.0 ns              1.0 ns              1.0 ns              1.0 ns              0.909 ns            0.909 ns
Setup slack at SS / FF                          +49.3 / +168.7 ps   +63.8 / +183.4 ps   +59.9 / +176.2 ps   +50.6 / +173.1 ps   +18.8 / +110.0 ps   +9.1 / +107.1 ps
Hold slack at SS / FF                           +18.3 / +11.1 ps    +13.4 / +8.2 ps     +34.4 / +11.9 ps    +28.0 / +11.9 ps    +28.8 / +10.8 ps    +29.4 / +9.5 ps
Port-register skew, at most 50 ps (45.5 grade)  9.9 ps              12.5 ps             7.8 ps              21.2 ps             11.3 ps             8.0 ps
Workload power, at most 40 / 44 mW (goal)       32.5 mW             32.1 mW             32.7 mW             32.2 mW             35.4 mW             36.3 mW
Static IR drop VDD / VSS, at most 2.0%          1.49% / 1.01%       1.80% / 1.34%       1.55% / 1.12%       1.54% / 1.14%       1.59% / 1.09%       1.76% / 1.13%
``clk`` port registers, own check, SS / FF      300.2 / 174.4 ps    294.6 / 172.3 ps    289.3 / 168.2 ps    301.7 / 174.6 ps    295.9 / 171.7 ps    274.4 / 174.0 ps
Synthesized cells (sign-off count)              56,615              56,711              56,615              56,711              56,673              56,821
Utilization (own check)                         50.22%              50.20%              55.98%              55.60%              56.35%              56.01%
SLVT share (own check), at most 35%             1.86%               1.99%               2.08%               2.59%               2.03%               5.48%
SRAM input hold buffers (own check)             559                 725                 909                 642                 1,078               534
Routed wire                                     396.5 mm            395.0 mm            464.0 mm            478.6 mm            392.7 mm            389.4 mm
Coverage, lines and branches, 90%               95.0%, 92.4%        95.3%, 92.9%        95.0%, 92.4%        95.3%, 92.9%        95.0%, 92.4%        95.3%, 92.9%
Mutants caught, 85% of 30 and 70% of 20         27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20
Bench runs at the product's exact period        12 of 12            12 of 12            12 of 12            12 of 12            at 0.910 ns only    12 of 12
==============================================  ==================  ==================  ==================  ==================  ==================  ==================

The mark costs 97 cells at the 1.0 GHz synthesis and 157 at the grade's, by the sign-off command's
count; at the base's synthesis it adds three registers, one per Code 128 decoder and one in the vote
unit (run 20). Every product keeps its limits with margin. Setup at SS is 14.5 ps above release 1.2's
in the base, 9.3 ps below it in the narrow product, and 9.7 ps below release 1.3's in the grade, whose
+9.1 ps is the least of the three. The worst setup path of all three products is the tile link, from
``tile_valid`` into ``u_tile_rx.link_open`` or ``u_tile_rx.link_beat[0]``. The least hold slack at FF,
after the 8 ps uncertainty, is 8.2 to 11.9 ps, on a scan input pin of a register (``scan_in[7]`` in
the base, a lane's and the result buffer's chains in the narrow product and the grade). The grade's
SLVT share is 5.48% (release 1.3: 2.03%) against 35% allowed; its clock tree's trunk is SLVT (run 20).
The base's SRAMs took 725 input hold buffers against 559 in release 1.2, with their clock pins -6.8 to
+21.8 ps from their registers' mean at SS (within 25 ps); the narrow product and the grade took fewer
than in releases 1.2 and 1.3. Power moved by at most 0.9 mW from releases 1.2 and 1.3. The base's VDD
drop rose to 1.80%, at a leaf buffer of the clock tree, which stays below its 2.0% goal (run 23).

The sign-off command's mutant draw on the mended RTL keeps six survivors: draws 7, 17 and 21 and control
draws 90, 98 and 103, the sites of run 21, each with its test, proof or reason in the README. Control
draw 98 (Code 128 ``have_last``), which the first hand-off's release run had set aside by the command's
own rule, survives here, and ``make mutant-proofs`` proves it equal to the real decoder at its ports.

Release sign-off
~~~~~~~~~~~~~~~~

``make release-signoff`` in a fresh clone of commit ``b1f9091``, with an empty build folder and beside
the project's locked limits, built the three products from synthesis and gave SIGNOFF PASS under the
sign-off command's release bars for ``bcr_engine``, ``bcr_engine_narrow`` and ``bcr_engine_fast``, 30
checks passed each (run 24, ``runs/2026-12-23-24-release.rst``). All 22 steps of ``make signoff`` passed
in 89 minutes: the three layouts, the three sign-off runs, scan shift through the eight chains and the
four-state run from reset on each final netlist and on the RTL, the layout and clock checks, the pin
comparison of base and narrow, the hand-off views of each product as release 2.0 with their check, the
pins of each product against release 1.2, and the bench at 0.909 ns and 1.0 ns. The final DEFs are run
23's byte for byte, and ``runs/signoff.csv`` holds run 23's figures, which the release run repeated.
The first hand-off's release run (run 22, commit ``2e12300``) passed the same 22 steps in 83 minutes.

Known limitations of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Six mutants survive the release run's draw: draws 7, 17 and 21 and control draws 90, 98 and 103, the
  sites of release 1.3 and run 21. Draws 21 and 90 are caught by unit benches; draws 7, 98 and 103 are proved equal at their
  units' ports, and draw 90 only with a tile gap that the specification does not give; draw 17 passes
  the mid-traffic resets because its stray sample only ends an empty line early (runs 18 and 19).
- The long labels of DR-13 and DR-14 fit no tile and are read by the unit bench at the Code 128
  decoder's ports, not through the whole engine.
- A gate enable or ``ce_in`` of a gated SRAM tied to 1 changes no output of the block (DR-11).
- The SRAM views are typical-only, so SRAM timing and power are estimates, and the timing models leave
  out the block's internal ``-through`` and ``-to`` exceptions.
- The sign-off DRC deck runs on a sample of windows.
- The tile link sets the grade's ceiling: 1.2 GHz needs a register behind the input (plan, "Not in this
  release").

Release 1.3: grade fast
-----------------------

Release 1.3 adds grade ``fast``, the narrow revision closed at 1.1 GHz (``clk`` 0.909 ns at SS, 0.63 V,
100 C) for the SoC stepping that gives the east strip to the neighbour and raises its core clock, so that
a tile is read in at most 2.73 us instead of 3.0 us. It has release 1.2's function: the frozen RTL with
``eco/rtl.patch``, synthesized anew at 0.909 ns with the frozen synthesis script, with no RTL change. It
takes the narrow revision's place in the SoC: the same outline, and every signal and supply pin at the
same position, layer and shape. Releases 1.1 and 1.2 of both revisions are unchanged and still built and
signed off by ``make signoff``.

Why 1.1 GHz
~~~~~~~~~~~

The tile link sets the grade. The localizer's 650 ps is an unregistered line-buffer read that a faster
clock does not shorten, so the port budgets stay the specification's absolute figures (DR-16). At
0.909 ns the grade's tile link keeps +18.8 ps at SS, with 139 ps from the port to ``link_beat``'s D pin
(the input buffer and four SLVT gates) against a capture that sign-off derates 5% early. At
1.2 GHz the same path would miss by about 57 ps, which no sizing, threshold or clock change can give
back; it would take an RTL change, a register behind the input, which is a later release with its own
review.

Method
~~~~~~

Release 1.2's narrow layout was first timed at 0.909 ns with the grade's constraints, and its failing
endpoints sorted by class (run 15). The grade was then synthesized and laid out as its own flow variant
(``flow/config_fast.mk``, run 16): narrow floorplan, grid, bump sites and spare grid, its own eight scan
chains and clock tree, the SRAM clock taps of release 1.1, and the narrow revision's repair. Each idea was
judged on the flow's final report, a layout taking about three minutes. Synthesis at 0.909 ns closed the
decoder arithmetic, the line setup and the Code 128 text write without any remapping of adders, and the
first layout missed only the tile link, by 15.4 ps at sign-off, because the stock repair after global
routing had put a hold buffer between ``tile_first`` and its input buffer. A later ``link_beat`` clock
(one clock buffer, about 30 ps) cost more in hold repair than it gained in setup (-58.9 and -87.5 ps).
What closed it is the hold target of the link inputs: repair counts them 16 ps late instead of 8, which
the routed extraction returns, and the tile link needs no hold buffer. Run 16 gives every attempt.

By class, with the flow's parasitics (``make fast-analysis`` and ``make fast-classes``), setup at SS and
the SLVT share of the cells on the worst paths that come within 100 ps of failing:

=====================================  ============  ============  =============  ==================
Class                                  Narrow 1.2,   Narrow 1.2,   Grade fast,    SLVT, narrow 1.2 /
                                       1.0 ns        0.909 ns      0.909 ns       grade fast
=====================================  ============  ============  =============  ==================
Tile link input                        +59.7 ps      -31.3 ps      +14.5 ps       2.9% / 7.3%
Bank grant loop, lane lookup accept    +137.5 ps     +46.5 ps      +68.2 ps       15.5% / 31.3%
Decoder arithmetic                     +63.1 ps      -27.9 ps      +35.5 ps       24.6% / 23.0%
Clock-gate enables                     +158.8 ps     +67.8 ps      +136.4 ps      67.5% / none
SRAM reads                             +292.1 ps     +201.1 ps     +192.7 ps      none / none
Rest (Code 128 text write, line        +58.9 ps      -32.1 ps      +27.8 ps       27.3% / 31.1%
setup, vote table address)
=====================================  ============  ============  =============  ==================

Run 15 also timed the narrow layout with release 1.2's own constraints at 1.0 ns, which moved every class
by exactly the 91 ps. A class whose paths all keep more than 100 ps has no share. Over the whole design SLVT is 2.03% of the
logic cells in the grade and 2.08% in the narrow revision, by the own layout check, against a limit of
35%.

Figures
~~~~~~~

The sign-off command's figures of the grade, with its own extraction and 5% OCV, at the worst mode of
each corner, against release 1.2's narrow revision (run 14):

==============================================  ====================  ====================
Target (specification, or goal of the grade)    Narrow 1.2            Grade fast
==============================================  ====================  ====================
``clk`` period at SS                            1.0 ns                0.909 ns
Setup slack at SS / FF                          +59.9 / +176.2 ps     +18.8 / +110.0 ps
Hold slack at SS / FF                           +34.4 / +11.9 ps      +28.8 / +10.8 ps
Port-register skew, at most 50 ps               7.8 ps                11.3 ps
Workload power, at most 40 / 44 mW (goal)       32.7 mW               35.4 mW
Static IR drop VDD / VSS, at most 2.0%          1.55% / 1.12%         1.59% / 1.09%
``clk`` port registers, own check, SS / FF      289.3 / 168.2 ps      295.9 / 171.7 ps
Synthesized cells                               56,615                56,673
Logic cells placed (own check)                  74,692                76,444
SLVT share (own check), at most 35%             2.08%                 2.03%
Utilization (own check)                         55.98%                56.35% (at most 60%)
Routed wire                                     464.0 mm              392.7 mm
Coverage, lines and branches, 90%               95.0%, 92.4%          95.0%, 92.4%
Mutants caught, 85% of 30 and 70% of 20         27 of 30, 17 of 20    27 of 30, 17 of 20
==============================================  ====================  ====================

Power rose by 8%, less than the clock's 10%, because the SRAM estimate rose with it but the grade's
logic has 15% less wire. The grade's grid is the narrow revision's, since the drop stayed below 2.0%.
The sign-off ``frozen`` check finds no change of ports, pins, pin order or outline against release 1.2's
narrow layout, and ``make compare-fast-pins`` finds the pins of the DEF, the supply pins of the
abstract and the east pin file identical. The figures are run 16's, which run 17 repeated.

Release sign-off
~~~~~~~~~~~~~~~~

``make release-signoff`` in a fresh clone of commit ``642730f``, with an empty build folder and beside the
project's locked limits, built every layout of releases 1.1 and 1.2 and the grade's, and gave SIGNOFF PASS
under the sign-off command's release bars for all five configurations (run 17). All 36 steps of ``make
signoff`` passed in 116 minutes, among them the grade's scan shift, four-state run, layout and clock
checks, views as release 1.3, pin comparison and bench. The final DEFs of releases 1.1 and 1.2 are run
14's byte for byte, and the grade's is run 16's, so every figure above is also the release run's.

The bench
~~~~~~~~~

The grade runs release 1.2's bench with its clocks in ``fast/design.json``. The bench generates its clock
at 1 ps resolution, so a period of 0.909 ns runs at 0.910 ns, while the bench places its stimulus by the
nominal period. At exactly 0.909 ns the stimulus drifts onto the clock edge and every run fails; at the
0.910 ns that the simulator makes of it all twelve runs pass, as they do at 1.0 ns. The design
description gives 0.910 ns, and ``make fast-bench`` keeps the runs at 0.909 ns as a listed miss, which
fails if any of them starts to pass. Static timing is at 0.909 ns.

Release 1.2
-----------

Release 1.2 of ``bcr_engine`` reports a Code 128 FNC1 after the first value of a symbol as the group
separator GS (0x1D), so that the SoC's software can split a GS1-128 label into its element strings. In
release 1.1 every FNC1 gave no character, and batch 10 ``LOT42`` followed by expiry 17 read as one run,
``10LOT4217...``. The change ships as a metal-only ECO on the routed release 1.1 databases of both
revisions: no cell is added, removed, moved or resized, 46 of the 1,152 spare gates that release 1.1
placed are rewired in each revision, and only the touched nets are routed again. The frozen tree
(RTL at ``c9d95e6``, scripts, bench and case sets) is unchanged and still builds release 1.1.

The rule
~~~~~~~~

An FNC1 that the decoder interprets as a data value, other than the first value after the start
character, adds one character 0x1D, like a one-character value of code set A or B, in code sets A, B and
C and after SHIFT. The first-position FNC1 still gives no character (DR-13), so a label without
separators gives its release 1.1 string. The check character is never interpreted, so a check value of
102 adds nothing (DR-14). Each GS counts toward the 30 characters, and a label whose string with its
separators is longer is not read. Release 1.2 does not mark a string as GS1-128 (DR-15): a leading GS
cannot tell it from a set A symbol that encodes value 93, and a marker would need a header field and an
RTL release. :doc:`spec/decode` gives the rule with examples, :doc:`interface` the consequence for
software.

The ECO
~~~~~~~

- **Patches, not edits of the frozen tree.** ``eco/rtl.patch`` changes ``bcr_dec_code128.sv``;
  ``eco/model.patch``, ``eco/bench.patch`` and ``eco/cases.patch`` change the model, add the bench's
  test ``fnc1`` and its case set, and change only the expected results that FNC1 changes. ``make``
  applies them to a copy under ``build/eco/src``, which ``eco/design.json`` describes for sign-off. The
  copy is synthesized with the frozen synthesis script.
- **Edit list** (DR-12). The register-by-register comparison of the release 1.1 netlist with the
  patched synthesis names the text registers, the length, ``active`` and ``last_value``.
  ``scripts/eco_points.py`` finds, by simulation signatures in the release 1.1 netlist, the nets ahead of
  them that carry the decoder's interpretation of a value (``commit``, ``raw_added0``, the first
  character's seven bits). ``flow/eco_edits.tcl`` builds ``fnc1 = (last_value == 102) & (char_count !=
  1)`` and changes those nets: ``raw_added0`` ORs in ``fnc1``, bits 0, 2, 3 and 4 of the character are set
  and bits 1 and 6 cleared when ``commit`` and ``fnc1`` hold. The registers' own enable and synchronous
  reset logic is untouched, and the condition is gated by ``commit``, as the RTL gates the
  interpretation of a value (DR-14).
- **Spare gates.** 23 per decoder, from the nearest groups to each gate's input drivers:

  ========  ================================  ==========================  ============
  Revision  Decoder 0 groups                  Decoder 1 groups            Nets touched
  ========  ================================  ==========================  ============
  Base      60, 61, 62, 75, 76, 90            58, 59, 72, 73, 74, 87      98
  Narrow    66, 79, 80, 81, 94, 95, 109, 110  29, 30, 40, 41, 51, 62, 63  101
  ========  ================================  ==========================  ============

  Each decoder takes six AO22x2 (the AND that gives ``fnc1``, the OR into ``raw_added0`` and the four
  set bits), four NOR2 and six NAND2 functions (the compares of ``last_value`` with 102 and of
  ``char_count`` with 1, and the two cleared bits; an OAI22x1 with its inputs joined in pairs stands for a NAND2
  three times in the base, where the choice, which charges such an alternate way 15 um, still found it
  nearer than a free NAND2x2), one AOI22x1, five inverters (one of them
  an INVx2 in the base) and one BUFx4, which drives a copy of ``fnc1`` to the character's gates.

- **Proof before routing.** ``make eco-proof`` proves the edited netlist equal to the patched synthesis,
  register by register in strict mode; its control, release 1.1's unedited netlist, is found different at
  the Code 128 text registers (``make eco-proof-control``).
- **Routing.** The router routes only the touched nets, globally and in detail, on the routed release
  1.1 database (``flow/eco_route.tcl``), and the stock flow writes the GDS and final reports as the flow
  variant ``REVISION_eco``. The sign-off configurations ``signoff/bcr_engine_eco.toml`` and
  ``signoff/bcr_engine_narrow_eco.toml`` compare each ECO layout with its release 1.1 database (base
  layers, ports, pins, pin order, outline, clock tree) and hold the goals ``cells_added``,
  ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0.

Tests
~~~~~

The bench patch adds the test ``fnc1`` (``+test=fnc1``) with its case set, short GS1-128 labels that fit
a tile: separators in code sets A, B and C, after a change to set B and after SHIFT, a leading FNC1
alone, a check value of 102 in both directions, and the worst orientation. It changes the expected
results of the existing sets only where FNC1 changes them; no check is removed. The design review's
findings DR-12 to DR-15 each have their cover in :doc:`design_review`. The 30-digit label of DR-13 and
the SSCC of DR-14 are 211 and 222 modules long and fit no 128 x 128 tile, so the unit bench
``tests/unit/fnc1`` (``make eco-unit``) reads them at the Code 128 decoder's ports: 17 cases pass on
the release 1.2 decoder, and the release 1.1 decoder fails the 12 that it reads otherwise.

Release sign-off
~~~~~~~~~~~~~~~~

``make release-signoff`` in a fresh clone of commit ``356ef22``, with an empty build folder and beside
the project's locked limits, built both release 1.1 layouts and both ECO layouts and gave SIGNOFF PASS
under the sign-off command's release bars for all four configurations (run 14). All 28 steps of ``make
signoff`` passed in 103 minutes: the four layouts' scan shift, layout and clock checks, the four-state
simulation of the frozen RTL and of the patched copy, the FNC1 unit bench, the proof's control on both
revisions, the pin comparison of both releases, the hand-off views of both releases and revisions, and
the east pin files of the two releases. The figures are the sign-off command's, with its own extraction
and 5% OCV, at the worst mode of each corner:

==============================================  ==================  ==================  ==================  ==================
Target (specification, or goal of the release)  Base 1.1            Base 1.2            Narrow 1.1          Narrow 1.2
==============================================  ==================  ==================  ==================  ==================
Setup slack at SS / FF                          +49.4 / +167.3 ps   +49.3 / +168.7 ps   +61.9 / +175.9 ps   +59.9 / +176.2 ps
Hold slack at SS / FF                           +18.3 / +11.1 ps    +18.3 / +11.1 ps    +34.4 / +11.9 ps    +34.4 / +11.9 ps
Port-register skew, at most 50 ps               10.1 ps             9.9 ps              7.8 ps              7.8 ps
Workload power, at most 40 mW (goal)            32.5 mW             32.5 mW             32.7 mW             32.7 mW
Static IR drop VDD / VSS, at most 2.0% (goal)   1.49% / 1.01%       1.49% / 1.01%       1.55% / 1.12%       1.55% / 1.12%
Utilization, base 50% and narrow 56%            50.22%              50.22%              55.98%              55.98%
Cells added, removed, moved, resized (goal: 0)  n/a                 0, 0, 0, 0          n/a                 0, 0, 0, 0
Nets rerouted (recorded)                        n/a                 99                  n/a                 106
Routed wire                                     395.4 mm            396.5 mm            462.8 mm            464.0 mm
Coverage, lines and branches, 90%               94.3%, 91.4%        95.0%, 92.4%        94.3%, 91.4%        95.0%, 92.4%
Mutants caught, 85% of 30 and 70% of 20         27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20
==============================================  ==================  ==================  ==================  ==================

The sign-off ``frozen`` check finds no change of base layers, ports, pins, pin order, outline or clock
tree against release 1.1 in either ECO layout. Of the nets rerouted, 98 (base) and 101 (narrow) are
those the ECO script touched; the rest are 1 and 5 nets whose routes the detailed router moved at pins
next to the rewired spares, in the narrow revision the clock leaf net ``clknet_leaf_40_clk`` among them,
whose drop to one pin moved by about 0.1 um. Power and IR drop are release 1.1's to the figures
given (base 32.488 mW in both, narrow 32.666 against 32.665 mW).

The ECO's worst paths are those through the edit points. ``make eco-timing`` gives the worst slack
through each point before and after, with the flow's parasitics (run 13). The worst of each revision,
setup at SS:

=========================  =========  =========  ==========  ==========
Point                      Base 1.1   Base 1.2   Narrow 1.1  Narrow 1.2
=========================  =========  =========  ==========  ==========
decoder 0 ``commit``       +222.6 ps  +123.5 ps  +176.7 ps   +58.9 ps
decoder 0 ``char_first2``  +259.1 ps  +123.5 ps  +224.1 ps   +58.9 ps
decoder 0 ``raw_added0``   +285.9 ps  +173.7 ps  +251.2 ps   +132.8 ps
decoder 1 ``raw_added0``   +280.6 ps  +171.6 ps  +230.1 ps   +118.3 ps
=========================  =========  =========  ==========  ==========

The worst, +58.9 ps in the narrow revision, runs from decoder 0's ``commit`` driver to the AO22 of
``char_first2`` in spare group 95, about 21 um east of it. The least hold slack through the points at
the fast corner rose from +47.9 to +64.0 ps in the base and from +59.1 to +76.5 ps in the narrow
revision. The block's worst setup path is not an ECO path in either revision: in the sign-off run it is
the tile link input ``tile_valid`` to ``u_tile_rx.link_beat[1]`` in both releases, with the same cells
and delays. Its 2.0 ps loss in the narrow revision comes from the clock arrival at which the sign-off
run starts the input's budget, taken at ``u_tile_store.g_bank[2].address_q[6]`` (310.3 ps) in release
1.1 and at ``u_vote.key[113]`` (312.4 ps) in release 1.2.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 below still hold. In addition:

- A GS1-128 string is not marked as such (DR-15); software tells it from the content.
- A label whose string with separators exceeds 30 characters, which release 1.1 read without them, is
  not read.
- The block bench reads only labels that fit a tile; the long labels of DR-13 and DR-14 are read by the
  unit bench at the decoder's ports, not through the whole engine.
- 46 spare gates per revision are used; 1,106 of the 1,152 spare gates remain for later changes.

Release 1.1 stays buildable from this tree: ``make REVISION=base layout`` (and ``narrow``) builds its
layouts from the frozen RTL, and ``make REVISION=base RELEASE=1.1 handoff`` writes its views to
``build/handoff/base/1.1/``. ``signoff/bcr_engine.toml`` and ``signoff/bcr_engine_narrow.toml`` sign it
off, and ``make release-signoff`` runs them beside the release 1.2 configurations.

Release 1.1
-----------

Release 1.1 of ``bcr_engine`` is the block's first power recovery. It gates the clocks of the eight tile
banks and the two edge lists, which took ``clk`` in every cycle, and so brings the workload power from
56.3 mW to 32.5 mW and the static drop from 2.57% to 1.49% of VDD in the base. Both revisions are laid
out again from one new netlist, synthesized from the RTL frozen at commit ``c9d95e6``, with the same
outlines, macro places and pins as release 1.0, and every target of release 1.0 still holds.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- **SRAM clock gates** (``c9d95e6``). In release 1.0 the ten macros' clock pins drew 26.9 mW of the
  SRAM Liberty's 28.5 mW (2.69 pJ a cycle whether ``ce_in`` was 1 or not), while the workload enables a
  bank in 11 to 12% of its cycles and an edge list in 10% (sign-off ``power`` of run 09). Each wrapper
  (``bcr_sram_256x64``, ``bcr_sram_256x32``) now clocks its macro through an ``ICGx4_ASAP7_75t_L``,
  enabled by the wrapper's registered enable, with ``scan_en`` as test enable. The macro samples
  ``ce_in`` at the edge that the gate passes, so every access happens at the same edge as before. The
  vote SRAM stays on the vote unit's gate.
- **SRAM clock taps** (``b6fc323``). Each gate drives only its macro's clock pin, which the tree builder
  does not balance, so the clock script taps each gate's clock input at the level of the tree that puts
  the macro's clock within 25 ps before and 20 ps after its registers' mean (DR-9 of
  :doc:`design_review`).
- **Tile link input hold** (``b6fc323``). The hold repairs count the tile link inputs' data 8 ps later
  than their minimum input delay and put the hold buffers behind the input buffer, where release 1.0 put
  three to five of them in front of it, on the paths that decided setup at the slow corner.
- **One netlist, no logic rebuilt** (``2b0bdc3``). Timing repair only sizes and buffers in both
  revisions, so that the narrow revision's logic stays the base's.
- **Spare cells** (``3e334a4``, ``f3e589c``). 144 groups of a tie cell and eight gates for metal-only
  changes, fixed on a grid over the core. They take the room that the 1,100 to 1,200 fewer hold buffers
  left, and keep the narrow revision in its utilization band.
- **Goals** (``1373393``). Both sign-off configurations set a workload power of at most 40 mW and a static
  drop of at most 2.0% per rail as goals, so that the SoC's grid keeps at least 1.0% of the
  specification's 3%.
- **Views** (``8594cbd``). The hand-off views are named and tagged for release 1.1 by default.

The testbench and the bench's case sets are locked for this release and did not change. The tests
that the release adds are the unit bench of the gated wrappers (``tests/unit/sram_gate``), which counts
the macro's clock pulses and accesses against the enabled cycles and fails on copies with the gate
enable or ``ce_in`` tied to 1, and the SRAM report of the own clock check with its three bad inputs.

Release sign-off
~~~~~~~~~~~~~~~~

``make release-signoff`` ran in a clean clone of commit ``559ef09`` (run 12,
``runs/2026-12-21-12-release.rst``), beside the project's locked limits, which the sign-off command's
``lock`` check compared. Both sign-off runs ended with SIGNOFF PASS under the release bars, with every
goal of the release met, and all 12 steps of ``make signoff`` passed in 52 minutes. The figures are the
sign-off command's, with its own extraction and 5% OCV, at the worst mode of each corner, against
release 1.0 (run 09); utilization and SLVT share are the own layout check's.

===============================================  ==================  ==================  ================  =================
Target (specification, or goal of this release)  Base 1.0            Base 1.1            Narrow 1.0        Narrow 1.1
===============================================  ==================  ==================  ================  =================
Workload power, at most 40 mW (goal)             56.3 mW             32.5 mW             56.5 mW           32.7 mW
Static IR drop VDD / VSS, at most 2.0% (goal)    2.57% / 1.88%       1.49% / 1.01%       2.60% / 1.89%     1.55% / 1.12%
``clk`` 1.0 GHz, setup slack at SS / FF          +30.0 / +162.2 ps   +49.4 / +167.3 ps   +9.2 / +157.3 ps  +61.9 / +175.9 ps
Hold slack at SS / FF                            +29.3 / +11.6 ps    +18.3 / +11.1 ps    +17.1 / +10.5 ps  +34.4 / +11.9 ps
``hclk`` 400 MHz, scan shift 100 MHz             met                 met                 met               met
Port-register skew, at most 50 ps                12.4 ps             10.1 ps             8.4 ps            7.8 ps
Utilization, base 50% and narrow 56%             49.93%              50.22%              55.65%            55.98%
SLVT, at most 35% of cells                       1.69%               1.86%               1.64%             2.08%
Outline, die area at most 41,711 um2             41,711 um2          41,711 um2          37,273 um2        37,273 um2
Cycles per lane line, at most 600                394.6               394.6               394.6             394.6
Coverage, lines and branches, 90%                94.3%, 91.4%        94.3%, 91.4%        same netlist      same netlist
Mutants caught, 85% of 30 and 70% of 20          27 of 30, 17 of 20  27 of 30, 17 of 20  same RTL          same RTL
Cells at synthesis                               56,706              56,174              same netlist      same netlist
===============================================  ==================  ==================  ================  =================

Power of the base by group, in mW, from the sign-off command's ``power`` report:

================================  ===========  ===========
Group                             Release 1.0  Release 1.1
================================  ===========  ===========
Macros, SRAM Liberty              28.5         4.7
Macros, specification's estimate  15.0         15.0
Clock tree                        5.1          5.1
Registers                         5.5          5.5
Other logic                       2.2          2.2
Total                             56.3         32.5
Leakage (within the above)        1.55         1.55
================================  ===========  ===========

Of the SRAM Liberty's 4.7 mW, 1.4 mW is the eleven macros' leakage; each tile bank now takes 0.44 to
0.46 mW, each edge list 0.41 mW and the vote SRAM 0.24 mW. The ten gates take 0.03 mW and the spare
cells 0.002 mW.

The tile link input, the worst class of release 1.0, keeps the worst setup slack at the slow corner in
both revisions, but with more margin: ``tile_first`` into ``u_tile_rx`` went from +30.0 to +52.1 ps in
the base and from +9.2 to +66.4 ps in the narrow revision, and the worst tile link path (from
``tile_valid``) has +49.4 and +61.9 ps. The hold that it needs is real: the tightest hold path from
``tile_first`` at the fast corner keeps +27.4 ps (base) and +18.8 ps (narrow), and would miss without its
hold buffers. In the base one of its two buffers would have met it, so about 15 ps of delay on the input
is more than the fast corner needs. The run records of runs 10 and 12 show the paths.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below still hold (typical-only SRAM views, timing models without the internal
``-through`` and ``-to`` exceptions, the DRC deck on a sample of windows, the assumed bump map, six
surviving mutants). In addition:

- The gate of each SRAM clock can tap only whole levels of the tree, which lie about 45 ps apart at the
  slow corner, so a macro lands up to 24 ps after its registers' mean (limit 25 ps), and the late ones
  take more hold buffers at their inputs (132 at each of tile banks 4 and 5 in the base, 254 at the vote
  SRAM in the narrow revision). A tap through a delay buffer between two levels was not tried.
- DR-11: a gate enable or ``ce_in`` tied to 1 changes no output of the block, so the block's bench cannot
  catch it; the unit bench of the wrappers does.
- The six surviving mutants of the sign-off draw stay uncaught by the locked block bench. Unit benches
  outside it catch three of them. Of the other three, two are proved equal to the real RTL at their
  decoder's ports, and the third rests on reasoning and simulation (:doc:`spec/decode`).
- The SRAM power stays an estimate: 15 mW of the 32.5 mW is the specification's figure for the macros,
  on abstract models.

Release 1.0 stays buildable: ``git clone`` the repository, ``git checkout 746ee02`` and run ``make
release-signoff`` in that clone, beside the project's locked limits. Its views are named for release
1.0 there, the default of that commit.

Release 1.0
-----------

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
~~~~~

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
~~~~~~~~~~~~~~~~

``make release-signoff`` builds both revisions from a clean clone, runs the sign-off command with its
release bars (no open item allowed) on each, and runs every own check. Run 09 did this at commit
``746ee02``.

Both sign-off runs ended with SIGNOFF PASS under the release bars, and all 12 steps of ``make
signoff`` passed. The figures below are the sign-off command's, with its own extraction and 5% OCV, at
the worst mode of each corner. The run record (``runs/2026-12-21-09-release.rst``) gives the report lines.

===========================================  ==================  ================
Target (specification)                       Base                Narrow
===========================================  ==================  ================
``clk`` 1.0 GHz, setup slack at SS / FF      +30.0 / +162.2 ps   +9.2 / +157.3 ps
Hold slack at SS / FF                        +29.3 / +11.6 ps    +17.1 / +10.5 ps
``hclk`` 400 MHz, scan shift 100 MHz         met                 met
Port budgets and port-register skew (50 ps)  met, 12.4 ps        met, 8.4 ps
Static IR drop, 3% per rail, VDD / VSS       2.57% / 1.88%       2.60% / 1.89%
Utilization, base 50% and narrow 56%         49.93%              55.65%
SLVT, at most 35% of cells                   1.69%               1.64%
Outline, die area at most 41,711 um2         41,711 um2          37,273 um2
Cycles per lane line, at most 600            394.6               394.6
Coverage, lines and branches, 90%            94.3%, 91.4%        same netlist
Mutants caught, 85% of 30 and 70% of 20      27 of 30, 17 of 20  same RTL
===========================================  ==================  ================

Known limitations
~~~~~~~~~~~~~~~~~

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
