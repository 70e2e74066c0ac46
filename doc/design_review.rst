Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets of area, pins, timing and power. Each fault found is listed here with the fix that
the design now carries and the test or run that covers it. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The input skid stood before the scoreboard lookup. A beat of tag T waits in the skid while the distributor stalls, the
       host allocates T again, and the late lookup reads the new entry. The old line completes on the wrong port and slot,
       the new response is dropped, and the old slot blocks its egress port.
     - The lookup runs at fixed stages right after the pin register and never stalls. The skid follows it and carries the host
       port and slot. A tag may be allocated again from the edge of its first beat, allocations are written three edges
       after they are accepted, one edge after the lookup of a beat accepted an edge earlier, and a set wins over a clear.
     - ``test=tags`` (tag reallocated in the cycle after its first beat while the egress is stalled)
   * - DR-2
     - medium
     - The input FIFO's SRAMs hold exactly the 256 data bits, so the slot, raw and last flags had nowhere to go. A raw beat is
       then parsed as a header and lines land in wrong slots.
     - A 64 x 9 sideband register file beside the FIFO, written and read with the same pointers.
     - ``test=mix`` (raw and compressed lines to one engine, slot order unlike arrival order)
   * - DR-3
     - high
     - Egress credits and ring flits had no handshake. Credits sent while the core domain is still leaving reset are lost and
       the port hangs. A ring flit in the same window is lost or a later byte is taken as a header.
     - ``alloc_*_ready`` is high exactly when the core domain is out of reset, and ``ring_in_ready`` when the ring domain is.
       Credits and flits count only from then.
     - ``test=core_reset`` and ``test=ring_reset`` (a credit and a flit in the first cycle of ready and in the cycle before)
   * - DR-4
     - high
     - Lines were framed by in-band flags alone. A core reset between the beats of a raw line leaves the second beat to be
       taken as a first beat, which then swallows the next good line. A bit error in the two-beat flag does the same.
     - Framing by tag. A beat with another tag closes the pending line as a poisoned framing error and is looked up as a first
       beat. A first beat with an invalid tag is dropped, with its second beat when its flags give two (DR-15).
     - ``test=core_reset`` (reset between the beats of a raw line), ``test=errors`` (two-beat flag set on a one-beat line)
   * - DR-5
     - high
     - After a core reset alone, a response still inside the fabric matches a reused tag and completes the new read with old
       data and no poison.
     - The interface states the partners' duties after a core reset (see DR-11 for the reads still in DRAM).
     - ``test=core_reset``
   * - DR-6
     - high
     - One tag on both response ports in one cycle: both lookups see it valid, the slot completes twice, and the duplicate is
       released as the next lap's data with no poison.
     - Port 0 wins a tie and port 1's beat is unexpected. A lookup sees the previous cycle's clears. Every reorder slot is
       free, filling or complete, and a line for a slot that is not free is dropped.
     - ``test=tags`` (same tag on both ports in one cycle and one cycle apart, slot at the head)
   * - DR-7
     - medium
     - A core reset one core cycle before the ring captures read data changes the held data during the capture, and the ring
       returns a value that the counter never held as good.
     - The held handshake buses take no reset and load only when a request is taken. The ring side reports status 1 if it
       sees a core reset from the request until two ring cycles after the capture.
     - ``test=ring`` (core reset swept across the acknowledge one core cycle at a time)
   * - DR-8
     - high
     - The engine outline counted the bare SRAM area as if it held the halos, so the planned core started at 66% utilization,
       and the SRAM inputs' hold buffers had no room.
     - The core is (cell area + hold buffers) / 0.52 + SRAM area + halo area, with halos of 2 um and 5 um on each SRAM's pin
       edge.
     - The floorplan stage's utilization figure, and the outline derived in the specification from the first synthesis
   * - DR-9
     - high
     - The SRAMs alone draw about 1.5 W/mm2. Fed at one point a bump, the top grid's share of the drop fails.
     - The drop is shared as 0.5% in the engine and 2.5% in the top. The top is fed at M9 source points at a pitch of 40 um or
       less for each rail.
     - ``signoff`` ir check: 0.773% on the routed engine against its 0.5% share, still open. The top has not been run.
   * - DR-10
     - low
     - The egress credit loop is about eight cycles, so a smaller grant cannot reach one beat a cycle, and no number was given.
     - The specification states the minimum grant measured for full rate. The throughput run grants 16.
     - ``test=credits``, ``test=workload``
   * - DR-11
     - high
     - Tag 5 is still in DRAM when the core domain alone is reset. The fabric drops only the responses it holds, the host
       allocates tag 5 again at once, and the old read then returns with a correct CRC to the new request's slot, unpoisoned.
     - The fabric must drop every response to a read issued before the reset, including reads still in DRAM. Where it cannot,
       the host reuses no tag from before the reset until every earlier read has returned.
     - ``test=core_reset`` (fabric model holds reads in DRAM across the reset, both variants), the Murphi message model
   * - DR-12
     - high
     - A one-beat line whose two-beat flag is flipped waits for a second beat. If no later beat comes on that port the head
       slot never completes and its host port stops. If the tag is reused and its new response comes next, it is taken as the
       missing second beat.
     - A second beat must follow within 16 cycles with ``rsp_ready`` high, which is shorter than any tag-reuse round trip.
       When the limit expires the pending line completes poisoned as a framing error.
     - ``test=errors`` (flipped flag with no following beat)
   * - DR-13
     - medium
     - The ring has no back-pressure between nodes, but the user could send requests faster than a node answers a
       core-domain access. Replies then collide with forwarded packets, or a second request to a busy node is lost.
     - Only one ring request may be outstanding: the next is sent after the previous response has left ``ring_out``, or after
       a ring reset.
     - ``test=ring`` (requests back to back at the allowed rate)
   * - DR-14
     - medium
     - A user holds ``ring_in_valid`` with the first flit of a request through a ring reset. The flit is accepted when
       ``ring_in_ready`` rises, but a node that starts packets only after seeing ``ring_in_valid`` low ignores it, and the
       request is never answered.
     - The top's node takes the first flit accepted after a ring reset as a packet start. A packet cut off by
       ``ring_in_ready`` falling is abandoned and sent again from its first flit.
     - ``test=ring_reset``

   * - DR-15
     - medium
     - Model checking (``pipeline_unexpected``). A fabric fault sends a copy of a raw line's first beat on the other port one
       cycle later. The copy is unexpected and dropped alone, the tag is allocated again at once, and the copy's second beat
       then arrives as a first beat, matches the new allocation and delivers stale words unpoisoned.
     - An unexpected first beat with the raw or two-beat flag opens a line on its port that is dropped whole. The next beat
       there with the same tag is dropped as its second beat. A beat with another tag, or the frame gap limit, ends the line
       without a framing error, and a beat with another tag is then looked up as a first beat. The model has the same rule.
     - ``test=tags`` (a copy of a raw line's first beat on the other port a cycle later with its tag allocated again at once,
       a stray flagged beat before a line of another tag, and a beat with the stray's tag after 15 and after 16 idle cycles),
       ``make model`` (check ``pipeline_unexpected``)
   * - DR-16
     - low
     - Model checking (``messages_req_low``). With any delay allowed across the synchronizers, the ring side can raise its
       request for a new access while the acknowledge of an abandoned one is still crossing, and then return the wrong
       register's data with status 0.
     - The ring side holds its request low for at least four ring cycles before raising it, which the packet framing gives
       today. A simulation-only assertion in the bridge checks this on every node in every testbench run. The rule is
       checked by simulation only and is not proved.
     - Every testbench run (assertion ``req_rest`` in ``dcu_reg_bridge``), ``make model`` (check ``messages_req_low``)
   * - DR-17
     - high
     - Model checking (``messages_remainder``). The fabric drops the reads still in DRAM after a core reset but keeps the
       second beat of a raw line whose first beat was accepted before the reset. After the reset that beat opens a line for
       the reused tag and joins the new response's beat, unpoisoned.
     - The fabric's duty now covers the remaining beat of a line that was open at the reset, and the host's alternative
       covers every beat of every earlier read.
     - ``make model`` (checks ``messages`` and ``messages_drain`` pass, ``messages_remainder`` shows the trace)
   * - DR-18
     - medium
     - Found by reasoning. The frame gap counts only cycles with ``rsp_ready`` high. If a port is held off for longer than a
       tag-reuse round trip while a line with a wrong two-beat flag is pending, the reused tag's response can become that
       line's second beat, and the new read never completes. The line of a dropped unexpected beat (DR-15) has the same
       window, so a stray beat with the two-beat flag can take a new response to its tag with it.
     - The skid passes the first beat of a two-beat line on to the distributor only once the entry behind it (its second
       beat, or the beat or close that ends it) is in, so a line that waits on the fabric never holds its engine against the
       other port. A port is then held low only while its engine is backed up, which the engine clears at its decode rate.
       The models are too small to reach the case (it needs at least three stuck skid entries).
     - ``test=frame_window`` (a one-beat line with a wrong two-beat flag while the other port sends lines for the same
       engine with idle cycles inside their frames, its tag allocated again and answered on the same port 32 cycles later,
       on each port; raw, two-beat and stray two-beat lines with second beats after 15 and 16 idle cycles, on each port),
       ``test=mix`` (one-beat lines into a port while its engine is backed up)
   * - DR-19
     - high
     - Sign-off of the first routed top (``runs/release_signoff.rst``). The response inputs leave 444 ps of the period, yet a
       decode gate, an input buffer and a hold buffer stood between the tag pins and the one-hot digit registers, which are
       placed by the scoreboard. Setup failed by 74.5 ps at ``rsp0_tag[6]``, on 248 endpoints.
     - Every response, allocation and credit input meets a flip-flop at its pin with no gate in front, and the tag digits
       are decoded one stage later. The allocation path takes the same extra stage, so the order of lookups and writes is
       unchanged. The skid counts the new stage among the beats in flight. Latency grows from 18 to 19 cycles.
     - ``test=latency`` (19 cycles for every engine), ``test=tags``, ``test=errors``, ``test=core_reset``; top sign-off
   * - DR-20
     - medium
     - Found in a directed trial after DR-18 and DR-19. Response port 0 alone sends two-beat lines back to back to four idle
       engines in turn. The skid held six beats, five of them kept for beats in flight since the pin register of DR-19, so
       a first beat held for its second (DR-18) filled it and ``rsp_ready`` fell one edge in seven. Raw lines then lost a
       seventh of a port's rate with no engine backed up. No data was lost.
     - Each skid holds seven beats: the five in flight behind the pins, the head entry and a first beat held for its
       second. The interface gives the depth.
     - ``test=stream`` (two-beat lines at one beat a cycle from each port alone and from both together, failing on any
       edge without a beat taken), ``test=mix`` (one-beat lines into a port while its engine's input bus is taken by the
       other port)

Also checked and found sound: the two-write staging queue with one-beat lines from both ports to one engine, the 64 FIFO
credits against the credit loop, reorder-buffer reads and writes never colliding, the far-engine buses over a near engine on
M7, the far-engine boundary path, the latency plan, the I/O budgets, the top's pin count on M5 with M3 added for margin, and
the kit's clock gate, scan flip-flops and two-clock SRAMs.
