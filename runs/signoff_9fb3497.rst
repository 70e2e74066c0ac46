Clean build at 9fb3497
======================

``make signoff`` ran in a fresh clone of the repository at 9fb3497 under the project's parent folder (so that sign-off
compares the lock), with ``build/`` a link to an empty folder on a new machine. The RTL is that of db1fc70 and the flow
that of b60f750, whose top ECO had not been run to sign-off (``runs/top_eco_rework.rst``). Nothing was stopped,
restarted or changed by hand in this run.

.. code-block:: text

   pass  top-synth (98 s)
   pass  engine-build (3415 s)
   pass  engine-signoff (846 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass  top-build (14481 s)
   pass  x-reset (3 s)
   pass  x-reset-netlist (61 s)
   pass  slvt (5 s)
   pass  scan (345 s)
   pass  channels (3 s)
   pass  bus-plan (34 s)
   FAIL  flat-timing (504 s)
   pass  bus-plan-faults (56 s)
   FAIL  top-signoff (1183 s) SIGNOFF FAIL dcu_top (not signed off): 28 passed; failed: slack

Engine
------

The engine's figures equal those of the builds at 22e13a0, db1fc70, 5b7aaf5 and 7dcf0be (setup +36.7 ps, hold +11.3 ps,
68.965 mW, cell area 4,029.4 um2, wire 1.9694e+05 um). ``signoff run signoff/dcu_engine.toml --release`` on this build,
beside the top's global and detailed route::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top through detailed routing
----------------------------

Placement put 27,585 cells (5,365.2 um2, 52.8% of the rows) and read setup +4.3 ps at SS with ideal clocks. The clock
tree added 210 clock gate copies, as in the two builds before. Global routing left no overflow after sizing rounds of
582, 101 and 3 nets over the bar (the NOR2x1 drivers of ``engine_eg_credit[0]``, ``[1]`` and ``[3]`` stay, 545.7 ps on
``[1]``). Timing repair took SS setup from -62.3 ps to -14.1 ps over all paths (port paths included), and the stage's
judge of register paths read setup +5.1 ps at SS (``u_distributor/g_engine[0].credit_count[6]``) and hold +10.0 ps at
FF, against -47.7 ps and +10.0 ps from the same RTL and a flow that differs only after routing at 22e13a0.

Detailed routing ran 1 h 45 min 52 s on fourteen threads (peak 22.8 GB). Its violations fell 22,302, 4,964, 4,175,
261, 69, 14, 3, 3 and then held one to four markers; the stage stopped at its iteration limit with one marker (an M4
end-of-line keep-out between ``u_scoreboard/g_copy[0].read_data[12]`` and ``net11274``) and handed it to the ECO route
(FLW-0074).

ECO
---

The TT clock slew session read 10,348 pins, worst 85.8 ps, one register pin over 60 ps and one net over the 50 ps bar,
``clknet_2_1_0_u_egress3/data_clk`` (65.8 ps at ``u_egress3/eg_data[0]``). The split kept that one load on the tree's
buffer and moved the other nine to ``clock_slew_split_0``. On the routed extraction the ECO read:

.. code-block:: text

   timing: routed                   SS setup WNS    -4.2 ps TNS      -8.5 ps, hold WNS    26.4 ps TNS      0.0 ps
   timing: routed                   FF setup WNS   228.1 ps TNS       0.0 ps, hold WNS     6.6 ps TNS      0.0 ps
   slew: 6 pins over the limit as routed
   timing: setup repair, round 1    SS setup WNS    17.6 ps TNS       0.0 ps, hold WNS    13.7 ps TNS      0.0 ps
   timing: after legalization       SS setup WNS    17.6 ps TNS       0.0 ps, hold WNS    21.6 ps TNS      0.0 ps
   timing: after legalization       FF setup WNS   236.2 ps TNS       0.0 ps, hold WNS     2.9 ps TNS      0.0 ps
   eco: 81 nets changed

The six pins over the slew limit as routed are the inputs of the strip's first buffers on six far-engine outputs
(``engine_eg_data[258]``, ``[259]``, ``[266]`` and ``[268]`` of ``u_engine1``, ``[523]`` and ``[526]`` of
``u_engine2``, 334 to 347 ps). ``repair_design`` put a BUFx16f on each of them, and legalization moved all six 114 to
116 um to the strip's top row, within 10 um of the buffers they drive, so each engine output still drives its whole
133 um net, now into a larger input. The ECO then laid those six
outputs on M7 guides at columns clear of the M7 supply straps (x = 2.28, 2.85, 177.84 and 178.41 um); 55 of the 81
changed nets kept their first global route.

The ECO route's first attempt cleared the net at the route stage's marker and stopped on DRT-1231 at
``u_rsp0/data[37]$_DFF_P_/SE``, a pin of a net that the ECO had not changed. The second attempt cleared that net as
well and routed clean in 1 h 6 min 14 s (violations 2,750, 1,793, 1,733, 44, 10, 7, 7, 0; peak 25.8 GB): 0 DRC
markers, 0 antenna violations. The seven markers of its fifth and sixth iterations were spacing and shorts between
clock nets with the tree's non-default rule and the supply rails on M2 and M3, not at the M7 guides.

Top sign-off
------------

The finish stage's own extraction read:

.. code-block:: text

   timing: extracted                SS setup WNS   -15.4 ps TNS    -230.4 ps, hold WNS    26.9 ps TNS      0.0 ps
   timing: extracted                FF setup WNS   212.2 ps TNS       0.0 ps, hold WNS     8.1 ps TNS      0.0 ps

Sign-off of the top fails on setup alone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 139 s
   FAIL  slack        35 of 36 items passed, 144 s
         fail setup/func/SS: -0.015447 ns (at least 0), u_skid0/read_index[1]$_SDFFE_PN0P_/QN to u_distributor/g_engine[3].bus_payload[43]$_DFF_P_/D; 32 of 21668 endpoints miss, by 0.2221 ns in all
   PASS  clocks       16 of 16 items passed, 708 s
   SIGNOFF FAIL dcu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=6014.5 wire_length_um=5.4785e+05 power_mw=328.75 ... setup_slack_ns=-0.015447 hold_slack_ns=0.008068

No pin is over the slew limit: the six far-engine outputs on their M7 guides meet it. Clock slew reads 41.6 ps at TT
(the finish stage's TT session 85.8 ps at a ring clock buffer's input, no register pin over 60 ps), hold is +8.1 ps at
FF, the drop 2.428% (estimate), DRC and LVS pass.

The worst of the 32 failing endpoints are bus payload registers of the engine 3 queue. The worst path runs from the skid's read
index through its select logic to the skid-to-distributor buffer ``u_distributor/place8349`` (30.0 fF), whose long net
the ECO cut with ``u_distributor/rebuffer12082`` (97.2 ps to that buffer's output), then through the queue's select
logic to ``u_distributor/g_engine[3].u_queue/place8023``, whose 40-load net reaches ``place8021`` with 144.3 ps of wire
and cell delay, and on through the AO222 (85.5 ps) to the register. The launch clock arrives at 471.5 ps and the capture
clock at 407.5 ps, so 64 ps of skew works against the path. The ECO had read +17.6 ps on placement estimates of its 81
changed nets; the routed wires gave 33 ps less.

Flat timing reads the same setup miss (-15.4 ps at SS, hold +8.1 ps) and early boundary checks outside the engine's
budget by up to 18.0 ps at SS and 12.7 ps at FF, worst on ``u_engine3/ring_out_data[6]``. The four-state reset, SLVT,
scan shift, channels, bus plan and bus-plan faults checks pass.

Misses and what was not run
---------------------------

The top's setup miss is listed in ``signoff/pending`` with those of the two builds before it (-130.8 ps at 22e13a0 and
-81.4 ps with the ECO reworked at 99edc6a); this build is the best of the three. Flat timing is listed there too.

``make handoff`` on this build wrote its 27 files and read each of the six engine SDC files in a session outside the
checkout, and ``make check-pin-order`` passed (1,685 top pins in the planned order, both levels matching
``doc/pin_order.csv``):

.. code-block:: text

   handoff read: PASS dcu_engine_func_SS.sdc, 559 ports with both delays, 26 path checks, worst setup 36.7 ps, worst hold 28.9 ps
   handoff read: PASS dcu_engine_func_TT.sdc, 559 ports with both delays, 26 path checks, worst setup 118.9 ps, worst hold 18.5 ps
   handoff read: PASS dcu_engine_func_FF.sdc, 559 ports with both delays, 26 path checks, worst setup 152.7 ps, worst hold 10.5 ps
   handoff read: PASS dcu_engine_shift_SS.sdc, 559 ports with both delays, 0 path checks, worst setup 5469.4 ps, worst hold 28.9 ps
   handoff read: PASS dcu_engine_shift_TT.sdc, 559 ports with both delays, 0 path checks, worst setup 5513.1 ps, worst hold 18.9 ps
   handoff read: PASS dcu_engine_shift_FF.sdc, 559 ports with both delays, 0 path checks, worst setup 5531.9 ps, worst hold 14.7 ps
   handoff read: 6 of 6 engine SDC files read outside the checkout

The gate-level bench on the routed netlists was still running, and the drop at the specified SRAM power not yet
started, when this record was written: neither is reported. The top's ``--release`` run was not made, since the top
fails sign-off.

Layout
------

The routed top, from its final database (``scripts/layout_picture.py``):

.. image:: signoff_9fb3497.png
   :width: 180
