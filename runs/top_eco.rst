Top ECO, repair on extracted wires (not routed)
===============================================

The routed top misses setup at SS by 72.1 ps, hold at FF by 22.7 ps and the slew limit at 522 pins, and one port register's
clock is 60 ps late (see :doc:`top_signoff`). The flow repaired on global-route parasitics, which showed far fewer
faults than the extracted layout. The global-route stage found 56 slew violations, where the same repair on the
extracted wires finds 474:

.. code-block:: text

   8_global_route.log   [INFO RSZ-0034] Found 56 slew violations.
   9_eco.log            [INFO RSZ-0034] Found 474 slew violations.

The paths show the same. The tag digit path (``rsp0_tag[3]`` to ``u_rsp0/lookup_lower[15]``) runs through the input
buffer (BUFx2, 19 fF, 125 ps of slew) and a hold buffer (BUFx2, 30 fF, 242 ps) before the decode gate. The scan enable
of the ring registers is one BUFx16f net of 17 loads spread over 108 um by 55 um (575 ps at the far pins). The late port
register ``u_rsp0/data[19]`` stands 42 um from its leaf buffer, which legalization after the tree left behind.

Stage
-----

``flow/dcu_top/eco.tcl`` (``make top-eco``) opens ``9_route.odb`` and extracts it as the finish stage does. It then
moves every register that stands more than 20 um from its leaf buffer to the nearest leaf of the same tree, repairs slew,
setup (5 ps margin) and hold (5 ps margin) on the extracted wires, legalizes only the new and resized cells, clears the
wires of every net whose pins changed and routes them again. The finish stage still reads ``9_route.odb``.

Trial to legalization
---------------------

It was run on the routed top with ``TOP_ECO_STOP=place`` on three threads, in 5 min 28 s and 2.6 GB. A first attempt
had locked the resized cells in place and stopped in the placement check with 64 overlaps, so only cells whose master is
unchanged are locked now.

.. code-block:: text

   eco: u_rsp0/data\[19\]$_DFF_P_ moves from a leaf 42.2 um away to clkbuf_leaf_116_core_clk_regs, 5.9 um away
   [INFO RSZ-0034] Found 474 slew violations.
   [INFO RSZ-0039] Resized 154 instances.
   [INFO RSZ-0038] Inserted 177 buffers in 333 nets.
   [INFO RSZ-0094] Found 112 endpoints with setup violations.
   [INFO RSZ-0051] Resized 31 instances: 14 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0049] Cloned 3 instances.
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   eco: 877 nets changed

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (stage's extraction)
     - After the repairs (estimate)
   * - Setup WNS, SS
     - -64.9 ps
     - +5.3 ps
   * - Hold WNS, FF
     - -22.7 ps
     - +5.1 ps
   * - Port registers off the mean, ``core_clk`` SS
     - 60 ps at ``u_rsp0/data[19]`` (sign-off)
     - 38.8 ps (bar 44.4 ps)

Seven registers moved to a nearer leaf, 435 cells were legalized (0.3 um on average, one by 94 um) and 877 nets lost
their wires. The figures after the repairs are estimates: the changed nets have no routed wire yet, so their
parasitics are the resizer's own, and they are judged only once routed and extracted.

What was not run
----------------

The ECO's routing has not run. On the engine, the same kind of incremental routing worked out pin access for every cell
and needed four passes over the whole die (see :doc:`engine_eco`), and the top's first detailed routing took 1 h 55 min
on fourteen threads. Until its cost is known the stage stays out of ``make signoff``.
