Integration notes
=================

These notes are for placing one engine in a filter cluster.
The interface specification gives the behaviour at every port, and the specification gives the floorplan and budgets behind the figures here.

Views
-----

``make views`` builds the hand-off set of both levels under build/views: the GDS, the LEF abstract, Liberty for the slow, typical and fast corners, the netlist, the SPEF of each corner and the SDC of both modes.
The slice's Liberty is written one corner in each session, from an SDC without driving cells, because a session with several corners loaded gives the fast view the slow clock-to-output.
Figures that rest on the SRAMs are estimates, since the fakeram Liberty is typical only and carries no real power.

Clocks and resets
-----------------

``core_clk`` enters at the north edge centre, ``cfg_clk`` and ``tck`` at the south edge.
The three clocks are asynchronous to each other.
The insertion delay of ``core_clk`` inside the engine is at most 595 ps from the pin to every register, so that the cluster can balance it with the filter cores, and the cluster should place the engine's clock pin at the same depth of its tree as the cores'.

Each reset is active low and asynchronous at its pin.
The minimum lengths are 16 ``core_clk`` cycles for ``core_rst_n``, 8 ``cfg_clk`` cycles for ``cfg_rst_n`` and one ``tck`` period for ``trst_n``, and the clocks of the first two must run during their reset.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay at the pin
   * - request and response ports
     - north, centre
     - ``core_clk``
     - 360 ps
   * - packet bus in
     - west
     - ``core_clk``
     - 445 ps
   * - packet bus out
     - east
     - ``core_clk``
     - 445 ps
   * - register port
     - south, centre
     - ``cfg_clk``
     - 2.0 ns
   * - TAP (``tms``, ``tdi`` from the falling edge, ``tdo`` to the rising edge)
     - south, centre
     - ``tck``
     - 5 ns
   * - scan, in ``shift`` mode
     - south, centre
     - ``core_clk`` or ``cfg_clk`` at 4 ns
     - 1.0 ns

Budgets count from the mean clock arrival at the engine's registers.
Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load.
Every output comes from a flop, except the scan outputs and ``tdo``.

The cluster must take responses on each response port without waiting for a response on the other port.
The two ports share contexts and queues inside each slice, so a cluster that holds one port's responses until the other port answers can stop both ports.

Table updates
-------------

Software writes tables through the register port while lookups run.
After unlinking a node block, a result word or a descriptor, software must write DRAIN (address ``0x8000``) and wait for its acknowledge before it reuses the word, because a lookup that read the old link can read the reused word later.
A DRAIN holds both request ports low until every call accepted before it has been answered, so it lasts at least as long as the slowest response port takes to drain.

A broadcast write (address bit 14) loads the same word into all eight slices, which is how identical tries are loaded at start-up.

Test
----

Scan uses ``scan_en`` and ``test_mode`` with 196 chains: bits 0 to 159 run through the slices, 20 each, and bits 160 to 195 are the top's own.
Chains hold at most 300 flops and shift at 250 MHz.
MBIST is run through the TAP with the MBIST_CTRL and MBIST_STATUS instructions, and destroys the table contents.

Power
-----

The engine's supplies VDD and VSS enter from bumps on a 50 um pitch over the whole die, VDD and VSS alternating, onto an M8 and M9 mesh.
The engine uses M1 to M7 for signals, and M8 and M9 for power only.
The static IR budget of 21 mV per rail at 1.25 times the power-virus power is split as 16.8 mV for the top and 4.2 mV for each slice.
