Simulations on the final netlists
=================================

The scan shift, the four-state reset and MBIST through the TAP now run on the netlists that the finish stage writes after routing, ECO and fill (``7_finish.v`` of each level).
The reset simulation used the synthesized netlists before, and runs on the final ones now, after its RTL run.
All four checks are gathered under one target, so a new layout needs only this to be simulated again::

   make -k check-sims CHECK_DIR=build/h_sims SIM_THREADS=4

The simulator ran zero-delay in four states, with the kit's cell models and the SRAM models in ``sim/``.
The whole set took 21 s of wall time.

Inputs
------

The runs were made on commit 788ecb3.
The working tree also held uncommitted changes to the specification, to three layout scripts, to ``rtl/slice/lpm_intake.sv`` (assertions outside synthesis) and a new views script, besides the changes to the checks below.
Both levels were being built again from the working tree while the runs were made, so the build stamps no longer describe the netlists that were simulated, and these are known by their checksums only.
The RTL run of the reset check read the working tree's RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Bytes
     - MD5
     - Written
   * - slice
     - ``build/lpm_slice/7_finish.v``
     - 10,297,691
     - ``f8f1edc7b00657d6e4b1ae00ac794ec2``
     - 2026-12-22 23:31, written again with the same content at 2026-12-23 04:09
   * - top
     - ``build/lpm_engine/7_finish.v``
     - 13,115,969
     - ``f3ab64bd7ec186b8f5098b7cc1146f18``
     - 2026-12-23 03:02

The checksums were taken before and after the runs and did not change.
The top's layout was being redone while this record was written, and its netlist was replaced at 04:13, after the runs.
Every result here belongs to the top netlist above, and the runs must be repeated on the new one.

The slice's chain lengths come from ``build/lpm_slice/reports/scan_chains.txt``, and the top's from the scan lines of its placement log, since the top writes no chain report.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists
     - Result
   * - ``check-scan-slice``
     - slice
     - PASS, 20 chains of 239 to 240 flops, 304 shifts
   * - ``check-scan-engine``
     - top with the slice inside
     - PASS, 196 chains of 155 to 274 flops, 338 shifts
   * - ``check-reset-x``
     - RTL, then top with the slice inside
     - PASS, 7 control outputs known for 400 ``core_clk`` cycles, both runs
   * - ``check-mbist-netlist``
     - top with the slice inside, stuck-bit masks 0, 1, 2 and 4
     - PASS, expected fail flags in all four runs, 48 of 48 SRAMs tested

::

   SCAN TRACE PASS: 196 chains of lpm_engine, 48050 flops
   SCAN SHIFT PASS: 196 chains, 155 to 274 flops, 338 shifts
   reset from unknown state, netlists build/lpm_engine/7_finish.v build/lpm_slice/7_finish.v
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset
   MBIST PASS: fail flags 3cf3cf3cf3cf as expected for stuck bits in kinds 1, done after 3 polls at 3.9 us
   MBIST SRAMS: 48 of 48 tested at every word, 48 instances (32 node, 8 result, 8 descriptor)
   MBIST PASS: fail flags 410410410410 as expected for stuck bits in kinds 2, done after 3 polls at 3.9 us
   MBIST PASS: fail flags 820820820820 as expected for stuck bits in kinds 4, done after 3 polls at 3.9 us

Mask 1 puts a stuck bit in every node bank, mask 2 in every result bank and mask 4 in every descriptor bank.
The flags show exactly the 32, 8 and 8 banks of that kind in each run.

Changes to the checks
---------------------

* The MBIST bench binds a small counter into every SRAM model.
  A macro counts as tested once each of its words has been written with all zeros, written with all ones and read.
  The bench prints the count, fails unless 48 instances exist and all 48 are tested, and the make rule also requires the line ``MBIST SRAMS: 48 of 48 tested``.
* The MBIST bench read ``tdo`` into two-state variables, so an unknown fail flag was read as 0 and passed.
  We found this when a node bank that is never written gave clean flags.
  The TAP reads are four-state now, and the same bad netlist reports unknown status bits.
* The scan shift fails when the chain trace finds another number of chains than 20 in the slice or 196 at the top.
  Before, the top's count was taken from the netlist's scan ports alone.
* The reset check reads the final netlists through ``ENGINE_NETLIST`` and ``SLICE_NETLIST``, as the other simulations do.
* ``scripts/sim_netlist_edit.py`` can also change the width of a port, for the new scan case.

Bad inputs
----------

Each changed check was run once on a bad copy of the final netlists, made with ``scripts/sim_netlist_edit.py`` and the cases in ``tests/cases``.
Every one failed as expected.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Failing line
   * - ``scan_slice_si_rewired.txt``
     - ``check-scan-slice``
     - ``chain 3: 240 flops, 27 of 65 bits wrong``
   * - ``scan_engine_port_short.txt``
     - ``check-scan-engine``
     - ``SCAN SHIFT FAIL: 195 chains traced in lpm_engine, expected 196``
   * - ``reset_x_cfg_ack_unreset.txt``
     - ``check-reset-x``
     - ``RESET X FAIL: 400 unknown control outputs``
   * - ``mbist_node_bank_unwritten.txt``
     - ``check-mbist-netlist``, mask 0
     - ``MBIST SRAMS: 40 of 48 tested at every word``, and ``MBIST status ... has unknown bits``
   * - no edit, ``MBIST_ARGS=+expect_stuck=0``
     - ``check-mbist-netlist``, mask 1
     - ``MBIST fail flags 3cf3cf3cf3cf, expected 000000000000``

Note that the traced scan case passes the chain trace (``SCAN TRACE PASS: 195 chains``) and fails only on the new count.
The bad netlists and their logs are in ``build/h_sims/bad``.

Not simulated
-------------

* No timing. The netlists ran without delays or SDF, so shift at 250 MHz, hold in the chains and MBIST at speed are left to static timing.
* Scan capture and test patterns. Only shift was simulated, with ``scan_en`` held high.
* The SRAM arrays. The SRAMs are the behavioural models in ``sim/``, so MBIST tests the collars, the sequencer and the wiring to every macro, not the arrays.
* Other faults. The only injected fault is a stuck-at-1 on bit 3 of word 5, one kind of bank a run, so address and coupling faults and the flags set for a slice that never reports done were not exercised.
* MBIST abort. A ``trst_n`` or core reset during a run was not simulated.
* The reset check watches the 7 control outputs only, not the data buses.
* Lookups and register accesses are not part of these checks.
* The top's new layout, which replaced the simulated netlist during this work.
