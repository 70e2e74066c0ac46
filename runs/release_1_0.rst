Release 1.0 build and sign-off
==============================

``make signoff`` was run in a fresh clone of the repository with ``build/`` empty, first at commit 7941112. It
synthesized both levels, took the engine to GDS and its views, signed the engine off and took the top through detailed
routing, extraction and the first ECO stage. The ECO's repair left eleven far-engine bus drivers over the slew limit, so
the ECO was changed (commit 37b7dbb, below), the first invocation was stopped during the ECO's routing, the clone was
moved to 37b7dbb and ``make signoff`` was run again. Make found every stage before the top's ECO up to date, since
none of their inputs had changed, and ran the top's ECO, its routing, the finish stage, both sign-off runs and the own
checks. The second invocation was held after the top's finish stage while ``signoff/pending`` was rewritten from that
stage's figures (commit a7d8097), and the clone was moved to that commit before the top's sign-off, and to b75ef06
before its second sign-off (below). No flow input differs between 37b7dbb and b75ef06, so every database, netlist and
view of this build is the flow's at b75ef06, the release commit. A mutant check on two to four threads shared the machine during the engine's routing, and the engine's
release run (three threads, lowered priority) during the first 45 minutes of the top's detailed route.

Engine
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis to views, whole engine (fourteen threads in routing and ECO)
     - 54 min 55 s
     - 14.1 GB
   * - Floorplan to detailed placement, with scan
     - 2 min 28 s
     - 0.8 GB
   * - Clock tree
     - 84 s
     - 1.2 GB
   * - Routing (global route, repair, detailed route)
     - 22 min 42 s
     - 14.0 GB
   * - Extraction, ECO repair
     - 25 s, 56 s
     - 1.8 GB
   * - ECO route, two attempts (the first stopped on DRT-1231)
     - 10 min 14 s, 12 min 38 s
     - 14.1 GB
   * - Finish and the three views
     - 2 min 26 s
     - 1.8 GB

The engine's whole sign-off (``make engine-signoff``) gives SIGNOFF PASS, 28 checks passed, with the figures of the
earlier build from the same commit's flow (runs ``engine_rebuild``), so the engine repeats exactly at fourteen threads:

.. code-block:: text

   figures: setup_slack_ns=0.042317 hold_slack_ns=0.004425 power_mw=68.855 die_area_um2=11389 wire_length_um=1.9665e+05
   ir_drop_pct=0.4246
   SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/dcu_engine.toml --release`` on the same build gives SIGNOFF PASS, 29 checks passed (the record
check compares the figures with ``runs/signoff.csv`` and passes). Its mutant check keeps the survivors of
``bench_rtl`` (1, 4, 23; 91, 97, 103).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 96 s
     -
   * - Floorplan to detailed placement, with scan and the port band
     - 2 min 59 s
     - 1.2 GB
   * - Clock tree (eight threads)
     - 8 min 18 s
     - 1.3 GB
   * - Global route and repair (eight threads)
     - 3 min 19 s
     - 2.0 GB
   * - Detailed route (fourteen threads)
     - 1 h 13 min 11 s
     - 22.5 GB
   * - Extraction, ECO repair
     - 35 s, 89 s
     - 2.4 GB
   * - ECO route, three attempts (the first two stopped on DRT-1231)
     - 13 min 33 s, 14 min 32 s, 1 h 09 min 13 s
     - 31.5 GB
   * - Finish
     - 2 min 11 s
     - 2.5 GB

The detailed route took 71 min 14 s in 19 passes (violations 20,013, 4,436, 3,570, 315, 66, 23, 23, 4, 4, 1 and then
1 or 2 until the last pass ended at 0), with 0 DRC markers and 0 antenna violations, and 418,370 vias. The same stage
had taken 3 h 12 min on fourteen threads in the build of ``top_groute``, whose machine load was not recorded.

Global route, after repair, on the stage's own estimate:

.. code-block:: text

   judge: SS setup 15.2 ps at u_distributor/g_engine[1].bus_payload[248]$_DFF_P_/D
   judge: FF hold 9.6 ps at u_scoreboard/write_entry[11]$_DFF_P_/D
   slew: 0 pins over the limit on global-route parasitics

ECO sizing
----------

On the extracted routed top the ECO found 25 pins over the slew limit. Its ``repair_design`` fixed 14 of them and left
eleven exactly as they were:

.. code-block:: text

   timing: routed                   SS setup WNS   -15.2 ps TNS     -26.8 ps, hold WNS    27.4 ps TNS      0.0 ps
   slew: 25 pins over the limit as routed
   [INFO RSZ-0034] Found 185 slew violations.
   [INFO RSZ-0038] Inserted 96 buffers in 175 nets.
   slew: 11 pins over the limit after the repair
   u_distributor/_2157_/Y                320.00  332.63  -12.63 (VIOLATED)

Each of the eleven is an INVx2 that drives one input pin of a far engine (``_1967_`` drives ``u_engine1/in_data[192]``
at (79, 200) from (79, 17), 38.8 fF), so the wire crosses the near engine on M7, where no buffer can be placed. The ECO
now sizes up every driver that is still over the limit after ``repair_design``, one size at a time for at most four
rounds, before the setup and hold repair. All eleven became INVx3 in the first round, and the stage then ended with no
pin over:

.. code-block:: text

   eco: u_distributor/_2157_ INVx2_ASAP7_75t_R -> INVx3_ASAP7_75t_R for the slew at Y
   slew: 0 pins over the limit before sizing, round 2
   timing: after repair             SS setup WNS    11.1 ps TNS       0.0 ps, hold WNS    27.4 ps TNS      0.0 ps
   timing: after repair             FF setup WNS   227.8 ps TNS       0.0 ps, hold WNS     6.2 ps TNS      0.0 ps
   eco: 245 nets changed

ECO route
---------

The ECO's route stopped twice on a scan-enable pin without an access point, each on a net that the ECO had left alone
(``net11164`` and ``net11166``, 56 and 52 flops of the distributor's queues, both still routed in ``9_eco_placed.odb``).
The third attempt, with both nets cleared, ended clean after seven passes (violations 2,217, 1,755, 1,709, 85, 10, 2,
0), but took 67 minutes, about five times the engine's, and peaked at 31.5 GB:

.. code-block:: text

   route: stopped on DRT-1231 at u_distributor/g_engine\[1\].u_queue/stored1\[182\]$_DFF_P_/SE
   route: stopped on DRT-1231 at u_distributor/g_engine\[2\].u_queue/stored1\[165\]$_DFF_P_/SE
   route: 0 DRC markers, 0 antenna violations after the ECO

The finish stage's extraction:

.. code-block:: text

   timing: extracted                SS setup WNS    10.9 ps TNS       0.0 ps, hold WNS    27.2 ps TNS      0.0 ps
   timing: extracted                FF setup WNS   227.9 ps TNS       0.0 ps, hold WNS     6.4 ps TNS      0.0 ps
   u_distributor/_1840_/Y                320.00  369.10  -49.10 (VIOLATED)
   u_distributor/_1831_/Y                320.00  336.20  -16.20 (VIOLATED)
   u_distributor/_1765_/Y                320.00  326.52   -6.52 (VIOLATED)
   wire12605/A                           320.00  322.13   -2.13 (VIOLATED)

The three inverters are far-engine bus drivers of the same kind, under the limit before the ECO, whose nets the ECO
route laid again. A short STA session at TT on the finish stage's extraction (the engine's TT view, every register
clock pin) found the far engines' clock pins over the sign-off's 60 ps:

.. code-block:: text

   clock pin slew TT: 86.472908 u_engine2/core_clk
   clock pin slew TT: 79.321007 u_engine1/core_clk
   clock pin slew TT: 64.227203 u_engine2/ring_clk
   clock pin slew TT: 63.775665 u_engine1/ring_clk

Each far engine's clock is driven by one BUFx12 in the strip, over about 130 um of M7 across the near engine. The
setup, hold and drop rows of ``signoff/pending`` were removed and the slew and clock rows rewritten from these figures
before the top's sign-off.

Top sign-off
------------

The first whole run of the top (``make top-signoff``, twelve threads) passed every timing check but ended SIGNOFF FAIL
on the clock-slew row, which the STA session above had suggested:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 678 s
         fail pending/slew/*: nothing fails under the pending row dcu_top:clocks:slew/*: remove the row

Sign-off counts the registers' clock pins and not the engines' (its worst is 59.4 ps at TT, at a distributor queue
register that the STA session also found), so the row was removed (commit b75ef06), the first run was stopped in its
DRC and the run was started again by hand. It gives SIGNOFF OPEN, 28 checks passed, with the slew row alone open:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 105 s
         fail slew/func/SS: 4 pins over; worst u_distributor/_1840_/Y 0.3691 ns (at most 0.32), u_distributor/_1831_/Y 0.3362 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 107 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  clocks       16 of 16 items passed, 542 s
   PASS  gatesim      22 of 22 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: setup_slack_ns=0.012042 hold_slack_ns=0.006391 power_mw=327.45 ir_drop_pct=2.4246 clock_slew_ps=59.414
   port_skew_ns=0.024168 synth_cells=23372 die_area_um2=59854 wire_length_um=5.2942e+05 throughput_pct=100
   SIGNOFF OPEN dcu_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation of the routed top's netlist measures 19 cycles of latency at every one of the 64 measurements of
the latency run, over all four engines and both response ports, and 2,000 lines per 1,000 cycles in the workload run
(4,800 lines in 2,400 cycles of steady state). The top's gate-level simulation takes the engines from their RTL,
because the engine macro names no netlist, so the top's netlist was not simulated together with the four engine
netlists. The engine's own gate-level simulation of its routed netlist measures 19 cycles as well.

``signoff run signoff/dcu_top.toml --release`` (four threads, lowered priority) was started beside the first top
sign-off, before the clock-slew row was removed, and was not run again:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 913 s
   FAIL  clocks       16 of 17 items passed, 1703 s
   SIGNOFF FAIL dcu_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the open slew row fails, and its clocks check fails on the same stale row as the first whole
run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset (RTL, routed netlists of both levels)
     - pass
   * - SLVT share
     - pass, engine 17.1%, top 16.4% (at most 28%)
   * - Scan shift through every chain of both routed levels
     - pass (212 s at the top)
   * - Channels and utilization
     - pass, 2.136 um between columns, 4.320 um between rows, engine 52.0%
   * - Static drop at the specified SRAM power (``make check-ir``)
     - pass, engine 0.425% (limit 0.5%), top 1.370% (limit 2.5%); estimates
   * - Bus plan (``scripts/check_bus_plan.tcl``)
     - FAIL, 25 of 30 items
   * - Flat timing (``scripts/flat_timing.sh``)
     - FAIL on the boundary budgets; flat setup and hold pass

The bus plan fails on five items. The stations of ``engine0_eg`` to ``engine3_eg`` fail because each engine's
``eg_credit`` is driven by the gate after the credit pin register (``engine_credit = credit_pin & credit_ready`` in
the egress station, DR-19), and ``eg_valid`` reaches the enables of the split clock gates (``clock_gate_copy_*``), which
sit at the top and are not counted as registers of the station. The layers of ``engine1_in`` fail because 22 of engine
1's input nets run over ``u_engine3`` near its south edge (y 64 to 67 um), which that bus's route does not cross.

Flat timing reads setup +12.0 ps at SS and hold +6.4 ps at FF in the functional mode, the same as sign-off, and passes
in shift mode too. It fails because boundary checks fall outside the engine's early budgets:

.. code-block:: text

   flat: func SS group in_credit      u_engine3  early      -40.0     -72.5     -32.5  u_engine3/in_credit  MISS
   flat: func SS group eg_beats       u_engine3  early      -75.0    -104.5     -29.5  u_engine3/eg_data[197]  MISS
   flat: func FF group eg_beats       engine alone against the budget, setup 230.0 ps, hold -0.5 ps  MISS
   flat: func   SS           12.0        0.0       27.2        0.0     4464      0    498    -32.5  FAIL
   flat: shift  SS         6510.3        0.0       27.2        0.0     4464      0    633    -54.5  FAIL

The top's own paths meet hold, so these are budgets that no longer describe the routed top: the budget table was
derived from the clean build's top. At FF the reset, test and scan pins fall outside by up to 12.5 ps.

Hand-off
--------

``make handoff`` on the release build wrote the 23 files of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF,
netlist, the SDC of each mode, the pin order) with their checksums into ``build/handoff``. ``make check-pin-order`` on
the routed databases passes:

.. code-block:: text

   pin order: PASS dcu_top order, 1685 pins in the planned order, 12 neighbouring pairs on different layers less than a slot (0.1069 um) apart taken as side by side
   pin order: PASS dcu_top clock, core_clk at 91.068 um, -0.084 um from the centre, within a slot
   pin order: PASS committed table, both levels match doc/pin_order.csv

Summary of the run
------------------

.. code-block:: text

   pass  engine-build (3295 s)                 first invocation, commit 7941112
   pass  engine-signoff (505 s) SIGNOFF PASS   first invocation
   pass  engine-signoff (693 s) SIGNOFF PASS   second invocation, commit 37b7dbb
   pass  top-build (6758 s)                    second invocation: ECO, ECO route, finish
   FAIL  top-signoff (725 s)                   stopped, stale clock-slew row
   FAIL  bus-plan (22 s)
   FAIL  flat-timing (1377 s)
   pass  x-reset, x-reset-netlist, slvt, scan, channels, ir

The stages that a single clean run needs add up to about 4 h 20 min: the engine to its views in 55 min, the top from
placement to the finish stage in 3 h 10 min (detailed route 73 min, ECO route 97 min in three attempts), and the top's
sign-off in 16 min, with the engine's sign-off and the own checks beside the top.

What is open
------------

- Four slew pins at the top, three of them far-engine bus inverters that the ECO route laid again. A second ECO round,
  or sizing the far-bus drivers before routing, is the next step.
- The ECO route of the top stops on scan-enable pins without access points (DRT-1231) on nets that the ECO left
  alone. Each attempt clears the pins that stopped the earlier ones, and the third ended clean, but the third attempt
  took 67 minutes and 31.5 GB.
- The bus plan's egress stations and engine 1's input layers, and the boundary budgets in flat timing, as above.
- The far engines' clock pins read 79 to 86 ps of slew at TT. Sign-off does not count a block's clock pin, but the
  engine's own tree sees that input slew.
