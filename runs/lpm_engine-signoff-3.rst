Top sign-off, second whole run
==============================

The second whole run of the top ran on the layout of the first, after two fixes outside the layout: the slice's intake assertions were removed (commit 950e0a0), and the bench builds its steady-state response backlog before the workload window (commit 068c576).
The slice's own whole run had passed on the same GDS and RTL just before.

::

   PASS  gatesim      20 of 20 runs, from seed1 to seed3 and ones, on the synthesized and final netlists
   PASS  power        note: each lpm_slice counts with the 16.09 mW of its own run
                      note: activity is counted from 9085.6 to 10860.7 ns of the run's 10962.8
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 19.139 % (at most 1.92), 134 mV at u_slice6 (256.824, 65.257)
           fail drop/VSS: 3.798 % (at most 1.92), 26.6 mV at clkbuf_leaf_201_core_clk (202.77, 264.06)

It took 2,375 s and ended in SIGNOFF FAIL with 25 checks passed.
Every check passed but ir; gatesim, power and levels failed only on the rows of signoff/pending that the run had read at its start, which said they would fail (``nothing fails under the pending row: remove the row``).
Those rows are removed, so on the present pending list the verdict of this layout is SIGNOFF OPEN, with ir open.

::

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2375 s
   FAIL  levels       fail pending/*: nothing fails under the pending row lpm_engine:levels: remove the row
   PASS  goals        1 of 1 items passed      (bench_lookups_per_kcycle 2000 against at least 2000)
   SIGNOFF FAIL lpm_engine (not signed off): 25 passed; failed: gatesim, power, levels; open: ir

The figures were written to runs/signoff.csv with ``--record``.

Diagnosis of the drop
---------------------

The worst drop of each 50 um tile, from sign-off's VDD voltage map, in mV (north at the top):

::

   102.3 102.6 108.9 109.3 108.9 108.9 103.5 103.8  99.6
    95.4 103.9  97.9 110.7 107.4 110.5  99.6 105.0  98.4
    95.4 101.8 101.8     -   120.7     -   100.7     -   99.4
   103.6 114.1 117.7 121.2 120.9 118.1 109.3 104.5 103.9
   113.0 119.3 123.6 124.3 125.3 124.2 114.5 114.9 111.6
   112.9 119.1 123.6 124.6 126.3 123.9 119.5 114.9 120.1
   119.2 127.8 124.7 133.6 128.1 134.0 126.3 130.2 126.7
   127.1 128.2 132.8 133.1 133.3 133.4 130.9 130.0 129.0

The VSS map on the same mesh peaks at 26.6 mV and is 10 to 20 mV in most tiles.
The VDD drop is at least 95 mV everywhere, even in tiles with a bump, so it is not the load's spread over the mesh but a resistance between the feed points and the whole mesh.
The suspects, to be traced from the VDD points down before any strap is added:

- Each bump feeds one point on a 1.6 um M9 strap; M9 has 0.4 ohm a square at sign-off, and the machine's notes saw one point a bump read about twice the drop of points spread on the straps under the 16 um pad.
- VDD reads five times VSS on a mesh drawn the same for both, which one feed point cannot explain alone; the VDD straps' M8 to M9 vias may be fewer than the VSS straps'.

Not changed in this run: the grid, the feed points and the layout.
The IR hot-spot check (``make check-ir-hotspots``) cannot pass until the top's drop is mended.
