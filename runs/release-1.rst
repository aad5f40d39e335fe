Release run: make signoff from a clean checkout, then the release bars
=====================================================================

We cloned commit e1d4ec5 into a fresh folder beside the working checkout, with ``build`` a link to an empty cache folder, and ran ``make signoff`` once, as chip integration would.
It removed both levels' build folders, rebuilt both levels from synthesis to GDS with their ECO stages, wrote the slice views, checked the bump feed points, ran ``signoff`` on the slice and then on the top, ran ``make check-level-power`` and ``make -k checks``, and ended with ``make views``.
Every step passed, and the run took 2,103 s (35.0 minutes) of wall time with the layout tool at 4 threads.
The rebuilt slice and top are byte for byte the layouts of the working build (same MD5 of ``7_finish.def`` and ``7_finish.gds`` at both levels), so the earlier partial runs on that build hold for it too.
CI (``.ci/run`` on another fresh clone of the same commit, with an empty HOME) passed 10 of 10 steps in 7 minutes.

Sign-off verdicts
-----------------

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_slice``
     - ``lpm_engine``
   * - setup at SS
     - +38.5 ps
     - +34.4 ps
   * - hold at FF
     - +11.2 ps
     - +6.5 ps
   * - power at the workload
     - 16.09 mW (7.51 mW SRAMs)
     - 163.28 mW (128.76 mW in the slice copies)
   * - static IR, VDD and VSS
     - 0.27% (1.90 mV), 0.24% (1.69 mV)
     - 0.76% (5.33 mV), 0.78% (5.44 mV)
   * - DRC
     - 0 violations, 36 of 135 windows
     - 0 violations, 311 of 1,554 windows
   * - LVS, router
     - clean
     - clean
   * - lookups per 1,000 cycles
     - 2,000
     - 2,000
   * - cells synthesized
     - 18,063
     - 30,337
   * - die area
     - 12,796.6 um2
     - 152,526 um2

The top's ``record`` check compared its figures with runs/signoff.csv, which still held the second whole run's, and passed within its 2%; the top's setup slack had moved from +23.1 ps to +34.4 ps with the new grid.

Project checks
--------------

``make -k checks`` ran the netlist simulations on the final routed netlists that the finish stage writes, ``build/lpm_slice/7_finish.v`` (MD5 f8f1edc7b00657d6e4b1ae00ac794ec2) and ``build/lpm_engine/7_finish.v`` (MD5 89c933197708857ccc968943aa0ed599), with the kit's cell models and the project's SRAM models, in the simulator without timing.
The slice netlist is the one that runs/netlist-sims-1.rst simulated, and the top's is the netlist of the reworked grid.

::

   CHECK level_power PASS
   SCAN SHIFT PASS: 20 chains of lpm_slice
   SCAN SHIFT PASS: 196 chains of lpm_engine
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset      (RTL, then the final netlists)
   MBIST PASS: fail flags 000000000000 / 3cf3cf3cf3cf / 410410410410 / 820820820820 as expected
   MBIST SRAMS: 48 of 48 tested at every word, 48 instances (32 node, 8 result, 8 descriptor)
   FLAT TIMING PASS: setup and hold of lpm_engine met in both modes               (+33.7 ps setup, +9.6 ps hold at FF)
   CLOCK TREE PASS: skew and insertion delay of lpm_engine within limits         (37.9 ps, 403.2 ps)
   SLVT PASS: 2 levels within 25%                                                 (2.2% and 2.2%)
   UTILIZATION PASS                                                               (53.41%)
   CHANNELS PASS: 6 channels within 12 um                                         (11.664 um)
   IR HOTSPOTS PASS: every hot spot of the 8 copies within 21 mV per rail at 1.25 times the power   (worst 9.03 mV)
   VIEWS PASS: lpm_slice views in build/views read, link and carry every arc at all three corners
   TOP GDS PASS: 8 copies of lpm_slice at the DEF's places, with their layout inside

Release bars
------------

On the same build, ``signoff run signoff/lpm_slice.toml --release`` and then ``signoff run signoff/lpm_engine.toml --release`` ran every check with nothing open:

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (501 s)
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (1,201 s)

Their figures equal those of ``make signoff``'s runs.
A first try of the top's release run with ``--record`` stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the record was left for a run of its own.

This run's commit was not tagged: the mutant work that followed (runs/mutants-1.rst) changed a memory model of the bench, and the release was run again on that commit (runs/release-2.rst).

What was not run
----------------

- The bench runs outside CI (``make bench-long``, ``make bench-activity``) are not part of ``make signoff``; their records are runs/bench-long-1.rst and runs/power-virus-1.rst.
- DRC covers the windows that sign-off draws, not the whole die, and the SRAMs are black boxes in DRC and LVS.
