Run 18: the release 2.0 bench on release 1.3's function
=======================================================

Release 2.0's testbench, model and case sets were run on the tree's RTL as it stands before the RTL of
release 2.0, which is release 1.3's function: release 1.2's FNC1-as-GS change and no GS1-128 mark. The
bench is expected to pass everything but the checks of the mark, and it does. The run was made in a
work tree whose RTL, testbench, model and case sets are those of ``ffbacd3``, with two commands, each
from an empty output folder::

    signoff run signoff/bcr_engine.toml --only design,bench -j 4 --out build/signoff/bench_13
    make fast-bench

The first runs the 12 runs as sign-off does, with its own Verilator build and ``+period_ns=1.0``. The
second builds the bench with the simulator from ``fast/design.json`` and runs all 12 at exactly 0.909 ns
and again at 1.0 ns.

Results
-------

Sign-off gave::

    PASS  design       14 of 14 items passed, 3 s
    FAIL  bench        14 of 16 items passed, 170 s
            fail run/test=core_reset: BENCH FAIL [69426.500 ns, clk cycle 69426] GS1-128 mark: header bit 39 is 0, expected 1, for tile 0 (set fnc1 tile 15): tag 0 Code 128 length 4 lines 001c mark 0 "2089", ...
            fail run/test=fnc1: BENCH FAIL [2958.500 ns, clk cycle 2958] GS1-128 mark: header bit 39 is 0, expected 1, for tile 0 (set fnc1 tile 0): tag 0 Code 128 length 4 lines 001c mark 0 "2089", ...
    SIGNOFF FAIL bcr_engine (not signed off): 1 passed; failed: bench; ...

The items ``dut``, ``clock/clk`` (1.0 ns applied), ``clock/hclk`` and ``reset`` passed. The 12 runs took
3.6 s together (``rtl_simulation_s``), against the limit of 40 s. ``make fast-bench`` ended with::

    fast-bench: 4 of 24 runs failed at 0.909 1.0 ns

Its runs took about 15.5 s at each period, in the simulator's own build.

============  ===============  ===============  =====================================================
Run           1.0 ns           0.909 ns         Failures
============  ===============  ===============  =====================================================
workload      pass             pass
symbologies   pass             pass
orientations  pass             pass
backpressure  pass             pass
protocol      pass             pass
overflow      pass             pass
registers     pass             pass
core_reset    fail             fail             6, each a wrong mark on fnc1 tile 15
bus_reset     pass             pass
review        pass             pass
angles        pass             pass
fnc1          fail             fail             12, every one on the mark
============  ===============  ===============  =====================================================

Both periods give the same verdicts and the same failure messages, a few cycles apart where the
configuration handshake with ``hclk`` falls differently. At 0.909 ns the first lines of the two failing
runs are::

    BENCH FAIL [2692.004 ns, clk cycle 2961] GS1-128 mark: header bit 39 is 0, expected 1, for tile 0 (set fnc1 tile 0): tag 0 Code 128 length 4 lines 001c mark 0 "2089"
    BENCH FAIL [63113.234 ns, clk cycle 69431] GS1-128 mark: header bit 39 is 0, expected 1, for tile 0 (set fnc1 tile 15): tag 0 Code 128 length 4 lines 001c mark 0 "2089"

The ``fnc1`` run ends with ``16 tiles, 16 packets received (0 with the GS1-128 mark, 8 with a wrong
one), 40 checks, 12 failures``. Eight packets of marked labels come with bit 39 at 0. The other four
failures come from the vote: without the mark in its key, the old RTL joins the two bands of tiles 12
and 14 into one string on lines 2, 3 and 9 (``unexpected packet ... lines 020c``), and the mark 0
packets of tiles 13 and 14 on lines 9 to 11 never come. In ``core_reset`` all six failures are the
label on spread lines (tile 15), which follows every other one-cycle reset and carries the mark.

The old bench at 0.909 ns
-------------------------

Before this change the bench generated its clock from half periods rounded to 1 ps, so 0.909 ns ran at
0.910 ns, and it placed its stimulus by the nominal period. Release 1.3's bench, built the same way on
the same RTL, failed every run at exactly 0.909 ns, first with::

    BENCH FAIL [3806.075 ns, clk cycle 4182] link: tile_ready is 1 in the cycle after a tile's last beat

The new bench makes both clocks from whole picoseconds (454 and 455 ps at 0.909 ns), notes the time of
every rising edge, and places every drive point and every sample between edges at a fraction of the
measured period after the last edge, waiting for the next edge where it comes first.

===============================  =====================  =====================
Runs passing                     Release 1.3's bench    Release 2.0's bench
===============================  =====================  =====================
1.0 ns                           12 of 12               10 of 12 (the mark)
0.909 ns exactly                 0 of 12                10 of 12 (the mark)
``fast/design.json`` clk         0.910 ns               0.909 ns
===============================  =====================  =====================

Release 1.3's bench ran with release 1.3's case sets, and release 2.0's with its own.

The bench against release 1.3's
-------------------------------

``git diff --stat c5884e3 ffbacd3 -- tb/bcr_engine_tb.sv`` gives ``1 file changed, 179 insertions(+),
63 deletions(-)``. No check was removed or loosened. The only removed lines that hold a check are the
header test ``res_data[63:39] != 0``, which became ``res_data[63:40] != 0`` beside the comparison of
bit 39 with the expectation, and the status settle bound, which now uses the measured period.

* Timing base (``ee242d8``, 74 lines added, 56 removed): both clocks from whole picoseconds, edge times
  noted by the generators, drive points and samples from the last edge.
* Mark checks (``3793014`` and ``548226d``): every packet is compared with bit 39 included, a packet
  that differs in bit 39 alone is reported as a wrong mark, the header must have bits 63:40 at 0 and
  no mark outside Code 128, the case loader refuses an expected header that breaks either rule, and
  the ``fnc1`` run needs both marks among its expected packets.
* Reset case (``21ee247``): in ``core_reset``, eleven one-cycle ``rst_n`` pulses after the marked label
  of ``fnc1`` tile 0, at 319 to 327 cycles after its last beat and at 700 and 760, each followed by
  tile 15 or tile 6 with counters and STATUS compared, and OVERFLOW_COUNT at the end.

The run count stays at 12. The new checks were each seen to fail: the mark comparison here, the
header rule on a copy of the RTL whose result transmitter sets bit 39 in every header
(``result: GS1-128 mark set in header 0000008038680000, symbology EAN-13``), and the loader on a copy
of the ``symbologies`` set with bit 39 set in an EAN-13 header.

Mutant 16
---------

``tests/mutants/16.patch`` (the lost reset of lane 1's resampler valid, draw 17 of release 1.3) was
applied to a copy of ``rtl/`` and built with the bench as sign-off builds it. The mutant is not caught.
Its ``core_reset`` log equals the real RTL's line for line at 1.0 and at 0.909 ns, ending::

    run core_reset: 36 tiles, 17 packets received (0 with the GS1-128 mark, 6 with a wrong one), 152 checks, 6 failures

and the other eleven runs give the real RTL's verdicts on it. The pulse at 323 cycles does hit the mutant: a throwaway copy of the
bench that printed lane 1's internal signals showed the stray ``sample_valid`` in the cycle after the
core reset, carrying line 1's last sample, and the locator's first stage left holding an empty run end
while the lane's clock stopped. The next tile's lines that cross the tile overwrite that state. A line
of lane 1 that misses the tile ends early instead, in the trace at cycle 4791 instead of 4803::

    < L1D 4803 rec 0 ovf 0
    > L1D 4791 rec 0 ovf 0

Lane 2's line of the same batch starts later and takes at least as long, so the batch ends as before.
With that copy, a pulse at every cycle from 0 to 1,800 after a tile of ``symbologies`` and after
``fnc1`` tile 5, each followed by a tile of the same set, gave the same packets, counters and status on
the mutant as on the real RTL, and the same records from lane 1 where they were printed. A pulse at the
line end followed by 40 plain tiles with lines 11 to 16 pixels apart gave the same ports in every
cycle. No run of the bench that stays at the ports was found
to catch it, and draw 17 stays a survivor of the engine's bench (:doc:`decode chapter
<../doc/spec/decode>`, Verification).

What was not checked
--------------------

The bench has not run on RTL that sets the mark, so its passing on release 2.0's function is not shown
here. The result monitor models a packet cut by ``rst_n`` held over several edges, not by a one-cycle
pulse, so the new pulses are placed before the tile's result and the case checks that no packet is
under way at each. Coverage and mutants were not run.
