Fujara-LPM specification
========================

Fujara-LPM is the eBPF longest-prefix-match and array-of-maps helper engine of one DPU filter cluster.
Filter threads send lookups on two request ports, eight walker slices hold the tries in SRAM and walk them with many thread contexts each, and the top routes each call to the slice of its map, forwards calls that an outer map redirects to another slice, and merges the answers onto two response ports.
The top also carries the table-write register port, the TAP with the MBIST sequencer, and two register stages of the cluster's 512-bit packet bus.
The process is ASAP7, and ``core_clk`` runs at 1.125 GHz.

What is seen at the pins, the table formats and the reset rules are in the interface specification (doc/interface.rst).
This note covers the structure, the clocking, the floorplan and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, synthesized
     - Cells, routed
     - SRAMs
   * - Walker slice, hardened partition
     - ``lpm_slice``
     - 8, ``u_slice0`` to ``u_slice7``
     - 18,100 each
     - 22,300 each
     - 6 each
   * - Engine top
     - ``lpm_engine``
     - 1
     - 30,300 of its own
     - 44,000 of its own
     - none

The slice is hardened once and placed eight times.
Slices 0 to 3 form the north row from west to east, and slices 4 to 7 the south row.
Slice instances are named one by one so that scripts and sign-off find them without escaped names.

Planned sizes
^^^^^^^^^^^^^

The first estimates were 24,000 cells a slice and 17,000 for the top.
The sizes above come from synthesis at ``THREADS`` = 18, the top of the accepted range, which gave 18,063 and 30,337 cells (``make count``), and from the routed netlists of the same release, 22,307 and 44,016 with the clock trees, repair buffers and scan.
With the clock gates of release 1.4, synthesis at the grade's period gives 16,531 cells a slice and 21,990 for the top (18,270 and 29,965 in release 1.3), and the final netlists hold 19,460 and 38,023 cells (``make check-slvt``).
Of the top's fall, 945 cells come from synthesis without its four-state rebuild, which the gates made far costlier (tools/README.rst), and the rest from the hold muxes that the gates replace.
The engine holds 222,000 cells in all, against the first estimate of about 210,000 instances.
``make count-units`` divides each level's synthesized cells among the RTL units, flip-flops by their names and the other cells by the units whose registers their cones feed.

Two effects of the cell library run through both levels.
The flip-flop that synthesis maps to has only an inverted output, and registers keep their polarity so that the equivalence check can match them, so 6,802 of the top's cells (22%) are inverters that restore it.
The flip-flops have no enable, so every load enable and select is built from AO and OA cells, 9,222 of the top's synthesized cells in release 1.3.
From release 1.4 a gated register's gate is its enable (section Clock gating), and the top's AO and OA cells fall to 3,873.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Flip-flops
     - Cells in release 1.4 (1.3)
     - What sets the size
   * - ``u_req_xbar``
     - 2,896
     - 6,322 (8,483)
     - two entries of 96 bits at each request port, a launch register of two 93-bit calls, and for every slice and port a 93-bit skid entry, plus every slice's 93-bit output register
   * - ``u_redirect``
     - 2,574
     - 6,297 (8,765)
     - two source entries a slice of a 91-bit call with its one-hot target, a sink register a slice, the two row calls of the central arbiter, and two 8-to-1 selectors of 91 bits
   * - ``u_rsp_merge``
     - 1,348
     - 2,843 (5,644)
     - a 46-bit lane for each slice and port, two entries at each of the four column nodes a port, and two at each root
   * - ``u_tbl_fanout0`` to ``7``
     - 1,304
     - 2,209 (2,171)
     - 163 flip-flops a slice: table command, address and write data, 64 bits of read data, and the BIST address and data
   * - ``u_pkt_bus``
     - 1,026
     - 2,052 (2,052)
     - two stages of 513 bits, with one polarity inverter a bit
   * - ``u_cfg_port``
     - 461
     - 1,457 (2,028)
     - the held access and read word on ``cfg_clk``, and on ``core_clk`` the table command, the reply word, its mask and the read select over eight slices
   * - ``u_mbist_seq``
     - 98
     - 380 (377)
     - 48 fail flags, the March C- address, element and state
   * - ``u_tap``
     - 68
     - 285
     - controller, instruction register and the 50-bit data register
   * - ``u_drain``
     - 19
     - 78
     - the 12-bit count of calls in flight
   * - reset synchronizers, shared and tie cells
     - 4
     - 67
     - two synchronizers, cells that feed several units, and the ties on the scan outputs before stitching

The call paths, the response tree and the packet bus hold 8,844 of the top's 9,798 flip-flops, and their widths follow the request, call, redirect, response and beat formats of the interface specification.
Three registers are wider than their use: the register port's read mask has 64 flip-flops for three groups of bits, the count of calls in flight has 12 bits where about 9 would do, and the redirect targets are held one-hot.
Together they are under 300 cells, and the RTL keeps them.

In the slice (16,531 cells in release 1.4, 18,270 in 1.3), the 18 contexts hold 5,273 cells (117 flip-flops each), the four node-bank arbiters and node steps 4,335, the result unit 3,038, the intake 1,438 (3,021 in 1.3, before its queue entries were gated), the table port 423 and the descriptor unit 256.
A further 1,476 cells feed several of these units, most of them between the node banks and the contexts.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``lpm_intake``
     - request and redirect queues, context allocation
   * - ``lpm_thread``
     - ``THREADS`` contexts, each behind its own clock gate
   * - ``lpm_bank_arb``
     - per bank and cycle, one grant among the contexts in round-robin order, plus the table-access slot
   * - ``lpm_node_step``
     - one per node bank; decodes a stride-4 tree-bitmap node
   * - ``lpm_desc``
     - descriptor read, LPM root or outer slot
   * - ``lpm_result``
     - result-bank read, a response queue for each port, the redirect output queue
   * - ``lpm_table_port``
     - table writes and reads from the register port
   * - ``lpm_bist_collar``
     - BIST muxes, read comparison and sticky fail flag, inside each SRAM wrapper

One trie level takes five cycles when no other context wants the same bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - the context's request meets the bank arbiter; the granted address reaches the macro
   * - 2
     - SRAM read; the node word is registered beside its bank
   * - 3
     - internal bitmap match and external bitmap test for the key's 4-bit chunk
   * - 4
     - popcounts, child and result addresses
   * - 5
     - the context is updated and raises its next request

Throughput
^^^^^^^^^^

The engine must take two requests a cycle, so each slice carries one 32-bit lookup every 4 cycles under an even spread.
A 32-bit lookup makes one descriptor read, eight node reads and one result read, and lasts about 45 cycles from allocation to response.
One context is kept for redirected calls, so ``THREADS - 1`` contexts carry requests.
By Little's law a slice at 0.25 lookups a cycle holds about 0.25 x 45 = 11.3 calls, and about 12.5 once bank conflicts add a cycle every other level.
The node banks run at half load, eight reads over four banks every four cycles.

``THREADS`` is 18.
The first synthesis gave 17,063 cells at 16 contexts and 18,351 at 18, about 550 cells and 125 flops a context, so 18, the top of the accepted range of 12 to 18, comes nearest the first slice estimate of 24,000 cells.
The 17 contexts that take requests leave a margin of about 4.5 contexts over the 12.5 that the rated load holds.
The throughput goal is 125 lookups per 1,000 cycles for each context, and at most 2,000, the two request ports' ceiling, so at 18 contexts it is 2,000.

The intake queue holds 8 requests.
Two entries cover the registered ready and the input register.
With random home slices about 12 requests reach a slice in the 47 cycles that a call holds its context, with a standard deviation of about 3.2, so the 6 further entries and the 17 contexts hold about three standard deviations above the mean.
The redirect input queue holds 2 calls, enough for one redirected call a cycle.
A request may take a context only while the free contexts exceed the redirected calls already accepted by 2, so a redirected call always finds one.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``lpm_req_xbar``
     - per request port, one input register stage; per slice, a round-robin choice between the two ports with one skid entry for each
   * - ``lpm_redirect``
     - per column, the two slices' redirect outputs; a central arbiter forwards up to two redirects a cycle, one into each row, among redirects whose target slice is ready
   * - ``lpm_rsp_merge``
     - per column and per port, the two slices' response lanes; a tree for each port toward the centre
   * - ``lpm_tbl_fanout``
     - per slice, the register stage of the table and MBIST signals at the slice edge
   * - ``lpm_cfg_port``
     - register port on ``cfg_clk``; request and acknowledge cross by synchronizers with address and data held stable
   * - ``lpm_drain``
     - counts calls in flight for the DRAIN register
   * - ``lpm_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and the MBIST registers
   * - ``lpm_mbist_seq``
     - March C- on all 48 SRAMs in parallel at ``core_clk``
   * - ``lpm_pkt_bus``
     - the packet bus, exactly two register stages

Three rules keep the redirect path free of deadlock.

- A call that arrives on the redirect input and finds anything but an LPM map is answered as a miss, and is never redirected again.
- Each slice keeps one context that only a redirected call may take, and raises ``rdi_ready`` only while a context is free for it.
- An outer call keeps its context until an entry of the redirect output queue is reserved for it, so result reads and responses never wait behind a redirect.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period
     - Drives
   * - ``core_clk``
     - 1.125 GHz
     - 888.8 ps
     - slices, crossbar, merge, redirect, packet bus, MBIST sequencer, core side of the register port
   * - ``cfg_clk``
     - 250 MHz
     - 4,000 ps
     - register port front end
   * - ``tck``
     - 50 MHz
     - 20,000 ps
     - TAP controller and its registers

The three clocks are asynchronous.
We use 888.8 ps rather than 889 ps so that the constraint is never easier than 1.125 GHz.
The 1.2 GHz grade runs ``core_clk`` at 833.3 ps, for the same reason below 1/1.2 GHz, on the same layouts (section The 1.2 GHz grade).
Every crossing goes through ``lpm_sync`` or is data held stable behind a synchronized request, and is bounded in the SDC by a maximum delay of one destination period.

``core_rst_n`` and ``cfg_rst_n`` pass through ``lpm_reset_sync`` in their own domain and act synchronously, because no ASAP7 scan flop has an asynchronous reset.
The slices get the synchronized core reset and register it once more at their edge.
``trst_n`` resets the TAP controller's flops asynchronously, which are not scanned and may use the kit's asynchronous-reset flop.
The minimum core reset of 16 cycles covers the two synchronizer stages, the slice edge register and the redirect and merge pipelines with a margin of more than a factor of two.

There are two modes.
``func`` is the functional mode, in which MBIST also runs.
``shift`` is scan shift, with ``scan_en`` and ``test_mode`` at 1 and ``core_clk`` and ``cfg_clk`` at 4,000 ps.

Clock gates, synchronizers and reset synchronizers stand behind the wrappers ``lpm_clock_gate`` (the kit's ICG cell, test enable tied to ``scan_en``), ``lpm_sync`` and ``lpm_reset_sync``.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C, with 5% OCV on cells and nets, 10% on the SRAMs, whose Liberty is typical only, 30 ps setup and 8 ps hold uncertainty.
Hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - request and response ports
     - ``core_clk``
     - 360 ps
     - 360 ps
   * - packet bus
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - register port
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns

Every port delay counts from the mean clock arrival at the registers.

The insertion delay of ``core_clk`` is at most 595 ps from the pin to every register of the engine, so that it balances with the filter cores.
We split it as 250 ps inside the slice and 330 ps from the ``core_clk`` pin to the slice clock pins, which leaves 15 ps of margin, and the top's own registers are balanced to the slices' registers.
Skew is at most 100 ps within each domain over the whole engine.

SLVT cells are at most 25% of the cells at each level.

The 1.2 GHz grade
-----------------

A faster part runs ``core_clk`` at 1.2 GHz, an SDC period of 833.3 ps (0.8333 ns).
Each level has one layout, closed at the grade's period and signed off at both: the slice and the base top at 1.125 GHz as ``lpm_slice`` and ``lpm_engine``, the hand-off top (revision 1) as ``lpm_engine-eco`` at 1.125 GHz and ``lpm_engine-eco-1200mhz`` at the grade, and the slice at the grade as ``lpm_slice-1200mhz``.
Every other target is the 1.125 GHz part's: the corner, derates and uncertainties above, the port budgets in picoseconds, 100 ps of skew a domain, 595 ps of ``core_clk`` insertion, 25% SLVT at each level, the static IR limits of each level and 21 mV a rail at every hot spot at 1.25 times the grade's power.
Scan shift stays at 4,000 ps, and ``cfg_clk`` and ``tck`` keep their periods.
The SRAM power estimates scale with the clock, to 1.6, 0.96 and 0.427 mW for the three sizes, and the grade's power and drop come from the same bench windows, run at the grade's period.

The period reaches the build as one variable.
The flow's ``CORE_PERIOD_PS`` defaults to the grade's 833.3 ps and goes to synthesis, every layout stage, the revision ECO, the views and the project's checks, and every stamp counts it, so that a stage built at one period is never reused at the other.
The SDCs keep the specification's 888.8 ps as their own default, and each sign-off configuration sets the period of its part in its modes.
The views carry the function mode's constraints of both parts (``_func_1125mhz.sdc`` and ``_func_1200mhz.sdc``); the shift mode's are the same in both.

Timing plan at the grade
^^^^^^^^^^^^^^^^^^^^^^^^

The first build at 833.3 ps, with the RTL of release 1.2, missed at one endpoint only, a scan port of the top in function mode; every other class had at least 11.6 ps at each level and flat (runs/grade-paths-1.rst).
The plan below is therefore the 1.125 GHz plan with two changes of constraints, and no change of RTL.

- Slice ports.
  Each side of a slice port keeps its 450 ps budget at both periods.
  The slice's own part of a port path is then 833.3 - 30 - 450 = 353.3 ps at the grade (408.8 ps at 1.125 GHz), which its registered ports meet: the worst, ``rsp0_ready`` into the result lanes, has +27.2 ps in the flow's extraction.
- The top's share.
  The top times the slice pins with the slice's Liberty, so it needs no budget of its own beyond its ports'.
  Its worst path through a slice pin has +105.7 ps at the grade, and flat timing sees no slice-boundary path among the 3,000 worst ``core_clk`` endpoints (all above +92 ps); the worst flat path lies inside a slice, at +11.6 ps.
- Function-mode scan budget of the top: 250 ps, in place of 360 ps.
  A top chain's head may be on either clock, and its port carries both clocks' delays.
  A head on ``cfg_clk`` meets the crossing bound of one ``core_clk`` period, which starts at the mean ``core_clk`` arrival of about 410 ps plus the budget.
  With 360 ps that left the head 37 ps of wire at the grade; with 250 ps it has about 150 ps, which the pin-to-hub wire (about 90 ps) meets.
  Scan ports carry nothing in function mode, so no function depends on this budget.
- Reset ports.
  Each has an input delay of its own clock: none for ``core_rst_n`` and ``trst_n`` and the register port's 2.0 ns for ``cfg_rst_n``.
  Their bounds of one period (``core_rst_n``, ``cfg_rst_n``) and of the TAP's budget (``trst_n``) stand as before at each period.
- SLVT budget by unit.
  Each level stays within 25%, and within it no unit is planned above 25% of its own cells.
  Release 1.5's final netlists (``make check-slvt`` and ``scripts/cells_by_unit.py`` on the record build, runs/area-trials-1.rst) hold 1.9% SLVT in the slice (374 of 19,444 cells) and 3.6% in the top (1,360 of 37,262); release 1.4's gave 4.2% and 4.3%.
  By unit, in the slice: the contexts 1.2%, the node banks with their arbiters and node steps 1.9%, the result unit 1.2%, the descriptor unit 0.8%, the intake 0.0%, the table port 0.1%, and cells shared between units 9.1%.
  In the top: the crossbar 0.6%, the redirect path 1.3%, the packet bus 8.2%, the response merge 5.3%, the table fan-outs 0.3%, the drain 22.6% of its 93 cells, cells shared between units 4.4%, and the top's own glue 28.4% of its 1,303 cells (release 1.4: 38.9% of 1,287).
  The glue is the one unit above the plan's 25%: it holds the port and pin buffers, whose wires across the band are long at the placement density of 0.42, so repair drives some of them with SLVT buffers (370 SLVT cells, against 500 in release 1.4 and 192 in release 1.3).
  The level stays far within its limit, so this is a stated cost and no change of plan.
- Clock trees.
  No useful skew is planned: the trees are built and balanced as at 1.125 GHz.
  At release 1.3's layout ``core_clk`` had 49.6 ps of skew over the engine and 409.4 ps of insertion at slow, against 100 ps and 595 ps.
  With the clock gates of release 1.4 (``make check-clock-engine`` on the final databases of the layout of commit 9048a74) it has 38.6 ps of skew and 444.8 ps of insertion, the latest pin a context flop of ``u_slice2``: every flop is balanced to the gated branches, which carry the gate's stage, so insertion rises by 35 ps, a stated cost within the 595 ps.
  On release 1.5's outlines (runs/release-7.rst) it has 32.5 ps of skew and 438.3 ps of insertion.
- Hold margins for flat timing.
  The slice keeps its hold reserve of 7 ps at its own extraction, and the top repairs hold against the slices' fast views, each written in a session of its own.
  In release 1.3 sign-off read the slice's hold at +8.5 ps and flat timing +8.2 ps inside a slice copy.
  In release 1.4's build (the same layout) sign-off reads +8.2 ps and flat timing (``make check-flat-timing``) +8.7 ps at FF; the slice's 0.3 ps fall is a stated cost: hold repair works to the 7 ps reserve, and what sign-off reads above it is not repaired for.
  In release 1.5's build sign-off reads +8.1 ps in the slice and +7.7 ps at the top, and flat timing +8.3 ps at FF (runs/release-7.rst).

Floorplan
---------

Slice
^^^^^

The slice outline is a rectangle of aspect 1.6, standing.
Utilization here is cells and macros over the core area as OpenROAD reports it, on the placed design with scan and before the clock tree.
Its target is 53.0 +- 0.5% on the figure without spare cells.

Releases 1.0 to 1.4 took the outline from synthesis at the first RTL freeze (3,268.0 um2 of cells with scan, taps and repair, and 3,247.9 um2 of SRAM at 53%): a core of 87.264 x 140.94 um and a die of 89.424 x 143.1 um (12,796.6 um2).
After clock gating the placed design of release 1.4 filled 52.01% of that core without spares, so from release 1.5 the outline is sized from its measured placed area:

- Release 1.4 placed 6,396.7 um2 without spares: 3,148.8 um2 of cells with scan, taps, port buffers and placement repair, and 3,247.9 um2 of SRAM.
- At 53% the core must be 12,069 um2. No allowance is added, because the taps scale with the core and the window of 0.5 points holds about 60 um2 of growth either way.
- At aspect 1.6 and a 1.08 um margin, with the die width a multiple of the top's 0.432 um slice grid and the height snapped to the 0.27 um row, the core is 86.4 x 139.59 um (12,060.6 um2) and the die 88.56 x 141.75 um (12,553.4 um2).
- The first placement in this outline gave 53.11% without spares and 53.30% with them, so the placed area grew by 8.9 um2 (0.14%) with the shorter wires and the new repair.

The slice floorplan takes these figures as numbers and prints the utilization that the netlist gives in them.

- Signal pins are on the north edge, which faces the band.
- The node banks stand in two columns at the south end, two on the west edge mirrored with pins facing east, and two on the east edge with pins facing west.
- The result and descriptor banks lie at the south edge between the columns, pins facing the logic.
- The arbiter and the four node-step decoders sit between the columns beside their banks, the contexts above them, and the intake, response and table logic beside the pins.
- Each bank's pin edge keeps a channel for hold buffers, since fakeram inputs need about 50 ps of hold padding at every corner.

Routing uses M1 to M6.
The slice grid has M1 and M2 followpins and M5 and M6 straps, with its supply pins on M6, and M5 straps cross the SRAMs to reach their M4 supply pins.
Straps are denser over the node banks and decoders, where the IR hot spots are, and the arbiter buses keep the tracks between them.

Top
^^^

The top is a rectangle of 389.0 x 367.2 um (142,847 um2) from release 1.5, 6.3% below release 1.4's 412.3 x 369.9 um (152,526 um2), whose outline is built from its commit.
The slices stand in two rows of four around the central band.
The south row is placed as drawn with pins north, and the north row is mirrored about the x axis with pins south, so that every slice faces the band.
Slice origins sit on a 0.432 um grid, so that the slices' M5 pins land on the top's M5 tracks.

Every width and height below comes from the routing demand of release 1.4's final global route (runs/area-measure-1.rst), counted as the nets that use each gcell on a layer against the layer's free tracks, those not under a supply strap.
The router plans with about three quarters of the free tracks after its layer adjustment.

.. list-table::
   :header-rows: 1

   * - Part
     - Carries (busiest line, release 1.4)
     - Width or height
     - Use of free tracks
   * - band
     - the packet bus, requests, responses, redirects, table data, clock and scan chains: 1,537 nets and 1,752 tracks on M4 and M6 at the busiest column, 6.5 um east of the centre channel
     - 75.06 um
     - 68.3%
   * - centre channel
     - requests and responses from the north edge, table data and scan chains from the south edge: 230 to 250 nets on M5 and M7 at each mouth
     - 11.664 um, the widest under 12 um on the slice grid
     - 66%
   * - outer channels
     - scan chains (south row), redirects and requests (north row): 41 to 101 nets on M5 and M7, at most 91 at a mouth
     - 6.048 um
     - 46%
   * - east strip
     - column 3's scan chains: 52 nets on M5 and M7
     - 4.32 um
     - 36%
   * - west strip
     - no vertical wire outside the band
     - 4.32 um (2.16 um left one gcell edge short of tracks)
     -
   * - end strips
     - the south edge's ports and the north edge's request and response pins: 50 M4 and 30 M6 nets
     - 3.24 um
     - about 53%

The band stays at 75.06 um.
The 5% area target alone would need a band of about 62 um at release 1.4's widths, where the same demand would take 82% of the free tracks, more than the router plans with.
Release 1.4's busiest column ran at 68.3%, one track over at the hub, and on the new slice the same band routed with no edge short of tracks after repair.
So the band is kept at the height that its measured demand has closed at, and the area comes from the outer channels and the strips.
On release 1.5's layout the busiest column, 2.8 um east of the centre channel, uses 1,888 of 2,576 free tracks (73.3%), since the narrower outer channels draw the same nets closer together, and the global route still leaves no edge short of tracks after repair (runs/area-trials-1.rst).
The hub's demand was not lowered: its redirects (589 tracks at the busiest column), packet bus (400), requests (306) and table data (280) cross it as the RTL connects them.
Placement density stays at 0.42 over the band. Lower densities and a cap on the hub were tried at global route and each cost setup, an edge short of tracks or the revision's timing (runs/area-trials-1.rst).

The band's logic is arranged by column.
Column k, under slices k and k+4, holds their skid entries, merges and table fan-out.
The hub at the centre holds the port registers, the redirect arbiter, the final response merge, the register port, the TAP and the MBIST sequencer.
The packet bus runs straight along the band, with stage 1 a quarter of the die width from the west edge and stage 2 at three quarters, so that the pin-to-stage, stage-to-stage and stage-to-pin segments get time in proportion to their length.

Request and response pins sit at the north edge centre and reach the hub through the centre channel or on M7 over the north slices.
Register port, TAP and test control pins sit in the middle 128 um of the south edge, and the top's own scan chains within 24 um of its centre.
The slices' scan ports spread along the south edge, each column's under that column's scan pins at the slice's east end, so that their chains climb the channel beside them rather than run sideways in the narrow strip below the south slices.
Routing uses M1 to M7, and M8 and M9 carry power only.

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a late logic change can be made in metal alone.
They stand in islands beside the logic where a change is most likely:

- in the slice, the four bank arbiters, the four node-step decoders, the intake, the table port and the six MBIST collars;
- at the top, the request crossbar, the redirect logic and the response merge along the band, both packet bus stages, the register port, the DRAIN logic, the TAP and the MBIST sequencer.

We size the spares at about 1% of each level's routed cells, which is about 220 in the slice (22,300 cells) and 440 at the top (44,100 cells without fill and taps).
Each island holds one of two mixes, and one tie-low cell of its own holds every input of the island.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Base island
     - Rich island
   * - inverter
     - ``INVx1``
     - 3
     - 6
   * - buffer
     - ``BUFx2``
     - 1
     - 1
   * - NAND2
     - ``NAND2x1``
     - 2
     - 8
   * - NOR2
     - ``NOR2x1``
     - 2
     - 8
   * - AOI21
     - ``AOI21x1``
     - 1
     - 2
   * - OAI21
     - ``OAI21x1``
     - 1
     - 2
   * - XOR2
     - ``XOR2x1``
     - 1
     - 1
   * - flip-flop
     - ``DFFHQNx1``
     - 1
     - 2
   * - tie-high, tie-low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
   * - cells, with the island's own tie cell
     -
     - 15, 1.39 um2
     - 33, 3.09 um2

A base island builds a change of a few gates and one register bit, with the inverters that the inverted flop output needs and tie cells for new constants.
The rich islands serve the first planned change, which reads the IDCODE at register address ``0x8001`` and raises the IDCODE's version field.
Beside the register port's core side (``hold_addr``, ``hold_we``, ``launch``, ``core_rdata``) it needs about 20 two-input gates for the address decode and the read select, and seven OR functions, one for each set bit of the IDCODE, each a NOR2 and an inverter.
In the TAP it needs about 8 two-input gates, an OR and a few inverters.
Two rich islands at each place give 16 NAND2, 16 NOR2, 12 inverters and 4 AOI or OAI gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Regions
     - Islands
     - Spare cells, tie cells aside
     - Share of the routed cells
   * - ``lpm_slice``
     - 16
     - 17 base (two at the intake)
     - 238
     - 1.04% of 22,790
   * - ``lpm_engine``
     - 9
     - 20 base and 4 rich (four each for the crossbar, redirect and merge, one a column; two for every other region; rich at the register port and the TAP)
     - 408
     - 0.91% of 44,610

The layout finds each region's registers by their RTL names after global placement and cuts them into as many equal shares as the region has islands, along their longer spread.
An island goes to the emptiest 3 um bin within 8 um of its share's centroid, outside macros and the slice's hold-buffer channels, so that it does not crowd the logic that it serves, and detailed placement then legalizes it.
A 3 um bin holds 9 um2, so a base island fills about 15% of it and a rich island about a third.
The islands add 0.19 points to the slice's utilization (53.44% to 53.63% on the placed design), which stays within its target.

How far a change must reach for a spare follows from the pitch of the islands.
The slice has one island for each 530 um2 of core outside the SRAMs, about 23 um apart, and the top one for each 1,300 um2 of the band, about 36 um apart.
On the placed designs, 90% of each region's registers lie within 6 to 27 um of one of its islands in the slice's arbiters, intake and collars, and within 10 to 37 um at the top (the floorplan check reports each region).
The node-step decoders and the table port are the exception, since their registers sit at both ends of their paths, beside the bank and beside the contexts or the pins.
Their island serves the larger group, and 90% of their registers lie within 33 to 66 um.
A detour of 30 um on M2 and M3 (41 ohm and 0.21 fF a micron) adds about 6 fF, the load of three gate inputs, which an ECO must fit into its path's slack.
The planned change's seven OR functions end the register port's read path, so the base top's repair on the routed database times those seven ``core_rdata`` registers with 150 ps more setup uncertainty than the SDC, and the change takes its gates for them before the address decode takes any.
On the layout of commit 448a8de the NOR2, the inverter and the old driver's longer wire took 122 ps at bit 26.

Spares are named ``spare_<region>_<island>_<type>_<n>``, the island's tie cell ``spare_<region>_<island>_tie`` and its net ``spare_<region>_<island>_tie_net``.
Their outputs are open, and every spare is ``dont_touch``, so that no repair step removes, resizes or uses one.

Spare flip-flops are ``DFFHQNx1`` in LVT, the flavour of the design's flops.
Their clock pins are on the tree.
They hang on the root clock net of their region's domain before placement repair (``core_clk`` everywhere but the TAP, whose spares take ``tck``), and the tree builder gives them leaf buffers as it does any register.
The tree builder stops on a ``dont_touch`` flop (ODB-0370), so the spare flops are released just before it runs and kept again once the tree stands.
Their data input is tied low, so timing sees clocked registers with constant data, and the placed and timing checks find no unclocked register or unconstrained endpoint among them.
Spare flops are not scan flops and stay off every chain, and the floorplan check counts them apart.

Power
-----

Bumps on a 50 um pitch cover the die, VDD and VSS alternating in a checkerboard, 8 columns by 7 rows on the 412.3 x 369.9 um die, so each rail has 28 bumps, one for every 5,450 um2.
The top grid is a dense M8 and M9 mesh under the bumps, with M7 straps down to the band's grid and to the slices' M6 supply pins.

The static IR limit is 21 mV per rail (3% of 0.70 V) at 1.25 times the power-virus power, and the drops of the two levels add.
A first estimate of 155 mW at the workload (1.1 W/mm2), with one bump per 5,000 um2 for each rail, puts the top near 2.2% at 1.25 times, so the top gets 16.8 mV (2.4%) and the slice 4.2 mV (0.6%).
Sign-off measures at the workload's own power, and static drop scales with current, so its limits are 16.8 / 1.25 = 13.4 mV (1.92%) for the top and 4.2 / 1.25 = 3.4 mV (0.48%) for the slice.
The SRAM power for IR is the specification's estimate, 1.5 mW for each node bank, 0.9 mW for each result bank and 0.4 mW for each descriptor bank, 7.3 mW a slice.
The build writes run-time copies of the three fakeram Liberty files without power groups, because the kit gives every size the same placeholder of about 3.2 mW at 1.125 GHz, and sign-off adds the estimate to what Liberty states.

Power virus
^^^^^^^^^^^

The requirements' power virus has every thread of every slice issuing back-to-back random 32-bit lookups into full tries, with random data on the packet bus in every cycle, and they expect the 32 node banks to read at near full rate.
The two request ports cannot do that for all eight slices at once.
They carry two lookups a cycle, 0.25 a slice under an even spread, while a saturated slice walks about 0.33.
One slice can be saturated, though, when every call homes on it, so each level is measured at the worst case of its own that the ports can reach.

- The slice's power comes from the bench run ``virus``. Every call homes on ``u_slice0``, both request ports offer a call in every cycle, keys are random 32-bit values, the packet bus carries fresh random data in every cycle, and sign-off takes the run's window of 2,000 cycles after a ramp of 600.
- The top's power comes from the ceiling window of the workload run, which holds both request ports, both response ports, the packet bus and the redirect path at their ceiling, and each slice copy counts with the power of the slice's virus run.

No traffic through the ports can drive a slice harder than its own contexts allow, and the ceiling window keeps every path of the top's own cells at its ceiling, so the top's figure bounds any traffic that the ports can carry.

Every slice holds the same full tries, written by broadcast.
Sixteen LPM maps have their roots at node words 0 to 15, and levels 1 to 7 each take a block of 144 node words whose nodes have every external bit set, with child arrays that overlap so that every word is some node's child.
All 1,024 node words are distinct and reached, every key walks eight levels and ends at a leaf, the 256 result words hold distinct values, and the descriptor bank holds the 16 maps, 8 outer maps and their 40 slot words.
The bench checks the image before loading it.

Expected rates
""""""""""""""

- 17 of the 18 contexts carry lookups, since one is kept for redirected calls.
- A lookup makes one descriptor read, eight node reads and one result read.
- Without a conflict a context holds a call for 3 cycles of descriptor read, 5 cycles for each of the eight levels and 1 cycle for the result grant, 44 cycles in all.
- That caps the slice at 17 / 44 = 0.386 lookups a cycle, and the node banks at 8 x 0.386 / 4 = 0.77 reads a bank and cycle.
- At that load two contexts often want one bank. A slotted queue at a load of 0.67 waits about 0.67 / (2 x 0.33) = 1 cycle, and the closed population of 17 contexts holds it lower. The context probe measured 0.71 cycles a level, so a walk takes 3 + 8 x 5.71 + 1.14 = 49.8 cycles with the result grant's wait.
- With 16.7 busy contexts that gives 16.7 / 49.8 = 0.335 lookups a cycle and 0.67 node reads a bank and cycle.

.. list-table::
   :header-rows: 1

   * - Figure, in the virus window of ``u_slice0``
     - Expected
     - Measured, sign-off's bench
   * - lookups a cycle
     - 0.386 without conflicts, 0.335 with them
     - 0.334
   * - node banks, reads a bank and cycle
     - 0.77 without conflicts, 0.67 with them
     - 0.667 (0.653 to 0.676)
   * - result bank, reads a cycle
     - as lookups
     - 0.334
   * - descriptor bank, reads a cycle
     - as lookups
     - 0.334
   * - busy contexts of 18, mean and least
     - 17, all that take requests
     - 16.7 and 16 (simulator probe)
   * - packet bus input, share of the 512 data bits that toggle a cycle
     - 0.50
     - 0.50
   * - call latency at the pins
     - at most 634 cycles
     - 57 to 114 cycles

The latency bound follows from round robin.
While a context requests a bank, every other busy context is granted that bank at most once before it, so it waits at most 16 cycles in each of a walk's 10 arbitrations, and a walk lasts at most 46 + 160 = 206 cycles.
A call at acceptance has at most 17 calls ahead of it on the way to the slice, so it waits at most two walks for a context, and with 16 cycles of path through the top the bound is 3 x 206 + 16 = 634 cycles.
The bound is loose, and a grant order that is only unfair stays inside it, so ``make bench-virus`` also checks the round-robin rule itself on every grant of every arbiter, with probes that sign-off's bench does not have.

The workload keeps its spread and its goal on the same tries: 2,000 lookups per 1,000 cycles with request ready high through the window, the node banks at 0.47 to 0.53 reads a bank and cycle, and about 11.6 of 18 contexts busy in every slice.

What the virus still leaves short of the requirements' wording:

- The node banks read at 0.67 of the full rate, not near it. The slice's contexts are the limit, not the ports or the intake: a request waits in every cycle of the window, and only the reserved context is ever free. Full rate would need about 25 busy contexts, above the accepted range of ``THREADS``.
- Only one slice runs at the virus at a time. The top counts all eight copies at that power, which no traffic through the ports can reach.
- Sign-off takes the SRAM power from the fixed estimates of 1.5 mW for each node bank, 0.9 mW for each result bank and 0.4 mW for each descriptor bank, 7.3 mW a slice, whatever the read rate. If they are full-rate figures, the node banks at 0.67 of full rate draw about two thirds of their 6.0 mW, and the IR figures hold that difference as margin.

Ceiling window of the top
"""""""""""""""""""""""""

The workload run goes on after its own window with a second window of 2,000 cycles on the same tries, and the top's sign-off power takes it (``ceiling_window_start_ns`` to ``ceiling_window_end_ns``).
Both request ports offer a call in every cycle, both response ports never stall, and the packet bus carries fresh random data in every cycle, as in the workload.
Each call goes through an outer map whose slot names the slice two on from its home slice, so the two ports' targets always lie in opposite rows.
The central arbiter forwards up to two redirects a cycle, one into each row, which matches the two calls a cycle of the request ports.
The redirect path can therefore carry every call, and no plain lookups are needed to keep the ports full.
Each slice is the home of a quarter of the calls and walks a quarter of them.
The run prints the rates below and fails if any of them falls short of its bound.

.. list-table::
   :header-rows: 1

   * - Figure, in the ceiling window
     - Bound
     - Measured, sign-off's bench
   * - calls taken, a cycle on each request port
     - 0.99, with request ready high in every cycle
     - 1.000 and 1.000
   * - responses, a cycle on each response port
     - 0.99
     - 1.000 and 1.000
   * - redirects, a cycle
     - 1.96
     - 2.000
   * - walks, a cycle in each slice
     - 0.22
     - 0.250 in every slice
   * - packet bus input, share of the 512 data bits that toggle a cycle
     - 0.45, valid in every cycle
     - 0.500, valid in 2,000 of 2,000 cycles

A plusarg (``+ceiling_outer=PERCENT``) sends only that share of the calls through outer maps and the rest as plain lookups, with the redirect bound scaled to match, for comparisons outside sign-off.

Top grid
^^^^^^^^

The top's second whole sign-off run measured 163.6 mW at the workload, 128.7 mW of it in the eight slice copies (16.09 mW each, SRAMs included), so each rail carries 234 mA, and each bump 8.4 mA.
Sign-off takes M7 to M9 at 0.401 ohm a square, a V7 cut at 8.2 ohm and a V8 cut at 6.3 ohm.
M8 and M9 may be at most 2 um wide, and wires of 1 um or more keep 1 um apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap
     - Pitch of each net
     - Share of each net
     - Sheet resistance of each net
   * - M9
     - vertical
     - 2.0 um
     - 6.25 um
     - 32%
     - 1.25 ohm/sq
   * - M8
     - horizontal
     - 2.0 um
     - 6.25 um
     - 32%
     - 1.25 ohm/sq
   * - M7
     - vertical
     - 0.544 um
     - 10.022 um (14.4 um across an outer channel)
     - 5.4%
     - 7.4 ohm/sq
   * - M6 (band)
     - horizontal
     - 0.288 um
     - 5.4 um
     - 5.3%
     - 7.2 ohm/sq

We expect the drop of each rail at the workload to add up as follows.

- M8 and M9 carry the bump current sideways. Each rail's bumps sit on a lattice of one bump for every 5,450 um2, which gives each a cell of radius 41.6 um. A bump fed over its pad spreads its current from an effective radius of about 7 um, so the spreading drop is 8.4 mA x 1.25 ohm / 2 pi x (ln(41.6 / 7) - 0.5), about 2.1 mV.
- An M8 to M9 via array has 17 x 17 cuts (0.022 ohm), and each rail has about 3,900 of them, so each carries about 60 uA and drops microvolts. The M7 to M8 arrays are about 0.05 ohm at about 100 uA each.
- Sign-off draws a slice copy's current at the copy's M6 supply pins along its vertical centre line. One M7 pair is centred on that line in every slice column, with four more on each side at 10.022 um and one on the centre channel's centre line, and the grid stage stops if a column's line has no pair. So each of the copy's 43 VDD and 44 VSS supply straps (26 at the slice's regular pitch and the rest over the node banks) takes about 0.5 mA through a 21-cut stack (0.39 ohm) 0.35 um from the line, about 0.4 mV with the M6 piece. Between two M8 straps of its net (6.25 um apart) the centre M7 strap carries up to 0.5 mA over 3.1 um, about 1 mV.
- The band's cells draw 35 mW over the band, fed by M7 at about 10 um and M6 at 5.4 um, and the hub in the centre channel is the densest of them. We expect about 1 to 2 mV there.

That is about 4 to 5 mV a rail against the top's 13.4 mV, on a uniform bump lattice.
The load is not uniform, since most of a slice copy's straps lie at its node banks, at the die's north and south ends, about 30 um beyond the last bump row.
A mesh model with the real load places gives about 5 mV at the bank ends of the corner slices and 3 to 3.6 mV in the band, so we expect about 5 to 6 mV (0.7 to 0.9%), worst at the corner slices' ends or in the hub.
Doubling the slices' logic power, in case the power virus runs the banks harder than the workload, would give about 9 mV.
With each slice copy at its virus power and the top at its ceiling window, release 1.2 measured 5.73 mV on VDD and 5.97 mV on VSS, worst in the centre channel between the north slices and in the hub.
The first grid, a pair of 1.6 um straps under each bump row and column, had a share of 3.2% and 12.5 ohm/sq a net, so its spreading term alone was about 20 mV.
Its sign-off figure of 134 mV on VDD came from the feed, not the mesh (see the record of the top's IR cause in runs/).

Sign-off is fed at the bumps.
A bump's pad contacts every M9 strap of its net that lies wholly under the 16 um pad, so the power grid stage writes feed points 2 um apart along the middle 12 um of each such strap.
Every bump has two straps of its own net under its pad, which gives 14 points a bump and 392 a rail.

The hot spots are judged at 1.25 times sign-off's power, the slice's at the virus and the top's at its ceiling window with each copy at the virus: the top's drop at a slice copy's pins plus the slice's own drop at its node banks, node-step decoders and the clock buffers beside them must stay within 21 mV a rail.
Sign-off gives each slice copy one node at its centre, so the hot-spot check takes the worse of that node and the top's cells within 10 um of the copy, which covers the copy's ends.
With about 7 mV from the top and 2.4 mV from the slice at 1.25 times, we expect about 10 mV, and release 1.2 measured 9.48 mV at worst.

Clock gating
------------

The requirements call for clock gating, and the power report of release 1.3 at the workload window shows where it pays (runs/gating-measure-1.rst).
Release 1.3 gated only the slice's contexts.
The top's 9,798 flip-flops ran on the free ``core_clk``, their register clock pins drew 15.7 of the top's own 35.0 mW, and 5,823 of them loaded in every cycle, most of them holding an entry that was empty.
From release 1.4 both levels gate their clocks by register group.
The RTL of release 1.4 was frozen at commit 5179ced, and the revision's patch in eco/ at 5bfff70 (hunk positions rebased onto the gated RTL).

Rules
^^^^^

- A register group is a register, or a row of registers, that loads on one enable. Each group of 16 or more ``core_clk`` flip-flops with a load enable has a gate (``lpm_clock_gate``, the library's ICG, with its test enable on ``scan_en``), so no gated clock net has fewer than 16 registers and every one gets a tree.
- A gated register loads on every edge of its gated clock. The gate is its only enable, and no hold mux is left.
- A wide group has one gate for each lane or entry (at most about 100 flip-flops), so that each gate stands at its flip-flops.
- A gate opens only when its group takes a new item: a push, an accepted call, a launch or a grant. Enables that loaded an empty entry in every cycle (the redirect head and tail entries, the column skid entries, the port skid data and the merge skids) load only on an accepted item, since the data in an empty entry is never selected. Registers without an enable (the launch register, the row calls, the table fan-out's data, the slice's input registers) get one.
- Valid and ready bits, counters, pointers and state stay on the free clock. Every gate's enable is a function of reset-cleared state and ports, so it is known from reset, which the four-state reset run shows.
- In shift mode ``scan_en`` opens every gate, and every flip-flop stays on its chain.

Gated groups
^^^^^^^^^^^^

The top has 100 gates over 7,835 of its 9,798 flip-flops, and the slice 17 beside the contexts' 36, over 1,464 of its 4,790.
Each gated register stands in its own generate block, one per lane or entry, since the sign-off command's RTL synthesis read an array written on several gated clocks as a memory and stopped.
The open share is the share of workload-window cycles with the gate's enable high on the gated RTL (``make bench-gates``, the mean over copies); each equals the share in which the group took a new item on release 1.3 (runs/gating-measure-1.rst).

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Gates
     - Flip-flops
     - Enable
     - Open share
   * - ``u_req_xbar``
     - port main data
     - 2
     - 192
     - the main entry loads and a call is in the skid or ``port_ready`` is high
     - 1
   * - ``u_req_xbar``
     - port skid data
     - 2
     - 192
     - ``port_ready`` while the main entry holds
     - 0
   * - ``u_req_xbar``
     - launch register
     - 2
     - 186
     - a call is forwarded
     - 1
   * - ``u_req_xbar``
     - column skid entries
     - 16
     - 1,488
     - a launch to that slice finds the entry empty and is not granted
     - 0
   * - ``u_req_xbar``
     - slice output registers
     - 8
     - 752
     - a grant
     - 0.25
   * - ``u_redirect``
     - source head and tail entries
     - 16
     - 1,584
     - a push into the entry, or a pop that moves the tail up
     - 0
   * - ``u_redirect``
     - row calls
     - 2
     - 182
     - a pick
     - 0
   * - ``u_redirect``
     - sink registers
     - 8
     - 728
     - an arrival
     - 0
   * - ``u_rsp_merge``
     - lanes
     - 16
     - 736
     - a push
     - 0.125
   * - ``u_rsp_merge``
     - column node entries and skids
     - 8
     - 368
     - the node takes a response, or the skid holds one
     - 0.5
   * - ``u_tbl_fanout0`` to ``7``
     - command, address and write data; read data
     - 16
     - 1,120
     - ``hub_tbl_valid``; ``slice_tbl_done``
     - 0
   * - ``u_cfg_port``
     - table command, read select, reply word
     - 3
     - 212
     - a launch (in reset too for the command, which reset clears); the table wait
     - 0
   * - ``u_mbist_seq``
     - sequencer
     - 1
     - 95
     - in reset, on a start, or while not idle
     - 0
   * - ``u_intake``
     - request entries; redirect entries
     - 10
     - 934
     - a push into the entry
     - 0.031; 0
   * - ``u_intake``
     - request and redirect input registers
     - 2
     - 185
     - valid and ready at the pins
     - 0.25; 0
   * - ``u_result``
     - redirect output entries
     - 2
     - 188
     - a pop, or a push into the entry
     - 0
   * - ``u_table_port``
     - command; reply
     - 2
     - 140
     - ``tbl_valid``; a finished access
     - 0
   * - ``u_desc``
     - outcome
     - 1
     - 17
     - a read of the descriptor bank
     - 0.25

The crossbar's port stage opens on ``port_ready``, a flop, rather than on the accept, so that no request pin reaches a gate's enable through the 360 ps input budget.
A cycle with ready high and valid low therefore loads data that is never used; in every bench window valid is high in every cycle, so the open share is the accept's.
The redirect output entries move on every pop, also into an entry that holds no item, so that the ``rdo`` pins carry exactly what they carried before.

Groups left on the free clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Reason
   * - packet bus, both stages (``u_pkt_bus``)
     - 1,026
     - valid in every cycle of every bench window, so its enable would come from ``pkt_in_valid`` at the pin and save nothing there; gated, it would hold its data while valid is low, which the fixed testbench does not check
   * - ``u_cfg_port.core_rdata``
     - 64
     - the revision ECO ORs the IDCODE into its next state in the launch cycle of a read of ``0x8001``, and a closed gate would drop that edge
   * - merge roots (``u_rsp_merge``) and the slice's response lanes (``u_result``)
     - 184 and 368 a slice
     - loaded on ``rsp0_ready`` or ``rsp1_ready`` in the same cycle, and the slice's ``rsp0_ready`` path had +27.2 ps at 833.3 ps before a gate took its clock earlier
   * - synchronizer and reset-synchronizer stages, the TAP on ``tck``, the ``cfg_clk`` side of the register port
     -
     - crossings, and clocks outside ``core_clk``
   * - node-step registers (``u_node_step``, 130 a step)
     - 520 a slice
     - no load enable: each loads in every cycle of a walk
   * - bank arbiters' pointers, the result unit's held grant
     - 6 x 17 and 18 a slice
     - state that the late grant decides
   * - BIST registers of the table fan-out and the slice, the collars, the descriptor read stage
     - 9, 2 x 9, 3 a collar, 11
     - fewer than 16 flip-flops

Expected saving
^^^^^^^^^^^^^^^

We measured release 1.3 first and priced each group from the share of workload-window cycles in which it takes a new item (``make bench-gates``).
A closed gate saves its flip-flops' idle clock-pin power (1.19 uW a flop in the top and 1.37 uW in the slice, the spare flops' figure at this window) and their share of the unit's leaf clock power, and a load that the new condition removes saves its data-side power; each gate costs about 0.9 uW.

.. list-table::
   :header-rows: 1

   * - Level at 1.125 GHz
     - Release 1.3 own cells
     - Gated flip-flops
     - Gates priced
     - Estimated saving
     - Target
   * - top
     - 34.99 mW
     - 7,835
     - 116
     - 11.96 mW (34%)
     - 27.99 mW or less (20%)
   * - slice
     - 9.07 mW
     - 1,464 besides the contexts
     - 17
     - 2.59 mW (29%)
     - 8.17 mW or less (10%)

The largest savings are the column skid entries (3.3 mW), the redirect entries and sinks (3.7 mW) and the table fan-out (1.8 mW) in the top, and the intake's request entries (1.4 mW) in the slice.
The port registers that take a call in every cycle (main data and the launch register) save nothing in this window but are gated by the same rule.
The targets are the requirements' cuts against release 1.3's own cells, SRAMs excluded, at 1.125 GHz; at the grade the own cells drew 37.24 mW (top) and 9.67 mW (slice) in release 1.3.
The estimate priced one gate for every 96 flip-flops of a group (116 in the top); the RTL gates by lane and entry instead, with 100 gates in the top.

Measured saving
^^^^^^^^^^^^^^^

The same analysis on release 1.4's final netlists and parasitics (``make power-workload-slice`` and ``power-workload-engine``, runs/gating-power-1.rst), and on release 1.5's record build:

.. list-table::
   :header-rows: 1

   * - Level and part
     - Release 1.3 own cells
     - Release 1.4 own cells
     - Release 1.5 own cells
     - Change from 1.3 in 1.5
     - Target
   * - top, 1.125 GHz
     - 34.99 mW
     - 19.58 mW
     - 19.29 mW
     - -44.9%
     - 27.99 mW or less (-20%)
   * - top (revision), 1.2 GHz
     - 37.24 mW
     - 20.84 mW
     - 20.53 mW
     - -44.9%
     - -
   * - slice, 1.125 GHz
     - 9.07 mW
     - 6.50 mW
     - 6.49 mW
     - -28.5%
     - 8.17 mW or less (-10%)
   * - slice, 1.2 GHz
     - 9.67 mW
     - 6.93 mW
     - 6.92 mW
     - -28.5%
     - -

The top saved 15.41 mW against the estimate's 11.96 mW.
The estimate held net switching and the upper clock tree unchanged; the measured fall in the cells shared between units, mostly the upper tree (4.02 to 1.43 mW), and in the crossbar's and the merge's other switching (4.14 to 3.26 and 2.13 to 1.63 mW) is what it left out.
The slice saved 2.57 mW against 2.59 mW.

Enable timing
^^^^^^^^^^^^^

A gate's enable is timed against the gate's own clock pin, which is earlier than its flip-flops' by the tree under it.
The enable paths are a path class of their own, read at placement and at sign-off at both parts.
A group whose enable cannot meet the grade takes its enable from a register a cycle earlier, with the ports unchanged, or stays on the free clock with its reason.
The enables that come from a slice pin in the same cycle (``tbl_valid``, ``req_valid`` and ``rdi_valid`` with the slice's ready, and the redirect output's pop on ``rdo_ready``) are the closest, and the placed slice decides them.

Test
----

Every flop is scanned except the TAP controller's and the spare flip-flops.
Chains hold at most 300 flops, stay in one clock domain and never end on the first stage of a synchronizer.
The first synthesis at ``THREADS`` = 18 gave 4,790 flops in the slice and 9,798 in the top, of which the TAP holds 64.
The slice takes 20 chains of at most 240 flops.
The top takes 36 chains, which leaves each about 270 flops and room below 300 for what layout adds, so the scan ports are 196 bits wide, 160 for the slices and 36 for the top.
Flops are swapped for scan flops after the floorplan and stitched in placement order after global placement.
The ASAP7 scan flop has only an inverted output, so each chain inverts at every stage.

MBIST runs March C- on all 48 SRAMs in parallel, started through the TAP.
The 64-word descriptor collars act and compare only while address bits 7:6 are 0, so that the common address count of 0 to 255 does not alias.
The sequencer's busy and done reach the TAP as a two-bit run state in which every change moves one bit (idle 00, busy 01, done 11, and 10 on the way from done to idle in a core reset), each bit through ``lpm_sync``.
A core reset lowers bit 0 first and bit 1 five cycles later, which a reset of the minimum length covers with the synchronizer stages, and which also sets a known state from power-up.
The fail flags change only on the edge that enters done and are kept through every later start and reset, so they are still whenever the TAP sees done, and the TAP masks them otherwise.
The tops' RTL, with this crossing, is frozen at commit 448a8de, and every top was laid out again from it.

Half-depth part
---------------

From release 1.6 the project holds a second part for the DPU's cost-down cluster, the same engine with half the trie nodes.
Each slice keeps 512 node words in four ``fakeram7_128x64`` banks (16.72 x 21.6 um) instead of 1,024 in four ``fakeram_256x64`` (16.72 x 42 um).
Threads, result and descriptor banks, pipeline, pins and their order, clocks, modes, clock gating, spares, the throughput goal and every target at 1.125 GHz are the base's.
There is no 1.2 GHz grade and no revision ECO of this part, so both of its levels close at 888.8 ps.

.. list-table::
   :header-rows: 1

   * -
     - Base part
     - Half-depth part
   * - slice, top
     - ``lpm_slice``, ``lpm_engine``
     - ``lpm_slice_n512``, ``lpm_engine_n512``
   * - sign-off configurations
     - ``lpm_slice``, ``lpm_slice-1200mhz``, ``lpm_engine``, ``lpm_engine-eco``, ``lpm_engine-eco-1200mhz``
     - ``lpm_slice-n512``, ``lpm_engine-n512``
   * - node words a slice
     - 1,024
     - 512 (0x000 to 0x1FF)
   * - node banks a slice
     - four ``fakeram_256x64``
     - four ``fakeram7_128x64``
   * - SRAM area a slice
     - 3,247.9 um2
     - 1,883.5 um2
   * - IDCODE
     - ``0x04C50001`` (revision 0), ``0x14C50001`` (revision 1)
     - ``0x04C51001``
   * - register-port read of ``0x8001``
     - 0 (revision 0), IDCODE (revision 1)
     - IDCODE

What software sees of the difference is in the interface specification, section Half-depth part.

RTL
^^^

The base slice keeps release 1.5's layout, so the files that its synthesis reads are not touched and its netlist synthesizes byte for byte as release 1.5's (``make check-slice-release`` compares both parts' slice netlists and layouts with the digests of release 1.5's build and of the half-depth part's first build).
A parameter that picked the node macro would need a generate branch in the base's files, which adds a scope to every bank's cell names and would force the base slice and every top through layout and sign-off again.
The part therefore has its own files in rtl/n512 and shares every other unit, with the units' parameters at the base's values.

- ``lpm_sram_128x64`` keeps the 256-word bank's 8-bit word address at its port, so the node-step, arbiter and table-port units drive it unchanged. Words 128 to 255 of a bank, which are node words 0x200 to 0x3FF, are not held. A write there is dropped before the collar, and a read there returns 0 without a macro access, from a flag that follows each access as the macro's read port does.
- ``lpm_slice_n512`` is the base slice with the 128-word wrapper in each node bank.
- ``lpm_engine_n512`` is revision 1 of the base top (eco/rev1_rtl.patch) with its own IDCODE and the half-depth slices, instantiated with no parameter override.
- ``lpm_cfg_port_rev1`` and ``lpm_tap_rev1`` are revision 1's register port and TAP. They cannot be shared, because revision 1 exists for the base only as a patch to a copy of its frozen files, and a parameter in the base's files would change them. The TAP takes its IDCODE as a parameter (``0x04C51001`` here).

The part's RTL froze with release 1.6 at these files. Its slice synthesizes to 16,404 cells, 4,794 of them flip-flops, at 888.8 ps.

MBIST and SRAM power
^^^^^^^^^^^^^^^^^^^^

The MBIST sequencer is the base's. Its march runs 256 words, the result banks' depth, and each collar takes part only at the addresses its macro holds, so the 128-word collar skips words 128 to 255 as the 64-word collar skips 64 to 255.
A shorter march would leave result words 128 to 255 untested.

The specification's three SRAM estimates fit 0.3 mW plus 0.6 mW for every 8 kbit at 1.125 GHz (1.5, 0.9 and 0.43 mW), so ``fakeram7_128x64`` (8 kbit) is estimated at 0.9 mW, an estimate like the others.
A fit with a width term and a width-by-depth term gives 0.85 mW, and one additive in width and depth gives 1.2 mW.
With 0.9 mW a slice's SRAMs draw 4.9 mW (base 7.3 mW), and the IR margin covers either of the other fits (subsection IR drop below).

Slice outline
^^^^^^^^^^^^^

The slice keeps the base's arrangement: two node bank columns at the south end with pins facing in, the result and descriptor pair between them at the south edge, and a hold-buffer channel at each column's pin edge.
The width follows from that row, 2 x 16.72 um of node banks, 8.36 + 0.2 + 14.63 um of the pair and four channels of 0.54 + 4.32 um, 76.07 um in all, and the core is 76.896 um wide, the next multiple of the 0.432 um slice grid.
The height comes from the part's own placed area without spares at 53.0%:

- A first floorplan with a core of 76.896 x 124.2 um placed at 52.66% without spares, 5,029 um2 of cells with scan, taps, port buffers and placement repair and of SRAM.
- At 53% that area needs a core of 9,488 um2, so 123.39 um (457 rows of 0.27 um).
- The core is 76.896 x 123.39 um and the die, with the 1.08 um margin, 79.056 x 125.55 um (9,925.5 um2, aspect 1.59), 21% below the base's 12,553.4 um2 and within the part's ceiling of 10,500 um2.
- Placed in this outline, the slice fills 52.97% without spares and 53.22% with them.

The north edge carries the base's 586 signal pins in the base's order, at a step of about 0.12 um against 0.048 um of M5 pitch.

Top outline
^^^^^^^^^^^

The top keeps the base's arrangement and rules: two rows of four slices around the central band, slice origins on the 0.432 um grid, centre channel 11.664 um, outer channels 6.048 um, side strips 4.32 um and end strips 3.24 um, and the pins on the base's edges in the base's groups and regions.
With the half-depth slice that gives a die of 351.0 um, and the band sets the height.
The band carries the base's nets, and a narrower die could draw them closer, so its height was taken from trial global routes of this outline (runs/lpm_engine_n512-band-1.rst), sized for a busiest column at no more than 73.3% of its free M4 and M6 tracks, the highest use that any top of the project has routed, and never below the base's 75.06 um.

- At 75.06 um the busiest band column carries 1,734 to 1,754 of 2,574 free tracks over three placement seeds (67.4% to 68.1%), against release 1.5's 1,888, and no gcell edge is short of tracks after repair.
- The worst seed would need 69.9 um at 73.3%, so the floor of 75.06 um binds, and bands of 80.19 and 85.05 um bought nothing that the router needed.
- The channels and strips carry at most the use that the base's widths were sized at (centre channel 65%, outer channels 39%, east strip 29%, end strips 52%), so they keep those widths.

The die is 351.0 x 334.8 um (117,515 um2), 17.7% below the base's 142,847 um2 and within the part's ceiling of 124,000 um2.
Bumps on the 50 um pitch form 7 columns by 7 rows, 25 VDD and 24 VSS, and the grid puts its M7 pairs on each slice column's centre line as the base's does.

The packet bus's first stage sits at the mean arrival of the top's registers in both tops (within 2 ps at SS and FF, ``scripts/clock_groups.tcl``), so this top's tree is the base's.
Its inputs still take about 40 to 50 ps of hold padding each at FF, because the 5% derates act on the whole insertion delay of about 370 ps at SS and the port budgets count from the mean arrival without common-path credit.
On the layout of the MBIST status crossing (runs/mbist-status-1.rst) the top takes 2,878 hold cells and 102 SLVT cells (0.3%), against 2,909 and 363 (1.0%) in the base top; the part's first layout took 3,810 and 228, with both counted by cause in its run record.

IR drop
^^^^^^^

The part keeps the base's limits: 3.4 mV (0.48%) for the slice and 13.4 mV (1.92%) for the top at the measured power, and 21 mV at any hot spot at 1.25 times the power with both levels added.
Its record runs measure the slice at 11.92 mW at the virus, 5.12 mW of it in the SRAMs, with 1.79 and 2.29 mV of drop (commit 7be2eed), and the top at 119.45 mW at the ceiling with 3.73 and 3.81 mV (runs/mbist-status-1.rst).
The slice's drop is above the base's 1.51 and 1.68 mV, since its core draws about 5% more power for each um2 and the narrower slice has 32 supply pin shapes a rail on M6 against the base's 43, and it stays within its share.
The worst hot spot is 7.62 mV on VSS at bank 1 of ``u_slice1`` and its decoder and clock buffers (``make checks-n512``), against 7.61 mV in the base.
With the node banks at the additive fit's 1.2 mW in place of 0.9 mW, the slice's SRAMs would draw 1.2 mW more, about 10% of its power, and its drop and the hot spots would rise by about as much, to about 8.4 mV at worst.

