Top sign-off, first runs by group
=================================

The first layout of the top to reach GDS (72.7% utilization, router clean, setup +50.3 ps and hold +5.1 ps at the flow's own report) was judged group by group with ``--only`` before any whole run, because the DRC deck is most of a top run.
The slices stand in it as their abstract and Liberty views, and in the GDS as the slice's own GDS.

Failing lines
-------------

::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 619 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous)
           to u_cfg_reset_sync.stage1 (cfg_clk), core_rst_n (asynchronous) to u_core_reset_sync.stage1
           (core_clk), trst_n (asynchronous) to u_tap.tdo (tck) and 11 more
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: req1_key[34],
           req1_key[43], req1_plen[5], req1_tag[4]
   FAIL  sdc          20 of 22 items passed
           fail input_delay/shift: cfg_addr[0], cfg_addr[10], cfg_addr[11] and 79 more: no
           [[timing.port]] gives input_ns (the SDC has [0, 2] ns against the mean clock arrival at SS) ...
           fail output_delay/shift: cfg_ack, cfg_rdata[0], cfg_rdata[10] and 62 more: ...
   ERROR power / ir  the workload test=workload fails on the final netlist: BENCH FAIL: 1 errors in
           workload, after: ERROR at 9430.116 ns: calls in flight never came back to the window's
           start: 6000 taken, 5999 answered

Causes and fixes
----------------

- The crossings are the ones that the specification's clocking section describes, but the configuration listed none.
  They are now listed by scheme: the two reset synchronizers, the six ``lpm_sync`` inputs of the register port and the MBIST start and status, the register port's held address and data in both directions and the MBIST fail flags as qualified data, and ``trst_n`` as ``other``.
  ``trst_n`` clears the TAP flops directly, so it has no synchronizer to check.
  The tester holds ``tms`` high while ``trst_n`` rises, as IEEE 1149.1 asks, and a clock edge at the release then leaves every cleared flop at its reset value.
- Repair had buffered the request ports with large loads and left four wired straight to logic.
  The top's placement now runs ``buffer_ports`` after the scan stitch, as the slice's does, which put in 88 input and 871 output buffers.
- The specification's port budgets are given for the function mode only, and the SDC keeps the same delays in the shift mode, where ``core_clk`` runs at 4 ns.
  The top's configuration now repeats the request, packet-bus and register-port budgets for the shift mode.
  No budget is looser than the function mode's.
- The workload fails in the testbench's own window bookkeeping, on the netlist and, in the ``maps`` run, on the RTL too (4000 taken, 3998 answered).
  The testbench is being reworked, and power and IR drop cannot be measured until it passes.

The flow's finish stage and the slice's abstract writer also used the router's own ``extract_parasitics -for_timing``.
Both now extract with the plain command and read the result back with ``write_spef`` and ``read_spef``.
The slice's views came out the same to the byte (compared at the typical corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - With port buffers
   * - port_buffers
     - 4 ports without a buffer
     - pass
   * - setup slack, SS (function mode)
     - +37.7 ps
     - +23.1 ps
   * - hold slack, FF (both modes)
     - +6.3 ps
     - +6.8 ps
   * - hold slack, SS
     - +22.4 ps
     - +21.9 ps
   * - clock latency, SS (top registers)
     - 378 ps
     - 372 ps
   * - clock skew (top registers)
     - 15 ps
     - 16 ps
   * - crossings
     - 619 unlisted
     - pass (10 items)

Placement, grid, macros, routing, clocks, constrained, exceptions and LVS passed in these runs.
LVS traced the slices to their pins and not inside them, which is left to the slice's own run.

The project's flat checks on the layout with port buffers, with every slice copy's netlist and parasitics, passed:

::

   PASS setup func   slow  registers     33.7 ps  ports     30.7 ps (not judged here)
   PASS hold  func   fast  registers      7.1 ps  ports      6.4 ps (not judged here)
   PASS skew core_clk   42.7 ps over  47943 pins (limit 100)
   PASS insertion core_clk 412.6 ps at u_slice6/g_thread[15].u_thread.slot_phase$_SDFFE_PP0P_/CLK (limit 595)
