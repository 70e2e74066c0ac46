Top ECO sizing with a slew margin
=================================

Sign-off of release 1.0 (:doc:`release_1_0`) left the top SIGNOFF OPEN on four pins over the 0.32 ns slew limit at SS:

.. code-block:: text

   u_distributor/_1840_/Y                320.00  369.10  -49.10 (VIOLATED)
   u_distributor/_1831_/Y                320.00  336.20  -16.20 (VIOLATED)
   u_distributor/_1765_/Y                320.00  326.52   -6.52 (VIOLATED)
   wire12605/A                           320.00  322.13   -2.13 (VIOLATED)

Diagnosis
---------

The first three are INVx2 drivers of far-engine input buses (``in_data[567]``, ``[576]`` and ``[642]`` of engine 2), which
the ECO stage had not sized because their slew was under the limit as routed: 298, 269 and 241 ps on ``9_route.spef``.
Their wires are the same in ``9_route.odb`` and ``final.odb`` (``in_data[642]``: 132.9 um on M7, 1.5 um on M5, 1.4 um on
M6, eight vias), but their capacitance grew, ``in_data[642]`` from 26.2 to 36.5 fF. The ECO had sized 11 neighbouring
drivers of the same bus, so it cleared and routed their nets again, and the router laid one of them on the next M7 track
along the whole length, which added 15.4 fF of coupling (``*3340:24 *3344:24`` is 0 in the routed SPEF and 0.0154 pF in
the final one). The driver's slew rose by 36%, in step with the capacitance.

The fourth pin is the input of a buffer in the strip on ``engine_eg_data[421]``, driven by ``u_engine1/eg_data[165]``
across engine 0: 38.6 fF and 135 um of M7, 270 ps at the engine's pin and 322 ps at the buffer. The top cannot buffer it
over the near engine, and the engine's output driver is sized for the 5 fF that the engine's SDC assumed.

Fix
---

``flow/dcu_top/eco.tcl`` now sizes the driver of every net whose slew at a standard cell pin exceeds 70% of the limit
(224 ps), a size at a time for up to four rounds, rather than only those over the limit. A net at 70% stays under the
limit when a changed neighbour adds the 39% seen above. The stage sized 335 drivers (259 INVx2 to INVx3, 20 INVx3 to
INVx4) and changed 782 nets (245 before). ``flow/scripts/eco_route.sh`` now keeps the pins that stopped earlier attempts
when the stage starts again on the same placed database, so the attempt after a killed run cleared both scan-enable pins
at once.

For the fourth pin, the engine's SDC was given 45 fF on every output and a 250 ps slew limit on the egress, credit and
ring outputs (commits 16dc72e and 1da087e), and the engine was built again from its floorplan. Its repair sized up the
output buffers and the engine met timing and slew (setup +49.1 ps, hold +10.4 ps, 69.99 mW), but sign-off's drop failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 386 s
           fail drop/VDD: 0.69057 % (at most 0.5), 4.83 mV at place848 (9.288, 2.97)
           fail drop/VSS: 0.84729 % (at most 0.5), 5.93 mV at place850 (8.964, 2.7)

The larger buffers stand in the pin rows at the south edge, under the last strap of the engine's grid, so the change was
taken out again (72c44ea). The pin stays open. A fix needs the output buffers fed better at the south edge, or fewer of
them upsized (only the far copies' egress nets need it), and was not tried in this run.

Run
---

The top's ECO, ECO route, finish and sign-off ran again on the release 1.0 build's routed database (``9_route.odb``, commit
b75ef06's flow up to routing) with the ECO of commit 1e2d5c5 and the ECO route script of f306c29. The first ECO route was
killed for lack of memory while an engine build and a gate-level compile shared the machine; the second, with both
blocked pins kept, was clean on its first attempt in 79 min with a peak of 42.8 GB on fourteen threads (31.5 GB in release
1.0, with a third as many changed nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Sign-off
     - SIGNOFF OPEN, 28 passed, open electrical
     - SIGNOFF OPEN, 28 passed, open electrical
   * - Slew pins over 0.32 ns at SS
     - 4, worst 0.369 ns (``u_distributor/_1840_/Y``)
     - 1, 0.322 ns (``wire12605/A``)
   * - Setup, SS
     - +12.0 ps
     - +12.0 ps
   * - Hold, FF
     - +6.4 ps
     - +6.5 ps
   * - Static drop (sign-off)
     - 2.425%
     - 2.425%
   * - ECO route
     - three attempts, 97 min, 31.5 GB
     - one attempt after a killed run, 79 min, 42.8 GB
   * - Bus plan (``scripts/check_bus_plan.tcl`` of commit bde309c)
     - 30 of 30 with the corrected plan
     - 30 of 30

The own checks on this top, with the checks and the port budget table of commit c96bb3b: the bus plan passes 30 of 30
items, the drop at the specified register-file power is 1.370% (limit 2.5%, as in release 1.0), and flat timing with the
release 1.0 engine passes at SS and FF in both modes:

.. code-block:: text

   flat: func   FF          228.3        0.0        6.5        0.0     4464      0      0      0.4  PASS
   flat: func   SS           12.0        0.0       27.1        0.0     4464      0      0      5.9  PASS
   flat: shift  FF         6702.3        0.0        6.5        0.0     4464      0      0      0.7  PASS
   flat: shift  SS         6507.6        0.0       27.1        0.0     4464      0      0      5.9  PASS

The thinnest boundary check is ``eg_beats`` of engine 0 at FF, -59.6 ps against the budget's -60 ps, 11 ps earlier than on
the release top. A first flat run here read hold at -17.7 ps at FF, because the build folder had been copied with new
dates and the check, which picks its sources by date, estimated the engine's parasitics from placement (its log says
so). The run above had the engine's sign-off SPEF dated after its database again.

Worst slew at FF is now 0.310 ns at ``u_node/u_bridge/u_ack_sync/stage[1]$_DFF_P_/SE``, and the ECO route's peak memory
leaves about 4 GB of the machine's 47 GB, so nothing else may run beside it.
