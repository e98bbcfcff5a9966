Edges, element records and the edge store
=========================================

Each lane turns the 181 samples of its scanline into a list of elements, the runs of one colour between
two edges, and writes them into its region of an edge list. The edge locator finds the edges in the
derivative of the sample stream and places them to a sixteenth of a pixel, the width quantizer turns
the edge positions into element widths, and the edge writer packs the records into the edge-list SRAM.
When a batch of lines is complete, the edge store reads the list back as two element streams, one
forward and one reverse, for the two sets of decoders.

The reference model is ``model/edges.py``. Its ``line_records`` gives the records of a line exactly as
the RTL writes them, and ``element_stream`` gives the beats of a batch in either direction.

Widths, not module counts
-------------------------

The lane measures element widths and leaves module counts to the decoders. A lane can't tell which
symbology it is looking at, and the character frame differs by symbology: 7 modules for EAN and UPC, 11
for Code 128, while for Code 39 and Interleaved 2 of 5 it depends on the wide-to-narrow ratio of the
printed symbol.
Converting an edge-to-similar-edge distance into modules needs the width of that frame, so each decoder
does it over its own character frame, from the sum of two neighbouring element widths. The lane's width
quantizer therefore stops at widths in sixteenths of a pixel, which every decoder can use.

Edge locator
------------

Derivative
~~~~~~~~~~

The locator works on the in-tile samples of a line only. With the in-tile values numbered
:math:`s_0 \dots s_{N-1}` from the first in-tile sample, the derivative is
:math:`d_j = s_j - s_{j-1}` for :math:`j = 1 \dots N-1`, with :math:`d_0 = d_N = 0`. The value
:math:`d_j` belongs to the point halfway between samples :math:`j-1` and :math:`j`. Positions are
counted in sixteenths of a pixel from sample :math:`s_0`, so sample :math:`j` lies at :math:`16j`.

Peaks and the adaptive threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Derivative index :math:`i` (1 to :math:`N-1`) is a candidate edge when all of these hold:

* it is a peak of the signed derivative: a rising candidate has :math:`d_i > 0`, :math:`d_i > d_{i-1}`
  and :math:`d_i \ge d_{i+1}` (a local maximum, the first index of a flat top), and a falling candidate
  has :math:`d_i < 0`, :math:`d_i < d_{i-1}` and :math:`d_i \le d_{i+1}` (a local minimum),
* :math:`|d_i| \ge` ``edge_threshold_min`` (EDGE_THRESHOLD[7:0], reset value 16),
* :math:`|d_i| \ge \lfloor E / 4 \rfloor`, where :math:`E` is the envelope.

The peak is taken on the signed derivative, not on its magnitude, because the two edges of a narrow
element have opposite signs and lie next to each other. With one sample per pixel, a bar one sample wide
gives :math:`d = -160, +160` on two neighbouring indices. A rule on the magnitude sees a flat top there
and keeps only one of the two edges, so elements narrower than about two samples were lost, and an
EAN-13 or UPC-A symbol (95 modules and its quiet zones) could not be read in a 128x128 tile at any angle.
The signed rule keeps both edges.

The envelope is an 8-bit value, 0 at the start of every line, updated once per derivative index in
order. With :math:`E' = E - \lfloor E / 16 \rfloor`, the new envelope is :math:`|d_i|` when :math:`i`
is a candidate and :math:`|d_i| > E'`, and :math:`E'` otherwise. So a strong edge raises the threshold
to a quarter of its amplitude, and the threshold falls back by about 6% a sample. Within a symbol the
narrow elements, whose edges a blurred image weakens, still pass, while noise in a quiet zone after a
strong edge does not. For example, after an edge of amplitude 210 a second edge of 30 six samples
later is ignored (the threshold is still 38), but one of 30 after sixty quiet samples is kept.

Two candidates of one polarity are never adjacent, because each is a strict peak against its left
neighbour and at least as large as its right one. A rising and a falling candidate can be adjacent, so
a lane can commit an edge, and write a record, at every derivative index. The record budget of the edge
writer bounds this rate (see below).

Threshold figures
~~~~~~~~~~~~~~~~~

The constants of the adaptive threshold (a quarter of the envelope, a decay of a sixteenth a sample and
the minimum of 16) are unchanged from the magnitude rule. A narrow element has less contrast after blur,
so we compared a quarter of the envelope with three sixteenths and an eighth, on symbols drawn by the
model's renderer (``model/render.py``) and read by ``model/edges.py`` along the model's scanlines. The
run covered EAN-13, EAN-8, UPC-A, Code 128 ("AB12"), Code 39 ("AB", ratio 3) and Interleaved 2 of 5
("12345", ratio 3) at modules of 1.5, 1.75, 2.0 and 2.5 pixels, blur of 0.4, 0.55 and 0.7 pixels, noise
of 2, 3 and 4 grey levels and angles 116, 128, 140 and 384, one tile for each combination with a seed of
its own and a line pitch of one pixel. A line
counts when the symbol and two modules of quiet zone on each side lie in the tile. It is right when it
has exactly the symbol's element count plus the two quiet-zone runs, so that a lost narrow element or a
noise edge in a quiet zone both count as misses. The width error is the largest difference between a
record and the printed element, in modules.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rule and threshold
     - Lines right
     - Of lines
     - Largest width error
   * - magnitude, :math:`E/4`
     - 312
     - 7542
     - 0.28 module
   * - signed, :math:`E/4`
     - 7538
     - 7542
     - 0.83 module
   * - signed, :math:`3E/16`
     - 7538
     - 7542
     - 0.83 module
   * - signed, :math:`E/8`
     - 7538
     - 7542
     - 0.83 module

By module size the signed rule with :math:`E/4` gets 3236 of 3240 lines right at 1.5 pixels and every
line at 1.75 pixels and wider, while the magnitude rule gets none right below 2.0 pixels. The four
misses are the same for all three thresholds (two lines of UPC-A and one each of Code 128 and Code 39,
all at 1.5 pixels with blur 0.55 or 0.7 and noise 3 or 4), so the threshold is not what limits there,
and we kept a quarter of the envelope. The largest width errors come from the narrow elements at 1.5 pixels and
0.7 pixel of blur, and shrink to 0.2 module at 2.5 pixels. For example, an EAN-13 at 1.57 pixel modules,
angle 128, blur 0.4 and noise 2.5 gives its 61 records on all fifteen lines, with every width within 0.45
module, where the magnitude rule gave 37 to 41 records. A further run of EAN-13 at modules of 1.2 to
1.5 pixels and blur of 0.7 to 0.9 pixel found the three thresholds equal again: below 1.5 pixels, or
with more blur, the narrow elements lose their derivative peak altogether. On a short Code 128 at 1.5
pixels with blur 0.7 and noise 4, a quarter of the envelope lost one line of fifteen at two of three
angles that the lower thresholds kept. At noise 6 to 8 the quiet zones gain edges through the minimum of
16, and the lower thresholds lost about as many lines there as they gained, so this run gave no clear
reason to change the constant either.

Sub-pixel position
~~~~~~~~~~~~~~~~~~

A parabola through the three derivative values around a candidate gives its vertex. With
:math:`\sigma` the sign of :math:`d_i`, :math:`a = \sigma d_{i-1}`, :math:`b = \sigma d_i`,
:math:`c = \sigma d_{i+1}`, the numerator :math:`n = c - a` and the denominator
:math:`D = 2b - a - c` (at least 1 for a candidate, and :math:`|n| \le D`), the offset in sixteenths is

.. math::

   q = \left\lfloor \frac{16|n| + D}{2D} \right\rfloor, \qquad
   \delta = \operatorname{sign}(n)\, q, \qquad -8 \le \delta \le 8,

which is :math:`8n/D` rounded half away from zero. The edge lies at :math:`16i - 8 + \delta`. A
two-sample ramp from 40 to 120 to 200, for example, gives :math:`d = 80, 80` at indices :math:`i` and
:math:`i+1`, so :math:`a = 0`, :math:`b = c = 80`, :math:`q = 8` and the edge lies exactly on the
middle sample, at :math:`16i`. For blurred edges with a Gaussian spread of 0.5 to 1.2 pixels the model's
tests find every position within two sixteenths of the true edge.

When the neighbour of a candidate belongs to the edge of the other polarity next to it, its sign is
opposite and it pulls the vertex outward. Each edge of an element one sample wide moves out by three
sixteenths, so the element reads 22 sixteenths wide instead of 16. Setting such a neighbour to 0 in the
fit made no difference to the width errors of the figures above, so the fit is the same for every
candidate.

In the RTL the division is a restoring divider with one quotient bit per pipeline stage. Since
:math:`|n| \le 510` and :math:`D \le 1020`, the dividend :math:`16|n| + D` needs 14 bits, the divisor
:math:`2D` 11 bits, and the quotient never exceeds 8.

Polarity rule
~~~~~~~~~~~~~

A candidate with :math:`d_i > 0` is a rising edge (dark to light), one with :math:`d_i < 0` a falling
edge. The locator holds one pending edge. A candidate of the pending edge's polarity replaces it only if
its amplitude :math:`|d_i|` is strictly larger. A candidate of the other polarity commits the pending
edge and becomes the new pending edge. At the end of the line the pending edge is committed. Edges
therefore alternate in polarity, and of the candidates between two polarity changes only the strongest
is kept (the first one, on a tie).

Out-of-tile samples
~~~~~~~~~~~~~~~~~~~

Samples outside the tile arrive with ``sample_in_tile`` = 0 and are ignored, whatever their value. The
in-tile samples of a line are contiguous, so the in-tile run starts at its first in-tile sample and ends
at the first out-of-tile sample after it or at ``sample_last``. Positions count from the first in-tile
sample, and the derivative of the run knows nothing of the samples around it. A line without any in-tile
sample gives no record at all.

Element records
---------------

The width quantizer turns the edges of a line into records, one per element, in sample order:

* the leading run, from the first in-tile sample (position 0) to the first edge,
* one element between each two neighbouring edges,
* the trailing run, from the last edge to the last in-tile sample, at :math:`16(N-1)`.

An element that ends at a rising edge is a bar, one that ends at a falling edge a space, and the
trailing run has the colour opposite to its last edge's. A line with in-tile samples but no edge gives
one record, a space as long as the run. A record is 16 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15]
     - colour, 1 for a bar, 0 for a space
   * - [14:0]
     - width in sixteenths of a pixel

A width is at most :math:`16 \times 180 = 2880`, so it never reaches the field's limit of 32767 and the
quantizer needs no saturation. Bits [14:12] are always 0, and the writer and the edge store keep only
the 13 bits of a record that can be 1. Widths are never negative, because neighbouring edges lie at
least one index apart and each is placed within half a sample of its index.

For example, a line whose in-tile run of 131 samples starts dark and turns light at sample 50 has one
rising edge at :math:`16 \times 50 - 8 = 792`. It gives two records: a bar of width 792 (0x8318) and a
space of width :math:`16 \times 130 - 792 = 1288` (0x0508).

Regions and record count
------------------------

Lane :math:`j` writes words :math:`j \cdot` REGION_WORDS to :math:`j \cdot` REGION_WORDS + REGION_WORDS - 1
of the list that its ``line_start`` named, record :math:`2k` in bits [15:0] of word :math:`k` and record
:math:`2k+1` in bits [31:16]. When a line has an odd number of records, bits [31:16] of its last word are
0.

Record budget
~~~~~~~~~~~~~

A lane can commit an edge at every derivative index, so without a limit it could write a word every
two cycles, twice what the edge store's write merge takes from four lanes. The edge writer therefore
keeps a budget of record credits for each line, defined on the derivative steps alone so that the model
keeps exactly the records that the RTL keeps:

* a line starts with CREDIT_BURST = 6 credits, and never holds more,
* at step :math:`s` (1 to :math:`N`, where step :math:`N` is the virtual one at the end of the run) the
  lane earns a credit when :math:`\lfloor 2s/P \rfloor > \lfloor (2s-2)/P \rfloor`, with
  :math:`P` = max(4, LANES), which is every even step at three and four lanes and steps 3, 5, 8, 10 and
  so on at five,
* every record spends a credit. A record committed at step :math:`s` sees the credit of step :math:`s`.
  The edge held at the end of the run and the trailing run come after step :math:`N` and earn nothing,
* the first record that finds no credit, and every record of the line after it, is dropped, and
  ``line_overflow`` is set. ``line_records`` counts the records kept.

Dropping the whole rest of the line keeps the list a true run of neighbouring elements, which is what
the decoders need. For example, a line whose samples alternate between dark and light from its first
sample commits records at steps 3, 4, 5 and onwards. At four lanes the six credits and one more at
every even step last up to step 14, so the line keeps 12 records and overflows.

Real symbols stay well inside the budget at three and four lanes. We ran the symbols of the threshold
figures again at the same modules, blurs and angles, with noise 2 and 4 and angle 0 in place of 140, and
with Code 39 and Interleaved 2 of 5 also at wide-to-narrow ratios of 2.0 and 2.5, on all fifteen lines of
every tile, 14,400 lines in all. The largest starting credit that any line needed to keep all its
records was 4 at four lanes, so 6 leaves a margin of two, and no line overflowed at three or four lanes.
At five lanes a lane earns only two credits every five steps, which is less than the densest symbols
produce at 1.5 pixel modules. There, 983 of the 3,600 lines at 1.5 pixels overflowed, all of them Code 39
at ratios 2.0 and 2.5 and Interleaved 2 of 5 at ratio 2.0, which need up to 12 credits. Every other
symbol and every module of 1.75 pixels and wider stayed within the budget at five lanes too.

A line keeps at most :math:`6 + 90 = 96` records, since a run of 181 samples has 90 even steps. That is
less than a region holds at any lane count (102 records at five lanes, 128 at four and 170 at three), so
the budget, not the region, limits a line, and the writer asserts in simulation that no record goes
beyond the region.

Edge writer
-----------

The writer holds an even record until its odd partner arrives, then writes the word. At the end of the
line it writes a held record, with bits [31:16] at 0, when the trailing record arrives, whether the
trailing record is kept or dropped. ``line_records`` counts the records kept and ``line_overflow`` tells
whether any was dropped. Both are valid from ``line_done`` to the next ``line_start``. ``line_done``
follows the last word on the write port by one cycle, so the word has reached the edge store's write
queue when the sequencer sees ``line_done``. For a line without in-tile samples no word is written and
``line_records`` is 0.

The locator passes every step down its pipeline with a credit flag beside the candidate, so that
``record_credit`` reaches the writer in the same cycle as a record committed at that step. Records can
come in consecutive cycles, and the writer then writes a word every two cycles. At the end of the line
the locator commits the pending edge two cycles after the last step and the trailing run two cycles
after that.

From a line's last sample to its ``line_done`` takes 18 cycles, most of them in the divider pipeline,
or 5 cycles when the in-tile run ended earlier and the records are already written.

Lane clock gate
---------------

The whole lane, fetch path included, runs on a gated clock whose enable is ``lane_active``. It is 1
while ``rst`` or ``line_start`` is high, from ``line_start`` up to and including the cycle of
``line_done``, and while the fetch path reports a fetch in flight (``fetch_busy``). By the cycle after
``line_done`` every valid bit in the lane is 0, so nothing in the lane would change on a further clock
edge. Because the gated clock must run in the cycle where ``line_start`` arrives, ``line_start`` and
``rst`` reach the enable without a register. The reset term matters because the lane's registers reset
synchronously and need a clock edge to do so.

Edge store
----------

Write merge
~~~~~~~~~~~

Every lane's words go into a four-entry queue in the store, and a rotating grant writes one word per
cycle into the list SRAM. A granted lane moves to the lowest priority, so a lane with a word waiting is
served within LANES cycles (four at four lanes).

The record budget sizes the queue. Let word :math:`k` of a lane be presented in cycle :math:`a_k` and
granted in cycle :math:`g_k`. It can be granted from cycle :math:`a_k + 1`, or from :math:`g_{k-1} + 1`
if the previous word is still queued, and the rotating grant serves it at most LANES - 1 cycles later,
so :math:`g_k \le \max(a_k, g_{k-1}) + \text{LANES}`. On the other side, steps come at most one a
cycle and every record leaves the quantizer a fixed 11 cycles after the sample of its step, so in any
:math:`w` cycles of one line a lane writes at most :math:`6 + \lceil 2w/P \rceil` records. This also
holds across lines, although each line starts with a full budget. The first record of a line comes at
least 18 cycles after the previous line's last one (``line_done`` two cycles after the trailing record,
``line_start`` at least a cycle later, the first sample a cycle after that, the first commit at step 3
and 11 cycles of pipeline), and 18 steps would have earned at least :math:`2 \cdot 18 / 5 > 6` credits.
A lane therefore writes at most :math:`1/P \le 1/\text{LANES}` words a cycle in the long run, and all
lanes together at most one, which is what the SRAM port takes. Above that rate a lane can run ahead by
the six credits of its burst, three words, plus a word for the record pairing and one for the grant's
delay. We searched every behaviour of one lane exhaustively (idle cycles, steps with or without a
record, ends of runs with their two end records, and new lines 18 cycles later), with each word granted
as late as the bound above allows. The fullest queue holds 3 words at three lanes, 4 at four and 4 at
five lanes, so a depth of four never overflows. With a burst of 12 credits at five lanes the same search
finds no bound, and a first line that started 13 cycles after the previous one would break the bound at
five lanes. The store asserts in simulation that no word arrives at a full queue.

Ping-pong of the two lists
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes fill one list while the streams read the other. When every lane of a batch has reported
``line_done``, the sequencer sends ``batch_ready`` with the batch's descriptor: the list, a bit per lane
that carried a line, each lane's record count and line index, the tile tag and whether this is the
tile's last batch. The store keeps two descriptors, the one being streamed and one waiting, which is all
that two lists allow. It asserts that a third never arrives.

The store starts streaming a batch when no word for its list is left in the write queues, so the lanes'
last words are in the SRAM before the first read. When both streams have handed over the batch's last
beat, the store pulses ``list_released`` with the list's index, and the sequencer may give that list to
the lanes again. A list is never written and read in the same cycle, which the store asserts.

Element streams
~~~~~~~~~~~~~~~

For each lane of the batch that carried a line, in lane order, the forward stream gives the line's
records from first to last and the reverse stream from last to first. Every beat carries the line
index, the tile tag and the tile-end flag. ``elem_first`` and ``elem_last`` mark the first and last
record of the line in the stream's own direction. A line with no records gives a single beat with
``elem_first``, ``elem_last`` and ``elem_empty`` set and colour and width 0. A lane without a line gives
no beat.

The two streams take alternate read cycles of the list's SRAM. Each read brings two records, so each
stream can give one record per cycle while its ``elem_ready`` stays 1. A stream issues a read only while
it has room for the word: reads in flight and words waiting count against a three-word buffer, which the
testbench shows is the smallest that keeps the full rate. Both streams wait at the end of a batch until
the other one has finished too. ``elem_valid`` and the beat fields come from registers.

Decoder edge rate
-----------------

A batch must leave the store in both directions within the lanes' time for the next batch, or the lanes
wait for ``list_released``. The record budget keeps a line to 96 records (see above), so a batch holds
at most :math:`4 \times 96 = 384` records at four lanes, not the :math:`4 \times 128 = 512` that full
regions would hold. At one record per cycle in each direction the store needs the record count plus a
few cycles per batch: the unit testbench measures 376 cycles for a batch of four lines of 91 records
(stripes two samples wide), from the start of the streams to ``list_released``, 12 more than its
records. A batch of four lines of 96 records would take about 396 cycles.

The lanes take at least 181 cycles per batch, one sample per cycle, plus up to 18 cycles from the last
sample to ``line_done``. The geometry model's cycle count (``tile_scan_cycles``), swept over every
eighth angle and pitches from 16 to 240 in steps of 32, gives 252 to 394 cycles of sampling per batch at
four lanes, 319 on average, with the slowest near the vertical at the smallest pitch. The tile store
part of this specification finds about 397 cycles at the worst orientation.

At the worst orientation the streams therefore finish a batch of the densest lines (about 396 cycles)
before the lanes finish the next batch (about 415 cycles), and the lanes never wait. At a favourable
angle a batch of four densest lines outlasts the next batch's sampling, and the lanes wait up to about
130 cycles for the list. This costs no throughput that the requirement counts: the period of a batch is
the longer of the lanes' time and the streams' time, and both stay below the 600 cycles per line that
the requirement allows. Lines across a real symbol hold far fewer records (an EAN-13 symbol gives 61 with its quiet zones), so their batches
stream in about 250 cycles. The decoders must accept one record per cycle for all this to hold. Every
cycle where a decoder set holds ``elem_ready`` at 0 adds a cycle to that stream's batch.

Ports
-----

bcr_lane
~~~~~~~~

The lane's ports towards the tile store's arbiter are those of its fetch path and are specified with it.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``edge_threshold_min``
     - in
     - 8
     - minimum edge amplitude, stable while a line runs
   * - ``line_start``
     - in
     - 1
     - pulse, starts a line with the parameters below
   * - ``line_start_x``, ``line_start_y``
     - in
     - 20
     - signed, 10 fraction bits
   * - ``line_step_x``, ``line_step_y``
     - in
     - 12
     - signed, 10 fraction bits
   * - ``line_list``
     - in
     - 1
     - edge list to write
   * - ``line_done``
     - out
     - 1
     - pulse, one cycle after the line's last word
   * - ``line_records``
     - out
     - 8
     - records of the line, valid from ``line_done`` to the next ``line_start``
   * - ``line_overflow``
     - out
     - 1
     - records were dropped by the record budget, valid from ``line_done`` to the next ``line_start``
   * - ``lane_reading``
     - out
     - 1
     - the lane may still read the tile store
   * - ``edge_write_valid``
     - out
     - 1
     - a word for the edge store, from a register
   * - ``edge_write_address``
     - out
     - 8
     - word address in the list
   * - ``edge_write_data``
     - out
     - 32
     - two records
   * - ``edge_write_list``
     - out
     - 1
     - list of the word
   * - ``lane_active``
     - out
     - 1
     - clock-gate enable

bcr_edge_store
~~~~~~~~~~~~~~

Lane-indexed ports are packed arrays ``[LANES-1:0]``, stream ports ``[1:0]`` with index 0 forward and 1
reverse.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Port
     - Dir
     - Width
     - Description
   * - ``edge_write_valid``, ``edge_write_list``
     - in
     - LANES
     - from each lane
   * - ``edge_write_address``
     - in
     - LANES x 8
     -
   * - ``edge_write_data``
     - in
     - LANES x 32
     -
   * - ``batch_ready``
     - in
     - 1
     - pulse, the batch's lines are all done
   * - ``batch_list``
     - in
     - 1
     - list holding the batch
   * - ``batch_lines``
     - in
     - LANES
     - lane carried a line
   * - ``batch_records``
     - in
     - LANES x 8
     - records of each lane's line
   * - ``batch_line``
     - in
     - LANES x 4
     - line index of each lane's line
   * - ``batch_tile``
     - in
     - 16
     - tile tag
   * - ``batch_tile_end``
     - in
     - 1
     - last batch of the tile
   * - ``list_released``
     - out
     - 1
     - pulse, both streams have sent the batch
   * - ``list_released_index``
     - out
     - 1
     - list released, valid with the pulse
   * - ``elem_valid``
     - out
     - 2
     - beat valid
   * - ``elem_ready``
     - in
     - 2
     - decoder set takes the beat
   * - ``elem_colour``
     - out
     - 2
     - 1 for a bar
   * - ``elem_width``
     - out
     - 2 x 15
     - sixteenths of a pixel
   * - ``elem_first``, ``elem_last``, ``elem_empty``
     - out
     - 2
     - first and last record of the line, line without records
   * - ``elem_line``
     - out
     - 2 x 4
     - line index
   * - ``elem_tile``
     - out
     - 2 x 16
     - tile tag
   * - ``elem_tile_end``
     - out
     - 2
     - beat belongs to the tile's last batch

The two list SRAMs are ``u_edge_store/g_list[0].u_list/u_ram`` and ``u_edge_store/g_list[1].u_list/u_ram``.

Verification
------------

``python3 -m pytest tests/model/test_edges.py`` checks the model on sharp, blurred and noisy edges,
narrow elements next to strong edges of the other polarity, an EAN-13 of 1.57 pixel modules across the
tile, the threshold rules, out-of-tile samples, the record budget and the streams. It also runs the
exhaustive search of the write queue described above at three, four and five lanes, and checks that the
search finds no bound for a burst of 12 credits at five lanes. With the magnitude rule in the model, six
of its tests fail.

``tests/unit/edges/run.sh`` writes sample streams and the model's words and beats into ``build/edge/``,
then runs the locator, quantizer and writer of every lane and the edge store in the simulator. The
testbench compares every word that each lane writes, each line's record count and overflow flag, and
every beat of both streams with the model. Its twelve tiles hold one tile of lines that alternate every
sample after a flat start (every line overflows, all lanes at once), one of stripes two samples wide
(91 records, exactly at the budget's rate), the fifteen lines of an EAN-13 of 1.57 pixel modules at
angle 128 (61 records each), and nine tiles of random lines: blurred and noisy bars, single steps, flat
lines, dense lines and short bursts of one-sample elements, with random in-tile windows and thresholds.
Each lane's edge path runs there on its own gated clock with the enable described above, so an enable
that turns off too early shows up as lost or repeated records. The testbench runs twice, once at full
rate and once with 30% of sample cycles idle and 30% of stream cycles stalled, and reports the longest
batch, the time from a line's last sample to its ``line_done`` and the fullest write queue.
``run.sh --corrupt`` flips one expected word of the EAN-13 tile, and the testbench must then fail. The
fetch path is not part of this testbench, so ``bcr_lane`` as a whole is covered only by the top-level
testbench.

.. list-table:: Unit testbench, seed 1
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Lanes
     - Pacing
     - Lines overflowed
     - Longest batch, cycles
     - Fullest write queue
   * - 4
     - full rate
     - 41 of 180
     - 376
     - 2
   * - 4
     - 30% gaps
     - 41 of 180
     - 556
     - 2
   * - 3
     - full rate
     - 41 of 180
     - 284
     - 2
   * - 3
     - 30% gaps
     - 41 of 180
     - 430
     - 1
   * - 5
     - full rate
     - 60 of 180
     - 318
     - 4
   * - 5
     - 30% gaps
     - 60 of 180
     - 474
     - 2

The rows at three and five lanes were run with LANES changed in a copy of the package and are not part
of ``run.sh``. At five lanes the stripes two samples wide overflow too, because a lane earns only two
credits every five steps there. Every run passed, and the fullest queue at five lanes reached the depth
of four that the search predicts. A build whose writer allowed a burst of 12 credits at five lanes, with
the model changed to match, made the store's queue assertion fire.
