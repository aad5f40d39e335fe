Power virus on one slice with full tries
========================================

The requirements define the power virus as every thread of every slice issuing back-to-back random 32-bit lookups into full tries, with random data on the packet bus every cycle, and they expect the 32 node banks to read at near full rate.
The two request ports cannot feed eight slices at that rate, but they can saturate one, and sign-off's slice level is the bench's instance ``dut.u_slice0``.
We added bench run ``virus``, which does this, and moved the workload and long runs onto the same full tries.
The RTL was not changed.

The run
-------

- Every call homes on ``u_slice0`` (``+virus_slice=N`` picks another slice for hand runs).
- Both request ports present a call in every cycle, with a random 32-bit key in bits 63 to 32, prefix length 32 and one of the 16 LPM maps of the slice at random. Request ready falls often, which is expected here.
- The packet bus carries a valid beat with 16 fresh random words every cycle, and response ready stays high.
- After the load, 600 cycles of traffic fill the slice, and the window then runs for exactly 2,000 cycles. Sources stop after the window, and every call must be answered.
- Every answer is checked against the reference model, as in every other run, and the run fails unless the model read exactly 8 node words a call and reached level 7.

``+virus_outer=PERCENT`` sends that share of calls through outer maps whose slot names a map of the same slice. It is off in the sign-off run, and was used only for the hand runs on mutant 5 below.

Full tries
----------

Every slice is loaded by broadcast with one image: 1,024 node words, 256 result words and 64 descriptor words, 1,344 writes in all.

- Descriptors 0 to 15 are LPM maps with roots at node words 0 to 15, so the root reads spread over the four banks. Descriptors 16 to 23 are outer maps of 5 slots each, and 24 to 63 are their slot words, where slot k of outer map d names slice (d + k) mod 8.
- Levels 1 to 7 each take a block of 144 node words. Every node has all 16 external bits set, and the 144 parents of a level start their child arrays at overlapping offsets 0 to 128 of the next block, so every word of that block is some node's child.
- Level 7 holds the leaves. Their 16 results start at offsets that cover all 256 result words, and every result word holds a different random value.
- Internal bitmaps and the inner nodes' result fields are random and are drawn again where two node words would be equal. They change no answer, since every walk ends on a leaf's external prefix.

Before the load the bench checks its image: every word of every table written, node and result words distinct, every node reached by a walk from an LPM root and at one level only, every node above level 7 an inner node and every level-7 node a leaf, each with all external bits set, and every result word named by a leaf.
A failed check fails the run before any traffic.

::

   full tries: 16 maps, 1024 of 1024 node words reached, 1024 distinct; 256 of 256 result words named, 256 distinct;

The check was seen to fail on each of four broken images, which ``+image_fault=N`` makes only for this purpose::

   +image_fault=1  ... 1023 distinct; ... node words 311 and 312 equal;
   +image_fault=2  ... node 741 is a leaf at level 6, so walks end early;
   +image_fault=3  ... 1023 of 1024 node words reached ... node word 1023 reached by no walk;
   +image_fault=4  ... 255 distinct; result words 5 and 6 equal;
   ERROR at 53.724 ns: bench fault: the full-trie image has 1 problems
   BENCH FAIL: 2 errors in virus

The 1,344 register-port writes take about 54 us of simulated time in the four-state simulator and 43 us in Verilator, which is most of the run.
All eleven runs together took 6.2 to 7.2 s in sign-off's Verilator bench, the virus run about 1.0 s of it.

Figures
-------

All runs below were made on commit 593332b with the bench changes that this record describes.
``make bench-virus`` runs the virus in the simulator with the probes of ``tests/activity_probe.sv`` and ``tests/arbiter_probe.sv`` bound in, and prints the figures.
Sign-off's bench runs the same run in Verilator without probes.
The window of sign-off's run is 43,592 to 45,367 ns (FIGURE ``virus_window_start_ns`` and ``virus_window_end_ns``).
The simulator's window is 54,343.4 to 56,118.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure, in the window
     - Source
     - Simulator
     - Verilator (sign-off)
   * - lookups a cycle of the slice
     - bench, answers at the pins
     - 0.336
     - 0.334
   * - node bank 0 to 3, reads a cycle
     - bench, node addresses of the model's walks
     - 0.668, 0.673, 0.646, 0.697
     - 0.668, 0.653, 0.676, 0.670
   * - node banks, reads a bank and cycle
     - bench
     - 0.671
     - 0.667
   * - node bank 0 to 3, reads a cycle
     - probe, macro pins
     - 0.663, 0.670, 0.647, 0.695
     - not run
   * - result bank, reads a cycle
     - bench (calls with a hit) and probe
     - 0.336 and 0.336
     - 0.334
   * - descriptor bank, reads a cycle
     - bench (descriptor steps of the walks) and probe
     - 0.336 and 0.335
     - 0.334
   * - busy contexts of 18, mean and least
     - probe, intake free count
     - 16.66 and 16 (17 at most)
     - not run
   * - packet bus input, toggles a bit and cycle
     - bench
     - 0.500
     - 0.499
   * - call latency at the pins, least and most
     - bench
     - 58 and 118 cycles
     - 57 and 114 cycles

The bench counts a call's reads when its answer comes back, so its bank figures differ from the probe's by the calls in flight at the window's edges, 0.005 at most here.
A read node word differs from the bank's previous read in 0.26 of its 64 bits, against 0.10 with the old workload trie.
That is about all the format allows, since 14 reserved bits are 0 and the 16 external bits are always set.

Node-bank rate against the expectation
--------------------------------------

The slice holds 18 contexts, and one is kept for redirected calls, so 17 carry lookups.
A lookup makes one descriptor read, eight node reads and one result read.
Without any conflict a context holds a call for 3 cycles of descriptor read, 5 cycles for each of eight levels and 1 cycle for its result grant, 44 cycles in all.
That caps the slice at 17 / 44 = 0.386 lookups a cycle and the node banks at 8 x 0.386 / 4 = 0.77 reads a bank and cycle, before any conflict.

The thread probe shows where the contexts spend their time in the window (``make bench-virus``)::

   contexts: virus slice, idle              1.34 contexts on average,    3.98 cycles a visit, 671 visits
   contexts: virus slice, descriptor wait   0.34 contexts on average,    1.00 cycles a visit, 670 visits
   contexts: virus slice, descriptor read   0.67 contexts on average,    2.00 cycles a visit, 670 visits
   contexts: virus slice, node wait         4.58 contexts on average,    1.71 cycles a visit, 5349 visits
   contexts: virus slice, node read        10.70 contexts on average,    4.00 cycles a visit, 5350 visits
   contexts: virus slice, result wait       0.38 contexts on average,    1.14 cycles a visit, 671 visits

A node visit waits 1.71 cycles, of which 1 is the request cycle itself, so bank conflicts add 0.71 cycles a level, 5.7 cycles a walk.
The result arbiter adds 0.14, and the descriptor arbiter nothing.
A call then holds its context for 3 + 8 x 5.71 + 1.14 = 49.8 cycles, and 16.66 busy contexts give 16.66 / 49.8 = 0.335 lookups a cycle and 0.67 node reads a bank and cycle, which is what was measured.

.. list-table::
   :header-rows: 1

   * - Input or figure
     - Value
     - From
   * - contexts carrying lookups
     - 17 of 18
     - the specification (Throughput)
   * - reads a walk
     - 1 descriptor, 8 node, 1 result
     - the interface specification (Lookup)
   * - cycles a level without conflict
     - 5
     - the specification (Slice)
   * - conflict wait a level, node banks
     - 0.71 cycles
     - thread probe
   * - wait for the result grant
     - 1.14 cycles
     - thread probe
   * - busy contexts
     - 16.66
     - intake probe
   * - node reads a bank and cycle, expected without conflicts
     - 0.77
     - derived
   * - node reads a bank and cycle, expected with the measured waits
     - 0.67
     - derived
   * - node reads a bank and cycle, measured
     - 0.65 to 0.70, 0.67 on average
     - bench and probe

The banks are short of full rate because the slice runs out of contexts, not because of the ports or the intake.
The intake probe found a request waiting in every cycle of the window: in 66.4% of the cycles only the reserved context was free, and the other 33.6% are the cycles in which a context was allocated (0.336 a cycle).
The request queue was never empty while a context was free.
The arbiter probes show the banks granting in every cycle with a request, so arbitration loses no bank cycle, but the conflicts lengthen each walk by 13%::

   arbiter: lpm_tb.dut.u_slice0.g_bank[0].u_arb.u_round_robin: 0.663 grants a cycle, requests in 0.663 of the cycles, 0.42 waiting on average, 0.63 cycles waited a grant, 8 at most
   arbiter: lpm_tb.dut.u_slice0.u_desc.u_arb.u_round_robin: 0.335 grants a cycle, requests in 0.335 of the cycles, 0.00 waiting on average, 0.00 cycles waited a grant, 0 at most
   arbiter: lpm_tb.dut.u_slice0.u_result.u_arb.u_round_robin: 0.336 grants a cycle, requests in 0.336 of the cycles, 0.05 waiting on average, 0.14 cycles waited a grant, 4 at most

Full rate, one read a bank and cycle, needs 0.5 lookups a cycle, and so about 22 busy contexts without conflicts or about 25 with them.
The estimate of about 0.45 lookups a cycle (18 contexts over eight levels of 5 cycles) leaves out the reserved context, the descriptor read and result grant, and the conflict waits.
The reserved context stays idle in this run, which has no redirected calls, and costs one eighteenth of the capacity.
With the descriptor and result reads the walk is 10 arbitrations, but only the node banks' conflicts cost time.

Latency bound at the pins
-------------------------

The bank arbiters grant round robin (the specification, section Slice), so while a context requests a bank, every other requester is granted that bank at most once before it.
In the virus at most 17 contexts are busy, so a context waits at most 16 cycles for a grant, and the table slot takes no cycle because no table access runs during the traffic.
A walk makes 10 arbitrations, so a context holds a call for at most W = 46 + 10 x 16 = 206 cycles, where 46 is the 44 cycles above plus allocation and release.

At its acceptance a call has at most 17 calls ahead of it on the way to the slice: four entries on each port's path through the top (input skid, main register, launch register and the column entry), the slice's input register, the intake's input register and the 8 queue entries.
Those calls take the first releases of the 17 contexts, which all come within W, so the call may need a second release of one context, again within W, before its own walk of at most W.
Adding 16 cycles for the path from the pins to allocation and from the result read to the pins (13 to 14 were seen, the least latency of 57 to 58 cycles less 44), the bound is 3 x 206 + 16 = 634 cycles.

The run fails any call answered more than 634 cycles after its acceptance.
The most seen was 118 cycles in the simulator and 114 in Verilator, so the bound holds with a wide margin and is far too loose to see a grant order that is merely unfair.
It was seen to fail on a copy of ``lpm_bank_arb`` that holds context 16 back from node bank 0 of slice 0 for its first 640 cycles of each request (``make bench-virus BENCH_RTL=...`` on the copy)::

   ERROR at 55587.468 ns: port 0 tag 0008: answered 1986 cycles after acceptance, bound 634, for key 7e3287e500000000 plen 32 map 068 (slice 0 desc 13 slot 0)
   BENCH FAIL: 2 errors in virus

The bound covers plain lookups only and is not checked when ``+virus_outer`` is set.

Round-robin probe
-----------------

``tests/arbiter_probe.sv`` is bound into every ``lpm_bank_arb``, which is the arbiter of the four node banks, of the descriptor bank (``u_desc.u_arb``) and of the result bank (``u_result.u_arb``) in every slice.
Only ``make bench-virus`` binds it in.
In every cycle after reset it checks three rules, counting a cycle as open when neither the table slot nor MBIST holds the bank:

- The grant is one-hot or empty and goes only to an open requester, and ``grant_valid`` is high exactly when some requester is open.
- No requester is granted twice while another requester waits.
- No requester waits more than 17 open cycles, one for each other requester.

The unchanged RTL passes all three in the virus run, in every slice.
Each rule was seen to fail on a copy of the arbiter under ``build/``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Checks that failed
   * - mutant 21: ``above_last[3]`` of node bank 1 in slice 0 stuck at 1
     - 2 order errors
   * - mutant 5: descriptor arbiter of slice 5 at fixed priority, virus on slice 5 with ``+virus_outer=50``
     - 127 order and 2 wait errors
   * - context 16 of every node bank of slice 0 granted only when no other context requests
     - 53 order and 2 wait errors
   * - node bank 2 of slice 0 granting the upper and lower first requester together
     - 10 grant errors, and wrong answers at the pins

::

   ERROR: tests/arbiter_probe.sv:68: arbiter lpm_tb.dut.u_slice0.g_bank[1].u_arb.u_round_robin: requester 3 granted twice while requester 0 waited 5 cycles
   ERROR: tests/arbiter_probe.sv:76: arbiter lpm_tb.dut.u_slice5.u_desc.u_arb.u_round_robin: requester 13 waited 18 open cycles, more than the 17 others
   ERROR: tests/arbiter_probe.sv:52: arbiter lpm_tb.dut.u_slice0.g_bank[2].u_arb.u_round_robin: grant 010000000000100000 for open requests 010000000000100000, grant_valid 1

The copies live under ``build/h_cases`` and are not committed.
Each compares its instance path once at time 0 and changes only the named instances:

- Mutant 21 reads ``above_last[3]`` as 1 in ``upper``.
- Mutant 5 takes ``lower_first`` as the grant whatever ``upper`` holds.
- The starved context drops requester 16 from ``eligible`` while any other requester asks for the bank.
- The held-back context drops requester 16 from ``eligible`` until it has waited 640 cycles (the latency case above).
- The double grant is ``upper_first | lower_first`` whenever ``upper`` is not empty.

``make bench-virus`` also fails when the probes give no figures, since it needs the six arbiter lines, the six context lines and the busy-context figure.
Run without them (``ACTIVITY_PROBE= ARBITER_PROBE=``), it ended with ``VIRUS FAIL: 0 of 6 arbiter figures or no context figures`` after the bench's own pass.

Workload on the same tries
--------------------------

The workload, random-slice and long runs now load the full tries, and each call takes one of the 16 maps of its slice at random.
The workload keeps its window and goal: 2,000.0 lookups per 1,000 cycles with request ready high through the window, in the simulator and in sign-off's Verilator bench.
``make bench-activity`` now gives 0.469 to 0.533 reads a bank and cycle in every node bank (0.500 on average), because the roots spread over the banks, 0.249 to 0.251 result reads and 0.250 descriptor reads a cycle, 11.58 to 11.67 busy contexts, and 0.26 of a read node word's bits differing from the bank's previous read.
Random home slices give 1,769.5 lookups per 1,000 cycles in the simulator and 1,743 in Verilator.

Weaknesses and what was not covered
-----------------------------------

- The node banks of the virus slice read at 0.67 a bank and cycle, not near full rate. No traffic can raise that, since the slice's contexts are the limit.
- Only one slice is saturated. The other seven see only the packet bus and idle banks, so the virus is not the top's worst power.
- The descriptor arbiter never has two requesters in the virus, because the intake allocates one context a cycle and a plain lookup reads one descriptor. Its order is exercised only with ``+virus_outer``.
- The latency bound at the pins is loose. It cannot see mutants 21 and 5, which only the arbiter probe catches (runs/mutants-2.rst).
- Busy contexts, the per-state figures and the round-robin checks come from probes that only the simulator runs. Sign-off's bench sees none of them.
- Sign-off's power still took the workload run and its window at the time of these runs. The slice's sign-off configuration was changed afterwards to take the virus window, and its figures are in runs/release-3.rst.
- Not run: the virus on the netlists, 64-bit keys, and the virus in the other slices apart from slice 5 for mutant 5.
