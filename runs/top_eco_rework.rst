Top ECO reworked on the 22e13a0 build
=====================================

The clean build at 22e13a0 (``runs/signoff_22e13a0.rst``) routed the top clean but failed sign-off on cells and nets
that its ECO had changed. The ECO stage was reworked and run again on that build's routed database, three times. One
fresh clone was made at 22e13a0, every tracked file was given a date before that build began, ``build/`` was linked to
a copy of that build's folder, and the clone was moved to each new commit in turn, so that ``make signoff`` found every
stage before the top's ECO up to date (their inputs are unchanged since 22e13a0) and ran the top's ECO, its route, the
finish stage, both sign-off runs and the own checks. The engine is that build's; its sign-off gave SIGNOFF PASS (28
passed) again in the first two runs (705 s and 745 s).

First rework (99edc6a)
----------------------

Changes (df03af9, 99edc6a):

- A changed net whose pins all lie inside its first global route, or within two gcells of it, is laid again along
  that route (``flow/dcu_top/eco_guides.tcl``); a net over the slew limit as routed keeps the incremental route.
- The clock split cuts a net's loads at their widest gap (``flow/dcu_top/clock_split.tcl``), so
  ``u_egress3/eg_data[0]``, 75 um from the other nine loads of ``clknet_2_1_0_u_egress3/data_clk``, kept the driver,
  which moved beside it, and a copy took the nine.
- Hold is repaired with buffers alone in the ECO, not with the HB delay cells.

The ECO read SS setup +17.5 ps and FF hold +5.0 ps after its repair; 99 nets changed, 63 of them kept their first
global route (47 pins taken in by a grown gcell) and 6 were left to the incremental route. Its route stopped twice on
DRT-1231 at the same pins as at 22e13a0 (``u_distributor/g_engine[0].u_queue/stored0[212]$_DFF_P_/D`` after 468 s,
``u_rsp1/data[220]$_DFF_P_/D`` after 2,600 s) and routed clean at its third attempt in 3,336 s (2,863, 1,736, 1,706, 56,
6, 6, 0 violations). The top's stages took 6,782 s from the ECO on.

.. code-block:: text

   timing: extracted                SS setup WNS   -81.4 ps TNS   -6398.5 ps, hold WNS    25.1 ps TNS      0.0 ps
   timing: extracted                FF setup WNS   209.3 ps TNS       0.0 ps, hold WNS     8.1 ps TNS      0.0 ps
   clock slew: 10347 pins, worst 82.2 ps at TT, 0 over 60 ps, 0 nets over the bar of 50.0 ps

Sign-off of the top:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 120 s
         fail slew/func/SS: 1 pins over; worst wire12820/A 0.3499 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 122 s
         fail setup/func/SS: -0.081362 ns (at least 0), u_skid0/read_index[1]$_SDFFE_PN0P_/QN to u_distributor/g_engine[3].bus_payload[162]$_DFF_P_/D; 345 of 21668 endpoints miss, by 6.378 ns in all
   PASS  clocks       16 of 16 items passed, 531 s
   SIGNOFF FAIL dcu_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=6027.6 wire_length_um=5.4864e+05 power_mw=328.9 ... setup_slack_ns=-0.081362 hold_slack_ns=0.008053

The clock items pass (clock slew, port skew) and hold is met (+8.1 ps). The one pin over the slew limit is the input of
the buffer that the ECO's ``repair_design`` put on ``engine_eg_data[266]`` (``u_engine1/eg_data[10]``): the same
0.3499 ns as at 22e13a0, where the net's first route read 347.6 ps at its old load. The drop is 2.428% (estimate). Flat timing reads the same setup miss and
early boundary checks outside the engine's budget by up to 8.9 ps (fail); the four-state reset, SLVT (top 18.0%),
scan, channels, bus plan and bus-plan faults checks pass. The gate-level bench on the routed netlists and the drop at
the specified SRAM power were stopped unfinished when the next rework began: not reported.

Why the ECO read +17.5 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's own database, timed afresh with its changed nets estimated from placement and the rest read from the routed
extraction, reads -85.6 ps on the same path (the finish stage's extraction -81.4 ps). In the ECO session
``u_distributor/net8349`` (the skid-to-distributor net of this path, 32.1 fF extracted, 131 ps of wire delay) showed no
wire at all. A session on the ECO's database confirmed why: ``read_spef`` replaces every net's parasitics, and a net
that the file does not hold is left with only its pins' capacitance (18.77 fF of estimated wire before the read, 0.00
after). The ECO had estimated every net and then read the extraction, believing that the nets it would change kept
their estimate; every net that it changed and did not touch again was timed with no wire.

Second rework (148a9dd)
-----------------------

Changes (148a9dd):

- After each repair step the ECO writes the SPEF anew for its own session (``flow/dcu_top/eco_wires.tcl``): a net
  whose pins are those it had as routed keeps its extraction, and every net that the ECO made or whose pins changed
  takes its placement estimate (written by ``estimate_parasitics -spef_file``).
- Setup is repaired in rounds, each timed on those wires, until SS reads 10 ps or six rounds have run.
- The five far-engine outputs over the slew limit as routed, which ran down the west channel on M3
  (``engine_eg_data[266]`` 347.6 ps as routed and 349.9 ps at sign-off in both earlier builds, 4.4 kOhm and
  30.5 fF), get a guide of their own: from the pin on M5 into the gap below the far engine, up to M7, straight down
  over the near engine, and along the strip's top row to the load.
- The ECO route keeps the pins that stopped an earlier ECO route of the same build.

The rounds read SS setup -20.8, -21.9, +0.7, -43.1, -16.5 and -9.9 ps on those wires: the repair judges its own moves
on placement estimates of the nets that it tries, which are not the wires the rounds are judged on, and a round can
lose what the round before gained. After hold repair and legalization the ECO read -9.9 ps at SS and +4.8 ps at FF;
139 nets changed, 78 kept their first global route and the five engine outputs were given M7 guides.

With the two pins of the earlier stops cleared from the start, the ECO route passed the point of the first stop. It
fell from 4,473 to 108 violations by its fourth iteration and then held 6 or 7 from its 28th to its 40th, all at
``engine_eg_data[266]`` and ``[268]``: shorts on M6 with VSS and with ``u_engine0`` at y = 71.7 to 75.0 um, and M7
spacing to VSS at x = 3.49 um. The pin's own gcell column (x = 3.42 to 3.99 um), which both nets were given, holds a
VSS strap on M7 (x = 3.508 to 4.052 um), and the router went round it on M6 over the near engine. The run was stopped
there; this database was not finished or signed off.

Third rework (b60f750)
----------------------

Changes (b60f750): an M7 guide takes the gcell column nearest the pin that no M7 supply strap covers (``[266]`` and
``[268]`` now at x = 2.85 um, ``[258]`` and ``[259]`` at 2.28 um, ``[530]`` at 177.27 um), with the gap below the far
engine on M4 and M6 to reach it; the setup rounds stop at the first one that reads zero or better.

The ECO's rounds read SS setup -20.8, -21.9 and +0.7 ps and stopped; after hold repair and legalization it read +0.7 ps
at SS and +4.8 ps at FF, with 114 nets changed and the five engine outputs given M7 guides at clear columns. Its route
began at 13:35 with the two earlier pins cleared, and was still running when the machine was stopped, so this database
was not finished or signed off: no figure of it is reported. The ECO of b60f750 ran again in the clean build at 9fb3497
(``runs/signoff_9fb3497.rst``).

Layout
------

The routed top of the first rework (99edc6a), from its final database (``scripts/layout_picture.py``):

.. image:: top_eco_rework_99edc6a.png
   :width: 180

Not run
-------

On the reworked builds: the gate-level bench on the routed netlists, the drop at the specified SRAM power, the top's
``--release`` run, ``make handoff`` and ``make check-pin-order``. The top does not pass sign-off in any of them.
