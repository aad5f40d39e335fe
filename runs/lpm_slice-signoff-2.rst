Slice sign-off with the hold reserve
====================================

The second whole run, on the layout with port buffers, ended in SIGNOFF OPEN.
Every layout, timing and deck check passed, and coverage and mutants stood open on the testbench rows of signoff/pending.
Its worst hold was +5.2 ps at FF, in both modes.

Flat timing across an ASAP7 hierarchy can read hold inside a block 4 to 6 ps worse than the block alone, and the engine's flat timing has not been run yet.
A slice that passes by 5 ps alone could then fail at the top, and only a new slice layout would mend that.
So the ECO stage now keeps a reserve: when extracted hold at either corner or mode is under 7 ps (6 ps at sign-off, whose extraction read about 1 ps worse than the flow's), it repairs hold to 7 ps on the routed database and routes the touched nets again.

::

   setup_ps       33.4          before the ECO
   hold_func_ps   6.1
   hold_shift_ps  6.1
   after the repair, 1947 nets routed again
   setup_ps       33.7
   hold_func_ps   11.8
   hold_shift_ps  11.8

A repair aimed at 8 ps took 858 buffers and one at 7 ps took 720, both reaching 12 to 13 ps, because many scan and SRAM-input endpoints lie just above 6 ps.
We kept the 7 ps aim.
The third run took 516 s and ended in SIGNOFF OPEN again, with the figures below, and recorded them in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - setup slack, SS (function mode)
     - +38.3 ps
     - +38.5 ps
   * - hold slack, FF (both modes)
     - +5.2 ps
     - +11.2 ps
   * - hold slack, SS
     - +21.1 ps
     - +31.9 ps
   * - clock latency, SS
     - 174 ps
     - 174 ps
   * - clock skew
     - 22 ps
     - 22 ps
   * - hold buffers
     - 1,492
     - 2,212
   * - placed cells (no fill or taps)
     - 21,587
     - 22,307
   * - utilization
     - 54.7%
     - 55.2%
   * - power at the workload
     - 13.81 mW
     - 13.82 mW
   * - static IR drop
     - 0.22% (1.56 mV)
     - 0.22% (1.56 mV)
   * - DRC, router, LVS
     - clean
     - clean

A fourth run, after the GDS merge stopped writing time stamps, streamed the same DEF and gave the same verdict and figures, recorded again.
DRC judges 36 of the die's 135 windows a run. Two more runs of the deck alone with other seeds (``--only drc --seed 1`` and ``--seed 2``) were clean too.
Coverage (89.8% of lines, 83.1% of branches) and mutants (15 of 30 caught) wait for the testbench's MBIST, outer-map and redirect runs.
