Clocks, resets and control
==========================

The control units hold the engine together: the tile receiver fills the tile banks, the sequencer runs
the batches of scanlines and hands the edge lists between the lanes and the edge store, and the register
file on ``hclk`` talks to the core through ``bcr_cdc``. This part describes them, together with the clocks,
resets and modes that they implement.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 42

   * - Clock
     - Function mode
     - Fast grade
     - Shift mode
     - Domain
   * - ``clk``
     - 1.0 ns
     - 0.909 ns
     - 10.0 ns
     - Everything but the register file and the ``hclk`` half of ``bcr_cdc``
   * - ``hclk``
     - 2.5 ns
     - 2.5 ns
     - 10.0 ns
     - ``bcr_ahb_regs`` and the ``hclk`` half of ``bcr_cdc``

The fast grade of release 1.3 is the same RTL closed at 1.1 GHz. Only ``clk`` in function mode is
faster, so every figure below that counts ``clk`` cycles holds in both grades, and a figure in
nanoseconds is given for both.

The two clocks are asynchronous. In function mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both
are 1, every clock gate is open through its test enable (``scan_en``), and ``rst_n`` drives the core
reset directly, bypassing its synchronizer. The bypass (``bcr_reset_bypass``) is an inverter and an AO22
of the kit, kept as they are by synthesis, so that ``scan_mode`` = 0 blocks the port inside one cell. A
multiplexer left to synthesis came out with a consensus term, and ``rst_n`` then reached the core
registers in function mode by a path that the crossing check can't rule out.

Each lane, each of the eight decoders and the vote unit runs on its own gated clock from
``bcr_clock_gate``. The lanes open their gate during ``rst`` themselves. The decoders' and the vote unit's
gates are opened during ``rst`` by the top, because their own enables come from flip-flops that only the
reset defines.

Resets
------

``rst_n`` is synchronized in ``bcr_reset_sync`` by two flip-flops on assertion and release. Their output is
``rst_early``, and ``rst`` is ``rst_early`` one cycle later. ``tile_ready`` and ``res_valid`` clear on
``rst_early`` or ``rst``, everything else on ``rst``, so the two link outputs are already 0 in the cycle
before the core resets and stay 0 through the cycle in which it resets. Clearing them on ``rst_early``
alone is not enough, because a one-cycle ``rst_n`` pulse gives one cycle of each, and an output would
reload from a buffer in the edge that resets it. Counting from the ``clk`` edge that first samples ``rst_n`` low, ``rst_early`` is 1 after the
second edge, the link outputs fall at the third and the core resets at the fourth.

``hresetn`` is released synchronously by the SoC and used without a synchronizer as the synchronous reset
of the ``hclk`` domain, so a transfer in the first ``hclk`` cycle after it is served.

What each reset alone does at the ports is in :doc:`../interface`. Inside, the interplay is carried by two
flags:

* ``config_request`` (``clk``), set by ``rst`` and cleared when the core captures a configuration. It
  crosses into ``hclk`` as a level, so even a one-cycle ``rst`` pulse is seen, and the register file sends
  its configuration while it is set.
* ``config_pending`` (``hclk``), set by ``hrst``, by every configuration write and by ``config_request``,
  and cleared when a transfer starts.
* ``config_stale`` (``hclk``), set by ``hrst`` and by every configuration write at the edge where it
  lands, and cleared once no transfer is pending or in progress. It reaches the core through a plain
  synchronizer as ``config_changing``, within four ``clk`` cycles of the write.

Tile receiver
-------------

``bcr_tile_rx`` registers every input of the tile link at the north edge. A beat goes from the input
register either straight to the bank write port or, when it cannot be written yet, into a two-entry skid
buffer. ``tile_ready`` is a flip-flop, so a beat can arrive two cycles after the receiver decides to stop
(one for ``tile_ready``, one for the input register), and the skid buffer holds these two.

The receiver writes a beat one cycle after it arrives, at the bank and address that ``bank_of`` and
``bank_address_of`` give for its row and word. Two conditions govern a tile boundary. The link takes
beats there only while the sequencer's ``accept_enable`` is 1 and ``link_enable`` holds (the core is
configured and ``CTRL.enable`` is 1 both in the applied configuration and in the synchronized register
copy). Beat 0 is written only while ``accept_enable`` and ``start_enable`` hold, and ``start_enable`` is
that the core is configured and no configuration is stale or waiting. A beat 0 taken during a
configuration change therefore waits at the head of the skid buffer, the following beats fill it, and
``tile_ready`` falls, while NOFIRST beats at a boundary keep flowing at full rate because they are
dropped as they arrive. ``start_enable`` leaves ``CTRL.enable`` out, because ``link_enable`` already
keeps the link from taking a new beat 0, and a beat 0 that the link has taken must start its tile even
when the configuration that applies meanwhile clears the enable.

A RESTART that finds ``start_enable`` high starts its tile at once. One that finds it low closes the
partial tile, counts the protocol error and leaves the beat at the head of the skid buffer, where it
waits as at a boundary. The partial tile no longer holds the receiver open, so the waiting configuration
applies once the engine is empty, and the new tile runs under it.

To keep ``tile_ready`` low already in the cycle after a tile's last beat, the receiver follows the link's
own beat count from the port, and its last beat sets ``link_closing``, which keeps the boundary closed
until ``tile_loaded``, when the sequencer's ``accept_enable`` takes over. ``tile_ready`` is formed as two
candidates from flip-flops, one for a cycle with a handshake and one without, and the port's
``tile_valid`` and ``tile_first`` only select between them, so the input-to-``tile_ready`` path is a
few gates. ``tile_loaded`` pulses one cycle after the receiver presents the last beat to the banks, and
the tile counts as open until then, so no configuration can be applied under a tile that is still being
written.

Sequencer
---------

``bcr_sequencer`` scans a loaded tile in ``BATCHES = ceil(15 / LANES)`` batches. Batch ``b`` gives line
``b * LANES + j`` to lane ``j`` while that line exists, so at four lanes the last batch carries lines 12 to
14 and lane 3 is idle. For each lane with a line, the sequencer asks ``bcr_line_setup`` for the line's start
and step and pulses that lane's ``line_start`` when they arrive. The lanes therefore start a few cycles
apart, and the parameter bus is shared.

The two edge lists alternate between batches. A batch starts only when its list is free, and a list is
free from its ``list_released`` until a batch starts on it. When every lane of the batch has reported
``line_done``, the sequencer pulses ``batch_ready`` to the edge store with the batch's descriptor: the list,
a mask of the lanes that carried a line, each lane's record count (0 for an idle lane and for a line that
missed the tile), each lane's line index, the tile tag and whether the batch is the tile's last. The
record count of every region is rewritten for every batch, so an idle lane's region, which still holds a
line of an earlier batch, is never decoded again.

``accept_enable`` returns the tile banks to the receiver once every lane of the last batch has stopped
reading them (``lane_reading`` low, looked at three cycles after the last ``line_start``, because the lanes
may raise it one cycle late). The next tile's load then overlaps the last batch's edge writing and the
decoding of the last batches.

A tile counts as in the engine from ``tile_loaded`` until all eight decoders have passed the last line of
the tile's last batch. This gives ``STATUS.busy`` and, with the receiver's open tile, the condition under
which the core applies a new configuration.

Edge-list ownership model
~~~~~~~~~~~~~~~~~~~~~~~~~

The ping-pong of the two lists was model-checked before the sequencer was written, with
``model/murphi/edge_lists.m`` (``make model``). The model has two lanes, three lines (so the second batch
leaves lane 1 idle), both lists, up to two records a line and tile tags modulo 2. Every pulse of the RTL
is a one-entry message slot, a message that its receiver does not expect is an error, and the decoders'
back-pressure is the free interleaving of the two stream rules. It explores 1.8 million states in about
ten seconds and checks:

* ownership: no lane writes a list that the reader streams or that waits for it,
* data: every record decoded was written for the batch and line being decoded, so no stale region is
  read,
* order: the reader receives the batches in tile and batch order,
* deadlock: some rule is always enabled.

Four fault switches, each turned on by its own run of ``make model``, show that each check fails when it
should: keeping an old record count when a lane reports 0 records (data), starting a batch before its list
is released (ownership), losing a ``list_released`` that arrives while lanes run (deadlock) and advancing
the tile tag when the last batch starts instead of when it is handed over (order).

The first run of the model found that a second ``list_released`` could overwrite the first in its slot.
The RTL registers every pulse in the cycle after it, and a list takes several cycles to stream, so the
sequencer keeps one free flag per list and sets it from the pulse directly. The model states this as a
sender that waits while its slot is full. The model leaves out the record contents, the line setup, the
tile banks and resets, and it takes the edge store's queue of two descriptors as the sequencer's one-entry
hand-over slot plus the list being streamed, which the ping-pong cannot exceed.

Clock-domain crossing
---------------------

``bcr_cdc`` carries the configuration (15 bits: enable, edge threshold, symbology enables) to the core and a
status snapshot (the five counters, configured, busy, and three event flags) to the register file. Each
direction is a ``bcr_cdc_channel``: a four-phase handshake with held data, its request and acknowledge each
passing a ``bcr_sync``. The source loads the held data and raises the request in one cycle, only when the
previous handshake has fully ended, and the destination takes the data in the cycle after it sees the
synchronized request rise. The data buses are timed with ``set_max_delay`` of one ``clk`` period (1.0 ns,
and 0.909 ns in the fast grade) and no hold check, because the request reaches the destination two
flip-flops after the data is stable. The same bound applies to every other path between the clocks and
to ``rst_n`` on its way into the reset synchronizer.

Only the request is reset. The held data is never reset, so a reset in mid-handshake cannot hand the
destination a half-reset word. The acknowledge follows the synchronized request in every cycle, also
during the destination's reset, so a reset of the destination never cuts a handshake. A reset of the
source can cut a request after one cycle. The destination then still takes the (unchanged) held data and
acknowledges it, so after its reset the source waits a fixed time before loading new data: 8 ``hclk``
cycles for the configuration and 24 ``clk`` cycles for the status. By then the cut request has passed
the destination and its acknowledge has returned. The longest such tail is up to one destination cycle
until the request is first sampled, three destination cycles for it to pass the synchronizer and be
acknowledged, and three source cycles for the acknowledge to return. The table gives these times for
both grades. The status wait shrinks with ``clk`` in the fast grade and still exceeds its tail by 9 ns,
so both grades keep the two synchronizer stages and the same waits.

=========================================  ========================  ========  =========
Figure                                     Cycles                    1.0 ns    0.909 ns
=========================================  ========================  ========  =========
Bound on crossings and ``rst_n``           1 ``clk``                 1.0 ns    0.909 ns
Core out of reset after ``rst_n`` rises    4 ``clk`` edges           4.0 ns    3.6 ns
``config_changing`` after a write          at most 4 ``clk``         4.0 ns    3.6 ns
Tail of a cut configuration request        4 ``clk`` + 3 ``hclk``    11.5 ns   11.1 ns
Configuration wait after ``hrst``          8 ``hclk``                20.0 ns   20.0 ns
Tail of a cut status request               4 ``hclk`` + 3 ``clk``    13.0 ns   12.7 ns
Status wait after ``rst``                  24 ``clk``                24.0 ns   21.8 ns
Status snapshot interval, mean             7 ``clk`` + 7 ``hclk``    24.5 ns   23.9 ns
Status snapshot interval, longest          8 ``clk`` + 8 ``hclk``    28.0 ns   27.3 ns
Counter lag, longest                       8 ``clk`` + 13 ``hclk``   40.5 ns   39.8 ns
Status at 0 after ``hresetn`` rises        8 ``clk`` + 8 ``hclk``    28.0 ns   27.3 ns
``tile_ready`` after ``rst_n`` rises       14 ``clk`` + 8 ``hclk``   34.0 ns   32.7 ns
``tile_ready`` after both resets rise      7 ``clk`` + 9 ``hclk``    29.5 ns   28.9 ns
Old count held after a one-cycle ``rst``   28 ``clk`` + 2 ``hclk``   33.0 ns   30.5 ns
=========================================  ========================  ========  =========

Each of the four phases of a handshake passes a synchronizer in 2.5 cycles of its destination on
average and at most three, where the first flip-flop settles on the old value, and takes one more cycle
to answer. A snapshot interval is therefore 7 ``clk`` + 7 ``hclk`` on average and at most 8 ``clk`` + 8
``hclk``. The longest rows follow from it:

* A counter change that just misses a snapshot travels with the next one, which is sent at most one
  interval later and reaches the register five ``hclk`` cycles after it is sent (the crossing, the
  capture and the register), so a read lags the core by at most 8 ``clk`` + 13 ``hclk``.
* After ``hresetn`` the register file shows 0 until it takes a snapshot, at most one interval after
  ``hresetn`` rises.
* While the core is in reset, ``config_request`` keeps ``config_pending`` set, so configuration
  transfers run back to back and the core drops those that it captures in reset. The last one dropped
  can be captured at the third ``clk`` edge after ``rst_n`` rises, the next arrives at most 8 ``clk`` + 8
  ``hclk`` later, and ``tile_ready`` rises three cycles after that (``config_waiting``,
  ``core_configured``, ``tile_ready``).
* With both resets released together no transfer runs during ``hrst``. ``hresetn`` is sampled at most
  one ``hclk`` cycle after it rises, the configuration wait adds 8 ``hclk``, the request is captured
  within four ``clk`` cycles and ``tile_ready`` rises three cycles later. Where ``rst_n`` rises later
  than ``hresetn``, the ``rst_n`` row applies from its rise.

The last row is the testbench's bound, explained below.

The core holds a captured configuration until the engine is empty (no open tile in the receiver, no tile
in the engine) and then applies it in one cycle. While it waits, and while ``config_changing`` is 1, the
receiver writes no beat 0. ``config_stale`` falls only after the four phases of the transfer that
carried the written values have ended, so ``config_changing`` overlaps ``config_waiting``, which rises at
the capture, and no tile can start between the two. ``CTRL.enable`` also crosses on its own through a
synchronizer (``register_enable``), so that a write that clears it closes the link at once. Both levels
are single bits taken straight from ``hclk`` flip-flops; the configuration itself only ever crosses
through the handshake. After
``rst`` the core has no configuration, so the receiver keeps ``tile_ready`` at 0 until the first one
arrives, which it applies at once because the engine is empty.

The status source sends continuously, one snapshot every 24.5 ns on average and at most every 28 ns. The core's event pulses (result
sent, protocol error, overflow) are collected in sticky flags that travel with the next snapshot and set
the ``IRQ_STATUS`` bits when it is captured. While the core is in reset, a synchronized copy of ``rst``
clears the register file's copy of the status.

The synchronizer flip-flops are ``sync_stage1`` and ``sync_stage2`` inside every ``bcr_sync`` instance
(``u_sync*``), which the flow keeps out of the ends of the scan chains.

What was run
~~~~~~~~~~~~

``tests/unit/control/run.sh`` runs a unit testbench of the register file and ``bcr_cdc`` in the
simulator, with ``hclk`` drifting against ``clk`` so that the reset loops meet many phases. It checks the
reset values, byte and halfword writes, a transfer in the first cycle after ``hresetn``, the configuration
waiting for an idle engine, counters, interrupts, ``rst`` alone, a one-cycle ``rst``, ``hresetn`` alone,
``hresetn`` and ``rst`` at every cycle of a configuration transfer (the core must only ever hold a whole
configuration that the register file has held) and ``rst`` at every cycle of a status transfer (a
snapshot must never mix two). It passes, and it fails on a copy whose held data is reset by ``hrst`` and
on a copy in which ``rst`` does not set ``config_request``. It does not fail on a copy without the settle
wait: in a zero-delay simulation the capture of a cut request always lands before the reload, so the
wait's purpose rests on the timing argument above. The engine's testbench times the wait itself. At the
end of its ``core_reset`` run it gives the core a one-cycle reset between two ``hclk`` edges, reads
``TILE_COUNT`` in every ``hclk`` cycle, and requires the old count to hold for 28 ``clk`` plus two ``hclk``
cycles (33 ns, and 30.5 ns in the fast grade, since the testbench takes the ``clk`` period it is given),
which a shorter wait breaks.

The unit testbench does not look at ``config_changing`` or ``register_enable``. The engine's testbench
does: its ``registers`` and ``bus_reset`` runs start a tile right after a configuration write and its
read-back and expect the new configuration, and its ``protocol`` run expects NOFIRST beats at full rate
right after a write of ``CTRL``. The ``protocol`` run also clears ``CTRL.enable`` 0 to 3 cycles after a
beat 0 that waits behind a configuration write, and offers a beat 0 at 16 offsets from a ``CTRL`` write
that clears the enable, and requires every tile that the link took to be decoded and the link to stay
closed after it. It then sends a RESTART 10 to 1,000 ns after a ``SYMBOLOGY_ENABLE`` write, behind
partial tiles of 1 to 2,000 beats, and expects the new tile's results under the written value. The
``core_reset`` run places one-cycle ``rst_n`` pulses across the hand-off of a tile's first result, from
10 cycles before its header to 4 after, and its result monitor takes any beat without ``res_first``
outside a packet as an error.
