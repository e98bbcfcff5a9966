Run 23: release 2.0 mends, bench cases and three layouts
========================================================

Four faults of release 2.0's first hand-off (commit ``2e12300``) were shown at the ports with legal
input: a beat 0 taken while a configuration was stale stopped the link inside the tile when the
configuration that then applied cleared ``CTRL.enable``; a RESTART under a stale configuration started
its tile under the dropped tile's configuration; after a one-edge ``rst_n`` pulse ``res_valid`` reloaded
the full packet buffer at the edge where the core reset and let a beat without ``res_first`` out; and a
Code 128 symbol with FNC4 was read as another string. The causes and mends are in commit ``58f8924``.
This run shows the bench cases failing on the old RTL and passing on the new, lays out the three
products from the mended RTL, and records their sign-off figures.

Bench cases
-----------

The bench keeps its twelve runs (the sign-off command's limit). ``protocol`` gained the CTRL and RESTART
cases, ``core_reset`` the one-cycle pulses across a result hand-off, and ``fnc1`` four Code 128 tiles
drawn in the bench. Each run was built in Verilator with the old RTL (``59d17a9``) and the new one:

================  ==========================  ============
Run               RTL of ``59d17a9``          ``58f8924``
================  ==========================  ============
``protocol``      BENCH FAIL, 17 failures     PASS, 1.8 s
``core_reset``    BENCH FAIL, 6 failures      PASS, 2.3 s
``fnc1``          BENCH FAIL, 2 failures      PASS, 0.6 s
other nine        PASS                        PASS
================  ==========================  ============

The first failures on the old RTL::

    enable stop, beat 0 behind a write, offset 0: the link stopped inside the tile with 2 beats taken,
        CTRL enable 0 for 6000 cycles
    reset: tile_ready or res_valid is 1 while the core leaves reset (tile_ready 0, res_valid 1)
    result: beat without a header (res_first = 0 outside a packet), data 000000001c2b0000
    unexpected packet for tile 16 (set fnc4 tile 0): tag 16 Code 128 length 1 lines 0007 mark 0 "Z"

The RESTART case failed at all six of its points (partial tiles of 1 to 2,000 beats, 10 to 1,000 ns
after the write): the Code 39 tile gave no string under 0x10 and the I2of5 tile gave its string. The
hand-off case failed only with the pulse 4 and 3 cycles before the header, as expected of a
one-cycle window. All twelve runs take 10.4 s together. The model's new FNC4 tests failed on the old
model (5 of 7) and pass; the unit benches and ``make mutant-proofs`` pass on the new RTL.

Layouts
-------

Synthesis of the mended RTL gave 56,711 cells at 1.0 ns (one fewer than release 2.0's first hand-off)
and 56,821 at 0.909 ns. The flow was unchanged at first, and the own clock check then missed in two
products::

    base: MISS clk port register mean 271.6 ps, -28.6 ps from the reference 300.2 ps, outside 20.0 ps
    fast: MISS clk port register mean 188.5 ps, +20.3 ps from the reference 168.2 ps, outside 20.0 ps

With the same settings the base's port registers came 17.5 ps earlier at SS than on the first
hand-off's netlist (289.1 ps), and the grade's 18.0 ps later at FF (170.5 ps). The root pad (``CLOCK_ROOT_PAD``, a ``BUFx4`` ahead of the root, about 25 ps at
SS) was moved accordingly: one in the base (none before) and none in the grade (one before); the
narrow product keeps its one (``0946f17``). The own clock check then passed in all three:

=======  ============================  ============================
Product  ``clk`` port regs SS / FF      against the slot
=======  ============================  ============================
base     294.6 / 172.3 ps               -5.6 / -2.1 ps
narrow   301.7 / 174.6 ps               +12.4 / +6.4 ps
fast     274.4 / 174.0 ps               -14.9 / +5.8 ps
=======  ============================  ============================

The layouts do not depend on the thread count: narrow and grade built at six and at eight threads
gave the same DEFs (MD5 narrow ``bb4a568dfa55``; base ``a7d5b59758a5`` and grade ``84756738bdbf`` after
the pad change).

Sign-off
--------

A whole sign-off run of each product with ``--record`` (``-j 14``, one at a time) passed and wrote
``runs/signoff.csv``::

    SIGNOFF PASS bcr_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bcr_engine_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bcr_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The narrow run came before the base's pad change; its ``frozen`` check compared it with the base's
earlier DEF, whose logic is the same. Run 24 compares it with the final one.

``bcr_engine``::

    slack     setup/func/SS            0.06376 ns (at least 0), tile_valid to u_tile_rx.link_open$_SDFFE_PP0P_/D
    slack     hold/func/SS             0.013406 ns (at least 0), scan_in[7] to u_ahb_regs.phase_address[9]$_DFFE_PP_/SI
    slack     setup/func/FF            0.18338 ns (at least 0), tile_valid to u_tile_rx.link_open$_SDFFE_PP0P_/D
    slack     hold/func/FF             0.008198 ns (at least 0), scan_in[7] to u_ahb_regs.phase_address[9]$_DFFE_PP_/SI
    clocks    port_skew/func/SS/clk    0.01253 ns (at most 0.05), u_result_tx.res_valid$_SDFFE_PP0P_/CLK at 0.3089, mean 0.2964; 0 of 176 port registe
    power     total                    32.1 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD                 1.8006 % (at most 3), 12.6 mV at clkbuf_leaf_19_clk (111.942, 151.47)
    ir        drop/VSS                 1.3434 % (at most 3), 9.4 mV at clkbuf_leaf_19_clk (111.942, 151.74)
    mutants   all                      90 % (at least 85), 27 of 30 caught (2 others proved equivalent); see /var/cache/bcr_build/signoff/bcr_engine/m
    mutants   control                  85 % (at least 70), 17 of 20 caught (0 others proved equivalent); see /var/cache/bcr_build/signoff/bcr_engine/m
    frozen    ports                    0 changes
    frozen    pins                     0 changes
    frozen    pin_order                0 changes
    frozen    outline                  0 changes
    goals     power_mw                 32.102 (at most 40)
    goals     ir_drop_pct              1.8006 (at most 2)
    rtl       note: not a full proof: 103 of 51837 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_fetch.
    drc       note: the deck ran on 89 of the die's 442 windows; --seed draws others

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
    goals     utilisation_pct/min      55.598 (at least 55.5)
    goals     utilisation_pct/max      55.598 (at most 56.5)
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

Against the first hand-off (run 22):

=====================  =====================  =====================  =====================
Figure                 Base                   Narrow                 Grade fast
=====================  =====================  =====================  =====================
Setup SS / FF          +36.6 / +160.1 to      +38.1 / +157.1 to      +17.6 / +108.2 to
                       +63.8 / +183.4 ps      +50.6 / +173.1 ps      +9.1 / +107.1 ps
Hold SS / FF           +24.8 / +6.0 to        +23.0 / +4.8 to        +24.8 / +6.3 to
                       +13.4 / +8.2 ps        +28.0 / +11.9 ps       +29.4 / +9.5 ps
Power                  32.3 to 32.1 mW        32.2 to 32.2 mW        36.3 to 36.3 mW
Drop VDD / VSS         1.47 / 1.04 to         1.55 / 1.08 to         1.72 / 1.30 to
                       1.80 / 1.34%           1.54 / 1.14%           1.76 / 1.13%
Port-register skew     12.0 to 12.5 ps        13.4 to 21.2 ps        8.1 to 8.0 ps
SRAM hold buffers      1,183 to 725           684 to 642             716 to 534
SLVT share             1.18 to 1.99%          1.39 to 2.59%          4.58 to 5.48%
=====================  =====================  =====================  =====================

The grade's setup slack fell by 8.5 ps to +9.1 ps; its worst path is still the tile link, now from
``tile_valid`` into ``u_tile_rx.link_open`` at SS. The base's VDD drop rose to
1.80%, at a leaf buffer of the clock tree, within its 2.0% goal. Coverage is 95.27% of lines and
92.89% of branches, and the mutant draw is the same in all three runs: 27 of 30 and 17 of 20 caught,
survivors 7, 17, 21, 90, 98 and 103 (the sites of run 21), each with its test, proof or reason in the
README.

What was not run
----------------

The CI suite and the release run are run 24. The bench cases were run in Verilator and in the
project's simulator only at 1.0 ns; the sign-off command's ``bench`` and ``gatesim`` ran them at each
product's period.
