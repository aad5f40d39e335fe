Trial synthesis and THREADS
===========================

The first synthesis of both levels sized the slice and fixed the scan widths.
Synthesis ran with the slow Liberty in LVT, RVT and SLVT, registers kept, before scan.

.. list-table::
   :header-rows: 1

   * - Run
     - ``THREADS``
     - Slice cells
     - Slice flops
     - Top cells (own)
     - Top flops
   * - first RTL, synthesis alone (RVT only)
     - 12
     - 14,864
     - 4,023
     -
     -
   * - first RTL, synthesis alone (RVT only)
     - 16
     - 17,063
     - 4,520
     -
     -
   * - first RTL, synthesis alone (RVT only)
     - 18
     - 18,351
     - 4,786
     -
     -
   * - flow synthesis, ``make count``
     - 16
     - 16,995
     - 4,524
     - 30,276
     - 9,798
   * - flow synthesis, ``make count`` (commit b166b18)
     - 18
     - 18,063
     - 4,790
     - 30,276
     - 9,798

A context costs about 550 cells and 125 flops.
Even 18 contexts, the top of the accepted range, leave the slice well under the estimate of 24,000 cells, so ``THREADS`` is 18 and the throughput goal is min(2,000, 125 x 18) = 2,000 lookups per 1,000 cycles.
We did not pad the slice toward the estimate.

The top came out at 30,276 cells and 9,798 flops against the estimates of 17,000 and 6,600.
Most of the difference is buffer entries: every handshake across the band keeps a ready that comes from a flop, which needs a second entry at each stage to run at full rate.
The figure is under the locked ceiling of 34,000 cells.
The top's 9,798 flops, 64 of them in the TAP and not scanned, need 36 chains of at most 300, so the scan ports are 196 bits wide.
