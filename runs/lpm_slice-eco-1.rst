Slice ECO stage rehearsal
=========================

The ECO stage reads the routed database, extracts it with the kit's rules and times both modes at both corners.
In its first form it repaired only when setup or hold missed or a slew, load or fanout limit was broken, and on the first two routed databases it found nothing to repair.

To see the repair branch work before a layout needed it, we ran a copy of the stage script on the routed database of the second whole sign-off run with the repair forced and a hold margin of 10 ps.

::

   [INFO RSZ-0032] Inserted 618 hold buffers.      (function mode)
   [INFO RSZ-0032] Inserted 450 hold buffers.      (shift mode)
   ECO: 2736 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Extracted, worst
     - Before
     - After
   * - setup, SS
     - +33.4 ps
     - +33.7 ps
   * - hold, function mode
     - +6.1 ps
     - +13.9 ps
   * - hold, shift mode
     - +6.1 ps
     - +13.9 ps
   * - slew, load and fanout misses
     - 0
     - 0

The nets that the repair touched lost their wires and were routed again in about a second, clean.
The rehearsal itself was not kept. The stage now repairs whenever extracted hold falls under a 7 ps reserve, as the second sign-off record explains.
