Engine ECO as a stage
=====================

The routed engine of :doc:`engine_closure` missed sign-off in three places: hold at the egress outputs at FF (-2.1 ps at
``eg_data[252]``), hold at the input beats in shift mode (-3.0 ps at ``in_data[209]``, SS) and the slew limit at 13 pins
of the decoder at FF (worst 0.3234 ns). The engine now has a post-route ECO stage between routing and the finish stage,
as the top has. ``make engine-eco`` builds ``9_eco.odb`` from ``9_route.odb``, and the finish stage reads it.

Cause
-----

Routing repairs hold against the functional constraints alone, while the shift mode lets the input beats arrive 30 ps
after the mean clock instead of 40 ps. The egress outputs were repaired to their budget exactly, and extraction took 2 ps
of it. Routing repaired slew on global-route parasitics, and the 13 decoder pins over the limit appear only once the wires
are extracted.

The flow also read the ports differently from sign-off. Each SDC picks the register nearest the mean clock arrival as
its reference when it is read, and the routing and finish stages read it before any wire was extracted. On the same
extraction the flow gave ``eg_data[252]`` +2.1 ps of hold at FF, where sign-off gave -2.1 ps. With the budgets set again
after ``read_spef`` the flow gives -1.8 ps there, and 45.2 ps of setup at SS against sign-off's 44.9 ps.

Stage
-----

``flow/scripts/extract.tcl`` extracts the routed engine as the finish stage does and writes ``9_route.spef``.
``flow/scripts/eco.tcl`` then:

#. reads the SPEF for each corner and sets every port budget again on the extracted clock, each port with the earlier of
   the two modes' earliest times (the table in ``flow/dcu_engine/budgets.tcl``),
#. opens an incremental global route on the routing stage's guides, layers and derate,
#. repairs slew with a 10% margin,
#. repairs hold with 5 ps of margin and buffers alone, first at the inputs with the outputs' earliest times eased by
   100 ps, then everywhere, and keeps 20 ps of setup,
#. legalizes the new cells with every unchanged cell locked, destroys the wires of the nets whose pins changed and routes
   them again, and stops on any DRC marker or unrouted net.

Three runs came before the stage as it stands.

The first repaired hold with the kit's delay cells freed, as routing does. On inputs short of 4 ps the repair put an
HB4xp67 (102 ps at SS), left those inputs 20 ps of setup and then stopped at every other endpoint, because setup had
reached its margin:

.. code-block:: text

        1    0.5   31.3  102.4 1005.7 v hold6269/Y (HB4xp67_ASAP7_75t_R)
   in_data_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1053.52 1033.51   20.01 (MET)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ports: after hold repair        SS hold at inputs 0.7 ps (in_data_q[178]$_DFF_P_/D), at outputs 75.6 ps (in_credit)

The second extracted in the ECO's own session, as the top's stage does. Extraction drops the router's patches, and the
detailed route that followed found broken nets everywhere, then crashed after 30 minutes:

.. code-block:: text

   Completing 90% with 810848 violations.
   Error: checkConnectivity break, net eg_credit
   Command terminated by signal 11

Extraction therefore runs in a session of its own.

The third run stopped in the router's third pass, 43 minutes into routing, on a pin whose net the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_in_fifo/write_pointer\[4\]$_SDFFE_PN0P_/SE does not have access point

The stage now clears that net's wire (``net2446``, 52 pins) before routing, and on a DRT-1231 it clears the named nets
and routes again, twice at most. The stage reads the pin from the router's own output, because the log file lagged
behind it and the third run's handler found no pin there.

Run
---

``make engine-eco`` on a copy of the routed engine of :doc:`engine_closure` took 50 s for the extraction and 72 min 46 s
for the ECO (12.8 GB, six threads, with the top's build sharing the machine), of which detailed routing took 66 minutes:

.. code-block:: text

   timing: routed, both modes       SS setup WNS    45.2 ps TNS       0.0 ps, hold WNS    -3.6 ps TNS   -211.1 ps
   timing: routed, both modes       FF setup WNS   148.8 ps TNS       0.0 ps, hold WNS    -1.8 ps TNS    -38.1 ps
   slew: 13 pins over the limit as routed, see build/dcu_engine/reports/eco_slew_before.rpt
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 206 hold buffers.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   timing: after hold repair        SS setup WNS    45.2 ps TNS       0.0 ps, hold WNS     5.0 ps TNS      0.0 ps
   timing: after hold repair        FF setup WNS   146.3 ps TNS       0.0 ps, hold WNS     5.0 ps TNS      0.0 ps
   slew: 0 pins over the limit after the repair, see build/dcu_engine/reports/eco_slew_after.rpt
   eco: 647 nets changed
   route: 0 DRC markers, 0 antenna violations after the ECO

The 324 new cells moved 7.6 um at most in legalization. The router worked out pin access for every cell again and passed
over the whole die three times, with 943, 596, 596, 13, 3, 3 and 0 violations by iteration (17, 16, 9 and 10 minutes
for the first four, 13 for the last).

The finish stage read ``9_eco.odb`` and took 150 s. Its extraction gave +38.2 ps of setup at SS and +8.6 ps of hold at FF
(``eg_data[4]``), with no pin over the slew limit, on the functional constraints and their reference registers as the
SDC picks them.

Results
-------

Sign-off's slack, electrical and clock checks on the finished engine (``signoff run signoff/dcu_engine.toml --only
slack,electrical,clocks``, with the three rows still in ``signoff/pending``) passed every item and asked for the rows to
go:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 116 s
           fail pending/slew/*: nothing fails under the pending row dcu_engine:electrical:slew/*: remove the row
   FAIL  slack        36 of 38 items passed, 116 s
           fail pending/output_hold/func/FF: nothing fails under the pending row dcu_engine:slack:output_hold/func/FF: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row dcu_engine:slack:hold/shift/*: remove the row
   PASS  clocks       16 of 16 items passed, 275 s
   figures: period_ns=0.8888 setup_slack_ns=0.046716 hold_slack_ns=0.003495

The three rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - :doc:`engine_closure`
     - After the ECO
   * - Setup WNS, func SS
     - +44.9 ps at ``eg_data[255]``, +49.7 ps between registers
     - +46.7 ps at ``eg_data[255]``, +53.7 ps between registers
   * - Output hold, func FF
     - -2.1 ps at ``eg_data[252]``, 8 of 274 outputs miss
     - +4.2 ps at ``eg_data[4]``
   * - Hold, shift SS, TT, FF
     - -3.0 ps at ``in_data[209]`` (SS), 87, 9 and 50 endpoints miss
     - +3.5 ps (SS, ``in_data[66]``), +8.5 ps (TT), +8.4 ps (FF)
   * - Hold, func SS and FF
     - +9.2 ps at FF (``in_data[209]``)
     - +13.5 ps (SS, ``in_data[66]``), +16.1 ps (FF, between registers)
   * - Worst slew
     - 0.3234 ns at FF, 13 pins over 0.32 ns
     - 0.2863 ns at SS, 0.2544 ns at FF, none over
   * - Port registers off the mean, ``core_clk`` SS
     - 10.4 ps
     - 10.6 ps
   * - Design area (finish stage)
     - 6,111 um2, 57%
     - 6,135 um2, 57%

Hold at the input beats in shift mode at SS is the thinnest figure, at 3.5 ps where the stage's own estimate gave 5.0 ps.
In the functional mode, paths between registers keep at least 13.5 ps of hold at SS and 16.1 ps at FF, more than the 4 to 6 ps that flat timing
reads worse inside an engine. The port budgets carry their own 15 ps.

Whole sign-off
--------------

The whole sign-off of the finished engine (``signoff run signoff/dcu_engine.toml -j 6 --record``, the command of ``make
engine-signoff``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 705 s
   PASS  drc          3 of 3 items passed, 818 s
   PASS  gatesim      22 of 22 items passed, 839 s
   figures: ... bench_latency_engine0=19 ... power_mw=68.849 period_ns=0.8888 setup_slack_ns=0.046716 hold_slack_ns=0.003495
   SIGNOFF PASS dcu_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in that checkout, which has no lock folder beside it, and DRC covered sign-off's
sample of the windows. Its figures are in ``runs/signoff.csv``. The database came from ``flow/scripts/eco.tcl`` as it
stood before its last edit, which changed only a comment and the pin count in the message of FLW-92.

What was not run
----------------

The views (``make engine-views``) were not written again, so the top of :doc:`top_tree` was built on the engine before
the ECO. Flat timing was not run on this engine, so hold inside the flat design is not measured. The stage clears one
named pin's net before routing, which holds for this layout only. The handler that routes again after DRT-1231 has not
yet run, and FLW-90 and FLW-91 have not been seen to fail on a bad input.
