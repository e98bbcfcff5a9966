Decoders, vote and result stream
================================

Eight decoders read the element streams of the edge store: one decoder per symbology family (EAN and
UPC, Code 128, Code 39, Interleaved 2 of 5) on the forward stream and the same four on the reverse
stream. A decoder only reads symbols that run forward in its own stream, so a symbol printed the other
way round is found by its twin on the reverse stream. Each decoder reports at most one candidate per line,
after verifying the check digit. The vote unit collects the candidates of a tile in a 64-entry table and
sends a string on the result stream once three distinct lines of the tile have read it.

The reference model is ``model/decode.py`` (``decode_line``) and ``model/vote.py`` (``vote_tile``,
``packets``). It works element by element with the same integer comparisons as the RTL, so its
candidates and results are exact, not approximate.

Element window and module counting
----------------------------------

A decoder keeps the last few element widths of the current line in a shift register (the window), newest
first, so :math:`w_0` is the element just received and :math:`w_j` the one :math:`j` elements earlier.
Widths are in sixteenths of a pixel. A width above 4095 is clamped to 4095, which is longer than any line,
so the arithmetic works on 12-bit widths. Elements of an earlier line never enter a test: the window
counts the elements of the current line and a test that needs :math:`n` elements is false until there
are :math:`n`.

Every element closes a window, and every window is classified as a character, start pattern, guard or stop
in a fixed pipeline, whether or not the state machine behind it needs the result. The state machine then
takes what it needs at the right element. This keeps the rate at one element per cycle with no stall
inside a line.

Module counts come from edge-to-similar-edge distances, the sum of two neighbouring widths
:math:`t = e_k + e_{k+1}`, over the character width :math:`T` (the sum of its elements) and the frame of
the symbology, :math:`F` modules (7 for EAN and UPC, 11 for Code 128). The distance in modules,
:math:`x = F t / T`, counts as :math:`m` when it lies between two boundaries :math:`b_{m-1} \le 8x < b_m`,
tested without division as

.. math::

   b_{m-1}\,T \le 8 F t < b_m\,T

Plain rounding would put the boundaries at :math:`m \pm 1/2`. At 1.5 px a module, one sample a pixel
and 0.4 to 0.6 px of blur, the edge locator widens narrow elements and narrows wide ones: in the model a
distance of 2 modules comes out 0.15 modules long on average and up to 0.6 for a pair of one-module
elements next to a three-module element, and a distance of 5 modules comes out 0.2 short. Every
boundary between two legal counts therefore sits an eighth of a module closer to 3.5 modules. The
outer limits stay at plain rounding, and a distance outside them makes the character invalid.

============  =============================================================
Frame         Boundaries :math:`b` (eighths of a module)
============  =============================================================
EAN, 7        12, 21, 28, 35, 44 (counts 2 to 5)
Code 128, 11  12, 21, 28, 35, 43, 51, 60 (counts 2 to 7)
============  =============================================================

Code 39 and Interleaved 2 of 5 classify each element as narrow or wide against a fixed fraction of the
character width instead.

Quiet zones and start patterns
------------------------------

Each start pattern must follow a light element of at least five modules, measured against the start
pattern itself, which is the symbol's own module estimate (Code 39 has no fixed number of modules, so
its bound is a third of the start character, five narrow modules at a ratio of 3). The bounds are wider
than any light element inside a valid symbol of the same symbology, so a start match anywhere restarts
decoding without harm: a decoder that was following a false start in the noise before a symbol is reset
by the symbol's own start. The test case generator draws quiet zones of eight modules.

============================  ==============================  ============================================
Symbology                     Start pattern                   Quiet zone :math:`q` before it
============================  ==============================  ============================================
EAN and UPC                   bar, space, bar, each at most   :math:`3q \ge 5G`, :math:`G` the guard's width
                              half the guard's width          (5 modules)
Code 128                      Start A, B or C (values 103 to  :math:`11q \ge 5T`, :math:`T` the start
                              105) as a character             character's width (5 modules)
Code 39                       ``*`` as a character            :math:`3q \ge T` (4 to 5 narrow modules)
Interleaved 2 of 5            four elements, each at most     :math:`4q \ge 5S`, :math:`S` the width of the
                              half their sum                  four (5 modules)
============================  ==============================  ============================================

Only the leading quiet zone is checked. A symbol cut by the tile edge at its far end fails on its stop or
end guard, except Code 128, where a symbol is accepted at the first six elements of its stop pattern.

Once a decoder has found a complete symbol with a good check digit, it ignores the rest of the line.

EAN-13, EAN-8 and UPC-A
-----------------------

Characters
~~~~~~~~~~

A character has four elements :math:`e_1 \dots e_4` and 7 modules. The decoder counts
:math:`t_1 = e_1 + e_2` and :math:`t_2 = e_2 + e_3` in modules (2 to 5) and looks up the digit and its
parity class, L (odd, also used by the right half) or G (even). Four pairs are ambiguous and are told
apart by :math:`u = e_2 + e_4`, the bars of a left character. In class L the bars of 1 and 2 take 3
modules and those of 7 and 8 take 5, so the bars are narrow when :math:`7u < 4T`. In class G they take
4 and 2 modules, and the bars are narrow when :math:`7u < 3T`. In the right half, :math:`e_2` and
:math:`e_4` are spaces with the widths of the class L bars, so the class L test applies unchanged.

======  ======  ======  ======  ======
t1      t2 = 2  t2 = 3  t2 = 4  t2 = 5
======  ======  ======  ======  ======
2       6 L     0 G     4 L     3 G
3       9 G     2/8 L   7/1 G   5 L
4       9 L     8/2 G   1/7 L   5 G
5       6 G     0 L     4 G     3 L
======  ======  ======  ======  ======

Where two digits are given, the first applies when the bars are narrow.

Symbol
~~~~~~

After the start guard the state machine counts elements from 1. The left half gives a character at
elements 4, 8, 12, 16, 20 and 24. Both EAN-8 and EAN-13 stay open until the centre guard decides:

* At element 21, when the four characters so far are all of class L and the centre-guard test passes on
  the window ending there, the symbol is EAN-8 and the right half starts. A failed fifth character only
  closes the EAN-13 reading.
* Otherwise, at element 24 the six parities of the left half must form one of the ten EAN-13 patterns
  (first character L), which give the first digit, and the centre-guard test must pass at element 29.

The centre-guard test takes the 9-element window of the last left character (:math:`C`, four elements)
and the guard (:math:`S`, five elements) and requires :math:`2S \ge C` and :math:`14S \le 13C`, the guard
being 3.5 to 6.5 modules. The right half then gives a class-L character every four elements (4 in EAN-8,
6 in EAN-13), and three elements after the last one the end-guard test on the 7-element window (character
:math:`C`, guard :math:`S` of three elements) requires :math:`14S \ge 3C` and :math:`14S \le 9C`.

=====================  ========================
First digit            Parity of the left half
=====================  ========================
0                      LLLLLL
1                      LLGLGG
2                      LLGGLG
3                      LLGGGL
4                      LGLLGG
5                      LGGLLG
6                      LGGGLL
7                      LGLGLG
8                      LGLGGL
9                      LGGLGL
=====================  ========================

The check sum runs one character at a time, modulo 10: characters 1, 3 and 5 of each half count three
times, the others once, and the first digit of EAN-13 once. The symbol is good when the sum is 0.
An EAN-13 whose first digit is 0 is reported as UPC-A with the other 12 digits when UPC-A is enabled in
SYMBOLOGY_ENABLE, and as EAN-13 otherwise (if that is enabled).

Code 128
--------

A character has six elements and 11 modules. The four distances :math:`t_1 \dots t_4` in modules (2 to 7)
identify the symbol value 0 to 105 by the symbology's standard table, and the first six elements of the
stop pattern give value 106. Every other combination is invalid.

From the start character, the state machine takes a value every six elements. A value is interpreted only
when the next value arrives, so the last value before the stop, the check character, never enters the
text. Interpretation follows the current code set:

* Code set A: 0 to 63 give ASCII 32 to 95, 64 to 95 give ASCII 0 to 31.
* Code set B: 0 to 95 give ASCII 32 to 127.
* Code set C: 0 to 99 give two digits.
* CODE A, CODE B and CODE C (101, 100, 99 as the set defines them) switch the set, SHIFT (98 in sets A
  and B) reads the next value in the other of A and B, and FNC2 and FNC3 (97, 96) produce no character.
* FNC4 (101 in set A, 100 in set B, also after SHIFT) ends the reading, and the symbol is rejected. FNC4
  moves characters into the upper half of ISO/IEC 8859-1 (ISO/IEC 15417), which a 7-bit result can't
  carry. The check character is never interpreted, so a check value of 100 or 101 is read as usual.
* FNC1 (102) produces no character as the first value after the start. Anywhere later, in any code set
  and after SHIFT, it produces GS (ASCII 29, 0x1D) like a one-character value of set A or B, and it
  uses up a SHIFT as any value does.

The check is :math:`(v_0 + \sum_{i \ge 1} i\,v_i) \bmod 103`, :math:`v_0` being the start value. Its
products are formed in a four-stage pipeline beside the state machine (the product, a fold using
:math:`128 \equiv 25 \pmod{103}`, the subtraction of a multiple of 103, and the accumulation), well
within the six elements until the next value. At the stop, the sum so far must equal the check character. A symbol with
more than 31 values after the start, more than 30 characters, an FNC4 or no character at all is rejected.

FNC1 as a separator
~~~~~~~~~~~~~~~~~~~

Release 1.1 dropped every FNC1, so a GS1-128 label came out as one run of characters that software
could not split into its element strings. Release 1.2 reports every FNC1 after the first value as GS.
The leading FNC1 still gives nothing, so a label without separators reads exactly as in release 1.1.
The check character is never interpreted, so a check value of 102 adds nothing either, as in the SSCC
(00)006141410000001842.

Every GS counts toward the limit of 30 characters. A label whose string with separators exceeds 30
characters is therefore not read in release 1.2, although release 1.1 read it without the separators.
GS fits the 7-bit characters of the vote table, and because the key holds the characters, a string
with separators and the same string without them are different strings.

=================================================  ==============  ========================
Values after the start, in set C unless given      Release 1.1     Release 1.2
=================================================  ==============  ========================
FNC1 20 89 (check 102)                             ``2089``        ``2089``
10 12 FNC1 20 89                                   ``10122089``    ``1012``, GS, ``2089``
FNC1 a SHIFT FNC1 b (set B)                        ``ab``          ``a``, GS, ``b``
FNC1 (01)09506000134352 (17)261231 (10)1234        30 digits       the same 30 digits
FNC1 (01)09506000134352 (10)1234 FNC1 (17)261231   30 digits       no result (31 characters)
=================================================  ==============  ========================

GS1-128 mark
~~~~~~~~~~~~

Release 1.2 could not tell a GS1-128 string from another: the header had no field for a symbology
modifier, and a leading character could not mark it uniquely, because code set A encodes a literal GS as
value 93. Release 2.0 adds the GS1-128 mark, one bit that travels with the candidate, the vote entry and
the result header (bit 39).

* The mark is 1 when the first value after the start character is FNC1 (102), and 0 otherwise. It is
  decided by the test that already gives the leading FNC1 no character, when that value is interpreted.
* Every start character clears it. A second start on the same line, after a symbol that failed or
  before one that succeeds, begins a symbol whose mark is decided by its own first value.
* The leading FNC1 still gives no character, so string and length are those of release 1.2.
* The Code 128 decoders of both streams report the mark with the candidate (``cand_gs1``). The EAN and
  UPC, Code 39 and I2of5 decoders tie it to 0.
* The vote table keeps it in the key, so three lines agree only on the same string with the same mark.
  The same characters read with both marks in one tile are two strings and give two packets once each
  has three lines.

=================================================  ==============  =====
Values after the start, in set C unless given      String          Mark
=================================================  ==============  =====
FNC1 20 89 (check 102)                             ``2089``        1
20 89                                              ``2089``        0
93 ``A`` ``B`` (start A)                           GS, ``AB``      0
10 12 FNC1 20 89                                   ``1012``, GS,   0
                                                   ``2089``
FNC1 (01)09506000134352 (17)261231 (10)1234        30 digits       1
=================================================  ==============  =====

Code 39
-------

A character has nine elements, three of them wide. An element is wide when eight times its width exceeds
the width of the character, which places the threshold between the narrow and the wide width for any
ratio from 2 to 3. The pattern of wide elements is looked up in the standard table of 43 characters and
``*``. Characters follow each other every ten elements (a gap and nine elements); the gap is not checked.

As in Code 128, a character is added to the text when the next one arrives, and the check runs as the
sum of the values modulo 43. At the closing ``*``, the sum of the data characters must equal the value of
the last character, the check character, which is not reported. A symbol needs one data character and at
most 30.

Interleaved 2 of 5
------------------

A pair of digits has ten elements: the five bars give the first digit and the five spaces the second. An
element is wide when ten times its width exceeds the width of the pair, and each digit must have exactly
two wide elements of the five in the standard pattern table.

From the start pattern, the state machine takes a pair every ten elements. After three pairs or more, it
also looks at the fourth element after each pair. There the stop pattern (wide bar, narrow space, narrow
bar, measured against the width :math:`P` of the preceding pair) followed by a light element of at least
:math:`P/4` ends the symbol. The digits, check digit included, must give a weighted sum of 0 modulo 10,
with weight 3 for the first digit of each pair and 1 for the second. The symbol therefore has an even
number of digits, 6 to 30, and all of them are reported.

Decoder ports
-------------

Every decoder has the same ports. A decoder takes an element in every cycle in which ``elem_valid`` is 1
and it is not waiting on its line-end beat. In the engine, ``elem_valid`` of each decoder of a set is the
stream's valid ANDed with the ready of the whole set, so the four decoders of a set take each element
together.

========================  ======  =====  ===========================================================
Port                      Dir     Width  Meaning
========================  ======  =====  ===========================================================
``symbology_enable``      in      6      one bit per symbology code (register SYMBOLOGY_ENABLE)
``elem_valid``            in      1      element transfer (stream valid and set ready)
``elem_ready``            out     1      from a flip-flop; 0 while the line-end beat waits
``elem_colour``           in      1      1 for a bar
``elem_width``            in      15     width in sixteenths of a pixel
``elem_first``            in      1      first element of the line
``elem_last``             in      1      last element of the line
``elem_empty``            in      1      the line has no element (with first and last)
``elem_line``             in      4      line index
``elem_tile``             in      16     tile tag
``elem_tile_end``         in      1      the batch is the tile's last
``line_end``              out     1      beat valid: one beat per line, sent after its last element
``cand_valid``            out     1      the beat carries a candidate
``line_end_tile_end``     out     1      ``elem_tile_end`` of the line
``cand_ready``            in      1      beat accepted
``cand_symbology``        out     3      0 EAN-13, 1 EAN-8, 2 UPC-A, 3 Code 128, 4 Code 39, 5 I2of5
``cand_length``           out     5      characters, 1 to 30
``cand_chars``            out     240    character :math:`i` in bits :math:`8i+7 \dots 8i`, ASCII, unused 0
``cand_gs1``              out     1      GS1-128 mark: the Code 128 symbol's first value is FNC1; 0 in
                                         the other decoders
``cand_line``             out     4      line index of the beat
``cand_tile``             out     16     tile tag of the beat
``decoder_active``        out     1      clock-gate enable
========================  ======  =====  ===========================================================

While the line-end beat waits for ``cand_ready``, the whole decoder holds, so the candidate's text
registers can drive ``cand_chars`` directly. A beat costs one cycle of stall at least.

Vote unit
---------

Table
~~~~~

The table has 64 entries in one 64x256 SRAM. The valid bit and an 8-bit tag of every entry are held in
flip-flops. An entry is laid out as follows:

==========  =============================================================
Bits        Field
==========  =============================================================
209:0       30 characters of 7 bits, character :math:`i` at :math:`7i`
212:210     symbology
217:213     length
232:218     line mask, bit :math:`k` for line :math:`k`
233         GS1-128 mark (release 2.0)
255:234     0
==========  =============================================================

The key is bits 217:0 and bit 233, the mark. The tag is the key folded onto 8 bits: tag bit :math:`b` is
the XOR of the key bits whose index is :math:`b` modulo 8, so the mark enters tag bit 1. Because a character is 7 bits wide, the fold also rotates each
character by its position, so equal characters at different places do not cancel.

Processing a candidate
~~~~~~~~~~~~~~~~~~~~~~

The vote unit takes the line-end beats in a fixed turn: decoder 0 to decoder 7 of line 0, then the same
for line 1, and so on, where decoder :math:`i` is direction :math:`\lfloor i/4 \rfloor` and symbology
family :math:`i \bmod 4` (EAN and UPC, Code 128, Code 39, Interleaved 2 of 5). Every decoder gives
exactly one beat per line, in line order, so the turn only needs a three-bit counter, and the beats of
the tile reach the table in line order whatever the two streams' lead over each other. A decoder whose
beat is ready out of turn holds it. A beat without a candidate takes one cycle. A candidate goes
through these steps, one cycle each:

#. Take the beat into the candidate register.
#. Compute its tag.
#. Compare the tag with all 64 tags at once, giving a vector of hits among the valid entries.
#. Read the first hit from the SRAM. With no hit, write the candidate into the first free entry with a
   mask of its own line, or, with a full table, drop it and count it.
#. Compare the stored key with the candidate.
#. On a match, if the line is new to the entry, write the entry back with the line added. If the entry
   had exactly two lines, send the result. On a mismatch (a tag collision), clear the hit and return to
   step 4.

A new string thus takes four cycles, a repeated one six, and each tag collision three more. A result
waits in the candidate register until the result transmitter takes it.

Agreement counts lines, not candidates: the same line read by both a forward and a reverse decoder, or
read twice, counts once. Because the table sees the lines in order, the result's line mask holds the
three lowest-numbered lines that read the string, and the same turn decides which candidate a full table
drops. The model (``vote_tile``) walks the lines in the same order, forward candidates before reverse
ones, so its masks and drops are exact. A string (with its mark) is sent at most once per tile, because an
entry sends only on its third line.

Clearing
~~~~~~~~

The table belongs to one tile at a time. The tile is finished when decoder 7's beat of line 14 (the last
line, always the last line of the tile's last batch) with ``line_end_tile_end`` has been taken. The turn
then stops until the vote unit is idle, which means the last candidate has been voted on and any result
has been handed to the transmitter. All valid bits then clear in one cycle, and the turn goes on with
decoder 0 of the next tile's line 0.

The table is never cleared at the tile link's handshake. The next tile is accepted while the current
tile's last batches are still being decoded, so clearing there would drop entries that later lines of the
same tile still need, send a string twice, or let the current tile's entries swallow the next tile's
identical string.

Throughput
~~~~~~~~~~

A tile has 15 lines times 8 decoders, 120 beats. With every beat a repeated candidate, the vote unit
needs 120 times 6, 720 cycles, plus one clearing cycle, against the tile period of at least 2,400 cycles
at four lanes (15 lines, 4 batches). Tag collisions add three cycles each; with 8-bit tags and at most 64
entries they are rare, but the bound is statistical, not a guarantee.

The decoders hold only while their line-end beat waits. The fixed turn can make a decoder set wait for
the other set to finish the same line, so the two streams stay within about a line of each other. A
decoder set thus keeps up with one element a cycle, apart from about one cycle per line and any wait for
the vote unit.

Counters
~~~~~~~~

``result_count`` counts results handed to the transmitter (RESULT_COUNT), ``dropped_count`` candidates
dropped on a full table (OVERFLOW_COUNT[31:16]), both 16 bits, saturating and cleared by ``rst``.
``result_event`` and ``drop_event`` pulse once per event.

Result stream
-------------

The result transmitter holds one result in its packet buffer and sends it as a header beat and one beat
per eight characters. ``res_valid``, ``res_first``, ``res_last`` and ``res_data`` come straight from
flip-flops.

=========  =======================================================================
Beat       Contents
=========  =======================================================================
header     [15:0] tile tag, [18:16] symbology, [23:19] length, [38:24] line mask,
           [39] GS1-128 mark, [63:40] 0, with ``res_first``
1 to 4     characters :math:`8m \dots 8m+7` of beat :math:`m`, character :math:`i` of
           the beat in :math:`[8i+7:8i]`, unused 0
=========  =======================================================================

A packet has :math:`1 + \lceil L/8 \rceil` beats for :math:`L` characters, and ``res_last`` marks the
final one. Results of one tile are sent in the order the vote unit completes them, which is free; every
result of a tile is sent before any result of the next tile, because the table serves one tile at a time.

``res_valid`` clears on ``rst_early``, one cycle before the rest of the core resets, so no beat changes
hands at the edge where the core resets. A packet cut by the reset is left without its last beat, and the
consumer sees that because the next packet starts with ``res_first``.

Read rate
---------

The table below gives the share of the fifteen lines that read the symbol, for one symbol of each
symbology at every sixteenth of a turn where it fits with quiet zones of eight modules on the central
seven lines, at 1.5 to 1.6 px a module, with blur of 0.4 to 0.6 px and noise of 2 to 3 grey levels drawn
per tile, in both directions, eight tiles per entry. It was made with ``python3 -m model.gen_cases
--rates 8`` on the bit-exact model, edge locator included. The symbols are EAN-13 590123412345,
EAN-8 9638507, UPC-A 03600029145, Code 128 123456, Code 39 K7 (ratio 2.2) and I2of5 12345 (ratio 3).

=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =======
Angle      0    64   128  192  256  320  384  448  512  576  640  704  768  832  896  960  Results
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =======
EAN-13     \-   \-   60   \-   \-   \-   60   \-   \-   \-   60   \-   \-   \-   60   \-   32/32
EAN-8      87   93   100  93   84   93   100  93   88   93   100  93   80   93   100  93   128/128
UPC-A      \-   \-   55   \-   \-   \-   57   \-   \-   \-   58   \-   \-   \-   58   \-   32/32
Code 128   100  100  100  100  100  100  100  100  100  100  100  100  100  100  100  100  128/128
Code 39    100  100  100  100  98   100  100  100  100  100  100  100  98   100  100  100  128/128
I2of5      100  100  100  100  100  100  100  100  100  100  100  100  100  100  100  100  128/128
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =======

Results counts the tiles that sent the symbol. No line of these tiles gave any other candidate. EAN-13 and
UPC-A fit only near the diagonals, where the 95 modules and one quiet zone lie in the tile on the central
nine lines only, so 60% is nearly every line that can read them. The losses of EAN-8 near the axes come
from its digits 9 and 5, whose distances of 2 and 5 modules next to a three-module element come out up
to 0.65 modules off at 1.53 px a module.

With plain rounding, the class G test of 7u < 4T and the old quiet-zone bounds, the same command gave
0% for EAN-13 at every angle (no tile read), 23 to 28% for UPC-A (20 of 32 tiles), 0% for EAN-8 and 16
to 22% for Code 128 along the axes (96 and 110 of 128 tiles over all angles), and the same figures as
above for Code 39 and I2of5.

Size and timing
---------------

Each unit was synthesized on its own at the slow corner against a 1.0 ns clock, with 200 ps of input
and output delay and the settings of the engine's synthesis (LVT and SLVT cells, inferred clock gates,
registers kept). These are estimates of the synthesis tool before layout. The tool spends spare time on
area, so the slack is small by design. Built for speed, every unit would have more than 380 ps to spare.

================  ======  =========  ==========
Unit              Cells   Registers  Slack (ps)
================  ======  =========  ==========
EAN and UPC       3,329   947        54
Code 128          4,278   1,053      1
Code 39           2,341   852        237
I2of5             2,840   955        108
Vote unit         4,403   966        25
Result stream     742     394        569
================  ======  =========  ==========

The eight decoders take about 25,600 cells. The longest paths of the EAN and Code 128 decoders are the
boundary multiples of the character width (up to four shifted terms, summed as a tree of two adders).

Verification
------------

The model's unit test (``tests/model/test_decode.py``) encodes every symbology with ``model/symbols.py``
and decodes it in both directions on ideal widths and on widths compressed as the edge locator leaves
them, rejects wrong check digits and disabled symbologies, and covers Code 128 set changes, the count
boundaries, the quiet-zone bounds one sixteenth of a pixel either side, the class G tie break with thin
bars and EAN-13 tiles rendered near two diagonals. Its new tests fail on the decoder rules described
above as plain rounding.

The unit testbench (``tests/unit/decode/run.sh``) drives all eight decoders, the vote unit and the result
transmitter with element streams written by ``make_streams.py``: first the edge records of the 26 tiles
of the ``orientations`` and ``symbologies`` case sets as the lane model gives them, then tiles of fifteen
lines with symbols of every family at random scale, wide-to-narrow ratio and width jitter (up to 25%),
in both directions, with wrong check digits, random noise lines and empty lines, and every twelfth tile
with eight different symbols on every line, which overflows the vote table. It compares every line-end
beat of every decoder, every result packet and both counters with the model, with random gaps in the
streams, random back-pressure on the result stream and the decoders and the vote unit behind clock
gates driven by their own enables. A second run disables EAN-8, UPC-A and Code 39. With a bar made four
times as wide (``+corrupt``) the testbench fails, as it must, and it fails with 102 mismatching beats
against streams written by the model with plain rounding.

Not covered by the unit testbench: resets in mid-traffic (``rst_early`` ahead of ``rst``) and the vote
table's clearing against the real edge store. Both are left to the engine's testbench. The count
boundaries are met exactly only where the random widths happen to fall on them.

The GS1-128 mark is covered by the model's unit test ``tests/model/test_mark.py`` and by the engine's
testbench. The model's test reads the table of the mark's section in both directions, a set A symbol
that starts with value 93, a leading GS from two FNC1, a second start on one line after a symbol that
failed on its check character or was cut after its data, and the mark 0 of every other symbology, and
it checks that the vote needs three lines with the same mark and that the mark lands in header bit 39.
The unit testbench's streams hold no Code 128 symbol with a leading FNC1, so all its packets carry
mark 0.

The engine's testbench compares header bit 39 of every packet with its case set in every run, and it
requires bits 63 to 40 to be 0 and no mark outside Code 128. A packet that differs from its expectation
in bit 39 alone is reported as a wrong mark. The case set ``fnc1`` holds the marked labels in both
directions, the same characters without the leading FNC1, set A symbols that start with value 93 beside
a leading GS from two FNC1, and four tiles whose lines disagree on the mark, with the mark of every
result in its ``README.rst``. The ``symbologies``, ``orientations`` and ``workload`` runs check the mark
0 of every other symbology. The ``core_reset`` run sends the marked label eleven times and pulses
``rst_n`` across one edge at each, nine times while the lanes finish the tile's first lines and twice
before its result. After each pulse comes a tile with the same label on lines that are 12 pixels apart,
or with the same characters without FNC1, which must give its packet with its own mark, and the counters
and STATUS are compared.

The ``fnc1`` run ends with four tiles that the testbench draws itself, every row the same Code 128
symbol at 1.5 pixels a module: START B, FNC4, 'Z' and START A, FNC4, 'Q', which must give no packet, and
the same symbols without FNC4, which must give "Z" and "Q". The model's tests read FNC4 in both sets,
after SHIFT and as the last data value, and check values of 100 and 101.

Three more unit testbenches were written for the mutants that the engine's testbench does not catch.
They run in ``make test-units``, each on the real RTL and on copies with the patches of
``tests/mutants/``:

=====================================  =========================================================  ============================
Testbench                              What it checks                                             Mutants (sign-off draw)
=====================================  =========================================================  ============================
``tests/unit/gates_fetch/run.sh``      the Code 39 decoder's gated clock pulses against its       21 caught; 7 passes
                                       enable, in idle, decoding and shift; ``bcr_lane_fetch``
                                       against the model, with refused grants and its
                                       ``fetch_busy`` rules
``tests/unit/decode_checks/run.sh``    Code 39 and Code 128 line-end beats against the model,     90 caught; 98 passes
                                       with held beats, tiles back to back and Code 128 symbols
                                       that reach the stop pattern without a data character
``tests/unit/lane_checks/run.sh``      ``bcr_resampler`` under reset pulses in mid-traffic, and   17 caught; 103 passes
                                       ``bcr_dec_i2of5`` with long waits on its line-end beat
                                       and random inputs while it waits
=====================================  =========================================================  ============================

Draw 17 also survives the engine's ``core_reset`` run, although one of its pulses comes when lane 1
holds the last sample of line 1 in its resampler, which is where the mutant acts. The stray sample then
ends lane 1's next line early (by 12 cycles in the traces of run 18) if that line misses the tile, and
changes nothing otherwise. Lane 2's line of the same batch starts later and takes at least as long,
because it either crosses the tile or misses it too, so the batch ends as before and nothing changes
at the engine's ports.

The three that pass behave like the real RTL at the ports of their unit. In draw 98 ``have_last`` is 0
only while ``length`` is 0, which the stop check already rejects. In draw 103 ``active`` is only written
early, with the value that the decoder writes when it resumes. In draw 7 the last grant delay stage of
lane 1 leaves ``fetch_busy``, but a word in that stage is filled in the same cycle, and the sample that
waits for it is still in the stepper or the sample queue, whose terms keep ``fetch_busy`` at 1.
``make mutant-proofs`` (``tests/formal/run.sh``, in the CI suite) proves all three by k-induction with
the open formal tools, which stand in here because the equivalence checker gave no answer on these
mutants (runs 08 and 19). Each proof is a miter of the real and the mutated unit from a reset in the
first cycle, with both copies starting from the same arbitrary state.

===================  ============================================================================
Miter                Port rule and comparison
===================  ============================================================================
Code 128, draw 98    no input rule; ``elem_ready``, ``line_end`` and ``decoder_active`` in every cycle,
                     the beat fields while ``line_end`` is 1
I2of5, draw 103      the element after one with ``elem_last`` carries ``elem_first``; every output in
                     every cycle
Lane fetch, draw 7   the arbiter grants only a port that asks (Bank arbiter), the crossbar returns a
                     granted word four cycles later (Read crossbar), and a line starts only while
                     ``fetch_busy`` is 0, which the sequencer keeps and the memory unit testbench
                     asserts (Protocol model), all in :doc:`memory`; every output in every cycle
===================  ============================================================================

The lane fetch proof needs lemmas on the word cache. A word in a request register or a grant delay
stage is allocated and not filled, it is the only word in flight for its cache entry, and the entry is
busy or needed by the stepper's sample with a matching tag. A busy entry's last user is in the sample
queue, whose entries carry consecutive sample numbers from the count of samples that have left, and that
user reads the entry in pixel select. So no sample that waits for a word can leave before the word's
fill. A cover shows a word reaching the last delay stage under the port rules, seven cycles after reset.
Three controls must fail and do: the weaker invariant "active implies ``have_last``" has a
counterexample 14 cycles after reset, without the port rule the I2of5 lemma on the held step has one at
cycle 7, and with grants that no port asked for ``fetch_busy`` differs at cycle 5.

Draw 90 is caught by ``tests/unit/decode_checks/run.sh`` and does change the Code 39 decoder's ports. The
mutant loads ``cand_tile`` in every cycle but the one that raises the beat, so while a beat with a
candidate waits for ``cand_ready``, ``cand_tile`` follows the item behind the line's last element. When
the first element of the next tile is taken in the cycle right after that last element, which the ports
allow, the held beat shows the next tile's tag. The Code 39 miter compares ``cand_tile`` only with
``line_end`` and ``cand_valid`` both 1 (the only beats whose tag the vote unit uses) and every other
output in every cycle. It assumes that the stream starts with a line's first element after reset and that
an element without ``elem_first`` carries the tag of the element before it, as a line of one batch does
(:doc:`edges`, Element streams). On a line that reads ``*AA*`` followed at once by the next tile, it
finds the difference 48 cycles after reset, on the second cycle of the held beat, in which the beat is
taken. With one more rule, an empty cycle of the decoder (``elem_ready`` 1, no element) between the last
element of one tile tag and the first of the next, k-induction proves the two equal. A cover shows that
the held beat with a candidate is still reached under that rule, and with ``cand_tile`` compared in every
cycle the miter fails one cycle after reset. The edge store left 16 cycles between tiles in run 08, but
this specification gives no such bound. The equivalence checker, given the same rules through a wrapper,
found neither the trace nor a proof (run 19).

All six stay listed as survivors of the sign-off draw, whose configuration lists no mutant as
equivalent.
