Static IR drop
==============

These notes give the power and the static IR drop of both levels, as the release 1.2 run measured them (runs/release-4.rst), with the figures of release 1.1 beside them (runs/release-3.rst).
Release 1.2 adds spare cells to both levels and takes the top's power from a window at the ports' ceiling with the redirect path full.
The revision ECO of the top changes 50 nets in metal and reads the same power and drop as its base to the last digit, so its figures are not repeated here.
The specification's Power section derives the grids and the limits, and its Power virus subsection derives the rates that the runs reach.
Every figure that includes the SRAMs rests on the specification's fixed SRAM power estimates and is an estimate.
Power is at the typical corner, as sign-off computes it.

Each level is measured at the worst case of its own that traffic through the request ports can reach:

- The slice's power comes from the bench run ``virus``, in which every call homes on ``u_slice0``, both request ports offer a call every cycle and every context of the slice but the one kept for redirects walks back to back through full tries.
- The top's power comes from the ceiling window of the workload run, in which both request ports offer a call every cycle, both response ports answer every cycle, every call is an outer-map call that the top redirects (two redirects a cycle, as many as the redirect path carries) and the packet bus carries new random data every cycle. Sign-off counts each of the eight slice copies with the power of the slice's virus run.

No traffic through the ports can keep eight slices saturated at once, so the top's figure is a bound above any traffic that the ports can carry.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Total, 1.2 (1.1)
     - SRAMs (estimate)
     - Clock network
     - Other cells
   * - ``lpm_slice``, each copy
     - 17.04 mW (16.83 mW)
     - 7.55 mW (7.55 mW)
     - 2.38 mW (2.16 mW)
     - 7.11 mW (7.12 mW)
   * - ``lpm_engine``, own cells
     - 39.25 mW (35.16 mW)
     - none
     - 5.89 mW (5.85 mW)
     - 33.36 mW (29.31 mW)
   * - ``lpm_engine`` with the eight copies
     - 175.58 mW (169.79 mW)
     - 60.43 mW (60.43 mW)
     - 24.89 mW (23.12 mW)
     - 90.26 mW (86.23 mW)

The slice's clock network rises by 0.22 mW with the 17 spare flip-flops on the tree and the tree rebuilt around the islands.
The top's own cells rise by 4.09 mW, nearly all of it switching power in the redirect queues, the central arbiter and the forwarding rows, which the workload's own window left idle.
Release 1.1 measured 4.8 mW for redirects at full rate with a window kept only in the build folder; the ceiling window replaces that measurement.
``make check-level-power`` confirmed that the top's 175.58 mW is its own cells plus eight times 17.04 mW.
At 0.70 V each rail carries 251 mA, and each slice copy 24.3 mA.

Drop per rail
-------------

The slice is fed over its M6 supply pins, the top at the 14 feed points under each of its 28 bumps a rail.
The levels' drops add, so each level has its share of the 21 mV that the requirements allow at 1.25 times the power, and sign-off judges each share at the level's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop, 1.2
     - Drop, 1.1
     - Worst place, 1.2
     - Limit at the level's power
   * - ``lpm_slice``
     - VDD
     - 1.82 mV (0.26%)
     - 1.90 mV (0.27%)
     - ``clkbuf_leaf_40_core_clk``, beside a node bank
     - 3.4 mV (0.48%)
   * - ``lpm_slice``
     - VSS
     - 1.75 mV (0.25%)
     - 1.75 mV (0.25%)
     - ``clkbuf_leaf_3_core_clk``
     - 3.4 mV (0.48%)
   * - ``lpm_engine``
     - VDD
     - 5.73 mV (0.82%)
     - 5.92 mV (0.85%)
     - ``rebuffer1957``, in the centre channel between the north slices, (211.3, 246.0) um
     - 13.4 mV (1.92%)
   * - ``lpm_engine``
     - VSS
     - 5.97 mV (0.85%)
     - 6.17 mV (0.88%)
     - ``clkbuf_leaf_182_core_clk``, in the hub east of the channel, (237.0, 210.6) um
     - 13.4 mV (1.92%)

The top draws 5.8 mW more than in 1.1 and still drops 0.2 mV less on each rail.
The new placement (spare islands and a rebuilt tree) spread the hub's cells and repair buffers differently, and the worst VSS place moved from the channel between the north slices to a leaf buffer of the hub.

The map below is ``make picture-ir`` (scripts/ir_map.py) on the VDD pin voltages of the release 1.2 run's base top.
Each 2 um tile takes the worst drop of the pins in it, on a scale from 0 to 6 mV along the bottom bar, with each tick labelled in mV.
The black squares are the VDD bumps, and the white outlines are the slice copies.
Sign-off gives each copy a single node near its centre, so their insides are grey, and the slice's own drop is in the slice's run.

.. image:: images/lpm_engine_vdd_drop.png
   :width: 480
   :alt: VDD drop of the top with the slice copies at the virus, worst in the centre channel and the hub between the slice rows

Hot spots at 1.25 times the power
---------------------------------

``make check-ir-hotspots`` adds the two levels at each hot spot that the requirements name, for every slice copy: each node bank with the cells within 10 um of its pin edge, the node-step decoder beside it, and the clock buffers in either.
The slice's part is the worst drop in the spot from the slice's own virus run.
The top's part is the worse of the copy's node and the top's cells within 10 um of the copy, which covers the copy's ends, since sign-off reads the top's drop at one node a copy.
Both are scaled by 1.25.
The table gives the worst spot of every copy and rail in mV, against 21 mV, with the worst of the copy in release 1.1 beside it.

.. list-table::
   :header-rows: 1

   * - Copy
     - VDD: slice + top, times 1.25
     - VSS: slice + top, times 1.25
     - Worst, 1.1 (VDD / VSS)
   * - ``u_slice0``
     - 1.82 + 3.71 = 6.92
     - 1.75 + 4.17 = 7.40
     - 6.95 / 6.84
   * - ``u_slice1``
     - 1.82 + 5.61 = 9.29
     - 1.75 + 5.41 = 8.95
     - 9.47 / 9.91
   * - ``u_slice2``
     - 1.82 + 5.73 = 9.44
     - 1.75 + 5.45 = 9.00
     - 9.78 / 9.91
   * - ``u_slice3``
     - 1.82 + 3.40 = 6.53
     - 1.75 + 3.26 = 6.26
     - 6.58 / 6.21
   * - ``u_slice4``
     - 1.82 + 4.01 = 7.28
     - 1.75 + 4.14 = 7.35
     - 6.55 / 6.44
   * - ``u_slice5``
     - 1.82 + 5.30 = 8.90
     - 1.75 + 5.84 = 9.48
     - 7.31 / 7.43
   * - ``u_slice6``
     - 1.82 + 4.27 = 7.61
     - 1.75 + 4.81 = 8.20
     - 7.60 / 8.09
   * - ``u_slice7``
     - 1.82 + 3.41 = 6.54
     - 1.75 + 3.31 = 6.33
     - 6.60 / 6.28

The worst spot is 9.48 mV on VSS, at the clock buffers of bank 0's spot in ``u_slice5``, where the hub's drop reaches the copy's north-east corner.
In 1.1 it was 9.91 mV at ``u_slice1`` and ``u_slice2``, whose share of the top's drop fell with the hub's new placement.
Every spot keeps more than half of the 21 mV.

Node banks at full rate (estimate)
----------------------------------

The virus reads each node bank of ``u_slice0`` at 0.667 reads a cycle, because the slice's 17 working contexts cannot issue faster (the specification's Power virus subsection).
The requirements' power virus keeps the banks at near full rate, so we estimate each level at one read a bank and cycle from the virus run, without a run of its own:

- The SRAMs already carry the specification's fixed power whatever the read rate, so the slice's 7.55 mW of SRAM power stays.
- The rest of the slice, 9.49 mW, is scaled by the bank rate, 1 / 0.667 = 1.50, to 14.22 mW. This scales the clock network and the leakage too, which do not grow with the read rate, so it overstates the slice.
- The slice then draws 21.78 mW, 1.28 times its virus power, and the top 39.25 + 8 x 21.78 = 213.5 mW.
- The static drop is linear in the currents. The slice's SRAM currents stay and its other currents grow by 1.50, so its drop grows by at most 1.50. The top's own currents stay and the copies' currents grow by 1.28, so the top's drop grows by at most 1.28.
- A hot spot is 1.25 times the slice's part times 1.50 plus the top's part times 1.28.

.. list-table::
   :header-rows: 1

   * - Figure (estimate, bounds)
     - Virus run
     - Node banks at full rate
     - Limit
   * - slice power
     - 17.04 mW
     - 21.78 mW
     - none
   * - top power with the eight copies
     - 175.58 mW
     - 213.5 mW
     - none
   * - slice drop, VDD and VSS
     - 1.82 and 1.75 mV
     - 2.73 and 2.62 mV
     - 3.4 mV
   * - top drop, VDD and VSS
     - 5.73 and 5.97 mV
     - 7.32 and 7.63 mV
     - 13.4 mV
   * - worst hot spot at 1.25 times the power
     - 9.48 mV (``u_slice5``, VSS)
     - 12.61 mV (``u_slice5``, VSS); 12.56 mV on VDD at ``u_slice2``
     - 21 mV

So with every node bank at full rate each level's drop would stay within its share, and every hot spot within 21 mV, on these bounds.
The estimate keeps the spots where the virus run has them, and it rests on the SRAM power estimates like every figure here.

Limits of these figures
-----------------------

- The SRAM power is the specification's estimate, whatever the read rate. The virus reads the node banks at 0.67 of full rate, so if the estimates are full-rate figures the SRAMs are overstated by about a third of the node banks' 6.0 mW a slice.
- Only one slice can be saturated through the ports at a time. The top counts all eight copies at that power, which overstates any real traffic.
- Power comes from a zero-delay simulation, so glitch power is left out.
- The drop is static. Dynamic drop, decoupling and the package are not analysed.
