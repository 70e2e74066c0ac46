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
mutants before and after the change (lock has no ``../shared/lock`` to compare). The sideband mutant is now caught in the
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
