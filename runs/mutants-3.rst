Mutant survivors of the gated RTL
=================================

Sign-off draws its mutants from the RTL, so the gated RTL of release 1.4 gave a new draw.
The record runs of release 1.4 (runs/release-6.rst) pass the mutants check at every configuration; this record lists every survivor that they name and why the locked bench cannot see it.
The RTL and the bench were not changed for any of them.
Mutants 5, 21 and 91 are release 1.3's survivors and keep their records (runs/mutants-1.rst, runs/mutants-2.rst); the others are new with the gates.

.. list-table::
   :header-rows: 1

   * - Number
     - Configurations
     - Mutant
     - Outcome
   * - 21
     - ``lpm_slice``, ``lpm_slice-1200mhz``
     - ``g_bank[1].u_arb.above_last[3]`` stuck at 1
     - open: changes only the grant order, which the interface leaves free (runs/mutants-2.rst)
   * - 91
     - ``lpm_slice``, ``lpm_slice-1200mhz``
     - ``rst_n`` stuck at 1 in the reset of ``u_intake.req_ready``
     - equivalent in context (runs/mutants-1.rst)
   * - 97, 109
     - ``lpm_slice``, ``lpm_slice-1200mhz``
     - ``~rst_n`` stuck at 1 in ``walk_enable`` of ``g_thread[2]`` and ``g_thread[7]``
     - equivalent: the walk gate stays open, and the walk registers hold in every cycle that the gate would have closed
   * - 5
     - ``lpm_engine``
     - ``upper != '0`` stuck at 0 in ``u_slice5.u_desc.u_arb``
     - open: changes only the grant order (runs/mutants-2.rst)
   * - 103
     - ``lpm_engine``
     - ``forward_count == FORWARD_BITS'(e)`` stuck at 1 in ``entry_enable`` of ``u_slice7.u_result.g_forward[1]``
     - unobservable at the engine's pins: it changes the slice's redirect output data only while its valid is low

The walk gate (97 and 109)
--------------------------

``walk_enable`` is ``~rst_n | alloc | waiting | desc_done | step_any``.
The reset term opens the gate during reset, so that the reset branch of the walk registers takes effect while no context is busy.
Holding it at 1 leaves the gate open in every cycle.
The walk registers are written by an ``if`` chain (reset, ``alloc``, ``desc_grant``, ``desc_done``, the node steps) that keeps every register in a cycle that matches none of its branches, and every branch is reached only in a cycle in which ``walk_enable`` is already high (``desc_grant`` only in a waiting state).
So the registers load their own value in every cycle that the gate would have closed, and the mutant changes the power and nothing else.
No run at the pins can kill it; ``make bench-gates`` would show the gate's open share at 1 instead of the design's.

The redirect output's second entry (103)
----------------------------------------

The redirect output of a slice is a queue of two entries, and ``rdo_data`` is entry 0.
Entry 1's gate opens on a pop, or on a push while one item is queued.
The mutant opens it on every push, so a push into the empty queue writes the call into both entries.
While one item is queued entry 1 holds no item, and a push with one item queued writes entry 1 in both designs; a pop moves entry 1 into entry 0 in both designs, from whatever entry 1 holds.
So the two designs differ only after a pop that empties the queue: entry 0 then holds a copy of the last call in the mutant and an older value in the design, with ``rdo_valid`` low.
The top's redirect path loads a slice's ``rdo_data`` only with ``rdo_valid`` high, so nothing reaches the engine's pins.
The locked bench does not check data with valid low, and the interface gives the data of a valid/ready pair only for a transfer (doc/interface.rst, section Clocks and signalling).
