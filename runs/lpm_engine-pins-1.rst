Top south pins: global-route overflow below the south slices
============================================================

After the grid change of the second IR record, the top's first global route ended with 121 gcell edges over their adjusted capacity (123 tracks), every one with free tracks, and the route after repair with 74 edges, 2 of them short of free tracks.
Detailed routing was clean both times.
We read the router's congestion report of both passes, the routed DEF and a picture of the report's markers over the routed wires (drawn from the DEF with the GUI of the open layout tool).

Cause
-----

All 548 south pins (register port, TAP, test control and the 392 scan ports) were held to 142.2 to 270.2 um, the middle 128 um of the south edge.
That span lies behind slices 5 and 6, and the south row stands only 4.32 um above the die edge, so the pins sit under the slices with a strip of ten cell rows in front of them.
Every south net needs a cell in that strip or in a channel, since no cell stands over a slice, and from there it climbs to the band through a channel.

The slices' own scan pins lie at each slice's east end, 2 to 8 um from the channel beside it (x = 91.8, 192.9, 294.0 and 395.1 um for the four columns).
The pin placer put the ports of columns 2 and 3 at the east end of the span, from 249.7 to 270.1 um, so their 160 nets ran east in the strip, most of them to the channel at 301.5 um and some as far as 354.8 um.
At placement the pin placer warned that 275 pins stood behind ``u_slice6``, where 235 nets had 156 tracks to get out.
The south nets left 8,438 um of horizontal wire in the strip (M2 1,959, M4 3,606, M6 2,873 um), up to 95 of them side by side between 265 and 280 um.
Half of them ran more than 10 um in it and one in ten more than 41.9 um.
The overflow sits in columns 5.4 um apart, which match the core grid's M5 straps (x = 271.4, 276.8, 282.2 um and on):

::

   violation type: Horizontal congestion
           comment: capacity:25 usage:27 congestion:2
           bbox = (276.4500, 0.0000) - (277.0200, 0.5700) on Layer -
   violation type: Horizontal congestion
           comment: capacity:22 usage:24 congestion:2
           bbox = (270.7500, 2.2800) - (271.3200, 2.8500) on Layer -

Of the first pass's 100 markers, 57 (69 of the 123 tracks) lie in the strip at x = 270 to 299 um, and each of their nets is a south port's net or one of its buffers.
The other 43 markers (54 tracks) lie at the mouths of the channels into the band and at the slices' edges, and 136 of their 772 nets are south nets.
The picture of the markers over the routed wires shows the strip below slice 6 filled with horizontal wire from 240 um to the channel.

Fix
---

The south pins are now three groups on the south edge, all on M7:

- The scan ports wired to a slice (320 ports, found by their nets) may spread along the slice row, 9.9 to 402.6 um. The pin placer then sets each column's ports under that column's scan pins, by the channel that its chains take.
- The top's own chains (bits 160 to 195) are stitched after the pins are placed, so their ports have no load when placed and could land anywhere in their region. They are held within 24 um of the die's centre line, around the centre channel below the hub. Chain 160 starts at the register port's acknowledge synchronizer and is the top's tightest path.
- The register port, TAP, ``scan_en`` and ``test_mode`` keep the centre span of 128 um.

The floorplan stops with an error unless exactly 320 scan ports reach a slice.
To see it fail, a copy of the script that counted only the ports reaching ``u_slice0`` was run, and it stopped with "40 scan ports reach a slice, 320 expected".

Results
-------

The strip is free of overflow in both passes, and the pin placer gives no warning.
The south nets' horizontal wire in the strip fell to 3,275 um (M2 277, M4 1,295, M6 1,703 um).
Half of the nets run less than 4.4 um in it and nine in ten less than 12.6 um, on their way from the pin to the cell or channel beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.0 layout)
     - After
   * - first global route, markers over adjusted capacity (edges short of free tracks)
     - 121 (0)
     - 6 (1)
   * - global route after repair, the same
     - 74 (2)
     - 11 (2)
   * - markers in the strip below the south slices, first pass
     - 57 (69 tracks)
     - 0
   * - south nets' horizontal wire in that strip
     - 8,438 um
     - 3,275 um
   * - detailed route wire length
     - 979,798 um
     - 977,180 um
   * - detailed route violations
     - 0
     - 0
   * - finish stage, setup at SS and hold at FF
     - +41.8 ps, +6.7 ps
     - +44.8 ps, +9.3 ps
   * - sign-off, setup at SS and hold at FF
     - +34.4 ps, +6.5 ps
     - +40.5 ps, +8.9 ps
   * - sign-off DRC, LVS and router
     - clean
     - clean

The figures before are those of the release 1.0 layout and its second release run.
The figures after come from ``make gds-engine`` with ``THREADS_PNR`` at 4, which redid the top from the floorplan on and left the slice as it was, and from ``signoff run signoff/lpm_engine.toml --only placement,routing,slack,electrical,drc,lvs,clocks``, which passed every check that it ran.
The same scripts, rebuilt from a clean build folder on commit 0933440, gave the same finish-stage slacks, and that build's first and repaired routes have the 6 and 11 markers counted above, every one with a congestion of 1.
``make check-sources-engine`` passed, since the grid and its bumps are unchanged.

What is left
------------

The goal of no edge over capacity is not met by the pin placement, and the two fixes tried after it (runs/lpm_engine-overflow-1.rst) raised the count.
The edges that remain lie at the mouths of the centre and west channels into the band, at the band's edge on the centre lines of slices 2 and 6, where a gcell under the M7 supply pair holds 2 vertical tracks, and in the band around the hub, where the router's tightest area is at 104 to 105% of what detailed routing can fill:

::

   violation type: Horizontal congestion
           comment: capacity:6 usage:7 congestion:1
           bbox = (200.0700, 147.0600) - (200.6400, 147.6300) on Layer -
   violation type: Vertical congestion
           comment: capacity:2 usage:3 congestion:1
           bbox = (256.5000, 221.7300) - (257.0700, 222.3000) on Layer -

The worst is the gcell at the north-east corner of ``u_slice5``, which the slice covers in part.
Slice 5's scan pins lie 2 to 8 um west of the centre channel, so its chains turn out of the channel into the band at that corner, wherever the top's pins stand.
The release 1.0 layout had the same spots (43 markers in the first pass, 7 after repair).

We placed the pins in seven other ways on copies of the flow scripts, each routed with the same settings and five of them taken on through the finish stage.
Every one cleared the strip, while the edges left elsewhere moved between 7 and 56 with small changes of the regions:

.. list-table::
   :header-rows: 1

   * - South pin regions
     - First pass
     - After repair
     - Finish setup, hold
   * - one region, 10.2 to 402.2 um
     - 13
     - 10
     - -26.2 ps, +7.1 ps
   * - one region, 99.2 to 313.2 um
     - 11
     - 54
     - +21.5 ps, +9.5 ps
   * - one region, 1.1 to 411.3 um
     - 16
     - 55
     - -
   * - register port and TAP at the centre, every scan port along the slice row
     - 56
     - 53
     - -
   * - slice scan ports along the slice row, the rest at the centre
     - 11
     - 40
     - +29.2 ps, +6.3 ps
   * - as the fix, top chains within 16 um of the centre
     - 52
     - 7
     - +41.6 ps, +8.2 ps
   * - as the fix, top chains within 6 um of the centre
     - 7
     - 8
     - +13.4 ps, +8.5 ps
   * - the fix, top chains within 24 um of the centre
     - 8
     - 10
     - +44.8 ps, +9.3 ps

The single region over the slice row missed setup by 26.2 ps because the port of chain 160 landed at x = 10.3 um, 193 um west of its first flop.
That is why the top's chain ports have a region of their own.
The trial build counted 8 and 10 for the last row, while the clean rebuild of the same scripts, with the same slacks, has 6 and 11 markers in its reports (runs/lpm_engine-overflow-1.rst). The difference was not traced.

Not run
-------

- The hand-off views of this layout were first written by the release run, so the integration notes' pin table is redrawn from it.
- Only the figures of one layout are given for each pin arrangement, so the spread of the remaining edges comes from seven layouts and not from draws of one.
