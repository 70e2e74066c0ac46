Interface
=========

Okanagan-DCU sits between the memory fabric and the host ports of a four-port CXL memory-expansion controller. The fabric
returns 64-byte lines on two response ports, raw or compressed. The host allocates a tag for every read and tells the block
which host port and order slot the tag belongs to. The block expands each line, checks its CRC and returns the lines of each
host port in request order on a credited 256-bit egress port. A register ring on its own clock reaches the counters of every
node.

This page gives what is seen at the pins of ``dcu_top`` and at its registers. Every rule here is checked by the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Description
   * - ``core_clk``
     - 1.125 GHz (0.8888 ns). Every port except the ring and the resets is synchronous to it.
   * - ``ring_clk``
     - 200 MHz (5 ns), asynchronous to ``core_clk``. The ring ports are synchronous to it.
   * - ``core_rst_n``
     - Asynchronous, active low. Resets the core domain alone. Hold it low for at least 4 ``core_clk`` cycles.
   * - ``ring_rst_n``
     - Asynchronous, active low. Resets the ring domain alone. Hold it low for at least 3 ``ring_clk`` cycles.
   * - ``scan_en``, ``test_mode``
     - Low in functional operation. In scan shift both are high and ``test_mode`` holds both resets inactive.
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - Scan chains 0 to 3 (``core_clk``) and 4 (``ring_clk``) of the top, then five chains for each engine in the same
       order (chain 5 + 5e + k for engine e).

Each reset pin is synchronized inside the block and distributed so that every part of its domain enters and leaves reset on
the same clock edge. The ready outputs change at the seventh or eighth rising edge of ``core_clk`` after ``core_rst_n``
falls or rises, and at the sixth or seventh rising edge of ``ring_clk`` after ``ring_rst_n`` does. The range of one edge
comes from sampling an asynchronous pin. The ready outputs tell when a domain is out of reset: ``alloc_even_ready`` and
``alloc_odd_ready`` are high exactly when the core domain is out of reset, and ``ring_in_ready`` exactly when the ring
domain is. A transfer is accepted at a clock edge at which its valid
and the ready are both high. No port accepts a transfer while the logic behind it is in reset: response beats and
allocations wait for their ready, and egress credits and ring flits sampled while the ready is low are ignored.

Ports
-----

All ports are on the south edge of the die, in this order from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Direction
     - Width
     - Description
   * - Egress 0, 1
     - ``egN_valid``
     - out
     - 1
     - A beat of a completion is present. Valid for exactly one cycle a beat.
   * -
     - ``egN_data``
     - out
     - 256
     - Words 0 to 7 of the line on the first beat, words 8 to 15 on the second (word w in bits 32w+31 to 32w).
   * -
     - ``egN_last``
     - out
     - 1
     - High on the second beat of a line.
   * -
     - ``egN_poison``
     - out
     - 1
     - High on both beats of a poisoned line.
   * -
     - ``egN_credit``
     - in
     - 1
     - One credit for one beat, a pulse a credit.
   * - Response 0
     - ``rsp0_valid``
     - in
     - 1
     - A beat is present.
   * -
     - ``rsp0_data``
     - in
     - 256
     - The beat.
   * -
     - ``rsp0_tag``
     - in
     - 8
     - The read's tag. Both beats of a line carry the same tag.
   * -
     - ``rsp0_raw``
     - in
     - 1
     - The line is sent raw (two beats, no CRC).
   * -
     - ``rsp0_ready``
     - out
     - 1
     - The beat is accepted at an edge where valid and ready are both high.
   * - Allocation
     - ``alloc_even_valid``, ``alloc_odd_valid``
     - in
     - 1
     - An allocation is present.
   * -
     - ``alloc_even_data``, ``alloc_odd_data``
     - in
     - 16
     - ``{tag[7:0], host_port[1:0], order_slot[5:0]}``. The even port carries even tags, the odd port odd tags.
   * -
     - ``alloc_even_ready``, ``alloc_odd_ready``
     - out
     - 1
     - High exactly when the core domain is out of reset.
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 1, 8
     - A request flit from the ring's user.
   * -
     - ``ring_in_ready``
     - out
     - 1
     - High exactly when the ring domain is out of reset.
   * -
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 1, 8
     - A response flit to the ring's user. There is no ready: the user must take every flit.
   * - Clocks, resets, test
     - see above
     -
     -
     -
   * - Response 1
     - ``rsp1_*``
     -
     -
     - As response 0.
   * - Egress 2, 3
     - ``eg2_*``, ``eg3_*``
     -
     -
     - As egress 0.

Every output comes from a flip-flop and every input goes first into a flip-flop.

Line format
-----------

A line is 16 words of 32 bits. The format follows *Code Compression and Decompression for Coarse-Grain Reconfigurable
Architectures* (Aslam et al., IEEE TVLSI, 2008), Section VI: a small dictionary holds upper bits, and a hit carries the low
bits beside its index. Fields are nibble-aligned and packed from bit 0 of beat 0 upward. Bit 0 of beat 1 follows bit 255 of
beat 0.

.. list-table::
   :header-rows: 1

   * - Nibbles
     - Field
   * - 0 to 7
     - Sixteen 2-bit word codes, word i in bits 2i+1 to 2i: 0 zero, 1 repeat of the previous word, 2 dictionary hit, 3 literal.
   * - 8 to 15
     - CRC-32 of the 64 expanded bytes (IEEE 802.3, reflected, initial value and final XOR 0xFFFFFFFF), word 0 first and
       each word's bytes least significant first.
   * - 16
     - Bits 2 to 0: dictionary entry count n (0 to 4). Bit 3: two-beat flag (line bit 67).
   * - 17 onward
     - n entries of 6 nibbles. Entry k starts at nibble 17 + 6k and holds the upper 22 bits of a word in its bits 21 to 0.
       Bits 23 and 22 are zero.
   * - 17 + 6n onward
     - The payload in word order. A hit is 3 nibbles (low 10 bits in bits 9 to 0, index in bits 11 and 10) and gives
       ``{entry[index][21:0], low[9:0]}``. A literal is 8 nibbles. Zero and repeat carry nothing.

A one-beat line holds 64 nibbles and a two-beat line 128. The two-beat flag must be set exactly when the fields need more than
64 nibbles. Nibbles after the payload are ignored. A line whose fields need more than 128 nibbles is sent raw: two beats
(words 0 to 7, then words 8 to 15) with ``rsp_raw`` high on both, and no CRC.

A line is poisoned when any of these holds. It still completes in order, with ``egN_poison`` high on both beats.

.. list-table::
   :header-rows: 1

   * - Cause
     - Counted as
     - Data returned
   * - The CRC of the expanded words differs from the header's.
     - CRC error
     - The expanded words.
   * - A hit indexes an entry at or beyond n, word 0 is a repeat, n exceeds 4, or the fields overrun the beats that the
       two-beat flag gives.
     - Format error
     - Undefined.
   * - The line was closed by a framing error (see below).
     - Format error in the engine, framing error at the top
     - Undefined.

A line with a format error is not counted as a CRC error.

Responses and framing
---------------------

Lines are framed by tag. The first beat of a line is looked up in the scoreboard. A raw first beat, or a compressed one with
the two-beat flag set, opens a two-beat line, and the next beat accepted on that port must carry the same tag. It goes where
the first beat went, without a lookup. The two beats of a line always use one response port.

The fabric must deliver the second beat within 16 cycles in which ``rsp_ready`` is high. A two-beat line goes on to its
engine only once the beat or close that ends it has arrived, so a line that waits on the fabric never holds its engine
against the other port. A port is then held off only while its engine is backed up, which the engine clears at its own
decode rate, so the 16 cycles pass in a bounded time. Any tag-reuse round trip through DRAM is far longer, so a
new response to the same tag can never arrive in that window.

A framing error closes a pending line. It happens when a beat with another tag arrives while a second beat is pending, or when
the port has counted 16 cycles with ``rsp_ready`` high and no beat accepted since the first beat. The pending line then
completes poisoned, the top counts a framing error, and a beat with another tag is then looked up as a first beat.

A first beat whose tag is not valid is counted as an unexpected response and dropped. If its ``raw`` flag or two-beat flag is
set, it opens a line on its port in the same way as an expected first beat, and the whole line is dropped. The next beat on
that port with the same tag is dropped as its second beat and is not counted again. A beat with another tag, or the same
16-cycle limit, ends the dropped line. No framing error is counted for it because nothing of the line reached an engine, and
a beat with another tag is then looked up as a first beat. This keeps the second beat of a stray copy of a line from matching
a new allocation of its tag.

``rsp_ready`` is low while the core domain is in reset and otherwise falls only when the block's buffers fill. Each
response port buffers seven beats, counting the beats in flight behind its pins, and ``rsp_ready`` falls when they
are taken. A port's beats leave for its engine whenever the engine has room, and an engine never waits for egress, so a port
is held low for at most 16 cycles at a time.

Allocation and the scoreboard
-----------------------------

The host allocates tag T for host port P and order slot S before the read leaves for DRAM. Order slots count from 0 on each
host port and wrap at 64, so a host port can have at most 64 lines outstanding. The even port carries tags with bit 0 clear
and the odd port tags with bit 0 set. A tag of the wrong parity is counted as an allocation parity mismatch and dropped.

The timing of a match is exact. Take an allocation accepted at edge a and the first beat of its response accepted at edge t.

* The response is matched when a is at most t - 2. An allocation at t - 1 or later is not seen by that beat, which is then
  unexpected, and the allocation stays valid for a later response.
* The first beat releases its tag at once. The host may allocate the tag again from edge t onward.
* An allocation of a tag that is still valid when it is written (edge a + 2) is counted as a double allocation, and the new
  host port and slot replace the old ones. An allocation accepted at t - 1 is counted as a double allocation.
* When a release and a new allocation of one tag land on the same edge, the allocation wins and the tag stays valid.
* When both response ports present the first beat of one tag at the same edge, port 0 takes it and port 1's beat is counted
  as unexpected. A first beat on one port one cycle after the other port released the tag is also unexpected, unless the tag was
  allocated again at least two edges before the later beat.

Engines and order
-----------------

Each host port has its own engine. An engine returns the lines of its host port in order-slot order, starting at slot 0 after
each core reset. A line waits in the engine's reorder buffer until every earlier slot of its port has left. A line that
arrives for a slot that is still occupied is counted as a slot conflict and dropped. A line dropped as a slot conflict is
counted as a slot conflict alone. Whether a line that reaches its engine while the slot's earlier line is leaving is kept or
dropped as a slot conflict is not defined.

At a decode width of W words a cycle (W is 8), each engine completes a one-beat line every 16/W cycles, so the block
sustains W/4 lines a cycle spread evenly over the host ports.

Egress and credits
------------------

A completion is two beats on consecutive cycles, the second with ``egN_last``. A beat leaves only against a credit. The
credit count is zero after a core reset, and the host grants credits with ``egN_credit`` pulses, one credit a pulse, from the
first cycle in which ``alloc_even_ready`` is high. The host may hold at most 64 credits granted and unused. A line starts only
when two credits are held. An egress port runs at one beat a cycle only when the host returns credits as its beats arrive and
has granted at least the minimum grant given in the table of measured figures in the specification.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` through the top's node, engines 0, 1, 2 and 3, and back to the top, which drives
``ring_out``. A packet is a sequence of 8-bit flits. A flit is accepted on ``ring_in`` at an edge where ``ring_in_valid`` and
``ring_in_ready`` are both high, and flits of one packet may have idle cycles between them. Responses leave on ``ring_out``
one flit a cycle.

.. list-table:: Packets
   :header-rows: 1

   * - Packet
     - Flit 0
     - Then
   * - Read request
     - ``{0, 0, 000, hop[2:0]}``
     - Register address.
   * - Write request
     - ``{0, 1, 000, hop[2:0]}``
     - Register address, then four flits of write data, least significant byte first.
   * - Response
     - ``{1, write, status[1:0], 0000}``
     - Four flits of read data, least significant byte first (zero for writes and errors).

The hop count selects the node: 0 the top, 1 to 4 engines 0 to 3. Each node passes a request with a hop count other than 0 on
with the count reduced by one, and answers a request with a count of 0. A request with a count of 5 or more passes every node
and leaves on ``ring_out`` with the count reduced by 5. Responses pass every later node unchanged.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - Done.
   * - 1
     - The core domain was in reset when the request arrived, or was reset during the access. A write may not have taken effect.
   * - 2
     - The address is not mapped in that node.

During a core reset every request except one to the identity register is answered with status 1.

Only one request may be outstanding. Send the next request after the last flit of the previous response has left ``ring_out``,
or after a ring reset. The top's node takes the first flit accepted after a ring reset as the start of a packet. If
``ring_in_ready`` falls in the middle of a packet, that packet is lost: send it again from its first flit once
``ring_in_ready`` is high.

Registers
~~~~~~~~~

Every register is 32 bits at a word address. Counters are 16 bits wide (bits 31 to 16 read zero), wrap, and are cleared by a
core reset and by a write of 1 to bit 0 of the control register. Writes to read-only registers are ignored and answered with
status 0.

.. list-table:: Top node (hop 0)
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Domain
   * - 0x00
     - Identity, 0x0DC00101
     - read
     - ring
   * - 0x01
     - Control: bit 0 clears this node's counters, reads 0
     - write
     - core
   * - 0x02
     - Unexpected responses
     - read
     - core
   * - 0x03
     - Double allocations
     - read
     - core
   * - 0x04
     - Allocation parity mismatches
     - read
     - core
   * - 0x05
     - Framing errors
     - read
     - core

.. list-table:: Engine nodes (hop 1 to 4)
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Domain
   * - 0x00
     - Identity, 0x0DC00201
     - read
     - ring
   * - 0x01
     - Control: bit 0 clears this node's counters, reads 0
     - write
     - core
   * - 0x02
     - Lines released at egress
     - read
     - core
   * - 0x03
     - Poisoned lines released
     - read
     - core
   * - 0x04
     - CRC errors
     - read
     - core
   * - 0x05
     - Format errors
     - read
     - core
   * - 0x06
     - Slot conflicts
     - read
     - core

Registers in the core domain are reached through a request and acknowledge handshake between the clock domains. Its held
address, write data and read data take no reset and change only when a request is taken, so a reset can never change a value
while the other side reads it. The identity register answers even while the core domain is in reset.

Resets of one domain
--------------------

A ring reset alone loses the packets in flight on the ring. Nothing in the core domain changes, counters included, and lines
keep flowing.

A core reset alone loses every line in flight and clears the scoreboard's valid bits, the queues, the input FIFOs, the reorder
buffers, the FIFO and egress credits and the counters. The ring keeps running, and a ring request to a core-domain register
during the reset is answered with status 1.

Duties of the partners after a core reset
-----------------------------------------

A core reset alone cannot tell old responses from new ones by their 8-bit tags, so the partners must do the following.

* The fabric drops every response to a read issued before the reset, including reads that DRAM has not yet returned and the
  second beat of a line whose first beat was accepted before the reset. Where the fabric cannot do that, the host must reuse
  no tag from before the reset until the fabric has returned every beat of every earlier read. Such late beats find their tags
  not valid and are dropped as unexpected responses.
* The host restarts order slots at 0 on every host port.
* The host discards a completion that it received without its last beat.
* The host returns no credit for a beat received before the reset, and grants credits again from the first cycle in which
  ``alloc_even_ready`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Allocation of tag T and the first beat of T's earlier read at one edge
     - The beat is matched to the earlier allocation. The new allocation is written two edges later and stays valid.
   * - Release of T and a new allocation of T written at one edge
     - The allocation wins, and T is valid.
   * - First beats of T on both response ports at one edge
     - Port 0 takes T. Port 1's beat is unexpected.
   * - First beat of T one edge after the other port's first beat of T
     - The later beat is unexpected, unless T was allocated again at least two edges before the later beat.
   * - Allocation of a valid tag
     - Counted as a double allocation. The new entry replaces the old one.
   * - Lines of both response ports for one engine in one cycle
     - Both are taken. Port 0's line goes first when both are complete. A two-beat line goes once its last beat is in, and
       it is never interleaved with another line.
   * - A line for an order slot that is still occupied
     - Counted as a slot conflict and dropped.
   * - A beat with another tag while a second beat is pending
     - The pending line completes poisoned (framing error), and the beat is looked up as a first beat.
   * - A beat with the tag of an unexpected line whose first beat had the ``raw`` or two-beat flag, next on its port
     - Dropped as that line's second beat. The line counts once as unexpected.
   * - A ring request while another is outstanding
     - Not allowed. A request that reaches a node before that node has sent the last flit of its answer to the earlier
       request is dropped without an answer. Otherwise the order of the two responses, and whether both arrive, is
       undefined until a ring reset.
   * - Core reset during a ring access to a core-domain register
     - Status 1 (see above).
