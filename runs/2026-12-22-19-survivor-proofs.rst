Run 19: proofs for the survivors of draws 7 and 90
==================================================

Draw 7 (``tests/mutants/6.patch``) drops lane 1's last grant delay stage from ``fetch_busy``, and draw 90
(``tests/mutants/90.patch``) loads the Code 39 decoder's ``cand_tile`` in direction 1 on every step that
is not a line end. Both survive the sign-off draw, and run 08 argued that neither changes what the engine
sends. This run tried to prove each equal to the real RTL at its unit's ports, with the rules that the
unit's neighbours keep, first with the equivalence checker and then with the open formal tools. The RTL
is that of ``c5884e3`` and was not changed. The checker ran with three threads and a budget of 900 s.

Port rules
----------

Neither the checker nor a miter with free inputs knows what the engine feeds a unit, so each unit sits
in a wrapper (``tests/mutants/blocks/``, for the checker) or a miter (``tests/formal/``) that applies
these rules:

====================  ============================================================  =================================
Unit                  Rule                                                          Given in
====================  ============================================================  =================================
``bcr_lane_fetch``    a grant only for a port whose request register is full        memory chapter, Bank arbiter
``bcr_lane_fetch``    ``fetch_data_valid`` four cycles after the grant              memory chapter, Read crossbar
``bcr_lane_fetch``    no ``line_start`` while ``fetch_busy`` is 1                   memory chapter, Protocol model
                                                                                    (the unit testbench's assertion)
``bcr_dec_code39``    the stream starts with a line's first element after reset,    edges chapter, Element streams
                      and an element without ``elem_first`` carries the tag of
                      the one before it
``bcr_dec_code39``    ``cand_tile`` is read only with ``line_end`` and              decode chapter, Processing a
                      ``cand_valid`` both 1, every other output in every cycle      candidate, and run 08
``bcr_dec_code39``    with ``GAP``: an empty decoder cycle (ready, no element)      not specified
                      before a new tile tag
====================  ============================================================  =================================

Equivalence checker
-------------------

======================================================  ==========================  ========
Command                                                 Verdict                     Time
======================================================  ==========================  ========
``make mutant-equiv-6-granted``, ``line_start`` free    difference at               603 s
(earlier wrapper)                                       ``fetch_busy`` (exit 1)
``make mutant-equiv-6-granted``                         no answer (exit 2)          750 s
``make mutant-equiv-fails-6-granted-free`` (control)    difference at               7 s
                                                        ``fetch_busy`` (exit 1)
``make mutant-equiv-90-beat``                           no answer (exit 2)          511 s
``make mutant-equiv-90-beat-gap``                       no answer (exit 2)          427 s
``make mutant-equiv-fails-90-beat-free`` (control)      difference at               3 s
                                                        ``cand_tile[10]`` (exit 1)
======================================================  ==========================  ========

``tools/README.rst`` keeps the checker's verdict lines. The first trace of patch 6 is 24,502 frames long,
and the simulator, given its inputs, did not reproduce the golden values that it shows, so it was not
used. With the sequencer's rule added, the checker found neither a difference nor a relation between the
registers, as for draws 98 and 103 in run 08. ``make mutant-equiv-fails-6-granted MUTANT_EQ_BUDGET=30``
ended in exit 2 and the target failed, as it must for a scope that does not end in a difference.

Lane fetch, draw 7
------------------

The dropped stage holds a grant whose word is filled in that cycle. The sample that needs the word cannot
leave pixel select before the filled bit is set, so it is still in the stepper or the sample queue, and
their terms keep ``fetch_busy`` at 1. ``tests/formal/fetch_miter.sv`` compares every output of the real
and the mutated fetch path in every cycle and carries that argument as lemmas: a word in flight is
allocated and unfilled, alone in its cache entry, and held there by a busy entry or by the stepper's
sample, and a busy entry's last user is queued and reads the entry. k-induction of depth 1 closes::

    SBY  6:44:28 [.../fetch_miter] engine_0.induction: ##   0:02:18  Temporal induction successful.
    SBY  6:44:28 [.../fetch_miter] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:19 (139)
    SBY  6:44:28 [.../fetch_miter] DONE (PASS, rc=0)

A cover reaches a word in the last delay stage seven cycles after reset under the same rules, so they
leave grants possible. With grants that no port asked for, ``fetch_busy`` differs at cycle 5::

    summary:   failed assertion fetch_miter.busy_port at fetch_miter.sv:99.7-99.58 step 5

Code 39, draw 90
----------------

The mutant is not equal at the decoder's ports under the specified rules. While a beat with a candidate
waits for ``cand_ready``, the pipeline is stopped with the item behind the line's last element in the last
stage, and the mutant copies that item's tag into ``cand_tile``. On a directed stream (a line of tile 1
that reads ``*AA*`` and ends on a quiet zone, taken from cycle 1 to 41, the first element of tile 2 at
cycle 42, the beat raised at cycle 47 and accepted one cycle later), the miter fails on the second beat
cycle with ``cand_tile`` 1 in the real decoder and 2 in the mutant::

    summary:   failed assertion code39_miter.tile_port at code39_miter.sv:178.7-178.91 step 48

``tests/unit/decode_checks`` catches the mutant with the same kind of stream, a tile that follows a held
beat with no idle cycle. A search with free inputs was stopped at its 1,500 s limit after step 40, which
is why the difference is shown on a directed stream. With the gap rule the miter proves the two equal in
9 s, a cover reaches the held beat with a candidate on the directed stream with one empty cycle, and with
``cand_tile`` compared in every cycle it fails one cycle after reset. The proof holds for the engine only
if the edge store leaves an empty decoder cycle between tiles. Run 08 saw 16 cycles, but no bound is
specified, so draw 90 stays a survivor.

Results
-------

=========  =============================================  =============================================
Draw       Before                                         After
=========  =============================================  =============================================
7          reasoning, and the ``gates_fetch`` bench       proved at the lane fetch ports under three
           passes                                         rules (k-induction, 139 s)
90         caught by ``decode_checks``, argued            differs at the decoder's ports (48 cycles);
           unchanged at the engine                        proved only with the unspecified tile gap
98, 103    proved at the decoders' ports                  unchanged
=========  =============================================  =============================================

``sh tests/formal/run.sh`` now gives 12 results, each as required, in 2 min 19 s (57 s before), with the
fetch proof running beside the other eleven. The new lines::

    ok    fetch fill: PASS as required (2 s)
    ok    fetch free_grant: FAIL as required (1 s)
    ok    code39 gap: PASS as required (10 s)
    ok    code39 gap_held: PASS as required (7 s)
    ok    code39 every_cycle: FAIL as required (1 s)
    ok    code39 held: FAIL as required (9 s)
    ok    fetch miter: PASS as required (139 s)
    formal: every proof passed and every control failed

A copy of the script that required PASS of ``code128 weak`` and a failure of ``code39 every_cycle`` at
``busy_port`` ended with ``formal: 2 result(s) not as required`` and exit 1.

What was not done
-----------------

No control shows that the fetch proof needs the sequencer's rule: a difference would take a whole line of
181 samples after a ``line_start`` with a request still waiting, beyond the depth searched here. Whether
the edge store can start a tile's stream in the cycle after the previous tile's last element was not
examined, and the engine jobs of run 08 were not repeated. The sign-off configuration still lists no
mutant as equivalent, and ``.ci/run`` was not run on this commit.
