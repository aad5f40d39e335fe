Area measurement of release 1.4's layout
=========================================

We measured the finished layout of release 1.4 (the build of c60dcaf) to find how much band, channel and slice area its wiring and cells use, as a base for smaller outlines.
Nothing was rebuilt: the scripts below read the release databases and DEFs read-only, and wrote their results to a scratch folder.

- The band's routing demand is read from the global route guides that ``6_route.odb`` holds (40,014 nets, 795,002 guides), which are those of the second ``global_route`` of ``flow/lpm_engine/route.tcl``.
  The route was not run again.
- Free tracks are the layer's preferred tracks in each 0.57 um gcell, less those that a supply strap of the same layer blocks (the track's wire plus spacing touching the strap), read from the database's special wires.
  They are taken before the router's 25% layer adjustment, so the router itself plans with about three quarters of them.
- A net counts once in every gcell of a layer that its guides cover.
  The tracks a column uses are the nets summed over the band's 131 gcell rows. We also give the nets that cross the column's east edge, which leaves out guides that only land a via there.

What was run
------------

The place-and-route tool ran as make's ``$(PNR)`` with ``THREADS_PNR=4``, one run at a time, from the worktree with ``build`` linked to the scratch folder and ``R=/var/cache/fujara-rel6-build``.
``LEFS`` stands for ``--lef`` with each of the kit's three cell LEFs, the three SRAM LEFs and ``$R/lpm_slice/views/lpm_slice.lef``.

::

   ROUTE_DB=$R/lpm_engine/6_route.odb GUIDES_OUT=build/engine_guides.txt $(PNR) scripts/route_guides.tcl
   python3 -B scripts/route_demand.py --guides build/engine_guides.txt --def $R/lpm_engine/6_route.def $LEFS [--bin 20]
   python3 -B scripts/congestion_map.py $R/lpm_engine/reports/route_congestion.rpt --die 412.344 369.9
   python3 -B scripts/density_map.py --def $R/lpm_engine/7_finish.def $LEFS --csv build/band_density.csv
   python3 -B scripts/count_hold_cells.py --def $R/lpm_engine/7_finish.def --lef (the three cell LEFs)
   python3 -B scripts/hold_causes.py --def $R/lpm_engine/7_finish.def $LEFS --expect 4374
   python3 -B scripts/cells_by_unit.py $R/lpm_engine/7_finish.v --top lpm_engine --fold --liberty (TT cell libraries) \
     $R/lib/fakeram*.lib $R/lpm_slice/views/lpm_slice_typical.lib --counter scripts/count_cells.py --shared-detail 15
   python3 -B scripts/check_slvt.py --netlist lpm_engine=$R/lpm_engine/7_finish.v --netlist lpm_slice=$R/lpm_slice/7_finish.v
   BLOCK=lpm_engine BUILD=build/sta CORE_PERIOD_PS=833.3 SLICE_VIEW_DIR=$R/lpm_slice/views \
     STAGE_DB=$R/lpm_engine/7_finish.odb SPEF=$R/lpm_engine/7_finish.spef SLACK_OUT=build/slvt_slack.txt \
     CELL_PATTERN='*_SL' $(PNR) scripts/cell_slack.tcl
   python3 -B scripts/slvt_causes.py --slack build/slvt_slack.txt --def $R/lpm_engine/7_finish.def --period 833.3
   python3 -B scripts/slice_area.py --def place=$R/lpm_slice/4_place.def --def finish=$R/lpm_slice/7_finish.def $LEFS

``build/lib`` links to ``$R/lib`` for the SRAMs' run-time Liberty, which ``flow/setup.tcl`` reads.

Band demand
-----------

The busiest column of the band is at x 218.6 um, 6.5 um east of the centre channel and inside the hub box.

.. list-table::
   :header-rows: 1

   * - Layers
     - Tracks used over the band
     - Nets crossing
     - Free tracks in 74.67 um
     - Use
     - Band at 50%
     - 55%
     - 60%
     - 65%
   * - M4
     - 1,101
     - 953
     - 1,555 (20.8 per um)
     - 70.8%
     - 105.7 um
     - 96.1 um
     - 88.1 um
     - 81.3 um
   * - M6
     - 681
     - 595
     - 1,011 (13.5 per um)
     - 67.4%
     - 100.6 um
     - 91.4 um
     - 83.8 um
     - 77.4 um
   * - M4 and M6
     - 1,752
     - 1,537
     - 2,566
     - 68.3%
     - 102.0 um
     - 92.7 um
     - 85.0 um
     - 78.4 um

The band is 75.06 um today, so at the measured demand it runs at about 68% of its free horizontal tracks.
The M6 straps take 156 of the 1,167 M6 tracks of a band column (13%), and M4 has no straps in the band.
As a check against the detailed routes of ``6_route.def``, 908 nets cross the busiest column on M4 and 641 on M6 (the guides give 953 and 595), 1,549 against 1,537 for both layers.

The next table gives the busiest gcell column of each 20 um bin (``--bin 20``), and the script's output holds the full 5 um table.
Peak is the nets in the column's busiest gcell. A band gcell has 12 free M4 tracks and 9 free M6 tracks, fewer under a strap.

.. list-table::
   :header-rows: 1

   * - x (um)
     - M4 peak
     - M4 used
     - M4 use
     - M6 peak
     - M6 used
     - M6 use
   * - 1 to 21
     - 5
     - 312
     - 20%
     - 4
     - 255
     - 25%
   * - 21 to 41
     - 10
     - 407
     - 26%
     - 7
     - 314
     - 31%
   * - 41 to 61
     - 9
     - 492
     - 32%
     - 7
     - 336
     - 33%
   * - 61 to 81
     - 11
     - 795
     - 51%
     - 7
     - 459
     - 45%
   * - 81 to 101
     - 12
     - 1,072
     - 69%
     - 8
     - 613
     - 61%
   * - 101 to 121
     - 11
     - 998
     - 64%
     - 7
     - 548
     - 54%
   * - 121 to 141
     - 12
     - 814
     - 52%
     - 8
     - 511
     - 51%
   * - 141 to 161
     - 12
     - 892
     - 57%
     - 8
     - 546
     - 54%
   * - 161 to 181
     - 12
     - 883
     - 57%
     - 8
     - 545
     - 54%
   * - 181 to 201
     - 13
     - 1,046
     - 67%
     - 8
     - 647
     - 64%
   * - 201 to 221
     - 13
     - 1,101
     - 71%
     - 9
     - 681
     - 67%
   * - 221 to 241
     - 13
     - 1,100
     - 71%
     - 8
     - 677
     - 67%
   * - 241 to 261
     - 11
     - 1,007
     - 65%
     - 8
     - 606
     - 60%
   * - 261 to 281
     - 12
     - 906
     - 58%
     - 8
     - 555
     - 55%
   * - 281 to 301
     - 13
     - 735
     - 47%
     - 7
     - 453
     - 45%
   * - 301 to 321
     - 12
     - 908
     - 58%
     - 7
     - 458
     - 45%
   * - 321 to 341
     - 10
     - 648
     - 42%
     - 7
     - 397
     - 39%
   * - 341 to 361
     - 6
     - 519
     - 33%
     - 5
     - 332
     - 33%
   * - 361 to 381
     - 7
     - 428
     - 28%
     - 5
     - 263
     - 26%
   * - 381 to 401
     - 10
     - 381
     - 25%
     - 5
     - 205
     - 20%
   * - 401 to 411
     - 5
     - 302
     - 19%
     - 5
     - 180
     - 18%

Demand peaks twice: across the centre from x 181 to 261 um, and at the west channel's mouth and the packet bus's first stage (x 81 to 121 um).
A peak of 13 against 12 free tracks means a net only lands a via in that gcell.
At the busiest column the redirects take 589 of the 1,752 tracks, the packet bus 400, the requests 306, the table data 280, the responses 78, the clock 42 and the scan chains 29.

Hub, mouths and channels
------------------------

The hub is the box that the congestion map and earlier records use, x 195 to 225 um and y 175 to 225 um.
It spans the mouths of both centre channels.
A mouth is a channel's width and 10 um of the band next to it.
Horizontal figures are the busiest column's nets summed over the region's height, and vertical ones the busiest row's nets summed over its width, each against the free tracks on that line.

.. list-table::
   :header-rows: 1

   * - Region
     - M4
     - M6
     - M5
     - M7
     - Nets
   * - hub
     - 721 of 1,045
     - 451 of 688
     - 278 of 588
     - 167 of 412
     - 3,128
   * - mouth north 0/1
     - 147 of 201
     - 94 of 137
     - 46 of 236
     - 27 of 167
     - 421
   * - mouth north 1/2
     - 153 of 201
     - 105 of 137
     - 148 of 224
     - 105 of 158
     - 692
   * - mouth north 2/3
     - 153 of 201
     - 90 of 137
     - 28 of 224
     - 14 of 158
     - 338
   * - mouth south 4/5
     - 162 of 202
     - 103 of 139
     - 65 of 236
     - 45 of 167
     - 496
   * - mouth south 5/6
     - 153 of 202
     - 100 of 139
     - 140 of 224
     - 93 of 158
     - 705
   * - mouth south 6/7
     - 157 of 202
     - 96 of 139
     - 50 of 224
     - 36 of 158
     - 388
   * - channel north 0/1
     - 32 of 2,981
     - 16 of 2,229
     - 32 of 236
     - 19 of 167
     - 72
   * - channel north 1/2
     - 377 of 2,981
     - 149 of 1,911
     - 149 of 224
     - 102 of 158
     - 1,439
   * - channel north 2/3
     - 22 of 2,981
     - 16 of 2,229
     - 29 of 224
     - 14 of 158
     - 39
   * - channel south 4/5
     - 117 of 2,981
     - 65 of 2,236
     - 56 of 236
     - 45 of 167
     - 248
   * - channel south 5/6
     - 330 of 2,981
     - 131 of 1,917
     - 142 of 224
     - 94 of 158
     - 1,254
   * - channel south 6/7
     - 143 of 2,981
     - 72 of 2,236
     - 49 of 224
     - 38 of 158
     - 216

Only the two centre channels carry real vertical demand, 59 to 66% of their free M5 and M7 tracks on the busiest row.
The outer channels use under 30%: scan chains in the south row, redirects and requests in the north row.

Classes of the busiest vertical row (M5 and M7 together) in each region:

.. list-table::
   :header-rows: 1

   * - Region
     - Scan
     - Table data
     - Clock
     - Packet bus
     - Requests
     - Responses
     - Redirects
     - Other
   * - hub
     - 39
     - 46
     - 13
     - 13
     - 229
     - 45
     - 51
     - 9
   * - mouth north 1/2
     - 12
     - 6
     - 11
     - 0
     - 159
     - 56
     - 1
     - 8
   * - mouth south 5/6
     - 84
     - 113
     - 6
     - 2
     - 11
     - 7
     - 2
     - 8
   * - channel north 0/1
     - 2
     - 15
     - 2
     - 0
     - 0
     - 0
     - 32
     - 0
   * - channel north 1/2
     - 11
     - 5
     - 13
     - 0
     - 156
     - 56
     - 1
     - 9
   * - channel north 2/3
     - 0
     - 2
     - 0
     - 0
     - 39
     - 0
     - 2
     - 0
   * - channel south 4/5
     - 56
     - 17
     - 1
     - 0
     - 9
     - 0
     - 16
     - 2
   * - channel south 5/6
     - 92
     - 107
     - 8
     - 2
     - 9
     - 7
     - 3
     - 8
   * - channel south 6/7
     - 49
     - 6
     - 0
     - 1
     - 12
     - 0
     - 19
     - 0

The north centre channel carries the request and response ports down from the north edge, and the south one the register port's table data and the scan chains up from the south edge.
"Other" here is MBIST and TAP, resets and spares.

Net classes, taken in this order (``net_classes`` in ``scripts/layout_files.py``):

- Nets of clock use in the DEF are clock (746 nets).
- A net that reaches a slice pin takes the pin's class: ``scan_*``, ``scan_en`` and ``test_mode`` are scan, ``tbl_*`` table data, ``bist_*`` MBIST and TAP, ``req_*`` requests, ``rsp0_*`` and ``rsp1_*`` responses, ``rdo_*`` and ``rdi_*`` redirects, ``core_clk`` clock and ``core_rst_n`` resets.
- A net that reaches a top port takes its class likewise: ``pkt_*`` packet bus, ``req*`` requests, ``rsp*`` responses, ``cfg_*`` table data, TAP pins MBIST and TAP.
- A net whose loads are only scan-in and scan-enable pins is scan.
- A net takes the unit in its driver's name, then in its loads' names: ``u_pkt_bus`` packet bus, ``u_req_xbar`` requests, ``u_redirect`` redirects, ``u_rsp_merge`` responses, ``u_tbl_fanout*`` and ``u_cfg_port`` table data, ``u_tap`` and ``u_mbist_seq`` MBIST and TAP.
- What is left takes the commonest class of the nets on the same cells, first through buffers, inverters and delay cells only (10,925 nets), then through any cell without passing on clock, scan or reset (2,870).

97 nets end as other, nearly all of ``u_drain``.

Congestion markers
------------------

The final global route left 15 markers, 8 of them in the hub window.
12 of the 15 lie on the edges of the centre channels (x 200.4 to 212.3 um) where they meet the band.

::

   H        211.8    214.6       22     23    21
   H        211.8    216.9       20     21    19
   V        212.3    222.0        7      7     7
   H        233.4    151.3       19     20    18
   MARKERS 15 WINDOW 8

Cell density
------------

Cells by region of ``7_finish.def``, fill and decap left out, taps and spares in.
Each cell belongs to the first region that holds its centre, in the order of the table. The hub is cut at the band's top edge.
Density is cell area over the region's area off the slices.
Hold cells are the inserted ``hold<N>`` cells and the buffers that hold repair resized into delay cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells
     - Cell area (um2)
     - Density
     - Hold cells (um2)
     - SLVT cells (um2)
   * - channel north 0/1
     - 1,669.1
     - 1,107
     - 40.3
     - 2.4%
     - 0
     - 0
   * - channel north 1/2
     - 1,669.1
     - 3,738
     - 421.5
     - 25.3%
     - 748 (47.6)
     - 105 (12.8)
   * - channel north 2/3
     - 1,669.1
     - 1,065
     - 31.1
     - 1.9%
     - 0
     - 0
   * - channel south 4/5
     - 1,669.1
     - 1,276
     - 54.9
     - 3.3%
     - 2 (0.1)
     - 94 (8.8)
   * - channel south 5/6
     - 1,669.1
     - 2,938
     - 326.2
     - 19.5%
     - 28 (1.6)
     - 144 (15.7)
   * - channel south 6/7
     - 1,669.1
     - 1,229
     - 47.0
     - 2.8%
     - 0
     - 94 (9.1)
   * - packet stage 1 strip (x 99.1 to 107.1)
     - 599.9
     - 2,599
     - 321.2
     - 53.6%
     - 1,628 (96.2)
     - 4 (0.3)
   * - packet stage 2 strip (x 305.3 to 313.3)
     - 599.9
     - 599
     - 192.2
     - 32.0%
     - 74 (4.4)
     - 3 (0.3)
   * - hub
     - 1,421.6
     - 3,534
     - 587.4
     - 41.3%
     - 219 (13.0)
     - 170 (19.0)
   * - band, rest
     - 26,853.8
     - 27,797
     - 4,155.9
     - 15.5%
     - 1,715 (102.1)
     - 802 (69.4)
   * - side strips
     - 6,434.0
     - 5,051
     - 158.0
     - 2.5%
     - 0
     - 111 (9.9)
   * - end strips
     - 2,544.6
     - 758
     - 49.4
     - 1.9%
     - 88 (5.4)
     - 123 (10.8)
   * - total
     -
     - 51,691
     - 6,385.3
     -
     - 4,502 (270.6)
     - 1,650 (156.2)

Each channel holds 1,060 taps (30.9 um2), so an empty channel still reads about 2%.
On the 10 x 5 um map of the band, the fullest bin is x 241 to 251 um and y 177.4 to 182.4 um at 53.9%.
From x 71 to 281 um the bins along the band's north and south edges are mostly 30 to 50% full.
The band's middle is thin: most bins from x 111 to 151 um between y 162 and 202 um, and from x 151 to 191 um between y 152 and 172 um, are under 15%.
East of x 321 um the bins are under 10%, except for a column at x 381 to 391 um that reaches 41%.
The north centre channel is 22 to 50% full over the 90 um nearest the band, and the south one 10 to 45% over 75 um.
The whole map is in ``build/band_density.csv`` and in the script's output.

Hold cells by cause
-------------------

``count_hold_cells.py`` counts 4,374 inserted cells, 262.53 um2 (3,968 HB1, 315 HB2, 26 HB3, 39 BUFx4 and 26 BUFx2), and 128 buffers resized into delay cells, 8.05 um2.
We traced each cell forward through logic to the register inputs it reaches, and back to the registers, slice pins and ports that drive it.
A pair is one cell and one such endpoint, and a cell is counted under the commonest class of its pairs.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Pairs
     - Endpoints
   * - packet bus inputs (``u_pkt_bus`` D from ``pkt_in_*``)
     - 1,646 and 128 resized
     - 1,646 and 128
     - 513
   * - crossbar D from the request ports
     - 783
     - 963
     - 378
   * - crossbar D from registers and slice pins only
     - 184
     - 184
     - 98
   * - redirect D (registers and slice ``rdo_*`` pins)
     - 600
     - 600
     - 455
   * - scan shift (SI pins)
     - 885
     - 905
     - 619
   * - others (``u_rsp_merge`` 316, ``u_tbl_fanout*`` 86, ``u_mbist_seq`` 19 and ``u_drain`` 4 pairs on D)
     - 276
     - 425
     - 226
   * - total
     - 4,374 and 128 resized
     - 4,723 and 128
     -

We could not reproduce the earlier figures of 1,728, 773 and 594 pairs, whose rules the repository does not hold.
On our rules the packet bus inputs have 1,774 pairs with the resized cells, and the crossbar has 1,147 pairs on its D pins, of which 184 start only at registers.
The redirect path has 600.
By place, 1,628 inserted cells stand in the packet bus's first-stage strip and 748 in the north centre channel.
Most of the strip's cells pad the packet bus inputs, and most of the channel's pad the crossbar's paths from the request ports.

SLVT cells
----------

``check_slvt.py`` passes both levels: the top has 1,650 SLVT of 38,023 cells (4.3%), the slice 814 of 19,460 (4.2%).
By unit, from ``cells_by_unit.py``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - Share
   * - ``u_req_xbar``
     - 9,479
     - 137
     - 1.4%
   * - ``u_redirect``
     - 9,248
     - 229
     - 2.5%
   * - ``u_pkt_bus``
     - 6,939
     - 532
     - 7.7%
   * - ``u_rsp_merge``
     - 4,117
     - 189
     - 4.6%
   * - ``u_tbl_fanout*``
     - 3,599
     - 11
     - 0.3%
   * - ``u_cfg_port``
     - 1,924
     - 8
     - 0.4%
   * - ``u_mbist_seq``, ``u_tap``, ``u_drain``
     - 839
     - 15
     - 1.8%
   * - reset synchronizers and spares
     - 61
     - 0
     - 0%
   * - shared between units
     - 530
     - 29
     - 5.5%
   * - the top's own glue
     - 1,287
     - 500
     - 38.9%

By the step that made them, with the worst setup slack at their outputs on the final database and its extraction:

.. list-table::
   :header-rows: 1

   * - Made by
     - Cells
     - Under 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - Over 200 ps
   * - repair buffers (``rebuffer<N>`` and the like)
     - 1,008
     - 2
     - 36
     - 834
     - 136
   * - logic with synthesis names
     - 438
     - 2
     - 48
     - 356
     - 32
   * - port buffers
     - 203
     - 0
     - 6
     - 169
     - 28
   * - clock tree buffers
     - 1
     - 0
     - 0
     - 0
     - 1
   * - hold cells
     - 0
     -
     -
     -
     -

Three fifths of the SLVT cells are setup repair's buffers, and none of the 1,650 now sits on a path with less than 25 ps of setup slack.
The flow's logs do not record which step set a cell's threshold, so the slack is what the paths have now, not what made the swap.

Slice area
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - 4_place cells
     - um2
     - 7_finish cells
     - um2
   * - SRAMs
     - 6
     - 3,247.9
     - 6
     - 3,247.9
   * - flops with scan
     - 4,790
     - 1,746.7
     - 4,790
     - 1,746.7
   * - logic
     - 11,325
     - 1,166.8
     - 11,278
     - 1,165.0
   * - repair buffers (``rebuffer``, ``remap`` and the like)
     - 1,516
     - 121.8
     - 1,438
     - 117.3
   * - clock tree buffers
     - 0
     - 0
     - 296
     - 62.2
   * - hold cells
     - 0
     - 0
     - 856
     - 57.9
   * - taps
     - 1,899
     - 55.4
     - 1,899
     - 55.4
   * - port buffers
     - 605
     - 44.3
     - 494
     - 36.2
   * - spares
     - 255
     - 23.5
     - 255
     - 23.5
   * - clock gates
     - 53
     - 13.9
     - 53
     - 13.9
   * - cells and SRAMs without spares
     -
     - 6,396.8 (52.01%)
     -
     - 6,502.3 (52.87%)
   * - with spares
     -
     - 6,420.3 (52.20%)
     -
     - 6,525.9 (53.06%)

The core is 12,299.0 um2. The placed figure matches the specification's 6,396.7 um2, since both round 52.01% of the core.
The finished slice carries 105.5 um2 more than the placed one, the clock tree and hold cells less the buffers removed after placement.
Its fill and decap (5,578.2 um2) are left out.

Failures seen
-------------

We ran each script once on a bad input:

- ``route_guides.tcl`` on ``3_pdn.odb`` stopped with "has no gcell grid".
- ``route_demand.py`` on a guides file cut to 1,000 lines stopped with "has no END line, so it was cut short".
- ``density_map.py`` on a DEF that does not exist stopped with "cannot read".
- ``hold_causes.py`` on ``4_place.def`` stopped with "no hold cells".
- ``slvt_causes.py`` on a slack table cut to 500 lines stopped with "1650 SLVT cells in ... 499 in ...".
- ``cell_slack.tcl`` with a SPEF that does not exist stopped with "no file at".

``slice_area.py`` on the slice's ``7_finish.def`` cut at 30 MB first passed, since its components were whole.
The DEF reader now requires ``END DESIGN`` at the end of the file, and the same input stops with "does not end with END DESIGN".

Not measured
------------

- The guides are those of ``6_route.odb``. The route stage's repair on extracted wires (``6_eco``) changed some nets after that, and they were not routed globally again for this.
- Free tracks do not count the router's layer adjustment, via blockage or pin access, so the percentages are against the drawn tracks.
- The pair classes are our own rules, and their figures differ from the earlier 1,728, 773 and 594 (see above).
- The slice's routing demand and its cells by region were not measured.
