Static IR drop
==============

These notes give the power and the static IR drop of both levels on the power virus, as the release run of commit 1c21222 measured them (runs/release-3.rst), with the figures of release 1.0 beside them (runs/release-2.rst).
The specification's Power section derives the grids and the limits, and its Power virus subsection derives the rates that the runs reach.
Every figure that includes the SRAMs rests on the specification's fixed SRAM power estimates and is an estimate.
Power is at the typical corner, as sign-off computes it.

Each level is measured at the worst case of its own that traffic through the request ports can reach:

- The slice's power comes from the bench run ``virus``, in which every call homes on ``u_slice0``, both request ports offer a call every cycle and every context of the slice but the one kept for redirects walks back to back through full tries.
- The top's power comes from the workload run, which holds both request ports, both response ports and the packet bus at their ceiling, and sign-off counts each of the eight slice copies with the power of the slice's virus run.

No traffic through the ports can keep eight slices saturated at once, so the top's figure is a bound above any traffic that the ports can carry, in the slices and in the top's data path.
The one part of the top that the workload leaves idle is the redirect path, whose own power is measured separately below.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Total, 1.1 (1.0)
     - SRAMs (estimate)
     - Clock network
     - Other cells
   * - ``lpm_slice``, each copy
     - 16.83 mW (16.09 mW)
     - 7.55 mW (7.51 mW)
     - 2.16 mW (2.03 mW)
     - 7.12 mW (6.56 mW)
   * - ``lpm_engine``, own cells
     - 35.16 mW (34.53 mW)
     - none
     - 5.85 mW (6.05 mW)
     - 29.31 mW (28.48 mW)
   * - ``lpm_engine`` with the eight copies
     - 169.79 mW (163.28 mW)
     - 60.43 mW (60.07 mW)
     - 23.12 mW (22.25 mW)
     - 86.23 mW (80.96 mW)

The slice rises by 0.74 mW, in its logic and clock tree, with 16.7 busy contexts in place of about 12 and distinct node words on the full tries.
The SRAM power barely moves, since sign-off takes the fixed estimates whatever the read rate.
``make check-level-power`` confirmed that the top's 169.79 mW is its own cells plus eight times 16.83 mW.
At 0.70 V each rail carries 243 mA, and each slice copy 24.0 mA.

Drop per rail
-------------

The slice is fed over its M6 supply pins, the top at the 14 feed points under each of its 28 bumps a rail.
The levels' drops add, so each level has its share of the 21 mV that the requirements allow at 1.25 times the power, and sign-off judges each share at the level's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop, 1.1
     - Drop, 1.0
     - Worst place, 1.1
     - Limit at the level's power
   * - ``lpm_slice``
     - VDD
     - 1.90 mV (0.27%)
     - 1.90 mV (0.27%)
     - ``clkbuf_leaf_38_core_clk``, beside node bank 0
     - 3.4 mV (0.48%)
   * - ``lpm_slice``
     - VSS
     - 1.75 mV (0.25%)
     - 1.69 mV (0.24%)
     - ``clkbuf_leaf_4_core_clk``
     - 3.4 mV (0.48%)
   * - ``lpm_engine``
     - VDD
     - 5.92 mV (0.85%)
     - 5.33 mV (0.76%)
     - ``rebuffer8556``, at the centre channel's mouth above the hub, (211.2, 224.4) um
     - 13.4 mV (1.92%)
   * - ``lpm_engine``
     - VSS
     - 6.17 mV (0.88%)
     - 5.44 mV (0.78%)
     - ``rebuffer2004``, at (210.4, 275.9) um in the centre channel between the north slices
     - 13.4 mV (1.92%)

The slice's worst VDD spot is a leaf clock buffer whose own current sets it, so it stays at 1.90 mV.
The top's drop rises by 0.59 mV on VDD and 0.73 mV on VSS with the 6.5 mW more power.
Both worst places lie in the centre channel between the north slices, north of the hub, whose clock buffer at (203.8, 215.2) um was the worst place in 1.0.

The map below is ``make picture-ir`` (scripts/ir_map.py) on the release run's VDD pin voltages.
Each 2 um tile takes the worst drop of the pins in it, on a scale from 0 to 6 mV along the bottom bar, with each tick labelled in mV.
The black squares are the VDD bumps, and the white outlines are the slice copies.
Sign-off gives each copy a single node near its centre, so their insides are grey, and the slice's own drop is in the slice's run.

.. image:: images/lpm_engine_vdd_drop.png
   :width: 480
   :alt: VDD drop of the top with the slice copies at the virus, worst in the hub between the north slices

Hot spots at 1.25 times the power
---------------------------------

``make check-ir-hotspots`` adds the two levels at each hot spot that the requirements name, for every slice copy: each node bank with the cells within 10 um of its pin edge, the node-step decoder beside it, and the clock buffers in either.
The slice's part is the worst drop in the spot from the slice's own run, now the virus run.
The top's part is the worse of the copy's node and the top's cells within 10 um of the copy, which covers the copy's ends, since sign-off reads the top's drop at one node a copy.
Both are scaled by 1.25.
The table gives the worst spot of each kind for every copy and rail, VDD / VSS in mV, against 21 mV, with the worst of the copy in 1.0 beside it.

.. list-table::
   :header-rows: 1

   * - Copy
     - Node bank
     - Node-step decoder
     - Clock buffers beside them
     - Worst, 1.0
   * - ``u_slice0``
     - 6.29 / 6.31
     - 6.95 / 6.84
     - 6.95 / 6.84
     - 7.10 / 6.87
   * - ``u_slice1``
     - 8.81 / 9.38
     - 9.47 / 9.91
     - 9.47 / 9.91
     - 9.03 / 8.92
   * - ``u_slice2``
     - 9.12 / 9.38
     - 9.78 / 9.91
     - 9.78 / 9.91
     - 9.03 / 8.92
   * - ``u_slice3``
     - 5.92 / 5.69
     - 6.58 / 6.21
     - 6.58 / 6.21
     - 6.39 / 5.97
   * - ``u_slice4``
     - 5.89 / 5.91
     - 6.55 / 6.44
     - 6.55 / 6.44
     - 7.39 / 8.00
   * - ``u_slice5``
     - 6.65 / 6.91
     - 7.31 / 7.43
     - 7.31 / 7.43
     - 7.59 / 8.00
   * - ``u_slice6``
     - 6.94 / 7.56
     - 7.60 / 8.09
     - 7.60 / 8.09
     - 7.38 / 7.92
   * - ``u_slice7``
     - 5.93 / 5.75
     - 6.60 / 6.28
     - 6.60 / 6.28
     - 6.40 / 6.03

The worst spot is 9.91 mV on VSS, at the decoders and clock buffers of ``u_slice1`` and ``u_slice2``, where the hub's drop lies within 10 um of the copies.
Of it 1.75 mV is the slice's own and 6.17 mV the top's, both before the factor of 1.25.
Every spot keeps more than half of the 21 mV.

Redirects at full rate
----------------------

The workload sends no outer-map call, so the top's redirect queues, central arbiter and forwarding rows do not toggle in it.
The maps run's throughput phase sends outer-map calls from both ports at full rate, and prints its window.
With that window in place of the workload's, and every slice copy still at its virus power, sign-off's power and ir checks gave the following (configuration kept in the build folder, runs/release-3.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Redirects at full rate
   * - top's own cells
     - 35.16 mW
     - 39.94 mW
   * - top with the eight copies
     - 169.79 mW
     - 174.57 mW
   * - top drop, VDD and VSS
     - 5.92 mV and 6.17 mV
     - 5.64 mV and 6.25 mV
   * - worst hot spot at 1.25 times the power
     - 9.91 mV (VSS, ``u_slice1`` and ``u_slice2``)
     - 10.00 mV (VSS, ``u_slice1`` and ``u_slice2``)

So the workload is not the top's own worst case.
Redirects at full rate add 4.8 mW in the top's own cells. The VDD drop falls by 0.28 mV and the VSS drop rises by 0.08 mV, both worst at ``rebuffer2004`` in the centre channel between the north slices.
The drop keeps more than half of the top's share of the limit, and the worst hot spot more than half of 21 mV.
Sign-off keeps the workload for the top, as release 1.0 did, and these figures are the record of the redirect case.

Limits of these figures
-----------------------

- The SRAM power is the specification's estimate, whatever the read rate. The virus reads the node banks at 0.67 of full rate, so if the estimates are full-rate figures the SRAMs are overstated by about a third of the node banks' 6.0 mW a slice.
- Only one slice can be saturated through the ports at a time. The top counts all eight copies at that power, which overstates any real traffic.
- Power comes from a zero-delay simulation, so glitch power is left out.
- The drop is static. Dynamic drop, decoupling and the package are not analysed.
