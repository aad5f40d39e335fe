Release run 7: release 1.5, smaller outlines
============================================

Release 1.5 derives both outlines again from release 1.4's measured area and routing demand (runs/area-measure-1.rst, runs/area-trials-1.rst).
Its build was recorded at commit 39c2ad2 with whole sign-off runs of all five configurations (runs/area-trials-1.rst, section Record runs).
Its release build is the fresh clone of 39c2ad2 below, and release 1.5 is released from it: one ``make signoff`` without a stop, then ``make release-runs`` on the same build, all SIGNOFF PASS.

What was run
------------

1. We cloned 39c2ad2, the record commit, into a fresh folder with ``build`` a link to an empty cache folder, and ran ``make signoff`` once, without a stop.
   It ran from 00:20 to 02:02, 102 minutes, alone on the machine apart from CI, and ended with exit status 0.
2. CI (``.ci/run``) ran on a second clone of 39c2ad2 with an empty ``HOME``, beside step 1: 14 steps passed in 17 minutes.
3. ``make check-handoff`` on the clone: the 24 views in ``build/views`` equal the final files.
4. ``make release-runs`` on the clone's build, alone on the machine, from 02:26 to 03:58, 92 minutes, exit status 0.
   It ran ``signoff run --release`` on the slice's two configurations together with four cores each (02:26 to 02:48), then on the three tops one at a time with the default cores (base to 03:08, revision 1 to 03:33, revision 1 at the grade to 03:58), each into its own folder under ``build/release``.
   This is the schedule of runs/README.rst, section Scheduling runs by memory: no two tops shared the machine, and no run was stopped.
   Available memory was read three times, at 02:27 (the two slices), 02:52 (the base top's first minutes) and 03:21 (revision 1), and was 35, 36 and 34 GB; it was not sampled continuously, so the runs' peaks are not recorded.

Verdicts
--------

``make signoff`` (step 1)::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults

``make release-runs`` (step 4), each with the release bars::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults

The release runs' figures equal the record runs' (runs/signoff.csv): setup +87.0 and +31.5 ps, hold +8.1 ps and 14.39 and 15.40 mW for the slice; setup +81.7 ps (base), +82.0 ps (revision 1) and +26.5 ps (revision 1 at the grade), hold +7.7 ps and 139.31 and 148.79 mW for the top.
The record check passed in each (44 items at the slice, 45 at the tops), and the frozen check of both revision runs passed 17 of 17.

Level power passed for the three tops, every IR hot spot at both parts, and every project check on the base and on revision 1: scan trace and shift at both levels, four-state reset and gate enables, MBIST of all 48 SRAMs, flat timing and the clock trees at both periods, SLVT, channels, spares and both view checks.

The clone's final slice and base top equal the record build's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``lpm_slice/7_finish.v``, ``.gds``, ``.def``
     - 6ea3ddea9dd9ff678256e630879d6795, d8a96b77debe1fe8f49d00ede6002d05, b8895138b909a5d75e1244c553dea8bd
   * - ``lpm_engine/7_finish.v``, ``.gds``, ``.def``
     - 4f750e02f096dd7ee68f850bf95f1645, 45f82af962f56feb788b8fd9f324d436, 75c3ca52fded55aaac98626ff9189cbd

Flat figures from the project's checks (release 1.4 in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.2 GHz grade
   * - flat setup at SS, registers
     - +81.4 ps (+82.3)
     - +25.9 ps (+26.8)
   * - flat hold at FF, registers
     - +8.3 ps (+8.7)
     - +8.3 ps
   * - ``core_clk`` skew and insertion at slow
     - 32.5 ps and 438.3 ps (38.6 and 444.8)
     - the same layout
   * - ``cfg_clk`` and ``tck`` skew
     - 4.1 ps and 1.8 ps (1.6 and 7.7)
     - the same layout

Corrections
-----------

The first version of this record said that the clone was of a2e8bbb, the README commit after 39c2ad2.
The clone's own history shows 39c2ad2 at its head; a2e8bbb changes only the README, the layout picture and the integration notes, so no figure changes.
