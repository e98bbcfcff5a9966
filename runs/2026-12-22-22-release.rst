Run 22: release 2.0 sign-off from a clean clone
===============================================

``make release-signoff`` ran in a fresh clone of ``2e12300`` (main at the time), with an empty build
folder linked outside the clone and beside the project's locked limits, so that the sign-off command's
``lock`` check compared them. It built the three products from synthesis (eight threads each), ran
the sign-off command with its release bars on each, and every own check on each final layout.

The clone's final DEFs equal runs 20 and 21 byte for byte (MD5 base ``8d4916583c0a``, narrow
``6c30d6f9187b``, grade fast ``6aae171dfa7b``); the GDS files are base ``87c3843e158f``, narrow
``740ab5932224`` and grade fast ``4a933f9fa52c``. The layout pictures of the three products,
``doc/images/layout.png``, ``doc/images/layout_narrow.png`` and ``doc/images/layout_fast.png``, were
drawn from the same DEFs (``6f5b4df``).

.. image:: ../doc/images/layout.png

Results
-------

The runner's tally, in 83 minutes::

    --- base-layout passed in 127 s
    --- narrow-layout passed in 125 s
    --- fast-layout passed in 164 s
    --- base-signoff passed in 1257 s
    --- base-scan-shift passed in 8 s
    --- narrow-scan-shift passed in 9 s
    --- fast-scan-shift passed in 8 s
    --- reset-x passed in 0 s
    --- base-reset-x passed in 1 s
    --- narrow-reset-x passed in 1 s
    --- fast-reset-x passed in 1 s
    --- base-checks passed in 146 s
    --- narrow-checks passed in 147 s
    --- fast-checks passed in 168 s
    --- pins passed in 1 s
    --- base-handoff passed in 54 s
    --- narrow-handoff passed in 52 s
    --- fast-handoff passed in 52 s
    --- release-pins passed in 3 s
    --- fast-bench passed in 48 s
    --- narrow-signoff passed in 1184 s
    --- fast-signoff passed in 1459 s
    22 passed, 0 failed

The three sign-off runs ended::

    SIGNOFF PASS bcr_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of the sign-off reports (worst mode; ``report.json`` of each run):

``bcr_engine``::

    slack     setup/func/SS            0.036627 ns (at least 0), tile_valid to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.024834 ns (at least 0), res_ready to u_result_tx.buffer_full$_SDFFE_PP0P_/D
    slack     setup/func/FF            0.16009 ns (at least 0), tile_valid to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.005956 ns (at least 0), res_ready to u_result_tx.buffer_full$_SDFFE_PP0P_/D
    clocks    port_skew/func/SS/clk    0.011988 ns (at most 0.05), u_result_tx.res_data[40]$_DFFE_PP_/CLK at 0.3018, mean 0.2898
    power     total                    32.29 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.4654 % (at most 3), 10.3 mV at u_tile_store.g_bank[2].u_bank.u_clock_gate (85.455, 152.01)
    ir        drop/VSS                 1.0387 % (at most 3), 7.27 mV at u_tile_store.g_bank[2].u_bank.u_clock_gate (85.455, 151.74)
    coverage  lines                    95.187 % (at least 90), 2492 of 2618 covered
    coverage  branches                 92.748 % (at least 90), 1394 of 1503 covered
    mutants   all                      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants   control                  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    frozen    ports                    0 changes
    frozen    pins                     0 changes
    frozen    pin_order                0 changes
    frozen    outline                  0 changes
    goals     cycles_per_lane_line     394.6 (at most 600)
    goals     die_area_um2             41711 (at most 41711)
    goals     power_mw                 32.291 (at most 40)
    goals     ir_drop_pct              1.4654 (at most 2)
    rtl       note: not a full proof: 98 of 51837 compare points rest on 20000 random cycles
    drc       note: the deck ran on 89 of the die's 442 windows; --seed draws others

``bcr_engine_narrow``::

    slack     setup/func/SS            0.03807 ns (at least 0), tile_valid to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.023009 ns (at least 0), scan_in[2] to g_direction[1].u_dec_code128.u_front.window_width[53]$_DFFE_PP_/SI
    slack     setup/func/FF            0.15714 ns (at least 0), tile_valid to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.004839 ns (at least 0), tile_data[34] to u_tile_rx.input_entry[34]$_DFF_P_/D
    clocks    port_skew/func/SS/clk    0.013352 ns (at most 0.05), u_tile_rx.input_entry[47]$_DFF_P_/CLK at 0.2831, mean 0.2965
    power     total                    32.22 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.546 % (at most 3), 10.8 mV at clkbuf_leaf_69_clk (118.962, 121.77)
    ir        drop/VSS                 1.0803 % (at most 3), 7.56 mV at clkbuf_leaf_21_clk (85.428, 160.38)
    coverage  lines                    95.187 % (at least 90), 2492 of 2618 covered
    coverage  branches                 92.748 % (at least 90), 1394 of 1503 covered
    mutants   all                      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants   control                  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    frozen    ports                    0 changes
    frozen    logic                    0 changes
    frozen    pin_order                0 changes
    goals     cycles_per_lane_line     394.6 (at most 600)
    goals     die_area_um2             37273 (at most 41711)
    goals     die_width_um/min         230.85 (at least 230.85)
    goals     die_width_um/max         230.85 (at most 230.85)
    goals     die_height_um/min        161.46 (at least 161.46)
    goals     die_height_um/max        161.46 (at most 161.46)
    goals     utilisation_pct/min      55.62 (at least 55.5)
    goals     utilisation_pct/max      55.62 (at most 56.5)
    goals     power_mw                 32.216 (at most 40)
    goals     ir_drop_pct              1.546 (at most 2)
    rtl       note: not a full proof: 98 of 51837 compare points rest on 20000 random cycles
    drc       note: the deck ran on 82 of the die's 408 windows; --seed draws others

``bcr_engine_fast``::

    slack     setup/func/SS            0.0176 ns (at least 0), tile_first to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.024781 ns (at least 0), scan_in[4] to g_direction[1].u_dec_ean.t1_scaled_3[2]$_SDFFE_PP0P_/SI
    slack     setup/func/FF            0.10818 ns (at least 0), tile_first to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.006328 ns (at least 0), tile_data[5] to u_tile_rx.input_entry[5]$_DFF_P_/D
    clocks    port_skew/func/SS/clk    0.0080822 ns (at most 0.04545), u_cdc.u_status.held_data[62]$_DFFE_PP_/CLK at 0.2859, mean 0.2778
    power     total                    36.3 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.7171 % (at most 2), 12 mV at clkbuf_leaf_37_clk (119.826, 150.93)
    ir        drop/VSS                 1.2973 % (at most 2), 9.08 mV at clkbuf_leaf_68_clk (133.704, 25.92)
    coverage  lines                    95.187 % (at least 90), 2492 of 2618 covered
    coverage  branches                 92.748 % (at least 90), 1394 of 1503 covered
    mutants   all                      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants   control                  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    frozen    ports                    0 changes
    frozen    pins                     0 changes
    frozen    pin_order                0 changes
    frozen    outline                  0 changes
    goals     cycles_per_lane_line     394.6 (at most 600)
    goals     die_area_um2             37273 (at most 37274)
    goals     power_mw                 36.303 (at most 44)
    goals     die_width_um/min         230.85 (at least 230.85)
    goals     die_width_um/max         230.85 (at most 230.85)
    goals     die_height_um/min        161.46 (at least 161.46)
    goals     die_height_um/max        161.46 (at most 161.46)
    rtl       note: not a full proof: 100 of 51837 compare points rest on 20000 random cycles
    drc       note: the deck ran on 82 of the die's 408 windows; --seed draws others

Own checks
----------

``make check-layout`` on each final layout (``build/checks/REVISION/``):

::

    base:
      utilization 50.30%, target 50% within 0.5 points
      SLVT 903 of 76620 logic cells, 1.18%, at most 35%
      check_layout: 0 misses
      slow corner, clk: port register mean 289.1 ps, reference 300.2 ps, difference -11.1 ps, window 20.0 ps
      SRAMs: 11, clock pins within 25.0 ps of their registers' mean
      SRAM input hold buffers: 1183
      check_clocks: 0 misses
      fast corner, clk: port register mean 168.2 ps, reference 174.4 ps, difference -6.2 ps, window 20.0 ps
      SRAMs: 11, clock pins within 25.0 ps of their registers' mean
      check_clocks: 0 misses
    narrow:
      utilization 55.62%, target 56% within 0.5 points
      SLVT 1024 of 73687 logic cells, 1.39%, at most 35%
      check_layout: 0 misses
      slow corner, clk: port register mean 289.0 ps, reference 289.3 ps, difference -0.3 ps, window 20.0 ps
      SRAMs: 11, clock pins within 25.0 ps of their registers' mean
      SRAM input hold buffers: 684
      check_clocks: 0 misses
      fast corner, clk: port register mean 168.4 ps, reference 168.2 ps, difference +0.2 ps, window 20.0 ps
      SRAMs: 11, clock pins within 25.0 ps of their registers' mean
      check_clocks: 0 misses
    fast:
      utilization 56.04%, at most 60%
      SLVT 3442 of 75173 logic cells, 4.58%, at most 35%
      check_layout: 0 misses
      slow corner, clk: port register mean 275.1 ps, reference 289.3 ps, difference -14.2 ps, window 20.0 ps
      SRAMs: 11, clock pins within 25.0 ps of their registers' mean
      SRAM input hold buffers: 716
      check_clocks: 0 misses
      fast corner, clk: port register mean 170.5 ps, reference 168.2 ps, difference +2.3 ps, window 20.0 ps
      SRAMs: 11, clock pins within 25.0 ps of their registers' mean
      check_clocks: 0 misses

The pin comparisons (``make compare-pins`` and ``make compare-release-pins``)::

    Pin comparison: north and south pins identical, east order kept
    Pins of base/6_final.def against signoff/reference/bcr_engine_base_1.2.def
    Pin comparison: die area, 262 signal and 2 supply pins identical
    Pins of build/handoff/base/2.0/bcr_engine_base_2.0.lef against signoff/reference/bcr_engine_base_1.2.lef
    Pin comparison: supply pins VDD VSS (24 shapes) and the size 258.336 by 161.46 um identical
    Pins of narrow/6_final.def against signoff/reference/bcr_engine_narrow_1.2.def
    Pin comparison: die area, 262 signal and 2 supply pins identical
    Pins of build/handoff/narrow/2.0/bcr_engine_narrow_2.0.lef against signoff/reference/bcr_engine_narrow_1.2.lef
    Pin comparison: supply pins VDD VSS (22 shapes) and the size 230.85 by 161.46 um identical
    east pins: build/handoff/narrow/2.0/bcr_engine_narrow_2.0_east_pins.txt keeps the order and places of signoff/reference/bcr_engine_narrow_1.2_east_pins.txt
    Pins of fast/6_final.def against signoff/reference/bcr_engine_narrow_1.2.def
    Pin comparison: die area, 262 signal and 2 supply pins identical
    Pins of build/handoff/fast/2.0/bcr_engine_fast_2.0.lef against signoff/reference/bcr_engine_narrow_1.2.lef
    Pin comparison: supply pins VDD VSS (22 shapes) and the size 230.85 by 161.46 um identical
    east pins: build/handoff/fast/2.0/bcr_engine_fast_2.0_east_pins.txt keeps the order and places of signoff/reference/bcr_engine_narrow_1.2_east_pins.txt

The hand-off views of each product as release 2.0 (``make REVISION=NAME RELEASE=2.0 handoff check-views``)::

    views of bcr_engine base release 2.0: PASS, 0 misses
    views of bcr_engine fast release 2.0: PASS, 0 misses
    views of bcr_engine narrow release 2.0: PASS, 0 misses

The bench at the grade's period and at 1.0 ns (``make fast-bench``)::

    fast-bench: 0 of 24 runs failed at 0.909 1.0 ns

Scan shift passed through the eight chains of each final netlist (9,540 clocks each), and the four-state
run from reset passed on the RTL and on each final netlist (1,911 core and 765 bus cycles, no unknown
output, no wrong read).

Mutants
-------

The three runs drew the same mutants with the same verdicts. Their survivors are draws 7 (lane 1's
grant delay bit), 17 (the resampler valid's lost reset) and 21 (the Code 39 clock gate's test enable), and control draws 90 (Code
39 candidate tile) and 103 (I2of5 delay ``advance``). Control draw 98 (Code 128 ``have_last`` stuck at 1
in the check of the last value), a survivor of run 21's ``--only mutants`` draw on the same base layout,
was set aside here by the sign-off command's own rule ("changes only a RAM's idle pins, unused reads or
order of words, or scan mode"), without a proof, and redrawn; the replacement was caught, so the
control draw caught 18 of 20 instead of 17. The project's k-induction proof of draw 98 at the Code 128
decoder's ports (``make mutant-proofs``, part of ``make test``) stands as before. The draw's "all" set proved two
mutants equivalent (draws 18 and 25) and caught 27 of 30. The three runs' tables of mutants
(number, draw, verdict) are identical.

CI, and what was not run
------------------------

The CI suite was not part of the release run; ``.ci/run`` ran afterwards in a fresh clone of
``8fd0655``, with ``env -i`` and an empty HOME, and passed its 21 steps in 17 minutes (1,028 s).
``runs/signoff.csv`` was not rewritten: the release run's figures equal its rows
(the ``record`` check passed in all three runs). Release 1.x was not rebuilt here; run 17 rebuilt it
from ``642730f``.
