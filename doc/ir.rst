Static IR drop
==============

These notes give the power and the static IR drop of both levels as the release 1.4 run measured them (runs/release-6.rst), with the figures of release 1.3 beside them (runs/release-5.rst).
Release 1.4 gates the clocks of both levels by register group (doc/specification.rst, section Clock gating) on the same outlines, grids and bumps.
The revision ECO of the top changes 62 nets in metal and reads the same power as its base; its drop is in the last table.
The specification's Power section derives the grids and the limits, and its Power virus subsection derives the rates that the runs reach.
Every figure that includes the SRAMs rests on the specification's fixed SRAM power estimates and is an estimate.
Power is at the typical corner, as sign-off computes it, at 1.125 GHz unless a row names the grade.

Each level is measured at the worst case of its own that traffic through the request ports can reach:

- The slice's power comes from the bench run ``virus``, in which every call homes on ``u_slice0``, both request ports offer a call every cycle and every context of the slice but the one kept for redirects walks back to back through full tries.
- The top's power comes from the ceiling window of the workload run, in which both request ports offer a call every cycle, both response ports answer every cycle, every call is an outer-map call that the top redirects (two redirects a cycle, as many as the redirect path carries) and the packet bus carries new random data every cycle. Sign-off counts each of the eight slice copies with the power of the slice's virus run.

No traffic through the ports can keep eight slices saturated at once, so the top's figure is a bound above any traffic that the ports can carry.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Total, 1.4 (1.3)
     - SRAMs (estimate)
     - Clock network, 1.4 (1.3)
     - Other cells, 1.4 (1.3)
   * - ``lpm_slice``, each copy
     - 14.40 mW (17.05 mW)
     - 7.53 mW (7.56 mW)
     - 1.59 mW (2.37 mW)
     - 5.28 mW (7.12 mW)
   * - ``lpm_engine``, own cells
     - 24.53 mW (39.14 mW)
     - none
     - 3.11 mW (6.19 mW)
     - 21.42 mW (32.95 mW)
   * - ``lpm_engine`` with the eight copies
     - 139.71 mW (175.56 mW)
     - 60.20 mW (60.51 mW)
     - 15.84 mW (25.13 mW)
     - 63.67 mW (89.92 mW)

With the gates each slice copy draws 2.66 mW less at the virus and the top's own cells 14.61 mW less at the ceiling, 35.85 mW less in all with the copies.
At the ceiling window every port and the redirect path are full, so the gates of the crossbar, the redirect path and the merge open far more often than at the workload window, where the top's own cells fell by 44% (runs/gating-power-1.rst); here they fall by 37%.
``make check-level-power`` confirmed that the top's 139.71 mW is its own cells plus eight times 14.40 mW.
At 0.70 V each rail carries 200 mA, and each slice copy 20.6 mA.

Drop per rail
-------------

The slice is fed over its M6 supply pins, the top at the 14 feed points under each of its 28 bumps a rail.
The levels' drops add, so each level has its share of the 21 mV that the requirements allow at 1.25 times the power, and sign-off judges each share at the level's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop, 1.4
     - Drop, 1.3
     - Worst place, 1.4
     - Limit at the level's power
   * - ``lpm_slice``
     - VDD
     - 1.46 mV (0.21%)
     - 1.78 mV (0.26%)
     - ``output2071``, an output buffer at (53.1, 137.4) um
     - 3.4 mV (0.48%)
   * - ``lpm_slice``
     - VSS
     - 1.55 mV (0.22%)
     - 1.57 mV (0.22%)
     - ``clkbuf_5_5__f_core_clk``, at (31.9, 14.0) um
     - 3.4 mV (0.48%)
   * - ``lpm_engine``
     - VDD
     - 5.97 mV (0.85%)
     - 6.25 mV (0.89%)
     - ``clkbuf_0__11940_``, the root buffer under the crossbar's launch-register gate of port 1, in the centre channel between the north slices, (211.0, 232.5) um
     - 13.4 mV (1.92%)
   * - ``lpm_engine``
     - VSS
     - 5.22 mV (0.75%)
     - 6.27 mV (0.90%)
     - the same buffer
     - 13.4 mV (1.92%)

The top draws 35.9 mW less than in release 1.3 (20%), and its drop fell by 0.3 mV on VDD and 1.1 mV on VSS.
In release 1.3 the worst places were a leaf buffer and a repair buffer of the hub; now both rails are worst at one BUFx12f under a gate that the ceiling window holds open in every cycle.

The map below is ``make picture-ir`` (scripts/ir_map.py) on the VDD pin voltages of the release 1.4 run's base top.
Each 2 um tile takes the worst drop of the pins in it, on a scale from 0 to 6 mV along the bottom bar, with each tick labelled in mV.
The black squares are the VDD bumps, and the white outlines are the slice copies.
Sign-off gives each copy a single node near its centre, so their insides are grey, and the slice's own drop is in the slice's run.

.. image:: images/lpm_engine_vdd_drop.png
   :width: 480
   :alt: VDD drop of the top with the slice copies at the virus, worst in the centre channel between the north slices

Hot spots at 1.25 times the power
---------------------------------

``make check-ir-hotspots`` adds the two levels at each hot spot that the requirements name, for every slice copy: each node bank with the cells within 10 um of its pin edge, the node-step decoder beside it, and the clock buffers in either.
The slice's part is the worst drop in the spot from the slice's own virus run.
The top's part is the worse of the copy's node and the top's cells within 10 um of the copy, which covers the copy's ends, since sign-off reads the top's drop at one node a copy.
Both are scaled by 1.25.
The table gives the worst spot of every copy and rail in mV, against 21 mV.

.. list-table::
   :header-rows: 1

   * - Copy
     - VDD: 1.25 x (slice + top)
     - VSS: 1.25 x (slice + top)
   * - ``u_slice0``
     - 1.41 + 2.90 = 5.39
     - 1.55 + 3.06 = 5.76
   * - ``u_slice1``
     - 1.41 + 5.53 = 8.69
     - 1.55 + 5.04 = 8.24
   * - ``u_slice2``
     - 1.41 + 5.97 = 9.23
     - 1.55 + 5.22 = 8.46
   * - ``u_slice3``
     - 1.41 + 2.87 = 5.36
     - 1.55 + 2.75 = 5.37
   * - ``u_slice4``
     - 1.41 + 2.77 = 5.23
     - 1.55 + 2.89 = 5.54
   * - ``u_slice5``
     - 1.41 + 2.80 = 5.27
     - 1.55 + 2.84 = 5.49
   * - ``u_slice6``
     - 1.41 + 2.82 = 5.29
     - 1.55 + 3.42 = 6.21
   * - ``u_slice7``
     - 1.41 + 2.88 = 5.37
     - 1.55 + 2.80 = 5.43

The worst spot is 9.23 mV on VDD, at the node-step decoder of bank 0 in ``u_slice2``, beside the top's worst place; in release 1.3 it was 10.05 mV at the decoders of ``u_slice1`` and ``u_slice2``.
At the grade the revision's runs of both levels give the check's figures in runs/release-6.rst.

Node banks at full rate (estimate)
----------------------------------

The virus reads each node bank of ``u_slice0`` at 0.667 reads a cycle, because the slice's 17 working contexts cannot issue faster (the specification's Power virus subsection).
The requirements' power virus keeps the banks at near full rate, so we estimate each level at one read a bank and cycle from the virus run, without a run of its own:

- The SRAMs already carry the specification's fixed power whatever the read rate, so the slice's 7.53 mW of SRAM power stays.
- The rest of the slice, 6.87 mW, is scaled by the bank rate, 1 / 0.667 = 1.50, to 10.30 mW. This scales the clock network and the leakage too, which do not grow with the read rate, so it overstates the slice.
- The slice then draws 17.83 mW, 1.24 times its virus power, and the top 24.53 + 8 x 17.83 = 167.2 mW.
- The static drop is linear in the currents. The slice's SRAM currents stay and its other currents grow by 1.50, so its drop grows by at most 1.50. The top's own currents stay and the copies' currents grow by 1.24, so the top's drop grows by at most 1.24.
- A hot spot is 1.25 times the slice's part times 1.50 plus the top's part times 1.24.

.. list-table::
   :header-rows: 1

   * - Figure (estimate, bounds)
     - Virus run
     - Node banks at full rate
     - Limit
   * - slice power
     - 14.40 mW
     - 17.83 mW
     - none
   * - top power with the eight copies
     - 139.71 mW
     - 167.2 mW
     - none
   * - slice drop, VDD and VSS
     - 1.46 and 1.55 mV
     - 2.19 and 2.33 mV
     - 3.4 mV
   * - top drop, VDD and VSS
     - 5.97 and 5.22 mV
     - 7.40 and 6.47 mV
     - 13.4 mV
   * - worst hot spot at 1.25 times the power
     - 9.23 mV (``u_slice2``, VDD)
     - 11.89 mV (``u_slice2``, VDD); 10.99 mV on VSS at ``u_slice2``
     - 21 mV

So with every node bank at full rate each level's drop would stay within its share, and every hot spot within 21 mV, on these bounds.
The estimate keeps the spots where the virus run has them, and it rests on the SRAM power estimates like every figure here.

Limits of these figures
-----------------------

- The SRAM power is the specification's estimate, whatever the read rate. The virus reads the node banks at 0.67 of full rate, so if the estimates are full-rate figures the SRAMs are overstated by about a third of the node banks' share of a slice's SRAM power.
- Only one slice can be saturated through the ports at a time. The top counts all eight copies at that power, which overstates any real traffic.
- Power comes from a zero-delay simulation, so glitch power is left out.
- The drop is static. Dynamic drop, decoupling and the package are not analysed; clock gating makes the current step larger when many gates open in one cycle, which a dynamic analysis would have to take.
