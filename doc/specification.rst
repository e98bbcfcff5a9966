bcr_engine specification
========================

``bcr_engine`` reads a 128x128 tile of 8-bit pixels from the localizer, samples fifteen parallel scanlines
across it at the tile's angle, finds the bar edges on each line, decodes EAN-13, EAN-8, UPC-A, Code 128,
Code 39 and Interleaved 2 of 5, and sends a string on the result stream once three scanlines of one tile
agree. It is one flat block in ASAP7, closed at 1.0 GHz at the slow corner, and it ships in two revisions
from one netlist: the base outline, and a narrow one whose east strip goes to the neighbouring block.
Release 1.3 adds a fast grade, the same function in the narrow outline, synthesized on its own and closed
at 1.1 GHz.

The ports, registers and the behaviour seen from outside are in :doc:`interface`. This document describes
how the engine works inside, unit by unit, and derives its sizes and margins. The reference model in
``model/`` computes exactly what the RTL computes at every result-relevant step, and the bench compares the
RTL against it.

Data flow
---------

A tile arrives as 2,048 beats of eight pixels in raster order. The tile receiver registers each beat at the
north edge and writes it one cycle later into one of eight tile banks. When the last beat is in, the
sequencer hands the fifteen scanlines to the lanes, one line per lane at a time, so a tile takes
``ceil(15 / LANES)`` batches. The engine is built with three lanes, so a tile takes five batches (run 01
in ``runs/`` records why).

Each lane steps along its line one sample per pixel of line length, fetches the pixel words that it needs
through the bank arbiter and the read crossbar, keeps them in its word cache and interpolates each sample
bilinearly. Its edge locator differentiates the sample stream, keeps the derivative peaks above an
adaptive threshold and places each edge to a sixteenth of a pixel. The width quantizer turns the edge
positions into element widths, and the edge writer packs one 16-bit record per element into the lane's
region of the current edge-list SRAM.

When every lane has finished a batch, the two edge-list SRAMs swap. The edge store streams the full list
forwards and backwards into two sets of four decoders while the lanes fill the other list. Each decoder
reports at most one candidate per line, with its check digit verified. The vote unit keeps the tile's
candidates in its SRAM and, when three distinct lines of one tile agree on the symbology and the string,
hands the string once to the result transmitter.

The tile banks hold exactly one tile, so loading and scanning alternate. The tile link accepts the next
tile as soon as the lanes of the last batch no longer read the banks. Decoding and voting of the last
batches overlap the next tile's load.

RTL freeze
----------

The RTL is frozen at commit ``d963505``, the change that builds the core reset's scan bypass from kit
cells. Both revisions are laid out from the netlist that synthesis makes of it. From here on an RTL
change needs a reason from a report, a review or a failing test, given in its commit and in the run
record that follows it.

Units
-----

.. include:: spec/control.rst
.. include:: spec/memory.rst
.. include:: spec/edges.rst
.. include:: spec/decode.rst
.. include:: spec/physical.rst
