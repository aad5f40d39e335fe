Release run 5: release 1.3, the 1.2 GHz grade
================================================

Release 1.3 is commit 816616e.
It adds the 1.2 GHz grade: one layout of each level, closed at 833.3 ps and signed off at both 888.8 ps and 833.3 ps (doc/specification.rst, section The 1.2 GHz grade).
Its RTL is release 1.2's; the revision's RTL is the same patch in ``eco/``.
Against release 1.2 it changes the flow's period, the two SDC points of the timing plan (reset input delays, the top's function-mode scan budget), a port buffer put back after repair at the top, the revision ECO's term lookup and its routing layers, the checks at both periods and the five configurations.

What was run
------------

1. The final working build's figures were recorded for all five configurations and committed (5ec3fab): whole sign-off runs with ``--record`` for ``lpm_slice`` and ``lpm_slice-1200mhz`` (SIGNOFF PASS, 28 checks, record not applicable while recording), and runs with ``--record --only bench,size,placement,routing,slack,power,constrained,exceptions`` for the three tops, the checks whose figures the record keeps.
2. We cloned 5ec3fab into a fresh folder with ``build`` a link to an empty cache folder, and ran ``make signoff``.
   It rebuilt both levels to GDS, wrote the slice views, checked the bump feed points, and gave SIGNOFF PASS for ``lpm_slice``, ``lpm_slice-1200mhz`` (side by side) and ``lpm_engine``.
   Its layouts equalled the working build's byte for byte (MD5 of the final DEFs below).
3. It then made the revision ECO and ran sign-off on ``lpm_engine-eco``, which failed ``frozen``: the new net ``eco_launch_a15`` crossed the channel mouth at ``u_slice5``'s corner on M6 (one VIA56), which the frozen table holds.
   The record runs of step 1 had left ``frozen`` out, so it was not seen there.
   We stopped ``make signoff`` there.
4. Commit 816616e aims the changed nets at M2 to M4 instead of M3 and makes the ECO's route step fail on any changed net above M5.
   The clone was brought to 816616e with ``git pull``; ``make gds-slice views-slice gds-engine check-sources-engine`` then rebuilt nothing, as no input of the base changed.
   The remaining steps of ``make signoff`` were run by hand in its order: ``make eco-engine``, ``signoff run`` on ``lpm_engine-eco`` and ``lpm_engine-eco-1200mhz``, ``make check-parts``, ``make -k checks``, ``make -k checks-eco`` and ``make views``.
   So the release is not one uninterrupted ``make signoff`` from a fresh clone of its commit; the steps before the ECO ran on 5ec3fab, whose base layout 816616e does not change.
5. ``signoff run --release`` on each configuration of that build, each into its own folder, beside the later steps.

Layouts
-------

The clone's final files, equal to the working build's from which the record was made (final DEFs byte for byte; the revision's DEF equal to the working build's after 816616e):

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``lpm_slice/7_finish.v``, ``.gds``, ``.def``
     - 93a034bdd4436d4161e9ec43cbacfbb9, 7e06043c12bb6c657c842146b229e7f2, a2499346fd0bf76f17a2cf39f024b0b8
   * - ``lpm_engine/7_finish.v``, ``.gds``, ``.def`` (revision 0)
     - 263e471bf3bf654a590bd89a830cb08d, 9dac9ff30961a98675b48cc58d964b09, 8fcff210a3de0de96b98cb1cb5a95dc1
   * - ``lpm_engine-eco/7_finish.v``, ``.gds``, ``.def`` (revision 1)
     - 5380c7fbd7dfffbfd3608797cd2fd8aa, 7e878c1c5a6059fb4d866c684f170e60, d5cf2f09b011fb5498220f1675dcb3a4

Sign-off verdicts
-----------------

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  frozen       15 of 17 items passed      (lpm_engine-eco on 5ec3fab's ECO, stopped)
           fail layer/V5: 1 changes: eco_launch_a15 (VIA56 new at 200.796 147.216)
           fail layer/M6: 1 changes: eco_launch_a15 (VIA56 new at 200.796 147.216)
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults        (816616e)
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults        (816616e)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_slice``
     - ``lpm_engine``, revision 0
     - ``lpm_engine-eco``, revision 1
     - ``lpm_slice-1200mhz``
     - ``lpm_engine-eco-1200mhz``
     - release 1.2 (slice, top, revision 1)
   * - period
     - 888.8 ps
     - 888.8 ps
     - 888.8 ps
     - 833.3 ps
     - 833.3 ps
     - 888.8 ps
   * - setup at SS
     - +73.8 ps
     - +137.2 ps
     - +105.6 ps
     - +18.3 ps
     - +50.1 ps
     - +23.3, +40.2, +40.2 ps
   * - hold at FF
     - +8.5 ps
     - +4.9 ps
     - +4.9 ps
     - +8.5 ps
     - +4.9 ps
     - +11.5, +5.6, +5.4 ps
   * - power (slice at the virus; top at the ceiling window, each copy at its part's slice run)
     - 17.05 mW
     - 175.56 mW (own cells 39.14 mW)
     - 175.56 mW
     - 18.23 mW
     - 187.53 mW (own cells 41.69 mW)
     - 17.04, 175.58, 175.58 mW
   * - static IR, VDD and VSS
     - 1.79 and 1.57 mV
     - 6.25 and 6.27 mV
     - 6.25 and 6.27 mV
     - 1.89 and 1.67 mV
     - 6.66 and 6.68 mV
     - 1.82 and 1.75; 5.73 and 5.97 mV
   * - synthesized cells
     - 18,270
     - 29,965
     - 30,158 (patched RTL)
     - the same netlists
     - the same netlists
     - 18,063, 30,337, 30,444
   * - coverage; mutants
     - 100%, 100%; 29 of 30 and 19 of 20
     - 99.4%, 98.7%; 29 of 30 and 19 of 20
     - the same
     - the same
     - the same
     - the same

Revision ECO on this base: 29 spares used (9 NAND2, 11 NOR2, 9 inverters, from the ECO's report), 55 nets rerouted, 0 cells added, removed, resized or moved; frozen 17 of 17 at both parts.
The term lookup reused three nets of the base by fan-in and truth table (``_30820_`` for the IDCODE capture term, ``_31104_`` and ``_29842_`` for two zero decodes, wiring up to M4, M3 and M5) and built the fourth zero decode from spares; one candidate for the capture term was skipped for its wiring on M6.

Hold buffers: the slice took 1,385 from the tree to the ECO stage (1.2: 2,293), the top 2,539 (1.2: 2,359).
The top's rise of 180 comes with the grade's heavier setup repair at the tree stage, which removed 1,474 buffers, added 766 and resized 10,651 cells (1.2: 3,506 resized, none removed); the shorter early paths then needed hold repair after routing (948 buffers at global route and 1,350 in the routed ECO stage, against 492 and 1,086), while the tree stage itself added 241 (1.2: 781).

Top global route: the first pass ended with one gcell edge with more wires than free tracks, and the repaired route with 46 edges over their adjusted capacity, each with free tracks (39 markers in the report), the router's early stop that R5-11 describes; detailed routing ended with no violation.

Project checks
--------------

``make check-parts``, ``make -k checks`` and ``make -k checks-eco`` on the clone:

::

   IR HOTSPOTS PASS at 1.2 GHz: worst 10.69 mV (node-step decoders of u_slice2, VDD) against 21 mV
   CHECK level_power PASS: lpm_engine and lpm_engine-eco with each copy at 17.05 mW, lpm_engine-eco-1200mhz at 18.23 mW
   SCAN SHIFT PASS: 20 chains of lpm_slice; 196 chains of lpm_engine (base and revision 1)
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset (base and revision 1)
   MBIST PASS, stuck-bit masks 0, 1, 2 and 4, 48 of 48 SRAMs tested (base and revision 1)
   FLAT TIMING PASS at 888.8 ps: setup +67.1 ps at SS, hold +8.2 ps at FF (base and revision 1)
   FLAT TIMING PASS at 833.3 ps: setup +11.6 ps at SS, hold +8.2 ps at FF (base and revision 1)
   CLOCK TREE PASS at both periods: core_clk skew 51.9 ps over 48,103 pins, insertion 410.0 ps (limits 100 and 595)
   SLVT PASS: 3.8% in the slice, 1.4% in the top
   UTILIZATION PASS: 53.76 % with spares, 53.57 % without
   CHANNELS PASS: 6 channels of 11.664 um
   IR HOTSPOTS PASS at 1.125 GHz: worst 10.05 mV (node-step decoders of u_slice1 and u_slice2, VDD) against 21 mV
   SPARES PASS: 238 of 238 in lpm_slice, 408 of 408 in lpm_engine
   VIEWS PASS, TOP GDS PASS: 8 copies of lpm_slice (hand-off top at revision 1, SDC of both parts)

``make check-placed-engine`` and ``check-placed-slice`` pass at both periods on the working build.

Release runs
------------

``signoff run --release`` on each configuration of the clone's build, each into its own output folder, beside the later steps of the list above:

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults   (second run)

The first release run of ``lpm_engine-eco-1200mhz`` ran beside the revision's sign-off, the base top's release run and, later, the revision's release run; our own memory watchdog stopped it at 05:23 when available memory fell to 1.7 GB, before it judged anything that failed.
It was started again alone at -j 8 once the grade's revision sign-off had passed.

Against release 1.2 at 1.125 GHz
--------------------------------

Setup, power of the top, insertion delay, SLVT share and the slice's static drop are as good or better.
Worse, each a cost of closing the same layout at the grade that is stated here: slice hold +8.5 against +11.5 ps (runs/lpm_slice-hold-trial-1.rst), flat hold +8.2 against +10.9 ps, top hold +4.9 against +5.6 ps, ``core_clk`` skew 51.9 against 46.4 ps, slice power 17.05 against 17.04 mW, the top's static drop 6.25 and 6.27 against 5.73 and 5.97 mV at the same power (its cells were placed anew), and the worst hot spot 10.05 against 9.48 mV.

