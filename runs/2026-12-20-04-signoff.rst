Run 04: first whole sign-off run of the base revision
=====================================================

``signoff run signoff/bcr_engine.toml`` ran on the routed layout of run 03 (layout commit ``8e3ec7c``,
RTL as of ``46eb3c6``, configuration as of ``9a02b74``), in both modes and at the slow and fast corners,
in about 45 minutes. The verdict was SIGNOFF FAIL: 24 checks passed, five failed and five had nothing to
judge. Every miss is listed in ``signoff/pending``.

Lines from the report::

    PASS  slack        36 of 36 items passed, 1516 s
    PASS  clocks       16 of 16 items passed, 2317 s
    PASS  sdc          23 of 23 items passed, 2318 s
    PASS  lvs          7 of 7 items passed, 952 s
    PASS  equiv        6 of 6 items passed, 339 s
    FAIL  gatesim      0 of 22 items passed, 1995 s
    FAIL  crossings    5 of 6 items passed, 268 s
    FAIL  ir           1 of 2 items passed, 2355 s
            fail drop/VDD: 3.8277 % (at most 3), 26.8 mV at clkbuf_sram_7 (145.044, 152.01)
    FAIL  drc          3 of 5 items passed, 2209 s
            fail rule/M6.W.2: 159 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 17 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    ERROR record       0 of 1 items passed, 0 s
    figures: power_mw=56.564 setup_slack_ns=0.036813 hold_slack_ns=0.005935 cycles_per_lane_line=394.6

The passing checks also include lock, design, bench, coverage, mutants, size, structure, rtl, placement,
macros, grid, routing, electrical, corners, parasitics, constrained, exceptions, power and goals.

Causes and what follows
-----------------------

*gatesim.* Every run failed at clock cycle 0 with "beat without a header". The netlists start from random
state, and the bench's result monitor judged ``res_valid`` before the first reset had acted, which the
RTL simulation (all registers 0) never showed. The monitor now waits until the first reset has held for
its assertion edges. Rebuilt with the sign-off's own build command on the synthesized netlist, the
workload run then passes from seed 1 (``BENCH PASS``, ``FIGURE scan_cycles 1973``). The other runs, the
other seeds and the final netlist are not rerun.

*crossings.* Only the core reset fails. Synthesis maps the scan bypass of the reset synchronizer
(``rst = scan_mode ? ~rst_n : reset_delay``) to an OA222 whose third term is the consensus of the other
two. With ``scan_mode`` at 0 the output does not depend on ``rst_n``, but the consensus term keeps a
timing path from ``rst_n`` to the core reset net, so ``rst_n`` structurally reaches every core register
and clock-gate enable (908 places). The bypass has to be built so that the case analysis cuts it, for
example from instantiated cells in the wrapper; that is an RTL change and needs a new layout.

*ir.* VDD drops 3.83% at the SRAM clock buffers between the tile banks, fed at the 24 assumed VDD bump
sites; VSS passes. The flow's own analysis, without the workload's activity, had read 2.3%. The banks
draw 1.5 mW each in one row under the north edge, where the M8 and M9 straps are as sparse as elsewhere.
The grid needs more M8 and M9 metal over the banks. The bump map is an assumption of
``doc/integration.rst`` and is not changed to pass.

*drc.* Two rules that stock blocks do not break, both on the power grid: 159 markers of the M6 maximum
vertical width and 17 of the V7 enclosure by M7, in the 89 of 442 windows that the deck sampled. They are
not diagnosed yet.

*record.* ``runs/signoff.csv`` did not exist. A later run with ``--record`` of placement, slack and power
on the same layout wrote it (setup slack 0.036813 ns, hold slack 0.005935 ns, power 56.56 mW, the same
figures as this run).
