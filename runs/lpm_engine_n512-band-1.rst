Band of the half-depth top
==========================

The half-depth top (``lpm_engine_n512``) places eight ``lpm_slice_n512`` slices of 79.056 x 125.55 um in two rows of four around the central band, with the base's channels and strips.
Its die is about 38 um narrower than release 1.5's, and the band carries the same nets, so we set the band's height from trial global routes of this outline rather than taking it from the base.
We then took the chosen outline through the whole flow with ``make finish-engine-n512``.

What was run
------------

Each trial ran this part's stage scripts from the floorplan through the tree, then a copy of the route stage that takes its two global routes with the repair between them, reports slack on the global routes' parasitics and stops there.
The band was set in a copy of the floorplan script, and placement took seeds 1 to 3 (``PLACE_SEED``).
Trials ran one at a time with four threads, in a scratch build folder, on the synthesized netlist of ``make synth-engine-n512`` at 888.8 ps.
The demand comes from ``scripts/route_guides.tcl`` on the saved database and ``scripts/route_demand.py --hub 166 159 196 209 --bin 20``, read as in the record "Area measurement of release 1.4's layout" (section Band demand).
The hub box there is the base's box moved with the centre channel.

The trials b75-1 to b85 used the slice's final views.
Five earlier trials on provisional views written from the slice's tree database gave the same picture, 1,743 to 1,788 tracks at the busiest column at 75.06 um and 4 to 14 edges over the adjusted capacity after repair, none short of tracks.
A first provisional view written from the slice's placed database, before its tree, had a ``core_clk`` pin of 1,131 fF, and the top's tree on it reached 2,899 ps of latency, so that trial was dropped.

Trials
------

Free tracks are those of the busiest M4 and M6 column over the band's 132 gcell rows, less the supply straps.
Edges are gcell edges over the adjusted capacity at placement's trial route, the first global route and the route after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Die
     - Seed
     - Busiest column, M4 and M6
     - Edges over adjusted capacity
     - Edges short of tracks after repair
     - Setup / hold after repair
   * - b75-1
     - 75.06 um
     - 351.000 x 334.800 um, 117,515 um2
     - 1
     - 1,734 of 2,574 (67.4%)
     - 16 / 4 / 6
     - 0
     - +71.6 / +8.9 ps
   * - b75-2
     - 75.06 um
     - the same
     - 2
     - 1,740 of 2,574 (67.6%)
     - 50 / 7 / 6
     - 0
     - +31.0 / +10.1 ps
   * - b75-3
     - 75.06 um
     - the same
     - 3
     - 1,754 of 2,574 (68.1%)
     - 52 / 5 / 4
     - 0
     - +30.0 / +8.6 ps
   * - b80
     - 80.19 um
     - 351.000 x 339.930 um, 119,315 um2
     - 1
     - 1,762 of 2,750 (64.1%)
     - 34 / 5 / 8
     - 0
     - +44.3 / +9.5 ps
   * - b85
     - 85.05 um
     - 351.000 x 344.790 um, 121,021 um2
     - 1
     - 1,782 of 2,904 (61.4%)
     - 43 / 3 / 2
     - 0
     - +71.8 / +7.1 ps

We size the band for a busiest column at no more than 73.3% of its free tracks, the highest use that any top of this project has routed (release 1.5), with no gcell edge short of tracks after repair.
The worst of the three seeds, 1,754 tracks at 34.2 free tracks a micron, would need 69.9 um at that use, which is below the 75.06 um floor.
So the band stays at 75.06 um, and the taller bands buy nothing that the router needs.

The narrower die did not raise the demand.
Release 1.5's busiest column carried 1,888 tracks (record "Outline trials of release 1.5", section Final outline), and this outline's carries 1,734 to 1,754.
The redirects take 483 tracks there against 641, the packet bus 408 against 397, the requests 345 against 377 and the table data 330 against 307.
We did not trace why the redirects fell.

Channels and strips
-------------------

The channels and strips keep the base's widths, since the same nets run in them.
On the whole flow's route (below) the busiest lines of each part, its mouths included, read as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Width
     - Busiest line
     - Use of free tracks
   * - centre channel, north
     - 11.664 um
     - 248 of 381 on M5 and M7, at the mouth
     - 65%
   * - centre channel, south
     - 11.664 um
     - 226 of 381 on M5 and M7, at the mouth
     - 59%
   * - outer channels
     - 6.048 um
     - at most 80 of 207 on M5 and M7, at the south mouth between columns 2 and 3
     - 39%
   * - east strip
     - 4.32 um
     - 41 of 141 on M5 and M7, beside the south row
     - 29%
   * - west strip
     - 4.54 um
     - no wire
     - 0%
   * - end strips
     - 3.24 um
     - 57 of 112 (south) and 48 of 92 (north) on M4 and M6
     - 51% and 52%

Every part stays within the use that the base's widths were sized at, so none of them changes.

Whole flow on the chosen outline
--------------------------------

``make finish-engine-n512`` ran the floorplan to the finish stage in 3 minutes 4 seconds with four threads, on the slice's final views.
Its placement and tree equal b75-1's.
Slacks below are at 888.8 ps with 5% derates, 30 ps setup and 8 ps hold uncertainty, from the route stage's report on extracted wires and, at finish, from the finish stage's extraction timed one corner at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_engine_n512``
   * - die, band, channels
     - 351.000 x 334.800 um (117,515 um2), band 75.06 um, channels 6.048, 11.664 and 6.048 um
   * - design area with the slices, finish
     - 85,748 um2, 74% of the core
   * - global route after repair
     - 6 edges over the adjusted capacity, none short of tracks; 6 markers (``make congestion-engine-n512``), 4 of them in the hub window
   * - busiest band column (``make demand-engine-n512``)
     - 1,734 of 2,574 free M4 and M6 tracks (67.4%), at the centre channel's east edge
   * - setup at SS, after detailed route, after the route stage's repair, at finish
     - +89.8, +59.9 and +59.0 ps, no negative slack
   * - hold at FF, the same
     - +6.8, +11.2 and +11.2 ps (+33.1 ps at SS), no negative slack
   * - router violations
     - 0 after the route and after the repair's route
   * - slew, load and fanout violations at finish
     - 0
   * - bumps
     - 7 x 7, 25 VDD and 24 VSS, 350 and 336 feed points

The worst setup path is a packet bus input into the first stage through two hold cells, as in release 1.5:

::

   445.00  843.11 ^ input external delay
   108.96  995.81 ^ hold18851/Y (HB1xp67_ASAP7_75t_R)
   126.97 1122.78 ^ hold15172/Y (HB3xp67_ASAP7_75t_R)
            59.03   slack (MET)

Packet bus first stage
----------------------

The record "Outline trials of release 1.5" (section Hold repair against setup) puts the first stage 52 ps ahead of the tree's mean arrival.
``scripts/clock_groups.tcl`` on release 1.5's finished database does not show that.
Each register's arrival is the midpoint of its early and late arrival, as the port budgets' mean takes it.

.. list-table::
   :header-rows: 1

   * - Group, offset from the mean of the top's 9,599 registers
     - Release 1.5, SS
     - Release 1.5, FF
     - Half-depth top, SS
     - Half-depth top, FF
   * - mean arrival
     - 393.2 ps
     - 234.8 ps
     - 369.3 ps
     - 218.8 ps
   * - packet bus stage 1
     - +1.7 ps
     - +1.2 ps
     - -0.5 ps
     - -1.0 ps
   * - packet bus stage 2
     - +0.2 ps
     - +7.5 ps
     - -6.1 ps
     - +1.9 ps

Both tops clock the first stage at the mean arrival, so the tree needs no change for it.
The 52 ps is the derates on the whole insertion delay.
A setup check of a packet bus input launches at the reference pin's late arrival and captures at the stage's early one, and the timer gives a port path no common-path credit.
In release 1.5 that is 423.3 ps against 362.3 to 372.8 ps at SS, and in this top 398.1 ps against 336.9 to 348.9 ps.
A hold check sees the same spread the other way, so each input needs 40 to 50 ps of padding at FF less its own wire, and hold repair gives it about two delay cells.

Hold and SLVT cells against release 1.5
---------------------------------------

Release 1.5 closes at the grade's 833.3 ps and this top at 888.8 ps, so setup repair has less to do here.
Hold cells are counted by ``make hold-cells-engine-n512`` and classed by ``scripts/hold_causes.py`` on the final DEFs (inserted cells, and in brackets the buffers that hold repair resized into delay cells).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Half-depth top
   * - packet bus inputs
     - 1,291 (17)
     - 1,127
   * - crossbar D from the request ports
     - 750
     - 636
   * - crossbar register paths
     - 362
     - 115
   * - redirect register paths
     - 541
     - 542
   * - scan shift
     - 865
     - 779
   * - others
     - 275
     - 611
   * - total
     - 4,084 (17), 255.4 um2
     - 3,810 (0), 237.4 um2

The others rose on the response merge's D pins (573 cell and endpoint pairs against 403), whose padded paths start at the slices' response pins 398 times against 42.
We did not trace this further.

SLVT cells come from ``scripts/check_slvt.py``, ``scripts/cells_by_unit.py`` and, for the step that made them, ``scripts/cell_slack.tcl`` with ``scripts/slvt_causes.py`` at each top's own period.

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.5
     - Half-depth top
   * - SLVT of the level
     - 1,360 of 37,262 (3.6%)
     - 228 of 37,912 (0.6%)
   * - the top's own glue
     - 370 of 1,303 (28.4%)
     - 74 of 1,365 (5.4%)
   * - ``u_drain``
     - 21 (22.6%)
     - 18 of 88 (20.5%)
   * - made by setup repair's buffers
     - 939
     - 121
   * - logic with synthesis names
     - 279
     - 100
   * - port buffers
     - 141
     - 6
   * - clock tree buffers
     - 1
     - 1

No SLVT cell of either top sits on a path with less than 50 ps of setup slack.

Not checked
-----------

- Sign-off was not run on this top, so static IR, the hot spots, DRC, LVS, flat timing and the clock checks are open. The flow's own figures put the top's ``core_clk`` registers within 28.1 ps of each other at SS (midpoints), and the slices' pins at 196.0 to 204.9 ps late, under a slice tree of 166 to 217 ps.
- Pins stand on the base's edges, every one of the 1,868 on the same edge as in release 1.5. Within an edge the pin placer orders them for this placement, and the north and south edges' sequences differ from release 1.5's.
- The grid stage left one M5 to M6 via out in the north end strip (x 265.92 um, y 331.09 um), where an M5 strap meets the keep-out of ``u_slice3``.
- The taller bands ran at seed 1 only.
