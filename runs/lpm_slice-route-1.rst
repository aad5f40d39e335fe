Slice detailed route: spacing at the macros
===========================================

The first detailed route of the slice ended with six violations that the router could not clear.
Global routing had passed with 2 gcell edges over their adjusted capacity and free tracks on both.

::

   violation type: Metal Spacing
       srcs: inst:u_desc_sram.u_sram inst:u_result_sram.u_sram
       bbox = (41.5160, 1.1040) - (41.5260, 7.1040) on Layer M1   (also M2, M3, M4)
   violation type: Metal Spacing
       srcs: net:_04883_ inst:g_bank\[0\].u_sram.u_sram
       bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4
   violation type: Metal Spacing
       srcs: net:_05011_ inst:g_bank\[2\].u_sram.u_sram
       bbox = (71.6040, 43.1040) - (71.6280, 43.1520) on Layer M4

Both causes are in the floorplan.

- The result bank (8.36 um wide) and the descriptor bank stood back to back, the second snapped up to the 0.054 um site grid. That left their full-height obstructions 0.01 um apart on M1 to M4.
- The upper node bank of each column abutted the lower one. The M4 stub into the upper bank's lowest pin (0.048 um above its edge) then ran 0.048 um from the lower bank's obstruction.

The floorplan now keeps 0.2 um between the result and descriptor banks and five M4 tracks (0.24 um) between the banks of a column.
Neither gap takes a row or a tap, and the floorplan checks still pass (utilization, keep-outs, pin sides, chains).

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup at global route
     - Hold at global route
   * - abutted macros
     - 6
     - +24.7 ps
     - +8.8 ps
   * - gaps at the macros
     - 0
     - +11.4 ps
     - +8.6 ps

The setup figures differ by the new placement that the moved macros start, not by the gaps themselves.
