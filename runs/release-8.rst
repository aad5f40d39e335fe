Release run 8: release 1.6, the half-depth part
===============================================

Release 1.6 adds the half-depth part (``lpm_slice-n512``, ``lpm_engine-n512``) beside the base's five configurations.
Its build was recorded at commit 7be2eed with whole sign-off runs of both new configurations (runs/signoff.csv); the base's layouts are release 1.5's (runs/base-equal-1.rst).
This record holds the release build: one ``make signoff`` of all seven configurations from a fresh clone, which passed at commit 7f00a6f after a first attempt ran out of memory.
The release bars have run on four of the seven configurations so far, so release 1.6 is not released.

What was run
------------

1. A fresh clone of 7be2eed, with ``build`` a link to an empty cache folder, ran ``make signoff`` from 07:29.
   It built both parts, then started the three slice sign-offs side by side with their default cores beside the two tops' builds.
   The half-depth slice's run was killed for memory at about 08:00 (``Out of memory: Killed process 28092 (python3)``), and the build stopped with ``no verdict for lpm_slice-n512`` and exit status 2.
   The two base slice runs passed.
   With default cores a slice run needs about 15 GB early on, so three of them need about 45 GB of the machine's 47 GB.
2. ``signoff-slices`` now gives each slice run four cores (about 7 GB each), as ``release-runs`` does (commit 7f00a6f, review row R9-8).
3. A fresh clone of 7f00a6f into another empty cache folder ran ``make signoff`` from 08:03 to 10:05, 122 minutes, without a stop, and ended with exit status 0.
   Used memory, read every two minutes while the three slice runs and the tops' builds shared the machine (08:13 to 08:27), stayed between 11 and 22 GB.
   The tops then ran one at a time: base 08:29 to 08:49, revision 1 to 09:11, revision 1 at the grade to 09:36, the half-depth top to 09:57.
4. ``make check-handoff`` on the clone: the 46 views in ``build/views`` equal the final files.
5. CI (``.ci/run``) ran on a clone of 7f00a6f with an empty ``HOME``, from 10:05 to 10:19, beside the slice release runs of step 6: 24 of 24 steps passed.

Verdicts
--------

``make signoff`` (step 3)::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-n512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   DIGESTS PASS: 12 files equal those of runs/release-1.5-base.sha256
   SIGNOFF PASS lpm_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-eco-1200mhz: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lpm_engine-n512: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed in each top run (45 of 45 items) and in the slice runs, so every recorded figure lies within 2% of runs/signoff.csv; the half-depth slice read setup +37.9 ps, hold +8.8 ps and 11.92 mW, as its record run.

The project's checks passed on all three builds:

- base: level power of the three tops, IR hot spots at both parts, scan of 20 and 196 chains, reset from an unknown state on RTL and netlists, MBIST of 48 of 48 SRAMs with every planted fault found, flat timing and the clock tree at 888.8 and 833.3 ps, SLVT, utilization, channels and spares;
- revision 1: the same netlist checks;
- half-depth part (``make checks-n512``): scan of 20 and 196 chains, reset, MBIST in six runs with faults also at word 127 of the node banks and word 200 of the result banks, flat timing and the clock tree at 888.8 ps, SLVT, utilization and the whole floorplan check (9 of 9, the pin order among them), channels, IR hot spots, spares and level power.

``make bench-compare-logs`` found the base's 234 check lines of 33 bench runs equal to release 1.5's, and the view checks passed for both parts' slices and tops.

The clone's half-depth layouts equal the record build's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``lpm_slice_n512/7_finish.v``, ``.def``, ``.gds``
     - 34464e8f292f3a9f81e8a2a82909e392, 544899f9585c312d4a639becf7edd42b, 6785ea043f815d2c25eef9fc182fa7a9
   * - ``lpm_engine_n512/7_finish.v``, ``.def``, ``.gds``
     - e66c816f91c1906013d657b09c085110, 0c47d5f65546a1aebae333ca5127180e, b39f27ce47a73d0fbce6ca532dff9852

Release bars
------------

``signoff run --release`` then ran on the clone's build, by the schedule of runs/README.rst, each into its own folder under ``build/release``:

6. The three slice configurations together with four cores each, from 10:06 to 10:38, beside CI (step 5) until 10:19.
7. The base top alone, from 10:40 to 11:02.

::

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_slice-n512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

The release bars on the other three tops (``lpm_engine-eco``, ``lpm_engine-eco-1200mhz`` and ``lpm_engine-n512``) were not run, since one at a time they need about 70 minutes more.
They are the last step of the release, on this build, each alone.
