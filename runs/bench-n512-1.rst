Bench of the half-depth part
============================

One bench serves both parts.
The half-depth part's design descriptions give the bench the define ``LPM_N512``, which instantiates ``lpm_engine_n512`` as ``dut`` and hands the reference model the part's 512 node words and its revision register.
The model drops writes to node words at or above that count and reads them as 0, also inside walks, and the trie builders take their node words from it.
The bench changes only where the node count or the part's identity enters, and on the base every change reduces to the old value, so the base draws the same random numbers in the same order.

What the half-depth part adds
-----------------------------

- Full tries over 512 words: 16 roots, then levels 1 to 7 in blocks of 71, 71, 71, 71, 71, 71 and 70 words, every word distinct and reached, every key eight levels deep (``full tries: 16 maps, 512 of 512 node words reached, 512 distinct``).
  The workload, the ceiling window and the power virus run on them.
- Table tests with the node kind at ``0x1A5``, edges at ``0x1FF`` and ``0x200``, and the alias words folded into the held words.
- Ten words past the part (``0x200`` to ``0x203``, ``0x3FC`` to ``0x3FF`` and two random ones), each written in one slice and by broadcast and read back in every slice with the word ``0x200`` lower, which each gets a value first.
- Walks past the part, in every slice, for every first chunk and both ports: a map whose root at ``0x1FC`` has children from ``0x1FE`` to ``0x20D``, the children past the part written as a 1,024-word image would write them, leaves at the folded words ``0x000`` to ``0x00D`` (one of them the root of another map), and two maps whose roots are ``0x201`` and ``0x3FC``.
- The IDCODE ``0x04C51001`` through the TAP, and at ``0x8001``: read, written twice and read again, with the 15 addresses one bit away from it read as 0.

Results
-------

Sign-off's lock, design, bench, coverage and mutants, four cores each, on the final sources.
The base's own runs are ``make bench-slice``, ``make bench-engine`` and ``make bench-engine-eco`` (lock, design and bench).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lookups per 1,000 cycles (workload, random slices)
     - Lines, branches
     - Mutants (all, control)
     - Survivors
   * - ``lpm_slice-n512``
     - 11 runs pass, 19.4 s
     - 2,000.0; 1,764.5
     - 100%, 100%
     - 29 of 30, 19 of 20
     - 21, 91
   * - ``lpm_engine-n512``
     - 11 runs pass, 20.3 s
     - 2,000.0; 1,764.5
     - 99.4%, 98.4%
     - 29 of 30, 19 of 20
     - 5, 103
   * - ``lpm_slice``
     - 11 runs pass, 20.3 s
     - 2,000.0; 1,743.0
     - 100%, 100%
     - 29 of 30, 17 of 20
     - 21, 91, 97, 109
   * - ``lpm_engine``
     - 11 runs pass, 23.9 s
     - 2,000.0; 1,743.0
     - 99.4%, 98.3%
     - 29 of 30, 19 of 20
     - 5, 103
   * - ``lpm_engine-eco``
     - 11 runs pass, 18.2 s
     - 2,000.0; 1,743.0
     - not run
     - not run
     - -

The bench times are the runs' own wall time, without the build.
The half-depth power virus reads the node banks at 0.670 of full rate (0.667 on the base), and the ceiling window of both parts carries 2.000 redirects a cycle.
The six lines and branches that the half-depth top leaves are the base top's six, in the revision's copies of the register port and TAP and in the MBIST sequencer.

Every survivor is one of the base's, with the reasons already recorded (Mutant survivors of the gated RTL, and the records it names).
No test at the pins can reach them:

- 21 and 5 change only the grant order of one bank arbiter, which the interface leaves free; only ``make bench-virus``, whose probe reads the arbiters inside the design, sees them.
- 91 holds the slice's ``req_ready`` out of reset, which the request crossbar never reads during the reset.
- 103 changes a slice's redirect output data only while its valid is low.
- 97 and 109 keep a walk gate open, which changes power alone; the half-depth slice's draw proved its two walk-gate mutants equivalent.

Base against release 1.5
------------------------

``make bench-compare`` ran the three base configurations again and compared every line that the bench prints, FIGURE lines, counts and verdicts, with release 1.5's, taken from its own tree (commit 39c2ad2) by ``scripts/bench_compare.py --write`` into tests/bench_release15.txt::

  BENCH COMPARE PASS: 234 check lines of 33 runs equal to the reference

The logs of ``make bench-slice``, ``bench-engine`` and ``bench-engine-eco`` also compare equal.
The simulator's report lines and the sign-off probe's lines are left out, because they name paths and line numbers.

Seen to fail
------------

- ``make bench-compare-case``: the top's workload log with ``FIGURE lookups_per_kcycle`` at 1999.0 fails on check line 3.
- ``make bench-case-write-bit9``: with a table port that drops bit 9 on writes, the half-depth run ``tables`` fails at the edge test, where the write to word ``0x200`` of slices 3 and 4 lands on word ``0x000``; the same run passes on the real RTL.
- ``+image_fault=5`` gives a 1,024-word full image, which the half-depth image check rejects (3,078 problems: writes and children past the part, result words that no walk reaches).
- By hand, a node bank that drops writes past the part but reads the folded word, with every read of a single word past the part taken out of a copy of the bench: the walks past the part answer the folded leaves' values where the model gives the root's own match, for example ``value 72097423, expected hit 1 value 362a5a2d``.

Not run
-------

The gate-level runs of the half-depth bench (sign-off's gatesim) wait for the part's netlists.
In the project's simulator the half-depth part ran only ``tables`` (the bit-9 case and its control) and the image fault; the eleven runs above ran in sign-off's.
