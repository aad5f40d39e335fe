Worst paths at the 1.2 GHz grade, by class, before and after
==============================================================

The grade's closure began by reading the worst setup paths at 833.3 ps from a placed and a routed run of each level, and flat, with the RTL of release 1.2 (unchanged in this release), and by sorting them into the timing plan's classes.

Runs
----

- Before: the first build with the flow's period at 833.3 ps (commit f9c9db1's period plumbing, before its two SDC changes), both levels from synthesis to the final database with ``make views-slice`` and ``make gds-engine``, kept as a copy.
  The top's paths were read with that build's own SDC (the release 1.2 SDC with the period taken from ``CORE_PERIOD_PS``); the flat run reads the SDC of this commit, which differs only in the top's scan budget and reset input delays.
- After: the final build of this release, the same slice and the top rebuilt with the two SDC changes below.
- Each column is ``scripts/path_classes.tcl`` on the named database (``make path-classes-slice``, ``-engine`` and ``-flat``): the worst setup path of each endpoint, up to 3,000 endpoints a path group, at SS in function mode, sorted by ``scripts/path_classes.py``.
  Placed databases are timed with estimated wires and ideal clocks, final ones with their extracted parasitics and propagated clocks; flat is both levels' final netlists and parasitics.
- The counts are endpoints below 0 ps and below 30 ps.
  The slice did not change between before and after, so its columns stand once.

Slice (ps)
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Final
     - Final, endpoints under 30 ps
   * - node-step decode
     - 35.3
     - 11.7
     - 15
   * - slice boundary (``rsp0_ready`` to the result lanes)
     - 58.0
     - 27.2
     - 1
   * - contexts
     - 38.4
     - 30.1
     - 0
   * - bank arbiter
     - 35.6
     - 33.9
     - 0
   * - result
     - 63.6
     - 35.0
     - 0
   * - SRAM write (address and data into the banks)
     - 40.4
     - 38.0
     - 0
   * - descriptor
     - 71.6
     - 50.9
     - 0
   * - intake
     - 60.5
     - 61.1
     - 0
   * - MBIST collars
     - 54.5
     - 86.7
     - 0
   * - table port
     - 152.6
     - 140.3
     - 0
   * - SRAM read (bank outputs)
     - 52.2
     - 158.3
     - 0

No endpoint of the slice misses at the grade.
Sign-off of the slice at the grade reads +18.3 ps setup and +8.5 ps hold.

Top (ps)
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Before, placed
     - Before, final
     - After, placed
     - After, final
   * - scan ports
     - 58.4
     - -54.0 (1 endpoint)
     - 60.6
     - 93.6
   * - packet bus
     - 76.4
     - 75.6
     - 61.2
     - 89.8
   * - request and response ports
     - 86.6
     - 79.9
     - 75.6
     - 102.1
   * - response merge
     - 102.9
     - 91.6
     - 81.5
     - 114.1
   * - crossbar
     - 98.0
     - 102.3
     - 82.2
     - 92.4
   * - redirect path
     - 72.5
     - 105.0
     - 76.2
     - 87.2
   * - slice boundary (slice pins to the crossbar and merge)
     - 129.7
     - 115.0
     - 129.9
     - 105.7
   * - register port
     - 168.1
     - 144.2
     - 160.9
     - 119.0
   * - drain
     - 66.3
     - 123.5
     - 53.9
     - 142.5
   * - TAP and MBIST
     - 204.1
     - 108.9
     - 159.2
     - 135.5
   * - table fan-out
     - 147.5
     - 128.9
     - 192.2
     - 185.7

Flat (ps, final netlists)
-------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - node-step decode (inside a slice copy)
     - 11.6, 120 endpoints under 30 ps
     - 11.6, 120 endpoints under 30 ps
   * - contexts, bank arbiter, result, SRAM write
     - 30.1, 33.9, 35.0, 38.0
     - the same
   * - request and response ports
     - 56.1
     - 87.9
   * - packet bus
     - 66.7
     - 90.3
   * - scan ports
     - 27.2
     - 78.0
   * - slice boundary (a register in one copy, the other end in the top or another copy)
     - none among the 3,000 worst core_clk endpoints, whose slack reaches 92.8 ps
     - the same

Flat timing (``make check-flat-timing``) passes at both periods on the final build, setup +11.6 ps at 833.3 ps and +67.1 ps at 888.8 ps, hold +8.2 ps at FF.

Classes and fixes
-----------------

- Scan ports (the top).
  The only miss of the grade: ``scan_in[160]`` to the scan input of ``u_cfg_port.u_ack_sync.stage1[1]``, -54.0 ps in the flow and -68.9 ps in sign-off, in function mode.
  Chain 160 is a ``cfg_clk`` chain whose head is that synchronizer stage, and its port carries the ``core_clk`` budget of every scan port as well.
  The crossing bound of one ``core_clk`` period starts at the mean ``core_clk`` arrival (409 ps) plus the 360 ps budget, so the head had 37 ps for its wire at 833.3 ps against 93 ps at 888.8 ps; its buffered wire from the south edge to the hub takes 91 ps.
  No placement reaches it: any chain head on the other clock that is not beside its pin misses.
  A first fix declared false paths between the other clock and a top scan port, since a chain holds one clock's flops; sign-off's crossing check rejects that, because a false path overrides the crossing bound (runs of the top at both periods, 17 of 19 items of ``constrained`` and 2 of 3 of ``exceptions``).
  The fix taken is the function mode's scan budget at the top, 250 ps in place of 360 ps: the scan ports carry nothing in function mode, and their budget only keeps them timed.
  After it the class is +93.6 ps.
- Node-step decode (the slice) stays the worst class in the slice and flat, at +11.7 ps in the flow and +18.3 ps at sign-off; nothing was changed for it.
  Its cause is the route stage's setup repair, which trades slack for area down to its margin on global-route estimates; runs/lpm_slice-spares-setup-1.rst traces the same mechanism in release 1.2.
- Every other class of both levels has at least 27 ps at the grade in the final databases, and the top's own classes at least 87 ps; none needed a fix.
  In particular the slice boundary keeps 27.2 ps inside the slice with each side's budget at 450 ps, and 105.7 ps at the top.
- Resets (the top): not a timing miss, but ``make check-placed-engine`` found the reset ports without an input delay.
  Each reset port now has an input delay of its own clock, and the class reads +238 ps at the grade.

No RTL change was needed, so the RTL freeze stays at release 1.2's.
