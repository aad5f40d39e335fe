Runs
====

One row for each run that decided something.
Setup and hold are the worst slacks at SS and FF respectively; a dash is a figure that the run did not give.
Overflow is global-route overflow in gcell edges after the router's own iterations; DRC counts router or deck violations that sign-off judges.
Each record named in the last column has the failing lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, ``THREADS`` 12 to 18
     - slice, top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 18,063 and 30,276 cells
     - trial_synthesis.rst
   * - first placement, ``THREADS`` 16
     - slice
     - placement
     - +62.5
     - 0
     - -
     - 0
     - -
     - 53.1%
     - trial_synthesis.rst
   * - placement, ``THREADS`` 18 (b166b18)
     - slice
     - placement
     - +44.0
     - 0
     - -
     - 0
     - -
     - 6,527 um2, 53.3%
     - this table
   * - first detailed route
     - slice
     - detailed route
     - -
     - -
     - -
     - 0
     - 6 (macro spacing)
     - -
     - lpm_slice-route-1.rst
   * - first clock tree
     - slice
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - lpm_slice-cts-1.rst
   * - sign-off 1
     - slice
     - GDS, sign-off FAIL
     - +23.1
     - 0
     - +4.1
     - 0
     - 0
     - 21,434 cells
     - lpm_slice-signoff-1.rst
   * - sign-off 2
     - slice
     - GDS, sign-off OPEN
     - +38.3
     - 0
     - +5.2
     - 0
     - 0
     - 21,587 cells
     - lpm_slice-signoff-2.rst
   * - sign-off 4, hold ECO (e19399b)
     - slice
     - GDS, sign-off OPEN
     - +38.5
     - 0
     - +11.2
     - 0
     - 0
     - 22,307 cells, 55.2%
     - lpm_slice-eco-1.rst
   * - first top to finish (e97667c)
     - top
     - finish
     - +50.3 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - 109,430 um2, 72.7%
     - lpm_engine-signoff-1.rst
   * - top sign-off by group
     - top
     - GDS, sign-off FAIL
     - -
     - -
     - -
     - 0
     - 0
     - -
     - lpm_engine-signoff-1.rst
   * - slice sign-off 5 (068c576, bench with steady-state window)
     - slice
     - GDS, SIGNOFF PASS
     - +38.5
     - 0
     - +11.2
     - 0
     - 0
     - 22,307 cells, 55.2%
     - this table; figures in runs/signoff.csv
   * - project checks on both routed levels
     - both
     - checks
     - +33.7 flat
     - 0
     - +7.1 flat
     - -
     - -
     - -
     - own-checks-1.rst
   * - top whole sign-off 1
     - top
     - GDS, sign-off FAIL
     - +23.1
     - 0
     - +6.8
     - 0
     - 0
     - -
     - lpm_engine-signoff-2.rst
   * - top whole sign-off 2 (after 950e0a0 and 068c576)
     - top
     - GDS, sign-off, IR missed
     - +23.1
     - 0
     - +6.8
     - 0
     - see record
     - 44,422 cells, 72.7%
     - lpm_engine-signoff-3.rst
   * - top with the reworked grid, power and ir only
     - top
     - GDS, power and ir pass
     - +41.8 (flow)
     - 0
     - +6.7 (flow)
     - 0 (121 edges over adjusted capacity, free tracks on all)
     - 0
     - -
     - lpm_engine-ir-2.rst
   * - top with the reworked grid, layout checks only
     - top
     - GDS, 14 layout checks pass
     - +34.4
     - 0
     - +6.5
     - 0
     - 0
     - -
     - lpm_engine-ir-2.rst
   * - netlist simulations on the final netlists
     - both
     - checks
     - -
     - -
     - -
     - -
     - -
     - -
     - netlist-sims-1.rst
   * - hand-off views, first build
     - both
     - views
     - -
     - -
     - -
     - -
     - -
     - -
     - views-1.rst
   * - release run 1, make signoff on e1d4ec5 from a clean checkout
     - both
     - GDS, SIGNOFF PASS at both levels
     - +38.5 and +34.4
     - 0
     - +11.2 and +6.5
     - 0
     - 0
     - 22,307 and 44,016 cells
     - release-1.rst
   * - mutant survivors, better tests
     - both
     - bench groups
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-1.rst
   * - release run 2, make signoff on b8fd4cb from a clean checkout, then the release bars
     - both
     - GDS, SIGNOFF PASS at both levels
     - +38.5 and +34.4
     - 0
     - +11.2 and +6.5
     - 0
     - 0
     - 22,307 and 44,016 cells
     - release-2.rst
   * - power virus on ``u_slice0``, full tries, simulator and Verilator
     - slice
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - power-virus-2.rst
   * - workload and long runs on the full tries
     - both
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-long-2.rst
   * - bank-arbiter survivors under the virus, round-robin probe
     - both
     - bench groups
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-2.rst
   * - slice sign-off with the virus as its power run, record not yet renewed
     - slice
     - GDS, SIGNOFF FAIL on the record check only
     - +38.5
     - 0
     - +11.2
     - 0
     - 0
     - -
     - release-3.rst
   * - south pin placement, eight arrangements, the fix with layout checks
     - top
     - GDS, 7 layout checks pass
     - +40.5
     - 0
     - +8.9
     - 2 (11 edges over adjusted capacity)
     - 0
     - -
     - lpm_engine-pins-1.rst
   * - overflow trials after the pin fix, clock-net rule and blockages
     - top
     - global route
     - +4.7 to +14.4 (global route)
     - -
     - +4.7 to +7.3 (global route)
     - 0 (31 to 44 edges over adjusted capacity)
     - -
     - -
     - lpm_engine-overflow-1.rst
   * - top power and IR with redirects at full rate
     - top
     - power and ir pass
     - -
     - -
     - -
     - -
     - -
     - -
     - release-3.rst
   * - release run 3, first try, stopped when memory ran out beside other sign-off runs
     - both
     - slice SIGNOFF PASS, top sign-off killed
     - -
     - -
     - -
     - -
     - -
     - -
     - release-3.rst
   * - release run 3 (release 1.1), make signoff on 1c21222 from a clean checkout, then the release bars
     - both
     - GDS, SIGNOFF PASS at both levels
     - +38.5 and +40.5
     - 0
     - +11.2 and +8.9
     - 2 (11 edges over adjusted capacity)
     - 0
     - 22,307 and 44,112 cells
     - release-3.rst
   * - overflow trials at the hub and the slices' clock pins, seeds 1 to 3
     - top
     - global route
     - -38.7 to +12.6 (global route)
     - -
     - +2.9 to +9.5 (global route)
     - 0 to 2 (3 to 44 edges over adjusted capacity)
     - -
     - -
     - lpm_engine-overflow-2.rst
   * - slice with ``core_clk`` moved 0.63 um clear of the top's M7 pair, flow's own finish reports
     - slice
     - GDS and views
     - +22.6
     - 0
     - +11.5
     - 0
     - 0
     - 6,809 um2
     - lpm_engine-overflow-2.rst
   * - overflow trials with the moved clock pin and channel mouth blockages, seeds 1 to 3
     - top
     - global route
     - -50.8 to +8.7 (global route)
     - -
     - +3.5 to +9.3 (global route)
     - 0 to 2 (5 to 97 edges over adjusted capacity)
     - -
     - -
     - lpm_engine-overflow-2.rst
   * - top on the slice with the moved clock pin, seed 1, ``make gds-engine``
     - top
     - GDS
     - +5.0
     - 0
     - +9.8
     - 0 (97 edges over adjusted capacity)
     - 0
     - 111,151 um2
     - lpm_engine-overflow-2.rst
   * - spare cells at both levels, islands in the emptiest bin near each centroid
     - both
     - GDS, SIGNOFF PASS at both levels
     - +23.3 and +40.2
     - 0
     - +11.5 and +5.6
     - 1 (9 edges over adjusted capacity)
     - 0
     - 22,790 and 44,610 cells
     - spares-1.rst
   * - revision ECO on the spare-cell base, first whole sign-off, before the bench patch
     - top, revision 1
     - sign-off, SIGNOFF FAIL on bench, coverage, mutants, gatesim (the bench still expected revision 0), levels and record
     - +40.2
     - 0
     - +5.4
     - -
     - 0
     - 0 cells added, 50 nets rerouted
     - lpm_engine-eco-rev1.rst
   * - record runs of both levels and the revision, partial sign-off with ``--record``
     - slice, top, revision 1
     - sign-off, partial; the top's first power run counted the slices at 0 mW, because no whole slice run stood in the folder, and was renewed after one
     - +23.3, +40.2
     - 0
     - +11.5, +5.6
     - -
     - -
     - 17.04 mW and 175.58 mW
     - release-4.rst
   * - release 1.2: ``make signoff`` from a fresh clone of f37e0e4, then ``--release`` on each configuration
     - slice, top, revision 1
     - SIGNOFF PASS for all three
     - +23.3, +40.2, +40.2
     - 0
     - +11.5, +5.6, +5.4
     - 1 (9 edges over adjusted capacity)
     - 0
     - 22,790 and 44,610 cells; revision 1 the same
     - release-4.rst
   * - first release run of the top beside the revision's sign-off, every core
     - top
     - stopped by our memory watchdog at 3 GB free, nothing judged as failed; run again at ``-j 4``
     - -
     - -
     - -
     - -
     - -
     - -
     - release-4.rst
   * - first build at the 1.2 GHz grade (833.3 ps), release 1.2's RTL and flow
     - slice, top, flat
     - final databases; sign-off timing at both periods
     - slice +18.3 (grade), +73.8 (1.125 GHz); top -68.9 (grade) and -13.4 (1.125 GHz) at one scan port; flat +11.6
     - top -68.9
     - slice +8.5
     - -
     - -
     - 18,270 and 29,965 synthesized cells
     - grade-paths-1.rst
   * - top with false paths between the other clock and its scan ports, timing only at both periods
     - top
     - sign-off timing group, FAIL in constrained and exceptions
     - +98.5 (1.125 GHz), +43.0 (grade)
     - 0
     - +5.8
     - -
     - -
     - -
     - grade-paths-1.rst
   * - release 1.1 and 1.2 slices rebuilt side by side at 888.8 ps
     - slice
     - final databases, flow timing
     - +33.7 (1.1), +17.5 (1.2) at the flow's extraction
     - 0
     - -
     - -
     - -
     - 2,293 hold buffers in 1.2
     - lpm_slice-spares-setup-1.rst
   * - slice with a hold reserve of 11 ps
     - slice
     - final database, flow timing
     - +10.3 at the flow's extraction
     - 0
     - +13.7 at the flow's extraction
     - -
     - -
     - 2,653 hold buffers against 1,385
     - lpm_slice-hold-trial-1.rst
   * - first whole sign-off of the top at the grade's layout, 1.125 GHz, beside the slice's record runs
     - top
     - SIGNOFF FAIL: electrical (``rsp1_ready`` without a buffer), and power, ir and levels, which found no slice report while a slice run had emptied its folder
     - +141.3
     - 0
     - +5.0
     - 5 after repair
     - 0
     - -
     - release-5.rst
   * - record runs of all five configurations on the final build: whole runs of both slices, ``--record --only`` the recorded checks for the three tops
     - slice, top, revision 1, both parts
     - SIGNOFF PASS (slices), partial (tops)
     - +73.8, +18.3; +137.2, +98.9, +43.4
     - 0
     - +8.5; +4.9
     - -
     - -
     - 17.05 and 18.23 mW; 175.56 and 187.53 mW
     - release-5.rst
   * - release 1.3: ``make signoff`` from a fresh clone of 5ec3fab, stopped at the revision's frozen check; remaining steps on 816616e
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for the slices and the base top; revision FAIL in frozen (a VIA56 on ``eco_launch_a15``), then PASS after 816616e
     - see release-5.rst
     - 0
     - +8.5, +4.9
     - 46 edges, all with free tracks, after repair
     - 0
     - 21,983 and 44,312 placed cells
     - release-5.rst
   * - first release run of the grade's revision beside three other top runs
     - revision 1 at 1.2 GHz
     - stopped by our memory watchdog at 1.7 GB available, nothing judged as failed; run again alone
     - -
     - -
     - -
     - -
     - -
     - -
     - release-5.rst
   * - release 1.3: ``signoff run --release`` on each of the five configurations of the clone's build
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five
     - +73.8, +18.3, +137.2, +105.6, +50.1
     - 0
     - +8.5, +8.5, +4.9, +4.9, +4.9
     - 46 edges, all with free tracks, after repair
     - 0
     - 17.05, 18.23, 175.56, 175.56 and 187.53 mW
     - release-5.rst
   * - release 1.3 at the workload window: sign-off power analysis on the final netlists, and the gate probe on the RTL
     - slice, top
     - power only (``--only power``), bench
     - -
     - -
     - -
     - -
     - -
     - own cells 9.07 mW (slice) and 34.99 mW (top) at 1.125 GHz
     - gating-measure-1.rst
   * - gated RTL through both levels, the flow's fixes one run at a time, and sign-off of the final build
     - slice, top
     - final databases, whole sign-off runs
     - slice +28.5, top +98.6 (1.125 GHz), revision +44.2 (grade)
     - 0
     - +8.2, +5.1
     - 15 markers, 1 edge short of tracks
     - 0
     - 747 and 4,374 hold cells
     - gating-layout-1.rst, gating-paths-1.rst
   * - release 1.4 at the workload window after gating: sign-off power analysis on the final netlists of both levels, cells by unit before and after
     - slice, top
     - power only (``--only power``)
     - -
     - -
     - -
     - -
     - -
     - own cells 6.50 mW (slice, -28.3%) and 19.58 mW (top, -44.0%) at 1.125 GHz
     - gating-power-1.rst
   * - first record run of the base top, started while the slice's record run had emptied its folder
     - top
     - SIGNOFF FAIL: power, ir and levels found no slice report; every other check passed
     - +98.6
     - 0
     - +5.1
     - -
     - 0
     - -
     - release-6.rst
   * - record runs of all five configurations on the final build, whole runs with ``--record``
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five
     - +84.0, +28.5; +98.6, +99.7, +44.2
     - 0
     - +8.2, +8.2; +5.1, +4.9, +4.9
     - 15 markers, 1 edge short of tracks
     - 0
     - 14.40 and 15.40 mW; 139.71, 139.71 and 149.24 mW
     - release-6.rst
   * - release 1.4: ``make signoff`` from a fresh clone of c60dcaf into an empty build folder, one run without a stop
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five; every project check passes; views built
     - +84.0, +28.5; +98.6, +99.7, +44.2
     - 0
     - +8.2, +8.2; +5.1, +4.9, +4.9
     - 1 edge short of tracks, 15 markers
     - 0
     - layouts equal to the record's byte for byte
     - release-6.rst
   * - first release runs of both slices, together beside the clone's base top run
     - slice, both parts
     - stopped by hand at 0.2 GB of available memory, before judging anything; run again one at a time
     - -
     - -
     - -
     - -
     - -
     - -
     - release-6.rst
   * - release 1.4: ``signoff run --release`` on each of the five configurations of the clone's build
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five
     - +84.0, +28.5; +98.6, +99.7, +44.2
     - 0
     - +8.2, +8.2; +5.1, +4.9, +4.9
     - 1 edge short of tracks, 15 markers
     - 0
     - 14.40, 15.40, 139.71, 139.71 and 149.24 mW
     - release-6.rst
   * - release 1.4's final layout measured: routing demand from the final global route's guides, density, hold and SLVT cells by cause, slice area by kind
     - top, slice
     - measurement of the finished databases
     - -
     - -
     - -
     - 15 markers, 1 edge short of tracks
     - -
     - busiest band column 1,752 of 2,566 free M4 and M6 tracks (68.3%)
     - area-measure-1.rst
   * - first sign-off runs of the slice in its new outline (88.56 x 141.75 um)
     - slice, both parts
     - SIGNOFF FAIL: lvs and drc read release 1.4's GDS, which the top's build rewrote during the runs
     - -
     - -
     - -
     - -
     - 480,110 wires missing from the GDS
     - -
     - area-trials-1.rst
   * - slice sign-off in its new outline
     - slice, both parts
     - SIGNOFF PASS for both
     - +87.0, +31.5
     - 0
     - +8.1
     - 0
     - 0
     - 53.11% without spares, 12,553.4 um2 die
     - this table
   * - top on the new slice with release 1.4's channels, strips and band (``make gds-engine``)
     - top
     - finish
     - +47.6 (flow, grade)
     - 0
     - +5.5 (flow)
     - 47 edges over adjusted capacity, none short of tracks after repair
     - 0
     - 408.888 x 367.2 um, 150,143 um2
     - area-trials-1.rst
   * - t1: outer channels 6.048 um, side strips 4.32 um, placement density 0.42
     - top
     - second global route
     - +9.5
     - -
     - +5.4
     - 54 edges over adjusted capacity, none short
     - -
     - 389.016 x 367.2 um, 142,847 um2
     - area-trials-1.rst
   * - t2: as t1 at density 0.32
     - top
     - second global route
     - -8.3
     - -
     - -1.2
     - 30, none short
     - -
     - as t1
     - area-trials-1.rst
   * - t3: as t1 at density 0.37
     - top
     - second global route
     - +43.4
     - -
     - +7.4
     - 1 edge short of tracks
     - -
     - as t1
     - area-trials-1.rst
   * - t4: as t1 with 30% in the band's 20 um east of the centre channel during global placement
     - top
     - second global route
     - +16.2
     - -
     - +4.5
     - 36, none short
     - -
     - as t1
     - area-trials-1.rst
   * - t4 with a 2.16 um west strip (``make gds-engine``)
     - top
     - route stage
     - -
     - -
     - -
     - 1 edge short of tracks after repair
     - -
     - 386.856 x 367.2 um
     - area-trials-1.rst
   * - revision ECO on t4's finished top
     - revision 1
     - ECO route with 3 faults; after releasing 17 held nets clean, then finish
     - -510.8 (flow, grade)
     - -1,369.0
     - +8.6
     - -
     - 0 after the release
     - islands 72 um apart
     - area-trials-1.rst
   * - t4's base sign-off, stopped by hand once the layout was dropped
     - top
     - 25 checks passed, none failed
     - -
     - -
     - -
     - -
     - -
     - -
     - area-trials-1.rst
   * - t1 through the whole flow (``make gds-engine``)
     - top
     - route stage's repair on extracted wires
     - -0.3 (flow, grade); +16.0 after a second round
     - 0
     - +8.6
     - 54, none short
     - 0
     - 142,847 um2
     - area-trials-1.rst
   * - revision ECO on t1's finished top, and its frozen check
     - revision 1
     - ECO finish; ``--only frozen`` PASS
     - +14.6 (flow, grade)
     - 0
     - +8.6
     - -
     - 0
     - 36 spares, 67 nets
     - area-trials-1.rst
   * - record runs of release 1.5's build (39c2ad2), whole runs with ``--record``
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five
     - +87.0, +31.5; +81.7, +82.0, +26.5
     - 0
     - +8.1, +8.1; +7.7, +7.7, +7.7
     - 54 edges over adjusted capacity, none short of tracks
     - 0
     - 12,553.4 and 142,846.7 um2 (power 14.39, 15.40; 139.31, 139.31, 148.79 mW)
     - area-trials-1.rst
   * - release 1.5: ``make signoff`` from a fresh clone of 39c2ad2 into an empty build folder, one run without a stop
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five; every project check passes; views built
     - +87.0, +31.5; +81.7, +82.0, +26.5; +81.4 flat
     - 0
     - +8.1; +7.7; +8.3 flat
     - the same layout
     - 0
     - layouts equal to the record's byte for byte
     - release-7.rst
   * - release 1.5: ``make release-runs`` on the clone's build, the slice's two runs together with four cores each, then the three tops one at a time
     - slice, top, revision 1, both parts
     - SIGNOFF PASS for all five with ``--release``; no run stopped
     - +87.0, +31.5; +81.7, +82.0, +26.5
     - 0
     - +8.1, +8.1; +7.7, +7.7, +7.7
     - the same layout
     - 0
     - 12,553.4 and 142,846.7 um2 (power 14.39, 15.40; 139.31, 139.31, 148.79 mW)
     - release-7.rst
   * - base rebuilt with release 1.6's flow setup and synthesis script, ``make check-base-release``
     - slice, top, revision 1
     - GDS
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 netlists and layouts equal release 1.5's
     - base-equal-1.rst
   * - half-depth slice, first core 76.896 x 124.2 um
     - half-depth slice
     - placement
     - +36.2
     - 0
     - -
     - 0 short of tracks
     - -
     - 52.66% without spares
     - lpm_slice_n512-outline-1.rst
   * - half-depth slice, core 76.896 x 123.39 um, ``make finish-slice-n512`` and sign-off of the physical checks
     - half-depth slice
     - finish, partial sign-off
     - +37.9
     - 0
     - +8.8
     - 0 short of tracks
     - 0
     - 9,925.5 um2, 52.97% without spares
     - lpm_slice_n512-outline-1.rst
   * - half-depth top, band trials at 75.06, 80.19 and 85.05 um on the slice's final views, seeds 1 to 3 at 75.06 um
     - half-depth top
     - second global route
     - +30.0 to +71.8
     - 0
     - +7.1 to +10.1
     - 2 to 8 edges over adjusted capacity, none short of tracks; busiest band column 61.4 to 68.1% of its free tracks
     - -
     - 117,515 to 121,021 um2
     - lpm_engine_n512-band-1.rst
   * - half-depth top on the chosen outline (``make finish-engine-n512``)
     - half-depth top
     - finish
     - +59.0
     - 0
     - +11.2
     - 6 edges over adjusted capacity, none short of tracks
     - 0
     - 351.000 x 334.800 um, 117,515 um2
     - lpm_engine_n512-band-1.rst
   * - record runs of the half-depth part (7be2eed), whole runs with ``--record``
     - half-depth slice, top
     - sign-off
     - +37.9; +67.1
     - 0
     - +8.8; +10.4
     - none short of tracks
     - 0
     - 9,925.5 and 117,514.8 um2 (power 11.92; 118.91 mW)
     - release-8.rst
   * - ``make signoff`` from a fresh clone of 7be2eed
     - all seven
     - stopped at the slice sign-offs: the half-depth slice's run killed for memory
     - -
     - -
     - -
     - -
     - -
     - -
     - release-8.rst
   * - ``make signoff`` from a fresh clone of 7f00a6f, 122 minutes
     - all seven
     - sign-off, project checks, views
     - as the record runs
     - 0
     - as the record runs
     - none short of tracks
     - 0
     - as the record runs; base layouts equal release 1.5's
     - release-8.rst
   * - ``signoff run --release`` on the 7f00a6f clone's build: three slices together, then the base top
     - slices, base top
     - sign-off
     - as the record runs
     - 0
     - as the record runs
     - -
     - 0
     - -
     - release-8.rst
   * - revision 1 on the first layout of the MBIST status RTL (448a8de), whole run
     - revision 1
     - sign-off, slack failed
     - -75.5
     - -75.5
     - +7.0
     - -
     - 0
     - spares far from bit 26
     - mbist-status-1.rst
   * - revision 1 with the IDCODE gates' spares reserved (37cd2e4), ``--only slack`` and project checks
     - revision 1
     - sign-off slack; flat timing failed at the grade
     - +68.5, +13.0 at the grade, -4.5 flat at the grade
     - -4.5
     - +7.0
     - -
     - -
     - -
     - mbist-status-1.rst
   * - record runs of the four tops with the revision margin (e55523b)
     - all tops
     - sign-off, project checks
     - +113.4, +113.5, +58.0 at the grade, +84.5 half-depth
     - 0
     - +7.0, +5.9 half-depth
     - none short of tracks
     - 0
     - slices unchanged
     - mbist-status-1.rst
   * - ``make signoff`` from a fresh clone of b69f452, 115 minutes
     - all seven
     - sign-off, project checks, views
     - as the record runs
     - 0
     - as the record runs
     - none short of tracks
     - 0
     - as the record runs; slices equal their digests
     - mbist-status-1.rst, release-9.rst
   * - ``signoff run --release`` on the b69f452 clone's build: three slices together, then the four tops one at a time
     - all seven
     - sign-off
     - as the record runs
     - 0
     - as the record runs
     - -
     - 0
     - -
     - release-9.rst

Scheduling runs by memory
-------------------------

The build machine has 47 GB of memory and 15 cores.
A top sign-off run needs about 28 GB in its first 15 minutes and about 12.5 GB after that, and a slice run about 15 GB early on with its default cores and about 7 GB with four.
Release 1.4's release runs were started by hand beside a top run in its first minutes, took the available memory to 0.2 GB and were stopped by hand.
From release 1.5 runs are scheduled as follows, and none is stopped by hand.

- Two top runs never share the machine.
- A slice run takes four cores (``-j 4``) when anything else runs, and starts only after a running top's first 15 minutes.
- A top run reads the slice's report in ``build/signoff/``, so a slice run beside a top run writes to a folder of its own (``--out``).
- Runs with ``--record`` write ``runs/signoff.csv`` as they end, so two of them start at least five minutes apart.
- The record runs: the base top, the slice's two runs into their own folders beside it (five minutes apart, after its first 15 minutes), then the revision at 1.125 GHz and at the grade, each alone.
- ``make signoff`` from a fresh clone runs alone. From release 1.6 it runs the three slice sign-offs (both of the base slice's parts and the half-depth slice) beside the two tops' builds, which need about 5 GB, and then the four tops one at a time.
- ``make release-runs`` runs after it, alone: the three slices' release runs together with four cores each (about 21 GB), then the four tops one at a time.
- In release 1.6's work the half-depth slice's record run ran alone with four cores, and the half-depth top's after it, alone.
