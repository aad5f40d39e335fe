Release run 9: release 1.6 on the tops with the new MBIST status crossing
=========================================================================

Every top was laid out again for the MBIST status crossing (runs/mbist-status-1.rst), and the slices kept their layouts.
This record holds the release build of commit b69f452: one ``make signoff`` from a fresh clone without a stop, then ``make release-runs`` on that build.
Both gave SIGNOFF PASS for all seven configurations, so release 1.6 is released from b69f452.

What was run
------------

1. We cloned b69f452 into a fresh folder, made ``build`` a link to an empty cache folder, and ran ``make signoff`` once, with an empty ``HOME``.
   The build machine was new, and nothing of earlier builds was on it.
   The run went from 02:30 to 04:25 UTC, 115 minutes, alone on the machine, without a stop, and ended with exit status 0.
   It built both parts and signed off all seven configurations, passed ``make check-slice-release``, the project's checks of both parts and of revision 1 (``check-parts``, ``checks``, ``checks-eco``, ``checks-n512``), the bench comparison with release 1.5, and wrote the views.
2. ``make check-handoff`` on the clone: the 46 views in ``build/views`` equal the final files.
3. ``make release-runs`` on the clone's build, from 04:35 to 06:25, 110 minutes, exit status 0.
   It ran ``signoff run --release`` on the three slice configurations together with four cores each (04:35 to 05:03), then on the four tops one at a time with the default cores (base to 05:23, revision 1 to 05:45, revision 1 at the grade to 06:06, half-depth top to 06:25), each into its own folder under ``build/release``.
   This is the schedule of runs/README.rst, section Scheduling runs by memory, and no run was stopped.
   Memory was read once, at 04:55, during the slice runs: 14 GB used and 33 GB available. It was not sampled continuously, so the runs' peaks are not recorded.
4. CI (``.ci/run``) ran on a clone of 8443f69, which differs from b69f452 only in the run records and the README, with an empty ``HOME``, from 05:20 to 05:32 beside step 3: 26 steps passed.

Verdicts
--------

``make signoff`` (step 1)::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-n512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-n512: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release-runs`` (step 3), each with the release bars::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-n512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-n512: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No check was listed as not run in any of the seven reports.
The record check passed in each (44 items at the slices, 45 at the tops), and the frozen check of both revision runs passed 17 of 17.

Figures
-------

The release runs' figures equal the record runs' (runs/signoff.csv), those of the slices from release 1.5 and the half-depth part's first build, and those of the tops from commit e55523b (runs/mbist-status-1.rst):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power
     - Worst static drop
   * - ``lpm_slice``
     - +87.0 ps
     - +8.1 ps
     - 14.39 mW
     - 1.68 mV
   * - ``lpm_slice-1200mhz``
     - +31.5 ps
     - +8.1 ps
     - 15.40 mW
     - 1.79 mV
   * - ``lpm_slice-n512``
     - +37.9 ps
     - +8.8 ps
     - 11.92 mW
     - 2.29 mV
   * - ``lpm_engine``
     - +113.4 ps
     - +7.0 ps
     - 139.89 mW
     - 4.68 mV
   * - ``lpm_engine-eco``
     - +113.5 ps
     - +7.0 ps
     - 139.89 mW
     - 4.68 mV
   * - ``lpm_engine-eco-1200mhz``
     - +58.0 ps
     - +7.0 ps
     - 149.39 mW
     - 4.99 mV
   * - ``lpm_engine-n512``
     - +84.5 ps
     - +5.9 ps
     - 119.45 mW
     - 3.81 mV

The slices' netlists and layouts equal their digests (``make check-slice-release``).
The build of the record runs was lost with its machine, so the tops' files were compared with it by these figures only, not byte for byte.

Not run
-------

- Memory was not sampled through the runs.
- CI was run on a clone of 8443f69, not of b69f452 itself; the two differ only in documents.
