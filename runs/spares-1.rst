Spare cells at both levels
==========================

We added spare islands to both levels (flow/spares.tcl), rebuilt both to GDS from the standing synthesis, and ran sign-off on each.
The slice holds 238 spares in 17 islands and the top 408 in 24, each island with its own tie-low cell.
The outline, pins and macros are unchanged.

Runs
----

Three layouts of the slice were built before the one that was signed off.

- Islands on the centroid of each region's registers.
  Repair swapped the 17 spare flops from LVT to RVT during placement, because they were left free of ``dont_touch`` until after the tree, and the floorplan check failed on their masters.
  The flops are now kept from their creation and released only for the tree builder.
  This run also read 14.8 ps of setup at the finish stage, in the node-step decoders.
- Islands in the emptiest 3 um bin near each centroid.
  Sign-off's netlist reader stopped on the slice, because each tie cell and its net had the same name::

     ERROR: Cannot add cell `\spare_bank0_arb_0_tie' because a signal with the same name was already created

  The net is now ``spare_<region>_<island>_tie_net``.
- The signed-off layout, with that name and the island centres of two-island regions found by nearest-centre rounds.

The first top sign-off of the final layout ran while the slice's own sign-off was still running, so it found no passing slice run (``levels``) and counted the slice copies at their Liberty power alone (34.7 mW in all, ``record`` failed).
It was run again once the slice had passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, release 1.1
     - Slice, spares
     - Top, release 1.1
     - Top, spares
   * - sign-off setup
     - +38.5 ps
     - +23.3 ps
     - +40.5 ps
     - +40.2 ps
   * - sign-off hold
     - +11.2 ps
     - +11.5 ps
     - +8.9 ps
     - +5.6 ps
   * - finish stage setup and hold
     - +33.7 and +11.8 ps
     - +17.5 and +11.7 ps
     - +44.8 and +9.3 ps
     - +45.9 and +6.4 ps
   * - routed cells
     - 22,307
     - 22,790
     - 44,112
     - 44,610
   * - power
     - 16.83 mW
     - 17.04 mW
     - 169.79 mW
     - 171.04 mW
   * - static drop, worse rail
     - 1.90 mV
     - 1.82 mV
     - 6.17 mV
     - 5.83 mV
   * - global-route markers, first pass and after repair
     - -
     - -
     - 6 and 11
     - 7 and 9

The slice's worst path at the finish stage runs inside ``g_bank[1].u_step``, from ``node_internal[0]`` to ``rank_internal[3]``, and its cells lie 10 to 15 um from the nearest island (``spare_bank1_step_0`` at 22 to 24.5, 37 um).
No spare stands among them, so we take the loss of 15 ps as the repair steps' response to a changed netlist rather than crowding.
The three slice layouts read 14.8, 26.2 and 17.5 ps at the finish stage.

The top's first-pass markers were counted from a separate global route of ``5_cts.odb``, since the route stage writes both passes to one report.
None of the markers of either pass has a spare net among its wires.
The extra first-pass marker, at (200.64, 148.20) um, is the gcell beside the known one at the centre channel's south mouth, on the wires of the ``u_tbl_fanout4`` and ``u_tbl_fanout5`` flops and of slice 5's scan inputs.
The nearer of the register port's two islands stands 8 um south of it, inside the channel, where the port's registers are.

Checks
------

- Both sign-offs: SIGNOFF PASS for the slice, SIGNOFF PASS for the top.
- Equivalence of both placed netlists (``make equiv-slice``, ``make equiv-engine``).
- Floorplan check at both levels, with the spare counts and reach, and the final spare check (``make check-spares``) on both final databases.
- Flat timing and the engine's clock tree, SLVT share, utilization, channels, IR hot spots and level power.
- The bad cases ``floorplan_spare_on_chain.tcl``, ``floorplan_plain_flop.tcl``, ``floorplan_spares_short.tcl`` and ``spares_final_used.tcl`` fail their checks.

From the floorplan checks::

   PASS  spares                 238 of 238 planned in 17 islands of lpm_slice, 1.08 % of 22057 cells: ...
   PASS  scan_chains            20 chains of 239 to 240 flops, each in one clock domain, 4790 flops, 17 spare flops off the chains
   PASS  spares                 408 of 408 planned in 24 islands of lpm_engine, 0.73 % of 55590 cells: ...
   PASS  scan_chains            36 chains of 155 to 274 flops, each in one clock domain, 9730 flops, 28 spare flops off the chains, 58 TAP flops unscanned

Not done
--------

- The netlist simulations of ``make checks`` (scan shift, four-state reset, MBIST) did not run on these layouts, and the hand-off views of the top were not built.
- ``check-placed-engine`` fails on the top's placed design with two ``check_setup`` warnings (three reset ports without an input delay, and the two reset synchronizers' first stages unconstrained).
  The standing top's placed database gives the same two warnings, and neither names a spare.
- Seeds other than the flow's were not tried, so the marker counts are those of one seed.
