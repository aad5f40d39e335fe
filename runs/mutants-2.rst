Bank-arbiter survivors against the power virus
==============================================

Two survivors of runs/mutants-1.rst sit in the bank arbiters and change only the grant order.
Number 21 holds ``above_last[3]`` of ``g_bank[1].u_arb`` at 1 in the slice, so context 3 of node bank 1 can take the next grant after any grant above it.
Number 5 holds ``upper != '0`` at 0 in ``u_slice5.u_desc.u_arb`` at the top, which turns slice 5's descriptor arbiter into a fixed priority to the lowest context.
We ran both again by hand against the new power-virus run, in which every context of one slice contends for the banks, with the round-robin probe and the latency bound of runs/power-virus-2.rst.
The RTL was not changed.

How they were run
-----------------

Each mutant was applied to a copy of ``lpm_bank_arb.sv`` under ``build/h_cases``, in the one instance that sign-off named and no other (the copy compares the instance path once at time 0).
``make bench-virus BENCH_RTL=...`` then ran the virus with the probes in the simulator, homed on slice 0 for 21 and on slice 5 for 5 (``VIRUS_SLICE=5``).
Both copies also ran all eleven sign-off runs without probes (``make bench-sim`` with each ``BENCH_RUN``).

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Outcome
     - Check
   * - 21
     - virus on slice 0, probes
     - killed
     - round-robin probe, 2 order errors on ``u_slice0.g_bank[1].u_arb``
   * - 21
     - the eleven runs, no probes
     - survives
     - every run passes, and the virus's most latency is 115 cycles against 118 without the mutant, bound 634
   * - 5
     - virus on slice 5, probes
     - survives
     - the descriptor arbiter never has two requesters
   * - 5
     - virus on slice 5 with ``+virus_outer=50``, probes
     - killed
     - round-robin probe, 127 order and 2 wait errors on ``u_slice5.u_desc.u_arb``
   * - 5
     - the eleven runs, no probes
     - survives
     - every run passes

::

   ERROR: tests/arbiter_probe.sv:68: arbiter lpm_tb.dut.u_slice0.g_bank[1].u_arb.u_round_robin: requester 3 granted twice while requester 0 waited 5 cycles
   ERROR: tests/arbiter_probe.sv:68: arbiter lpm_tb.dut.u_slice5.u_desc.u_arb.u_round_robin: requester 7 granted twice while requester 12 waited 6 cycles
   ERROR: tests/arbiter_probe.sv:76: arbiter lpm_tb.dut.u_slice5.u_desc.u_arb.u_round_robin: requester 13 waited 18 open cycles, more than the 17 others

Why the pins do not see them
----------------------------

Mutant 21 favours one context on one bank.
The arbiter stays work-conserving, so the bank grants as often as before, and the other contexts wait a little longer on bank 1 while context 3 waits less.
The slice's throughput and the worst latency at the pins are unchanged within the spread of the run (0.334 against 0.336 lookups a cycle, 115 against 118 cycles).
The bound that round robin gives at the pins is 634 cycles, because a call may wait behind up to 17 others for a context, and a grant order that is merely unfair stays far inside it.
A tighter bound would need the bench to predict each call's timing, which means a cycle-accurate model of the slice.

Mutant 5 needs two descriptor requests in one cycle to change anything.
In the plain virus the intake allocates at most one context a cycle and each lookup reads its descriptor right after allocation, so the probe saw no wait at the descriptor arbiter at all (0.00 contexts waiting on average).
With half of the calls through outer maps whose slots name the same slice, slot reads and redirected calls meet new allocations, and fixed priority then lets low contexts pass waiting ones again and again.
Even then every answer is right and the slice answers 0.311 lookups a cycle against 0.309 without the mutant, so the pins show nothing that the interface specification forbids.
The longest descriptor wait grew from 6 to 13 cycles, which only the probe sees.
Sign-off's virus run homes on slice 0 and has no outer calls, so it does not reach slice 5's descriptor arbiter at all.

The probe reads arbiter signals that exist only in the RTL, and sign-off's mutant runs use the bench alone, so the probe cannot count there.
Both mutants therefore stay survivors of sign-off's draw, now with a probe run that kills each of them by hand.

Sign-off's own draw
-------------------

``make bench-slice`` and ``make bench-engine`` ran sign-off's lock, design, bench, coverage and mutants on commit 593332b with the final bench changes, with the same draw as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Survivors
   * - slice
     - 100% (457 of 457)
     - 100% (148 of 148)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 21, 91
   * - top
     - 99.4% (1,041 of 1,047)
     - 98.7% (394 of 399)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 5, 95

The bars are 90% of lines and branches, and 85% and 70% of the mutants.
The draw is the same as in runs/mutants-1.rst, so the virus run neither added nor removed a kill in it.
