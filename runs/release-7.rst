Release run 7: release 1.5, smaller outlines
============================================

Release 1.5 derives both outlines again from release 1.4's measured area and routing demand (runs/area-measure-1.rst, runs/area-trials-1.rst).
Its build was recorded at commit 39c2ad2 with whole sign-off runs of all five configurations (runs/area-trials-1.rst, section Record runs).
This record holds the first of its two release steps. The release runs (``make release-runs``) have not been run yet, so release 1.5 is not released.

What was run
------------

1. We cloned a2e8bbb, whose build inputs equal 39c2ad2's (the later commits change documents and run records only), into a fresh folder with ``build`` a link to an empty cache folder, and ran ``make signoff`` once, without a stop.
   It ran from 00:20 to 02:02, 102 minutes, alone on the machine apart from CI, and ended with exit status 0.
2. CI (``.ci/run``) ran on a second clone of the same commit with an empty ``HOME``, beside step 1: 14 steps passed in 17 minutes.
3. ``make check-handoff`` on the clone: the 24 views in ``build/views`` equal the final files.

Verdicts
--------

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults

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

Not run
-------

- ``make release-runs`` (the release bars on all five configurations) waits for the next step, so release 1.5 has no release verdict yet.
