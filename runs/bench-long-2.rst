Long bench run on full tries
============================

The long run offers the workload's even spread of random 32-bit lookups on both request ports for 20,000 cycles without the workload's response stall, and reports request ready and the answers per 1,000 cycles (runs/bench-long-1.rst gives its rules).
It now loads the full tries of the power virus (runs/power-virus-2.rst) into every slice by broadcast, instead of the old workload trie, and each call takes one of the 16 maps of its home slice at random.
So every node, result and descriptor word is real table data, and the root reads spread over the four node banks.
Nothing else in the run changed, and the RTL was not changed.

We ran ``make bench-long`` on commit 593332b with the bench changes, in the simulator with seeds 1 to 5, and repeated seeds 1, 3 and 5 for 200,000 cycles (``LONG_CYCLES=200000``).
The seed is the simulator's ``--seed``, given after the plusargs.
The 20,000-cycle run also ran once in Verilator 5.046, with the bench binary that sign-off's bench built.
The 1,344 table writes and the ramp of 2,000 cycles take the first 55.6 us of simulated time, so the steady window now opens at 55,586.6 ns in the simulator and at 44,834.7 ns in Verilator.

::

   long: traffic cycles 0 to 2000, 1937.5 answered per 1,000 cycles, ready low 0 and 0 cycles
   long: traffic cycles 2000 to 4000, 1999.5 answered per 1,000 cycles, ready low 0 and 0 cycles
   long: traffic cycles 4000 to 6000, 2000.0 answered per 1,000 cycles, ready low 0 and 0 cycles
   ...
   long: 20000 traffic cycles, request ready low in 0 cycles on port 0 and 0 on port 1
   long: steady window of 18000 cycles from 55586.6 ns to 71569.7 ns, ready low 0 and 0 cycles
   long: 1999.9 lookups per 1,000 cycles answered in the window, 2000.0 accepted
   long: request ready stayed high on both ports
   BENCH PASS

Figures
-------

The last column counts the answers missing from the segments of 2,000 cycles after the first, which holds the pipeline's fill (1,936.5 to 1,938.0 per 1,000 cycles in every run).

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic cycles
     - Ready low, port 0 and 1
     - Answered per 1,000 cycles in the window
     - Accepted per 1,000 cycles in the window
     - Answers missing after the first segment
   * - seed 1
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 1 (segment from cycle 2,000)
   * - seed 2
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 1
   * - seed 3
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 2
   * - seed 4
     - 20,000
     - 0 and 0
     - 1999.8
     - 2000.0
     - 3
   * - seed 5
     - 20,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 0
   * - Verilator
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 2
   * - seed 1
     - 200,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 3 (the last at cycle 62,000)
   * - seed 3
     - 200,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 2 (the last at cycle 6,000)
   * - seed 5
     - 200,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 1 (at cycle 40,000)

Each run of 200,000 cycles answered all 400,000 calls with a hit, and every answer matched the reference model.

What it shows
-------------

On real tables, as on the old trie, request ready never fell on either port in 20,000 or 200,000 cycles under the even spread.
The backlog of waiting answers again builds by single losses, one to three answers in a run, and afterwards the engine answers exactly 2,000 lookups per 1,000 cycles.
The full tries change the figures by no more than the seeds do.

Not covered: random home slices, 64-bit lookups, outer maps, and the netlists.
