Design review
=============

The plan was reviewed before design work by reading the requirements and the plan and working concrete cases through them.
Each row below is a fault that was shown with a failing case, the fix taken into the plan, and the test or run that covers it.
Rows R2-1 to R2-3 come from a second reading of the plan, which found them by reasoning alone.
Rows R3-1 to R3-4 come from a separate reading of the reworked top power grid (the specification's Power section) against the requirements, made apart from the grid's design, which recomputed the budgets with a mesh model of the grid and checked the grid stage's database against the kit's rules.
Rows R4-1 to R4-6 come from reading the results of release 1.0 against the requirements' power virus, size estimates and routing goals.
Rows R5-1 to R5-8 come from reading the plan of release 1.2 (spare cells and the revision ECO) against the requirements and the project at release 1.1, and rows R5-9 to R5-15 from the findings of that release's work.
Rows R6-1 to R6-4 come from one reading of the plan of release 1.3 (the 1.2 GHz grade) against the requirements and the project at release 1.2, and rows R6-5 to R6-15 from the findings of that release's work.
Rows R7-1 to R7-8 come from one reading of the plan of release 1.4 (clock gating by register group) against the requirements and the project at release 1.3, and rows R7-9 onward from the findings of that release's work.
Rows DR-34 to DR-39 come from one reading of the plan of release 1.5 (smaller outlines from measured area and routing demand) against the requirements and the project at release 1.4, and rows R8-1 onward from the findings of that release's work.
Rows DR-40 to DR-45 come from one reading of the plan of release 1.6 (the half-depth part) against the requirements and the project at release 1.5, and rows R9-1 onward from the findings of that release's work.
Rows R10-1 onward come from two faults of the MBIST status crossing of every top, found after release 1.6's record build by working timed cases through the RTL, and from the findings of their fix (runs/mbist-status-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With one response output per slice shared by both ports, the mix of heads random-walks and a response port idles about one cycle in eight (about 1,875 lookups per 1,000 cycles against 2,000).
     - serious
     - Two response lanes per slice, kept apart through the column merges and the tree.
     - Bench run ``test=workload``: throughput figure, and no request-ready drop in the measured window.
   * - DR-02
     - Outer calls fill a slice's contexts and queue ahead of a redirected call in the reserved context, so ``rdi_ready`` stays low and every redirect in the engine stops.
     - serious
     - An outer call keeps its context until a redirect-queue entry is reserved for it; the central arbiter picks only redirects whose target is ready.
     - Bench run ``test=maps``: every slot of several outer maps names one slice, at full rate from both ports, all answered before the watchdog.
   * - DR-03
     - With random home slices a slice wants more than its free contexts in about 17% of cycles, its queue fills and a port stalls for all slices.
     - serious
     - Capacity counted over ``THREADS - 1`` contexts and the intake depth derived; the workload spreads requests evenly and fails on any ready drop, and a random-slice run reports its own figure.
     - Bench runs ``test=workload`` and ``test=random_slices``.
   * - DR-04
     - ``THREADS`` set by cell count can land at 12 to 14, where a fixed goal of 2,000 cannot be met.
     - serious
     - The goal scales as 125 per context, at most 2,000, and is fixed together with ``THREADS``.
     - Trial-synthesis record in runs/; workload run against that goal.
   * - DR-05
     - Slot words that name outer maps in turn (slice 1 descriptor 5 to slice 6 descriptor 9 and back) make a call redirect for ever and fill every context.
     - serious
     - A call that arrives on the redirect input and finds anything but an LPM map is answered as a miss.
     - Bench run ``test=maps``: outer-to-outer slots in one slice and across two slices, under load.
   * - DR-06
     - The fakeram Liberty files give every size about 3.2 mW at 1.125 GHz, and sign-off adds the estimate on top, so SRAM power would be counted about 3.6 times.
     - serious
     - The build writes run-time copies of the three Liberty files without power groups, and sign-off reads them.
     - Slice sign-off power report: each SRAM instance at its estimate.
   * - DR-07
     - At about 1.1 W/mm2 and one bump per 5,000 um2 per rail, the top's drop at 1.25 times power is near 2.2%, above the first split of 2.0%.
     - serious
     - 16.8 mV for the top and 4.2 mV for the slice; 1.92% and 0.48% at workload power; feed points at the bump pads.
     - Sign-off ``ir`` at both levels and the hot-spot IR script at 1.25 times power.
   * - DR-08
     - A synchronized ``trst_n`` leaves the TAP and the MBIST start unreset while ``tck`` is stopped, so a random start bit runs March C- and overwrites loaded tables.
     - serious
     - TAP flops reset asynchronously by ``trst_n``; MBIST start held at 0 in Test-Logic-Reset.
     - Bench run ``test=tap``: ``trst_n`` low with ``tck`` stopped, tables intact; a TAP access in the first ``tck`` cycle after ``trst_n`` rises.
   * - DR-09
     - About 6,600 top flops do not fit in 16 chains of 300.
     - minor
     - Chain count fixed from the first synthesis: 9,798 top flops need 36 top chains, so ``scan_in[195:0]``.
     - Scan shift simulation through every chain; the CI floorplan check holds chain lengths to 300.
   * - DR-10
     - One redirect forwarded a cycle caps outer-map traffic at 1,000 per 1,000 cycles, and a redirect held for a busy target blocks the other seven.
     - minor
     - Up to two forwards a cycle, one into each row, among ready targets.
     - Bench run ``test=maps``: outer-map calls at full rate, with their throughput printed.
   * - DR-11
     - A 28-bit descriptor word cannot hold an outer map's eight slots of 9 bits.
     - minor
     - An outer descriptor holds a base and a count; slot s is word base + s.
     - Bench run ``test=maps``: 1-slot and 8-slot outer maps and a slot beyond the count.
   * - DR-12
     - A core reset clears the packet-bus valid flops, and ``pkt_in``, which cannot refuse a beat, loses the beats sent meanwhile.
     - minor
     - The two packet-bus stages have no reset.
     - Bench run ``test=core_reset``: every beat appears two cycles later through the reset.
   * - DR-13
     - A single March C- address count of 0 to 255 aliases addresses 64 to 255 onto the 64-word bank and flags good descriptor banks.
     - minor
     - The 64-word collar acts and compares only while address bits 7:6 are 0.
     - Bench runs ``test=tap`` (good memories, no flag) and ``test=mbist_fault`` (a stuck bit in every bank type, every flag).
   * - R2-1
     - A lookup holds result address 20 while its response queue is full; software deletes the prefix, reuses word 20 for another map, and the lookup later returns the other map's value with hit 1. Node blocks and queued redirects have the same hazard, and backpressure has no bound.
     - serious
     - A DRAIN register: its write blocks both request ports and is acknowledged once every call accepted before it has been answered. The interface specification requires a DRAIN between unlinking a word and reusing it.
     - Bench run ``test=tables``: DRAIN with lookups in flight and with response ready held low.
   * - R2-2
     - With ``rsp0_ready`` held low, port-0 calls fill the shared contexts and request queue of a slice, a port-1 call to it cannot start, and a cluster that takes port-0 answers only after that port-1 answer hangs.
     - serious
     - The interface specification requires each response port to accept responses without waiting for the other. Contexts and queues stay shared, because reserving them per port costs a quarter of the contexts at the throughput goal. Whether the cluster keeps this rule has not been confirmed.
     - Bench run ``test=tables``: random ``rspN_ready`` on both ports; the rule itself is an integration requirement.
   * - R2-3
     - The engine's IR run has no source for SRAM power, since only the slice limits hold it, so the top grid would be checked with about 62% of its current.
     - serious
     - The top's IR run takes each slice's power from the slice's own sign-off run, SRAMs included.
     - ``make check-level-power`` on the top's sign-off run: each slice copy counts with its own run's power (16.1 mW, 7.5 mW of it in SRAMs), and the totals must add up.
   * - R3-1
     - The plan expected 4 to 5 mV on each rail from a uniform bump lattice, but about 79% of a slice copy's current is drawn at its node-bank end, about 30 um beyond the last bump row; a mesh model with the real loads gives about 6 mV at the corner slices' ends.
     - minor
     - The Power section now expects 5 to 6 mV and names the worst places.
     - Top sign-off ir check: 5.33 mV on VDD and 5.44 mV on VSS, worst in the hub (runs/lpm_engine-ir-2.rst).
   * - R3-2
     - The plan counted 26 supply straps a rail in each slice copy; the slice's LEF has 43 VDD and 44 VSS straps with the node-bank ones, so each takes about 0.5 mA, not 0.9 mA.
     - minor
     - Count and current corrected in the Power section.
     - The same ir run.
   * - R3-3
     - Sign-off's drop file gives each slice copy a single node at its centre, so the hot-spot sum missed the top's drop at the copy's bank end, up to 1.1 mV higher in the mesh model.
     - minor
     - ``make check-ir-hotspots`` takes the worse of the copy's node and the top's cells within 10 um of the copy.
     - ``make check-ir-hotspots`` on the top's run; bad case ``tests/cases/ir_hot_spots_edge`` (a hot top cell beside a copy) fails it.
   * - R3-4
     - The requirements' power virus keeps the node banks reading at near full rate, while two requests a cycle hold the 32 banks at no more than half rate, and the IR power comes from that run.
     - minor
     - The specification's power-virus section states the measured bank read rate and why the ports' ceiling bounds it; with the slices' logic power doubled the mesh model still gives about 9 mV against 13.4 mV.
     - Bench run ``make bench-activity`` (runs/power-virus-1.rst). Release 1.1 replaces the workload with the virus run of R4-1 as the slice's sign-off power.
   * - R4-1
     - Sign-off's power came from the workload run at the request ports' ceiling: node banks at 0.50 reads a bank and cycle, about 12 of 18 contexts busy, and a trie of 113 of the 1,024 node words. The requirements' power virus drives every context back to back into full tries, so the slice's power and both levels' IR could be understated.
     - serious
     - A virus run in which every call homes on ``u_slice0``, both ports offer a call every cycle and the packet bus carries random data, on full tries in every slice. The slice's sign-off power takes that run, and the top counts each copy at it, so the top's figure bounds any traffic that the ports can carry. The specification derives the expected rates.
     - Bench run ``test=virus`` in the slice's sign-off bench (FIGURE lines for every rate), the slice's power and ir checks, ``make check-level-power``, ``make check-ir-hotspots`` (runs/power-virus-2.rst).
   * - R4-2
     - The workload ran on a trie whose 16 nodes of a level were one word, so the response data and the top's own activity were not those of real tables.
     - minor
     - The workload run and the long run use the full tries of R4-1 in every slice, with the same window and goal.
     - Bench runs ``test=workload`` and ``make bench-long`` (runs/bench-long-2.rst).
   * - R4-3
     - Two bank-arbiter mutants (21 and 5) survived because no test bounded how long a context waits for its bank.
     - minor
     - The specification bounds a call's latency at 634 cycles from the round-robin rule, the virus run checks every call against it, and ``make bench-virus`` checks the rule on every grant of every arbiter.
     - ``make bench-virus`` kills both mutants, with the virus on ``u_slice0`` for mutant 21 and on ``u_slice5`` for mutant 5. Both still survive sign-off's mutant draw, whose bench has no arbiter probe (runs/mutants-2.rst).
   * - R4-4
     - The specification planned 24,000 cells a slice and 17,000 for the top, while synthesis gives 18,063 and 30,337 at ``THREADS`` 18.
     - minor
     - The Levels table now plans 18,100 and 30,300 cells, and a subsection accounts for the top's cells unit by unit.
     - ``make count-units``; bad case ``tests/cases/cells_by_unit_floating.txt`` (a cell on floating nets) fails it.
   * - R4-5
     - The top's global route left 121 gcell edges over their adjusted capacity in the strip below the south slices, where 548 pins in the middle 128 um of the south edge ran sideways to the channels.
     - minor
     - The slices' scan ports spread along the slice row under each column's scan pins, and the top's own chain ports stay within 24 um of the centre. The floorplan stops unless exactly 320 scan ports reach a slice.
     - The top's route log and congestion report, and its sign-off (runs/lpm_engine-pins-1.rst). The strip below the south slices is free of overflow, but 11 edges elsewhere stay over capacity by one track after repair, which is open (runs/lpm_engine-overflow-1.rst).
   * - R4-6
     - The top's VDD drop map had ticks on its colour scale but no values.
     - minor
     - ``make picture-ir`` labels the scale in mV.
     - The map in doc/ir.rst, drawn from the release run.
   * - R5-1
     - A spare flip-flop in the placed slice fails the floorplan check's scan rule (no scan twin, or a scan flop on no chain), and stitching before the spares are made would put them on chains.
     - high
     - Spares carry the prefix ``spare_``, by which scan insertion, chain stitching and the floorplan check's scan rule leave them out, and the check counts them apart.
     - ``make check-floorplan-slice`` and ``check-floorplan-engine``; bad cases ``tests/cases/floorplan_spare_on_chain.tcl`` and ``floorplan_plain_flop.tcl`` fail it; scan shift through every chain on the final netlists.
   * - R5-2
     - The ECO configuration might fail the lock for lack of a locked limits file of its own name.
     - none (checked, not a fault)
     - signoff/lpm_engine-eco.toml is named as a variant of the top and includes the top's locked limits file.
     - ``signoff run signoff/lpm_engine-eco.toml --only lock``, also in CI.
   * - R5-3
     - The reference model reads ``0x8001`` as 0 and the tables run checks it as an unused address, so the bench fails on the revised RTL.
     - medium
     - The bench and model patch (eco/rev1_bench.patch) gives the model the revision's read and the bench the new IDCODE, and the tables run reads ``0x8001`` before and after writes to it.
     - The ECO configuration's bench in CI; the same patch on the base RTL fails the tap, tables and resets runs (runs/lpm_engine-eco-rev1.rst).
   * - R5-4
     - Starting the ECO from the routed database and finishing as the base does places fill and decaps again and adds thousands of cells, failing the no-added-cell goal and the base layers.
     - medium
     - The ECO starts from the base's final database with its fill and decaps, and its finish places no filler.
     - The ECO configuration's frozen check (placement, base layers) and its goals on cells added, removed and moved.
   * - R5-5
     - An incremental route moves neighbouring wires and clock trunks, so masks change beyond the rewiring while the frozen check still passes.
     - medium
     - The changed nets are routed in a scratch session in which every other net is special wiring, and only their routes are spliced into the DEF. ``[frozen]`` ``layers`` lists every mask that the ECO leaves unchanged.
     - The frozen check with its layers, and its figure nets_rerouted (50, the changed nets alone).
   * - R5-6
     - A revision constant in a package that the slice also reads would change the slice's RTL under the ECO top.
     - minor
     - The IDCODE stays in the TAP and reaches the register port by a port of the top's own modules.
     - The levels check of the ECO configuration.
   * - R5-7
     - Sign-off's bench has 11 of its 12 runs.
     - minor
     - The revision's checks and the ceiling power window go into existing runs (tap, tables, resets and workload), so no run is added.
     - The design check (11 runs, at most 12).
   * - R5-8
     - The top's overflow count moves with the placement seed.
     - minor
     - Global placement takes a fixed seed, and every overflow fix and the spare islands are judged over seeds 1 to 3.
     - runs/lpm_engine-overflow-2.rst and runs/spares-1.rst.
   * - R5-9
     - The top's sign-off power came from the workload, which sends no outer-map call, so the redirect path was idle and its 4.5 mW was missing from the top's power and IR.
     - minor
     - A ceiling window in the workload run: both request and response ports full, two redirects a cycle and the packet bus toggling every cycle, each rate checked against a bound. Both top configurations take their power from it.
     - Bench run ``test=workload`` (ceiling FIGURE lines); bad cases ``tests/cases/redirect_one_a_cycle.patch`` and ``ceiling_packet_gaps.patch`` fail it; the top's power and ir checks.
   * - R5-10
     - The virus reads the node banks at 0.667 of full rate, so the IR figures do not show a full-rate case.
     - minor
     - doc/ir.rst gives an estimate of each level's power, drop and worst hot spot with every node bank at full rate, scaled from the virus run.
     - The estimate in doc/ir.rst (no run: the slice's 17 working contexts cannot drive the banks faster).
   * - R5-11
     - The top's overflow count mostly shows where the router stopped: a pass that keeps one edge with more wires than free tracks runs every iteration and ends near 10 markers, while a pass without one stops early near 40, so clearing the slices' clock-pin edge raised the count.
     - minor
     - None in the flow. The record counts both figures, and the README keeps the best standing figure and its cause.
     - runs/lpm_engine-overflow-2.rst.
   * - R5-12
     - With one island each, 90% of the node-step decoders' and the table port's registers lie 33 to 66 um from a spare, against 6 to 37 um elsewhere.
     - minor
     - None: a second island there would add about 0.4% cells. The specification states the reach.
     - The floorplan check's reach figures for each region.
   * - R5-13
     - The slice's setup slack fell from +38.5 ps to +23.3 ps with the spares in, on a path with no spare on it.
     - minor
     - None: three slice layouts gave 14.8 to 26.2 ps at the flow's finish, so we read it as repair moving with the netlist.
     - The slice's sign-off (runs/spares-1.rst).
   * - R5-14
     - The revision's branches onto existing M5 trunks change M4, M5, V3 and V4, beyond the M1 to M3 that the new nets are held to.
     - minor
     - ``[frozen]`` ``layers`` names every mask from V5 up, and the record names M1 to M5 and V1 to V4 as changed.
     - The ECO configuration's frozen check.
   * - R5-15
     - The ECO script reuses four decode nets of the base by their synthesis names, which a new base would rename.
     - minor
     - The script checks each net by the registers in its fan-in before using it and stops otherwise.
     - ``make eco-engine`` on the base (runs/lpm_engine-eco-rev1.rst).
   * - R5-16
     - Two hand-made mutants of the revision's read survive the revision bench: the write condition stuck at 1, which only puts the IDCODE on ``cfg_rdata`` during a write's acknowledge, where the interface leaves the data undefined, and ``launch`` stuck at 1 in the read's term, which showed no change at the pins.
     - minor
     - None. Sign-off's own mutant draw landed on neither changed path in the base or the revision, and both draws pass.
     - The ECO configuration's bench, coverage and mutants (runs/lpm_engine-eco-rev1.rst).
   * - R6-1
     - With the SDC's default at 1.125 GHz and no period passed by the flow, ``make signoff`` closes the slice at 888.8 ps; the grade then reads about -32 ps in the slice, -15 ps at the top and -38 ps flat, and a stage built at one period is reused at the other because the period is not among its inputs.
     - serious
     - The flow's own ``CORE_PERIOD_PS`` defaults to the grade and reaches synthesis, every layout stage, the ECO, the views and the checks; every stamp counts it; a flow session without it stops. The SDCs keep 888.8 ps as their default and each configuration sets its part's period.
     - The grade's sign-off setup items (+18.3 ps slice, flat +11.6 ps); the floorplan log's line ``core_clk period in function mode: 833.3 ps``; ``make synth-slice CORE_PERIOD_PS=888.8`` after a build at 833.3 ps synthesizes again (18,063 cells against 18,270), and a second run at the same period does nothing.
   * - R6-2
     - The revision ECO reuses decode nets by generated names (``_31235_``, ``_31481_``, ...), so any new top netlist stops ``make eco-engine``; a join onto an M6 trunk would change V5, which the frozen table holds.
     - serious
     - Each term is found by its fan-in registers and its truth table over them, among nets whose wiring stays on M1 to M5, or built from spares alone; the ECO runs after every change of the top.
     - ``make eco-engine`` on the grade's base (two terms reused, two built, one candidate skipped for wiring on M7) and the revision's frozen check at both parts.
   * - R6-3
     - The grade's top would count each slice copy at the 1.125 GHz run's power (17.04 against about 17.7 mW), and the SRAM estimates would stay at the 1.125 GHz rate.
     - serious
     - Each top configuration names its slice run in ``[[macro]]`` ``report``; the grade's locked slice limits carry the SRAM power scaled by 1.2/1.125.
     - The levels check of each top and ``make check-parts`` (level power of the three tops, each against its own slice run).
   * - R6-4
     - runs/signoff.csv has no rows for the grade's configurations, and the 1.125 GHz slacks move by more than 2% of the period, so the first fresh-clone run fails ``record``.
     - minor
     - All five configurations are recorded from the final build before the release run.
     - The record check of each configuration in the release run (runs/release-5.rst).
   * - R6-5
     - At the grade, a ``cfg_clk`` chain's head at the top (``u_cfg_port.u_ack_sync.stage1[1]``) had 37 ps of wire from ``scan_in[160]``: its ``core_clk`` input delay of 360 ps counts from the mean ``core_clk`` arrival into the crossing bound of one period. Sign-off read -68.9 ps at 833.3 ps and -13.4 ps at 888.8 ps on the first grade layout.
     - serious
     - The top's function-mode scan budget is 250 ps; the scan ports carry nothing in function mode.
     - The top's sign-off slack at both parts; runs/grade-paths-1.rst.
   * - R6-6
     - A false path between the other clock and a top scan port, the first fix tried for R6-5, overrides the crossing bound; sign-off's crossing check failed it (``constrained``), and two of the four matched no path (``exceptions``).
     - minor
     - Not taken.
     - The timing runs of the top at both periods recorded in runs/grade-paths-1.rst.
   * - R6-7
     - ``make check-placed-engine`` failed on release 1.2's top with two ``check_setup`` warnings: the reset ports had no input delay, so the reset synchronizers' first stages were unconstrained endpoints.
     - minor
     - Each reset port has an input delay of its own clock; the maximum delays still bound the wires.
     - ``make check-placed-engine`` and ``check-placed-slice``, each at both periods; bad case ``tests/cases/engine_resets_unclocked.sed`` fails it.
   * - R6-8
     - The slice's setup fell by 15 ps with the spares in, on paths with no spare (R5-13). Side by side, the same gates at the same places were slower: the route stage, starting within its repair margin, resized the whole slice for slack and area and moved six cells of the node-step path from LVT to RVT.
     - minor
     - None in the flow; the grade meets its period with that repair.
     - runs/lpm_slice-spares-setup-1.rst.
   * - R6-9
     - A sign-off run of the slice into its default folder empties the report that a running top's power and ir checks read, so those checks of the top errored.
     - minor
     - ``make signoff`` runs the two slice runs together, before any top run, and never beside one.
     - runs/release-5.rst (the stopped preview of the top).
   * - R6-10
     - Hold at FF fell in the slice from +11.5 ps to +8.5 ps, and flat from +10.9 ps to +8.2 ps, with the slice's hold reserve of 7 ps unchanged. A reserve of 11 ps gave +13.7 ps at the flow's extraction but 1,268 more hold buffers in the slice.
     - minor
     - None: the reserve stays at 7 ps, and the release record states the figure.
     - The slice's and the flat hold figures (runs/release-5.rst).
   * - R6-11
     - The views wrote the function mode's SDC at one period only, so the hand-off had no constraints for the other part.
     - minor
     - Each part's function-mode SDC is written in a session of its own at its period.
     - ``make views``: ``lpm_*_func_1125mhz.sdc`` and ``_func_1200mhz.sdc`` in the hand-off folder.
   * - R6-12
     - The README's layout picture and the integration notes' Liberty clock-arc figures were release 1.1's.
     - minor
     - The picture was drawn from the release 1.3 top, and the arcs read from its views.
     - README (its caption names the run); doc/integration.rst, section Clocks.
   * - R6-13
     - The grade's closure moved some 1.125 GHz figures the wrong way against release 1.2: slice hold (R6-10), the top's hold (+5.6 to +4.9 ps), flat ``core_clk`` skew (46.4 to 51.9 ps), the slice's power at the virus (17.04 to 17.05 mW), the top's static drop (5.73 and 5.97 to 6.25 and 6.27 mV) and the worst hot spot (9.48 to 10.05 mV).
     - minor
     - None; each stands with its figure in the release record.
     - runs/release-5.rst.
   * - R6-14
     - At the grade's base, the tree stage's setup repair removed ``rsp1_ready``'s input buffer with 1,473 others, and the top's sign-off failed ``electrical`` (a port wired straight to logic).
     - serious
     - After each repair of the top's tree, route and ECO stages, a buffer goes back on any such port (``buffer_bare_ports`` in flow/setup.tcl).
     - The top's sign-off ``electrical`` check at both parts; the tree stage's log names the port.
   * - R6-15
     - The revision's new net ``eco_launch_a15``, aimed at M2 to M3, climbed to M6 through the channel mouth at ``u_slice5``'s corner, and the revision's frozen check failed in the release run; the record runs had left ``frozen`` out.
     - serious
     - The changed nets aim at M2 to M4, and the ECO's route step fails on any changed net above M5 (it does at M3 on this base).
     - The revision's frozen check at both parts; ``make eco-engine`` with ``ECO_TOP_LAYER=M3`` stops (runs/release-5.rst).
   * - R7-1
     - Gating the ``core_clk`` side of the register port would gate ``core_rdata``. On revision 1 a read of ``0x8001`` clears it in IDLE, and the ECO's rewired D pins (old next state OR the revision term) would get no edge in LAUNCH with the gate closed, so the read would return 0; the patch hunk on that block would no longer apply.
     - serious
     - ``core_rdata`` stays on the free clock, as does every register whose next state the revision rewires. The revision's RTL patch is rebased (hunk positions only) and the ECO stays on spares.
     - The revision bench's ``0x8001`` reads at both parts; ``make eco-engine`` with its frozen check and cell goals.
   * - R7-2
     - At the workload window the load-while-empty enables (redirect head and tail, column skid entries, port skid data, merge skids), the launch register with no enable and the packet bus keep about 5,200 of the top's 9,798 flops loading in every cycle, so gating by the old enables cannot cut 20%.
     - serious
     - Gates open only on a new item; enables rewritten or added; the packet bus left on the free clock; release 1.3 measured first and each group priced (runs/gating-measure-1.rst).
     - ``make bench-gates`` (each gate's open share equals its group's new-item share on release 1.3) and the workload-window power before and after.
   * - R7-3
     - Enables taken from a pin in the same cycle cannot move a cycle earlier, and the slice's ``rsp0_ready`` path had +27.2 ps at 833.3 ps before a gate takes its clock earlier.
     - minor
     - The merge roots and the slice's response lanes stay on the free clock. The other pin-fed enables of the slice (``tbl_valid``, ``req_valid``, ``rdi_valid``, ``rdo_ready``) are gated and were read at placement and sign-off; the crossbar's port stage takes its enable from ``port_ready``, a flop.
     - The enable path class at placement and sign-off at both parts (``make path-classes-slice``, ``-engine``).
   * - R7-4
     - The largest delay cell gives about 30 to 41 ps at FF, short of a fakeram input's 50 ps, and the flow's ``*xp*`` exclusion bars it.
     - minor
     - The delay cells are let in only around hold repair. Hold repair picks the smallest that covers each endpoint, mostly HB1; on the slice most fakeram inputs need none, since their own logic gives the padding.
     - Hold at FF at both levels and parts; ``make hold-cells-slice`` and ``hold-cells-engine``.
   * - R7-5
     - A gated group of 8 or 9 flops gives a gated net of ten registers or fewer, which the tree builder may leave with no tree.
     - minor
     - Groups of 16 flops or more only; the smallest gated group has 17.
     - Sign-off's clock check at both levels; ``make check-gates-slice`` and ``check-gates-engine``.
   * - R7-6
     - In shift mode the constraints hold ``scan_en`` at 1, and an ICG with its test enable held at 1 passes no edge in the timer, so the flow's shift hold repair could miss gated flops.
     - minor
     - The flow's shift-mode sessions leave ``scan_en`` free.
     - Shift-mode hold at sign-off at both levels.
   * - R7-7
     - A rule that ``pkt_out`` holds its data while valid is low cannot be tested on the fixed bench, so a mutant of that gate's enable would survive.
     - minor
     - The packet bus is not gated.
     - Mutant runs at sign-off.
   * - R7-8
     - The specification's 11,013 AO and OA cells count selects as well as load enables, so gating removes far fewer.
     - minor
     - No cell goal; the hold muxes removed are counted from the runs.
     - Cells by unit before and after (specification, Planned sizes).
   * - R7-9
     - With the top's clock gates the synthesis tool could no longer run the cells to find where four-state runs lose a value, and its rebuild on the RTL's runs alone added about 5,800 cells to the gated top (27,810 against 21,990).
     - minor
     - That rebuild is off (tools/README.rst). The gated top's netlist without it passes the eleven bench runs, the reset run and the MBIST runs in four states; the slice's netlist is the same either way.
     - ``make check-reset-x`` and ``check-mbist-netlist`` on the final netlists; sign-off's gate-level runs.
   * - R7-10
     - The slice's gated queue entries were elements of one array written on several gated clocks, which sign-off's RTL check read as a memory it could not map, and the check stopped with an error.
     - minor
     - Each entry is a register of its own generate block.
     - Sign-off's ``rtl`` check of the slice.
   * - R7-11
     - Scan chains stitched by location alone alternated between gated entries whose bits placement puts side by side, so each shift path crossed between gated branches and hold repair padded it: the slice took 2,359 hold cells.
     - minor
     - Each chain keeps a gate's flops together (flow/scan.tcl); the slice then took 758.
     - ``make hold-cells-slice``; shift-mode hold at sign-off.
   * - R7-12
     - Function mode holds ``scan_en`` constant, so the flow never timed the tree that setup repair had rebuffered, and sign-off read 0.339 ns of slew on a buffer driving 18 of its loads at the grade.
     - minor
     - The slice's route stage repairs slew once more in shift mode, and its routed repair counts slew misses of both modes.
     - Sign-off's ``electrical`` check of the slice at both parts.
   * - R7-13
     - On the gated base the revision ECO did not find ``core_rdata`` (synthesis named it by another flop kind), compared names with the database's escapes, and tapped a register output wired on M7, which the router then rerouted above M5.
     - serious
     - Registers are found under any flop kind, names are compared without escapes, and an output wired above M5 is tapped behind a base buffer or inverter wired lower.
     - ``make eco-engine``: its report of terms, its layer guard and the revision's frozen check.
   * - R7-14
     - ``make bench-activity`` failed its own count (64 of 32 node-bank figures) since release 1.3, whose workload run measures a second window.
     - minor
     - The target reads the workload window only.
     - ``make bench-activity``.
   * - R7-15
     - After the scan change the slice's setup at the grade fell to +10.4 ps: ``rsp0_ready`` into a lane whose flops sit on a leaf about 30 ps ahead of the mean arrival that the port budget counts from.
     - minor
     - The slice's route stage repairs setup to a 15 ps margin.
     - Sign-off's setup slack of the slice at the grade.
   * - R7-16
     - The gated merge gives 0 on the response data after a core reset where release 1.3 gave a stale entry, with valid low. The locked bench cannot see it, and the interface does not define data while valid is low.
     - minor
     - None in the design. The engine lockstep counts known data that differs with its valid low and fails on any unknown value or any difference with valid high.
     - ``make check-lockstep-engine``.
   * - R7-17
     - With fewer cells for the same wires, the top's band logic packed round the hub at the placement density of 0.55: the placed top's trial route left 82 gcell edges over capacity, 8 of them short of tracks, and one ECO net climbed to M6 at the centre channel's mouth.
     - minor
     - The top is placed at a density of 0.42.
     - The top's trial route at placement and its global route after repair (runs/ record of this release).
   * - R7-18
     - The spread placement of R7-17 lengthens the wires of the top's port and pin buffers and of the packet bus, and repair drives them with SLVT cells: the top's own glue holds 38.9% SLVT (500 of 1,287 cells) against the plan's 25% a unit, and the top 4.3% against 1.4%.
     - minor
     - None: the level's limit is 25% and the top holds 4.3%. Stated as a cost in the specification (SLVT budget by unit).
     - ``make check-slvt``; ``scripts/cells_by_unit.py`` on the final netlists (runs/gating-power-1.rst).
   * - R7-19
     - ``make path-classes-* CORE_PERIOD_PS=888.8`` rebuilt both levels at 888.8 ps, because the period is the flow's own variable, and the revision's sign-off at the grade then failed ``frozen`` and ``min_period`` on a layout it had not been meant to read.
     - minor
     - ``PATHS_PERIOD_PS`` reads the databases as they are at another period, and the README's table gives it for such readings.
     - The revision's frozen check in the whole sign-off runs of runs/gating-layout-1.rst, which passed after the change; the 1.125 GHz columns of runs/gating-paths-1.rst were read with ``PATHS_PERIOD_PS=888.8``.
   * - R7-20
     - Release 1.3 was not one uninterrupted ``make signoff`` from a fresh clone of its commit: a fault found in the run was fixed and the rest run by hand.
     - serious
     - This release's ``make signoff`` runs from a fresh clone of the release commit into an empty build folder without a stop; a fault found in it is fixed, lands, and the run starts again from a fresh clone.
     - The release record of release 1.4 (runs/release-6.rst).
   * - R7-21
     - The record runs of release 1.3's tops were ``--only`` runs that left out the frozen check, which is how the revision's fault reached the release run.
     - serious
     - The record runs are whole sign-off runs of all five configurations.
     - The record runs of release 1.4 (runs/release-6.rst).
   * - R7-22
     - The specification gave the top's SLVT share as 2.0% where the check of the same build gave 1.4%.
     - minor
     - Each document figure names the run or command it comes from; the SLVT figures are release 1.4's check.
     - ``make check-slvt`` against the specification's SLVT budget by unit.
   * - R7-23
     - doc/ir.rst and its drop map described release 1.2, and the estimate with every node bank at full rate was not renewed for release 1.3.
     - minor
     - Both are brought to release 1.4 from its record runs.
     - ``make picture-ir`` and ``make check-ir-hotspots`` on release 1.4's runs (doc/ir.rst).
   * - DR-34
     - The 5% area target needs a band of about 62 um at release 1.4's widths, where the specification's 1,300 hub signals would take 57.5% of the M4 and M6 tracks and the hub already ran one track over at 75 um. A band set by the area target overflows, and one set by the count at 50% (71 um) gives only 2.5%.
     - serious
     - The band's height comes from the measured demand: 1,752 of 2,566 free tracks (68.3%) at the busiest column of release 1.4, which would be 82% at 62 um. The band stays at 75.06 um and the area comes from the outer channels and strips. The hub's demand was not lowered, since its redirects, packet bus, requests and table data cross it as the RTL connects them.
     - runs/area-measure-1.rst (demand by column); the global route after repair of every trial and of the final top (runs/area-trials-1.rst).
   * - DR-35
     - The slice's size was a back-calculation from its placed area, while the specification's synthesis-based method had landed 0.46 and 0.59 points high, and the floorplan check held 53 +- 1.5% on the figure with spares, so 53.6% would have passed a 53.0 +- 0.5% target.
     - serious
     - The outline is sized from release 1.4's measured placed area without spares (6,396.7 um2) with its allowance stated, and the check holds 53.0 +- 0.5% on the figure without spares.
     - ``make check-utilization`` and ``make check-floorplan-slice`` (53.11%), which fail on the case ``floorplan_outline_tall.tcl`` (52.10%).
   * - DR-36
     - "No worse than 15 markers" fails the better route, since a pass with no edge short of tracks stops early with more markers over the adjusted capacity.
     - serious
     - Acceptance is no gcell edge short of tracks after repair, with the total overflow reported; markers are compared only between runs that end the same way.
     - The final top's global route after repair (no edge short of tracks, 54 edges over the adjusted capacity) and ``make congestion-engine``.
   * - DR-37
     - Channels of unequal width break the top grid's M7 lattice, whose pitch was a tenth of the slice pitch, so slices 2, 3, 6 and 7 would lose their centred pair.
     - moderate
     - The grid lays its M7 pairs out by column, nine to a slice with one on its centre line and one on the centre channel's line, and the grid stage stops if a column's line has no pair.
     - The grid stage's check, which stops on the case ``grid_pair_off_centre.sed``; static IR and hot spots at both parts.
   * - DR-38
     - A denser hub pushed a revision ECO net onto M6 in release 1.4, and the plan narrows channels while M6 and above stay frozen.
     - serious
     - The ECO is run on the trial outline before the outline is fixed, and its route step stops on any changed net above M5.
     - ``make eco-engine`` and the revision's frozen check on the trial and on the final outline (runs/area-trials-1.rst); the revision's whole sign-off runs.
   * - DR-39
     - The target "144,900 um2 or less" admitted 0.3 um2 over 5%, the hold-cell figure mixed cells and pairs, and the packet bus's first stage stays a quarter of the die width from its pins, so a smaller band does not shorten its padded paths.
     - minor
     - Target 144,899 um2; hold cells and cell-to-endpoint pairs counted apart by cause; padding cut only at a cause that a report shows.
     - The README's die-area row; ``scripts/hold_causes.py`` on release 1.4's and release 1.5's final tops (runs/area-measure-1.rst, runs/area-trials-1.rst).
   * - R8-1
     - The first sign-off runs of the new slice read release 1.4's slice GDS: ``views-slice`` does not build the GDS, and the top's build wrote it while the runs read, so ``lvs`` and ``drc`` failed on 480,110 missing wires.
     - minor
     - ``signoff-slices`` now depends on ``gds-slice`` and ``views-slice``.
     - The slice runs that followed, which passed (runs/area-trials-1.rst).
   * - R8-2
     - On the trial outline with a 30% cap east of the centre channel, the revision's ECO route left three end-of-line faults on M2 between two changed nets hemmed in by held wires, and further router calls ended the same.
     - moderate
     - The route step releases held signal nets on M1 to M4 within 1 um of a fault that it cannot clear and routes them with the changed nets, within the revision's layers.
     - ``make eco-engine`` on that outline (17 nets released, no fault, every net within M5), runs/area-trials-1.rst.
   * - R8-3
     - On the same outline the revision missed setup by 510.8 ps, because the cap spread the ``cfg_port`` registers, its two spare islands stood 72 um apart, and the ECO's nearest-spare choice alternated between them along one path.
     - serious
     - The cap was dropped and the placement without it taken (islands 39 um apart). The ECO's choice of spares was not changed, so islands of one unit far apart remain a weakness.
     - The revision's finish timing on the final outline (+14.6 ps at the grade) and its sign-off runs.
   * - R8-4
     - On the final outline, hold repair on the routed top took setup from +59.0 ps to -0.3 ps at the grade, on a packet bus input padded with an HB1 and an HB3 cell, since the first stage is clocked 52 ps ahead of the mean arrival.
     - serious
     - Hold cells stop where the estimated setup would fall under 10 ps, and a second round repairs setup alone when the first leaves it negative (+16.0 ps).
     - The route stage's ``eco.txt`` and the top's sign-off runs at both parts.
   * - R8-5
     - A 2.16 um west strip, which carries no vertical wire outside the band, left one gcell edge short of tracks after repair in the whole flow.
     - minor
     - The west strip stays at 4.32 um.
     - The global route after repair of the final top.
   * - R8-6
     - The earlier hold-cell figures by cause (1,728, 773 and 594 pairs) could not be reproduced, since the repository did not hold their rules.
     - minor
     - ``scripts/hold_causes.py`` counts cells and pairs by stated rules, and both releases are counted by it.
     - runs/area-measure-1.rst and runs/area-trials-1.rst.
   * - R8-7
     - Release 1.4's release runs were scheduled by hand: two slice runs started beside a top run in its first minutes took the available memory to 0.2 GB and were stopped by hand.
     - serious
     - The release procedure is planned by memory and written in runs/README.rst, section Scheduling runs by memory; ``make release-runs`` runs the slice's two configurations together with four cores each and then the three tops one at a time.
     - ``make release-runs`` on release 1.5's build: five SIGNOFF PASS in 92 minutes, no run stopped (runs/release-7.rst).
   * - R8-8
     - The first version of release 1.5's release record named a2e8bbb as the cloned commit, where the clone's history shows 39c2ad2; a2e8bbb changes documents only.
     - minor
     - The record, the README and the table of runs name 39c2ad2, and the record says what was corrected.
     - ``git log`` in the release clone (runs/release-7.rst, section Corrections).
   * - DR-40
     - Built from rtl/ with the base's register map, the half-depth part returns IDCODE ``0x04C50001`` and 0 at ``0x8001``, as base revision 0. Software loads a 1,024-word image, every write is acknowledged and those to ``0x200`` to ``0x3FF`` are dropped; a node at ``0x1FC`` with a child at ``0x201`` walks mod 512 to word ``0x001``, another map's root, and answers hit with a wrong value, while a table read of ``0x201`` returns 0.
     - serious
     - The part carries revision 1's register map as RTL and its own IDCODE ``0x04C51001``. Node words ``0x200`` to ``0x3FF`` read as zero for the walk as for the table port: the node bank wrapper drops writes there and returns 0 for reads, and keeps the 10-bit address, so nothing is folded.
     - The part's bench against the model: IDCODE by the TAP and at ``0x8001``, walks to a child and to a root at 512 or more.
   * - DR-41
     - A parameter that picks the node macro works only through a generate branch, which adds a scope to every bank's cell names in the base, so the base's netlist changes and all five base configurations must be rebuilt and signed off again, the revision ECO included.
     - serious
     - The base's files are not touched; the part has its own slice, top and wrapper files and shares the units at their base parameters.
     - The base's three netlists and three layouts equalled release 1.5's (runs/base-equal-1.rst, release 1.6's build). Since every top was laid out again for the MBIST status crossing, ``make check-slice-release`` holds the base slice to release 1.5's.
   * - DR-42
     - With the floorplan's rules the part's top is 351.0 x 335.3 um, and a narrower die draws the band's nets closer, so release 1.5's band demand is a lower bound and a band below 75.06 um could overflow.
     - serious
     - The band comes from trial global routes of the part's own outline, never below 75.06 um, within a ceiling of 124,000 um2.
     - Band trials at 75.06, 80.19 and 85.05 um and the final global route after repair, no edge short of tracks (runs/lpm_engine_n512-band-1.rst).
   * - DR-43
     - The table test writes ``0x3A5``, ``0x2FF`` and ``0x3FF`` and reads back only those, so a part that drops address bit 9 on writes passes, and the last node word ``0x1FF`` is never an edge.
     - moderate
     - Kinds, edges and alias lists come from the node-word count, every write into the empty range is followed by a read of addr - ``0x200``, and ``0x1FF`` and ``0x200`` are edges.
     - The part's table test, and a hand-made mutant that drops bit 9 on table writes, which the bench must kill.
   * - DR-44
     - A sequencer depth parameter has no correct use, since the march must still cover the result banks' 256 words, and the netlist MBIST bench binds its per-word tally to ``fakeram_256x64`` by name, so on the part it would count 16 SRAMs.
     - minor
     - The sequencer stays, the 128-word collar skips addresses beyond its macro, and the netlist MBIST bench finds the SRAMs by query and plants faults at word 127 of a node bank and word 200 of a result bank.
     - ``make checks-n512``: MBIST through the TAP on the part's final netlists, 48 of 48 SRAMs tested and every planted fault found.
   * - DR-45
     - The 0.9 mW estimate for ``fakeram7_128x64`` is one fit of three points; other fits give 0.85 and 1.2 mW.
     - minor
     - The estimate stays at 0.9 mW, with the other fits stated in the specification.
     - Static IR and the hot spots of the part at 1.25 times power.
   * - R9-1
     - The plan of release 1.6 has the packet bus's first stage clocked 52 ps ahead of the tree's mean arrival in release 1.5, from the record of release 1.5's outline trials and row R8-4. On release 1.5's finished database the stage sits +1.7 ps (SS) and +1.2 ps (FF) from the mean arrival of the top's registers; the 52 ps is the 5% derates on the whole insertion delay, which a port path, timed from the mean arrival without common-path credit, sees in full.
     - moderate
     - No change of the tree: the half-depth top clocks the stage at the mean arrival as the base does (-0.5 ps at SS). The stage's hold padding of 40 to 50 ps an input stays, since it comes from the derates. The base's ECO script keeps its comment, since the base's files are frozen; the record of release 1.5's trials and row R8-4 are corrected by this row.
     - ``scripts/clock_groups.tcl`` on both tops' final databases (runs/lpm_engine_n512-band-1.rst, section Packet bus first stage).
   * - R9-2
     - The half-depth slice's grid stage cut both rails into pieces at all six SRAMs (``PSM-0069``), because its macro grid took the SDC's variable ``srams``, which the constraints set to a list of Liberty cells, and found no macro instance.
     - minor
     - The grid names the three masters from the setup's node-bank name.
     - The slice's grid stage and sign-off's ``grid`` check (runs/lpm_slice_n512-outline-1.rst).
   * - R9-3
     - The flow setup's new global ``level`` overwrote the path-class script's own variable of that name, so the header line of ``make path-classes-*`` named the wrong level.
     - minor
     - The path-class script calls its variable ``path_level``.
     - ``make path-classes-flat`` output.
   * - R9-4
     - The plan expected a narrower die to draw the band's nets closer, so release 1.5's 1,888 tracks at the busiest column would be a lower bound. On the half-depth top the busiest column carries 1,734 to 1,754 tracks over three seeds, with the redirects at 483 against 641; the cause of the fall was not traced.
     - minor
     - The band stays at its floor of 75.06 um, which the trials show is not binding at 73.3% of the free tracks.
     - Band trials and the final route (runs/lpm_engine_n512-band-1.rst).
   * - R9-5
     - Two bad inputs of the project checks no longer act on release 1.5's netlists: the flat-timing case ``flat_timing_slow_path.txt`` passes (+25.9 ps), and ``reset_x_cfg_ack_unreset.txt`` names a flop that was renamed, so its edit does not apply.
     - minor
     - Both stay in tests/cases as listed misses; ``reset_x_cfg_ack_looped.txt`` is added beside the second, and the flat-timing check's other case still fails it.
     - tests/cases/README.rst.
   * - R9-6
     - The half-depth top's pins are in the base's edges, layers, groups and regions, but the pin placer orders them within each region for the placement, as it did between releases 1.4 and 1.5, so their sequence along an edge is not the base's.
     - minor
     - Taken as the base's order: the slice places its pins in a fixed order, and each top gets its positions from its own views (doc/integration.rst, section Half-depth part).
     - The pin table generated from the part's views.
   * - R9-7
     - The half-depth top's grid stage leaves out one M5-to-M6 via in the north end strip at (265.92, 331.09) um, beside ``u_slice3``'s keep-out.
     - minor
     - None: both rails stay in one piece and the strap is fed from its other crossings.
     - Sign-off's ``grid`` and ``ir`` checks of ``lpm_engine-n512``.
   * - R9-8
     - The first ``make signoff`` of release 1.6 from a fresh clone (commit 7be2eed) ran the three slice sign-offs side by side with their default cores beside the tops' builds; at about 15 GB each early on they ran out of memory, and the half-depth slice's run was killed (``Out of memory: Killed process``), so the build stopped with no verdict for it.
     - serious
     - ``signoff-slices`` gives each slice run four cores (about 7 GB each), as ``release-runs`` does, and the release build starts again from a fresh clone of the fixed commit.
     - The second fresh-clone ``make signoff`` of release 1.6 (runs/release-8.rst).
   * - R10-1
     - After a run with a failing bank, a core reset that starts 0.5 ns after the ``tck`` edge into Select-DR-Scan lets the capture two edges later read busy 0, done 1 and no flags: the sequencer cleared done and the flags on one edge, and the TAP took the flags directly but masked them with a done two ``tck`` flops late. The same capture within two edges of a start from done also read done with no flags.
     - serious
     - The flags are loaded only on the edge that enters done and kept through every later start and reset; the TAP shows them only while its synchronized run state is done. Done and busy leave through a core reset as the run state's bit 0 and then, five cycles later, bit 1.
     - Bench run ``test=mbist_reset_status,sram_stuck=7`` in sign-off's bench of all four tops (six reset offsets); project check ``check-status-crossing`` (resets from done and starts from done). Both fail on the RTL of 67a1088.
   * - R10-2
     - Busy and done crossed as two bits with a synchronizer each, so with done 0.4 ns behind busy some ``tck`` phases saw busy 0 and done 0 for one edge at the end of a run, and with busy behind done busy 1 and done 1.
     - serious
     - Busy and done cross as a two-bit Gray-coded run state (idle 00, busy 01, done 11, and 10 between done and idle in a core reset), in which every change moves one bit.
     - Project check ``check-status-crossing`` on both parts' RTL, also in CI: either bit 0.4 ns late, 51 runs and 18 resets with a ``tck`` edge moved across the change, every edge checked for a held state in a legal order. It fails on the RTL of 67a1088.
   * - R10-3
     - The half of R10-2 at a start (busy 1 and done 1) cannot be reached with the bench's 20 ns ``tck``: start reaches the sequencer about 3 ns after the Update-DR edge, so no later ``tck`` edge falls near the change.
     - minor
     - None beyond R10-2: a start moves one bit of the run state by construction.
     - Not covered by a test; the crossing check moves edges across run ends and resets only.
   * - R10-4
     - The sequencer's fail flags have no reset, so they are unknown from power-up until the first run ends.
     - minor
     - None: the TAP masks them while done is low, and done is known after the minimum reset.
     - ``check-reset-x`` on RTL and netlists, and sign-off's gate-level bench from random starts.
   * - R10-5
     - The crossing test forces a net inside the top, which sign-off's bench may not do, and the four tops' sign-off benches now hold twelve runs, its limit.
     - minor
     - The crossing test is built only with ``LPM_STATUS_PROBE`` and runs as a project check; the reset test runs in sign-off's bench.
     - ``make checks``, ``make checks-n512`` and CI.
   * - R10-6
     - The new bench run has no line in release 1.5's bench reference, so the comparison with release 1.5 failed on it.
     - minor
     - The comparison lists runs added since the reference (``BENCH_NEW_RUNS``) and leaves them out; any other run without a reference still fails it. The release's 234 check lines of the older runs still compare equal.
     - ``make bench-compare-logs`` in ``make signoff`` and CI.
   * - R10-7
     - On the first layout of the new RTL, revision 1's address decode took the register port's near NOR2 spares before the gates that join the IDCODE into ``core_rdata``, so bit 26's NOR2 went to the far island, 33 um away, the base's hold buffer drove the long wire, and sign-off read -75.5 ps of setup at 888.8 ps.
     - serious
     - The ECO script reserves the seven NOR2s and their inverters first, nearest their registers and the read data's drivers.
     - ``signoff run --only slack`` of both revision configurations, then their whole runs (runs/mbist-status-1.rst).
   * - R10-8
     - With the reserved spares, revision 1 still met sign-off setup at the grade by only 13.0 ps, and the project's flat timing check at 833.3 ps failed by 4.5 ps on the same path: the revision's gates and wires took 122 ps of the base's 117.8 ps at bit 26.
     - serious
     - The base top's repair on the routed database times the seven registers with 150 ps more setup uncertainty than the SDC; a first try with 100 ps triggered no repair, since the base's slack there was above it.
     - ``make checks-eco`` (flat timing at both periods) and the revision's record runs (runs/mbist-status-1.rst).
