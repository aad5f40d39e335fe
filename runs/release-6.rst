Release run 6: release 1.4, clock gating by register group
===========================================================

Release 1.4 is commit c60dcaf.
It gates the clocks of both levels by register group, builds the hold repair from the kit's delay cells and measures the power that this recovers at the workload window (doc/specification.rst, section Clock gating; runs/gating-measure-1.rst, runs/gating-layout-1.rst, runs/gating-power-1.rst).
Outlines, pins and pin order, macro placement, grids, channels and spare cells are release 1.3's; the top is placed at a density of 0.42 instead of 0.55.
The revision's RTL is the same patch in ``eco/``, its hunk positions rebased onto the gated RTL.

What was run
------------

1. The final working build's figures were recorded for all five configurations with whole sign-off runs and ``--record``, one top run at a time, and committed (c60dcaf).
   The first record run of ``lpm_engine`` was started while the slice's record run had emptied its folder, and it failed ``power``, ``ir`` and ``levels``, which read the slice's report, with every other check passing; it was run again after the revision's two runs and passed.
   Every record run passed, the revision's frozen check included.
2. We cloned c60dcaf into a fresh folder with ``build`` a link to an empty cache folder and ran ``make signoff`` once, without a stop.
   It rebuilt both levels to GDS, ran the slice's two sign-offs beside the top's build, then ``lpm_engine``, the revision ECO, ``lpm_engine-eco`` and ``lpm_engine-eco-1200mhz`` one after another, the level-power and grade hot-spot checks, the project's checks on the base and on the revision, and the hand-off views.
   It ran from 17:00 to 18:52, 112 minutes, and ended with exit status 0; its final files equal the working build's (below).
3. ``signoff run --release`` on each of the five configurations of the clone's build, each into its own output folder, beside the clone's later steps and one top run at a time.
   The two slices' release runs, first started together beside the clone's base top run, took the machine's available memory to 0.2 GB in the first minutes of all three runs; we stopped the two release runs by hand before they judged anything, and the clone's run went on undisturbed.
   The slice's release run was then started again alone with ``-j 4`` beside the clone's revision run, and the grade's after it; the base top's release run began once the clone's last top run was past its first 15 minutes, where a top run needs most memory, and after the clone's ``make signoff`` had ended the two revisions' release runs ran with ``-j 6``, the grade's beside the base top's release run and the 1.125 GHz one after it.

CI ran .ci/run on a clone of c60dcaf with an empty ``HOME`` while step 2 ran: 14 steps passed in 17 minutes.

Layouts
-------

The clone's final files equal the working build's from which the record was made, byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``lpm_slice/7_finish.v``, ``.gds``, ``.def``
     - b61460b259d1c4ca32ed9789d59d8eae, f3fabda0274effa28866605dd12caa9d, 71d0c1779ebc7b63ac73b6fb96f858e9
   * - ``lpm_engine/7_finish.v``, ``.gds``, ``.def`` (revision 0)
     - bc8aa4762e77458f24bdd22723ac4591, 0a4cc34ea9904e2830d78cdb497500e3, 9d6b47a48cf657c76d84d1454cdddf4b
   * - ``lpm_engine-eco/7_finish.v``, ``.gds``, ``.def`` (revision 1)
     - f44ce5b3904e8d806ff987a6ece58bab, abca4c5192eec8cd5c68aa23bd155c59, c48536a654c0d66acd80bb44e36376da

Sign-off verdicts
-----------------

``make signoff`` on the clone:

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_slice``
     - ``lpm_engine``, revision 0
     - ``lpm_engine-eco``, revision 1
     - ``lpm_slice-1200mhz``
     - ``lpm_engine-eco-1200mhz``
     - release 1.3, same order
   * - period
     - 888.8 ps
     - 888.8 ps
     - 888.8 ps
     - 833.3 ps
     - 833.3 ps
     -
   * - setup at SS
     - +84.0 ps
     - +98.6 ps
     - +99.7 ps
     - +28.5 ps
     - +44.2 ps
     - +73.8, +137.2, +105.6, +18.3, +50.1 ps
   * - hold at FF
     - +8.2 ps
     - +5.1 ps
     - +4.9 ps
     - +8.2 ps
     - +4.9 ps
     - +8.5, +4.9, +4.9, +8.5, +4.9 ps
   * - power (slice at the virus; top at the ceiling window, each copy at its part's slice run)
     - 14.40 mW
     - 139.71 mW (own cells 24.53 mW)
     - 139.71 mW
     - 15.40 mW
     - 149.24 mW (own cells 26.01 mW)
     - 17.05, 175.56, 175.56, 18.23, 187.53 mW
   * - static IR, VDD and VSS
     - 1.46 and 1.55 mV
     - 5.97 and 5.22 mV
     - 5.97 and 5.22 mV
     - 1.56 and 1.66 mV
     - 6.38 and 5.59 mV
     - 1.78 and 1.57; 6.25 and 6.27; the same; 1.89 and 1.67; 6.66 and 6.68 mV
   * - cell area
     - 3,222.7 um2
     - 5,986.7 um2
     - 5,986.7 um2
     - the same
     - the same
     - 3,471.3 and 6,731.8 um2
   * - synthesized cells
     - 16,531
     - 21,990
     - 22,047 (patched RTL)
     - the same netlists
     - the same netlists
     - 18,270, 29,965, 30,158
   * - coverage; mutants
     - 100%, 100%; 29 of 30 and 17 of 20
     - 99.4%, 98.3%; 29 of 30 and 19 of 20
     - 99.4%, 98.3%; 29 of 30 and 19 of 20
     - the same
     - the same
     - slice 100%, 100%, 29 of 30 and 19 of 20; top 99.4%, 98.7%, 29 of 30 and 19 of 20

Survivors of the mutant draw: 21, 91, 97 and 109 in the slice, 5 and 103 at the top (runs/mutants-3.rst).

Power at the workload window
----------------------------

Measured on the working build of the same layouts (``make power-workload-slice``, ``power-workload-engine``; runs/gating-power-1.rst), own cells without SRAMs or slice copies:

.. list-table::
   :header-rows: 1

   * - Level and part
     - Release 1.4
     - Release 1.3
     - Change
     - Target
   * - slice, 1.125 GHz
     - 6.50 mW
     - 9.07 mW
     - -28.3%
     - -10%, 8.17 mW or less
   * - slice, 1.2 GHz
     - 6.93 mW
     - 9.67 mW
     - -28.3%
     -
   * - top, 1.125 GHz
     - 19.58 mW
     - 34.99 mW
     - -44.0%
     - -20%, 27.99 mW or less
   * - top (revision), 1.2 GHz
     - 20.84 mW
     - 37.24 mW
     - -44.0%
     -

At the sign-off windows the slice draws 14.40 mW at the virus (17.05) and the top's own cells 24.53 mW at the ceiling (39.14), 37% less.

Hold repair, ECO and global route
---------------------------------

Hold repair (``make hold-cells-slice``, ``hold-cells-engine``): the slice took 747 cells, 51.1 um2, of which 740 are delay cells (release 1.3: 1,385 buffers, 112.6 um2); the top took 4,374 cells, 262.5 um2, of which 4,309 are delay cells (2,539 buffers, 196.4 um2).
The top's rise is the price of the spread placement and the gated trees: its flops are clocked about 30 ps later at FF than in release 1.3, and the flop-to-flop paths that lost their hold muxes are short (runs/gating-layout-1.rst).

Revision ECO on this base (``make eco-engine``): 33 spares used (11 NAND2, 12 NOR2, 10 inverters), 62 nets rerouted (44 new, 18 branches of base nets), 0 cells added, removed, resized or moved; frozen 17 of 17 at both parts.
The term lookup reused two base nets by fan-in and truth table (the IDCODE capture term and one zero decode, both wired up to M3), skipped one candidate wired up to M7, built two zero decodes from spares, and tapped ``hold_addr[2]``, whose output is wired above M5, behind a base cell.

Top global route (``make congestion-engine``): the first pass left two gcell edges with more wires than free tracks and the pass after repair one, with 15 congestion markers (release 1.3: one edge in the first pass, and after repair 46 edges over their adjusted capacity, each with free tracks, in 39 markers); detailed routing ended with no violation.
Eight markers stand at the table hub (x 195 to 225 um, y 175 to 225 um), six of them in one column at x = 211.8 um, one track over capacity each; four are at the centre channel's south mouth (x = 200 um, y = 147 to 149 um), two at x = 233.4 um in the band and one at (256.8, 222.0) um.

::

   markers per 20 um tile, north at the top ('.' for none)
     220  . . . . . . . . . . 3 . 1 . . . . . . . .
     200  . . . . . . . . . . 5 . . . . . . . . . .
     180  . . . . . . . . . . . . . . . . . . . . .
     160  . . . . . . . . . . . 1 . . . . . . . . .
     140  . . . . . . . . . . 4 1 . . . . . . . . .

Release 1.3's markers on the same map were 39, spread from x = 40 to 280 um in the same rows (9 in the hub window).

Project checks
--------------

``make check-parts``, ``make -k checks`` and ``make -k checks-eco`` on the clone:

::

   CHECK level_power PASS (lpm_engine and lpm_engine-eco with each copy at 14.40 mW, lpm_engine-eco-1200mhz at 15.40 mW)
   IR HOTSPOTS PASS at 1.2 GHz: worst 9.92 mV (node-step decoder of bank 0 in u_slice2, VDD) against 21 mV
   SCAN SHIFT PASS: 20 chains of lpm_slice; 196 chains of lpm_engine, 155 to 274 flops (base and revision 1)
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset (base and revision 1)
   GATE ENABLE PASS: en known at all 524 clock gates after reset (base and revision 1)
   MBIST PASS, stuck-bit masks 0, 1, 2 and 4, fail flags as expected (base and revision 1)
   FLAT TIMING PASS at 888.8 ps: setup +82.3 ps at SS, hold +8.7 ps at FF (base and revision 1)
   FLAT TIMING PASS at 833.3 ps: setup +26.8 ps at SS, hold +8.7 ps at FF (base and revision 1)
   CLOCK TREE PASS at both periods: core_clk skew 38.6 ps over 48,103 pins, insertion 444.8 ps (limits 100 and 595)
   SLVT PASS: 4.2% in the slice, 4.3% in the top
   UTILIZATION PASS: 52.20 % with spares, 52.01 % without (target 53.0 +- 1.5)
   CHANNELS PASS: 6 channels of 11.664 um
   IR HOTSPOTS PASS at 1.125 GHz: worst 9.23 mV (node-step decoder of bank 0 in u_slice2, VDD) against 21 mV
   SPARES PASS: 238 of 238 in lpm_slice, 408 of 408 in lpm_engine
   VIEWS PASS, TOP GDS PASS: 8 copies of lpm_slice (hand-off top at revision 1, SDC of both parts)

Release runs
------------

``signoff run --release`` on each configuration of the clone's build:

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults

Against release 1.3
-------------------

Better: the power of both levels at every window, setup of the slice at both parts, flat setup at both periods, ``core_clk`` skew (38.6 against 51.9 ps), flat hold, the static drop of both levels and the worst hot spot, cell area (3,222.7 and 5,986.7 against 3,471.3 and 6,731.8 um2) and the top's global route.
Worse, each a stated cost:

- The top's setup: +98.6 against +137.2 ps at 1.125 GHz, the revision +99.7 against +105.6 ps there and +44.2 against +50.1 ps at the grade; the worst path runs from ``rsp1_ready`` into an ungated merge root, with the band spread at 0.42 (runs/gating-paths-1.rst).
- The slice's hold: +8.2 against +8.5 ps; hold repair works to the 7 ps reserve.
- ``core_clk`` insertion: 444.8 against 410.0 ps, every flop balanced to the gated branches, within 595 ps.
- ``tck`` skew: 7.7 against 3.2 ps, within 100 ps.
- The top's hold cells: 4,374 against 2,539, and 262.5 against 196.4 um2.
- The top's SLVT share: 4.3% against 1.4%, and 38.9% of the top's own glue, above the plan's 25% a unit (doc/design_review.rst, R7-18).
- The slice's control mutants: 17 of 20 against 19 of 20, two of the three survivors equivalent (runs/mutants-3.rst).
- The slice's utilization: 52.01% without spares against 53.57%, inside its window of 53 +- 1.5%.
