Top bus layers
==============

``make check-bus-plan`` failed 11 of its 30 items on the clean build's routed top (see :doc:`release_signoff`): the layers
of the four far engine buses and of the seven strip buses.

.. code-block:: text

   bus plan: FAIL layers of engine1_in, in_last[1] runs over u_engine0 on M6 at (48.19, 193.02); ...
   bus plan: FAIL layers of engine2_eg, engine_eg_data[644] runs over u_engine3 on M3 at (175.00, 193.19); ...
   bus plan: FAIL layers of rsp0, net309 has a segment on M7 at (107.97, 1.09); ...
   bus plan: 19 passed, 11 failed

Causes
------

The far engines' buses. The engine's abstract (``views/dcu_engine.lef``) obstructs M1 to M6 from 0.864 to 88.835 um
across and from 0 to 125.843 um up, which is as far as the engine's own shapes reach. Its outline is 88.992 x 127.980
um, so a band of 2.137 um along the north edge is free to the top's router on every layer. Of the 630 segments that the
check found over a near engine, 626 lay in that band (y 192.8 to 194.9 um), where the router turned the far engines'
buses on M2 to M6 on their way from the row channel to M7. Two of the others are inputs of engine 1 that run up on M7
over engine 3.

The strip buses. Of the 129 M7 segments that the check found on strip buses, 81 start within 4.32 um of the south edge,
next to the M7 pins, which a third of every bus has. Another 17 lie over the four scoreboard register files, whose
obstructions on M1 to M4 leave M5 and M7 as the only vertical layers above the response pins, and 31 elsewhere in the
strip. Nothing keeps the router off M7 in the strip, where it is fully open and not derated.

Trials at global route
----------------------

Both causes were first attacked in the global routing stage, on the clean build's ``7_cts.odb`` with four threads. The
clean build's own stage converges there after 10 congestion iterations (11 min 19 s for the first route).

.. list-table::
   :header-rows: 1

   * - Global routing stage
     - First route
     - Setup at global route (SS), WNS and TNS
   * - Clean build's stage
     - 10 iterations, no overflow
     - -84.5 ps, -1.8 ns
   * - Capacitance corrected (:doc:`top_slew`)
     - 12 iterations, no overflow
     - -193.5 ps, -6.9 ns
   * - Blockages on M1 to M6 over each engine's north band and side slivers, no M7 in the strip
     - 50 iterations, 36 overflows, GRT-0116
     - not reached
   * - Blockages over the north bands alone, no M7 in the strip
     - 50 iterations, 567 overflows, GRT-0116
     - not reached
   * - Blockages over the north bands alone
     - not converged after 34 iterations, stopped
     - not reached
   * - No M7 in the strip outside the pin band, the register files and the top 6.48 um
     - 9 iterations, no overflow
     - -183.1 ps, -28.1 ns

Every trial has the corrected capacitance of :doc:`top_slew`, and the two that closed M7 in the strip and blocked the
bands also had a repeater on each far engine input in the top rows of the strip. The overflow of the blocked runs lay
beside the near engines' outer edges (x below 4.6 um and above 177 um, y 186 to 195 um), on far engine egress nets:

.. code-block:: text

   M5              358592        162381           45.28%             0 /  3 / 233
   M6              240780         56378           23.41%             4 /  0 / 75
   M7              636842        234223           36.78%             0 /  3 / 244
   Total          2390278       1014964           42.46%             6 /  7 / 567
   [ERROR GRT-0116] Global routing finished with congestion.

So the row channel of 4.32 um cannot take every turn from the far engines' M5 pins to a free M7 track, and taking M7 out
of the strip quadruples the setup TNS, most of it on the distributor's buses (worst
``u_distributor/g_engine[3].bus_payload[89]``). In both cases the routed layer is the right one.

Fix
---

The plan was corrected, with the reasons in the bus plan's Buses section:

* A far engine's bus may use M2 to M6 in the turn band, the 2.137 um under the near engine's north edge that the engine
  leaves free (``turn_band_um`` in ``bus_plan.json``), and only M7 over the rest of the near engine.
* The strip buses run on M2 to M7.

``scripts/check_bus_plan.tcl`` reads the turn band from the plan. On the clean build's top it now passes 29 of 30 items:

.. code-block:: text

   bus plan: FAIL layers of engine1_in, in_data[395] runs over u_engine3, which the route does not cross, at (102.40, 23.81); in_data[406] runs over u_engine3, which the route does not cross, at (108.74, 3.39)
   bus plan: 29 passed, 1 failed

With a turn band of 1 um (a copy of the plan) it fails the four far buses again (26 passed, 4 failed), so the band is
judged and not waived.

The two inputs of engine 1 leave the distributor 102 to 109 um across the strip, in engine 3's column, and the router
took them up over engine 3. Nothing in the global route prevents that, and they remain a miss.

Effect at global route
----------------------

The stage as committed (corrected estimate, layers as before) routed the clean build's tree globally in the run of
:doc:`top_slew`. Its guides, read back from ``8_global_route_failed.odb``, against the clean build's:

.. list-table::
   :header-rows: 1

   * - Guides on M2 to M6 over a near engine (far engine buses)
     - Clean build
     - Changed stage
   * - In the turn band
     - 1,885 on 406 nets
     - 1,895 on 411 nets
   * - Below the turn band
     - 8 on 8 nets
     - 8 on 8 nets

The eight below the band are vertical guides in the gcell column that covers engine 3's east sliver, within the check's
1 um at an engine's edge. Guides on M7 in the strip: 390 on the strip buses' nets and 1,165 on the far buses' before,
408 and 1,205 after. The global route thus keeps to the corrected plan, as the clean build's did.

What was not run
----------------

No layout was routed in detail with these changes. The detailed router takes its layers from the guides, so it is
expected to keep the global route's layers, with short steps to reach pins.
