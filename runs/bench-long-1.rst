Long bench run without the response stall
=========================================

The workload run stalls both response ports for 12 cycles before its window, to build the response backlog that a port at exactly its ceiling holds in steady state.
The long run asks whether that backlog also builds by itself, and whether request ready stays high meanwhile, as the interface specification states for an even spread at two requests a cycle.
It loads the workload tables and offers the workload's even spread of random 32-bit lookups on both request ports for 20,000 cycles, with no stall.
It prints the cycles with request ready low on each port, the answers in every segment of 2,000 cycles, and the lookups per 1,000 cycles answered and accepted in a window from traffic cycle 2,000 to the end.
It fails only on a scoreboard mismatch, a call left unanswered or its watchdog, never on ready or on throughput.
It is bench run ``long``, started by ``make bench-long`` (``LONG_CYCLES=N`` for another length), and neither CI nor sign-off runs it.

The runs below were made on commit 460ea14 with the bench change that adds the run, in the simulator with seeds 1 to 5, and once in Verilator 5.046, built by hand with the options that sign-off's bench uses for warnings and unknown values.
Seeds 1, 3 and 5 were repeated for 200,000 cycles.
A run of 20,000 cycles takes about 7 s in the simulator.

::

   BENCH PASS
   long: traffic cycles 0 to 2000, 1937.5 answered per 1,000 cycles, ready low 0 and 0 cycles
   long: traffic cycles 2000 to 4000, 1999.5 answered per 1,000 cycles, ready low 0 and 0 cycles
   long: traffic cycles 4000 to 6000, 1999.5 answered per 1,000 cycles, ready low 0 and 0 cycles
   long: traffic cycles 6000 to 8000, 2000.0 answered per 1,000 cycles, ready low 0 and 0 cycles
   ...
   long: traffic cycles 18000 to 20000, 2000.0 answered per 1,000 cycles, ready low 0 and 0 cycles
   long: 20000 traffic cycles, request ready low in 0 cycles on port 0 and 0 on port 1
   long: steady window of 18000 cycles from 8186.9 ns to 24170.0 ns, ready low 0 and 0 cycles
   long: 1999.9 lookups per 1,000 cycles answered in the window, 2000.0 accepted
   long: request ready stayed high on both ports

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic cycles
     - Ready low, port 0 and 1
     - Answered per 1,000 cycles in the window
     - Accepted per 1,000 cycles in the window
     - Segments of 2,000 cycles one answer short
   * - seed 1
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 2 (up to cycle 6,000)
   * - seed 2
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 1
   * - seed 3
     - 20,000
     - 0 and 0
     - 1999.8
     - 2000.0
     - 3
   * - seed 4
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 1
   * - seed 5
     - 20,000
     - 0 and 0
     - 1999.9
     - 2000.0
     - 2
   * - Verilator
     - 20,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 0
   * - seed 1
     - 200,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 3 (the last at cycle 34,000)
   * - seed 3
     - 200,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 3 (the last at cycle 18,000)
   * - seed 5
     - 200,000
     - 0 and 0
     - 2000.0
     - 2000.0
     - 3 (the last at cycle 162,000)

The first segment holds the pipeline's fill and answers about 1,937 per 1,000 cycles in every run.

What it shows
-------------

Request ready never fell on either port, in 20,000 cycles or in 200,000, so the stall is not what keeps ready high.
The intake queues and the spare contexts hold the few answers that wait.

Without the stall the backlog builds by losses.
Each time a response port idles for a gap in walk latencies, one answer is lost for good and the calls in flight grow by one.
That happened one to three times in the first 20,000 cycles, which is why the window answered 1999.8 to 1999.9 while it accepted 2000.0.
In the runs of 200,000 cycles it happened three times in all, and the window figure rounds to 2000.0.
The 12-cycle stall builds the same few answers of backlog at once, which is what lets the workload's short window close at equal calls in flight.

The run was seen to fail once on a bad input, the intake case ``intake_release_uncounted.patch``, whose slices lose every released context.
Besides the intake assertion, the bench's own checks failed it::

   long: traffic cycles 2000 to 4000, 0.0 answered per 1,000 cycles, ready low 2000 and 2000 cycles
   ERROR at 25946.028 ns: long run: call key 82db56af5b6efdff plen 32 map 000 (slice 0 desc 0 slot 0) on port 0 tag 0044 accepted at cycle 7289 not answered after 2000 cycles
   ERROR at 25946.028 ns: long run: request valid 11 never taken
   BENCH FAIL: 2 errors in long

Not covered: random home slices, 64-bit lookups, and the netlists.
