Top IR drop: bump feed and the slices' current
===============================================

Sign-off feeds the top's grid at its bumps.
The power grid stage finds, for each of the 56 bumps (8 columns by 7 rows at 50 um, VDD and VSS alternating), the M9 strap of the bump's net under the 16 um pad, and writes one feed point a bump into ``build/lpm_engine/power_sources.toml``.
Sign-off reads its configuration before anything is built, and the CI runs it on a fresh checkout, so an include of the build file would stop every run there.
We commit a copy instead, ``signoff/lpm_engine.sources.toml``, which ``make sources-engine`` writes from the build file with a note of where it came from.
``make check-sources-engine`` fails while the two differ, and ``make signoff`` runs it before the sign-off command.
Given a copy with one point moved by 1 um, it failed as it should:

::

   build/h_topbe/bad_sources.toml differs from the grid's bumps: run make sources-engine
   make: *** [Makefile:233: check-sources-engine] Error 1

Slice power at the top
----------------------

The engine's limits give no ``macro_mw`` for ``lpm_slice``.
Sign-off then counts each copy with the power of the slice's own run, found on the same GDS, because the slice's timing views (all three corners) carry no ``internal_power`` group.
The slice's first recorded run gave 13.82 mW at the workload, 7.36 mW of it in the six SRAMs, so each copy should draw 19.7 mA at 0.7 V.
Without that the top grid would see only the slices' Liberty leakage.

``scripts/check_level_power.py`` (``make check-level-power``) reads the top's report and fails unless the power check says that each copy counts with the slice run's figure, the top's total equals its own cells plus that figure for every copy within 0.1%, and the drop analysis has nodes for every copy.
Given the top's own report in place of the slice's, and a top run whose power check had not passed, it failed:

::

   CHECK level_power FAIL: build/h_topbe/so_timing1/report.json is a run of lpm_engine, not of lpm_slice
   CHECK level_power FAIL: the top's power check did not pass in build/h_topbe/so_ir2

It has not yet passed on a real top run, because the workload fails on the final netlist (see the second sign-off record).

Where the solver draws a slice's current
----------------------------------------

To see where the current of a slice copy goes, we ran the drop analysis of the routed top by hand, as sign-off sets it up (kit resistances, the committed bump points), with each slice copy at 13.82 mW and no other load.
The study and its files stay in the scratch folder.

- The solver gives each copy one terminal node at its centre and sinks the copy's current at the slice's M6 VDD pin straps along the slice's vertical centre line, one node a strap, over the slice's full height.
- The current comes down through all 344 of the top's M7 to M6 via stacks over each slice and runs along the slice's M6 straps to that line. Of the via current, 32% enters within 11 um of the centre line, 18% at 11 to 22 um, 36% at 22 to 33 um and 14% beyond.
- Each copy drew 20.3 to 21.0 mA through its vias (the sum of magnitudes, against 19.7 mA of load).

::

   Total power      : 1.11e-01 W
   Worstcase IR drop: 9.73e-03 V
   Percentage drop  : 1.39 %          (u_slice2, at its centre)

The slices alone therefore take 1.39% of the 1.92% that the top may drop, with the top's own cells not yet counted.
The newest run of the slice alone, with the reworked workload, gives 16.09 mW a copy (7.51 mW in the SRAMs), and the same study at that figure read 1.62% (11.3 mV).
The model is pessimistic where it counts the slice's own M6 straps between the top's vias and the centre line, since the slice's own run already holds that drop (0.22%) and spreads the SRAMs' current at the banks.
A real top run will show how much room the band's cells leave.
