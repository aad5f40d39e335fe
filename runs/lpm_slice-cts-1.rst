Slice clock tree and SRAM clock pins
====================================

The first clock tree of the slice was built on the placed database of commit 2fced50 with the stage script as the slice layout left it.
The tree builder took the six SRAM clock pins as sinks of the register tree and gave each one a leaf buffer of its own.
With the slow corner alone loaded, the tree reads as follows (placement parasitics).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Latency at SS
   * - 4,790 flops
     - 201 to 218 ps, median 206 ps
   * - node banks 0 to 3
     - 202 to 206 ps
   * - result and descriptor banks
     - 202 and 209 ps

We also tried taking the SRAM clock pins off before the tree was built and hanging each on the nearest leaf net of the register tree afterwards, as is done where the tree builder gives SRAMs a tree of their own.
The 25 fF clock pin of a fakeram then loaded a shared leaf, and the banks came 225 to 238 ps, 25 to 30 ps after the flops that write and read them.
Three of the six leaves chosen were also behind thread clock gates, which a script would have to exclude.
A late bank clock asks for more hold padding at the bank inputs, which already need about 50 ps, so we kept the tree builder's own leaves.
The SRAMs stay on the register tree at the flops' depth, which is what the trial aimed at.

At the first whole sign-off the tree gave a mean clock latency of 183 ps at SS, a skew of 26 ps and a clock slew of 30 ps at TT.
On the layout with port buffers and the hold reserve these are 174 ps (99 ps at FF), 22 ps and 31 ps.
The slice's share of the insertion delay is 250 ps, so the top has about 75 ps more than it planned.
