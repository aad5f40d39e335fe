Half-depth slice outline
========================

The half-depth slice (``lpm_slice_n512``) is the base slice with four ``fakeram7_128x64`` node banks (16.72 x 21.6 um), sized from its own placed area as the specification's section Half-depth part derives it.
Both runs below went from synthesis through ``make finish-slice-n512`` at 888.8 ps with four threads, in build/lpm_slice_n512.

What was run
------------

- Synthesis at 888.8 ps gave 16,404 cells, 4,794 flip-flops and 532 SLVT cells (3.2%), with 4 ``fakeram7_128x64``, 1 ``fakeram7_256x32`` and 1 ``fakeram7_64x28``.
- The floorplan's core width is fixed by the row of banks and channels at the south edge, 76.07 um of the core's 76.896 um.
- A first core of 76.896 x 124.2 um was placed, and ``make check-floorplan-slice-n512`` read 52.66% without spares and 52.91% with them.
  The placed area without spares is 0.5266 x 9,550.5 = 5,029 um2, so 53% needs 9,488 um2 of core, which is 123.39 um of height (457 rows).
- The second core, 76.896 x 123.39 um (die 79.056 x 125.55 um, 9,925.5 um2), placed at 52.97% without spares and 53.22% with them, and was taken through the whole flow.
  The floorplan check's spare and chain items could not run on it at the time, since the check knew only the base's block names. They are the project checks' work for this part.

The first pass through the power grid stopped with both rails cut into pieces at the six SRAMs (``PSM-0069``).
The macro grid had been given the SDC's variable ``srams``, which the slice's constraints set to a list of Liberty cells, so the grid found no macro instance (``PDN-1051 No instances found for grid (srams)``).
The grid now names the three masters from the setup's own node-bank name.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (second core)
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement
     - +36.2
     - -
     - 5,049 um2 with spares, global route 1 edge over adjusted capacity, none short of tracks
   * - tree
     - +10.1
     - +6.0
     - 423 hold cells in function mode, none in shift mode
   * - route
     - +27.0
     - +9.0
     - router DRC 0
   * - finish (flow's own timing at SS and FF)
     - +30.2
     - +9.8
     - 881 delay cells in the final layout (57.28 um2), 203 of them buffers resized by the repair

Sign-off of the physical checks alone (``signoff run signoff/lpm_slice-n512.toml --only`` lock, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals) passed all 21 that apply, with setup +37.9 ps and hold +8.8 ps at 888.8 ps and a die of 9,925.5 um2 against the part's ceiling of 10,500 um2:

::

  figures: synth_cells=16404 die_area_um2=9925.5 core_area_um2=9488.2 cell_area_um2=3222.7 wire_length_um=1.9358e+05
           period_ns=0.8888 setup_slack_ns=0.037907 hold_slack_ns=0.008777 timed_endpoints=20588
  SIGNOFF PARTIAL lpm_slice-n512 (not signed off): 21 passed; not applicable: antenna; not run: design, bench,
           coverage, mutants, gatesim, frozen, power, ir, rebuilt, levels, faults, record

Power, IR and the bench checks were left out, because the bench was being changed for this part at the time.
The setup margin is smaller than the base slice's +87.0 ps at 888.8 ps, because the base closes at the 1.2 GHz grade's period and this part at its own.
