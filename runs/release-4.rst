Release run 4: release 1.2, spare cells and the revision ECO
============================================================

Release 1.2 is commit f37e0e4.
It differs from release 1.1 in the spare cells of both levels (runs/spares-1.rst), in the top's power window, which now holds both ports, the packet bus and the redirect path at their ceiling, in the fixed placement seed of the top, and in the top's revision ECO, which ``make signoff`` now builds on the base's final database and signs off after it (runs/lpm_engine-eco-rev1.rst).
The RTL of both levels is that of release 1.1; the revision's RTL is a patch in ``eco/`` applied to a copy.

We cloned f37e0e4 into a fresh folder beside the working checkout, with ``build`` a link to an empty cache folder, and ran ``make signoff`` once, then ``signoff run --release`` on each of the three configurations of the same build, each with its own output folder.
``make signoff`` rebuilt both levels from synthesis to GDS, wrote the slice views, checked the bump feed points, ran ``signoff`` on the slice and then the top, made the revision ECO, ran ``signoff`` on it, ran ``make check-level-power`` for the top and for the revision, ``make -k checks`` on the base and ``make -k checks-eco`` on the revision's netlist, and ended with ``make views``.

Its layouts equal those of the working build from which the record was renewed, byte for byte in the final DEFs:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``lpm_slice/7_finish.v`` and ``.gds``
     - c772f6b40144ac6112ed2e535b7abb64, 4898bba4d9dc99411834331beaf226e5
   * - ``lpm_engine/7_finish.v`` and ``.gds`` (revision 0)
     - 75f9a22e26439eea4d50ba041c6bbe75, af683006135f35b8a40569bb6351004b
   * - ``lpm_engine-eco/7_finish.v`` and ``.gds`` (revision 1)
     - db5ff6c13079c647f3bd6df3593350b0, 4d3c4f402dbdd4fe94039240cc6250b9

Sign-off verdicts
-----------------

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

From the revision's run:

::

   PASS  equiv        6 of 6 items passed, 175 s
   PASS  rtl          6 of 6 items passed, 192 s
   PASS  frozen       17 of 17 items passed, 307 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_slice``
     - ``lpm_engine``, revision 0
     - ``lpm_engine-eco``, revision 1
     - 1.1, slice and top
   * - setup at SS
     - +23.3 ps
     - +40.2 ps
     - +40.2 ps
     - +38.5 ps and +40.5 ps
   * - hold at FF
     - +11.5 ps
     - +5.6 ps
     - +5.4 ps
     - +11.2 ps and +8.9 ps
   * - power run
     - ``test=virus``, 43,591.5 to 45,366.6 ns
     - ``test=workload``, ceiling window 49,398 to 51,173 ns, each copy at the slice's run
     - same
     - workload window for the top
   * - power
     - 17.04 mW
     - 175.58 mW (own cells 39.25 mW)
     - 175.58 mW
     - 16.83 mW and 169.79 mW
   * - static IR, VDD and VSS
     - 1.82 and 1.75 mV
     - 5.73 and 5.97 mV
     - 5.73 and 5.97 mV
     - 1.90 and 1.75 mV; 5.92 and 6.17 mV
   * - placed cells with fill aside, and spares
     - 22,790, of them 238 spares
     - 44,610, of them 408 spares
     - the same cells; 25 spares used
     - 22,307 and 44,112
   * - synthesized cells
     - 18,063
     - 30,337
     - 30,444 (patched RTL)
     - the same as 1.2's base

Top global route: the first pass left 7 gcell edges over their adjusted capacity and the repaired route 9 (1.1: 6 and 11), two of them by two tracks at ``u_slice5``'s north-east corner, with one and two edges with more wires than free tracks; detailed routing ended with no violation.

Project checks
--------------

Every project check passed on the base, and the netlist checks passed again on revision 1 (``make -k checks-eco``):

::

   CHECK level_power PASS                       (top and revision, each copy at 17.04 mW)
   SCAN SHIFT PASS: 20 chains of lpm_slice
   SCAN SHIFT PASS: 196 chains of lpm_engine    (base and revision 1)
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset
   MBIST PASS, stuck-bit masks 0, 1, 2 and 4, 48 of 48 SRAMs tested (base and revision 1)
   FLAT TIMING PASS: setup +17.5 ps at SS, hold +10.9 ps at FF, function mode (base and revision 1)
   CLOCK TREE PASS: core_clk skew 46.4 ps over 48,103 pins, insertion 411.4 ps (limits 100 and 595)
   SLVT PASS: 1.3% in the slice, 2.7% in the top
   UTILIZATION PASS: 53.63 % with spares, 53.44 % without
   CHANNELS PASS: 6 channels of 11.664 um
   IR HOTSPOTS PASS: worst 9.48 mV (u_slice5, VSS) against 21 mV (base and revision 1)
   SPARES PASS: 238 of 238 in lpm_slice, 408 of 408 in lpm_engine
   VIEWS PASS, TOP GDS PASS: 8 copies of lpm_slice    (hand-off top at revision 1)

``make signoff`` ended with exit status 0 after 4,970 s (82.8 minutes), with the layout tool at 4 threads.
It took over twice as long as release 1.1's, mostly for the revision's own sign-off, and because the release runs of the slice and then of the top ran beside its later steps.

The spare check is not run on revision 1, since it fails a used spare by design.

Release runs
------------

``signoff run --release`` on each configuration of the same build, each into its own output folder:

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

The slice's release run went beside the top's sign-off in ``make signoff`` and passed.
The first release run of the top, started beside the revision's sign-off with every core, was stopped by our own watchdog when free memory fell below 3 GB, before it judged anything that failed.
It was run again with ``-j 4`` and passed, with the revision's release run, also at ``-j 4``, beside it; their DRC took 76 minutes of the top's run, against 30 alone.

Not run
-------

- The layout picture was not drawn again; the README's is the 1.1 layout, and the spare islands are too small to show.
- The Liberty clock-arc figures of the top's views were not read again (doc/integration.rst says so).
