Top ECO stage and its rehearsal
===============================

The top now has the slice's ECO stage between routing and fill (``flow/lpm_engine/eco.tcl``).
It extracts the routed database with the kit's rules, times both modes at both corners and repairs on the routed database when function-mode setup is negative or hold at either corner or mode is under 7 ps.
Cells that the repair adds, resizes or moves lose their wires and are routed again, and every other wire stays.
The slices are FIRM macros and do not move.

Unlike the slice's stage, the top's stage runs no ``repair_design``.
On extracted wires it would buffer the nets over the slices against crosstalk, as it did at global route, and no limit asks for that.

On the layout with port buffers the stage found nothing under its reserve and left the database as routed:

::

   setup_ps       35.5
   hold_func_ps   7.1
   electrical     0.0
   hold_shift_ps  7.1

Sign-off read 6.8 ps of hold on the same layout, 0.3 ps under the stage's own figure.

Rehearsal
---------

To see the repair branch work on the top before a layout needs it, we ran a copy of the stage on the same routed database with a reserve of 10 ps.
The copy and its database were not kept.

::

   [INFO RSZ-0032] Inserted 941 hold buffers.      (function mode)
   [INFO RSZ-0032] Inserted 42 hold buffers.       (shift mode)
   ECO: 2057 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Extracted, worst
     - Before
     - After
   * - setup, SS
     - +35.5 ps
     - +35.6 ps
   * - hold, function mode
     - +7.1 ps
     - +11.0 ps
   * - hold, shift mode
     - +7.1 ps
     - +11.0 ps
   * - slew, load and fanout misses
     - 0
     - 0

The incremental global route took under a second and the detailed route five seconds, clean after three passes (58, 8, 0 violations).
Most of the buffers went to scan and register-port endpoints that sit between 7 and 10 ps, so a 10 ps aim costs far more cells than it gains.
We kept the 7 ps reserve of the slice.

Finish stage input
------------------

The finish stage's script still read the routed database while its make rule already named the ECO database as input.
It now reads ``6_eco.odb``, so a repair made by the ECO stage reaches the fill, the DEF and the GDS.
On this layout the ECO stage changed nothing, and the finish stage run from either database wrote the same DEF and netlist to the byte.

The finish report also read the constraints only before extraction, so its port delays counted from the mean clock arrival of the estimated wires.
It showed +4.7 ps of hold where the ECO stage, the project's flat check and sign-off read 6.4 to 7.1 ps.
The constraints are now read again after the extracted parasitics, and the report gives +35.5 ps of setup and +7.1 ps of hold, as the ECO stage does.
