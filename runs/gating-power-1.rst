Release 1.4 at the workload window: the power that clock gating recovered
==========================================================================

The gated build was measured with the same analysis, window and bench as release 1.3 in runs/gating-measure-1.rst, so that the two columns read the same activity.

Runs
----

- Power: ``make power-workload-slice`` and ``make power-workload-engine`` on the build of runs/gating-layout-1.rst (slice S5 and top T3, the flow of commit 9048a74; the later commits change documents and run records only).
  Each is the sign-off power analysis of a configuration in signoff/measure/ (``signoff run --only power``): TT, the final database and its extracted parasitics, and the activity of the bench run ``workload`` between ``workload_window_start_ns`` and ``workload_window_end_ns``, the slice and the base top at 888.8 ps and the slice and the revision at 833.3 ps.
  ``scripts/power_by_unit.py`` divides the instance table by RTL unit and by kind.
- Cells: ``scripts/cells_by_unit.py`` on the final netlists of both releases (release 1.3's from the build of runs/release-5.rst), with the cell area from the typical Liberty, the AO and OA cells (not AOI or OAI) and the clock gates counted by unit.
  Physical cells (taps, fill and decaps) are not counted, and the top's slice copies are apart.

Own cells at the workload window
--------------------------------

In mW, SRAMs and slice copies apart.

.. list-table::
   :header-rows: 1

   * - Level and part
     - Clock network
     - Register clock pins
     - Other switching
     - Leakage
     - Own cells, 1.4
     - Own cells, 1.3
     - Change
   * - top, 1.125 GHz
     - 2.671
     - 5.675
     - 11.173
     - 0.061
     - 19.580
     - 34.986
     - -44.0% (target -20%)
   * - top (revision), 1.2 GHz
     - 2.842
     - 6.036
     - 11.904
     - 0.061
     - 20.843
     - 37.242
     - -44.0%
   * - slice, 1.125 GHz
     - 1.465
     - 2.714
     - 2.299
     - 0.027
     - 6.504
     - 9.074
     - -28.3% (target -10%)
   * - slice, 1.2 GHz
     - 1.561
     - 2.890
     - 2.456
     - 0.027
     - 6.933
     - 9.670
     - -28.3%

Both targets are met at the first layout of the gated RTL; no second attempt was needed.
The top's leakage rose from 0.041 to 0.061 mW; its final netlist holds 1,650 SLVT cells against 624 (doc/specification.rst, SLVT budget by unit).

By unit at 1.125 GHz, 1.4 against 1.3:

.. list-table::
   :header-rows: 1

   * - Top unit
     - Clock network
     - Register clock pins
     - Other switching
     - Total, 1.4
     - Total, 1.3
   * - ``u_pkt_bus`` (not gated)
     - 0.396
     - 2.175
     - 6.263
     - 8.841
     - 9.243
   * - ``u_req_xbar``
     - 0.419
     - 1.794
     - 3.259
     - 5.484
     - 10.094
   * - ``u_rsp_merge``
     - 0.322
     - 1.076
     - 1.634
     - 3.039
     - 4.489
   * - ``u_tbl_fanout0`` to ``7``
     - 0.043
     - 0.261
     - 0.014
     - 0.322
     - 2.121
   * - ``u_cfg_port``
     - 0.043
     - 0.184
     - 0.000
     - 0.228
     - 0.584
   * - ``u_redirect``
     - 0.023
     - 0.113
     - 0.001
     - 0.151
     - 4.224
   * - others and spares
     - 0.002
     - 0.072
     - 0.000
     - 0.087
     - 0.213
   * - shared (mostly the upper clock tree)
     - 1.424
     - 0.000
     - 0.001
     - 1.426
     - 4.017

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Clock network
     - Register clock pins
     - Other switching
     - Total, 1.4
     - Total, 1.3
   * - node banks (arbiters, node steps, collars)
     - 0.281
     - 1.214
     - 0.793
     - 2.291
     - 2.272
   * - contexts
     - 0.295
     - 0.510
     - 0.809
     - 1.624
     - 1.630
   * - ``u_result``
     - 0.181
     - 0.654
     - 0.383
     - 1.221
     - 1.483
   * - ``u_intake``
     - 0.064
     - 0.173
     - 0.067
     - 0.308
     - 2.283
   * - ``u_desc`` and the bank wrappers
     - 0.050
     - 0.063
     - 0.047
     - 0.160
     - 0.185
   * - ``u_table_port``
     - 0.005
     - 0.023
     - 0.001
     - 0.030
     - 0.242
   * - shared, spares, slice top
     - 0.589
     - 0.077
     - 0.199
     - 0.871
     - 0.978

The estimate of runs/gating-measure-1.rst gave 11.96 mW for the top and 2.59 mW for the slice; the measured savings are 15.41 mW and 2.57 mW.
The estimate held the upper clock tree and net switching unchanged.
In the top the cells shared between units, mostly the upper tree, fell from 4.02 to 1.43 mW, and the crossbar's and the merge's other switching from 4.14 to 3.26 mW and from 2.13 to 1.63 mW, with the hold muxes gone.
The packet bus, left on the free clock, is now 45% of the top's own power.
In the slice the intake's queues carried the saving (2.28 to 0.31 mW); the node banks and the contexts, which were gated or ungated as before, are within 0.02 mW of release 1.3.

Cells by unit, before and after
-------------------------------

Final netlists, cells and typical cell area; AO/OA counts AO and OA cells, which include the hold muxes that a gate replaces, and gates counts the clock gates.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells, 1.4 (1.3)
     - Area um2, 1.4 (1.3)
     - AO/OA, 1.4 (1.3)
     - Gates
   * - ``u_req_xbar``
     - 9,479 (10,915)
     - 1,657.3 (1,806.9)
     - 1,107 (2,437)
     - 30
   * - ``u_redirect``
     - 9,248 (11,230)
     - 1,514.1 (1,763.3)
     - 1,476 (3,012)
     - 26
   * - ``u_pkt_bus``
     - 6,939 (6,650)
     - 785.8 (845.6)
     - 0 (0)
     - 0
   * - ``u_rsp_merge``
     - 4,117 (6,865)
     - 760.8 (993.1)
     - 633 (2,751)
     - 24
   * - ``u_tbl_fanout0`` to ``7``
     - 3,599 (3,372)
     - 646.3 (625.1)
     - 0 (0)
     - 16
   * - ``u_cfg_port``
     - 1,924 (2,466)
     - 307.3 (357.3)
     - 455 (827)
     - 3
   * - ``u_mbist_seq``
     - 414 (398)
     - 65.0 (63.6)
     - 126 (122)
     - 1
   * - others, spares, shared and the top's glue
     - 2,303 (2,416)
     - 250.1 (276.8)
     - 76 (76)
     - 0
   * - top
     - 38,023 (44,312)
     - 5,986.7 (6,731.8)
     - 3,873 (9,225)
     - 100

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Cells, 1.4 (1.3)
     - Area um2, 1.4 (1.3)
     - AO/OA, 1.4 (1.3)
     - Gates, 1.4 (1.3)
   * - contexts
     - 5,895 (6,575)
     - 1,183.3 (1,239.0)
     - 1,739 (1,806)
     - 36 (36)
   * - node banks
     - 4,604 (4,446)
     - 658.3 (651.6)
     - 1,633 (1,628)
     - 0 (0)
   * - ``u_result``
     - 3,531 (3,599)
     - 522.6 (544.2)
     - 1,313 (1,421)
     - 2 (0)
   * - ``u_intake``
     - 2,074 (3,823)
     - 493.2 (652.3)
     - 20 (762)
     - 12 (0)
   * - ``u_table_port``
     - 684 (893)
     - 106.6 (126.6)
     - 167 (307)
     - 2 (0)
   * - ``u_desc`` and the bank wrappers
     - 489 (504)
     - 68.6 (69.9)
     - 188 (193)
     - 1 (0)
   * - spares, shared and the slice's glue
     - 2,183 (2,143)
     - 190.1 (187.7)
     - 211 (207)
     - 0 (0)
   * - slice
     - 19,460 (21,983)
     - 3,222.7 (3,471.3)
     - 5,271 (6,324)
     - 53 (36)

The top lost 5,352 AO and OA cells and 745 um2 (11.1%), the slice 1,053 and 249 um2 (7.2%).
The packet bus grew by 289 cells, with more repair buffers (its SLVT cells went from 87 to 532) and hold cells on its input paths at the spread placement (runs/gating-layout-1.rst, T3); the table fan-outs grew by 227 cells, which was not analysed.
The slice's utilization stays in its window (52.01% without spares, ``make check-utilization``).

Not checked here
----------------

- The power comes from a zero-delay simulation, so glitch power is left out, as in release 1.3's measurement.
- The analysis reads one window of one seed; the open shares of ``make bench-gates`` are from the same window.
