Static IR drop
==============

These notes give the power and the static IR drop of both levels on the power virus, which is the bench's workload run, as the release run of commit b8fd4cb measured them (runs/release-2.rst).
The specification's Power section derives the grids and the limits.
Every figure that includes the SRAMs rests on the specification's fixed SRAM power estimates and is an estimate.
Power is at the typical corner, as sign-off computes it, and with the SRAMs at 1.5 mW for each node bank, 0.9 mW for each result bank and 0.4 mW for each descriptor bank.

Power at the workload
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - SRAMs (estimate)
     - Clock network
     - Other cells
   * - ``lpm_slice``, each copy
     - 16.09 mW
     - 7.51 mW
     - 2.03 mW
     - 6.56 mW
   * - ``lpm_engine``, own cells
     - 34.53 mW
     - none
     - 6.05 mW
     - 28.48 mW
   * - ``lpm_engine`` with the eight copies
     - 163.28 mW
     - 60.07 mW
     - 22.25 mW
     - 80.96 mW

Sign-off counts each slice copy in the top with the power of the slice's own run, and ``make check-level-power`` confirmed that the top's 163.28 mW is its own cells plus eight times 16.09 mW.
At 0.70 V each rail carries 233 mA, and each slice copy 23.0 mA.

Drop at the workload
--------------------

Each level is fed as it is built: the slice over its M6 supply pins, the top at the 14 feed points under each of its 28 bumps a rail.
The levels' drops add, so each level has its share of the 21 mV that the requirements allow at 1.25 times the power, and sign-off judges each share at the workload's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Worst place
     - Share of the limit at the workload
   * - ``lpm_slice``
     - VDD
     - 1.90 mV (0.27%)
     - ``clkbuf_leaf_38_core_clk``, beside node bank 0
     - 3.4 mV (0.48%)
   * - ``lpm_slice``
     - VSS
     - 1.69 mV (0.24%)
     - ``clkbuf_leaf_4_core_clk``
     - 3.4 mV (0.48%)
   * - ``lpm_engine``
     - VDD
     - 5.33 mV (0.76%)
     - ``clkbuf_leaf_223_core_clk``, in the hub at (203.8, 215.2) um
     - 13.4 mV (1.92%)
   * - ``lpm_engine``
     - VSS
     - 5.44 mV (0.78%)
     - the same buffer
     - 13.4 mV (1.92%)

The top's worst drop lies in the hub, the densest part of the band, in the centre channel between the north slices.
The picture below is ``make picture-ir`` (scripts/ir_map.py) on the release run's VDD pin voltages.
Each 2 um tile takes the worst drop of the pins in it, on a scale from 0 (blue) to 6 mV (red) along the bottom bar in steps of 1 mV.
The black squares are the VDD bumps, and the white outlines are the slice copies.
Sign-off gives each copy a single node near its centre, so their insides are grey, and the slice's own map is in the slice's run.

.. image:: images/lpm_engine_vdd_drop.png
   :width: 480
   :alt: VDD drop of the top at the workload, worst in the hub between the north slices

Hot spots at 1.25 times the power
---------------------------------

``make check-ir-hotspots`` adds the two levels at each hot spot that the requirements name, for every slice copy: each node bank with the cells within 10 um of its pin edge, the node-step decoder beside it, and the clock buffers in either.
The slice's part is the worst drop in the spot from the slice's own run.
The top's part is the worse of the copy's node and the top's cells within 10 um of the copy, which covers the copy's ends, since sign-off reads the top's drop at one node a copy.
Both are scaled by 1.25.
The table gives the worst spot of each kind for every copy and rail, in mV against 21 mV.

.. list-table::
   :header-rows: 1

   * - Copy
     - Rail
     - Node bank
     - Node-step decoder
     - Clock buffers beside them
   * - ``u_slice0``
     - VDD / VSS
     - 6.39 / 6.42
     - 7.10 / 6.87
     - 7.10 / 6.87
   * - ``u_slice1``
     - VDD / VSS
     - 8.32 / 8.46
     - 9.03 / 8.92
     - 9.03 / 8.92
   * - ``u_slice2``
     - VDD / VSS
     - 8.32 / 8.46
     - 9.03 / 8.92
     - 9.03 / 8.92
   * - ``u_slice3``
     - VDD / VSS
     - 5.69 / 5.51
     - 6.39 / 5.97
     - 6.39 / 5.97
   * - ``u_slice4``
     - VDD / VSS
     - 6.69 / 7.55
     - 7.39 / 8.00
     - 7.39 / 8.00
   * - ``u_slice5``
     - VDD / VSS
     - 6.89 / 7.55
     - 7.59 / 8.00
     - 7.59 / 8.00
   * - ``u_slice6``
     - VDD / VSS
     - 6.68 / 7.46
     - 7.38 / 7.92
     - 7.38 / 7.92
   * - ``u_slice7``
     - VDD / VSS
     - 5.69 / 5.57
     - 6.40 / 6.03
     - 6.40 / 6.03

The worst spot is 9.03 mV, at the decoders and clock buffers of ``u_slice1`` and ``u_slice2`` on VDD, where the hub's drop lies within 10 um of the copies.
Of it 2.37 mV is the slice's own and 6.66 mV the top's.

Limits of these figures
-----------------------

- The SRAM power is the specification's estimate, whatever the activity. The workload reads the node banks at half rate (runs/power-virus-1.rst), so if the estimates are full-rate figures the SRAMs are overstated.
- The workload is held by the request ports' ceiling. About 12 of the 18 contexts of a slice are busy, and the trie uses 113 of the 1,024 node words. A run that drove the decoders harder would raise the logic part of a slice copy's 16.09 mW. With that part doubled, a mesh model of the top grid gives about 9 mV on the top, against its 13.4 mV.
- Power comes from a zero-delay simulation, so glitch power is left out.
- The drop is static. Dynamic drop, decoupling and the package are not analysed.
