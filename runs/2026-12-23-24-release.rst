Run 24: release 2.0 second hand-off, sign-off from a clean clone
================================================================

``make release-signoff`` ran in a fresh clone of ``b1f9091`` (main at the time), with an empty build
folder linked outside the clone and beside the project's locked limits, so that the sign-off command's
``lock`` check compared them. It built the three products from synthesis (eight threads each), ran the
sign-off command with its release bars on each, and every own check on each final layout.

The clone's final DEFs equal run 23's byte for byte (MD5 base ``a7d5b59758a5``, narrow
``bb4a568dfa55``, grade fast ``84756738bdbf``); the GDS files are base ``41c895514ccb``, narrow
``b942e6e748dd`` and grade fast ``da62282649c3``. Every figure of the three sign-off runs equals run
23's, which ``runs/signoff.csv`` holds, apart from the simulation times and the narrow product's
counts of cells changed against the base, since run 23's narrow run compared it with the base's DEF
before the pad change. The layout pictures (``doc/images/``) were drawn from the same DEFs.

.. image:: ../doc/images/layout.png

Results
-------

The runner's tally, in 89 minutes::

    --- base-layout passed in 117 s
    --- narrow-layout passed in 111 s
    --- fast-layout passed in 125 s
    --- base-signoff passed in 1413 s
    --- base-scan-shift passed in 5 s
    --- narrow-scan-shift passed in 6 s
    --- fast-scan-shift passed in 5 s
    --- reset-x passed in 0 s
    --- base-reset-x passed in 1 s
    --- narrow-reset-x passed in 1 s
    --- fast-reset-x passed in 0 s
    --- base-checks passed in 137 s
    --- narrow-checks passed in 134 s
    --- fast-checks passed in 127 s
    --- pins passed in 1 s
    --- base-handoff passed in 41 s
    --- narrow-handoff passed in 42 s
    --- fast-handoff passed in 62 s
    --- release-pins passed in 3 s
    --- fast-bench passed in 51 s
    --- narrow-signoff passed in 1462 s
    --- fast-signoff passed in 1468 s
    22 passed, 0 failed

The three sign-off runs ended::

    SIGNOFF PASS bcr_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bcr_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of the sign-off reports (worst mode; ``report.json`` of each run).

``bcr_engine``::

    slack     setup/func/SS            0.06376 ns (at least 0), tile_valid to u_tile_rx.link_open$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.013406 ns (at least 0), scan_in[7] to u_ahb_regs.phase_address[9]$_DFFE_PP_/SI
    slack     setup/func/FF            0.18338 ns (at least 0), tile_valid to u_tile_rx.link_open$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.008198 ns (at least 0), scan_in[7] to u_ahb_regs.phase_address[9]$_DFFE_PP_/SI
    clocks    port_skew/func/SS/clk    0.01253 ns (at most 0.05), u_result_tx.res_valid$_SDFFE_PP0P_/CLK at 0.3089, mean 0.2964; 0 of 176 port registe
    power     total                    32.1 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.8006 % (at most 3), 12.6 mV at clkbuf_leaf_19_clk (111.942, 151.47)
    ir        drop/VSS                 1.3434 % (at most 3), 9.4 mV at clkbuf_leaf_19_clk (111.942, 151.74)
    mutants   all                      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants   control                  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    frozen    ports                    0 changes
    frozen    pins                     0 changes
    frozen    pin_order                0 changes
    frozen    outline                  0 changes
    goals     power_mw                 32.102 (at most 40)

``bcr_engine_narrow``::

    slack     setup/func/SS            0.05059 ns (at least 0), tile_valid to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.028041 ns (at least 0), g_direction[0].u_dec_code128.u_front.window_count[3]$_SDFFE_PP0P_/QN to g_direction[0
    slack     setup/func/FF            0.17314 ns (at least 0), tile_valid to u_tile_rx.link_beat[0]$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.011908 ns (at least 0), g_lane[2].u_lane.line_busy$_SDFFE_PP0P_/QN to g_lane[2].u_lane.u_fetch.u_resampler.la
    clocks    port_skew/func/SS/clk    0.021212 ns (at most 0.05), u_tile_rx.input_entry[17]$_DFF_P_/CLK at 0.3222, mean 0.301; 0 of 176 port register
    power     total                    32.24 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.5409 % (at most 3), 10.8 mV at clkbuf_leaf_10__017771_ (110.862, 114.21)
    ir        drop/VSS                 1.1423 % (at most 3), 8 mV at clkbuf_leaf_26_clk (176.85, 152.28)
    frozen    ports                    0 changes
    frozen    logic                    0 changes
    frozen    pin_order                0 changes
    goals     power_mw                 32.244 (at most 40)

``bcr_engine_fast``::

    slack     setup/func/SS            0.009063 ns (at least 0), tile_valid to u_tile_rx.link_open$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.029392 ns (at least 0), u_sequencer.records[15]$_SDFFE_PP0P_/QN to g_lane[1].u_lane.u_fetch.u_resampler.top_2
    slack     setup/func/FF            0.10706 ns (at least 0), tile_valid to u_tile_rx.link_beat[7]$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.009537 ns (at least 0), u_result_tx.chars[229]$_DFFE_PP_/QN to u_result_tx.res_data[43]$_DFFE_PP_/SI
    clocks    port_skew/func/SS/clk    0.0079894 ns (at most 0.04545), u_tile_rx.error_count[14]$_SDFFE_PP0P_/CLK at 0.2667, mean 0.2746; 0 of 176 por
    power     total                    36.27 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.7601 % (at most 2), 12.3 mV at u_tile_store.bank_read_data[293]$_DFF_P_ (119.475, 120.69)
    ir        drop/VSS                 1.1323 % (at most 2), 7.93 mV at clkbuf_leaf_101_clk (84.537, 153.9)
    frozen    ports                    0 changes
    frozen    pins                     0 changes
    frozen    pin_order                0 changes
    frozen    outline                  0 changes
    goals     power_mw                 36.265 (at most 44)

``make check-layout`` on each final layout, slow corner first::

    base:
      utilization 50.20%, target 50% within 0.5 points
      SLVT 1516 of 76037 logic cells, 1.99%, at most 35%
      check_layout: 0 misses
      clk: port register mean 294.6 ps, reference 300.2 ps, difference -5.6 ps, window 20.0 ps
      SRAM input hold buffers: 725
      check_clocks: 0 misses
      clk: port register mean 172.3 ps, reference 174.4 ps, difference -2.1 ps, window 20.0 ps
      SRAM input hold buffers: 725
      check_clocks: 0 misses
    narrow:
      utilization 55.60%, target 56% within 0.5 points
      SLVT 1908 of 73694 logic cells, 2.59%, at most 35%
      check_layout: 0 misses
      clk: port register mean 301.7 ps, reference 289.3 ps, difference +12.4 ps, window 20.0 ps
      SRAM input hold buffers: 642
      check_clocks: 0 misses
      clk: port register mean 174.6 ps, reference 168.2 ps, difference +6.4 ps, window 20.0 ps
      SRAM input hold buffers: 642
      check_clocks: 0 misses
    fast:
      utilization 56.01%, at most 60%
      SLVT 4109 of 75000 logic cells, 5.48%, at most 35%
      check_layout: 0 misses
      clk: port register mean 274.4 ps, reference 289.3 ps, difference -14.9 ps, window 20.0 ps
      SRAM input hold buffers: 534
      check_clocks: 0 misses
      clk: port register mean 174.0 ps, reference 168.2 ps, difference +5.8 ps, window 20.0 ps
      SRAM input hold buffers: 534
      check_clocks: 0 misses

The pin comparisons found north and south pins identical with the east order kept, and the die area,
the 262 signal and 2 supply pins and the east pin file of each product identical to release 1.2's. The
views of each product as release 2.0 passed their check with 0 misses, the bench passed all 24 runs
at 0.909 ns and 1.0 ns (``make fast-bench``), scan shift passed through the eight chains of each final
netlist (9,540 clocks), and the four-state run from reset passed on the RTL and on each final netlist
(1,911 core and 765 bus cycles, no unknown output, no wrong read).

Mutants
-------

The three runs drew the mutants of run 23 with the same verdicts. Survivors are draws 7 (lane 1's
grant delay bit), 17 (the resampler valid's lost reset) and 21 (the Code 39 clock gate's test enable),
and control draws 90 (Code 39 candidate tile), 98 (Code 128 ``have_last`` stuck at 1 in the check of
the last value) and 103 (I2of5 delay ``advance``): 27 of 30 and 17 of 20 caught, against bars of 85%
and 70%. Control draw 98, which run 22's draw had set aside, survives here as in run 21; ``make
mutant-proofs`` proves it equal to the real decoder at its ports on the mended RTL.

What was not run
----------------

The CI suite was not part of the release run. ``.ci/run`` in a fresh clone of ``b1f9091`` with
``env -i`` and an empty HOME failed one of its 21 steps, the FNC1 unit bench, whose reverse patches to
release 1.1 no longer applied to the Code 128 decoder and the model after the FNC4 mend::

    1 out of 2 hunks FAILED -- saving rejects to file rtl/bcr_dec_code128.sv.rej
    FAIL: release_1_1.patch does not apply to the tree

Commit ``6b889a0`` moved the patches' context to the new lines and changed nothing else; in a fresh
clone of it ``.ci/run`` passed all 21 steps in 21 minutes (1,278 s), the sign-off function group being
the longest lane (20 minutes with the bench's larger runs). ``make signoff`` does not run that bench,
so the release run stands for ``6b889a0``.
