Interface
=========

The engine answers eBPF longest-prefix-match and array-of-maps lookups for one DPU filter cluster.
Filter threads send lookups on two request ports and get each answer back on the response port of the same index.
Software loads the tables through the register port, and test equipment reaches MBIST through the TAP.
This note gives what is seen at the pins of ``lpm_engine`` and of ``lpm_slice``, the table formats, and the outcome wherever two requests meet on one address or resource.
Every figure here is binding for the RTL, the reference model and the testbench.

Clocks and signalling
---------------------

All request, response, packet-bus, slice and MBIST signals are on the rising edge of ``core_clk``.
The register port is on ``cfg_clk`` and the TAP on ``tck``.
The three clocks are asynchronous to each other.

A valid/ready pair transfers one item on each rising edge at which both are high.
A sender holds valid and its data stable until the transfer, and never lowers valid before it.
A receiver may raise and lower ready at any time.
Every output of both levels comes from a flip-flop, except the scan outputs and ``tdo``, which changes on the falling edge of ``tck``.

Request and response ports
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``reqN_valid``, ``reqN_ready``
     - 1
     - in, out
     - request handshake of port N (0 or 1)
   * - ``reqN_key``
     - 64
     - in
     - key, most significant bit first; a 32-bit key stands in bits 63 to 32
   * - ``reqN_plen``
     - 7
     - in
     - number of key bits that the lookup may match (0 to 64)
   * - ``reqN_map``
     - 12
     - in
     - map ID: home slice in bits 11 to 9, descriptor in bits 8 to 3, slot in bits 2 to 0
   * - ``reqN_tag``
     - 13
     - in
     - returned with the response, never interpreted
   * - ``rspN_valid``, ``rspN_ready``
     - 1
     - out, in
     - response handshake of port N
   * - ``rspN_value``
     - 32
     - out
     - result word of the longest matching prefix, 0 on a miss
   * - ``rspN_hit``
     - 1
     - out
     - 1 when a prefix matched
   * - ``rspN_tag``
     - 13
     - out
     - the request's tag

Each accepted request gets exactly one response, on the response port with its request port's index.
Responses return in any order, also for requests with the same tag, which the engine treats as unrelated calls.
Each response port must accept responses without waiting for a response on the other port.
The two ports share contexts and queues in each slice, so a response port that is held off until the other port delivers can stop both ports.

The engine accepts two requests a cycle, one on each port, as long as the responses are taken.
With the load spread evenly over the slices, ``reqN_ready`` stays high at that rate.
It stays high at that rate also when every call goes through an outer map whose slot names the slice two on from its home (Fujara-LPM specification, section Ceiling window of the top).
Because the top forwards at most one redirected call a cycle into each row of slices (0 to 3 and 4 to 7), redirected calls whose targets all lie in one row pass at one a cycle at most.

No bound is given for the time from a call's acceptance to its response, even with its response port ready.
The wait depends on the other calls in flight, because a slice gives its free contexts to redirected calls before requests and all eight slices answer through each response port.
The Fujara-LPM specification bounds it only for its power virus, in which every call is a plain lookup homed on one slice (section Power virus).

Tables
------

Each slice holds its own tables in four node banks (256 words of 64 bits each), one result bank (256 words of 32 bits) and one descriptor bank (64 words of 28 bits).
A map lives in one slice, its home slice, and is named by its descriptor there.

Descriptor word
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 27:26
     - kind
     - 0 empty, 1 LPM map, 2 outer map (array of maps), 3 slot
   * - 9:0
     - root
     - LPM map: node address of the root node
   * - 5:0
     - base
     - outer map: descriptor index of slot 0
   * - 9:6
     - count
     - outer map: number of slots, 0 to 8; a count above 8 means 8
   * - 8:0
     - target
     - slot: target slice in bits 8 to 6, target descriptor in bits 5 to 0
   * - 25:10
     - reserved
     - written 0, ignored; bit 9 of a slot word too

Slot s of an outer map is the descriptor word at ``(base + s) mod 64`` of the same slice.
Slot tables and map roots share the 64 descriptor words.

Node word
^^^^^^^^^

A trie is a tree bitmap of stride 4.
The node at level k (the root is level 0) covers key bits ``63-4k`` down to ``60-4k``, which form its chunk c.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - internal
     - one bit for each prefix of length 0 to 3 inside the stride; the prefix of length j and value v (j bits) has bit ``2^j - 1 + v``
   * - 30:15
     - external
     - bit c (0 to 15) for chunk c: a child node, or in a leaf node a prefix of full stride length
   * - 40:31
     - child
     - node address of the first child
   * - 48:41
     - result
     - result-bank address of the node's first result
   * - 49
     - leaf
     - 1 when the external bitmap marks prefixes of full stride length rather than children
   * - 63:50
     - reserved
     - written 0, ignored

A node address is 10 bits.
Its two low bits select the node bank and its eight high bits the word, so that the children of a node, which stand at consecutive addresses, spread over all four banks.

The child for chunk c stands at ``(child + n) mod 1024``, where n counts the external bits below bit c.
A node's results stand at consecutive result addresses from ``result``, mod 256: first one for each set internal bit in bit order, then, in a leaf node, one for each set external bit in bit order.
A prefix whose length is a multiple of 4 and ends at a leaf's level is stored in the leaf's external bitmap, so a 32-bit map has eight levels with its level-7 nodes as leaves, and a 64-bit map sixteen.

Result word
^^^^^^^^^^^

A result word is the 32-bit value returned on a hit.

Lookup
------

A request's descriptor is read in its home slice, ``map[11:9]``, at index ``map[8:3]``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``plen`` above 64
     - miss
   * - empty descriptor
     - miss
   * - LPM map, slot 0
     - walk from the root
   * - LPM map, slot not 0
     - miss
   * - outer map, slot below count
     - read slot word ``base + slot``; a slot word redirects the call to its target slice and descriptor; any other kind is a miss
   * - outer map, slot at or beyond count
     - miss
   * - a slot word named by the request itself
     - miss

A redirected call keeps its key, prefix length, tag and port.
In the target slice its descriptor is read again: an LPM map is walked, and any other kind gives a miss.
A redirected call is never redirected again, so slot words that name outer maps cannot make a loop.
A slot word may name a map in its own slice; the call still goes through the top.

The walk visits one node a level.
At level k the remaining length is ``r = plen - 4k``, and c is the level's chunk.

1. For each j from 0 to ``min(r, 3)``, the internal bit of the prefix formed by the first j bits of c is tested; the longest set one becomes the best match so far.
2. In a leaf with ``r >= 4``, a set external bit c becomes the best match, at its rank after the internal results.
3. In a node that is not a leaf, with ``r >= 4``, a set external bit c leads to the child at level k+1, unless k is 15.
4. Otherwise the walk ends.

A longer match at a deeper level replaces an earlier one.
When the walk ends, the best match's result word is read and returned with hit 1.
Without a match the response has hit 0 and value 0, and no result word is read.
A walk of a 32-bit key visits at most eight nodes, and of a 64-bit key sixteen.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cfg_req``
     - 1
     - in
     - access request, held high until ``cfg_ack`` rises
   * - ``cfg_we``
     - 1
     - in
     - 1 for a write
   * - ``cfg_addr``
     - 16
     - in
     - address
   * - ``cfg_wdata``
     - 64
     - in
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - access done
   * - ``cfg_rdata``
     - 64
     - out
     - read data, valid while ``cfg_ack`` is high

The port uses a four-phase handshake on ``cfg_clk``.
The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds all four until ``cfg_ack`` rises.
It then lowers ``cfg_req``, and the engine lowers ``cfg_ack`` at the next ``cfg_clk`` edge.
A new request may start once ``cfg_ack`` is low.
A table access raises ``cfg_ack`` at the 6th to 10th ``cfg_clk`` edge after the edge that raised ``cfg_req``, because the request and the acknowledge each cross between clocks by synchronizers.
An access with address bit 15 set, other than a DRAIN write, raises ``cfg_ack`` at the 4th or 5th edge.
Like a table access, it is done on the ``core_clk`` side and waits while the core side is in reset or MBIST is busy.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Target
   * - bit 15 = 0, bit 14 = 0
     - table word ``addr[10:0]`` of slice ``addr[13:11]``
   * - bit 15 = 0, bit 14 = 1, bits 13:11 ignored
     - broadcast: a write goes to the same word of all eight slices; a read returns slice 0's word
   * - ``0x8000``
     - DRAIN: a write is acknowledged once every call accepted before ``cfg_req`` rose has had its response transferred; reads return 0
   * - other addresses with bit 15 = 1
     - writes are ignored, reads return 0

Table addresses inside a slice:

.. list-table::
   :header-rows: 1

   * - Table address
     - Word
     - Data bits
   * - ``0x000`` to ``0x3FF``
     - node word at that node address
     - 63:0
   * - ``0x400`` to ``0x4FF``
     - result word at ``addr[7:0]``
     - 31:0
   * - ``0x500`` to ``0x53F``
     - descriptor word at ``addr[5:0]``
     - 27:0
   * - ``0x540`` to ``0x7FF``
     - none: writes are ignored, reads return 0
     -

Unused write data bits are ignored, and unused read data bits are 0.
During a DRAIN, both ``reqN_ready`` are low, so the drain ends even under full load.

Software must not reuse a table word that it has just unlinked (a node block, a result word or a descriptor) until a DRAIN written after the unlink has been acknowledged.
A lookup that read the old link can otherwise read the reused word later, however long ago the unlink was acknowledged, since a response can wait for ever on ``rspN_ready``.

Ordering at one word
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a table write and a lookup's read of one word in one cycle
     - order free: the lookup sees the whole old word or the whole new word, never a mix
   * - a broadcast write while lookups run
     - each slice takes the write at its own time; a lookup sees the old or the new word of its own slice
   * - a table read and a table write
     - never meet, since the port carries one access at a time
   * - two requests with the same tag
     - two independent calls; the order of their responses is free
   * - MBIST started while lookups are in flight
     - every accepted call is still answered once, after MBIST ends; the tables then hold the test's last pattern, so value and hit are undefined
   * - a register-port access during MBIST
     - waits until MBIST ends, then is done
   * - a register-port access that meets a rising MBIST start
     - order free: the access is done either before the run, which then clears a written word, or after it

Engine resets
-------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - calls in flight (never answered), queues, contexts, the MBIST sequencer and its status (MBIST_STATUS reads 0), the core side of the register port
     - table contents, packet bus, TAP
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the register port's front end
     - everything on ``core_clk``
   * - ``trst_n``
     - 1 ``tck`` period (20 ns), also with ``tck`` stopped
     - the TAP to Test-Logic-Reset, IDCODE selected, MBIST start low
     - everything on the other clocks

All three resets are active low and asynchronous at the pins.
``core_rst_n`` and ``cfg_rst_n`` pass through two-stage synchronizers and act synchronously, so the clock of their domain must run during the reset.
``trst_n`` acts at once.
Any mix of the three may be applied together, each at least as long as its minimum.

``reqN_ready`` and ``rspN_valid`` are low from the 3rd or 4th rising ``core_clk`` edge after ``core_rst_n`` falls until the core side leaves reset. ``reqN_ready`` rises no later than 8 ``core_clk`` cycles after ``core_rst_n`` rises, and a request presented from the first cycle after the reset ends is accepted when it does.
Requests accepted before a core reset get no response.
The packet-bus stages have no reset and keep moving beats through a core reset.

A register-port access that meets a core reset waits: ``cfg_ack`` stays low until the core side is out of reset, and the access is then done.
If the core reset comes after the access was done but before ``cfg_ack`` rose, a write may be done twice and a read is done again, which gives the same outcome.
An acknowledge already on its way through the synchronizers when the core reset starts can still raise ``cfg_ack`` in the first three ``cfg_clk`` cycles of the reset, for an access that was done.

A ``cfg_rst_n`` in the middle of an access clears it on the ``cfg_clk`` side.
The access is then done once or not at all, and software repeats it.
After ``cfg_rst_n`` ends, ``cfg_ack`` is low and the port takes no new request until the core side has finished the old one.

A ``trst_n`` that comes during an MBIST run lowers the start, but the run goes on to its end, because it runs on ``core_clk``.

Packet bus
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
   * - ``pkt_in_valid``, ``pkt_in_data``
     - 1, 512
     - in
   * - ``pkt_out_valid``, ``pkt_out_data``
     - 1, 512
     - out

Each beat appears at ``pkt_out`` exactly two ``core_clk`` cycles after it is presented at ``pkt_in``, including during and after a core reset.
``pkt_out_data`` is the ``pkt_in_data`` of two cycles earlier in every cycle, also while valid is low.
The bus has no handshake and no reset; until two cycles after power-up with the clock running, its outputs are unknown.

TAP and MBIST
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``tck``, ``tms``, ``tdi``
     - in
     - IEEE 1149.1 clock, mode select and data in
   * - ``tdo``
     - out
     - data out, changes on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - asynchronous test reset

The instruction register has 4 bits and captures ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x04C50001``, selected in Test-Logic-Reset
   * - MBIST_CTRL
     - ``0010``
     - 1 bit, start; captures the current start value
   * - MBIST_STATUS
     - ``0011``
     - 50 bits, captured: bits 47:0 fail flags, bit 48 done, bit 49 busy; read only
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0

Data registers shift least significant bit first.
The manufacturer field (bits 11:1) is 0 in the IDCODE of both revisions and of the half-depth part.
It is a placeholder, which the maker's JEP106 code must replace before tape-out.
MBIST_CTRL takes its new value in Update-DR.

A rising start runs March C- on all 48 SRAMs at once, on ``core_clk``: up (write 0); up (read 0, write 1); up (read 1, write 0); down (read 0, write 1); down (read 1, write 0); up (read 0).
Addresses run over 0 to 255 for every bank; the descriptor banks take part only while address bits 7:6 are 0.
Done rises 2,576 ``core_clk`` cycles after the first ``core_clk`` edge that samples start high, and at most 2,824 cycles after it when a slice does not report the end of its comparisons.
A run leaves every word at 0.
Fail flag ``6s + b`` belongs to slice s and bank b, where b is 0 to 3 for the node banks, 4 for the result bank and 5 for the descriptor bank.
A flag is set by any read that differs from the expected word. The flags are shown while done is high and read 0 otherwise.
A slice that has not reported the end of its comparisons 255 cycles after the last command gets all six of its flags set, so that a broken slice cannot hold lookups and register accesses for ever.
Done rises at the end of a run and holds until the next start or core reset; busy is high during a run.
Every capture of MBIST_STATUS shows busy, done and the flags as the sequencer held them at one moment.
A change of the sequencer's status is seen by every Capture-DR from the third rising ``tck`` edge after it, or from the fourth when the first edge comes too soon after the change to sample it.
A core reset lowers busy and done at the 3rd or 4th rising ``core_clk`` edge after ``core_rst_n`` falls, and MBIST_STATUS follows as above, so a capture in between shows the status from before the reset.
Requests are still accepted while a run is busy, as long as the queues have room, and are walked after it ends.
Register-port accesses wait until it ends.
Start is held low while the TAP is in Test-Logic-Reset, and a new run needs start to fall and rise again.
A run goes on to its end whatever start does meanwhile, and a rise of start during a run does not start another.

Scan
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``scan_en``
     - 1
     - in
     - 1 shifts every chain by one on each clock edge
   * - ``test_mode``
     - 1
     - in
     - 1 in every test mode; holds the reset synchronizers' outputs inactive and opens the clock gates' test enables to ``scan_en``
   * - ``scan_in``, ``scan_out``
     - 196 each
     - in, out
     - chain i of slice s on bit ``20s + i``; the top's own 36 chains on bits 160 to 195

Chains shift on ``core_clk`` or ``cfg_clk`` at 250 MHz, each in one domain, and hold at most 300 flip-flops.
The TAP controller's flip-flops are not scanned.
Because ASAP7's scan flop has only an inverted output, a chain with an odd number of flops inverts its data.

Slice ports
-----------

Every slice port is on ``core_clk`` and is registered on both sides of the slice edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
   * - Request in
     - ``req_valid``, ``req_ready``, ``req_key[63:0]``, ``req_plen[6:0]``, ``req_map[8:0]``, ``req_tag[12:0]``, ``req_port``
   * - Redirect in
     - ``rdi_valid``, ``rdi_ready``, ``rdi_key[63:0]``, ``rdi_plen[6:0]``, ``rdi_desc[5:0]``, ``rdi_tag[12:0]``, ``rdi_port``
   * - Redirect out
     - ``rdo_valid``, ``rdo_ready``, ``rdo_key[63:0]``, ``rdo_plen[6:0]``, ``rdo_slice[2:0]``, ``rdo_desc[5:0]``, ``rdo_tag[12:0]``, ``rdo_port``
   * - Response out, one lane per response port
     - ``rsp0_valid``, ``rsp0_ready``, ``rsp0_value[31:0]``, ``rsp0_hit``, ``rsp0_tag[12:0]``, and the same for ``rsp1_*``
   * - Table access
     - ``tbl_valid``, ``tbl_we``, ``tbl_addr[10:0]``, ``tbl_wdata[63:0]``, ``tbl_done``, ``tbl_rdata[63:0]``
   * - MBIST
     - ``bist_run``, ``bist_clear``, ``bist_we``, ``bist_re``, ``bist_addr[7:0]``, ``bist_data``, ``bist_last`` in; ``bist_fail[5:0]``, ``bist_done`` out
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - Clock and reset
     - ``core_clk``, ``core_rst_n`` (synchronous, active low, from the top's synchronizer)

``req_map`` is the request's ``map[8:0]``: descriptor and slot.
``req_port`` and the other ``*_port`` bits give the response port.
The slice registers ``core_rst_n`` once more at its edge.

Request, redirect and response interfaces are valid/ready pairs.
A transfer happens on an edge where valid and ready are both high at the pins.
Both come from flops, and a sender reads the other side's ready pin through a short path beside the slice edge, so nothing is on its way once ready falls.
A slice raises ``rdi_ready`` only while it has a free context for the call, so the reserved context is never waited for behind other work.

Table access is a command and a reply.
The top raises ``tbl_valid`` for one cycle with ``tbl_we``, ``tbl_addr`` and ``tbl_wdata``.
The slice does the access in the next free cycle of the bank, and raises ``tbl_done`` for one cycle, with ``tbl_rdata`` on a read, 4 or 5 cycles later, or once MBIST ends if ``bist_run`` is high.
A command in the first cycle after the slice's reset ends is lost, so the top sends none until 8 cycles after its own reset ends.
The top sends at most one command to a slice at a time.

MBIST commands come one a cycle.
While ``bist_run`` is high the slice makes no functional access to its banks and every bank follows the commands: ``bist_we`` writes ``bist_data`` into every bit of word ``bist_addr``, and ``bist_re`` reads it and compares it with ``bist_data`` in every bit.
``bist_clear`` clears the fail flags.
``bist_done`` rises for one cycle once the read of the command marked ``bist_last`` has been compared.
A fail flag is sticky until ``bist_clear`` or reset.

Half-depth part
---------------

The half-depth part is a tape-out of its own, made of ``lpm_engine_n512`` and eight copies of ``lpm_slice_n512``.
Each slice holds 512 node words instead of 1,024, in four node banks of 128 words.
Everything else is as in the sections above: the pins and their order, clocks, resets, throughput, table formats, lookups, ordering, the packet bus, the TAP, MBIST, scan and the slice ports.
The part carries revision 1's register map with a JTAG part number of its own.
The table below gives every difference from revision 0 of the base part.

.. list-table::
   :header-rows: 1

   * -
     - Base part, revision 0
     - Half-depth part
   * - node words in each slice
     - 1,024, node addresses ``0x000`` to ``0x3FF``
     - 512, node addresses ``0x000`` to ``0x1FF``
   * - node banks
     - four of 256 words
     - four of 128 words
   * - IDCODE
     - ``0x04C50001``
     - ``0x04C51001`` (part number ``0x4C51``, version 0)
   * - register-port read of ``0x8001``
     - 0
     - IDCODE in bits 31:0, 0 in bits 63:32
   * - register-port write of ``0x8001``
     - ignored
     - ignored
   * - MBIST addresses at which the node banks take part
     - 0 to 255
     - 0 to 127 (address bit 7 is 0)

The part behaves as the base part would with node words ``0x200`` to ``0x3FF`` of every slice held at 0.
Node addresses keep their 10 bits in descriptor words, node words and the walk, so the formats are unchanged and no address is folded into the words that the part holds.
Only ``0x8001`` itself is the revision register: every other address with bit 15 set behaves as in the base part, ``0xC001`` included.

.. list-table::
   :header-rows: 1

   * - Access that the base part accepts
     - Outcome in the half-depth part
   * - table write of node word ``0x200`` to ``0x3FF``, to one slice or by broadcast
     - acknowledged with a table access's timing; no word changes
   * - table read of node word ``0x200`` to ``0x3FF``
     - returns 0
   * - walk to a child at node address 512 or more (``child + n`` computed in 10 bits)
     - the node reads as all zero, so the walk ends there and returns the longest match found so far, or a miss
   * - LPM map whose root is 512 or more
     - the root reads as all zero, so the call is a miss

Software must load images made for 512 node words.
An image made for 1,024 words loads without any error, because every write is acknowledged, but its walks end early at the missing words.
For example, a node at ``0x1FC`` with every external bit set and a child field of ``0x1FE`` has its first two children at ``0x1FE`` and ``0x1FF`` and the others at ``0x200`` to ``0x20D``.
A walk to its fourth child reads a zero node at ``0x201``, never word ``0x001``.

The MBIST sequencer still counts addresses 0 to 255, and the node banks sit out the upper half as the descriptor banks sit out all but addresses 0 to 63.
A run therefore takes as long as in the base part, leaves every held word at 0 and keeps the fail flags' numbering.
