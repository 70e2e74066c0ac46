Engine rebuilt on fourteen threads, and the ECO route in a session of its own
=============================================================================

The engine was built again from the committed files on an empty build folder (commit 1cb0478 for the stages up to the
ECO's repair, 2a9e7a8 for the ECO route, finish and views), with detailed routing and the ECO on fourteen threads
instead of six. The top was then built on its views to global routing.

ECO route
---------

The first ECO stopped in the router's third pass on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_in_fifo/g_side\[5\].row_bits\[8\]$_DFF_P_/SI does not have access point
   route: 1 wires cleared after DRT-1231, attempt 2
   [INFO DRT-0199]   Number of violations = 1398.   (first pass of the second attempt)
   [INFO DRT-0199]   Number of violations = 566.    (passes 4 to 64)
   [ERROR FLW-0090] the ECO route left 566 DRC markers, see build/dcu_engine/reports/eco_drc.rpt

The stage had cleared that net's wire and routed again in the same session. The second route started from 1,398
violations instead of 845 and kept 566 markers through all its passes, 547 of them metal spacing between clock wires
(``clknet_0_*``, the FIFO's ``row_clk`` nets) and the rails on M1 and M2. The stopped route leaves the session in a
state that the next one does not recover from.

The ECO now saves ``9_eco_placed.odb`` and ``9_eco.guide`` after the incremental global route, and the detailed route
runs in a session of its own (``flow/scripts/eco_route.tcl``, driven by ``flow/scripts/eco_route.sh``). A route that
stops on DRT-1231 writes the pin to ``reports/eco_blocked_pins.txt`` and exits with code 3, and the next attempt loads
the saved database and clears the wires of every listed pin first, three attempts at most. The top's ECO uses the same
two scripts, with ``make top-eco-placed`` in place of ``TOP_ECO_STOP=place``.

.. code-block:: text

   eco route: attempt 1   stopped on DRT-1231 at u_in_fifo/g_side\[5\].row_bits\[8\]$_DFF_P_/SI, 601 s
   eco route: attempt 2   violations 845, 574, 2, 2, 0; 0 DRC markers, 0 antenna violations, 871 s

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Six threads (engine_route, engine_eco_stage)
     - Fourteen threads (this run)
   * - Routing (global route, repair, detailed route)
     - 70 min
     - 20 min 05 s (detailed route 15 min 31 s, violations 8,769, 1,323, 989, 61, 1, 1, 0)
   * - ECO (repair, then routing of the changed nets)
     - 72 min 46 s
     - 55 s and 24 min 32 s in two attempts
   * - Synthesis to views, whole engine
     - about 3 h
     - about 1 h 10 min (synthesis 14 min)

Results
-------

.. code-block:: text

   timing: after detailed route     SS setup WNS    33.1 ps, hold WNS     3.7 ps
   timing: after detailed route     FF setup WNS   146.8 ps, hold WNS    -0.4 ps
   ports: routed, both modes       SS hold at inputs -4.2 ps (in_data_q[247]$_DFF_P_/D)
   ports: routed, both modes       FF hold at outputs -2.4 ps (eg_data[252])
   [INFO RSZ-0032] Inserted 216 hold buffers.
   [INFO RSZ-0032] Inserted 123 hold buffers.
   timing: after hold repair        SS setup WNS    42.5 ps, hold WNS     5.1 ps
   timing: after hold repair        FF setup WNS   147.4 ps, hold WNS     5.1 ps
   slew: 0 pins over the limit after the repair
   timing: extracted                SS setup WNS    34.9 ps, hold WNS     8.0 ps   (finish stage)
   timing: extracted                FF setup WNS   147.5 ps, hold WNS     9.4 ps   (finish stage)

The engine's whole sign-off (``make engine-signoff``, six threads, 541 s) gives SIGNOFF PASS, 28 checks passed:

.. code-block:: text

   figures: setup_slack_ns=0.042317 hold_slack_ns=0.004425 power_mw=68.855 die_area_um2=11389 wire_length_um=1.9665e+05
   Percentage drop  : 0.42 %
   SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Six threads (engine_eco_stage)
     - Fourteen threads (this run)
   * - Setup at SS (sign-off)
     - +46.7 ps
     - +42.3 ps
   * - Hold (sign-off, worst mode and corner)
     - +3.5 ps
     - +4.4 ps
   * - Static drop
     - 0.423%
     - 0.42%
   * - Wire
     - 196,479 um
     - 196,647 um

Top to global routing
---------------------

``make build/dcu_top/8_global_route.odb`` on these views (tree 515 s, global routing 193 s on eight threads):

.. code-block:: text

   timing: at global route          SS setup WNS  -106.4 ps TNS   -1279.3 ps, hold WNS    11.9 ps
   timing: at global route          FF setup WNS   246.3 ps TNS       0.0 ps, hold WNS    -9.7 ps
   timing: after timing_repair      SS setup WNS    10.0 ps TNS       0.0 ps, hold WNS    28.1 ps
   timing: after timing_repair      FF setup WNS   238.0 ps TNS       0.0 ps, hold WNS     6.3 ps
   slew: 0 pins over the limit on global-route parasitics
   antenna: 0 nets over the ratio after global routing

The result is within 7 ps of :doc:`top_groute`, which was built on the earlier engine views.

Not done
--------

The top's detailed route (3 h 12 min on fourteen threads in :doc:`top_groute`), its ECO, finish and sign-off were not
run on this build. The engine's results here come from a different thread count than :doc:`engine_eco_stage`, so they
are a new routed engine, not a repeat of that one. ``make signoff`` from a clean checkout was not run.
