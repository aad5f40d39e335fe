Release run 2: make signoff from a clean checkout, then the release bars
=======================================================================

We cloned commit b8fd4cb, whose design, flow and tests are those of release v1.0, into a fresh folder beside the working checkout, with ``build`` a link to an empty cache folder, and ran ``make signoff`` once, as chip integration would.
It removed both levels' build folders, rebuilt both levels from synthesis to GDS with their ECO stages, wrote the slice views, checked the bump feed points, ran ``signoff`` on the slice and then on the top, ran ``make check-level-power`` and ``make -k checks``, and ended with ``make views``.
Every step passed (exit status 0), and the run took 2,125 s (35.4 minutes) of wall time with the layout tool at 4 threads.
The commit differs from the first release run's (runs/release-1.rst) only in a memory model of the bench and in test cases and records, and the rebuilt layouts are byte for byte those of that run and of the working build (same MD5 of ``7_finish.gds`` at both levels and of the top's ``7_finish.v``).
CI on the first release run's commit (``.ci/run`` on a fresh clone, with an empty HOME) passed 10 of 10 steps in 7 minutes, and the bench, coverage and mutant groups of both levels passed again on this commit.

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
   * - mutants caught, all and control
     - 96.7% and 95%
     - 96.7% and 95%
   * - cells synthesized
     - 18,063
     - 30,337
   * - die area
     - 12,796.6 um2
     - 152,526 um2

The top's ``record`` check compared its figures with runs/signoff.csv, which still held the second whole run's, and passed within its 2%; the top's setup slack had moved from +23.1 ps to +34.4 ps with the new grid. The record was renewed afterwards, as the next section says.

Project checks
--------------

``make -k checks`` ran the netlist simulations on the final routed netlists that the finish stage writes, ``build/lpm_slice/7_finish.v`` (MD5 f8f1edc7b00657d6e4b1ae00ac794ec2) and ``build/lpm_engine/7_finish.v`` (MD5 89c933197708857ccc968943aa0ed599), with the kit's cell models and the project's SRAM models, in the simulator without timing.
The slice netlist is the one that runs/netlist-sims-1.rst simulated, and the top's is the netlist of the reworked grid.
The MBIST runs now also see a stuck-at-0 bit, in the result banks.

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

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (458 s)
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (1,106 s)

Their figures equal those of ``make signoff``'s runs.
Mutant survivors at both levels: 21 and 91 in the slice, 5 and 95 at the top, each discussed in runs/mutants-1.rst.

A release run may not write the record, so a run of its own on the same build, ``signoff run signoff/lpm_engine.toml --only placement,routing,power,slack --record``, renewed the top's figures in runs/signoff.csv (setup +23.1 ps to +34.4 ps, hold +6.8 ps to +6.5 ps, power 163.56 mW to 163.28 mW, cell area and wire length within 0.6%).
The slice's figures had not moved.

What was not run
----------------

- The bench runs outside CI (``make bench-long``, ``make bench-activity``) are not part of ``make signoff``; their records are runs/bench-long-1.rst and runs/power-virus-1.rst.
- DRC covers the windows that sign-off draws, not the whole die, and the SRAMs are black boxes in DRC and LVS.
