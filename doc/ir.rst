Static IR drop
==============

These notes give the power and the static IR drop of both levels as the record runs of release 1.5 measured them (runs/area-trials-1.rst), with the figures of release 1.4 beside them (runs/release-6.rst).
Every top was laid out again for the MBIST status crossing, and the section Tops laid out again gives their figures; the sections before it hold release 1.5's, whose slices the part keeps.
Release 1.5 has smaller outlines at both levels (doc/specification.rst, section Floorplan): the slice is 88.56 x 141.75 um, and the top 389.016 x 367.2 um with narrower outer channels and strips, the grid's M7 pairs laid out by column and 56 bumps on the same 50 um rule.
The revision ECO of the top changes 67 nets in metal and reads the same power as its base; its drop is in the last table.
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
     - Total, 1.5 (1.4)
     - SRAMs (estimate)
     - Clock network, 1.5 (1.4)
     - Other cells, 1.5 (1.4)
   * - ``lpm_slice``, each copy
     - 14.39 mW (14.40 mW)
     - 7.53 mW (7.53 mW)
     - 1.59 mW (1.59 mW)
     - 5.27 mW (5.28 mW)
   * - ``lpm_engine``, own cells
     - 24.18 mW (24.53 mW)
     - none
     - 3.05 mW (3.11 mW)
     - 21.13 mW (21.42 mW)
   * - ``lpm_engine`` with the eight copies
     - 139.31 mW (139.71 mW)
     - 60.21 mW (60.20 mW)
     - 15.76 mW (15.84 mW)
     - 63.34 mW (63.67 mW)

The smaller outlines shorten the top's wires by 2% (964,009 um against 984,365 um), and the top's own cells draw 0.35 mW less at the ceiling window.
``make check-level-power`` confirmed that the top's 139.31 mW is its own cells plus eight times 14.39 mW.
At 0.70 V each rail carries 199 mA, and each slice copy 20.6 mA.

Drop per rail
-------------

The slice is fed over its M6 supply pins, the top at the 14 feed points under each of its 28 bumps a rail.
The levels' drops add, so each level has its share of the 21 mV that the requirements allow at 1.25 times the power, and sign-off judges each share at the level's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop, 1.5
     - Drop, 1.4
     - Worst place, 1.5
     - Limit at the level's power
   * - ``lpm_slice``
     - VDD
     - 1.51 mV (0.22%)
     - 1.46 mV (0.21%)
     - ``clkbuf_leaf_24_core_clk``, at (57.6, 8.4) um
     - 3.4 mV (0.48%)
   * - ``lpm_slice``
     - VSS
     - 1.68 mV (0.24%)
     - 1.55 mV (0.22%)
     - the same buffer
     - 3.4 mV (0.48%)
   * - ``lpm_engine``
     - VDD
     - 4.74 mV (0.68%)
     - 5.97 mV (0.85%)
     - ``clkbuf_0__11942_``, a root buffer under a gate of the crossbar, in the centre channel between the north slices, (199.3, 227.1) um
     - 13.4 mV (1.92%)
   * - ``lpm_engine``
     - VSS
     - 4.87 mV (0.70%)
     - 5.22 mV (0.75%)
     - the same buffer
     - 13.4 mV (1.92%)

The slice's drop rose by 0.05 and 0.13 mV, since its core lost 1.9% of its area and its grid the straps on it, at the clock leaf buffer next to node bank 0.
The top's drop fell by 1.2 mV on VDD and 0.35 mV on VSS: the bump lattice now starts 19.5 um from the west edge, so a bump row stands nearer the centre channel's mouths, and the worst place is again the root buffer in the centre channel between the north slices.

The map below is ``make picture-ir`` (scripts/ir_map.py) on the VDD pin voltages of the release 1.5 record run's base top.
Each 2 um tile takes the worst drop of the pins in it, on a scale from 0 to 5 mV along the bottom bar, with each tick labelled in mV.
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
     - 1.41 + 2.89 = 5.37
     - 1.41 + 3.20 = 5.76
   * - ``u_slice1``
     - 1.41 + 4.56 = 7.46
     - 1.41 + 4.70 = 7.64
   * - ``u_slice2``
     - 1.41 + 4.74 = 7.68
     - 1.41 + 4.87 = 7.85
   * - ``u_slice3``
     - 1.41 + 2.70 = 5.14
     - 1.41 + 2.88 = 5.37
   * - ``u_slice4``
     - 1.41 + 3.32 = 5.91
     - 1.41 + 3.14 = 5.69
   * - ``u_slice5``
     - 1.41 + 3.32 = 5.91
     - 1.41 + 3.14 = 5.69
   * - ``u_slice6``
     - 1.41 + 2.85 = 5.32
     - 1.41 + 2.90 = 5.39
   * - ``u_slice7``
     - 1.41 + 2.71 = 5.14
     - 1.41 + 2.89 = 5.38

The worst spot is 7.85 mV on VSS, at the clock buffers of bank 0 in ``u_slice2``, beside the top's worst place; in release 1.4 it was 9.23 mV at ``u_slice2``.
The check's output is kept with the record runs (runs/area-trials-1.rst).
At the grade the revision's runs of both levels give the check's figures in the same record.

Node banks at full rate (estimate)
----------------------------------

The virus reads each node bank of ``u_slice0`` at 0.667 reads a cycle, because the slice's 17 working contexts cannot issue faster (the specification's Power virus subsection).
The requirements' power virus keeps the banks at near full rate, so we estimate each level at one read a bank and cycle from the virus run, without a run of its own:

- The SRAMs already carry the specification's fixed power whatever the read rate, so the slice's 7.53 mW of SRAM power stays.
- The rest of the slice, 6.86 mW, is scaled by the bank rate, 1 / 0.667 = 1.50, to 10.29 mW. This scales the clock network and the leakage too, which do not grow with the read rate, so it overstates the slice.
- The slice then draws 17.82 mW, 1.24 times its virus power, and the top 24.18 + 8 x 17.82 = 166.7 mW.
- The static drop is linear in the currents. The slice's SRAM currents stay and its other currents grow by 1.50, so its drop grows by at most 1.50. The top's own currents stay and the copies' currents grow by 1.24, so the top's drop grows by at most 1.24.
- A hot spot is 1.25 times the slice's part times 1.50 plus the top's part times 1.24.

.. list-table::
   :header-rows: 1

   * - Figure (estimate, bounds)
     - Virus run
     - Node banks at full rate
     - Limit
   * - slice power
     - 14.39 mW
     - 17.82 mW
     - none
   * - top power with the eight copies
     - 139.31 mW
     - 166.7 mW
     - none
   * - slice drop, VDD and VSS
     - 1.51 and 1.68 mV
     - 2.27 and 2.52 mV
     - 3.4 mV
   * - top drop, VDD and VSS
     - 4.74 and 4.87 mV
     - 5.88 and 6.04 mV
     - 13.4 mV
   * - worst hot spot at 1.25 times the power
     - 7.85 mV (``u_slice2``, VSS)
     - 10.19 mV (``u_slice2``, VSS); 9.99 mV on VDD at ``u_slice2``
     - 21 mV

So with every node bank at full rate each level's drop would stay within its share, and every hot spot within 21 mV, on these bounds.
The estimate keeps the spots where the virus run has them, and it rests on the SRAM power estimates like every figure here.

Limits of these figures
-----------------------

- The SRAM power is the specification's estimate, whatever the read rate. The virus reads the node banks at 0.67 of full rate, so if the estimates are full-rate figures the SRAMs are overstated by about a third of the node banks' share of a slice's SRAM power.
- Only one slice can be saturated through the ports at a time. The top counts all eight copies at that power, which overstates any real traffic.
- Power comes from a zero-delay simulation, so glitch power is left out.
- The drop is static. Dynamic drop, decoupling and the package are not analysed; clock gating makes the current step larger when many gates open in one cycle, which a dynamic analysis would have to take.

Tops laid out again
-------------------

The record runs of the new top layouts (runs/mbist-status-1.rst) take the power and the windows as above, with each slice copy at its own slice run, which is unchanged.
``make check-ir-hotspots``, ``check-parts`` and ``checks-n512`` add both levels' drops at every hot spot at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Top
     - Power at the ceiling
     - Static drop, VDD and VSS
     - Worst hot spot at 1.25 times the power
   * - ``lpm_engine`` and revision 1
     - 139.89 mW, 24.76 mW of it in the top's own cells (release 1.5: 139.31 and 24.18)
     - 4.68 and 4.29 mV (4.74 and 4.87)
     - 7.61 mV on VDD at the clock buffers of bank 0 in ``u_slice1`` and ``u_slice2`` (7.85)
   * - revision 1 at the grade
     - 149.39 mW, 26.22 mW of it in the top's own cells (148.79 and 25.63)
     - 4.99 and 4.57 mV (5.06 and 5.19)
     - 8.11 mV on VDD in ``u_slice2`` (8.37)
   * - ``lpm_engine_n512``
     - 119.45 mW, 24.06 mW of it in the top's own cells (first build: 118.91 and 23.52)
     - 3.73 and 3.81 mV (5.17 and 5.30)
     - 7.62 mV on VSS at bank 1 of ``u_slice1`` (9.49)

Half-depth part
---------------

The half-depth part keeps the base's limits and grids, on its smaller outlines (doc/specification.rst, section Half-depth part).
Its record runs (commit 7be2eed, runs/signoff.csv) take the slice's power from the virus run and the top's from the ceiling window as the base's do, on full tries of 512 node words.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - SRAMs (estimate)
     - Static drop, VDD and VSS
     - Limit
   * - ``lpm_slice_n512``, each copy
     - 11.92 mW
     - 5.12 mW
     - 1.79 and 2.29 mV, at a leaf clock buffer at (27, 33.6) um between the west node banks and the result bank
     - 3.4 mV
   * - ``lpm_engine_n512``, whole
     - 118.91 mW, 23.52 mW of it in the top's own cells
     - in the copies
     - 5.17 and 5.30 mV, at ``core_clk`` tree buffers near (172, 205) um in the band's hub
     - 13.4 mV

``make checks-n512`` adds both levels' drops at each of the 192 hot spots of the eight copies (banks, decoders and clock buffers) at 1.25 times the power: the worst is 9.49 mV on VSS at bank 1 of ``u_slice2``, with its decoder and clock buffers, against 21 mV.
The virus reads the node banks at 0.670 of full rate, as in the base.
