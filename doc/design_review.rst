Design review
=============

The plan was reviewed before design work started, and again later from a second reading of the plan and
the requirements. Each row below is a case that the plan got wrong, worked through concretely, with the
fix that the specification adopted and the test or run that shows the fault is gone. Bench runs are named
by their plusargs (``+test=NAME``) in ``tb/bcr_engine_tb.sv``. Every run named below passes on the RTL
of the commit that the README's results table gives.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - The platform's simulation models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR a write into the
       old word and start unknown. Tile 2's dark bar (0x18) over tile 1's paper (0xE0) reads back 0xF8,
       so tile 2 decodes wrongly and a later batch's edge records merge with an earlier one's.
     - high
     - Plain-overwrite models of all three macros in ``tb/models/``, used by every bench.
     - ``+test=review`` writes a word and then its complement at one address of each macro model;
       ``+test=workload`` decodes eight tiles in a row.
   * - DR-2
     - At four lanes the last batch carries lines 12 to 14, so lane 3 is idle and its region still holds
       line 7 from two batches earlier. A symbol read only on lines 6 and 7 would reach three votes.
     - high
     - The sequencer keeps a record count for every region of every batch, zero for an idle lane or a
       line that misses the tile, and the edge store never streams past it. Each vote entry keeps a mask
       of the lines that read it, so agreement counts distinct lines.
     - ``+test=review`` runs set ``two_lines`` (a symbol on exactly two lines, one of them line 12):
       no result. ``+test=angles`` sends tiles whose outer lines miss the tile. Murphi model
       ``edge_lists.m``. At the chosen three lanes every batch is full, so the idle-lane case itself
       arises only at four or five lanes.
   * - DR-3
     - Clearing the vote table at the tile link's handshake sends a string of the previous tile again and
       lets stale entries swallow the next tile's identical string.
     - medium
     - Every batch carries its tile tag, and the table clears only after the tile's last batch has been
       voted on (see SR-1 below).
     - ``+test=review`` runs set ``same_string``: exactly one result per tile.
   * - DR-4
     - A re-synchronized ``hresetn`` keeps the ``hclk`` logic in reset two cycles after ``hresetn`` rises
       while ``hreadyout`` is 1, so a write in the first cycle is acknowledged and dropped.
     - high
     - ``hresetn`` is released synchronously by the SoC and used directly as the synchronous reset of
       the ``hclk`` domain, timed as an input within the 1.0 ns budget.
     - ``+test=bus_reset``: write and read back in the first cycle after ``hresetn`` ends.
   * - DR-5
     - Resetting the held data of ``bcr_cdc`` while the core's capture is two ``clk`` edges away gives the
       core a mix of old and reset bits.
     - high
     - Only request and acknowledge state is reset, never held data.
     - ``+test=bus_reset`` asserts ``hresetn`` at each cycle of a configuration handshake and compares
       the core's behaviour with what the register file reads back.
   * - DR-6
     - After a reset of one domain alone the core and the register file disagree on the configuration.
     - medium
     - Whenever either reset ends, the register file sends its whole configuration. After ``hresetn``
       the core applies it at the next tile boundary. After ``rst_n`` see SR-2.
     - ``+test=core_reset`` and ``+test=bus_reset``, each in mid-traffic.
   * - DR-7
     - With a plain synchronous reset, ``tile_ready`` and ``res_valid`` stay 1 up to the edge at which
       the logic resets, so the localizer counts a beat that is never stored, and a packet cut after two
       beats runs into the next one.
     - medium
     - Both outputs are cleared one clock before the rest of the core resets (see SR-3), and every header
       beat carries ``res_first``, so a consumer drops a packet that a reset cut short.
     - ``+test=core_reset``: reset with a beat offered and with a packet half sent.
   * - DR-8
     - Eight chains can't be balanced within 10% when one of them holds only the ``hclk`` registers.
     - medium
     - The seven ``clk`` chains are balanced within 10%, and the ``hclk`` chain is as long as its
       registers make it.
     - ``scripts/check_floorplan.tcl`` on the placed design, and the scan shift simulation.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - The table clears when the decoders finish a tile's last batch, but the vote unit may still be
       searching for the last candidate. Lines 2 and 7 hold a string, line 14 is the third to read it,
       and the clear lands during the search, so no result is sent.
     - high
     - The tile-end marker travels behind the last candidates of all eight decoders, and the table
       clears only when the vote unit has retired it and handed any result to the transmitter. The next
       tile's candidates wait until then.
     - ``+test=review`` (set ``late_third``: the third reading is on line 14).
   * - SR-2
     - After ``rst_n`` alone, the register file sees the end of the core's reset through a synchronizer
       and sends the configuration about 10 ns later, while the localizer's waiting tile is already
       accepted and processed with reset values.
     - high
     - After its reset the core holds ``tile_ready`` at 0 until it has received and applied a
       configuration. It asks for one with a flag that stays set until the configuration is captured, so
       a short reset pulse is not missed.
     - ``+test=core_reset``: non-default configuration, tile offered right after reset.
   * - SR-3
     - An asynchronous fall of ``tile_ready`` and ``res_valid`` at ``rst_n`` can land inside the setup
       window of the localizer and of the result consumer, which are still running.
     - medium
     - ``rst_n`` is synchronized on assertion as well as release. The output flops clear on the first
       synchronized edge and the rest of the core one clock later.
     - ``+test=core_reset`` checks that both outputs only change at a ``clk`` edge.

Release 1.1 review
------------------

The release 1.1 change, a clock gate in front of each tile bank and edge list, was reviewed before its
RTL was written. Three faults were found, none high; the change as built follows each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-9
     - Each new gate drives one load, the macro's clock pin, and the clock-tree tool skips a net with one
       load, so the macro would be clocked one gate delay after the registers that feed it: with ICGx1
       into 25 fF, 144 ps at the slow corner and 67 ps at the fast one. The bank channel's address
       register would then need about 125 ps of hold at the SRAM instead of 58 ps, some 1,900 hold
       buffers, and the read data would leave the macro later.
     - medium
     - A stronger gate (DR-10), and the clock script (``flow/cts_prepare.tcl``,
       ``flow/cts_repair.tcl``) sets each gate's clock input aside before the tree is built, then taps
       it at the input of the leaf buffer nearest to the macro or one or two levels further up, at the
       earliest level that puts the macro's clock within 25 ps before and 20 ps after the mean arrival
       of the registers that feed and read it. The hold buffers at the SRAM inputs stay in the bank
       channels.
     - The own clock check (``make check-layout``) reports every SRAM clock pin's arrival and transition
       beside its registers' at both corners and misses one more than 25 ps from their mean
       (``make check-layout-bad``, case ``sram_late``); sign-off slack at both corners. Runs 10 and 12
       give the figures and the count of SRAM input hold buffers against release 1.0.
   * - DR-10
     - ICGx1 into the macro's 25 fF gives a 291 ps rising transition at the slow corner, beyond the
       227 ps up to which the SRAM Liberty characterizes its clock pin, and neither the clock-tree tool
       nor the resizer repairs it.
     - medium
     - ``ICGx4_ASAP7_75t_L`` in both wrappers (``bcr_sram_256x64``, ``bcr_sram_256x32``).
     - The own clock check misses a transition above the SRAM Liberty's range at the macro clock pin
       (``make check-layout-bad``, case ``sram_slew``, an ICGx1 into the pin); the sign-off electrical and
       clocks checks. Runs 10 and 12 give the transitions.
   * - DR-11
     - The gate enable and ``ce_in`` carry the same signal. A fault that ties the gate enable or
       ``ce_in`` to 1 changes no output, because the macro either sees no edge or sees an edge with
       ``ce_in`` at 0 and holds ``rd_out``. The block's bench cannot catch it, and the bench is locked
       for this release.
     - medium
     - None in the design. A unit bench of each wrapper counts the macro's clock pulses and accesses
       against its enabled cycles, and a surviving mutant of this kind in the sign-off draw is listed
       with this reason.
     - ``tests/unit/sram_gate`` (in ``make test-units``), run on both wrappers and on copies of each
       with the gate enable tied to 1 and with ``ce_in`` tied to 1: all four copies fail, on the pulse
       count and on the access count.

Release 1.2 review
------------------

The release 1.2 change, FNC1 reported as GS in a metal-only ECO, was reviewed before its patches and its
ECO script were written. Four faults were found, one high. Bench runs of this release are those of the
patched copy (``eco/design.json``), and ``tests/unit/fnc1`` is the Code 128 decoder's own bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-12
     - The SSCC label (00)006141410000001842 reads START C, FNC1, 00, 00, 61 and so on. An ECO that forces
       0x1D and the write enable at the text entry that the length points to, but leaves the length's
       next state as it was, lets the next value 00 write ``0`` ``0`` over the GS; with shifting storage
       the length stays at 20 and the last digit is lost. The 30-character reject (``active``) has the
       same gap, and an edit at a flop's D pin escapes its synchronous reset. Equivalence would fail only
       after routing.
     - high
     - The edit list comes from a register-by-register comparison of the release 1.1 netlist with the
       synthesized patched RTL. The registers whose next state differs are the text, the length,
       ``active`` and ``last_value`` (which the 30-character reject keeps). The edits change the shared
       signals ahead of all of them (``raw_added0`` and the first character's bits, ``flow/eco_edits.tcl``),
       so that every register's reset and enable logic still acts, and the edited netlist is proved
       equal to the patched synthesis before routing.
     - The proof of the edited netlist (``make eco-proof``, strict, register by register) on both
       revisions, and its control on release 1.1's unedited netlist, which is found different at the
       Code 128 text registers (``make eco-proof-control``); the sign-off ``equiv`` and ``rtl`` checks
       of both ECO layouts (run 14).
   * - DR-13
     - Label (01)09506000134352(17)261231(10)1234 is START C, FNC1 and 15 values of set C, 30 digits, read
       by release 1.1. With the first-position FNC1 reported as GS it has 31 characters and is rejected,
       so a label that worked stops reading.
     - medium
     - The first value after the start gives no character when it is FNC1, as in release 1.1 and as the
       GS1 convention sends it. Only later FNC1 give GS.
     - ``tests/unit/fnc1`` (``make eco-unit``): that label in both directions gives its 30 digits, and a
       label whose separator takes it to 31 characters gives no result, on the release 1.2 decoder; the
       release 1.1 decoder reads the second one. These labels are 211 and 222 modules long and fit no
       128 x 128 tile, so the block bench's case set ``fnc1`` holds short labels only.
   * - DR-14
     - For the SSCC above the check value is (105 + 102 + 4 x 61 + 5 x 41 + 6 x 41 + 10 x 18 + 11 x 42) mod
       103 = 102. The decoder learns that the last value was the check only when STOP arrives, so a
       compare on the last-value register gated only by "a value arrived" writes a trailing 0x1D, and
       three lines agree on the wrong string.
     - medium
     - The FNC1 condition is gated as the RTL's interpretation of a value is: the edits act on the
       signals of the interpretation itself, which commit only when the next value is neither STOP nor an
       error.
     - ``tests/unit/fnc1``: the SSCC in both directions gives exactly its 20 digits. The block bench's
       ``+test=fnc1`` reads a short label with check value 102 in both directions (tiles 0 and 1).
   * - DR-15
     - START A, value 93 (a literal GS in set A), then digits decodes to the same string as a GS1-128
       symbol whose first FNC1 gives GS, so a leading 0x1D cannot mark a string as GS1-128.
     - low
     - With DR-13 the first FNC1 gives no character, and release 1.2 does not mark GS1-128 strings. A
       marker needs a header field and an RTL release.
     - ``doc/interface.rst`` and ``doc/release.rst`` say so.

Release 1.3 review
------------------

The plan for the fast grade, the narrow revision at 1.1 GHz from release 1.2's RTL, was reviewed before
its constraints and flow settings were written. Five faults were found: two high, one high at 1.2 GHz
but medium at 1.1 GHz, and two medium. The grade's bench runs are those of ``fast/design.json``, and its
layout is that of run 16, which the release run (run 17) repeated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-16
     - A tile link budget that scales with the clock (65% of 0.833 ns, 542 ps) does not hold, because the
       localizer's 650 ps is an unregistered line-buffer read. At 1.2 GHz ``tile_first`` to
       ``u_tile_rx.link_beat`` would keep 183 ps for about 145 ps of SLVT logic, a hold buffer, 30 ps of
       uncertainty and the setup time.
     - high
     - The port budgets stay the specification's absolute 650, 450 and 1,000 ps, and the grade is
       1.1 GHz. In the grade's tree ``link_beat`` sits 2.5 ps from the registers' mean at SS, so
       ``flow/fast_cts.tcl`` adds no clock buffer, and a later clock lost more to hold repair than it
       gained. Hold repair counts the link inputs 16 ps late, and the tile link needs no hold buffer.
     - Sign-off slack of the tile link in both modes and corners (run 16: +18.8 ps setup at SS, +10.8 ps
       hold at FF, the worst of the grade), and run 16's table of the path before and after with its
       attempts.
   * - DR-17
     - With about a tenth more power the grade drops more than the narrow revision, so the SoC share
       published for it (1.45% on VDD, 1.88% on VSS) would not carry over if the grade claimed to replace
       it with nothing changed.
     - high
     - The grade claims only the floorplan place (outline, signal and supply pins, bump sites). Its drop,
       insertion and power are published anew, and the locked limit is the block's share, 2.0% per rail.
     - Sign-off ``ir`` per rail on the grade (run 16: VDD 1.59%, VSS 1.09%), and the grade's row in the
       drop table of :doc:`integration`.
   * - DR-18
     - Denser M9 straps move the supply pins and the bump sites. Wider M6 straps over the crossbar take
       the tracks of the 512 bits of bank data.
     - medium
     - Any grid change goes on M8 and below, never on M9 or the crossbar's M4 and M6 tracks. The grade's
       drop (1.59%) needed none, so its grid is the narrow revision's.
     - The sign-off ``frozen`` check of ports, pins, pin order and outline against release 1.2's narrow
       DEF (0 changes), and ``make compare-fast-pins``: the DEF pins, the supply pins of the abstract and
       the east pin file identical to the narrow revision's.
   * - DR-19
     - The one-cycle bank grant loop (lane request, arbiter, grant, bank address register, retry, up to
       380 um of wire) was missing from the plan's path classes, though the specification calls it the
       tightest path.
     - high at 1.2 GHz, medium at 1.1 GHz
     - The grant loop and the lane's lookup accept are a class of their own, and the grade starts from
       release 1.2's narrow layout timed at 0.909 ns, its failing endpoints listed by class.
     - Run 15 (the grant loop and lookup accept at +46.5 ps, the tile link, the decoders, the line setup
       and the Code 128 text write short), ``make fast-classes`` on the grade (+68.2 ps), and the
       grade's sign-off slack.
   * - DR-20
     - A new clock tree moves the mean insertion at the port registers, which the SoC balances to. A move
       beyond the boundary's hold margin breaks hold at the SoC, and a later tree comes out of the output
       budgets.
     - medium
     - The grade's mean ``clk`` arrival at the port registers stays within 20 ps of the narrow revision's
       289.3 ps (SS) and 168.2 ps (FF), by the own clock check.
     - ``make REVISION=fast check-layout``: 295.9 ps (+6.6) at SS and 171.7 ps (+3.5) at FF in run 16, in
       the README and :doc:`integration`. Its bad input is in ``make check-layout-bad``.

Release 2.0 review
------------------

The plan for release 2.0, the second RTL revision with the GS1-128 mark and all three products built
from one tree, was reviewed before the specification changed. Five faults were found: three high and two
medium. The products' layouts are those of run 23 (the mended RTL of the second hand-off), which the
release run (run 24) rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-21
     - A configuration has one ``[frozen]`` table with one start. Pointing the narrow revision's table at
       release 1.2's pins drops its comparison with the new base, which is the proof that both
       revisions come from one netlist.
     - high
     - The narrow revision's table stays against the new base (ports, logic, pin order). Its pins,
       supply pins and outline against release 1.2 go to the own pin comparison. The base and the grade
       use ``[frozen]`` against committed references of release 1.2's base and narrow layouts (die area,
       rows, SRAMs and pins in ``signoff/reference/``), written by ``scripts/release_reference.py`` from
       release 1.2's final DEFs and abstracts and marked as generated.
     - The sign-off ``frozen`` items of all three products (release run 24), and ``make compare-release-pins``:
       each product's DEF pins and outline, the supply pins of its abstract and, for the narrow slot,
       the east pin file against release 1.2. Its bad input, ``make compare-release-pins-bad``, must
       name a moved signal pin, a moved ground pin, a moved power strap, two exchanged east pins and a
       missing DEF.
   * - DR-22
     - Three survivor tests cannot exist. The grant delay bit (draw 7) is covered in every cycle by other
       ``fetch_busy`` terms, the Code 39 tile condition (draw 90) differs only in beats that the vote
       unit never reads, a bench assertion on a gate enable would reach inside the design, and the bench
       already has the maximum of twelve runs.
     - high
     - Only the resampler's lost reset (draw 17) gets a block-bench case, one-cycle core resets in
       mid-traffic inside ``core_reset``. Draws 7 and 90 get a proof at their unit's ports where one can
       be had. The gate held open stays caught by its unit bench.
     - The release sign-off's ``mutants`` item (run 24), and the survivor list of the README with a
       test, proof or reason for each: draw 17's case passes on the mutant too (run 18); draw 7 is proved
       at the lane fetch's ports under the arbiter's rules by k-induction; draw 90 differs at the Code
       39 decoder's ports when a tile follows a held beat at once and is proved only with a tile gap
       (run 19).
   * - DR-23
     - Release 1.3's commit holds the base limits with a 3% drop and no power goal. A lock that tightens
       that file fails the lock check of every configuration at that commit, and release 1.0's figures
       (2.57%, 56.3 mW) would fail the tighter limits outright.
     - high
     - The locked limits stay those of release 1.3. The base and narrow configurations carry the 40 mW
       and 2.0% goals themselves, as releases 1.1 and 1.2 did.
     - The sign-off ``lock`` item at release 2.0 (run 24), ``signoff lock`` (both locked files
       unchanged), and the ``goals`` items of ``signoff/bcr_engine.toml`` and
       ``signoff/bcr_engine_narrow.toml``.
   * - DR-24
     - The grade's insertion window was anchored to its own release 1.3 figure. The SoC balances the
       narrow slot to the narrow revision's 289.3 / 168.2 ps, and a grade tree at 312 ps would lie within
       20 ps of 295.9 ps but 22.7 ps from the figure that the SoC uses.
     - medium
     - The narrow revision and the grade stay within 20 ps of 289.3 / 168.2 ps and the base within
       20 ps of 300.2 / 174.4 ps, by the own clock check (``scripts/checks.mk``).
     - ``make check-layout`` of each product: base 289.1 / 168.2 ps (-11.1 / -6.2), narrow 289.0 /
       168.4 ps (-0.3 / +0.2), grade 275.1 / 170.5 ps (-14.2 / +2.3) at SS / FF (runs 20 and 22), in the
       README and :doc:`integration`. Its bad input is in ``make check-layout-bad``.
   * - DR-25
     - With model, case sets, bench and RTL changed together, a mistake shared by model and RTL passes
       (the mark not cleared by a second start, or taken from the wrong decoder), and the re-timed
       workload run holds a throughput figure that nothing independent checks.
     - medium
     - The specification first, then the model, case sets and bench from it, without the RTL change and
       committed before it. The new bench runs on release 1.3's function and passes every run but the
       checks of the mark. The release 2.0 bench is locked before any later job on speed, power or area.
     - Run 18 (10 of 12 runs pass at 1.0 ns and at exactly 0.909 ns on release 1.3's RTL, ``fnc1`` and
       ``core_reset`` fail on the mark only, the bench's diff summarized), and the commit order on main:
       the specification (``4db7aae``), the fold of release 1.2 (``8c89152``), the model, case sets and
       bench (``12d4b30`` to ``ffbacd3``), run 18 (``d4f6329``), then the RTL (``35802cb``).
