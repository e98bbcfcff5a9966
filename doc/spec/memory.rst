Tile store and lane memory path
===============================

The tile store holds one 128x128 tile of 8-bit pixels in eight banks of 256 words of 64 bits. Four lanes
read it at the same time, each walking its own scanline one sample per cycle at best. A lane asks for the
words that its samples need, the bank arbiter grants each bank to one address per cycle, and the read
crossbar carries each granted word to the lanes that asked for it. Each lane keeps its words in a small
word cache and interpolates every sample bilinearly from four pixels.

The reference is ``model/geometry.py``. It gives the line parameters, the samples of a line, the bank map,
and a cycle model of the lanes and the arbiter that matches the RTL register for register. The unit
testbench checks both: every sample against ``line_samples`` and the cycle count of every batch against
the cycle model.

Tile store and bank map
-----------------------

Pixel (x, y) lies in word ``w = x[6:3]`` of row ``y``, at byte ``x[2:0]``. The word is kept in bank
``{y[0], w[1:0]}`` at address ``{y[6:1], w[3:2]}`` (``bank_of`` and ``bank_address_of`` in
``bcr_pkg``). Two rows next to each other differ in ``y[0]`` and two words next to each other in
``w[1:0]``, so the up to four words of a 2x2 neighborhood always lie in four different banks.

We tried two skews of the bank index by row bits, ``w[1:0]`` XOR ``y[2:1]`` and XOR ``y[4:3]``, in the
orientation sweep described below. With the word cache of four rows that we chose, the best of them moved
the worst orientation by less than one percent (397 to 395 cycles per line), so the map stays plain.
With a cache of eight rows the skew by ``y[2:1]`` would have brought the worst case from 312 to 266
cycles per line.

``bcr_tile_store`` contains the eight ``bcr_sram_256x64`` wrappers (``g_bank[K].u_bank``, macro
``u_ram``). Beside each bank it registers the enable, the write flag and the address, and it registers the
macro's read data. The tile receiver's beat is registered once more in a single 64-bit register shared by
all banks, so that it reaches every macro in the same cycle as its bank address. A bank is written when
``store_write`` selects it, and read when the arbiter asks for it. The sequencer never lets the two meet,
and the write wins if they do.

Bank arbiter
------------

Each lane has two request ports. Port ``p`` holds at most one request, a bank with bit 0 equal to ``p``
and an address. ``bcr_bank_arbiter`` looks at all requests in the cycle they are presented (cycle 0) and,
for every bank, chooses one winner among the lanes that ask it. Priority rotates per bank: after a grant
the lane after the winner has the first choice. Every lane that asks the bank for the winner's address is
granted together with it, and the one read serves them all. A lane whose request is refused keeps it in
its request register and presents it again in the next cycle.

The grant goes back to the lanes in the same cycle, and the bank enable and address go to the registers
beside the bank. This loop, from the lanes' request flip-flops through the choice to the bank address
flip-flops and back to the lanes' request registers, is the tightest path of the design because the
arbiter sits in the middle of the die with up to 380 um of wire on each side. It is kept to one level of
choice: a bank decode of the request, the priority among at most five lanes, which is precomputed from
the priority register, and an address compare that runs in parallel with the choice.

The arbiter also registers each grant as ``route_valid`` and ``route_bank`` for the crossbar.

Read crossbar
-------------

``bcr_read_xbar`` delays each route by two more cycles, to the cycle in which the bank's output register
holds the word, and then selects for each lane port one of the four banks of its parity. The result is
registered at the lane end as ``fetch_data`` with ``fetch_data_valid``. The bank output registers of the
tile store are its registers at the bank end.

Lane fetch pipeline
-------------------

``bcr_lane_fetch`` joins the line stepper, the word cache, the two request ports, the sample queue and the
resampler. The line stepper holds the position of the next sample and, derived from it, the pixel row
and column and the two 4-bit fractions. A sample at ``floor(p)`` = (``xi``, ``yi``) reads rows ``yi`` and
``yi + 1`` of word ``xi[6:3]``, and of the next word too when ``xi[2:0] = 7``, so it needs two or four
words.

Each cycle the lookup compares the sample's words with the cache tags. A word that misses is allocated
in the cache and pushed to the port of its parity, at most one word per port and cycle (upper row
first). The sample is accepted into the four-entry sample queue when all its words either hit or are
allocated in this cycle, and the stepper moves on. Each port has a request register and one waiting entry
behind it. The oldest sample in the queue goes to pixel select once the filled bits of all its words are
set, and then through the two resampler stages to the output flip-flops. Samples outside the tile need
no words and pass straight through with ``sample_in_tile`` = 0 and value 0.

The fractions ``fx`` and ``fy`` are the top four fraction bits (bits [9:6]) of the sample's x and y.
With ``p00``, ``p10`` the pixels of row ``yi`` at columns ``xi`` and ``xi + 1``, and ``p01``, ``p11``
those of row ``yi + 1``, the resampler forms ``t = p00 (16 - fx) + p10 fx`` and
``b = p01 (16 - fx) + p11 fx`` along x, and the sample is ``(t (16 - fy) + b fy + 128) >> 8`` along y.

The cycles of one word, from the request register to the sample, when nothing collides:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - \-1
     - Lookup: tags compared, word allocated, request pushed
   * - 0
     - Request register presents the word; arbiter grants
   * - 1
     - Bank enable and address registered beside the bank; SRAM read at the end of the cycle
   * - 2
     - SRAM read data registered beside the bank
   * - 3
     - Crossbar, registered at the lane (``fetch_data``)
   * - 4
     - Word cache written, filled bit set at the end of the cycle
   * - 5
     - Pixel select from the cache into the resampler's pixel registers
   * - 6
     - Resampler along x
   * - 7
     - Resampler along y, output flip-flops loaded
   * - 8
     - ``sample_valid``

A request reaches its sample in nine cycles (0 to 8), inside the ten cycles that the architecture allows.
There is no bypass from the crossbar to pixel select, which costs one cycle and removes a 128-bit
multiplexer. The first sample of a line at the tile's edge needs two words of one port (rows ``yi`` and
``yi + 1``), so with ``line_start`` in cycle ``s`` it leaves in cycle ``s + 11``.

``lane_reading`` is 1 from the cycle after ``line_start`` while the stepper holds a sample or a request
register is full. When it falls, the last read of the line is granted but may still be in the bank's
address register. The tile receiver's first write lands in a bank at least three cycles after the
sequencer sees ``lane_reading`` fall, after that read. ``fetch_busy`` is 1 from the cycle after
``line_start`` until the cycle after ``sample_last``, while any word or sample is in flight.

Word cache
----------

The cache is direct mapped with eight entries of one word. Entry ``{y[1:0], w[0]}`` holds a word of row
``y`` and word ``w``, tagged with ``{y[6:2], w[3:1]}``. The four words of a sample fall in four
different entries. Each entry has an allocated bit, a filled bit, a busy bit and the index of the last
sample that referenced it (``last_user``). The busy bit is set when a sample that needs the entry is
accepted and cleared when the sample numbered ``last_user`` leaves pixel select, so it is 1 exactly while
``last_user`` is at or above the count of samples that have left. Only an entry that is not busy may be
allocated to another word. A word that a sample in flight still needs is therefore never overwritten.
Allocation, the busy bits, fills and the count of samples that have left are all written at the end of
the cycle. The cache is cleared at every ``line_start``, so no word of an earlier line or tile is ever
read.

The entry count follows from the latency and from how far the stepper runs ahead. A steep line needs a
new row every sample. Sample ``t`` allocates row ``yi + 1`` into the entry of row ``yi - 3``, which is
free once sample ``t - 3`` has left pixel select. From lookup to pixel select a word takes six cycles
(cycles -1 to 5), so to run at one sample per cycle the cache would need eight rows, sixteen entries. We
chose four rows: a steep line then runs at about three samples every seven cycles, near 400 cycles per
line, which leaves a third of the 600-cycle bound free and halves the cache and its read multiplexer.
The sample queue of four entries covers the samples between the lookup and pixel select at that rate.
A deeper queue only helps flat lines, whose new word columns then stall less.

Line setup
----------

``bcr_line_setup`` computes the start and step of line ``k`` from the tile's angle and pitch, in
integers. Positions are signed 20-bit numbers with 10 fraction bits.
The direction is ``d = (cos, sin)`` with ``SIN[i] = round(1024 sin(2 pi i / 1024))`` and
``cos(a) = SIN[a + 256]``, and the normal is ``n = (-sin, cos)``.

.. math::

   \mathrm{pstep} = (\mathrm{pitch} \cdot n) \gg 4, \qquad
   \mathrm{start}_k = (65024, 65024) + (k - 7)\,\mathrm{pstep} - 90\,d

The shift is arithmetic. Sample ``t`` is at ``start_k + t d`` and lies in the tile when both integer parts
are in 0..126. For example, angle 0 and pitch 64 (4 pixels) give line 7 the start (-26.5, 63.5) and the
step (1, 0).

The sine comes from a table of the quarter wave (257 entries of 11 bits), which reproduces the full
table exactly. The unit takes seven cycles and one request at a time:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - ``setup_valid``: angle, pitch and ``k - 7`` registered
   * - 1, 2
     - Sine of the angle, then of the angle plus a quarter turn, from the one table
   * - 3, 4
     - Pitch times the normal, low nibble and then high nibble (4-bit by 12-bit products)
   * - 5
     - ``(k - 7)`` times the pitch step
   * - 6
     - Start: origin plus offset minus ``90 d``; step is ``d``
   * - 7
     - ``result_valid``; the outputs hold until the next result

Throughput at the worst orientation
-----------------------------------

The cycle model (``tile_scan_cycles``) runs the lanes and the arbiter of a tile's batches, with lane
``j`` of a batch started eight cycles after lane ``j - 1``, as the sequencer runs one line setup at a
time. A batch counts from its first ``line_start`` to its last ``sample_last``. The sequencer's and edge
writer's cycles between batches are not included. ``python3 -m model.orientation_sweep`` sweeps angle and
pitch.

The sweep at four lanes covered every second angle at pitches 16 to 240 in steps of 16 (7,680
tiles) and then every angle near the two steep directions at pitches 0 to 40. Three and five lanes were
swept at every fourth angle, and the worst point of four lanes was added to both.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 16 16 20

   * - Lanes
     - Batches
     - Worst orientation
     - Cycles per tile
     - Cycles per line
     - Margin to 600
   * - 3
     - 5
     - angle 832, pitch 48
     - 1,903
     - 380.6
     - 219 (37%)
   * - 4
     - 4
     - angle 770, pitch 0
     - 1,633
     - 408.2
     - 192 (32%)
   * - 5
     - 3
     - angle 770, pitch 0
     - 1,293
     - 431.0
     - 169 (28%)

The engine is built with three lanes (``LANES`` in ``bcr_pkg``, chosen in run 01 of ``runs/``), so the
first row binds. The figures are those of the cycle model, whose arbiter keeps its rotating priority from
one batch to the next as the RTL does; the memory unit bench counts the same cycles at all ten
orientations it runs. The top-level bench measures 1,973 cycles at angle 832, pitch 48 (395 a line),
because the sequencer and the edge writer add a few cycles between batches.

Angle 770 is 270.7 degrees, a line a little off the vertical, and pitch 0 puts all lines of a batch on
top of each other, so lanes eight samples apart ask the same banks for other rows on every row. At a
pitch of one pixel or more the worst point at four lanes is angle 276, pitch 16, with 398.2 cycles per
line. The unit testbench runs both points and measures the same cycle counts from the RTL. The margin
must also hold the sequencer's work between batches and the edge writer's last words, which are not
part of these figures.

Steep lines are the worst case. Each of their samples needs a new row, so the lane is held by the cache
depth, and lanes whose lines are close together ask the same bank for rows of different row pairs and
wait for each other. Flat lines need a new word column only every eight samples.

Protocol model
--------------

The grant-and-retry protocol and the cache fills were model checked with two Murphi models before the
RTL was written, at the smallest size where requests collide (``model/murphi/bank_grant.m`` and
``model/murphi/lane_pipeline.m``, run by ``make model``). In both, word (bank ``b``, address ``a``) lives in
cache entry ``a``, and a sample needs one or two words in different entries, of any banks.

``bank_grant`` has two lanes, two banks, a two-entry cache and a two-sample queue per lane, lines of two
samples, and return channels of two reads. Its rules interleave freely: lookup with allocation, the
arbiter's grant of one bank, the arrival of a read at a lane, the retire of the oldest sample, and a
new line. A read that arrives at an entry that does not wait for that word is an error.

``lane_pipeline`` is one lane, one rule per clock edge, with the register tables of the RTL: the stepper,
the cache entries with their tags, filled bits and last users, two ports of two entries, a fill delay of
four cycles as in the RTL, a four-sample queue and the retire index, on lines of six samples. The grants
are free choices in every cycle, which covers any other lane. It has the stalls of the RTL (entry busy,
port full, queue full, filled bit not set) and no bypass.

Both check ownership (no entry is reallocated while a sample that passed lookup still needs it), data
(each sample reads the word of its own address), order (samples leave in index order) and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Model
     - States
     - Time
     - Result
   * - ``bank_grant``
     - 5,029,421
     - 57 s
     - No error
   * - ``lane_pipeline``
     - 250,785
     - 10 s
     - No error

What the models leave out: the lanes of the pipeline model other than one (the grants are free choices
instead), more than two banks and two entries, sample indices beyond six, line parameters (the words of
each sample are free choices), and the fairness of the rotating priority. Deadlock is checked, starvation
is not. The message model takes its two channels as bounded queues, so a grant waits while a lane's
channel is full, which the fixed-latency RTL never does.

The models made us decide three things, which the RTL follows:

* A sample is accepted in the cycle in which its last missing word is allocated. The first pipeline model
  waited for a hit in the next cycle, which cost a cycle on every sample with a miss.
* Reallocation waits until the last user has left pixel select, not only until its word has arrived.
* Pixel select reads the filled bits of the previous edge. A fill arriving in the same cycle is used in
  the next one.

Each rule was also broken on purpose, and each broken model fails with its own error. These runs are
part of ``make model`` and are the directed cases of the unit testbench:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Error found
     - Directed case in the testbench
   * - Busy check off (``bank_grant``), or ``>`` for ``>=`` (``lane_pipeline``)
     - An entry overwritten while a sample needs it
     - Steep lines (angles 256 and 260), where every sample reuses the entry of a sample four rows back
   * - Shared grant for any address
     - A read arrives at an entry that does not expect it
     - Pitch 1 pixel (angle 1000, pitch 16), lanes on neighboring lines of one bank
   * - Refused request dropped
     - Deadlock
     - Four lanes at pitch 8 pixels on the vertical (angle 256, pitch 128)
   * - Line start with samples in flight
     - A request left for an entry that the line start cleared
     - Fifteen lines in four batches, with an assertion that no ``line_start`` comes while ``fetch_busy`` is 1
   * - Two pushes into one port in a cycle
     - Deadlock
     - Every line that crosses a word boundary (``xi[2:0] = 7``), on both rows at once
   * - Filled bit used in the cycle of its fill
     - A sample reads another word
     - Every sample of every line compared with the model

Ports and wiring
----------------

All ports are on ``clk``, the lanes' on the lane's gated clock. Packed arrays are indexed by lane, then by
port.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Module
     - Port
     - Dir
     - Width and timing
   * - ``bcr_tile_store``
     - ``clk``
     - in
     -
   * -
     - ``store_write``, ``store_bank``, ``store_address``, ``store_data``
     - in
     - 1, 3, 8, 64; from the tile receiver's registers
   * -
     - ``bank_read``, ``bank_read_address``
     - in
     - ``[7:0]``, ``[7:0][7:0]``; from the arbiter, cycle 0
   * -
     - ``bank_read_data``
     - out
     - ``[7:0][63:0]``; registered, cycle 3
   * - ``bcr_bank_arbiter``
     - ``clk``, ``rst``
     - in
     -
   * -
     - ``fetch_request``, ``fetch_bank``, ``fetch_address``
     - in
     - ``[LANES-1:0][1:0]``, ``[..][2:0]``, ``[..][7:0]``; from lane flip-flops
   * -
     - ``fetch_grant``
     - out
     - ``[LANES-1:0][1:0]``; same cycle
   * -
     - ``bank_read``, ``bank_read_address``
     - out
     - to the tile store, same cycle
   * -
     - ``route_valid``, ``route_bank``
     - out
     - ``[LANES-1:0][1:0]``, ``[..][2:0]``; registered, cycle 1
   * - ``bcr_read_xbar``
     - ``clk``, ``rst``
     - in
     -
   * -
     - ``bank_read_data``, ``route_valid``, ``route_bank``
     - in
     - from the tile store and the arbiter
   * -
     - ``fetch_data``, ``fetch_data_valid``
     - out
     - ``[LANES-1:0][1:0][63:0]``, ``[LANES-1:0][1:0]``; registered, cycle 4
   * - ``bcr_line_setup``
     - ``clk``, ``rst``, ``setup_valid``
     - in
     - pulse, one request at a time
   * -
     - ``setup_angle``, ``setup_pitch``, ``setup_line``
     - in
     - 10, 8, 4; sampled with ``setup_valid``
   * -
     - ``result_valid``
     - out
     - pulse, seven cycles after ``setup_valid``
   * -
     - ``start_x``, ``start_y``, ``step_x``, ``step_y``
     - out
     - signed 20, 20, 12, 12; held
   * - ``bcr_lane_fetch``
     - ``clk``, ``rst``, ``line_start``
     - in
     - lane clock; ``line_start`` is a pulse
   * -
     - ``line_start_x``, ``line_start_y``, ``line_step_x``, ``line_step_y``
     - in
     - signed 20, 20, 12, 12; sampled with ``line_start``
   * -
     - ``fetch_request``, ``fetch_bank``, ``fetch_address``
     - out
     - ``[1:0]``, ``[1:0][2:0]``, ``[1:0][7:0]``; flip-flops
   * -
     - ``fetch_grant``, ``fetch_data``, ``fetch_data_valid``
     - in
     - ``[1:0]``, ``[1:0][63:0]``, ``[1:0]``
   * -
     - ``sample_valid``, ``sample_in_tile``, ``sample_value``, ``sample_index``, ``sample_last``
     - out
     - 1, 1, 8, 8, 1; flip-flops
   * -
     - ``lane_reading``, ``fetch_busy``
     - out
     - OR of flip-flops

In ``bcr_engine`` the lanes' request ports go to the arbiter, the grants back to the lanes, the arbiter's
bank reads to the tile store, the store's read data and the arbiter's routes to the crossbar, and the
crossbar's ``fetch_data`` to the lanes. The line setup sits in the sequencer.

Verification
------------

``tests/model/test_geometry.py`` tests the model (sine table, line setup, interpolation, bank map, the
arbiter's sharing and rotation, the first-sample latency and the bound at three orientations).
``tests/unit/memory/run.sh`` builds the unit testbench. It writes a random tile through the store's
write port, runs all fifteen lines at nine orientations through the line setup and four lane fetch
paths, and compares every setup result and every sample with the model, and the cycles of every batch
with the cycle model. It then runs once more with one expected sample flipped, which must fail.

In the last run every setup result and every sample of the nine orientations (fifteen lines each)
matched the model, the cycles of every batch equalled the cycle model, and the run with a flipped sample
failed. The model tests passed.

A trial synthesis of the tile store, arbiter, crossbar and four lane fetch paths at the slow corner
(LVT cells only, no wires) gave 23,361 cells, 5,496 of them flip-flops, and met 1.0 ns with 3 ps to
spare on the lookup's accept into the stepper. The grant loop took 849 ps of logic, which leaves
113 ps for the wire to and from the arbiter in the middle of the die. That wire is not modelled here,
so the loop is not yet shown to close: the first placed timing must show it, and SLVT cells on that path
are the first remedy. Not run: the testbench on the netlist, the equivalence check and any layout.
