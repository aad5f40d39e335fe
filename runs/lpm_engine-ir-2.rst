Top IR: the cause of the VDD drop
=================================

The top's second whole sign-off run (lpm_engine-signoff-3) read 134 mV on VDD and 26.6 mV on VSS, on a grid drawn the same for both nets.
We read the drop analysis's own files from that run, ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` (every resistor of the solver's mesh with its current), beside the layout of the same database.

Vias are not the cause
----------------------

Counted from the solver's resistors, both nets have the same stacks, within 5%:

.. list-table::
   :header-rows: 1

   * - Layer pair
     - VDD resistors
     - VSS resistors
   * - M5 to M6
     - 1,626
     - 1,633
   * - M6 to M7
     - 3,596
     - 3,654
   * - M7 to M8
     - 3,264
     - 3,192
   * - M8 to M9
     - 1,578
     - 1,533

Every VDD feed point lies on a VDD M9 strap that runs the whole die height as one shape (x 26.372 to 27.972 um, y 1.071 to 368.829 um in the grid stage's database), and the M8 to M9 via array under the pad (14 x 14 cuts) is in place.

Where the drop appears
----------------------

The largest currents on VDD run along M9, far from any bump:

::

   M9,227.1720,34.9500,M9,227.1720,35.8710,1.013e-02
   M9,227.1720,35.8710,M9,227.1720,36.6710,1.013e-02
   ...
   M9,227.1720,79.0710,M9,227.1720,79.8710,1.013e-02

The whole 10.1 mA of the feed point at (227.172, 34.95) flows north along the 1.6 um strap to y = 80, and nothing flows south to the via array under the same pad at y = 30.15 to 31.75, 3.2 um away.
On VSS the largest currents enter M8 within 1 um of the feed point.

The solver's mesh of each M9 strap has a break at the upper edge of each M8 to M9 via array.
The chain of M9 nodes at x = 27.172 joins the array's nodes from below, but the next node above the array (y = 32.671) has no resistor to any node below it.
The same break stands on every strap above every array, 56 on each net.
So a strap segment between two arrays is joined only to the array above it.

Each VDD feed point lies 3.2 um above its pad's array (the VDD strap of a pair is south of the bump row), so its current runs 46 um north on M9 to the next array: 0.401 ohm x 46 / 1.6, about 11.5 ohm, which at 8 to 10 mA gives 95 to 120 mV.
Each VSS feed point lies 1.6 um below its array, so its current reaches the grid at once.
That is the difference between the rails, and it explains why the VDD drop was about 95 mV even beside the bumps.

The layout itself is continuous.
The break is in the model that the drop analysis builds, and it can only raise the drop (it removes conductance), so sign-off's figure stays an upper bound.

Fix
---

The fix is at the feed and in the mesh:

- A bump's pad contacts each strap of its net that lies under it along the pad's height, so the grid stage now writes points 2 um apart over the middle 12 um of each such strap (14 a bump). Every strap segment under a pad then has a feed point of its own.
- The M8 and M9 straps are now 2 um wide (the layers' widest) with eight pairs to a bump pitch, so each bump's pad covers two straps of its net and every array is at most 6.25 um from the next one of its net.
- One M7 pair is centred on each slice column's centre line, where sign-off draws a slice copy's current.

The specification's Power section derives the expected drop (about 4 to 5 mV a rail).
A drop estimate of the grid with the routed band's placement and the last run's cell powers, run by hand in the layout tool on the clock-tree database, read 6.2 mV on VDD and 6.3 mV on VSS (0.89% and 0.90%), worst in the hub cells of the centre channel.

Result
------

Sign-off's power and ir checks on the new grid, routed to the end (``signoff run signoff/lpm_engine.toml --only power,ir``, 10 minutes):

::

   PASS  power        5 of 5 items passed, 181 s
           note: each lpm_slice counts with the 16.09 mW of its own run
   VDD  Worstcase IR drop: 5.33e-03 V   Percentage drop  : 0.76 %
   VSS  Worstcase IR drop: 5.44e-03 V   Percentage drop  : 0.78 %
   figures: power_mw=163.28

The ir check failed only because its pending row still stood, so the row was removed.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - Power
     - VDD drop
     - VSS drop
   * - 1.6 um M8 and M9 pairs at 50 um
     - one point a bump
     - 163.6 mW
     - 134 mV (19.1%)
     - 26.6 mV (3.8%)
   * - 2 um M8 and M9 pairs at 6.25 um, M7 pairs on the slice centres
     - 14 points a bump under the pad
     - 163.3 mW
     - 5.33 mV (0.76%)
     - 5.44 mV (0.78%)
   * - Specification's estimate for the new grid
     -
     -
     - 4 to 5 mV
     - 4 to 5 mV

The run is within a quarter of the estimate, so the derivation holds.
``make check-ir-hotspots`` on these figures and the slice's own run passed: the worst hot spot at 1.25 times the power is 6.47 mV on VDD (clock buffers beside node bank 0 of u_slice1, 1.90 mV of it the slice's own) against 21 mV.

Routing and timing after the change: detailed routing ended with no violation, global routing left 121 gcell edges over their adjusted capacity with free tracks on all of them, clustered at the south edge's scan pins, which the grid does not touch.
The flow's final timing read +41.8 ps setup at SS and +6.7 ps hold at FF, and ``make check-flat-timing`` read +33.7 ps setup and +9.6 ps hold on the whole chip.
The layout with the new grid was built twice, with 8 and then 4 layout threads. Sign-off's figures above come from the first, and the flat timing from the second, which the project keeps (``THREADS_PNR`` is 4).
