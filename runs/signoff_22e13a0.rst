Clean build at 22e13a0
======================

``make signoff`` ran in a fresh clone of the repository at 22e13a0 under the project's parent folder (so that sign-off
compares the lock), with ``build/`` a link to an empty folder on a new machine. The RTL and flow are those of db1fc70
(22e13a0 adds records and documents only). Nothing was stopped, restarted or changed by hand in this run.

.. code-block:: text

   pass  top-synth (85 s)
   pass  engine-build (2671 s)
   pass  engine-signoff (613 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass  top-build (14815 s)
   pass  x-reset (2 s)
   pass  x-reset-netlist (36 s)
   pass  slvt (3 s)
   pass  scan (215 s)
   pass  channels (1 s)
   pass  bus-plan (20 s)
   FAIL  flat-timing (351 s)
   pass  bus-plan-faults (45 s)
   FAIL  top-signoff (802 s) SIGNOFF FAIL dcu_top (not signed off): 26 passed; failed: slack, clocks, electrical

Engine
------

The engine's figures equal those of the builds at db1fc70, 5b7aaf5 and 7dcf0be (setup +36.7 ps, hold +11.3 ps, 68.965 mW,
cell area 4,029.4 um2, wire 1.9694e+05 um); its ECO route was clean in one attempt. ``signoff run
signoff/dcu_engine.toml --release`` on this build, beside the top's clock tree and global route::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top through detailed routing
----------------------------

The floorplan kept the frozen outline (strip at 58.2%, die 182.304 x 328.320 um), and the clock tree added 210 clock
gate copies, as at db1fc70. Global routing left no overflow, after sizing rounds of 582, 100 and 3 nets over the bar; the
three NOR2x1 drivers of ``engine_eg_credit[0]``, ``[1]`` and ``[3]`` stay (545.7 ps on ``engine_eg_credit[1]``, no
larger NOR2). Its judge read setup -47.7 ps at SS (``u_distributor/g_engine[2].bus_payload[92]``, within the stage's
-150 ps bound) and hold +10.0 ps at FF, against -20.0 ps and +10.1 ps from the same RTL and flow at db1fc70; the cause of
the difference was not read.

The worst path at global route runs from ``u_skid0/read_index[1]`` through the skid's select logic and a long wire to the
distributor (83.7 ps of wire at ``u_distributor/_1332_/A``, 251 ps slew) and on through the engine 2 queue's AND5 and
AO222 to the bus payload register (56.3 ps of wire at its ``D``).

Detailed routing took 1 h 35 min 40 s on fourteen threads (peak 23.9 GB) in 11 iterations (violations 22,335, 5,250,
4,333, 376, 48, 21, 19, 16, 16, 1, 0) and ended clean: 0 DRC markers, 0 antenna violations.

ECO and its route
-----------------

The TT clock slew session on the routed top read 10,348 pins, worst 82.2 ps (at a ring clock buffer's input), none over
60 ps at a register, and one net over the 50 ps bar: ``clknet_2_1_0_u_egress3/data_clk``, 59.3 ps at
``u_egress3/eg_data[0]``. The ECO split it, keeping five loads on the old buffer and moving five to
``clock_slew_split_0``. The ECO then read SS setup -44.5 ps (TNS -2,231 ps) and FF hold +0.6 ps on the routed extraction
and repaired them to +17.5 ps and +7.9 ps (7 buffers in 9 nets for slew, 13 buffers and 34 cells resized for setup, 5
hold buffers; RSZ-0062, the 30 ps margin not reached), with 101 nets changed and no marker to move.

The ECO route's first attempt stopped at its first iteration on DRT-1231 at
``u_distributor/g_engine[0].u_queue/stored0[212]$_DFF_P_/D`` (a net that the ECO did not touch, 9.2 um from the nearest
changed cell, with a preferred access point stored in the database). The second fell to 2,764 and 1,726 violations and
stopped on DRT-1231 at ``u_rsp1/data[220]$_DFF_P_/D``, one of the pins that stopped the db1fc70 build's second attempt.
The third routed clean in 56 min 18 s (2,764, 1,726, 1,701, 40, 11, 6, 6, 0; peak 23.9 GB): 0 DRC markers, 0 antenna
violations. A check that lists the pins of unchanged cells beside the ECO's changed cells (to clear them before the first
attempt) was tried on this database: the first stopping pin is not among them, so it was not added to the flow.

Top sign-off
------------

The finish stage's own extraction read SS setup -130.8 ps (TNS -30,292 ps) and FF hold +7.1 ps, where the ECO had read
+17.5 ps, and its TT clock slew session 185.5 ps at ``u_egress3/eg_data[0]/CLK``. Sign-off of the top fails on three
checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 84 s
         fail slew/func/SS: 4 pins over; worst u_scoreboard/g_copy[0].g_bank[1].u_sram/hold12852/Y 0.4023 ns (at most 0.32), u_distributor/place8346/A 0.3524 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 85 s
         fail setup/func/SS: -0.13076 ns (at least 0), u_skid0/read_index[1]$_SDFFE_PN0P_/QN to u_distributor/g_engine[3].bus_payload[162]$_DFF_P_/D; 978 of 21668 endpoints miss, by 30.29 ns in all
         fail hold/func/FF: -0.010187 ns (at least 0), scan_in[1] to u_egress3/eg_data[0]$_DFF_P_/SI; 1 of 21663 endpoints miss, by 0.01019 ns in all
         fail hold/shift/FF: -0.010187 ns (at least 0), scan_in[1] to u_egress3/eg_data[0]$_DFF_P_/SI; 1 of 21661 endpoints miss, by 0.01019 ns in all
   FAIL  clocks       11 of 16 items passed, 396 s
         fail port_skew/func/SS/core_clk: 0.084968 ns (at most 0.04444), u_egress3/eg_data[0]$_DFF_P_/CLK at 0.5271, mean 0.4421; 1 of 1612 port registers over
         fail slew/func/TT: 185.51 ps (at most 60), u_egress3/eg_data[0]$_DFF_P_/CLK; 1 of 10100 pins over

Every other check passed, DRC (792 s) and mutants among them::

   SIGNOFF FAIL dcu_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=24752 die_area_um2=59854 cell_area_um2=6027.8 wire_length_um=5.4902e+05 power_mw=328.92
   setup_slack_ns=-0.13076 hold_slack_ns=-0.010187 throughput_pct=100

The whole run's figures are in ``runs/signoff.csv``. Power (328.92 mW) and the drop rest on the register files'
typical-only views and are estimates.

Causes, read off the databases
------------------------------

Both misses come from nets that the ECO changed and its route laid far longer than the ECO's placement estimate:

- Setup: the ECO's repair put ``u_distributor/rebuffer10635`` (BUFx24) at the skid end, x = 14.1 um, driving a net whose
  two loads (``u_distributor/place8346`` and ``_1342_``) sit at x = 119 um. The ECO route laid 195.8 um of wire for that
  105 um span, 125 um of it on M2 and M3 (M2 69.4, M3 55.7, M4 22.8, M5 35.2, M6 12.7 um), so the BUFx2 at its end
  sees 0.352 ns of slew and takes 178.8 ps. The engine 3 queue's ``place7998`` (BUFx16f, 59 loads) net has 130 um of wire,
  96 um on M2 and M3, and its AO222 takes 190 ps. On the worst path the two stages at the ends of these nets take 369 ps.
- Clock: the split left ``u_egress3/eg_data[0]``, placed at x = 56.8 um, on ``clkbuf_2_1_0_u_egress3/data_clk`` at
  x = 132.4 um, and moved five registers beside the buffer instead. The ECO route laid that net again with 198.7 um of
  wire (M2 24.0, M3 55.0, M4 48.4, M5 40.5, M6 30.8 um; before the ECO 120.9 um, 114.2 um of it on M4 to M6), so the far register's clock
  slew is 185.5 ps and its clock 85 ps late, which also gives the port skew miss and the one hold miss at its scan input.

No extraction of the ECO route's result is read back by the flow before the finish stage, so the ECO does not see either.

Own checks
----------

Four-state reset on the RTL and the routed netlists, SLVT share (engine 17.1%, top 18.0%), scan shift of both levels,
channels (4 passed, the engine's utilization the listed miss at 47.2%) and the bus plan against the routed top (30
passed, 0 failed) pass. Flat timing fails, on the same setup miss and the hold miss at ``u_egress3/eg_data[0]``:

.. code-block:: text

   flat: mode   corner  setup WNS  setup TNS   hold WNS   hold TNS boundary   late  early    worst  verdict
   flat: func   FF          153.8        0.0      -10.2      -10.2     4464      0      6     -6.5  FAIL
   flat: func   SS         -130.8   -30285.0       25.1        0.0     4464      0      5     -8.9  FAIL
   flat: shift  FF         6696.9        0.0      -10.2      -10.2     4464      0      4     -5.3  FAIL
   flat: shift  SS         6516.6        0.0       25.1        0.0     4464      0      5     -8.9  FAIL

Early boundary checks outside the engine's budget (worst -8.9 ps at SS) are listed in the check's report.

Layout
------

.. image:: signoff_22e13a0_top.png
   :width: 180

Not run
-------

The gate-level bench on the routed netlists and the drop at the specified SRAM power (``check-ir``) were still running
or had not started when this record was written and the run was stopped, and the top's ``--release`` run, ``make handoff``
and ``make check-pin-order`` were not run, since the top does not pass sign-off.
