Base part against release 1.5
=============================

Release 1.6 adds the half-depth part beside the base, whose five configurations must keep release 1.5's layouts.
The base's RTL, constraints and stage scripts are untouched, but two files that every base step reads changed: the flow setup, which now takes a block's level, SRAMs and slice views by table, and the synthesis script, which reads the constraints file that make names.
Every base stage therefore ran again.

What was run
------------

- ``make synth-slice synth-engine synth-engine-eco`` and then ``make gds-slice views-slice gds-engine eco-engine`` in an empty build folder (/var/cache/fujara-base16), four threads, from the working tree of commit 6e8fbee with the setup and synthesis changes.
- The digests of release 1.5's netlists and layouts were written with ``scripts/check_digests.py --write`` from the build of release 1.5's fresh clone (commit 39c2ad2, runs/release-7.rst) into runs/release-1.5-base.sha256, and ``make check-base-release`` (the same script without ``--write``) compared the new build with them.
- The stamps of the base's stages listed the same settings and the same files before and after the change of the Makefile; only the contents of the two changed files differ.

Results
-------

All 12 files equal release 1.5's byte for byte: the synthesized netlists of the slice, the base top and revision 1, and the final netlists, DEF and GDS of the three layouts.

::

  PASS  lpm_slice/1_synth.v
  ...
  PASS  lpm_engine-eco/7_finish.gds
  DIGESTS PASS: 12 files equal those of runs/release-1.5-base.sha256

The check fails on a build that lacks a listed file (it listed the three GDS files as missing while the new build was still routing) and on a list whose digest was changed (tests/cases/digests_changed.sha256).
The base's sign-off runs were not repeated here; the release build repeats them.
