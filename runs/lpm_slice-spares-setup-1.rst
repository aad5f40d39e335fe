Slice setup with and without spares: the cause of the 15 ps
=============================================================

The slice's sign-off setup slack fell from +38.5 ps (release 1.1) to +23.3 ps (release 1.2) when the spare cells went in, on paths with no spare on them.
This record reads the two layouts' worst paths side by side and names the cause.

Runs
----

Both releases' slices were rebuilt from their own commits in worktrees beside the working checkout (release 1.1 at 1c21222, release 1.2 at f37e0e4), each with ``make finish-slice`` into an empty build folder, at 888.8 ps.
Their worst setup paths by class were then read with ``scripts/path_classes.tcl`` and ``scripts/path_classes.py`` of this commit, on the placed database with estimated wires and on the final database with its extracted parasitics, at SS in function mode with each release's own SDC.
The path itself was then traced cell by cell on both final databases, with each cell's location, threshold flavour and the distance to the nearest spare.

Worst slack by class (ps, 888.8 ps)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 placed
     - 1.2 placed
     - 1.1 final
     - 1.2 final
   * - node-step decode
     - 39.0
     - 38.5
     - 37.0
     - 17.5
   * - bank arbiter
     - 39.1
     - 42.0
     - 33.7
     - 26.4
   * - result
     - 38.6
     - 40.2
     - 40.3
     - 27.2
   * - slice boundary (``rsp0_ready``)
     - 61.2
     - 61.2
     - 35.7
     - 22.6
   * - contexts
     - 41.9
     - 51.5
     - 44.6
     - 31.2
   * - descriptor
     - 37.7
     - 64.1
     - 45.5
     - 43.0

At placement the two layouts are equal within a few picoseconds in every class.
The loss arises after placement, and in the node-step decoders most.

The node-step path
------------------

The worst path of release 1.2, ``g_bank[1].u_step.node_internal[0]`` to ``rank_internal[3]``, runs through the same 19 gates in both layouts, each within 0.7 um of its place in the other, and its nearest spare lies 4.8 to 9.1 um away; no spare is on it or beside its wires.
What differs is the threshold flavour of six of its cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - After synthesis
     - 1.1 final
     - 1.2 final
   * - ``_26546_`` (FAx1)
     - LVT
     - SLVT
     - LVT
   * - ``_26675_`` (OAI22x1)
     - LVT
     - LVT
     - RVT
   * - ``_26678_`` (XNOR2)
     - RVT
     - LVT (x2)
     - RVT (x1)
   * - ``_26682_`` (NOR2x1)
     - RVT
     - LVT
     - RVT
   * - ``_26686_`` (AND2x2)
     - LVT
     - LVT
     - RVT
   * - ``_26703_`` (AND2x2)
     - LVT
     - LVT
     - RVT

In release 1.2 these cells are LVT in every database up to the tree and turn RVT in the route stage (``6_route``).
The path arrives at 932.8 ps against 871.4 ps in release 1.1, 61 ps later over the same wires.

Cause
-----

The route stage repairs setup on global-route estimates.
In release 1.1 its repair started at +11.4 ps and resized 228 cells.
In release 1.2 it started at +0.8 ps, within the slack that the repair aims to keep in hand, so the router's repair sized every cell of the design together for slack and area: it resized 4,733 cells, 3,925 of them by threshold flavour, and left the estimate at +9.7 ps.
On the node-step path it bought area and leakage with RVT cells where the global-route estimate showed room, and detailed routing's extraction then read about 20 ps less than that estimate.

The spares cost the route stage's starting point about 10 ps (+11.4 to +0.8 ps at global route): the islands beside the decoders and arbiters take bins that legalization had used, so their neighbours sit a little further apart.
The 15 ps at sign-off is that small loss multiplied by the repair's whole-design resizing, not a path through or beside a spare.

What the 1.2 GHz grade does with it
-----------------------------------

At the grade's period the same route stage starts at +27.7 ps and its finishing row trades slack for area down to +6.7 ps (769 cells resized, 605 by flavour); extraction then reads +11.7 ps in the flow and +18.3 ps at sign-off, with the node-step decoders again the worst class.
No flow setting was changed for it: the slice meets the grade with margin, and holding the router's repair to failing paths alone would add area and leakage to every cell that the repair now downsizes.
