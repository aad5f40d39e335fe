Revision 1 of the top as a metal-only ECO
=========================================

Revision 1 sets the IDCODE's version field to 1 (``0x14C50001``) and makes a register-port read of ``0x8001`` return the IDCODE.
We made it on the base's final top database, with its fill and decaps in place, from spare gates of the base.
The RTL change is the patch in ``eco/``, which ORs a term into the next state of each changed register and leaves the old next state as it was.
The layout flow is ``make eco-engine`` (``flow/lpm_engine-eco/``), which writes ``build/lpm_engine-eco/7_finish.*``.

The figures below come from the first runs on the spare-cell base, before the release; the release's own figures are in runs/release-4.rst and match them.

Changed cones
-------------

The TAP captures 1 in bit 28 of the IDCODE, so ``u_tap.dr_shift[28]`` takes ``old | (CAPTURE_DR & IDCODE)``.
The base already holds both parts inverted: the flop's D comes from an inverter whose input (``_31268_``) is the old next state inverted, and ``_31235_`` is the NAND of the state and instruction decodes.
One spare NAND2 of the two gives the new D.
The inverter that drove the old D is left without a load.

The register port sets the IDCODE's seven set bits (0, 16, 18, 22, 23, 26, 28) of ``u_cfg_port.core_rdata`` in the launch cycle of a read of ``0x8001``.
Each of those flops takes ``old | revision_read``, where ``revision_read = launch & ~hold_we & (hold_addr == 16'h8001)``.
The term is an AND of ten inputs in NAND and NOR levels (ten gates).
It reuses the zero decodes of address bits 4, 5, 8 and 10 (``_31481_``), 6, 7 and 9 (``_30221_``) and 11 to 13 (``_30355_``), which synthesis built for the DRAIN address, and the inverter of ``hold_addr[0]`` (``_22213_``).
The other inputs are the hold and launch flops' QN pins.
Each set bit then needs a NOR2 and an inverter.

The script checks each reused decode by the registers in its fan-in before it uses it, so a renamed net stops the run.

Spares used
-----------

Twenty-five spares were used: 9 NAND2, 9 NOR2 and 7 inverters, as below.
Each gate took the nearest free spare of its function to the pins that it joins.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - x, y (um)
   * - ``tap_dr28`` NAND2
     - ``spare_tap_0_nand2_3``
     - 203.040, 172.260
   * - ``launch_a15``, ``addr_14_we``, ``addr_11_to_13``
     - ``spare_drain_0_nor2_0``, ``spare_drain_0_nand2_1``, ``spare_drain_0_nand2_0``
     - 197.9 to 198.6, 156.9 to 157.1
   * - ``addr_0_1``, ``addr_2_3``, ``addr_4_to_10``, ``addr_0_to_3``, ``addr_4_to_14``, ``addr_0_to_14_n``, ``revision_read``
     - ``spare_cfg_port_1_nand2_0``, ``_nand2_3``, ``_nand2_6``, ``_nor2_4``, ``_nor2_0``, ``_nand2_1``, ``_nor2_1``
     - 201.1 to 202.1, 138.2 to 140.9
   * - ``rdata{0,16,18,22,23,26,28}_n`` NOR2
     - ``spare_cfg_port_0_nor2_7``, ``_nor2_6``, ``_nor2_1``, ``_nor2_3``, ``_nor2_5``, ``_nor2_4``, ``_nor2_0``
     - 201.1 to 201.7, 115.3 to 116.4
   * - ``rdata{0,16,18,22,23,26}`` inverter
     - ``spare_cfg_port_0_inv_3``, ``_inv_4``, ``_inv_5``, ``_inv_2``, ``_inv_1``, ``_inv_0``
     - 201.3 to 202.1, 114.5 to 115.8
   * - ``rdata28`` inverter
     - ``spare_cfg_port_1_inv_5``
     - 201.420, 138.240

The register port's first island has six inverters, so the seventh came from the second island, 23 um away.

Routing
-------

The router's ordinary incremental route moves neighbouring wires, so the changed nets were routed in a scratch session read from the edited DEF.
Every other net was made special there, with its wiring copied into special shapes, and only the 50 changed nets were routed (global route, then detailed route).
Their entries were then spliced into the edited DEF, and a fresh session read the result and wrote the final database.

The 50 nets are the 25 new gate outputs, the 7 old next-state nets of ``core_rdata`` and the one of ``dr_shift[28]``, the 4 tie nets whose spares were taken, and 13 existing nets that gained a branch.
Nets that lose a pin are routed anew, since their old wire still runs to that pin.
Nets that only gain pins keep their wiring, and the router adds the branch.

The router routes anew every net whose wire lies above its top layer.
With a top layer of M3 for the whole design, the 13 branch nets lost their M4 to M6 trunks, so the design keeps M2 to M7 and only the changed nets are held to M2 and M3.
The branch of ``_31481_`` still joins its M5 trunk through a VIA34 and a VIA45, so M4, M5, V3 and V4 change by those two vias.
A second router seed made the same join.

::

   [INFO GRT-0018] Total wirelength: 351 um
   [INFO DRT-0199]   Number of violations = 0.

Global route took about a second and detailed route 15 s.
The route ended with no violation, the finish stage's route check found none, check_wiring found no fault, and check_antennas found none on the 50 nets.
DRT-1231 did not appear.

Masks changed
-------------

While the flow was written, a comparison of the ECO's DEF with the base's found every section but NETS equal and only the 50 listed nets changed, and an XOR of the two GDS files found M1 to M4 and V1 to V4 changed and every other layer equal:

::

   M1 drawing       19/0        0.0713 um2 in 180 pieces
   M2 drawing       20/0        3.2387 um2 in 258 pieces
   V1 drawing       21/0        0.0583 um2 in 180 pieces
   V2 drawing       25/0        0.1247 um2 in 385 pieces
   M3 drawing       30/0        4.1709 um2 in 162 pieces
   V3 drawing       35/0        0.0009 um2 in 2 pieces
   M4 drawing       40/0        0.0020 um2 in 1 pieces
   V4 drawing       45/0        0.0006 um2 in 1 pieces

Those comparisons were scripts of the trial and are not part of the flow, since sign-off's frozen check judges the same things (netlist, placement, base layers and the listed masks, with nets_rerouted as its figure).
Sign-off's frozen check counts the VIA45 as a change of M5 too, though its cover lies inside the existing trunk:

::

   fail layer/M5: 1 changes: _31481_ (VIA45 new at 208.956 138.54)

The masks that change are therefore M1 to M5 and V1 to V4, and ``[frozen]`` ``layers`` names V5 to V9, M6 to M9 and Pad.
Building the term from the QN pins of address bits 4, 5, 8 and 10 in place of ``_31481_`` would not avoid this, since the QN nets of bits 5 and 10 have M5 trunks too.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - cells added, removed, moved
     - -
     - 0, 0, 0
   * - nets rerouted
     - -
     - 50
   * - finish report, setup and hold (extracted)
     - +45.90 ps, +6.42 ps
     - +45.88 ps, +6.43 ps
   * - flat timing with the slices, function mode, setup SS and hold FF
     - +17.5 ps, +10.9 ps
     - +17.5 ps, +10.9 ps
   * - worst setup through the new logic, SS
     - -
     - +98.3 ps (``launch`` to ``core_rdata[28]``)

The project's checks on the ECO's final netlist passed: scan shift through all 196 chains, MBIST through the TAP, the four-state reset, flat timing with the slices in both modes, the clock tree and the SLVT share.
``check-spares`` was not run on the ECO, because it fails a used spare by design.
The hot-spot check needs the ECO's sign-off drop files.

Sign-off
--------

The ECO configuration (``signoff/lpm_engine-eco.toml``) includes the top's locked limits, and ``signoff lock`` passed.
One whole run of it on this layout ended in SIGNOFF FAIL, with 25 checks passed:

::

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  rtl          6 of 6 items passed, 154 s
   PASS  frozen       17 of 17 items passed, 234 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  goals        5 of 5 items passed, 0 s
           note: nets_rerouted = 50, with no bound
   SIGNOFF FAIL lpm_engine-eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels, record

Structure, crossings, placement, grid, routing, IR, clocks, electrical, corners, power and the SDC checks passed too.
The frozen check's figures were ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50``.

The bench, coverage, mutant and gate-simulation checks failed only because the patch did not yet change the bench.
Every failing run expected the values of revision 0 and read those of revision 1, on the patched RTL and on both netlists alike:

::

   ERROR at 830.000 ns: IDCODE read 14c50001, expected 04c50001
   ERROR at 5194.370 ns: register read 8001: 0000000014c50001, expected 0000000000000000

The levels check failed because no run of the slice's own configuration had judged the slice's GDS in this build folder, and the record check because ``runs/signoff.csv`` has no row for the ECO yet.
The top's power in this run (34.7 mW) leaves the slices out for the same reason.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base with spares
     - ECO
   * - setup slack
     - +40.16 ps
     - +40.16 ps
   * - hold slack
     - +5.64 ps
     - +5.43 ps
   * - wire length
     - 983,307 um
     - 983,670 um
   * - synthesized cells
     - 30,337
     - 30,444

The base's figures are those of the spare-cell layout's own sign-off run.
The ECO's synthesized cells are those of the patched RTL.

Release run
-----------

With the bench patch (``eco/rev1_bench.patch``) and a record of the revision's figures, the release 1.2 run of ``make signoff`` gave ``SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults`` (runs/release-4.rst).
Its bench, coverage, mutants and gate simulation pass on the patched RTL and on both netlists, the levels check finds the slice's run of the same build, and the frozen figures are those above: 0 cells added, removed, resized or moved and 50 nets rerouted.
The netlist checks on the revision (scan shift through all 196 chains, MBIST through the TAP, the four-state reset, flat timing, the clock tree, the SLVT share and the hot spots) passed in the same run.
Sign-off's mutant draw landed on neither changed path, so the changed lines are covered by the bench's own checks (the tap, tables and resets runs) and by hand-made mutants, two of which survive (doc/design_review.rst, R5-16).

Not done
--------

- M4, M5, V3 and V4 change only for the branch onto ``_31481_``'s trunk. A join kept below M4 would leave them as they were, and was not tried.
- The inverter that drove the old D of ``dr_shift[28]`` is left without a load.
