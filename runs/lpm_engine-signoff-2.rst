Top sign-off, first whole run
=============================

The first whole sign-off of the top ran on the layout with port buffers, the listed crossings and the shift-mode port budgets of the first record, with the ECO stage in the flow (it found nothing to repair).
It took 3575 s, most of it in the DRC deck, and ended in SIGNOFF FAIL with 25 checks passed.
Every layout, deck and timing check passed, and so did the bench, coverage, mutants, equivalence and crossings.

::

   PASS  drc          3 of 3 items passed, 3575 s
           note: the deck ran on 311 of the die's 1554 windows; --seed draws others
           note: 186622 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: traced to their pins, and not checked inside: lpm_slice
   FAIL  gatesim      0 of 20 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: lpm_intake.sv:238:
           Assertion failed in lpm_tb.dut.u_u_slice5.u_intake.free_matches_idle
   ERROR power, ir    the workload test=workload fails on the final netlist: ... ERROR at 11738.916 ns:
           calls in flight never came back to the window's start: 6000 taken, 5999 answered
   FAIL  levels       fail lpm_slice: .../signoff_slice_full/report.json says OPEN, but changed since:
           rtl/slice/lpm_intake.sv
   FAIL  record       fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

Causes
------

- ``gatesim``: the slice's intake assertion is disabled only while its reset is not exactly 1.
  In the engine the slice's reset comes from a register at the slice edge, behind the top's synchronizer, so from a random or all-ones start it can be 1 at 0 ns, and the assertion then judges a random state.
  The slice's own gate-level runs drive that reset from the bench and do not see it.
  The fix belongs in the slice RTL (the assertion must wait for a first reset), not in the top's layout.
- ``power`` and ``ir``: the same workload passes on the RTL (window 7802 to 9578 ns) and fails on the final netlist, where one call of the measuring window comes back more than 1000 cycles late.
  The newest run of the slice alone shows the same failure from seed2.
  Without a passing workload sign-off measures no power, so the top's IR drop is not judged.
- ``levels``: no slice run passes on this GDS and RTL.
- ``record``: the figures were first recorded from a run by group that left out ``constrained``, which gives ``timed_endpoints``.
  They are now recorded from that check as well.

Gatesim, power and IR stand in signoff/pending with their figures.
Once the slice's own run passed on the same GDS and RTL, ``--only levels`` passed at the top, so levels has no row.
The ``lpm_engine`` rows that ``--record`` wrote to runs/signoff.csv were lost when the slice's record was committed, and the next whole run must write them again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Function mode
     - Shift mode
   * - setup slack, SS
     - +23.1 ps
     - +1373 ps
   * - setup slack, TT
     - +144.9 ps
     - +1570 ps
   * - setup slack, FF
     - +211.8 ps
     - +1675 ps
   * - hold slack, SS
     - +21.9 ps
     - +21.9 ps
   * - hold slack, TT
     - +13.5 ps
     - +13.5 ps
   * - hold slack, FF
     - +6.8 ps
     - +6.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk latency at SS, top registers (sign-off)
     - 372 ps
   * - core_clk insertion at SS, every register of the engine (flat check)
     - 412.6 ps (limit 595)
   * - core_clk skew at SS, top registers (sign-off) and the whole engine (flat check)
     - 16 ps and 42.7 ps (limit 100)
   * - port skew
     - 8 ps
   * - clock slew at TT
     - 31.8 ps
   * - utilization
     - 72.7%
   * - placed cells (no fill or taps)
     - 44,422
   * - SLVT share of the top's cells
     - 2.6% (limit 25%)
   * - channels between slices
     - 11.664 um (limit 12)
   * - wire length, vias
     - 980,507 um, 611,947
   * - router violations, DRC violations, LVS
     - 0, 0 (311 windows), clean

Unchecked
---------

- DRC judged 311 of the 1554 windows; no other seed was run.
- LVS checked the slices at their pins only; their inside is the slice run's.
- The top's static IR drop at the workload was not measured (see the IR record for a study with the slices' power alone).
