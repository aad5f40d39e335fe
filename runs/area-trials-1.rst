Outline trials of release 1.5
=============================

Release 1.5 derives both outlines again from release 1.4's measured area and routing demand (runs/area-measure-1.rst).
The slice's outline follows from its placed area, and the top's from its channels, strips and band.
This record holds the top's trials, judged at global route, and the revision ECO tried on the chosen outline before it was fixed.

What was run
------------

Every top trial ran the stage scripts from the floorplan through placement, the tree and the route stage's two global routes with the repair between them, in a build folder of its own with copies of the scripts and the new slice's views, four threads each and at most four at once.
The route stage's copy stopped after the second global route and reported slack on its parasitics, so no trial went through detailed routing.
The base outline and the chosen one were taken through the whole flow with ``make gds-engine``, and the revision ECO with ``make eco-engine``.
Setup and hold are at the grade's period (833.3 ps), as the flow closes them.

The new slice (88.56 x 141.75 um) went through sign-off at both parts before any top trial: ``lpm_slice`` and ``lpm_slice-1200mhz`` gave SIGNOFF PASS.
A first pair of slice runs read release 1.4's slice GDS, because the slice's views had been rebuilt without its GDS and the top's build wrote the GDS while the runs were reading, so ``lvs`` and ``drc`` failed on 480,110 missing wires. They were run again on the finished GDS.

Outline
-------

- Band: the busiest column of release 1.4 used 1,752 of its 2,566 free M4 and M6 tracks (68.3%) at 75.06 um, and routed with no edge short of tracks after repair on the new slice (base run below).
  At 62 um, the height that the 5% target needs with release 1.4's widths, the same demand would take 82% of the free tracks, more than the router's 75% after its layer adjustment.
  So the band stays at 75.06 um, and the area comes from the channels and strips.
- Centre channel: its busiest row carries 230 to 250 nets on M5 and M7 at each mouth (requests and responses from the north edge, table data and scan chains from the south edge), 66% of the free tracks at 11.664 um, so it keeps the widest width under 12 um on the 0.432 um slice grid.
- Outer channels: their busiest rows carry 41 to 101 nets on M5 and M7, at most 91 at a mouth in the channel between columns 0 and 1, which takes 46% of the free tracks at 6.048 um.
- East strip: column 3's scan chains, 52 nets on M5 and M7 at its busiest row, 36% at 4.32 um.
  The west strip carries no vertical wire outside the band. At 2.16 um it left one gcell edge short of tracks (below), so it stays at 4.32 um.
- End strips: 50 M4 and 30 M6 nets at their busiest columns (the south edge's ports and the north edge's request and response pins), about 53% of the free tracks at 3.24 um, so they stay.

Channels now differ within a row, so the power grid lays its M7 pairs out by column, nine to a slice with one on the slice's centre line and one on the centre channel's centre line, and the grid stage stops if a slice column has no pair on its line.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Die
     - Placement
     - Edges over adjusted capacity, placement / first pass / after repair
     - Edges short of tracks after repair
     - Setup / hold at global route
     - Hold cells, tree / route
   * - base: release 1.4's channels, strips and band on the new slice (whole flow)
     - 408.888 x 367.200 um, 150,143 um2
     - 0.42
     - 47 in 75 tracks (14 short) / - (1 short) / 47
     - 0
     - finish +47.6 / +5.5
     - - / 1,184
   * - t1: new channels and strips
     - 389.016 x 367.200 um, 142,847 um2
     - 0.42
     - 37 / 47 / 54
     - 0
     - +9.5 / +5.4
     - 829 / 2,215
   * - t2
     - the same
     - 0.32
     - 31 / 27 / 30
     - 0
     - -8.3 / -1.2
     - 1,065 / 2,959
   * - t3
     - the same
     - 0.37
     - 33 / 36 / -
     - 1
     - +43.4 / +7.4
     - 1,103 / 1,568
   * - t4
     - the same
     - 0.42, and 30% in the 20 um of the band east of the centre channel during global placement
     - 27 / 98 / 36
     - 0
     - +16.2 / +4.5
     - 733 / 2,239
   * - t4 with a 2.16 um west strip (whole flow)
     - 386.856 x 367.200 um, 142,054 um2
     - as t4
     - 32 / 87 / -
     - 1
     - -
     - -

In t1, 42 of the 44 markers after repair stand in the band just east of the centre channel (x 200 to 220 um), where the channel's ports turn into the band and the hub's cells pack at the placement density, as in release 1.4.
A lower density over the whole band cleared most of them (t2: 9 in that window), but cost 18 ps of setup at global route on the response merge's root registers (``u_rsp_merge.root_data``), which repair could not win back.
At 0.37 the repair pass left one edge short of tracks.
The cap on the strip east of the channel (t4) lowered the count after repair from 54 to 36 and kept setup.
It needs the blockage removed before legalization, since taps under a partial blockage fail the placement check (DPL-9532, 138 taps).

With the west strip at 2.16 um the whole run's repair pass left one horizontal edge short of tracks, a two-pin net in the north centre channel stepping over the edge of ``u_slice1``, and 57 of its 68 markers stood at the south mouth of the centre channel.

Revision ECO on the trial outline
---------------------------------

``make eco-engine`` on t4's finished base routed the revision's 62 changed nets with three end-of-line faults on M2 left, at a spare NAND of the ``cfg_port`` island at the south mouth of the centre channel, between two changed nets hemmed in by held wires.
Two more detailed route calls ended with the same three faults.
The route step now releases the held signal nets within 1 um of each fault whose wiring stays on M1 to M4 (17 nets here), takes up the changed wires and routes them all once more, within the revision's layers.
A first version that released every held net near the faults (79) let two of them climb to M6, which the step's own layer check stopped.

The routed revision then missed setup by 510.8 ps on a path of the new logic, from ``u_cfg_port.hold_addr[14]`` to ``u_cfg_port.core_rdata[28]`` through seven spare gates that alternate between the two ``cfg_port`` islands:

::

   123.13  308.88 ^ spare_cfg_port_1_nand2_6/Y (NAND2x1_ASAP7_75t_R)
   106.00  414.88 v spare_cfg_port_0_nor2_2/Y (NOR2x1_ASAP7_75t_R)
   147.20  562.07 ^ spare_cfg_port_0_nand2_6/Y (NAND2x1_ASAP7_75t_R)
   268.61  830.69 v spare_cfg_port_1_nor2_7/Y (NOR2x1_ASAP7_75t_R)
   241.96 1072.65 ^ spare_cfg_port_0_nor2_7/Y (NOR2x1_ASAP7_75t_R)
   212.28 1284.93 v spare_cfg_port_1_inv_3/Y (INVx1_ASAP7_75t_R)
          -510.79   slack (VIOLATED)

The islands sit at the centroids of the unit's registers.
The cap east of the channel pushed 41 ``cfg_port`` registers into the band beside it, so the islands stood 72 um apart (Manhattan), against 39 um in release 1.4 and in t1.
The ECO takes for each gate the nearest spare to its inputs, and with the islands that far apart each alternation costs 100 to 270 ps.
So the cap was dropped and t1's placement was taken, whose islands stand 39 um apart.
The ECO's choice of spares was not changed.

The base's sign-off run on t4's layout was stopped by hand once the layout was dropped, after 25 checks had passed.

Hold repair against setup
-------------------------

t1 through the whole flow read +59.0 ps of setup and +4.1 ps of hold before the route stage's repair on extracted wires, and -0.3 ps and +8.6 ps after it.
Hold repair had padded the packet bus's inputs (``pkt_in_data[486]`` to ``u_pkt_bus.stage1_data[486]``, an HB1 and an HB3 cell, 244 ps) up to the setup edge, because the first stage is clocked 52 ps ahead of the tree's mean arrival, from which the port budgets count.
The repair on the routed database now stops a hold cell where setup would fall under 10 ps.

Final outline
-------------

The top is t1's outline and placement: 389.016 x 367.2 um (142,847 um2, 6.3% below release 1.4's 152,526 um2), with outer channels of 6.048 um, the centre channel at 11.664 um, side strips of 4.32 um, end strips of 3.24 um and the band at 75.06 um.
Its global route after repair has 54 gcell edges over the adjusted capacity and none short of tracks (``make congestion-engine``: 44 markers, 41 of them in the band just east of the centre channel).
Detailed routing was clean.
The route stage's repair on extracted wires read, at the grade:

::

   setup_ps       59.0
   hold_func_ps   4.1
   after the repair, 1075 nets routed again
   setup_ps       -0.3
   hold_func_ps   8.6
   after the setup repair, 2 nets routed again
   setup_ps       16.0
   hold_func_ps   8.6

``make demand-engine DEMAND_ARGS="--hub 185 175 215 225 --bin 20"`` reads the final global route's guides, with the hub box moved with the centre channel.
The busiest band column is 2.8 um east of the centre channel and uses 1,888 of its 2,576 free M4 and M6 tracks (73.3%, release 1.4: 1,752 of 2,566, 68.3%):

::

   BUSIEST M4 x 204.91 DEMAND 1221 CUT 1044 FREE 1568 H50 117.2 H55 106.5 H60 97.6 H65 90.1
   BUSIEST M6 x 206.06 DEMAND 721 CUT 639 FREE 1008 H50 107.6 H55 97.8 H60 89.7 H65 82.8
   BUSIEST M4+M6 x 203.21 DEMAND 1888 CUT 1670 FREE 2576 H50 110.3 H55 100.3 H60 91.9 H65 84.8

The redirects take 641 of those tracks (589), the packet bus 397 (400), the requests 377 (306) and the table data 307 (280): the same nets, drawn closer together by the narrower outer channels.
The router closed this column with no edge short of tracks, so the band at 75.06 um runs at 73.3% of its free tracks, the highest use that any top of this project has routed.

The revision ECO on it used 36 spares and changed 67 nets (release 1.4: 33 and 62), routed clean in one call with every changed net within M5, and read +14.6 ps of setup and +8.6 ps of hold at the grade.
``signoff run signoff/lpm_engine-eco.toml --only frozen,lock`` passed the frozen check (17 of 17 items) before the outline was committed.

Hold cells of the top by cause, counted by ``scripts/hold_causes.py`` on the final DEFs (cells inserted by hold repair, and in brackets the buffers that it resized into delay cells):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 cells / pairs
     - Release 1.5 cells / pairs
   * - packet bus inputs
     - 1,646 (128) / 1,646 (128)
     - 1,291 (17) / 1,291 (17)
   * - crossbar D from the request ports
     - 783 / 963
     - 750 / 920
   * - crossbar register paths
     - 184 / 184
     - 362 / 362
   * - redirect register paths
     - 600 / 600
     - 541 / 541
   * - scan shift
     - 885 / 905
     - 865 / 875
   * - others
     - 276 / 425
     - 275 / 428
   * - total
     - 4,374 (128), 262.5 um2
     - 4,084 (17), 255.4 um2

The packet bus's inputs lost 355 cells although its first stage stays a quarter of the die width from the pins.
The crossbar's register paths gained 178.
No padding was cut by hand.

SLVT cells (``make check-slvt`` and ``scripts/cells_by_unit.py`` on the final netlists):

.. list-table::
   :header-rows: 1

   * - Level or unit
     - Release 1.4
     - Release 1.5
   * - ``lpm_engine``
     - 1,650 of 38,023 (4.3%)
     - 1,360 of 37,262 (3.6%)
   * - the top's own glue
     - 500 of 1,287 (38.9%)
     - 370 of 1,303 (28.4%)
   * - ``u_pkt_bus``
     - 532 (7.7%)
     - 533 (8.2%)
   * - ``u_rsp_merge``
     - 189 (4.6%)
     - 221 (5.3%)
   * - ``u_drain``
     - 6 (6.3%)
     - 21 (22.6%)
   * - ``lpm_slice``
     - 814 of 19,460 (4.2%)
     - 374 of 19,444 (1.9%)

The top's glue still holds more SLVT than the plan's 25% a unit, within the level's 25%.

Record runs
-----------

The final build's figures were recorded with whole sign-off runs and ``--record``, scheduled by memory as runs/README.rst now describes: the base top alone, the slice's two runs with four cores each into folders of their own after the top's first 15 minutes, five minutes apart, then the revision at 1.125 GHz and at the grade, each alone.
Every run gave SIGNOFF PASS, and no run was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_slice``
     - ``lpm_engine``
     - ``lpm_engine-eco``
     - ``lpm_slice-1200mhz``
     - ``lpm_engine-eco-1200mhz``
     - release 1.4, same order
   * - setup at SS
     - +87.0 ps
     - +81.7 ps
     - +82.0 ps
     - +31.5 ps
     - +26.5 ps
     - +84.0, +98.6, +99.7, +28.5, +44.2 ps
   * - hold at FF
     - +8.1 ps
     - +7.7 ps
     - +7.7 ps
     - +8.1 ps
     - +7.7 ps
     - +8.2, +5.1, +4.9, +8.2, +4.9 ps
   * - power
     - 14.39 mW
     - 139.31 mW (own cells 24.18 mW)
     - 139.31 mW
     - 15.40 mW
     - 148.79 mW (own cells 25.63 mW)
     - 14.40, 139.71, 139.71, 15.40, 149.24 mW
   * - static IR, VDD and VSS
     - 1.51 and 1.68 mV
     - 4.74 and 4.87 mV
     - the same
     - 1.61 and 1.79 mV
     - 5.06 and 5.19 mV
     - 1.46 and 1.55; 5.97 and 5.22; the same; 1.56 and 1.66; 6.38 and 5.59 mV
   * - worst IR hot spot at 1.25 times the power
     -
     - 7.85 mV (``u_slice2``, VSS)
     - the same
     -
     - 8.37 mV (``u_slice2``, VSS)
     - 9.23 and 9.92 mV
   * - die area
     - 12,553.4 um2
     - 142,846.7 um2
     - the same
     - the same
     - the same
     - 12,796.6 and 152,526 um2

The top's worst setup path is now a packet bus input into the first stage (``pkt_in_data[4]`` to ``u_pkt_bus.stage1_data[4]``, +81.7 ps at 1.125 GHz), through a hold cell whose output wire has a slew of 187 ps, since hold repair pads these inputs, and no longer ``rsp1_ready`` into the merge root.
Setup fell by 16.9 ps at the base and 17.7 ps in the revision at the grade against release 1.4, a stated cost of the narrower die, and hold rose by 2.6 ps.
The slice's drop rose by 0.05 and 0.13 mV with its smaller core.
``make check-parts`` passed level power for the three tops and every hot spot at the grade.
At the workload window (``make power-workload-slice`` and ``-engine``) the own cells draw 6.49 mW in the slice and 19.29 mW in the top at 1.125 GHz, 6.92 and 20.53 mW at the grade (release 1.4: 6.50, 19.58, 6.93 and 20.84 mW).
