Slice sign-off, first whole run
===============================

The first whole sign-off of the slice ran on the layout after the macro gaps of the detailed-route record, with no ECO change (the ECO stage found no miss).
It took 588 s and ended in SIGNOFF FAIL.
Every layout, timing and deck check passed except the two below.

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 78 ports meet logic with no buffer or pad between: bist_clear, bist_last, bist_re, bist_run, bist_we and 73 more
   FAIL  coverage     1 of 3 items passed      (lines 89.8 %, branches 83.1 %)
   FAIL  mutants      1 of 2 items passed      (50 % of 30 caught)
   ERROR record       runs/signoff.csv has no row for lpm_slice

Causes and fixes:

- ``test_mode`` is a port of the slice so that every slice has the interface specification's test pins, but nothing in the slice reads it. The slice has no reset synchronizer of its own and its clock gates take ``scan_en``. It is listed under ``[[allow]]`` with that reason.
- Repair had buffered the ports with large loads and left the others wired straight to the edge flops and logic. Placement now runs ``buffer_ports`` after the scan stitch, which put 302 input and 283 output buffers in. The buffers are SLVT, and SLVT stays at 2.3% of the cells.
- Coverage and mutants depend on the testbench, which does not yet run MBIST, outer maps or redirected calls. Those rows stand in signoff/pending until the bench lands.
- The record row is written by the next run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes (``--only structure,electrical,slack,clocks``)
   * - port_buffers
     - 78 ports without a buffer
     - pass
   * - setup slack, SS
     - +23.1 ps
     - +38.3 ps
   * - hold slack, FF
     - +4.1 ps
     - +5.2 ps
   * - hold buffers
     - 1,830
     - 1,492
   * - placed cells
     - 21,434
     - 21,587

The hold margin of the last repair before detailed routing went from 5 to 8 ps in the same step, because the extracted hold came out about 1 ps under the global-route estimate.
