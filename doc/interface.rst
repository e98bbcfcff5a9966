bcr_engine interface
====================

``bcr_engine`` takes 128x128 tiles of 8-bit pixels on the tile link, decodes the barcodes that it finds
along fifteen parallel scanlines of each tile, and sends every string that three scanlines agree on as a
packet on the result stream. Software sets it up and reads its counters through an AHB-Lite register
file. This document gives everything that can be seen at the ports, and it is the reference for the
testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 9 64

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, and 1.1 GHz in the fast grade
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asserted and released synchronously to ``hclk``
   * - ``tile_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered
   * - ``tile_ready``
     - out
     - 1
     - ``clk``
     - The engine takes the beat, from a flip-flop
   * - ``tile_first``
     - in
     - 1
     - ``clk``
     - The beat is beat 0 of a tile
   * - ``tile_data``
     - in
     - 64
     - ``clk``
     - Eight pixels
   * - ``tile_angle``
     - in
     - 10
     - ``clk``
     - Scan angle, sampled with ``tile_first``
   * - ``tile_pitch``
     - in
     - 8
     - ``clk``
     - Line pitch, sampled with ``tile_first``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result beat is offered, from a flip-flop
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the beat
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - Header beat of a packet
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Header or characters
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select, direction and bus ready
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - Byte address within the register block
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type (only bit 1 is looked at: NONSEQ and SEQ are transfers)
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Byte, halfword or word
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Always 1, so every transfer has zero wait states
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - Always 0 (OKAY)
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, valid in the data phase
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, active high level, from a flip-flop
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable and scan mode, both 0 in function mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, gated by ``scan_mode``, so they are 0 in function mode

Tile link
---------

A tile is 2,048 beats in raster order, 16 beats a row and 128 rows. Beat ``b`` holds row ``y = b / 16``
and pixels ``x = 8 * (b % 16) + i`` for ``i = 0..7``, pixel ``i`` in ``tile_data[8i+7:8i]``. A beat moves
at a rising edge of ``clk`` where ``tile_valid`` and ``tile_ready`` are both 1. Beat 0 carries
``tile_first = 1`` and the tile's header, which is sampled only with it:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Format
   * - ``tile_angle``
     - Direction of the scanlines, a full turn in 1,024 steps (256 is a quarter turn)
   * - ``tile_pitch``
     - Distance between neighbouring scanlines in pixels, unsigned 4.4 fixed point (0x28 is 2.5 pixels)

The localizer may hold ``tile_valid`` low between any two beats. ``tile_ready`` comes straight from a
flip-flop, and the engine keeps it at 0 at a tile boundary until it can start the next tile. A tile can
start when all of these hold:

* the lanes of the previous tile's last batch have finished reading the tile banks,
* the core has its configuration from the register file (after ``rst_n``),
* ``CTRL.enable`` is 1 both in the configuration the core runs and in the register.

Inside a tile ``tile_ready`` may also fall for a few cycles, which the localizer must allow for. The
first cycle of ``tile_ready = 0`` after a tile's last beat is the cycle right after that beat's handshake,
so the localizer never hands over beat 0 of the next tile before the engine can take it. While a new
configuration is on its way to the core, beat 0 and up to two more beats of the next tile can be taken,
and the link then pauses inside the tile until the configuration applies (see `Configuration changes`_).

Tiles are numbered in the order in which their last beat is taken. The first tile after ``rst_n`` has
tag 0, and the tag wraps after 65,535. Every result packet carries the tag of its tile.

Protocol errors
~~~~~~~~~~~~~~~

The engine counts two protocol errors in ``ERROR_COUNT`` and flags them in ``IRQ_STATUS[1]``:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Error
     - Cause
     - Outcome
   * - RESTART
     - A beat with ``tile_first = 1`` while a tile is partly received
     - The partial tile is dropped and this beat is beat 0 of a new tile, with its header, also while
       ``CTRL.enable`` is 0, since the link is inside a tile. During a configuration change the beat
       waits, with the link paused, until the configuration applies, as a beat 0 at a boundary does
   * - NOFIRST
     - A beat with ``tile_first = 0`` while beat 0 is expected
     - The beat is taken and dropped

A dropped partial tile gets no tag and gives no results. A stream of NOFIRST beats is taken at full rate
(``tile_ready`` stays 1 while the engine can start a tile), so a localizer that lost track of its tiles
can resynchronize with its next ``tile_first``.

Result stream
-------------

Each result is one packet: a header beat with ``res_first = 1``, then ``ceil(length / 8)`` character
beats. ``res_last`` is 1 on the final beat. A beat moves at a rising edge of ``clk`` where ``res_valid``
and ``res_ready`` are both 1, and the consumer may hold ``res_ready`` low for any time. Once ``res_valid`` is
1, it and ``res_first``, ``res_last`` and ``res_data`` stay unchanged until the beat moves, unless
``rst_n`` cuts the packet.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - tile tag
     - Tag of the tile that gave the result
   * - [18:16]
     - symbology
     - 0 EAN-13, 1 EAN-8, 2 UPC-A, 3 Code 128, 4 Code 39, 5 Interleaved 2 of 5
   * - [23:19]
     - length
     - Characters in the string, 1 to 30
   * - [38:24]
     - line mask
     - The three scanlines that agreed: bit ``k`` is 1 for each of the three lowest-numbered scanlines
       of the tile that read the string
   * - [39]
     - GS1-128 mark
     - 1 for a Code 128 string whose first value after the start character is FNC1 (a GS1-128
       symbol), 0 in every other packet (release 2.0; 0 in releases 1.x)
   * - [63:40]
     - 0
     -

Character beat ``m`` holds characters ``8m`` to ``8m + 7`` as ASCII, character ``8m + i`` in bits
``[8i+7:8i]``, and unused characters are 0. An EAN-13 read whose first digit is 0 is reported as UPC-A
with the remaining 12 digits. Check digits are part of the string.

In Code 128, release 1.2 reports every FNC1 after the first value as GS (0x1D), so the element strings
of a GS1-128 label arrive separated. Release 1.1 reported no character for any FNC1. The leading FNC1
gives no character in both releases, so a label without separators gives the same string in both. A
GS counts toward the length, and a label whose string with separators exceeds 30 characters is not
read.

Release 2.0 marks a GS1-128 string in header bit 39, the GS1-128 mark. The bit is 1 when the Code 128
symbol's first value after the start character is FNC1, and 0 for every other Code 128 symbol and for
every other symbology. A leading character could not mark the string uniquely, because code set A also
encodes a literal GS (value 93): a code set A symbol that starts with value 93 gives a leading GS and
mark 0. The mark is the symbology modifier that a host reports in the symbology identifier ``]C1``.
The leading FNC1 still gives no character, so the string and the length are those of release 1.2, and
a consumer of release 1.x reads bit 39 as 0 and sees the packet it knew. Three scanlines agree on a
string only when they also agree on its mark, so one tile can send the same characters twice, once with
each mark.

A string is sent once per tile per symbology and mark, as soon as three distinct scanlines of the tile agree on
it, so a tile can give several packets. The order of a tile's packets is free. Every packet of tile
``n`` is sent before any packet of tile ``n + 1``. A symbol that the same string repeats in consecutive
tiles gives one packet in each.

A packet can be cut short only by ``rst_n``. The consumer recognizes a cut packet by a header beat
(``res_first = 1``) that follows a beat without ``res_last``, and drops the partial packet.

Registers
---------

The registers are 32-bit words at byte offsets within the engine's 4 KB block, on ``hclk``. Every
transfer takes zero wait states: a write lands at the end of its data phase, and a read returns the
register's value at the start of its data phase, so a read right after a write to the same register
returns the written value. Byte and halfword writes change only their byte lanes. Reads of other offsets
return 0, and writes to them and to read-only registers are ignored. Bits outside the listed fields read
0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 12 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] enable: the engine starts new tiles. [1] irq_enable
   * - 0x004
     - ``EDGE_THRESHOLD``
     - RW
     - 0x0000_0010
     - [7:0] minimum derivative amplitude of an edge
   * - 0x008
     - ``SYMBOLOGY_ENABLE``
     - RW
     - 0x0000_003F
     - [5:0] one bit per symbology code of the result header
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] core in reset. [1] core configured. [2] core busy (a tile is between its last beat and the end
       of its decoding)
   * - 0x010
     - ``TILE_COUNT``
     - RO
     - 0
     - [15:0] tiles taken since ``rst_n``, saturating
   * - 0x014
     - ``RESULT_COUNT``
     - RO
     - 0
     - [15:0] results handed to the result transmitter (one more than the headers sent while a result
       waits there), saturating
   * - 0x018
     - ``ERROR_COUNT``
     - RO
     - 0
     - [15:0] protocol errors, RESTART and NOFIRST, saturating
   * - 0x01C
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - [15:0] scanlines cut short by the record budget. [31:16] candidates dropped on a full vote table.
       Both saturating
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] a result was handed to the result transmitter. [1] a protocol error. [2] an overflow (either
       half of ``OVERFLOW_COUNT``)
   * - 0x024
     - ``ID``
     - RO
     - 0x0BC2_0001
     -

The counters live in the core, are cleared by ``rst_n`` and reach the register file as snapshots, one
about every 25 ns (24 ns in the fast grade). A counter read therefore lags the core by at most 40.5 ns
(39.8 ns in the fast grade). While the core is in reset, ``STATUS`` reads 0x1 and the counters read 0.

Interrupt
~~~~~~~~~

An ``IRQ_STATUS`` bit is set when its event reaches the register file, and cleared by writing 1 to it. An
event that arrives in the same cycle as the clearing write wins, so no event is lost. ``irq`` is
``CTRL.irq_enable`` AND (any ``IRQ_STATUS`` bit), registered, so it follows a change of either within two
``hclk`` cycles.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

``CTRL.enable``, ``EDGE_THRESHOLD`` and ``SYMBOLOGY_ENABLE`` form the configuration. After every write to
one of them the register file sends the whole configuration to the core, and it also sends it after
``hresetn`` and whenever the core asks for it after ``rst_n``. The core applies a configuration only
while no tile is in the engine: a tile that has started (its beat 0 was written into the tile banks)
finishes decoding under the configuration it started with.

A write marks the core's configuration as stale within four ``clk`` cycles of the ``hclk`` edge that
ends its data phase, long before the new values arrive. From then on the engine writes no beat 0 until
the new configuration has arrived and been applied, which happens once the engine is empty. A tile whose
beat 0 is taken on the link 4 ns or more after a configuration write therefore runs under the written
values in either grade, and so does every tile started after a read returns them. A write that clears
``CTRL.enable`` also stops the link at the next tile boundary within the same four cycles, never inside a
tile. A beat 0 that the link took before it closed still starts its tile, which is received and decoded,
and the link stays closed after it.

While a configuration is stale the link still takes beats at a tile boundary, so a stream of NOFIRST
beats keeps its full rate, and a beat 0 taken then waits in the receiver with the link paused until
the configuration applies. Every tile runs under exactly one configuration.

Resets
------

The two resets are independent. Each clears its own domain and leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Event
     - ``rst_n`` asserted alone
     - ``hresetn`` asserted alone
   * - At assertion
     - ``tile_ready`` and ``res_valid`` fall at the third ``clk`` edge after ``rst_n`` falls, and the rest
       of the core resets at the fourth, so no beat moves at the edge where the core resets
     - The register file resets at the next ``hclk`` edge. ``hreadyout`` stays 1
   * - Lost
     - The partial tile, every tile not fully decoded, the results not yet sent and the counters. A packet
       on the result stream is cut
     - Register values and pending interrupt flags
   * - During
     - ``STATUS`` reads 0x1 and the counters read 0. Register writes are taken as usual
     - Tiles that have started finish under the configuration they have. Beat 0 of the next tile may
       be taken and waits, with the link paused, until the register reset values have been applied
       after the release
   * - After release
     - The core leaves reset at the fourth ``clk`` edge after ``rst_n`` rises, then asks for the
       configuration. ``tile_ready`` rises once it has arrived, at most 34.0 ns after ``rst_n`` rises
       (32.7 ns in the fast grade). Tile tags restart at 0
     - The registers hold their reset values, and the register file sends that configuration to the
       core, which applies it at the next tile boundary. ``STATUS`` and the counters read 0 until the
       first status snapshot after the release, at most 28.0 ns later (27.3 ns in the fast grade)
   * - First cycle after
     - The localizer may offer a beat, which waits for ``tile_ready``
     - A transfer whose address phase is the first ``hclk`` cycle after release is served

With both resets asserted together the engine comes up with the register reset values. Released
together, ``tile_ready`` rises at most 29.5 ns after ``hresetn`` rises (28.9 ns in the fast grade), and
where ``rst_n`` rises later, within the time given for ``rst_n`` alone. Note that a
``hresetn`` that cuts a configuration transfer cannot give the core a mix of two configurations: the
transfer's data is held and never reset, so the core takes either the old values or the register reset
values.

Shared resources
----------------

Requests meet in the following places. The outcome is fixed in each case, or the order is free where
this says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two lanes ask for one tile bank in one cycle
     - Lanes that ask for the same word share one read. Otherwise one lane gets the bank by rotating
       priority and the others retry in the next cycle. Only the time that a tile takes depends on this,
       never a result
   * - A configuration write while a tile is in the engine
     - The tile finishes under the old configuration, and the next tile starts under the new one after
       the engine has emptied. Its beat 0 may be taken earlier and wait, with the link paused
   * - Two configuration writes in quick succession
     - The core ends up with the later one. It may see the earlier one in between, but never applies it
       to part of a tile
   * - An AHB access while the core is in reset
     - Served at once. Writes are kept and reach the core after its reset. ``STATUS`` reads 0x1
   * - An event and an ``IRQ_STATUS`` clear in one cycle
     - The event wins
   * - Results of one tile
     - Order free
   * - Results of consecutive tiles
     - In tile order
   * - The next tile's load and the previous tile's decoding
     - Overlap. Results of the previous tile can appear while the next tile is being loaded
