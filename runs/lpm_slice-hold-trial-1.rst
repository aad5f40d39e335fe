Slice hold reserve at the grade: a trial of 11 ps
===================================================

At the grade's layout the slice signs off with +8.5 ps of hold at FF, and flat timing reads +8.2 ps inside a slice copy, against +11.5 ps and +10.9 ps in release 1.2.
The slice's flow keeps a hold reserve of 7 ps at its own extraction (``flow/lpm_slice/eco.tcl``) and repairs hold with an 8 ps margin at global route, as in release 1.2.
This trial asked what a larger reserve costs.

Run
---

A copy of the slice's stage scripts with the reserve at 11 ps and the global-route hold margin at 12 ps, built with ``make finish-slice FLOW_DIR=build/trial_flow BUILD_ROOT=build/trial_hold`` at 833.3 ps, against the standing slice of the same commit.
Figures are the flow's own extraction at the end of the ECO stage (``reports/eco.txt``), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standing (7 ps reserve)
     - Trial (11 ps reserve)
   * - setup, function mode, SS
     - +11.7 ps
     - +10.3 ps
   * - hold, function and shift modes, FF
     - +8.8 ps
     - +13.7 ps
   * - hold buffers added, tree to ECO stage
     - 1,385
     - 2,653
   * - nets routed again by the ECO stage
     - none (no repair needed)
     - 2,100

Release 1.2's slice took 2,293 hold buffers for its +11.5 ps.

Decision
--------

Not taken.
The trial buys 4.9 ps of hold with 1,268 more buffers (about 6% more cells), more leakage and a second routing of 2,100 nets, while the standing slice already keeps the 7 ps that flat timing needs (flat reads 0.3 ps under the slice alone in this release, against the 4 to 6 ps that the reserve allows).
The hold figures stand in the release record as a cost of the grade's closure.
