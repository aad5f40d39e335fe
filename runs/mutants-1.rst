Mutant survivors, first pass
============================

The last whole sign-off runs left five mutants alive, two at the slice level and three at the top.
The slice is judged through the engine's bench, with ``dut.u_slice0`` as the slice's instance.
For each one we worked out what it changes at the engine's pins, and either made a bench run fail on it or wrote down why no run that follows the interface specification can.
The RTL was not changed.
Every mutant below was applied by hand to a copy of the RTL under ``build/h_mut`` (the two arbiter mutants in every arbiter, a stronger form) and run in the simulator with ``make bench-sim`` on all ten bench runs.

.. list-table::
   :header-rows: 1

   * - Number
     - Level, draw
     - Mutant
     - Outcome
   * - 15
     - top, all
     - ``u_tbl_fanout3.slice_bist_data`` stuck at 0
     - killed by both ``mbist_fault`` runs after the model change below
   * - 95
     - top, control
     - ``launch`` inverted in the ``read_mask`` load of the register port
     - equivalent in context
   * - 91
     - slice, control
     - ``rst_n`` stuck at 1 in the reset of ``u_intake.req_ready``
     - equivalent in context
   * - 5
     - top, all
     - ``upper != '0`` stuck at 0 in ``u_slice5.u_desc.u_arb``
     - open: changes only the grant order, which the interface leaves free
   * - 21
     - slice, all
     - ``g_bank[1].u_arb.above_last[3]`` stuck at 1
     - open: changes only the grant order, which the interface leaves free

MBIST data line into slice 3 (15)
---------------------------------

With the data line stuck at 0, every bank of slice 3 is written with zeros and compared with zeros through the whole March C- run.
Only a memory bit that reads 0 where a 1 was written can then go unseen.
The SRAM models injected stuck-at-1 bits only (word 5, bit 3), which slice 3 still flags, so both ``mbist_fault`` runs passed on the mutant.

We changed the result-bank model so that its fault reads bit 3 of word 5 as 0, while the node and descriptor models keep their stuck-at-1 fault.
The ``+sram_stuck`` mask and the expected fail flags are unchanged, since a flag is set for either polarity.
``sram_stuck=7`` now tests both polarities in one run, and ``sram_stuck=2`` tests the stuck-at-0 fault alone.
The case is ``tests/cases/fanout3_bist_data_low.patch``, which ties the data input of ``u_tbl_fanout3`` low, so the register is 0 from the first edge on.

::

   sram_stuck=2: ERROR at 4430.000 ns: MBIST fail flags 410410010410, expected 410410410410
   sram_stuck=7: ERROR at 4430.000 ns: MBIST fail flags ffffffbfffff, expected ffffffffffff

Flag 22 (slice 3, result bank) is the one missing in both.
With the old result-bank model the same patch passes ``sram_stuck=2``, which repeats the survivor.
The unchanged RTL passes both runs with the new model.
The gate-level MBIST check reads the same models, and we ran its mask 2 on the final netlists (see the results below).

Register-port read mask (95)
----------------------------

``read_mask`` is read in exactly one place, when ``core_rdata`` takes ``reply_rdata & read_mask`` in ``CORE_REPLY``.
Its only source is ``width_mask``, which depends on nothing but ``hold_addr``.
The mutant loads ``read_mask`` in every cycle except the one after ``take``, where the design loads it only in that cycle.
So the two differ at ``CORE_REPLY`` only if ``hold_addr`` changes between ``CORE_LAUNCH`` and ``CORE_REPLY``, because the mutant's last load is in the cycle before ``CORE_REPLY``.

``hold_addr`` is loaded only in ``FRONT_IDLE`` with ``cfg_req`` high and both ``core_busy_sync`` and ``core_ack_sync`` low.
Without a ``cfg_rst_n`` the front end stays in ``FRONT_WAIT`` or ``FRONT_ACK`` from that load until the core side has acknowledged, so ``hold_addr`` is constant over the access.
A ``cfg_rst_n`` returns the front end to ``FRONT_IDLE`` and clears ``cross_req``, but it lasts at least 8 ``cfg_clk`` cycles.
A core-side ``take`` can come at most two ``core_clk`` edges after ``cross_req`` falls, through the request synchronizer, and ``core_busy`` rises in the cycle after it.
``core_busy`` then reaches ``core_busy_sync`` in two ``cfg_clk`` edges, well inside the reset, and blocks a new load until the core side is back in ``CORE_IDLE``.
A core reset sends the core side to ``CORE_GUARD`` and then to a new ``take``, which reloads the mask in the design too.

Applied by hand (``read_mask`` loaded under ``!launch`` and ``read_select`` still under ``launch``), the mutant passes all ten bench runs in the simulator, as expected.

A second reason makes the mask redundant at the pins whatever value it holds, as long as it covers the table's data bits.
Each slice's table port already returns 0 in the data bits that the addressed table does not hold (``read_word`` in the table port is 0 outside the node, result and descriptor ranges and zero-extends the narrow words).
Sign-off's proof takes the slices out, which leaves ``tbl_rdata`` free, and it ended undecided.

Intake ready during the slice reset (91)
----------------------------------------

Without its reset, ``req_ready`` of the slice is computed during the reset from the reset counts and comes out 1, and it is still 1 in the first cycle after the reset, where the design gives 0.
From the second cycle on the intake's state is the same as in the design, because ``request_in_valid`` is reset and the next ``req_ready`` is 1 in both.

The slice's ``req_ready`` has one load in the engine, the request crossbar's ``out_load = ~slice_valid | slice_ready``, so it matters only while the crossbar holds ``slice_valid`` high.
The crossbar is reset by the same synchronized ``core_rst_n`` that the slice registers once more, so the slice leaves reset one cycle after the crossbar.
``slice_valid`` is cleared at the first edge of the top's reset, the same edge at which the slice's registered reset falls, so the intake is never in reset while ``slice_valid`` is high.
After the reset a call needs ``port_ready``, the main register, ``launch_valid`` and the column grant, four edges, before ``slice_valid`` can rise again, while the slice leaves reset at the first.
So ``slice_valid`` is low in every cycle in which the mutant changes ``req_ready``.
Inside the engine the slice cannot be reset on its own, so there is no legal sequence at the engine's pins that shows this mutant.
A slice-level bench with its own reset would see it (``req_ready`` high during reset), but the slice's bench is the engine's.

We applied the mutant by hand (the reset branch of ``req_ready`` takes the same value as the other branch) and ran the ten bench runs in the four-state simulator.
Eight of them fail, the two ``mbist_fault`` runs pass, and the failures are unknowns rather than a difference in behaviour::

   ERROR: build/h_mut/m91/lpm_intake.sv:246: [ProcAssertFail] immediate assertion failed
          Time: 6417132  Scope: lpm_tb.dut.u_slice0.u_intake.free_matches_idle
   ERROR at 6432.228 ns: request ready or response valid unknown

Without its reset, ``req_ready`` starts unknown and feeds its own next value through ``request_worst``, so the simulator keeps it unknown for ever.
In hardware the next value is 1 for either start value, because the counts are 0 during the reset and the queue holds 8 entries.
Sign-off's bench runs in two states from a random start, where the loop settles in one cycle, so it rightly leaves the mutant alive.
We did not turn this pessimism into a check.

Bank arbiters (5 and 21)
------------------------

Both mutants keep the arbiter work-conserving: the grant stays one-hot among the eligible contexts whenever any context requests, and the table slot keeps its priority.
Number 5 turns the descriptor arbiter of slice 5 into a fixed priority to the lowest context.
Number 21 lets context 3 of node bank 1 in slice 0 take the next grant after any grant above it, so context 3 can win every other grant while higher contexts wait about twice as long as round robin allows.
Every call still gets its one response with the same outcome, so the scoreboard, the throughput window and the drain checks are not touched.

What changes is only which context waits, and so the order and the cycle at which responses leave the engine.
The interface specification leaves both free.
It states that responses return in any order and it gives no latency bound for a lookup.
The round-robin order is stated only for the internal arbiter, and the arbiter's signals do not exist in the flattened netlist that sign-off simulates, so a bench probe on them would stop every mutant run from building.

To see how large the effect is we ran a copy of the bench (kept under ``build/h_mut/tbx``, not committed) that prints the longest wait from acceptance to response in each phase, on copies of the arbiter with each mutation in every instance of every slice.
Even in that stronger form every bench run passed.
The longest waits below are in ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Design
     - Fixed priority, every arbiter
     - Context 3 favoured, every arbiter
   * - ``maps``, outer maps, directed
     - 198
     - 384
     - 366
   * - ``maps``, outer maps into one slice
     - 2112
     - 1952
     - 2274
   * - ``maps``, outer maps naming outer maps
     - 198
     - 1059
     - 672
   * - ``tables``, random response ready
     - 875
     - 1962
     - 1796
   * - ``workload``
     - 82
     - 100
     - 89

The design itself waits over 2,000 cycles when one slice takes every call, so no bound that the bench could check follows from the specification.
A limit on the age of the oldest call under a stated load, or on a context's wait for a bank, would have to be added to the interface specification first, and the bench could then check it.
Until then both stay as survivors that the bars allow for.

Runs and results
----------------

All ten bench runs pass in the simulator with ``make bench-sim`` after the change, and the gate-level MBIST check passes with mask 2 on the final netlists::

   MBIST PASS: fail flags 410410410410 as expected for stuck bits in kinds 2, done after 3 polls at 3.9 us
   MBIST SRAMS: 48 of 48 tested at every word, 48 instances (32 node, 8 result, 8 descriptor)

Sign-off ran ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` at both levels, with the same draw as before.
Every group passed, and mutant 15 is now caught by ``test=mbist_fault,sram_stuck=2``.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivors after
   * - slice
     - all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 21
   * - slice
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 91
   * - top
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 5
   * - top
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 95

The bars are 85% and 70%.
Four survivors remain, two of them (91 and 95) argued equivalent in context above and two (5 and 21) left open because the interface specification states no bound that they break.
The bench's comment was reworded after the sign-off runs started, and the two ``mbist_fault`` runs were repeated on the final files.
The other gate-level MBIST masks (0, 1 and 4) were not run again, because their models did not change.
