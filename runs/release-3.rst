Release run 3: release 1.1, with the slice at the power virus
=============================================================

Release 1.1 is commit 1c21222.
It differs from release 1.0 in the bench (the virus run, full tries in every slice, the latency bound and the arbiter probes of ``make bench-virus``), in the slice's sign-off power, which now takes the virus run's window, and in the top's south pin placement (runs/lpm_engine-pins-1.rst).
The RTL, synthesis, the slice's layout scripts and the power grid are those of release 1.0.

We cloned 1c21222 into a fresh folder beside the working checkout, with ``build`` a link to an empty cache folder, and ran ``make signoff`` once, then ``signoff run --release`` on each level of the same build.
``make signoff`` rebuilt both levels from synthesis to GDS with their ECO stages, wrote the slice views, checked the bump feed points, ran ``signoff`` on the slice and then on the top, ran ``make check-level-power`` and ``make -k checks``, and ended with ``make views``.
Every step passed (exit status 0) in 2,232 s (37.2 minutes) with the layout tool at 4 threads.

The slice's final netlist and GDS are byte for byte those of release 1.0 (``7_finish.v`` MD5 f8f1edc7b00657d6e4b1ae00ac794ec2, ``7_finish.gds`` 9d5c25f0015543ed86222eafc360c067), since nothing that builds the slice changed.
The top's are new with the pin placement (``7_finish.v`` 6e54cb07cc9061fb5e2f88b803cc5fe1, ``7_finish.gds`` 388208407968ad139e5165326cac738e), and equal those of the working build from which the record was renewed.

Sign-off verdicts
-----------------

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_slice``, 1.1
     - ``lpm_engine``, 1.1
     - 1.0, slice and top
   * - setup at SS
     - +38.5 ps
     - +40.5 ps
     - +38.5 ps and +34.4 ps
   * - hold at FF
     - +11.2 ps
     - +8.9 ps
     - +11.2 ps and +6.5 ps
   * - power run
     - ``test=virus``, 43,591.5 to 45,366.6 ns
     - ``test=workload``, each copy at the slice's run
     - ``test=workload`` at both levels
   * - power
     - 16.83 mW (7.55 mW SRAMs)
     - 169.79 mW (134.63 mW in the slice copies)
     - 16.09 mW and 163.28 mW
   * - static IR, VDD and VSS
     - 0.27% (1.90 mV), 0.25% (1.75 mV)
     - 0.85% (5.92 mV), 0.88% (6.17 mV)
     - 1.90 and 1.69 mV; 5.33 and 5.44 mV
   * - DRC
     - 0 violations, 36 of 135 windows
     - 0 violations, 311 of 1,554 windows
     - the same windows, 0 violations
   * - LVS, router
     - clean
     - clean
     - clean
   * - virus: lookups a cycle, node reads a bank and cycle
     - 0.334 and 0.667 (0.653 to 0.676)
     - -
     - no virus run
   * - lookups per 1,000 cycles, workload on full tries
     - 2,000
     - 2,000
     - 2,000 on the sparse trie
   * - mutants caught, all and control
     - 96.7% and 95%
     - 96.7% and 95%
     - the same
   * - cells synthesized, and after layout
     - 18,063 and 22,307
     - 30,337 and 44,112
     - 18,063 and 22,307; 30,337 and 44,016

Mutant survivors are those of 1.0: 21 and 91 in the slice, 5 and 95 at the top.
Sign-off's bench has no arbiter probe, so the bank-arbiter mutants 21 and 5 still survive its draw, while ``make bench-virus`` kills both (runs/mutants-2.rst).

Project checks
--------------

::

   CHECK level_power PASS          (16.828 mW a copy, 35.164 mW own, 169.789 mW in all)
   SCAN SHIFT PASS: 20 chains of lpm_slice
   SCAN SHIFT PASS: 196 chains of lpm_engine
   RESET X PASS: 7 control outputs known for 400 core_clk cycles after reset      (RTL, then the final netlists)
   MBIST PASS: fail flags 000000000000 / 3cf3cf3cf3cf / 410410410410 / 820820820820 as expected
   MBIST SRAMS: 48 of 48 tested at every word, 48 instances (32 node, 8 result, 8 descriptor)
   FLAT TIMING PASS: setup and hold of lpm_engine met in both modes               (+33.7 ps setup, +9.3 ps hold at FF)
   CLOCK TREE PASS: skew and insertion delay of lpm_engine within limits         (36.4 ps, 400.5 ps)
   SLVT PASS: 2 levels within 25%                                                 (2.2% and 1.5%)
   UTILIZATION PASS                                                               (53.41%)
   CHANNELS PASS: 6 channels within 12 um                                         (11.664 um)
   IR HOTSPOTS PASS: every hot spot of the 8 copies within 21 mV per rail at 1.25 times the power   (worst 9.91 mV)
   VIEWS PASS: lpm_slice views in build/views read, link and carry every arc at all three corners
   TOP GDS PASS: 8 copies of lpm_slice at the DEF's places, with their layout inside

The hot-spot table of doc/ir.rst is this run's, and equals the working build's line for line.

Release bars
------------

On the same build, ``signoff run signoff/lpm_slice.toml --release`` and then ``signoff run signoff/lpm_engine.toml --release``, each with an --out of its own, ran every check with nothing open:

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (529 s)
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (1,192 s)

Their figures equal those of ``make signoff``'s runs.
signoff/pending is empty.

Runs that led to it
-------------------

- The slice's first sign-off with the virus as its power run failed on the record check alone, because its power had moved from the recorded 16.09 mW to 16.83 mW, beyond the check's 2%. ``signoff run signoff/lpm_slice.toml --only bench,power --record`` renewed the slice's figures, and the next whole run passed.
- The top's record was renewed on the working build of the pin layout with ``--only bench,power,placement,routing,slack,ir,record --record``: power 163.28 to 169.79 mW, setup +34.4 to +40.5 ps, hold +6.5 to +8.9 ps, wire length 979,308 to 976,609 um.
- A first try of this release run was stopped by the kernel's out-of-memory killer during the top's sign-off, while a trial layout's sign-off and the redirect power run below were running beside it on the 47 GB machine. Its slice sign-off had passed. The run was started again from an empty build folder with nothing beside it. The top sign-off's processes held about 25 GB together at the time, so only one should run at a time.
- The top's power with redirects at full rate used a configuration kept in the build folder, a copy of the top's with the ``[power]`` run set to ``test=maps`` and its window to the maps run's redirect phase (``redirect_window_start_ns`` to ``redirect_window_end_ns``). ``--only bench,power,ir`` on the working build gave 174.57 mW (39.94 mW in the top's own cells), 5.64 mV on VDD and 6.25 mV on VSS, and ``make check-ir-hotspots`` on it a worst spot of 10.00 mV. The figures are in doc/ir.rst. This configuration is not part of sign-off.

What was not run
----------------

- The bench runs outside CI (``make bench-long``, ``make bench-activity``, ``make bench-virus``) are not part of ``make signoff``; their records are runs/bench-long-2.rst, runs/power-virus-2.rst and runs/mutants-2.rst.
- DRC covers the windows that sign-off draws, not the whole die, and the SRAMs are black boxes in DRC and LVS.
- The virus runs on RTL in sign-off's bench. It was not run on the final netlists, and only ``u_slice0`` is saturated.
- The redirect case was run once on the working build, not in the release run.
