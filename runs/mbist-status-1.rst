MBIST status crossing of the tops
=================================

Every top carried two faults in the crossing of the MBIST status from ``core_clk`` into ``tck`` (review rows R10-1 and R10-2).
The sequencer cleared done and the fail flags on one edge, in a core reset and at a start, while the TAP took the flags without a synchronizer and masked them with a done two ``tck`` flops late, so a capture just after a core reset read "done, no failures" after a failing run.
Busy and done crossed as two unrelated bits, so a capture could show a pair that the sequencer never held.
The slices were not involved.

Fix
---

- RTL (commit 448a8de): the sequencer keeps busy and done as a two-bit run state in which every change moves one bit (idle 00, busy 01, done 11, and 10 between done and idle in a core reset), and the TAP synchronizes each bit and decodes it.
  A core reset lowers bit 0 at once and bit 1 five cycles later.
  The fail flags are loaded only on the edge that enters done, have no reset, and are kept through every later start and reset, so they are still whenever the TAP sees done, which masks them otherwise.
  The half-depth TAP has the same change, and revision 1's patch takes the new port in its context lines only.
- The crossing rows of both parts' sign-off configurations and the interface specification's sentences on the status capture and the core reset say what the RTL now does.
- Bench (commit c2fd440): ``mbist_reset_status`` in sign-off's bench of all four tops, and ``mbist_status_cross`` as the project check ``check-status-crossing`` on both parts' RTL and in CI, because it forces a net inside the top.

Tests before and after
----------------------

Both tests were run with the simulator on the RTL of commit 67a1088 (the three changed top files of each part taken from git) and on the new RTL, for the base top and the half-depth top, with the same results on both.
On the old RTL the crossing test's source line pointed at the old ``{mbist_busy, mbist_done}`` wires, in a copy of the bench made for that run.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 67a1088
     - New RTL
   * - ``mbist_reset_status``, six core resets from -8.2 to +16.1 ns about the edge into Select-DR-Scan, every flag set
     - BENCH FAIL, 4 errors: at 0.5, 5.3, 10.7 and 16.1 ns the capture reads busy 0, done 1, flags ``000000000000``
     - BENCH PASS: idle at -8.2 and -3.1 ns, the pre-reset done with every flag at the other four, and 0 in the next capture
   * - ``mbist_status_cross``, either bit 0.4 ns late, 51 runs and 18 resets with a ``tck`` edge moved across the change
     - BENCH FAIL, 10 errors, the first "busy 0, done 1, flags 000000000000, no state the sequencer held" after a start from done; with the error limit raised, 130 errors, among them 9 of busy 1 with done 1 and 9 of busy to idle without a reset
     - BENCH PASS, with bit 0 in flight at 5 edges and bit 1 at 14
   * - the crossing test on an RTL copy whose core reset drops both run bits at once
     - -
     - BENCH FAIL, 5 times "went from done to busy without a start"

Both tests take 3 to 6 s in the simulator.
The half of fault 2 at a start (busy 1 with done 1) cannot be reached with the bench's 20 ns ``tck``, because start reaches the sequencer about 3 ns after the Update-DR edge (row R10-3).
The existing runs ``tap``, ``mbist_fault`` and ``resets`` pass on both parts, and their logs equal the old bench's.

Layout
------

The RTL change reaches every top, so the four tops were laid out again from their new netlists with the committed flow, and revision 1 was made again on the new base by its ECO, at both grades.
The slices keep their layouts: their netlists, final netlists, DEF and GDS equal release 1.5's build (``lpm_slice``) and the half-depth part's first build byte for byte (``make check-slice-release``, runs/slices.sha256).
No ECO script or patch became unused: the tops' own ECO stages and the revision's patch and ECO run on the new layouts.

The first sign-off of revision 1 on the new base failed setup::

   FAIL  slack        41 of 42 items passed, 177 s
           fail setup/func/SS: -0.07548 ns (at least 0), u_cfg_port.read_select[7]$_DFF_P_/QN to u_cfg_port.core_rdata[26]$_DFFE_PP_/D

The revision's address decode had taken five of the eight NOR2 spares of the register port's near island before the seven gates that join the IDCODE bits into ``core_rdata``, so bit 26's NOR2 went to the far island, 33 um from its point, and the base's hold buffer on that register's read path (``hold17002``, 62 ps) drove the long wire (103 ps).
The ECO script now reserves the seven NOR2s and their inverters first, nearest their registers and the read data's drivers, and builds the decode from the spares left (commit 37cd2e4).
Bit 26's gates then sat 15 and 7 um from their points, and ``signoff run --only slack`` read +68.5 ps at 888.8 ps and +13.0 ps at the grade, the same path still the worst at the grade.
The revision's record run at 888.8 ps then passed, but ``make checks-eco`` failed the flat timing check at 833.3 ps on that path::

   FAIL setup func   slow  registers     -4.5 ps  ports     53.6 ps (not judged here)
   FLAT TIMING FAIL: 1 of 6 checks of lpm_engine miss, paths in build/checks/eco/flat/paths_lpm_engine_833.3.txt

On the base's own database and parasitics bit 26 had +117.8 ps at 833.3 ps, and the revision's NOR2 (38.8 ps), inverter (44.6 ps) and the hold buffer's longer wire (29.9 to 62.1 ps) took 122 ps of it.
The other six IDCODE bits had +146 to +220 ps.
The base top's repair on the routed database now times those seven registers with 150 ps more setup uncertainty than the SDC's 30 ps (commit e55523b, flow/lpm_engine/eco.tcl); the stage guards on the block, so the half-depth top, which has no revision, was rebuilt byte for byte as before.
A first try with 100 ps changed nothing, because the base's slack there was above it: the stage read +46.5 ps with the margin and repaired no path into those registers.
With 150 ps it read -3.5 ps, two repair rounds ended at +22.3 ps with the margin, and the revision's read path then read +62.8 ps at the grade in ``signoff run --only slack``, below the scan-in path at +58.0 ps.
The failing and the superseded record runs of revision 1 (the first on the old spare choice, the second on the base before the margin) were stopped by hand once they no longer served; only the second, which had passed, wrote figures, and the final runs replaced them.
A flow-only ``set_max_delay`` at the seven registers was tried in a timing session on the routed base and left for the uncertainty, because ``set_max_delay`` drops the clock uncertainty and the setup time from the check, while the uncertainty keeps the SDC's check with a larger margin.

Sign-off
--------

Each top ran alone in a whole run with ``--record`` on the build of the working tree, in /var/cache, on its final layout (commit e55523b), with the new bench run; the half-depth top's layout was not changed by the margin (its rebuild gave the same files), so its run from before the margin stands.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power
     - Static IR, VDD and VSS
     - Verdict
   * - ``lpm_engine``
     - +113.4 ps (release 1.5 +81.7)
     - +7.0 ps (+7.7)
     - 139.89 mW (139.31)
     - 4.68 and 4.29 mV (4.74 and 4.87)
     - SIGNOFF PASS
   * - ``lpm_engine-eco``
     - +113.5 ps (+82.0)
     - +7.0 ps (+7.7)
     - 139.89 mW (139.31)
     - 4.68 and 4.29 mV (4.74 and 4.87)
     - SIGNOFF PASS, frozen 17 of 17
   * - ``lpm_engine-eco-1200mhz``
     - +58.0 ps (+26.5), worst at ``scan_in[160]``; the read of ``0x8001`` +62.8 ps
     - +7.0 ps (+7.7)
     - 149.39 mW (148.79)
     - 4.99 and 4.57 mV (5.06 and 5.19)
     - SIGNOFF PASS
   * - ``lpm_engine-n512``
     - +84.5 ps (release 1.6 record +67.1)
     - +5.9 ps (+10.4)
     - 119.45 mW (118.91)
     - 3.73 and 3.81 mV (5.17 and 5.30)
     - SIGNOFF PASS

The project's checks passed on this build: ``make checks``, ``checks-eco``, ``checks-n512`` and ``check-parts``, with flat timing of the base and revision 1 at +81.4 and +25.9 ps of setup (888.8 and 833.3 ps) and +8.1 ps of hold, the half-depth part at +30.2 and +9.7 ps, and the worst hot spots at 7.61, 8.11 (grade) and 7.62 mV.
The revision ECO used 32 spares and changed 61 nets (release 1.5: 36 and 67).
The top's own power at the workload window (``make power-workload-engine``) is 19.97 mW at 1.125 GHz and 21.26 mW for revision 1 at the grade (19.29 and 20.53).
CI (``.ci/run`` on a clone of e55523b with an empty ``HOME``) passed 26 of 26 steps in about 16 minutes.
The three slice configurations passed on the same build without change.

Hold cells of the base top by cause (``make hold-cells-engine`` and ``scripts/hold_causes.py`` on the final DEF, inserted cells):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - This layout
   * - packet bus inputs
     - 1,291
     - 1,060
   * - crossbar D from the request ports
     - 750
     - 618
   * - crossbar register paths
     - 362
     - 198
   * - redirect register paths
     - 541
     - 113
   * - scan shift
     - 865
     - 715
   * - others
     - 275
     - 205
   * - total
     - 4,084, 255.4 um2
     - 2,909, 178.1 um2

The half-depth top has 2,878 (181.3 um2) against 3,810.
The fall of the redirect register paths' padding was not traced; the RTL change touches none of those paths.

Fresh-clone build
-----------------

``make signoff`` from a fresh clone of b69f452, into an empty build folder and with an empty ``HOME``, ran without a stop in 115 minutes.
All seven configurations gave SIGNOFF PASS, and ``make check-slice-release``, the project's checks of both parts and of revision 1, the bench comparison with release 1.5 and the views all passed.
The four tops' sign-off figures equal those of the record runs above to the last reported digit: setup +113.4, +113.5, +58.0 (grade) and +84.5 ps, hold +7.0, +7.0, +7.0 and +5.9 ps, power 139.89, 139.89, 149.39 and 119.45 mW, and worst static drop 4.68, 4.68, 4.99 and 3.81 mV.
The record build was lost with its machine, so the tops' files were compared by these figures only, not byte for byte; the slices' files match their digests (``make check-slice-release``).
``make release-runs`` on the same build then passed for all seven configurations with the release bars (runs/release-9.rst).

Not run
-------

- The short-reset branches of the sequencer (a run state still at 10 when the reset ends, which needs a core reset below the 16-cycle minimum) are not covered by the bench: coverage lists lines 83, 144 and 238 of the sequencer among its few uncovered ones.
