Clean build at 5b7aaf5 and 276e043
==================================

``make signoff`` was started in a fresh clone of the repository at 5b7aaf5, in a checkout under the project's parent
folder (so that sign-off compares the lock), with ``build/`` empty. The engine was built and signed off, and the top was
built to its routed database, but the top's ECO stopped with GRT-0703 during setup repair. The ECO was changed
(commit 276e043, :doc:`top_eco_estimate`), the clone brought to 276e043 and ``make signoff`` started again in the same
build folder. make rebuilt the top from its ECO on, since no input of the engine or of the top's earlier stages changed
(the only flow file that differs between the two commits is ``flow/dcu_top/eco.tcl``); the engine's sign-off ran again
on the same database. So every stage of this build comes from the files of 276e043.

Engine
------

.. code-block:: text

   pass  top-synth (93 s)
   pass  engine-build (3395 s)
   pass  engine-signoff (608 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (second start)
   pass  engine-signoff (775 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.036681 hold_slack_ns=0.011306 power_mw=68.965 cell_area_um2=4029.4 wire_length_um=1.9694e+05
   ir_drop_pct 0.390

The engine's ECO met the lowered earliest budgets with 9 hold buffers at its inputs (FF hold from -5.2 to +7.0 ps) and
148 inside (+10.0 ps at FF, setup +36.7 ps at SS). ``signoff run signoff/dcu_engine.toml --release`` on this build, with
``runs/signoff.csv`` holding these figures (commit dfebb10), gives::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The global-route stage sized drivers into the engines' inputs in four rounds (566, 125, 4 and 3 nets over the bar) and
its judge read setup +10.5 ps at SS and hold +10.1 ps at FF. Detailed routing took about 82 minutes (violations 20,187,
4,510, 3,781, 364, 80, 8, 8, 0). The ECO read the routed top at setup +9.8 ps (SS) and hold +3.6 ps (FF).

First start (5b7aaf5): with a setup margin of 30 ps the repair found 52 endpoints under it, stalled at +24.0 to
+25.9 ps on top input paths (``u_rsp0/pin_data``) and bus registers, removed two buffers and stopped:

.. code-block:: text

      46* |       2 |       4 |        4 |      0 |     0 |    +0.0% |   25.893 | ... | u_rsp0/pin_data\[241\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Second start (276e043), without buffer removal, gate cloning and the last-gasp phase:

.. code-block:: text

   [INFO RSZ-0040] Inserted 4 buffers.
   [INFO RSZ-0051] Resized 9 instances: 1 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   timing: after repair             SS setup WNS    30.5 ps TNS       0.0 ps, hold WNS    21.3 ps TNS      0.0 ps
   timing: after repair             FF setup WNS   238.7 ps TNS       0.0 ps, hold WNS     6.1 ps TNS      0.0 ps
   slew: 0 pins over the limit after the repair
   eco: 86 nets changed

The ECO route's first attempt stopped on DRT-1231 at ``u_skid0/close_sent$_SDFFE_PN0P_/SE`` after about 8 minutes; the
second attempt, with that pin's net cleared, routed clean in 61 minutes (3,678 s, 23.1 GB; violations down to 42,
9, 9 and 0). The top's build took 4,655 s from the ECO on. The finish stage's own report, on its extraction, gives
setup +22.2 ps at SS (``u_distributor/g_engine[2].bus_payload[227]``) and hold +5.8 ps at FF.

Top sign-off
------------

.. code-block:: text

   FAIL  top-signoff (1011 s) SIGNOFF FAIL dcu_top (not signed off): 27 passed; failed: slack, clocks
   FAIL  slack        36 of 37 items passed, 103 s
           fail pending/setup/func/SS: nothing fails under the pending row dcu_top:slack:setup/func/SS: remove the row
   FAIL  clocks       14 of 16 items passed, 535 s
           fail slew/func/TT: 90.674 ps (at most 60), u_distributor/g_engine[2].u_queue/stored1[163]$_DFF_P_/CLK; 6 of 9546 pins over
           fail slew/shift/TT: 90.674 ps (at most 60), u_distributor/g_engine[2].u_queue/stored1[163]$_DFF_P_/CLK; 6 of 9546 pins over
   figures: setup_slack_ns=0.022197 hold_slack_ns=0.005766 power_mw=327.95 cell_area_um2=5657.3 ir_drop_pct=2.428

Setup is met at every corner (+22.2 ps at SS, the finish stage's figure exactly), so the ECO's estimate and margin
closed the miss of the build at 2c74643 (-15.1 ps). The pending row for it had nothing under it and is removed (commit
ad28d5c); with the empty file, ``signoff run signoff/dcu_top.toml --only lock,slack`` on this build gives lock and slack PASS (SIGNOFF PARTIAL, the other checks not run). Hold is +5.8 ps at FF, the drop 2.428% (sign-off's analysis at the register files' Liberty
power), and DRC, LVS, equivalence, gate-level simulation, coverage, mutants, IR, corners, macros, constraints and goals
pass.

The top fails one new item: clock slew at TT, 90.7 ps against 60 ps on 6 of 9,546 clock pins, in both modes, at
``u_distributor/g_engine[2].u_queue/stored1[163]``. SS and FF pass. Its cause was not read in this build: neither the
ECO's sink moves nor its log name that register, and the net that the ECO route cleared for DRT-1231 is a scan enable.
The top's ``--release`` run was not made, since its sign-off fails.

Own checks
----------

.. code-block:: text

   pass  x-reset (2 s)
   pass  x-reset-netlist (43 s)
   pass  slvt (4 s)
   pass  scan (256 s)
   pass  channels (2 s)
   pass  bus-plan (23 s)          bus plan: 30 passed, 0 failed
   pass  flat-timing (454 s)
   pass  bus-plan-faults (58 s)

   flat: func   FF          234.4        0.0        5.8        0.0     4464      0      0      7.9  PASS
   flat: func   SS           22.2        0.0       19.6        0.0     4464      0      0     15.4  PASS
   flat: shift  FF         6684.9        0.0        5.8        0.0     4464      0      0      7.9  PASS
   flat: shift  SS         6506.6        0.0       19.6        0.0     4464      0      0     15.4  PASS

Flat timing passes at SS and FF in both modes: flat setup +22.2 ps, flat hold +5.8 ps, and every boundary check lies
within the engine's budgets, the smallest early margin being 7.9 ps at FF and 15.4 ps at SS (the last column). The
bench on the routed netlists (``gatesim-netlists``) and the drop at the specified register-file power (``ir``) were
still running when this record was written and are not reported here.

The first start at 5b7aaf5 also ran the own checks against a top without a routed database; those that need it failed
(x-reset-netlist, slvt, scan, flat timing, bus-plan faults, gatesim, ir), and the bus plan passed 17 items with its
layer items "not checked, routed layers (the database has no signal wires)". The second start's results above replace
them.

Layout
------

.. image:: signoff_276e043_top.png
   :width: 180

What is open
------------

- Clock slew at TT on 6 pins of one distributor queue's leaf (90.7 ps against 60 ps): cause not read.
- The top's ``--release`` run, and so release 1.0 of this build: not made.
- The build took two starts of ``make signoff`` in one build folder, at two commits that differ only in the top's ECO
  script, not one uninterrupted run at one commit.
- ``engine_eg_credit[1]`` is still driven by a NOR2x1 (no larger size in the sizing ladder), with about 550 ps of slew at
  far engine 1's pin, where the engine's pins carry no slew limit.

