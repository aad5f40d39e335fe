Top global route: the hub, the slices' clock pins and the channel mouths
========================================================================

The top's global route after repair ends with 11 congestion markers at placement seed 1, 8 at seed 2 and 12 at seed 3.
We tried fixes at the two causes left open in the record "Top global route: the overflow left after the pin placement": the cell density around the table hub after hold repair, and the slices' ``core_clk`` pins under the M7 supply pair.
A second round moved the slice's clock pin off the pair and kept cells out of the channel mouths.
No fix lowered the count at every seed, so the only flow change is that global placement now takes its seed explicitly.
The seed stays at 1, which was the placer's default, so the flow's layout is unchanged.
``make gds-engine`` with ``THREADS_PNR`` at 4 redid the placement stage, which wrote a ``4_place.odb`` identical to the standing one, so the later stages were not run again and the finish stage still reads +44.8 ps of setup and +9.3 ps of hold.

Every trial ran on copies of the stage scripts kept in the build folder, from the top's ``3_pdn.odb`` through placement (with the seed given), the tree stage, and the route stage's first global route, repair and second global route, with the first report kept apart.
Trials that changed only the route stage started from the same seed's tree database.
Detailed routing was left out, and slacks are read from the global routes before the ECO stage.
The standing scripts run this way gave exactly the figures of the earlier record for seeds 1 and 2 (6 and 11 markers, +5.6 ps and +5.8 ps at seed 1).
Every trial used two threads, and at most two ran at once.

Causes
------

- Hold repair is not what crowds the hub.
  At seed 1 it added 1,090 cells, but only 23 in the hub window (x = 215 to 240 um, y = 165 to 180 um), about 1% of the area of a 5 um bin.
  Most went to the centre channel above the band (287 cells at x = 200 to 225 um, y = 250 to 300 um).
  The hub markers stand on the northern edge of a block of cells at 55 to 60% that faces an empty area of about 50 x 25 um.
  Their nets are long horizontal ones, such as setup buffers at x = 148 um that drive inverters at x = 233 to 241 um at the same height.
  They appear at seed 1 only, and the repair pass's own resizing and cell moves change the routes there as much as the new buffers do.
- The leaf buffers that drive the slices' ``core_clk`` pins stand about 22 um from the pins, straight above or below them, so each net runs along the column under the M7 pair.
  The marker, however, belongs to the pin's own gcell, whose vertical capacity is 2, while a wire under the tree's double-spacing rule needs 3.
  The pin (x = 44.94 um in the slice) lies under the pair's eastern strap, which covers x = 44.80 to 45.34 um, and the western strap covers 44.09 to 44.64 um.
  The wire has to reach the M5 pin inside that gcell, so the marker stays wherever the buffer is.
- The count depends on whether one edge is left with more wires than free tracks, and the router's verbose log shows why.
  With the clock pin moved, the first pass at seed 1 ended its extra iterations at the first one that left no edge short of free tracks, the 29th of 50, with 38 edges over the adjusted capacity.
  While an edge remains that no iteration can clear, such as the clock pin's gcell, all 50 run, and the standing first pass at seed 1 ends with 8 edges over.
  The rule is not quite that simple, since the slice's route, which had no edge short of tracks from the start, went on for six iterations, and we read it from these three logs only.
  So a fix that clears the last such edge raises the count, as the earlier trial did that took the rule off the eight pin nets (11 to 44), and counts compare only between runs that end the same way.
  Every marker of a run without such an edge is over the capacity left by the flow's 25% layer adjustment, with tracks free.
  The router's closer tracks on the upper layers play no part: forbidding them gave the same first-pass counts at seeds 1 and 2 (6 and 12).
- In every run, seed and pass, the gcell at the north-east corner of ``u_slice5`` (x = 200.07 um, y = 147.06 um) carries markers, and usually the column at x = 200.64 um above it too.
  The slice covers the gcell's south-west part, which leaves 6 horizontal and 10 vertical tracks.
  Its wires are column 1's scan chains and table data, described below.

The corner gcell at seed 1 after repair, from the route report, holds the nets below.
Global routes keep no layers in the database, so the layers come from a second global route of the saved database with guides written.
That route differs in detail (five table data nets and two scan nets across the gcell), but its nets are of the same kinds.

.. list-table::
   :header-rows: 1

   * - Direction
     - Nets
     - From
     - To
     - Layers
   * - horizontal, 7 on 6 tracks
     - 3 table data nets (``_11062_``, ``_11071_``, ``_11083_``)
     - ``u_slice5/tbl_rdata`` pins, x = 174 to 178 um, on M5
     - ``u_tbl_fanout5.hub_tbl_rdata`` flip-flops in the channel's top rows, x = 205 to 210 um, y = 146.9 to 147.4 um
     - M2 and M4
   * - horizontal
     - 4 scan nets of ``u_slice5`` (``net4904``, ``net4921``, ``net9776``, ``net9788``)
     - ``u_slice5/scan_out`` and ``scan_in`` pins, x = 193 to 198 um, on M5
     - buffers on the channel's west side, x = 201.1 to 202.1 um, y = 83 to 143 um
     - M4 and M6
   * - vertical, 11 on 10 tracks
     - 6 scan nets of ``u_slice5`` (``net1219``, ``net4921``, ``net4925``, ``net4929``, ``net9776``, ``net9780``)
     - ``u_slice5`` scan pins
     - the same buffers
     - M3 and M5, some M7
   * - vertical
     - 5 scan nets of ``u_slice1`` (``net10610``, ``net10617``, ``net10625``, ``net1340``, ``net5092``)
     - ``u_slice1`` scan pins at its south-east end, y = 218 to 220 um
     - the top's ``scan_out`` 22 to 36 and ``scan_in`` 22 on the south edge
     - M7

So the centre channel carries column 1's scan chains from the band down to the south edge, and their buffers line the channel's west side, right under the corner.
At seeds 2 and 3 the gcell's horizontal wires are again 3 or 4 table data nets of ``u_tbl_fanout5`` and 4 or 5 others, which were not traced.

Hub padding and leaf buffers
----------------------------

- Leaf buffer at the pin: after the tree was built, the buffer that drives each slice's ``core_clk`` was moved to the band row next to the slice edge, straight over the pin, and then legalized.
- Leaf buffer beside the pair: as above, but 0.9 um east of the pin, clear of the M7 pair.
- Layer rule: the eight pin nets were given a rule with double spacing on M6 and M7 only.
- Hub padding: before the route stage's legalization, every ``u_tbl_fanout*`` cell and every hold buffer got one free site on each side.
- Leaf buffer at the pin together with hub padding.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Markers, first pass
     - Markers, after repair
     - Edges over free tracks, first / after
     - Setup at global route
     - Hold at global route
   * - standing flow
     - 1
     - 6
     - 11
     - 1 / 2
     - +5.6 ps
     - +5.8 ps
   * - standing flow
     - 2
     - 12
     - 8
     - 1 / 1
     - -34.4 ps
     - +7.3 ps
   * - standing flow
     - 3
     - 7
     - 12
     - 1 / 1
     - +3.3 ps
     - +7.3 ps
   * - leaf buffer at the pin
     - 1
     - 8
     - 5
     - 2 / 1
     - +4.6 ps
     - +7.3 ps
   * - leaf buffer at the pin
     - 2
     - 11
     - 8
     - 1 / 1
     - -24.4 ps
     - +9.5 ps
   * - leaf buffer at the pin
     - 3
     - 39
     - 7
     - 0 / 1
     - +0.9 ps
     - +7.8 ps
   * - leaf buffer beside the pair
     - 1
     - 8
     - 6
     - 1 / 1
     - +8.3 ps
     - +3.8 ps
   * - leaf buffer beside the pair
     - 2
     - 39
     - 6
     - 0 / 1
     - -19.4 ps
     - +7.8 ps
   * - layer rule on the pin nets
     - 1
     - 35
     - 44
     - 0 / 0
     - +7.3 ps
     - +5.7 ps
   * - layer rule on the pin nets
     - 3
     - 31
     - 31
     - 0 / 0
     - +9.8 ps
     - +6.7 ps
   * - hub padding
     - 1
     - 6
     - 9
     - 1 / 2
     - +3.0 ps
     - +2.9 ps
   * - hub padding
     - 2
     - 12
     - 10
     - 1 / 1
     - -38.7 ps
     - +7.7 ps
   * - hub padding
     - 3
     - 7
     - 7
     - 1 / 1
     - +8.6 ps
     - +8.2 ps
   * - leaf buffer at the pin and hub padding
     - 1
     - 8
     - 3
     - 2 / 1
     - +12.6 ps
     - +5.0 ps
   * - leaf buffer at the pin and hub padding
     - 2
     - 11
     - 43
     - 1 / 0
     - -16.8 ps
     - +8.1 ps

Moving the leaf buffer lowered the count after repair at seeds 1 and 3 and left it at seed 2.
However, its first pass at seed 3 lost the hard edge and ended with 39 markers, and the pin's marker stayed in every run.
Hub padding cleared the hub's three markers at seed 1 and cost 2.9 ps of hold there, but the count rose from 8 to 10 at seed 2.
The layer rule behaved like taking the rule off, since it also removes the pin's hard edge.
The combined fix gave the lowest figure (3 markers at seed 1), and the highest (43 at seed 2).
The seed-2 setup miss at global route belongs to that placement, and every trial on it stayed within 20 ps of it.

The best figure after repair is 3 markers, from the leaf buffer at the pin with hub padding at seed 1.
Its markers are the corner of ``u_slice5`` at the channel mouth (two) and the pin gcell of ``u_slice2``.

Clock pin off the M7 pair
-------------------------

The slice floorplan placed ``core_clk`` at x = 43.45 um instead of 44.94 um, 0.63 um west of the pair's western strap, so that the pin's gcell is clear of the pair in every slice column.
The west groups (requests and redirects) moved ten tracks (0.48 um) west to make room, and ``core_rst_n`` and the east groups stayed, since the east groups end in the scan pins at the crowded corner.
``make gds-slice views-slice`` rebuilt the slice with three threads, and the top was then placed again on its new views.

The slice's own finish stage stayed close to the standing figures, with a lower setup margin from the new placement.
Its worst setup path runs inside the slice (``run_early`` to ``u_result.u_arb.above_last[17]``), away from the moved pins.
Sign-off was not run on this slice.

.. list-table::
   :header-rows: 1

   * - Slice finish stage
     - Standing
     - Clock pin moved
   * - setup at SS
     - +33.7 ps
     - +22.6 ps
   * - hold at FF
     - +11.8 ps
     - +11.5 ps
   * - ``core_clk`` latency at SS
     - 150.5 to 207.3 ps (skew 56.8 ps)
     - 155.9 to 207.9 ps (skew 52.0 ps)
   * - ``core_clk`` latency at FF
     - 84.6 to 119.0 ps (skew 34.5 ps)
     - 86.7 to 122.5 ps (skew 35.9 ps)
   * - router violations
     - 0
     - 0
   * - design area
     - 6,789 um2
     - 6,809 um2

At the top, no slice clock pin carried a marker and no edge was short of free tracks in any pass at seeds 1 to 3.
Every pass of these runs ended with no edge short of free tracks, and 29 to 34 markers stood after the first pass and 35 to 97 after repair.
At seed 1 the route stage's setup repair added 21,319 buffers for one endpoint that it could not mend (the scan input of ``u_cfg_port.u_ack_sync.stage1[0]``, -25.4 ps), and 46 of the 97 markers lie in the centre channel's columns (x = 199.5 to 212.7 um).
``make gds-engine`` at seed 1 took this layout to GDS with four threads.
Detailed routing was clean, but the finish stage read +5.0 ps of setup against the standing +44.8 ps, with +9.8 ps of hold and 111,151 um2 of design area (standing 109,734 um2).
Its worst path runs from ``u_slice0/scan_out[6]`` to the port ``scan_out[6]`` through eight buffers, 244 ps after the slice pin.

The slice floorplan was put back, and the build folder's slice and top databases were restored to the standing ones.

Channel mouths
--------------

The cause-based fix keeps cells out of the last 2.16 um (eight rows) of each channel between two slices of a row, at both edges of the band, so that the table data registers and the scan buffers stand in the band or further down the channel.
Each placement blockage starts 0.648 um in from the slice edges, clear of the end caps beside the halo, because a first try over the full channel width failed the placement check with 96 end caps under the blockages.
The blockages stay in the database through every later stage.
We ran the fix on the standing slice and on the slice with the moved clock pin.

On the standing slice, the first pass improved at seeds 1 and 2 (5 and 6 markers against 6 and 12), but the repair pass cleared the clock pin's edge at those seeds and ended with 39 and 55 markers.
At seed 3 it kept the edge and ended with 5 markers, against 12.
With the moved clock pin it gave 44, 42 and 32 markers after repair, against 97, 35 and 40.
The corner gcell of ``u_slice5`` kept both its markers in every run.
At seeds 1 and 2 at most one table data net crossed it after repair, against 3 or 4 in the standing runs, but at seed 3 three still did, to registers just below the blockage (y = 144.7 and 145.0 um) and in the band's bottom row (y = 147.42 um).
The scan nets stayed in every run, since the chains must still turn from the slice's corner pins into the channel.
So the blockage moves the table data registers only part of the way, and the scan chains remain the corner's main load.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Markers, first pass
     - Markers, after repair
     - Edges over free tracks, first / after
     - Setup at global route
     - Hold at global route
   * - clock pin moved
     - 1
     - 29
     - 97
     - 0 / 0
     - -50.8 ps
     - +6.9 ps
   * - clock pin moved
     - 2
     - 34
     - 35
     - 0 / 0
     - -5.9 ps
     - +6.3 ps
   * - clock pin moved
     - 3
     - 30
     - 40
     - 0 / 0
     - +8.7 ps
     - +7.3 ps
   * - mouth blockages
     - 1
     - 5
     - 39
     - 1 / 0
     - -7.2 ps
     - +6.8 ps
   * - mouth blockages
     - 2
     - 6
     - 55
     - 1 / 0
     - +1.9 ps
     - +8.2 ps
   * - mouth blockages
     - 3
     - 8
     - 5
     - 2 / 1
     - -15.5 ps
     - +9.3 ps
   * - clock pin moved and mouth blockages
     - 1
     - 35
     - 44
     - 0 / 0
     - -8.1 ps
     - +6.9 ps
   * - clock pin moved and mouth blockages
     - 2
     - 41
     - 42
     - 0 / 0
     - +8.4 ps
     - +6.2 ps
   * - clock pin moved and mouth blockages
     - 3
     - 30
     - 32
     - 0 / 0
     - -19.5 ps
     - +3.5 ps

The moved clock pin does what it was meant to: no edge is short of free tracks at any seed.
Because the router then stops early, the markers are three to nine times the standing count at the same seed, and the layout at seed 1 lost 40 ps of setup at the finish, so the flow keeps the pin where it was.
The best figure after repair stays at 3 markers (leaf buffer at the pin with hub padding, seed 1), and the standing flow gives 8 to 12.

Not done
--------

- The combined fix of the first round was not run at seed 3, since it had already failed at seed 2, and the leaf buffer beside the pair was not run at seed 3.
- The moved clock pin went through the finish stage at seed 1 only, and through neither sign-off level.
- No fix for the scan chains at the channel mouth was tried, such as moving the top's scan ports of column 1 or the slices' scan pins.
- Only the moved-pin layout at seed 1 went through detailed routing, and no other trial reached the finish stage.
- The router's stopping rule was read from three of its logs, not from its documentation.
