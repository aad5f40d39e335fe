Power virus activity of the workload run
========================================

The requirements define the power virus as every thread of every slice issuing back-to-back random 32-bit lookups into full tries, with random data on the packet bus every cycle, and make it the bench's sustained run.
Sign-off's power takes the bench run ``workload`` and its measured window.
We read the bench to see how that run meets the definition, and counted the activity inside its window.

The workload run
----------------

- Both request ports present a request every cycle, with a random 64-bit key, prefix length 32 and the map of slice ``(cycle + 4 x port) mod 8``, so every slice receives one call every 4 cycles.
- Every slice holds the same trie: a root and 16 equal nodes on each of the levels 1 to 7, every external bit set, two internal prefixes a level and leaves at level 7. Every key walks all eight levels and hits, and the run fails unless the reference model read exactly 8 nodes a call and reached level 7.
- The packet bus carries a valid beat every cycle, with 16 fresh random words.
- After 2,000 cycles of traffic the response ports stall for 12 cycles, and after 1,000 more the window opens for 2,000 cycles. It closes once as many calls are in flight as when it opened, and request ready must stay high inside it.

It falls short of the definition in three ways.

- Not every context issues back to back. The two request ports deliver 0.25 calls a cycle to each slice, which keeps about 11.6 of the 18 contexts busy.
- The requirements expect the 32 node banks to read at near full rate. The ports' ceiling holds them at half rate, as the measurement below shows.
- The trie is full in depth but not in content. It fills 113 of the 1,024 node words, the 16 nodes of a level are the same word, a slice reads one descriptor word, and 30 result words are used.

How it was measured
-------------------

The workload run prints the packet bus figure itself, on a line beginning ``activity:``.
Sign-off reads only the bench's FIGURE and BENCH lines, so the line changes nothing there.
The bench may not reach inside the design, so the counts inside the slices come from probes in ``tests/activity_probe.sv``, which ``make bench-activity`` binds into every SRAM wrapper and every intake.
They count reads and writes at the macro pins, after the MBIST collar, and busy contexts, in every cycle in which the bench's window is open.

``make bench-activity`` ran in the simulator on commit 460ea14 with the bench changes that add the figures, window 9,085.6 to 10,860.7 ns.
The same files ran once in Verilator 5.046, built by hand with the options that sign-off's bench uses for warnings and unknown values.
Its window, 7,813.1 to 9,588.2 ns, is the one that sign-off's bench prints and its power uses.

::

   BENCH PASS
   activity: packet bus input, 0.499 of the 512 data bits toggle a cycle, valid in 2000 of 2000 cycles
   activity: node banks of u_slice0 read 0.705 0.420 0.453 0.423 a cycle, 0.500 on average
   activity: node banks of u_slice1 read 0.686 0.445 0.427 0.441 a cycle, 0.500 on average
   ...
   activity: node banks of u_slice7 read 0.670 0.454 0.436 0.441 a cycle, 0.500 on average

Node banks
----------

Reads a cycle in the window of the Verilator run, which is sign-off's.

.. list-table::
   :header-rows: 1

   * - Slice
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Average
   * - 0
     - 0.684
     - 0.438
     - 0.423
     - 0.454
     - 0.500
   * - 1
     - 0.699
     - 0.428
     - 0.443
     - 0.431
     - 0.500
   * - 2
     - 0.704
     - 0.438
     - 0.426
     - 0.432
     - 0.500
   * - 3
     - 0.672
     - 0.450
     - 0.426
     - 0.453
     - 0.500
   * - 4
     - 0.687
     - 0.444
     - 0.427
     - 0.440
     - 0.499
   * - 5
     - 0.708
     - 0.411
     - 0.428
     - 0.453
     - 0.500
   * - 6
     - 0.675
     - 0.441
     - 0.455
     - 0.428
     - 0.500
   * - 7
     - 0.671
     - 0.418
     - 0.470
     - 0.440
     - 0.500

The simulator's run gives 0.668 to 0.705 for bank 0, 0.413 to 0.460 for the others and 0.500 on average in every slice.
A slice at 0.25 lookups a cycle makes 2 node reads a cycle, 0.5 a bank.
The root stands at node address 0, in bank 0, which takes the root read of every walk and a quarter of the seven others, 0.69 a cycle, against 0.44 for the other banks.
No node bank was written in the window.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure, all eight slices
     - Simulator
     - Verilator
   * - result bank, reads a cycle
     - 0.250 to 0.251
     - 0.249 to 0.251
   * - descriptor bank, reads a cycle
     - 0.250
     - 0.250
   * - busy contexts of 18, mean
     - 11.58 to 11.68
     - 11.54 to 11.66
   * - busy contexts of 18, most
     - 13 to 14
     - 13 to 14
   * - packet bus input, share of the 512 data bits that toggle a cycle
     - 0.499
     - 0.500
   * - node bank, share of bits in which a read word differs from the read before
     - 0.097 to 0.109
     - 0.097 to 0.109
   * - result bank, the same
     - 0.461 to 0.480
     - 0.452 to 0.467
   * - descriptor bank, the same
     - 0
     - 0
   * - node bank read-data pins, share toggling a cycle
     - 0.022 to 0.054
     - 0.203 to 0.288

The last row differs because the SRAM models drive x on their outputs between reads.
The four-state simulator leaves x out of the count, while a two-state run draws a new value for it.
Sign-off's power run is two-state with the same models, and the node-step stage registers the read data every cycle, so its decoder activity may come largely from these draws rather than from the trie's data.
We did not read sign-off's own activity files to confirm this.

SRAM power
----------

The ports' ceiling holds the node banks at half rate, 0.5 reads a bank and cycle, and 0.7 in the busiest bank, well below the near-full rate that the requirements expect.
Sign-off takes the SRAM power from the specification's fixed estimates, 1.5 mW for each node bank, 0.9 mW for each result bank and 0.4 mW for each descriptor bank, 7.3 mW a slice, whatever the activity.
The measured rate therefore neither lowers nor raises it.
The estimates state no read rate.
If they are full-rate figures and the power follows the read rate, the node banks draw about 3.0 of their 6.0 mW at the virus, and a slice's 16.09 mW at the workload (7.51 mW of it in the SRAMs) overstates its power by about a fifth, which is margin in the IR figures.
If they are figures at the virus's own rate, they stand as they are.

The activity target fails when the probes give no figures.
Run once without them (``make bench-activity ACTIVITY_PROBE=``), it ended with ``ACTIVITY FAIL: 0 of 32 node-bank figures``.

Not measured: the netlists, 64-bit lookups, which walk up to sixteen levels, and a trie of distinct node words.
