Top ECO as a stage
==================

The ECO on the routed top (``flow/dcu_top/eco.tcl``, see :doc:`top_eco`) is now a stage of the build. It reads
``9_route.odb`` and writes ``9_eco.odb``, which the finish stage reads, so ``make top-final`` and ``make signoff`` run it.
It takes the routing stages' fourteen threads. ``make top-eco TOP_ECO_STOP=place`` still stops after legalization and
writes ``9_eco_placed.odb`` for a trial.

The stage keeps its routing to the nets that changed:

#. It extracts the routed top as the finish stage does and records every net's pins.
#. It opens an incremental global route on the stage's own guides, with the global routing stage's layers and derates
   (``flow/dcu_top/route_layers.tcl``, shared by both stages).
#. It repairs slew with a 10% margin, because the changed nets are estimated from placement until they are routed, then
   setup and hold.
#. It legalizes the new and resized cells alone, with every unchanged cell locked.
#. It destroys the wires of the nets whose pins changed or moved, and of no other net, closes the incremental global
   route with at most five congestion iterations and routes in detail.

It reports the slew misses as routed and after the repair (``reports/eco_slew_before.rpt`` and ``eco_slew_after.rpt``).

Trial on the clean build
------------------------

The stage ran on a copy of the clean build's ``9_route.odb`` and ``route.guide`` with ``ECO_STOP=place``, on four
threads, in 342 s and 2.5 GB:

.. code-block:: text

   slew: 491 pins over the limit as routed
   [INFO RSZ-0034] Found 618 slew violations.
   [INFO RSZ-0039] Resized 234 instances.
   [INFO RSZ-0038] Inserted 261 buffers in 432 nets.
   [INFO RSZ-0094] Found 275 endpoints with setup violations.
   [INFO RSZ-0051] Resized 108 instances: 17 up, 0 up match, 0 down, 91 VT
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   timing: after repair             SS setup WNS   -12.2 ps TNS     -16.1 ps, hold WNS    18.3 ps TNS      0.0 ps
   timing: after repair             FF setup WNS   184.3 ps TNS       0.0 ps, hold WNS     5.1 ps TNS      0.0 ps
   slew: 88 pins over the limit after the repair
   eco: 1261 nets changed

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (stage's extraction)
     - After the repair (changed nets estimated)
   * - Slew pins over 0.32 ns (SS and FF)
     - 491
     - 88
   * - Setup WNS, SS
     - -82.8 ps, TNS -4,303 ps
     - -12.2 ps, TNS -16.1 ps
   * - Hold WNS, FF
     - -4.9 ps
     - +5.1 ps
   * - Port registers off the mean, ``core_clk`` SS
     - 42.3 ps (bar 44.4 ps)
     - 42.3 ps

Eleven registers moved to a nearer leaf. Of the 88 pins left over the limit, 46 drive far engine inputs, whose wire runs
130 um over the near engine with no row under it for a buffer, 34 are in the strip, 7 are on nets that the repair made,
and one is a far engine's egress net. The figures after the repair are estimates, since the 1,261 changed nets have no
wire yet.

The margin is new in this run, so the repair found 618 slew misses where the earlier trial found 474.

Incremental routing
-------------------

The routing ran twice on the same copy, with four threads. The first time, the incremental global route was left to clear
every overflow. After 70 minutes it was still in FastRoute's maze routing of the changed nets, and it was stopped:

.. code-block:: text

   #0  grt::FastRouteCore::mazeRouteMSMD(...)
   #1  grt::FastRouteCore::run()
   #2  grt::GlobalRouter::findRouting(...)
   #3  grt::GlobalRouter::updateDirtyRoutes(bool)
   #4  grt::GlobalRouter::endIncremental(bool)

The stage now closes the incremental route with five congestion iterations and leaves what overflow remains to the
detailed router (``global_route -end_incremental -congestion_iterations 5 -allow_congestion``). The second time the
incremental global route ended in about 9 minutes, with congestion left (``GRT-0115``), and detailed routing started.

What was not run
----------------

Detailed routing was stopped 5 minutes into its first iteration, before its first progress report, at 10.6 GB and still
growing, 32 minutes after the stage started, for lack of time. So whether the ECO routes clean, and
how long its detailed routing takes, is not known. Nothing was extracted after the ECO, so its slew and timing after
routing are not known, and the time of the stage on fourteen threads is not known. ``signoff help closing`` puts a plain
detailed route at about 2 minutes per 10,000 cells, and an ECO of 40 hold buffers on a routed block at 15 minutes.
