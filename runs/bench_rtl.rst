Testbench and mutants on the RTL
================================

``signoff run signoff/dcu_top.toml --only lock,design,bench,coverage,mutants`` runs the ten runs of the top-level testbench on the RTL
and then the coverage and mutant checks. All ten runs pass, in 5.9 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - ``lines_per_kcycle`` (run ``workload``)
     - 2000
     - at least 99.5% of 250 x W = 1990
   * - ``decode_width``
     - 8
     -
   * - ``latency_engine0`` to ``latency_engine3`` (run ``latency``)
     - 18 each
     - at most 22
   * - ``min_credit_grant`` (run ``credits``)
     - 8
     -

The coverage check (``--only coverage``) reached 100% of the RTL's 699 lines and 278 branches over the ten runs. It has not
been run again since the ring test below was added.

Mutants
-------

The mutant check (``--only bench,mutants -j 4``) caught 28 of 30 mutants drawn over all modules (bar 26) and 18 of 20 in control
logic (bar 14).

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - After
   * - Caught over all modules
     - 28 of 30
     - 28 of 30
   * - Caught in control logic
     - 17 of 20
     - 18 of 20
   * - Simulation of the ten runs (``-j 2``)
     - 5.8 s
     - 5.9 s

The ring node's ``busy`` stuck at 0 showed only when a request reaches a node that is still answering an earlier one, a case
the interface left undefined. The interface now states what the RTL does: such a request is dropped without an answer. The
``ring`` run sends every node a counter read followed, with no idle flits, by an identity read (even hops) or a counter clear
(odd hops), and checks that only the read is answered, with the right value, and that no counter was cleared. With the mutant
planted by hand in a copy of the RTL, the run fails at the first node::

    BENCH FAIL read of node 0 address 02 with a second request behind it: header 80 data 0dc00101, expected 80 and 00000005

The four survivors below change nothing that the interface lets you see, so none of them has a test. Each was planted by hand
in a copy of the RTL, and all ten runs still pass. For the last three a second copy also carried an assertion, given in the
table, that holds as long as the mutant changes no value in use. None of them fired in any run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Shadow check
   * - ``dcu_skid.sv``: ``pin_busy`` stuck at 1 in the skid's demand
     - ``rsp_ready`` falls one beat earlier while the pin register is empty. Only the timing of ``rsp_ready`` under overload
       changes, and the workload still runs at 2000 lines per 1000 cycles. A test would have to fix the skid depth, which the
       interface leaves to the design.
     - None, the output differs.
   * - ``dcu_in_fifo.sv``: ``in_valid`` stuck at 1 in a sideband row's clock-gate enable
     - The row at the write pointer is loaded while no beat arrives. That row holds unread data only when the FIFO is full,
       which 64 credits and a read-ahead of three entries never allow, so only power changes.
     - The FIFO is never full, over about 7400 extra row loads for each engine in the ``mix`` run.
   * - ``dcu_reg_bridge.sv``: the held request's load condition inverted
     - The held request skips the load at the start of a request and reloads on the next ring edge, the edge at which ``req``
       rises. The core side samples it two core cycles later. The bus is then no longer stable before ``req`` rises, a fault of
       the crossing that zero-delay simulation cannot show.
     - The held request equals the original at every core-side take, 722 of them in the ``ring`` run.
   * - ``dcu_reg_bridge.sv``: ``take`` inverted for the core-side write data copy
     - The core-side copy reloads in every core cycle but the take, so it samples the held request without the handshake. The
       held request does not change during an access, so the copy is the same when ``reg_access`` uses it. This is again a
       fault of the crossing alone.
     - The copy equals the original at every ``reg_access``, 717 of them in the ``ring`` run.

The effects were found by reading the RTL, and those of the last three were confirmed in simulation by the shadow checks.
None of them is proved.

Later changes
-------------

The interface now states that each response port buffers six beats, and the ``mix`` run counts the one-beat lines that a port
takes while the block holds its lines: exactly six, after idle cycles too. That check catches the first survivor above,
which reserved room for a beat at an idle pin and stopped at five. The ``tags`` run gained the cases of DR-15 (a copy of a raw
line's first beat, a stray flagged beat, and the 15 and 16 cycle limits of a dropped line). After those changes and the
one-hot valid-bit lookup, the ten runs take 8.5 s of simulation, coverage is still 100% of lines and branches, and the
mutant check catches 29 of 30 (bar 26) and 18 of 20 in control (bar 14). The three survivors are the last three of the table
above.

The last three survivors change no port of ``dcu_top`` under any traffic that the interface allows, so they are answered
with checks of design rules inside the RTL. The design's bench must not reach inside ``dut``, so the checks are in
``tb/dcu_tb_rules.sv`` and run as a second bench of ``dcu_tb`` (``[[extra_bench]]`` in ``signoff/dcu_top.toml``, runs
``mix`` and ``ring``). Its checkers are bound to these modules.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Rule
   * - ``dcu_rules_gate``, ``dcu_rules_bank``
     - ``ICGx1_ASAP7_75t_R``, ``fakeregfile_64x64``
     - A sideband row's clock gate opens exactly when the first data bank of its FIFO writes that row (DR-2, the same
       pointers).
   * - ``dcu_rules_bridge``
     - ``dcu_reg_bridge``
     - The held request changes only at an edge where the node hands over a request, and never while ``req`` is high. The
       core-side copy changes only on ``take``, and the held read data only on an access.

Each mutant was planted by hand in a copy of the RTL. The design's bench still passed, and the new bench failed::

    BENCH FAIL dcu_tb.dut.u_engine1.u_in_fifo: sideband row gates 0000000004000000 raised while the data banks write nothing (core cycle 4248, time 3773000)
    BENCH FAIL dcu_tb.dut.u_engine0.u_ring_node.u_bridge.u_rules_bridge: held request went from 00600000000 to 10600000000 with start 0 and req 0 (core cycle 5486, time 4872000)
    BENCH FAIL dcu_tb.dut.u_engine1.u_ring_node.u_bridge.u_rules_bridge: core copy went from 00600000000 to 006ffffffff with no take (core cycle 6639, time 5895000)

The first line is from ``mix``, the other two from ``ring``. The mutant check simulates the design as Yosys flattens it,
where only kit cells and macros keep their names. The FIFO checkers therefore work there, and the check now catches the
sideband mutant in ``mix``. The bridges are flattened away, so the bridge checkers are not elaborated in the mutant runs,
and the two bridge mutants still survive. Their rules are checked on the RTL in every coverage run instead.

``signoff run signoff/dcu_top.toml --only lock,design,bench,coverage,mutants -j 2`` passed design, bench, coverage and
mutants before and after the change (lock was not applicable in that checkout). The sideband mutant is now caught in the
new bench's ``mix`` run::

    BENCH FAIL dcu_tb.dut.u_engine1.u_in_fifo: sideband row gates 0000000004000000 raised while the data banks write nothing (core cycle 3956, time 3513000)

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - After
   * - Caught over all modules
     - 29 of 30
     - 30 of 30 (29 by the design's bench alone)
   * - Caught in control logic
     - 18 of 20
     - 18 of 20 (survivors 91 and 107, the bridge mutants)
   * - Coverage, lines and branches
     - 100% of 727 and 288
     - 100% of 727 and 288
   * - Simulation, the design's ten runs
     - 8.9 s
     - 8.3 s
   * - Simulation, the rule bench's two runs
     -
     - 0.5 s and 7.9 s (processor time)

A second bench does not count at a release (``--release``), where the figures of the design's bench alone apply. The
engine's configuration (``signoff/dcu_engine.toml``) has no such bench, and its mutant check was not run again.

The engine's configuration (``signoff/dcu_engine.toml``) runs the same ten runs of ``dcu_tb``, with the engine standing as
``dut.u_engine0`` to ``dut.u_engine3``, and draws its mutants in the engine's RTL alone.
``signoff run signoff/dcu_engine.toml --only design,bench,coverage,mutants -j 2`` passed with five survivors::

    survivor 1 (all): rtl/engine/dcu_engine.sv:247: the value after 'if (!core_reset_n) begin' inverted, in the logic of in_credit
    survivor 4 (all): rtl/common/dcu_sram_2p.sv:18: u_rob.issue_valid stuck at 1 at pin ren_in of u_rob.g_bank[1].u_sram.g_128.u_macro
    survivor 23 (all): rtl/engine/dcu_rob.sv:148: u_counters.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_rob.poisoned_released
    survivor 103 (control): rtl/common/dcu_reg_bridge.sv:144: 'ring_state == RING_REQUEST && ring_req && ack_seen' stuck at 1 ...
    survivor 110 (control): rtl/engine/dcu_decoder.sv:534: '!check_error' stuck at 1 in 'check_valid && !check_error', in the logic of u_counters.crc_error

The testbench let an engine's CRC error counter read anything up to its CRC and format errors together, because the words of
a format-error line are undefined. The reference model (``model/dcu_model.py``) checks the format ahead of the CRC and counts
a poisoned line under one cause, so a closed or malformed line is never a CRC error. ``tb/dcu_tb_model.svh`` now counts the
same way, and the CRC error counter must read exactly the number of CRC lines. It keeps an open range only while a line of
unknown result has been counted, as before. This catches survivor 110, which also counted a format-error line whose CRC field
did not match. Planted by hand in a copy of the RTL, it fails ``errors`` at its first counter read and ``core_reset`` after
the late responses::

    BENCH FAIL errors: engine 0 CRC errors reads status 0 value 91, expected status 0 and 37 to 37 (core cycle 2218, time 1969000)
    BENCH FAIL late responses: engine 0 CRC errors reads status 0 value 27, expected status 0 and 9 to 9 (core cycle 12454, time 11059000)

The other four survivors change nothing that the interface lets you see, so none of them has a test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
   * - 1, ``in_credit`` high during a core reset
     - The engine's reset pin flop and the top's reset tap leave reset on the same edge, so the distributor takes the reset
       value as a returned credit and counts 65 FIFO credits instead of 64. The input FIFO holds 64 rows and a read-ahead of
       three entries, so no beat is lost or reordered. Only the beat at which ``rsp_ready`` falls while one engine is
       overloaded by one-beat lines moves by one, and the interface gives no figure for it. A copy with the mutant and a
       monitor on the distributor's count read a peak of 65 for every engine in ``mix`` and ``core_reset``, and both runs
       passed without the FIFO's overflow assertion.
   * - 4, read enable of the reorder buffer's bank 1 stuck at 1
     - The extra reads fall only in cycles after which ``beat_valid`` is low, and ``eg_data`` is loaded through a clock gate
       that ``beat_valid`` enables, so no output ever takes one. This is a read that no output uses, but the check did not
       set it aside, because its analysis (``mutants/proofs/spread4.log``) reports a difference in frame 0.
   * - 23, ``poisoned_released`` without its reset
     - The flop takes ``second && issue_poison`` in reset instead of 0. ``issue_valid`` clears at the first reset edge, so the
       flop is low from the second edge on, and the counter is cleared at every reset edge. Only a core reset of one cycle
       could leave a count, and the interface requires ``core_rst_n`` to be held low for at least four. The proof stopped at
       its frame limit.
   * - 103, the answer captured in every ring cycle
     - The held answer changes after the acknowledge only when a core reset ends before the core sees ``req`` low. The core
       then refuses the request that is still high and sets the refused bit, so the status becomes 1 where it could
       otherwise be 0. The interface answers a core reset during an access with status 1, so either status is correct.

The effects of 4, 23 and 103 were found by reading the RTL. The mutant runs of the check show that all ten runs pass with
each of them, and none of them was planted by hand or given a shadow check.

Both configurations were then run with ``--only design,bench,coverage,mutants -j 2`` and passed design, bench, coverage and
mutants. Lock was not run. The engine's before column is from the same command on the unchanged testbench, and the top's
from the run recorded above, which was not repeated.

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - After
   * - Engine, caught over all modules
     - 27 of 30 (survivors 1, 4 and 23)
     - 27 of 30 (survivors 1, 4 and 23)
   * - Engine, caught in control logic
     - 18 of 20 (survivors 103 and 110)
     - 19 of 20 (survivor 103), 110 caught in ``random``
   * - Engine, coverage of lines and branches
     - 100% of 472 and 202
     - 100% of 472 and 202
   * - Engine, simulation of the ten runs
     - 8.4 s
     - 8.1 s
   * - Top, caught over all modules
     - 30 of 30 (29 by the design's bench alone)
     - 30 of 30 (29 by the design's bench alone)
   * - Top, caught in control logic
     - 18 of 20 (survivors 91 and 107)
     - 18 of 20 (survivors 91 and 107)
   * - Top, coverage of lines and branches
     - 100% of 727 and 288
     - 100% of 727 and 288
   * - Top, simulation of the design's ten runs
     - 8.3 s
     - 6.8 s

The engine's survivors 1, 4, 23 and 103, and the top's 91 and 107, remain open.

Frame window under back-pressure
--------------------------------

DR-18 in the design review asks what the block does when a port is held off while the second beat of a line is pending.
The interface counts the frame window in cycles in which ``rsp_ready`` is high and no beat is accepted, so the window
stretches for as long as ``rsp_ready`` is low. The new run ``frame_window`` checks this at the ports, and the design's bench
now has eleven runs.

Withholding egress credits does not lower ``rsp_ready``. The reorder buffer has a row pair for every order slot, so the
decoder never waits for egress, and the 64 lines that a host port may have outstanding never fill the input FIFO behind a
stalled egress port. ``rsp_ready`` falls when a port's skid fills, and the skid stays full for long only while its head
waits for an engine that the other response port holds between the two beats of a line. Otherwise its beats leave at the
engine's rate and ``rsp_ready`` rises again within a few cycles. In each case of the run, port q sends three lines to
engine e with idle cycles between their beats, and port p sends one-beat lines for engine e ahead of the line under test.
Each line of port q lets one beat of port p through, so the skid of port p stays full.

.. list-table::
   :header-rows: 1

   * - Line under test on port p
     - Lines ahead, lines of port q
     - ``rsp_ready`` of port p between the beats
     - Result
   * - Raw and two-beat, on each port, second beat sent at once
     - 5, raw with 12 idle cycles inside
     - 24 or 25 cycles low in a row, no idle cycle
     - Whole and unpoisoned, no framing error
   * - Stray raw (port 0) and stray with the two-beat flag (port 1), tag allocated again inside the frame, second beat
       after 2 idle cycles
     - 6, one beat with the two-beat flag, closed by the gap limit
     - 18 cycles low, at most 16 in a row
     - Second beat dropped, one unexpected response, the new allocation completes
   * - The same four kinds, second beat after 15 idle cycles
     - 4, raw with 12 idle cycles inside
     - 5 to 18 cycles low among the idle cycles
     - Whole and unpoisoned, or the stray's second beat dropped
   * - The same four kinds, second beat after 16 idle cycles
     - 4, raw with 12 idle cycles inside
     - 5 to 18 cycles low among the idle cycles
     - Closed poisoned with a framing error and the second beat looked up as a first beat, or the stray's frame ended and
       its second beat counted as unexpected

The bench checks each case against its model, the egress data and poison, and at the end the counters of every node. It
also checks that it made the window it meant to: the exact number of idle cycles, and more than 16 low cycles in the hold
cases. A line of the run log shows the port's cycles from the first beat to the second (L low, H high with no beat, B the
beat)::

    [124] frame window: raw line on port 0 behind 5 lines for engine 0, second beat after 0 idle cycles
    [166] frame window: 25 cycles low (longest run 25) and 0 idle before the second beat: LLLLLLLLLLLLLLLLLLLLLLLLLB
    [611] frame window: raw line on port 0 behind 4 lines for engine 3, second beat after 15 idle cycles
    [659] frame window: 18 cycles low (longest run 11) and 15 idle before the second beat: HLLLLLLLLLLLHLHLHLHLHLHLHLHHHHHHHB

A stray first beat takes no skid entry, so port p rises as soon as the next beat leaves its skid, and a line of port q holds
the engine for no more than its own frame limit allows. In this run a stray's port stayed low for at most 16 cycles in a row.
The window still stretches, because one idle cycle follows each such run. While port q keeps sending lines to the engine,
the 15 idle cycles of a frame can be spread over about 15 x 17 cycles.

The run passes on the RTL. ``dcu_rsp_port`` counts the window from the registered ``rsp_ready`` (``idle = look_ready &
!look_valid``), as the interface states. To see the run fail, a copy of the RTL counted every cycle without a beat
(``idle = !look_valid``). The ten earlier runs pass on that copy, and ``frame_window`` fails in its first case::

    BENCH FAIL egress 1 slot 0 beat 0: eg_poison 1, expected 0 (core cycle 196, time 174000)

The run was written against the RTL before the pin registers of DR-19 and was run again on the RTL with them: all eleven runs pass on both levels (``signoff run --only design,bench``, 15 of 15 items on the top, latency 19 cycles).

DR-18 stays open. The design does what the interface says, and the run shows that the window stretches without bound
while the other response port keeps the engine busy.

Survivors without a port test
-----------------------------

The six survivors have no new test. For each of them the table gives what the ports could show. Each was planted by hand in
a copy of the RTL (the engine mutants in all four engines), and all eleven runs passed with it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench cannot catch it
   * - Engine 1, ``in_credit`` high during a core reset
     - The distributor takes the reset value as a returned credit on the edge at which both leave reset, so it counts 65
       FIFO credits for the engine instead of 64. The count matters only when it reaches zero, with 64 beats for the engine
       between the distributor and the decoder. The 65th beat then still fits, because the FIFO holds three entries in
       read-ahead registers outside its 64 rows, so no beat is lost, reordered or changed. What the ports could show is the
       edge at which ``rsp_ready`` falls under such an overload, one beat later. The interface gives the six beats that
       each response port buffers but no depth for the engine's path behind them, so both edges conform to it. A monitor in
       the planted copy read counts from 65 down to 29 at the lowest (``credits`` run), so no run came near zero.
   * - Engine 4, read enable of the reorder buffer's bank 1 stuck at 1
     - The register file's output reaches the ports only through ``eg_data``, which loads through a clock gate that
       ``beat_valid`` enables, and ``beat_valid`` is ``issue_valid`` one edge later. At every edge at which ``eg_data``
       loads, the design read at the edge before as well, so the output holds the same row with or without the mutant. The
       extra reads fall at edges after which ``beat_valid`` is low, and the next real read replaces them before
       ``eg_data`` loads again. No port sequence can tell it from the design.
   * - Engine 23, ``poisoned_released`` without its reset
     - The flop takes ``second && issue_poison`` in reset instead of 0. ``issue_valid`` clears at the first reset edge, so
       the flop is low from the second reset edge on, and the counter is cleared at every reset edge and counts only out
       of reset. A count is left only when the engine's reset is low at exactly one edge. The reset pin reaches the engine
       through flip-flops alone, so the engine's reset is low at as many edges as ``core_rst_n``, which the interface
       requires to be low for at least 4 cycles. No port sequence that keeps to the interface can tell it from the design.
   * - Engine 103, the refused bit captured in every ring cycle
     - The status is formed one ring cycle after the capture, so the mutant differs only if ``answer_refused`` changes in
       that cycle. Only a refusal changes it, which needs a core reset that ends while the core still sees ``req`` high,
       that is, within the core cycles around the capture. The mutant then answers status 1. The design answers status 1
       too when its ring side samples the reset, and status 0 with the value read before the reset when the reset falls
       wholly between two ring edges. The interface answers a core reset during an access with status 1, and the bench
       also accepts the value read before the reset, so neither answer can be called wrong. The ``ring`` run's sweeps gave
       the same answers with and without the mutant, and so did a copy of them with core resets of 4 cycles.
   * - Top 91, engine 0's held write bit loaded at every ring edge but the start
     - The held bit takes the node's ``request_write`` one ring edge late, at the edge at which ``ring_req`` rises. The
       node changes ``request_write`` only when it takes its next own request, which cannot arrive before the answer has
       left. The core copies the held bit only on ``take``, at least two core edges after ``ring_req`` rises, so it always
       copies the request's own bit. The bit is no longer stable when ``req`` rises, a fault of the crossing that
       simulation without delays cannot show. The rule bench catches it on the RTL, but the mutants' netlist flattens the
       bridges.
   * - Top 107, engine 1's core-side write data loaded in every core cycle but the take
     - The held write data is loaded when the request starts, before ``ring_req`` rises, and does not change until the
       node's next own request, so the copy holds the request's data at ``reg_access`` as in the design. It samples the
       held bus without the handshake, again a fault of the crossing alone, which the rule bench catches on the RTL.

Runs
----

Both configurations were run with ``--only design,bench`` and ``--only mutants`` (``-j 4``). Lock was not run, because this
checkout has no lock folder beside it, and coverage was not run again. The machine was shared with other jobs, so the bench
of the unchanged tree and of this one were timed side by side, each with ``-j 2``, twice for each level.

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - After
   * - Runs of the design's bench
     - 10, all pass
     - 11, all pass
   * - Top, design and bench, wall time side by side
     - 129.4 s, 125.0 s
     - 132.7 s, 134.9 s
   * - Engine, design and bench, wall time side by side
     - 130.4 s, 146.9 s
     - 129.9 s, 151.3 s
   * - ``frame_window`` run, simulation
     -
     - 0.2 s
   * - Top, caught over all modules
     - 30 of 30 (29 by the design's bench alone)
     - 30 of 30 (29 by the design's bench alone)
   * - Top, caught in control logic
     - 18 of 20 (survivors 91 and 107)
     - 18 of 20 (survivors 91 and 107)
   * - Engine, caught over all modules
     - 27 of 30 (survivors 1, 4 and 23)
     - 27 of 30 (survivors 1, 4 and 23)
   * - Engine, caught in control logic
     - 19 of 20 (survivor 103)
     - 19 of 20 (survivor 103)
   * - Mutant check, wall time
     - not timed
     - top 519 s, engine 253 s

The before column of the mutant rows is the record above. The new run adds 0.6 MB to the bench's largest C++ file (7.4 MB
before), whose compile took 35 s of processor time against 33 s, and its own simulation is 0.2 s. Run alone on the busy
machine, the bench took 84 s to 130 s for the top and 86 s to 137 s for the engine, against 64 s to 118 s and 65 s to 118 s
for the unchanged tree, which is why the side-by-side times are the ones given.

Frame window after the skid fix
-------------------------------

DR-18 is fixed in the skid. The first beat of a two-beat line is passed on to the distributor only once the entry behind
it (its second beat, or the beat or close that ends it) is in, so a line that waits on the fabric never holds its engine
against the other port. The interface says so in its section on responses and framing. With the fix, the lines of port q
no longer keep port p low, and the two cases that were built on that hold failed on the unchanged testbench::

    fail run/test=mix: BENCH FAIL response port 1 took 8 one-beat lines while the block held them, expected 6 (core cycle 3872, time 3438000)
    fail run/test=frame_window: BENCH FAIL frame window: testbench gave 0 idle and 0 low cycles, expected 0 idle and more than 16 low (core cycle 141, time 125000)

No port sequence now makes the block take no beat from a port for more than a few cycles. The head of a port's skid waits
only for its engine's staging entry, which leaves as soon as the engine has a FIFO credit, and the distributor serves the
two ports in turn. The decoder frees a row every cycle for raw lines and every second cycle for one-beat lines, and it never
waits for egress. Raw lines alone cannot even fill the FIFO, because the bus to an engine carries one beat a cycle, the rate
at which the decoder takes them. A copy of the bench outside the repository read the distributor's credit count and the
skid heads through hierarchical names. Over the runs of the design's bench the lowest credit count was 14 (``mix``), the head
of a skid waited at most 5 cycles without leaving (16 in ``errors``, a first beat waiting for its second), and ``rsp_ready``
was never low for more than 4 cycles in a row. A sequence of 56 one-beat lines from both ports to one engine followed by
raw lines did use up all 64 credits, and even then a head waited at most 4 cycles and ``rsp_ready`` was low for at most 7
cycles in a row.

The interface stated that an empty port accepts exactly six one-beat lines while the block takes no beat from it, but no
sequence now reaches that state for the 10 or more cycles the count needs. The interface now gives the six-beat buffer and
says that a port is held low for a few cycles at a time, and the exact count is no longer checked, which is a weaker check
than before (see survivor 3 below). The ``mix`` case now checks what a port still guarantees when its engine is backed up. Port q sends 56 one-beat lines to
one engine and then 48 raw lines, and port p then sends 14 one-beat lines for the same engine with 3 idle cycles after the
fifth. Port p must take at least six lines before ``rsp_ready`` stays low for two cycles in a row. A single low cycle is
allowed, because with five beats in flight and an idle pin the port lowers ``rsp_ready`` for a cycle and then takes the
sixth. Port p took 10 lines before it stayed low, on each port::

    [3948] mix: port 1 backed up behind engine 1, 14 one-beat lines on port 0
    [3973] mix: port 0 took 10 one-beat lines before rsp_ready stayed low, longest low run 2: BBBBBHHHBBBBBLLBLLBLLBLLB

The ``frame_window`` run drops its hold cases and keeps the cases at the edge of the window. Every kind of line (raw,
two-beat, stray raw and stray with the two-beat flag) is sent on each port with its second beat after 15 and after 16
idle cycles, 16 cases in all, beside raw lines for the same engine on the other port. Each case now also checks that the
port is not held low for 16 cycles in a row while its line is open. The new case is the failing case of DR-18, once on each
port. Port p sends five one-beat lines and then a one-beat line with the two-beat flag set by mistake, while port q sends
four raw lines to the same engine with 12 idle cycles between their beats. The host allocates the flagged line's tag again
for another engine once its first beat is in, and the fabric answers that allocation on port p 32 cycles after the first
beat. The line must close by the gap limit as a framing error and come out poisoned, and the new response must be looked up
as a first beat and complete. The run passes with the fix::

    [1355] frame window: one-beat line with the two-beat flag on port 0, engine 3, its tag answered again after 32 cycles
    [1403] frame window: port 0 open for 15 cycles, longest low run 0: HHHHHHHHHHHHHHH

A copy of the RTL without the fix, with the new testbench, fails in the first of these cases. Port 0 was held low for 26
cycles in a row, the new response became the flagged line's second beat, and no framing error was counted::

    [1368] frame window: port 0 open for 32 cycles, longest low run 26: LLLLLLLLLLLLLLLLLLLLLLLLLLHLHLHL
    BENCH FAIL frame window: flagged line gave 0 framing errors and 0 gap closures, expected 1 and 1 (core cycle 1409, time 1251000)

``signoff run signoff/dcu_top.toml --only design,bench,coverage,mutants -j 4`` passed design, bench, coverage and mutants.
The before column is the unchanged tree (``--only design,bench``) and, for coverage and mutants, the record above. The
machine was shared with routing jobs, and the bench check ran beside the coverage and mutant builds, so its wall time is not
comparable and the processor time of the simulations is given instead.

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - After
   * - Runs of the design's bench
     - 11, all pass
     - 11, all pass
   * - Top, simulation of the eleven runs (processor time)
     - 10.4 s
     - 11.7 s
   * - Top, coverage of lines and branches
     - 100% of 727 and 288
     - 100% of 739 and 288
   * - Top, caught over all modules
     - 30 of 30 (29 by the design's bench alone)
     - 29 of 30 (28 by the design's bench alone), survivor 3
   * - Top, caught in control logic
     - 18 of 20 (survivors 91 and 107)
     - 17 of 20 (survivors 91, 100 and 108)

Survivor 3 is ``look_busy`` of port 1 stuck at 1 in the skid's demand, which lowers ``rsp_ready`` one beat early. It is the
kind of mutant that the exact count of six caught, and the ``mix`` case can no longer catch it. Survivor 100 (the raw flag
inverted in the decoder's ``group_needs_second`` of engine 2) and 108 (the bridge of engine 1, like 107 before) come from a
new draw in control logic and were not studied. The engine's configuration was run for design and bench afterwards (all
runs pass, latency 19 cycles) but not for mutants, lock was not run, and the copy of
the RTL without the fix was run with the new testbench before its last change, which moved the check of the flagged line's
poison after the wait for idle.

The engine's mutants were run afterwards on the same tree (``signoff run signoff/dcu_engine.toml --only design,mutants
-j 2``, 530 s): 27 of 30 over all modules (survivors 1, 4 and 23, as before) and 17 of 20 in control logic, where the
record above had 19 of 20. Besides 103, two decoder mutants now survive: 91 (``line_have_second`` set to 1 where it is
set) and 97 (``line_fetched`` stuck at 1). Whether the cases that the reworked ``mix`` and ``frame_window`` replaced
caught these two was not checked. Neither was studied further, and both stand as weaknesses of the bench.

Survivors after the skid fix
----------------------------

Both configurations were run with ``--only design,bench,mutants``, the engine's with ``-j 4`` and the top's with
``-j 2`` because the machine's load was above 10. The engine keeps the six survivors of the record above (1, 4, 23, 91,
97 and 103) and the top its four (3, 91, 100 and 108). Each of them was read against the RTL, and none of them changes a
port under any sequence that the interface allows, so the design's bench is unchanged and still has eleven runs.

Three survivors sit in the decoder: engine 91 and 97, and top 100 in engine 2's copy. Each of them differs from the
design only in a cycle after a two-beat line has started and before its second beat is at the FIFO head.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect of a gap between the two beats
   * - Engine 97, ``line_fetched`` held at 1 in a cycle with neither a start nor a second beat
     - The decoder forgets that a second beat is due. A raw line's second beat is started as a line of its own, and a
       compressed line waits without end for a beat that it no longer fetches.
   * - Engine 91, ``line_have_second`` set in every cycle without a start
     - A compressed two-beat line issues its first group from the register of an earlier line's second beat, and its own
       second beat is never loaded into that register.
   * - Top 100, the raw flag inverted in ``group_needs_second``
     - A compressed line's first group issues without its second beat, and a raw line's first group waits for it.

Since DR-18 was fixed, no such gap reaches the decoder. The skid passes a first beat on only once the entry behind it is
in, and the distributor keeps the line whole, so its two beats leave the staging queue on consecutive cycles. Only a
lack of FIFO credits can part them, and the FIFO then holds at least 61 beats ahead of the first, each of which returns
its credit two cycles after its pop, so the second beat is written long before the first reaches the head. The FIFO's
read-ahead moves one entry a cycle, so beats written on consecutive cycles reach the decoder on consecutive cycles.
Before the fix, a two-beat line whose second beat came late could reach the decoder with such a gap. You would now see
these mutants only at the engine's own pins, with ``in_valid`` low between the two beats of a line, which the top never
drives.

A copy of the RTL and bench outside the repository bound a monitor to every decoder and ran the eleven runs. The four
engines started 5,806 two-beat lines (16,154 lines in all), and in no cycle was the FIFO head empty while a second beat
was due. The monitor also found the bit of 91 left clear through a core reset with no line pending (56 cycles in
``core_reset``), where nothing uses it before the next start loads it.

Top 3 is ``look_busy`` of port 1 stuck at 1 in the skid's demand. Port 1 then counts an empty lookup register as busy
and lowers ``rsp_ready`` one beat early after an idle cycle on its pins, so it buffers five beats there instead of six.
A test of the count needs the block to pass none of the port's beats on for as long as the port takes to fill across an
idle cycle, at least seven cycles. The head of a skid waits only for its engine's staging entry, which leaves once a
credit returns, and the distributor serves the two ports in turn. The longest wait found in the runs and sequences of
the record above was 5 cycles, apart from a first beat that waits for its own second beat while the port takes no other
beat. Outside such a window only the edge at which ``rsp_ready`` falls moves, and the interface says only that a port is
held low for a few cycles at a time. The ``mix`` case still checks that a port takes at least six beats before
``rsp_ready`` stays low.

The other survivors are those of "Survivors without a port test", whose RTL has not changed since. Top 108 is the change
listed there as top 107 (engine 1's core-side write data copied in every core cycle but the take), now drawn under
another number. Their reasons stand.

.. list-table::
   :header-rows: 1

   * - Result
     - Before
     - After
   * - Engine, caught over all modules
     - 27 of 30 (survivors 1, 4 and 23)
     - 27 of 30 (survivors 1, 4 and 23)
   * - Engine, caught in control logic
     - 17 of 20 (survivors 91, 97 and 103)
     - 17 of 20 (survivors 91, 97 and 103)
   * - Top, caught over all modules
     - 29 of 30 (survivor 3), 28 by the design's bench alone
     - 29 of 30 (survivor 3), 28 by the design's bench alone
   * - Top, caught in control logic
     - 17 of 20 (survivors 91, 100 and 108)
     - 17 of 20 (survivors 91, 100 and 108)
   * - Wall time of design, bench and mutants
     - engine 136 s (``-j 4``), top 606 s (``-j 2``)
     - engine 203 s, top 515 s (both ``-j 2``)
   * - Simulation of the eleven runs (``rtl_simulation_s``)
     - engine 4.0 s, top 4.8 s
     - engine 4.2 s, top 4.4 s
   * - Top, coverage of lines and branches
     - 100% of 739 and 288
     - 100% of 739 and 288

The after column of the mutant rows is a second run of the same commands on the same tree, at ``-j 2`` for both.
Coverage was run once, with ``--only design,bench,coverage``, and its before column is the record above. No survivor was
planted by hand in a copy of the RTL, since no test was added, and the mutant check's own runs show that all eleven runs
pass with each of them. Lock, gate-level simulation and the engine's coverage were not run.

Skid depth and the stream run
-----------------------------

A port that streams two-beat lines to idle engines dropped ``rsp_ready`` one edge in seven. The skid raised
``rsp_ready`` only while ``count + stage_busy + look_busy + pin_busy + rsp_ready + 1`` was at most its depth of six, set
before the pin register of DR-19 added a beat in flight. A first beat held for its second (DR-18) then filled it. The
new run ``stream`` sends 100 two-beat lines, raw or compressed at random, back to back from port 0 alone to the four
engines in turn, from port 1 alone, and from both ports together to two engines each, with 32 credits on every egress
port. It fails on any edge of a stream at which no beat is taken. On the unchanged RTL it failed::

    fail run/test=stream: BENCH FAIL stream: rsp_ready of port 0 low or no beat taken in 33 of 232 edges: 111111011111101111110111111011111101111110111111011111101111

With seven entries (DR-20) each port took 199 beats in 199 edges, in each of the three cases.

The ``mix`` case's port hold waited for port q to back up behind its raw lines before port p sent its one-beat lines.
That happened only through this fault. With seven entries port q streamed its raw lines at the engine's rate and never
backed up, and the host's 64 order slots of the engine, 56 of them held by the fill, left no slot for more raw lines,
so the case stopped: ``port hold: response port 1 did not back up behind engine 1``. The case now sends 32 fill lines
and waits until port q has taken a beat on eight edges in a row after the fill, so that the engine's input bus is taken
every cycle when port p's lines arrive. Port p must take seven lines before ``rsp_ready`` stays low, with the pause
after the sixth, and took 11 and 10::

    [3926] mix: port 0 took 11 one-beat lines before rsp_ready stayed low, longest low run 2: BBBBBBHHHBBBBLBLLBLLBLLB
    [4236] mix: port 1 took 10 one-beat lines before rsp_ready stayed low, longest low run 2: BBBBBBHHHBBBBLLBLLBLLBLLB

``signoff run signoff/dcu_top.toml --only lock,design,bench,coverage,mutants -j 8`` and the same for the engine with
``-j 4`` passed every item, with the twelve runs of each bench passing.

.. list-table::
   :header-rows: 1

   * - Result
     - Before (record above)
     - After
   * - Runs of the design's bench
     - 11, all pass
     - 12, all pass
   * - Top, coverage of lines and branches
     - 100% of 739 and 288
     - 100% of 739 and 288
   * - Top, caught over all modules
     - 29 of 30 (survivor 3)
     - 29 of 30 (survivor 3), 28 by the design's bench alone
   * - Top, caught in control logic
     - 17 of 20 (survivors 91, 100 and 108)
     - 16 of 20 (survivors 91, 97, 101 and 109)
   * - Engine, coverage of lines and branches
     - not run in the record above
     - 100% of 472 and 202
   * - Engine, caught over all modules
     - 27 of 30 (survivors 1, 4 and 23)
     - 28 of 30 (survivors 4 and 23), 2 more proved equivalent
   * - Engine, caught in control logic
     - 17 of 20 (survivors 91, 97 and 103)
     - 17 of 20 (survivors 91, 97 and 103), 1 more proved equivalent

Top 101 is the decoder mutant listed above as top 100 and top 109 the bridge mutant listed as top 108, drawn under new
numbers. Top 3 is the ``look_busy`` mutant above, whose reason stands. Top 97 is new in the draw:
``commit & (write_index == i)`` stuck at 1 as the load condition of ``entry_close_raw`` in ``u_skid0``, so every
entry's close flag follows the response port's ``close_raw`` at every edge. The flag reaches the engine only as
``in_raw`` of a closing beat, which is always a line's second beat, and the decoder takes a line's raw flag from its
first beat (``line_raw``, loaded at the start of the line). The second beat's flag feeds no output, so no test at the
ports can see the mutant. This was found by reading the RTL and is not proved. The engine's survivors are those of the
records above.

Ring reset with flits on the engines' ring inputs
-------------------------------------------------

With the reset of the engine's ring input valid register removed (``rtl/engine/dcu_engine.sv``, the
``ring_in_valid_q <= 1'b0`` of its reset branch left out), every run of the bench passed and so did the rest of CI. The
register then keeps, through a ring reset, the value it took at the last ring edge before the reset reached the engine.
If a flit was on the engine's ring input at that edge, the node takes one flit more at the first edge after the reset,
a copy of the last flit that the node before it drove, and frames every packet after it from the wrong flit. The
``ring_reset`` run's resets fell while no flit was on an engine's ring input: its cut access was a read of node 3,
already taken by that node, with the answer still in the node's bridge to the core domain.

The four-state reset check (``scripts/check_x_reset.sh``) does see the fault on the RTL, where the register stays
unknown through the reset from the start of the simulation, and the unknown reaches ``ring_out_valid``::

    x-reset: ring_out_valid unknown at 134.976 ns (core edge)
    x-reset: FAIL, unknown outputs after reset, the last at 168.720 ns

That check ran in ``make signoff`` and ``make own-checks`` only. CI now runs it on the RTL too (below one second).

The ``ring_reset`` run gains a last case, ``ring_reset_in_flight`` in ``tb/dcu_tb_tests.svh``. A write with hop count 7,
which passes every node, is sent as six flits with no idle flit between them, and the ring reset pin falls 0 to 23
ring cycles after the write is queued, one delay for each of 24 resets, so that the reset reaches the nodes while the
flits are at each point between ``ring_in`` and ``ring_out``. After each reset the identity register of every node is
read, and no flit may be left on ``ring_out`` 20 ring cycles later. The interface says that a ring reset alone loses
the packets in flight on the ring; the case checks that nothing of them shows afterwards. The case fails unless some
writes are cut by the reset and some leave before it.

On the RTL the run passes, with 17 of the 24 writes cut, at seeds 1 (the design's run) to 6. With the fault planted by
hand in a copy of the RTL, it fails in the first reset of the case at seed 1::

    BENCH FAIL answer from node 0 is not a response (header 42) (core cycle 12116, time 10759000)

and at seeds 2 to 6 too. At seeds 2, 5 and 6 the run's first case, a reset during an access, already fails on it; at
seed 1, the seed of the design's runs, it does not.

``signoff run signoff/dcu_top.toml --only lock,design,bench,coverage,mutants -j 8`` and the same for the engine with
``-j 4`` passed every item, with the twelve runs of each bench passing. The ``ring_reset`` run now simulates 30,791 core
cycles (11,939 before), 0.38 s of wall time.

.. list-table::
   :header-rows: 1

   * - Result
     - Before (record above)
     - After
   * - Top, coverage of lines and branches
     - 100% of 739 and 288
     - 100% of 739 and 288
   * - Top, caught over all modules
     - 29 of 30 (survivor 3)
     - 29 of 30 (survivor 3)
   * - Top, caught in control logic
     - 16 of 20 (survivors 91, 97, 101 and 109)
     - 16 of 20 (survivors 91, 97, 101 and 109)
   * - Engine, coverage of lines and branches
     - 100% of 472 and 202
     - 100% of 472 and 202
   * - Engine, caught over all modules
     - 28 of 30 (survivors 4 and 23)
     - 28 of 30 (survivors 4 and 23), 2 more proved equivalent
   * - Engine, caught in control logic
     - 17 of 20 (survivors 91, 97 and 103)
     - 17 of 20 (survivors 91, 97 and 103), 1 more proved equivalent
   * - Simulation of the twelve runs (``rtl_simulation_s``)
     - not recorded
     - top 3.7 s, engine 4.0 s

The survivors are those of the record above, and their reasons stand. The mutant draw did not include the fault above.
Gate-level simulation of the new case has not been run; it runs in the next ``make signoff``.
