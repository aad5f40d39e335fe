Top global route: the overflow left after the pin placement
===========================================================

After the pin placement of 0933440, the top's global route ended with 6 congestion markers in its first pass and 11 after the repair pass, each with congestion 1.
Detailed routing was clean, and the finish stage read +44.8 ps of setup and +9.3 ps of hold.
We looked for the cause of each group of markers and tried two fixes.
Neither cleared the overflow, so the flow is unchanged.

Every trial ran the place and tree stages from the standing ``3_pdn.odb``, then the route stage's two global routes and its repair, with the first report kept apart.
Detailed routing was left out.
The standing flow, run the same way, gave the same markers and the same count of edges with more wires than free tracks as ``make gds-engine``.

Causes
------

- The markers at the band's edges at x = 200.07 um lie on the gcell that the north-east corner of u_slice5 (and of u_slice1 at the top edge) half covers, so it keeps 6 horizontal and 10 vertical tracks.
  Its wires are slice pins at x = 193 to 198 um, which run east along the slice edge to buffers near the channel's west side (x = 201.3 to 201.9 um, y = 83 to 141 um), and three ``u_tbl_fanout5.hub_tbl_rdata`` flops that global placement put in the channel's mouth (x = 205 to 210 um), fed from slice pins at x = 174 to 178 um.
- The markers at x = 256.5 um, and the one at x = 54.7 um, are the clock leaf nets into the slices' ``core_clk`` pins (``clknet_leaf_4``, ``clknet_leaf_5`` and ``clknet_leaf_1``), each a two-pin net from a leaf buffer about 20 um away.
  The tree builder gives the nets into blocks its double-spacing rule (``CTS_NDR_0``), since the slices cover most of the core, and the pin's gcell under the M7 supply pair has 2 vertical tracks, where such a wire takes 3.
- The other markers (x = 98.0, 119.7, 189.8, 195.5, 211.5 and 222.3 um, and the hub at (222 to 233, 171 to 176) um) stand on gcell columns that the M5 straps and their via stacks cross, with 12 to 22 horizontal tracks and one wire over.
  Around the hub, the cells stand at 55 to 66% in 5 um bins, around an empty area of about 50 x 25 um at x = 195 to 250 um, y = 172 to 197 um.
  The hub markers appear only after the repair pass, which added 1,058 hold buffers.

Trials
------

- Default rule on the net into each slice's ``core_clk`` (``setNonDefaultRule NULL`` after the tree).
  The markers at the slices' clock pins went, as expected, but 35 markers stood after the first pass and 44 after the repair, along the band's edges and the centre channel.
  The tree stage was identical, with the same hold buffers, so only the router saw the change.
- Placement blockages for global placement only: 30% density in the 3.24 um of the band along both edges, and soft blockages over the last 4.32 um of the centre channel at both mouths.
  They were removed before legalization, because the taps and end caps under a partial blockage fail the placement check (DPL-9532).
  This gave 31 and 37 markers, and 34 and 34 with the default rule added.
  The markers moved to the channel's east side (x = 211.5 um) and to the west side of the first packet bus stage (x = 99.2 to 99.8 um).

To see how much of the count is chance, we ran the standing flow and the default-rule trial with seed 2 for global placement.
The standing flow gave 12 and 8 markers, and the trial 40 and 42.
So the trial's higher count is not chance, but we have not found why 8 short clock nets change about 30 markers elsewhere.
Note that no trial ended with an edge that had more wires than free tracks, so its markers are over the adjusted capacity with free tracks left, while the standing flow has 1 and 2 edges with more wires than free tracks.
Nothing was taken through the finish stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers, first pass
     - Markers, after repair
     - Edges over free tracks, first / after
     - Setup at global route
     - Hold at global route
   * - standing flow
     - 6
     - 11
     - 1 / 2
     - +5.6 ps
     - +5.8 ps
   * - standing flow, seed 2
     - 12
     - 8
     - 1 / 1
     - -34.4 ps
     - +7.3 ps
   * - default rule into the slices
     - 35
     - 44
     - 0 / 0
     - +7.3 ps
     - +5.7 ps
   * - same, seed 2
     - 40
     - 42
     - 0 / 0
     - -41.3 ps
     - +5.3 ps
   * - band edge and mouth blockages
     - 31
     - 37
     - 0 / 0
     - +14.4 ps
     - +4.7 ps
   * - blockages and default rule
     - 34
     - 34
     - 0 / 0
     - +4.7 ps
     - +7.3 ps

Global-route slack comes before the ECO stage's repair and before extraction.
For the standing flow, the finish stage read +44.8 ps and +9.3 ps.

From the standing flow's report after the repair pass:

::

   Horizontal congestion   capacity:6  usage:7   (200.0700, 147.0600) - (200.6400, 147.6300)
   Vertical congestion     capacity:2  usage:3   (256.5000, 147.0600) - (257.0700, 147.6300)   clknet_leaf_4_core_clk
   Horizontal congestion   capacity:21 usage:22  (233.1300, 175.5600) - (233.7000, 176.1300)

Not done
--------

- Cell padding in the hub and a change to the band's pins or to the M7 pair were not tried.
- Trials ran to global route only, and no trial reached the finish stage.
- Sign-off ran on the standing layout, not on a trial, with placement, routing, slack, electrical, clocks and lvs only.
  All six passed (setup +40.5 ps, hold +8.9 ps), and drc and the other groups were not run.
