Bench on the routed netlists
============================

Sign-off simulates the routed top with the engine's RTL in place of the four engine macros, so its gate-level runs never
exercise the engine's netlist. ``make check-gatesim-netlists`` (``scripts/gatesim_netlists.sh``) compiles the top's
netlist with the engine's netlist in all four places and runs the project's own bench, ``dcu_tb``, on it. You set the
netlists in ``GATESIM_TOP_NETLIST`` and ``GATESIM_ENGINE_NETLIST``, which default to ``build/dcu_top/final.v`` and
``build/dcu_engine/final.v``, and the tests in ``GATESIM_TESTS``, which defaults to ``latency workload credits``.

How it simulates
----------------

Every cell flavour maps onto the kit's RVT Verilog models, as in the four-state and scan checks, and the register files use
``rtl/models``. The sequential models are the kit's with a 10 ps clock-to-output delay and without their timing blocks, the
copy that the scan check uses. Both now come from ``scripts/cell_models.sh``. The run is otherwise zero-delay and
functional, with no SDF and no timing checks.

Without the flop delay Verilator races as well. In a first build with the kit's plain models, the reset synchronizers
released both domains several cycles early (core at cycle 88 rather than 92, both at 107 rather than 124), the first line
never left engine 0 in the latency test, the workload test hit the bench's 60,000-cycle watchdog, and the credits test
read a wrong data word at egress 2.

The check fails unless ``dcu_engine`` comes from the engine's netlist. The top's netlist must instantiate it as
``u_engine0`` to ``u_engine3`` and not define it, the engine's netlist must define it, and no model file may. Verilator's
list of the files it read must hold no file from ``rtl/common``, ``rtl/engine`` or ``rtl/top``. A probe bound into
``dcu_engine`` must report from all four instances in every test's log.

Icarus 13.0 cannot parse the bench (syntax errors in ``dcu_tb_model.svh``, ``dcu_tb_host.svh`` and the ``foreach`` loops of
``dcu_tb_tests.svh``), so the check uses Verilator 5.046 with ``--timing`` and two-state random initial values
(``+verilator+rand+reset+2``, seed 1).

Run on the release build
------------------------

The inputs were the release 1.0 build's routed netlists (commit b75ef06), ``dcu_top/final.v`` and ``dcu_engine/final.v``,
with the script of commit 5334cd1. The logs went to a folder outside the checkout through ``CHECKS_DIR``::

    GATESIM_JOBS=2 make check-gatesim-netlists CHECKS_DIR=<scratch> \
        GATESIM_TOP_NETLIST=<release build>/dcu_top/final.v GATESIM_ENGINE_NETLIST=<release build>/dcu_engine/final.v

All three tests passed, and every log has the probe's line from all four engines. The build ran beside the bad-input
build below, each on two compile jobs, and took 31 min 17 s. The whole make took 33 min 47 s.

.. list-table::
   :header-rows: 1

   * - Test
     - Figure
     - Bar
     - Cycles
     - Simulation time
   * - ``latency``
     - 19 cycles for each of engines 0 to 3
     - at most 22
     - 816
     - 13 s
   * - ``workload`` (``decode_width`` 8)
     - 2000 lines per 1,000 cycles
     - at least 1990
     - 3166
     - 70 s
   * - ``credits``
     - smallest grant 8
     -
     - 4105
     - 66 s

The figures and cycle counts are the same as those of the release build's sign-off bench on the RTL. The simulation ran
at 40 to 56 ns of bench time per second, about 50 core cycles per second.

Failing on a bad input
----------------------

``tests/invert_engine_bit.py`` writes a copy of an engine netlist in which the output buffer of one port bit, by default
``eg_data[17]``, is an inverter::

    python3 tests/invert_engine_bit.py <release build>/dcu_engine/final.v <scratch>/bad_engine.v

On the release netlist it changed ``output368`` from ``BUFx2_ASAP7_75t_L`` to ``INVx1_ASAP7_75t_L``. The same make command
with ``GATESIM_ENGINE_NETLIST`` set to the copy failed:

.. code-block:: text

   gatesim: latency FAIL, BENCH FAIL egress 0 slot 0 beat 0: data word 0 is f3a4b6ab, expected f3a6b6ab (core cycle 165, time 146000), no cycle count, engines 0 to 3 take unreadable unreadable unreadable unreadable cycles (at most 22), ? cycles in 3 s
   gatesim: workload FAIL, BENCH FAIL egress 1 slot 0 beat 0: data word 0 is 00020000, expected 00000000 (core cycle 146, time 129000), no cycle count, throughput unreadable, ? cycles in 3 s
   gatesim: credits FAIL, BENCH FAIL egress 0 slot 0 beat 0: data word 0 is a1e4f2f8, expected a1e6f2f8 (core cycle 338, time 300000), no cycle count, ? cycles in 5 s
   gatesim: FAIL, 3 of 3 tests failed

Each test stopped at the first beat out of an engine, with bit 17 of the first data word inverted, and make exited with an
error.

Not run
-------

The other eight bench tests (``mix``, ``errors``, ``tags``, ``frame_window``, ``core_reset``, ``ring_reset``, ``ring`` and
``random``) were not run on the netlists, nor were other seeds. At the speed above, ``ring`` alone (151,074 cycles on the
RTL) would take about 40 minutes, an estimate that was not tried.
