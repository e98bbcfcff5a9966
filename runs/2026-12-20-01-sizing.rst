Run 01: trial synthesis and the lane count
==========================================

The first full-size synthesis of the engine set the lane count. The planned size is about 50,000 cells,
and the architecture accepts three to five lanes. We synthesized the same RTL (commit ``1e6e1e2`` plus the
fixes up to ``75c8454``) at the slow corner and 1.0 GHz with ``make synth``, once with ``LANES = 4`` and
once with ``LANES = 3`` in ``rtl/bcr_pkg.sv``.

=====  ======  =========  ==========  ===================================
Lanes  Cells   Registers  Area (um2)  Timing estimate of synthesis
=====  ======  =========  ==========  ===================================
4      63,935  18,878     18,024      missed by 4 ps (layout estimate)
3      56,896  16,924     16,912      met with 0 ps to spare
=====  ======  =========  ==========  ===================================

The area includes the 7,876 um2 of the eleven SRAMs. One lane with its share of the arbiter and the
crossbar costs about 7,000 cells. Three lanes come nearest 50,000, so ``LANES`` is 3. Five would be
further off still, and the edge store's write merge is sized for three or four lanes only.

At three lanes a tile takes five batches and the bound is 3,000 cycles. The orientation sweep
(``python3 -m model.orientation_sweep``) puts the worst case at angle 832, pitch 48, with 380 cycles a
line in the cycle model, 37% under the bound. The workload set was regenerated there, and the bench
measured ``scan_cycles`` 1,973 over five lines per lane (395 a line), within 4% of the model's sampling
figure because the sequencer and the edge writer add a few cycles between batches.

The cell count is 14% over the planned 50,000. Most of the difference is the decoders: eight
instances (four symbologies in each reading direction) take about 25,700 cells, against 9,000 planned,
and half of that is flip-flops holding the characters of a candidate until its check digit is known.
