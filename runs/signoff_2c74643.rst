Clean build at 2c74643
======================

``make signoff`` was started in a fresh clone of the repository at beb997d, in a checkout under the project's parent
folder (so that sign-off compares the lock), with ``build/`` empty. The engine was built and signed off, and the top
reached detailed routing. The top's global-route stage then changed (commit 2c74643, :doc:`eco_route_stall`): the run
was stopped, the clone brought to 2c74643 and ``make signoff`` started again in the same build folder. make rebuilt
the top from global routing on, since no input of the engine or of the top's earlier stages changed; the engine's
sign-off ran again on the same database. So every stage of this build comes from the files of 2c74643.

Engine
------

.. code-block:: text

   pass  top-synth (63 s)
   pass  engine-build (2975 s)
   pass  engine-signoff (515 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (second start)
   pass  engine-signoff (667 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.040235 hold_slack_ns=0.010254 power_mw=68.922 cell_area_um2=4021.1 wire_length_um=1.9671e+05
   ir_drop_pct 0.387

These are the figures of the trial of :doc:`engine_output_drive`, which built the same flow inputs at four threads in
every stage: the engine repeats exactly. Its ECO route ended at the first attempt with 0 DRC markers (violations 650,
490, 490, 5, 0). ``signoff run signoff/dcu_engine.toml --release`` on this build, with ``runs/signoff.csv`` holding
these figures (commit 93b2cdc), gives::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Floorplan to detailed placement, with scan (first start)
     - about 3 min 10 s
     - not read
   * - Clock tree (first start)
     - about 8 min 40 s
     - not read
   * - Global route, repair and the engine input drivers' sizing
     - 5 min 3 s
     - 2.0 GB
   * - Detailed route (fourteen threads)
     - 1 h 15 min 46 s
     - 22.5 GB
   * - Extraction, ECO repair
     - 33 s, 76 s
     - 2.6 GB
   * - ECO route, attempt 1 (stopped on DRT-1231 at a scan enable pin)
     - 14 min 50 s
     - 22.0 GB

The global-route stage sized 684 drivers of engine input nets and judged setup +10.2 ps at SS and hold +10.0 ps at FF.
The detailed route passed with 0 DRC markers (violations 20,303, 4,478, 3,735, 315, 61, 53, 53, 0). On the extracted
wires the ECO read setup -12.8 ps at SS (one endpoint) and hold +5.8 ps at FF, and 20 pins over the slew limit;
repair_design buffered 8 nets, the driver sizing changed 25 cells, and after timing repair the ECO read setup +16.5 ps
and hold +5.8 ps with no pin over the limit. It changed 43 nets, where the ECO at deef0c6 changed 760.
   * - ECO route, attempt 2
     - 51 min 18 s
     - 22.5 GB
   * - Finish (fill, GDS, netlist)
     - 2 min 14 s
     - 2.5 GB

The second ECO route attempt cleared the net of the pin that stopped the first and ended with 0 DRC markers and 0
antenna violations (violations 2,226, 1,501, 1,465, 47, 4, 4, 0); none of the M6 and M7 shorts of
:doc:`signoff_deef0c6` stayed. The whole top build, from the second start's global route to the GDS, took 9,061 s.

.. image:: signoff_2c74643_top.png
   :width: 180

Top sign-off
~~~~~~~~~~~~

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 81 s
           fail pending/slew/*: nothing fails under the pending row dcu_top:electrical:slew/*: remove the row
   FAIL  slack        35 of 36 items passed, 82 s
           fail setup/func/SS: -0.01514 ns (at least 0), u_skid0/read_index[1]$_SDFFE_PN0P_/QN to u_distributor/g_engine[1].bus_payload[235]$_DFF_P_/D; 2 of 20544 endpoints miss, by 0.01548 ns in all
   SIGNOFF FAIL dcu_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=5651.8 wire_length_um=5.2977e+05 power_mw=327.74 setup_slack_ns=-0.01514 hold_slack_ns=0.005623 throughput_pct=100
   ir_drop_pct 2.427 (at most 2.5)

Every other check passed, among them hold (+5.6 ps at FF), clocks, drop, DRC, LVS, equivalence, gate-level simulation,
coverage, mutants, levels and goals. The electrical check passes with no pin over the slew limit at any corner: the
last slew row (``wire12605/A``, 0.322 ns, of the release 1.0 top) has nothing left under it and is removed from
``signoff/pending``. The slack check misses setup at SS by 15.1 ps on two endpoints of one top path: from
``u_skid0/read_index[1]`` through the skid's read-index decode and seven buffers (``place9387`` to ``place8333``)
and an AO222 of engine 1's queue to ``bus_payload[235]``, 1,272.9 ps of arrival against 1,257.8 ps required. The ECO,
on the flow's own extraction, read +16.5 ps at SS after its repair, so it did not touch the path; the flat check
reads the same -15.1 ps. A row for it stands in ``signoff/pending``; with it and without the slew row,
``signoff run signoff/dcu_top.toml --only lock,slack,electrical`` on this build gives electrical PASS (13 of 13) and
slack OPEN.

Own checks
~~~~~~~~~~

.. code-block:: text

   pass  x-reset (2 s)
   pass  x-reset-netlist (34 s)
   pass  slvt (4 s)                 SLVT share 16.4% (at most 28%)
   pass  scan (198 s)               every chain of both levels shifts
   pass  channels (2 s)             5 passed; engine utilization 52.0%
   pass  bus-plan (21 s)            30 passed, 0 failed
   FAIL  flat-timing (377 s)
   pass  bus-plan-faults (41 s)
   pass  gatesim-netlists (1911 s)  latency 19 19 19 19 cycles (at most 22); workload 2000 lines per 1000 cycles; credits pass
   pass  ir (110 s)                 engine 0.387% (at most 0.50%); top 1.490% (at most 2.50%), at the specified SRAM power

Flat timing (``make check-flat-timing``):

.. code-block:: text

   flat: mode   corner  setup WNS  setup TNS   hold WNS   hold TNS boundary   late  early    worst  verdict
   flat: func   FF          234.1        0.0        5.6        0.0     4464      0      2     -7.0  FAIL
   flat: func   SS          -15.1      -15.5       22.4        0.0     4464      0      4    -23.6  FAIL
   flat: shift  FF         6690.0        0.0        5.6        0.0     4464      0      2     -7.0  FAIL
   flat: shift  SS         6513.4        0.0       22.4        0.0     4464      0      4    -23.6  FAIL
   flat: func SS   early  u_engine0/ring_rst_n         at input278/A                       56.8 ps, budget     80.4 ps, slack   -23.6 ps
   flat: func SS   early  u_engine3/ring_rst_n         at input278/A                       78.2 ps, budget     80.4 ps, slack    -2.2 ps
   flat: func SS   early  u_engine3/scan_in[4]         at scan_port_buffer_scan_in_4/A     63.4 ps, budget     65.4 ps, slack    -2.0 ps
   flat: func SS   early  u_engine0/scan_in[4]         at scan_port_buffer_scan_in_4/A     64.9 ps, budget     65.4 ps, slack    -0.4 ps
   flat: func FF   early  u_engine3/in_credit          at output539/Y                      40.3 ps, budget     37.6 ps, slack    -2.6 ps
   flat: shift FF   early  u_engine0/ring_rst_n         at input278/A                       20.7 ps, budget     27.8 ps, slack    -7.0 ps
   flat: shift FF   early  u_engine3/scan_en            at input279/A                       89.5 ps, budget     90.6 ps, slack    -1.1 ps

Flat hold passes (+5.6 ps at FF, +22.4 ps at SS) and every late boundary check lies within its budget. Setup misses
at SS on the top path above. The early misses are the near engines' ring reset, scan input 4 and scan enable, whose
top paths arrive earlier than the engine's early budget leaves them (by up to 23.6 ps for ``ring_rst_n`` of engine 0);
those budgets were derived on the release 1.0 layouts, and no hold check fails because of them. At FF, engine 3's
``in_credit`` output is also 2.6 ps outside its early budget, and engine 0's ``ring_rst_n`` 7.0 ps in both modes.

The bench on the routed top's netlist with the routed engine's netlist in all four places (``make
check-gatesim-netlists``) and the drop at the specified SRAM power (``make check-ir``, estimates) pass on this build.
``make check-pin-order`` passes (1,685 pins in the planned order, both levels match ``doc/pin_order.csv``), and
``make handoff`` wrote its 23 files in 2 min.

What is open
------------

- Top setup at SS, -15.1 ps on one top path, listed in ``signoff/pending``. No ECO on sign-off's own parasitics has
  run yet.
- Flat timing: six early boundary checks outside the engine's budgets.
- The top's ``signoff run --release`` was not run, since its sign-off fails.
