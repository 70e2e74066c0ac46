Clean build at 5401a8d
======================

``make signoff`` was started in a fresh clone of the repository at 5401a8d under the project's parent folder (so that
sign-off compares the lock), with ``build/`` a link to an empty folder. The top's ECO stopped on EST-0104 after the
clock split. Commit 3ce5c18 fixes that in ``flow/dcu_top/eco.tcl`` alone, and ``make signoff`` was started again in the
same clone at 3ce5c18, so every stage before the top's ECO comes from 5401a8d and the rest from 3ce5c18. Make redid
only the stages downstream of the changed script.

Engine
------

.. code-block:: text

   pass  top-synth (93 s)
   pass  engine-build (4272 s)
   pass  engine-signoff (640 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.036681 hold_slack_ns=0.011306 power_mw=68.965 cell_area_um2=4029.4 wire_length_um=1.9694e+05

The engine's figures equal those of the builds at 5b7aaf5 and 7dcf0be to the last digit. The build took 4,272 s instead
of 2,774 s because a trial detailed route of the top shared the machine at the lowest priority for its first hour.
``signoff run signoff/dcu_engine.toml --release`` on this build, beside the top's build, gives::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The engine's sign-off ran a second time when ``make signoff`` was started again at 3ce5c18 (same database, same
verdict, 677 s).

Top through detailed routing
----------------------------

Clock tree (196 gate copies) and global route (0 overflow) ran as before. Sizing at global route took four rounds of
566, 124, 4 and 3 nets, and its judge read setup +13.8 ps at SS (``u_distributor/g_engine[3].bus_payload[141]``) and
hold +6.0 ps at FF. Detailed routing (6,150 s, 22.7 GB) fell from 20,366 violations to 398 at its 3rd iteration, 14
at its 6th and one from its 8th to its 32nd, where the stage now stops and hands the marker on::

   [WARNING FLW-0074] detailed routing left 1 DRC markers for the ECO route, see build/dcu_top/reports/route_drc.rpt
   violation type: Metal Spacing
           srcs: net:u_rsp0/_0165_ net:VSS
           bbox = (50.0250, 4.3030) - (50.0400, 4.3370) on Layer M3

Clock slew at TT and the split
------------------------------

The TT session on the routed database and its extraction (``reports/clock_slew_route.rpt``) found 12 register pins over
60 ps and three nets over the 50 ps bar. The worst is again a gate copy's leaf in distributor queue 2, with seven
loads::

   clock slew: 9777 pins, worst 96.6 ps at TT, 12 over 60 ps, 3 nets over the bar of 50.0 ps
   clock split: clknet_2_1__leaf_clock_gate_copy_52_gclk (BUFx12_ASAP7_75t_L, 96.6 ps at TT at u_distributor/g_engine\[2\].u_queue/stored0\[163\]$_DFF_P_/CLK), 3 loads kept by clkbuf_2_1__f_clock_gate_copy_52_gclk, 4 moved to clock_slew_split_1
   clock split: 3 clock nets split for slew at TT

The ring clock's leaf buffer inputs read up to 80.1 ps. They are not register or clock gate pins, and sign-off's clock
slew check did not count them in earlier builds.

The ECO then stopped::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 124 EST-0104

The split ends with ``global_connect``, which leaves nets marked invalid in the estimator outside an incremental
session, and ``repair_design`` refuses to start on that state. Commit 3ce5c18 estimates every net from placement and
reads the extraction again after the split, as the ECO does at its start. With it, the ECO read::

   timing: routed                   SS setup WNS   -20.0 ps TNS     -35.8 ps, hold WNS    16.1 ps TNS      0.0 ps
   timing: routed                   FF setup WNS   228.0 ps TNS       0.0 ps, hold WNS     4.7 ps TNS      0.0 ps
   timing: after repair             SS setup WNS    32.2 ps TNS       0.0 ps, hold WNS    16.1 ps TNS      0.0 ps
   timing: after repair             FF setup WNS   235.7 ps TNS       0.0 ps, hold WNS     5.8 ps TNS      0.0 ps
   slew: 0 pins over the limit after the repair, see build/dcu_top/reports/eco_slew_after.rpt
   eco: 86 nets changed

ECO route
---------

The ECO route (``flow/scripts/eco_route.sh``) stopped three times on a flip-flop data pin without an access point
(DRT-1231), each time on another distributor queue or skid register, and cleared that pin's net for the next attempt::

   u_distributor/g_engine\[3\].u_queue/stored0\[228\]$_DFF_P_/D
   u_distributor/g_engine\[0\].u_queue/stored0\[260\]$_DFF_P_/D
   u_skid0/g_entry\[5\].data_stored\[88\]$_DFF_P_/D

The fourth attempt fell from 2,723 violations to 1,585, 332, 2 at its 5th iteration and 1 from its 6th. The marker is
the one that the detailed route handed on, at the same place, although the ECO route had cleared the net and laid it
again::

   violation type: Metal Spacing
           srcs: net:u_rsp0/_0165_ net:VSS
           bbox = (50.0250, 4.3030) - (50.0400, 4.3370) on Layer M3

The net is a scan connection between two of response port 0's pin registers in the row by the south edge
(``u_rsp0/data[160]`` QN to ``u_rsp0/data[248]`` SI, origin (49.464, 3.780) um). Clearing the net does not remove the
marker, so the cause is fixed geometry there (the VSS shape that the net's M3 wire meets, or the pin access of
``data[248]``), not the order in which the router laid the nets. That shape was not yet read. The run was stopped in
the 43rd of the ECO route's 64 iterations, still at one marker, to land the records, so the finish stage, the top's
sign-off and the own checks on the routed top did not run in this build.

Sign-off and own checks
-----------------------

Not run on the top: there is no routed top without a marker in this build. The engine's sign-off passed (above). The
own checks that read the routed top (bus plan, flat timing, gate-level bench on the routed netlists, scan shift and
four-state reset on the top's netlist, SLVT share, channels, drop at the specified SRAM power) did not run.

What is open
------------

- The top's M3 spacing marker at (50.03, 4.30) um between ``u_rsp0/_0165_`` and VSS, in the detailed route and in every
  ECO route attempt. The VSS shape there and the pin access of ``u_rsp0/data[248]`` are to be read, and the fix is to go
  into the placement of the port registers or the grid by the south edge.
- The ECO route's DRT-1231 stops (three in this build, each costing about seven minutes) on flip-flop data pins in the
  distributor queues and skids.
- The TT clock split ran on the routed top (three nets, worst 96.6 ps), but its effect on the routed clock slew was not
  measured, since the final database was not written.
- The top is not signed off; release 1.0 stays b75ef06.
