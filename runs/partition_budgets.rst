Partition budgets per corner
============================

Flat timing of release 1.0 (:doc:`release_1_0`) met setup and hold across the boundary, yet failed because the top used
more of the engine's earliest times than the budget table gave it:

.. code-block:: text

   flat: func SS group in_credit      u_engine3  early      -40.0     -72.5     -32.5  u_engine3/in_credit  MISS
   flat: func SS group eg_beats       u_engine3  early      -75.0    -104.5     -29.5  u_engine3/eg_data[197]  MISS
   flat: func FF group eg_beats       engine alone against the budget, setup 230.0 ps, hold -0.5 ps  MISS
   flat: shift SS         6510.3        0.0       27.2        0.0     4464      0    633    -54.5  FAIL

Diagnosis
---------

Every miss is an earliest time, and the worst ones sit at the near engines at SS. The top captures a near engine's egress
beats 104.5 ps after the engine's mean clock edge at SS, but only 48.7 ps after it at FF, because the top's clock tree and
its wires to the engine scale with the corner. The table had one earliest time a mode for every corner. Set to cover SS
(-120 ps), it would have asked the engine for 45 ps more hold at FF than the top needs there, on 259 outputs, and
the engine alone already stood 0.5 ps short of the old -75 ps at FF. The engine's own output delay scales like the top's,
so at SS it had 92.4 ps in hand against -75 ps.

Fix
---

The table (``flow/dcu_engine/budgets.tcl``) now gives each group and mode an earliest time at SS, TT and FF and one latest
time, all derived again from this build's flat figures: the SS figure less 15 ps, the FF figure less 10 ps, TT halfway,
and the latest figure plus 10% of the period, rounded outward to 5 ps. The specification's partition budgets section has
the table with the routed figures. Sign-off reads the engine's SDC once for each corner with ``SIGNOFF_CORNER`` set, and
flat timing sets ``ENGINE_BUDGET_CORNER``, so each picks its own column. The flow times SS and FF in one session and
takes the FF column, where the engine's own hold is shortest. ``signoff/dcu_engine.toml`` takes the largest earliest time
of the three.

The latest times fall by 10 to 150 ps for most groups, since the top uses less than the clean build's top did
(``eg_beats`` 480 to 390 ps, ``in_credit`` 380 to 230 ps), and rise where it uses more (``eg_credit`` 480 to 555 ps,
``core_rst_n`` 355 to 440 ps, ``scan_in`` 545 to 605 ps).

Results
-------

Flat timing on the release 1.0 layouts with the new table (``FLAT_DIR`` outside the build, commit ae4fb12):

.. code-block:: text

   flat: func   FF          228.2        0.0        6.4        0.0     4464      0      0     10.2  PASS
   flat: func   SS           12.0        0.0       27.2        0.0     4464      0      0     15.5  PASS
   flat: shift  FF         6703.1        0.0        6.4        0.0     4464      0      0     10.2  PASS
   flat: shift  SS         6510.3        0.0       27.2        0.0     4464      0      0     15.5  PASS

Every boundary check lies within its budget, by at least 10.2 ps at FF and 15.5 ps at SS, and the engine alone meets
every group at both corners. This is the same layout as before, so the margins are those that the rounding left.

``signoff run --only timing`` on the release engine with the new table passed 35 of 36 items. Hold in the functional mode
at FF missed by 1.9 ps at ``in_data[128]`` (40 endpoints, 34 ps in all), where flat timing read +3.4 ps for the same
group. Sign-off reads the port flops' hold about 5 ps below the flow's libraries at FF, so the engine's ECO now keeps the
ports 5 ps further from their budget while it repairs hold.

Engine rebuilt on the new table
-------------------------------

``make engine-final engine-views`` and ``make engine-signoff`` ran in a clean clone with an empty build folder, at commit
ae4fb12 with the ECO change of 0f96c84 (the clone took it before the ECO stage ran). The ECO route was killed once for
lack of memory while the top's ECO route and a gate-level build shared the machine, and ran again from the saved ECO
database, where it needed three attempts (DRT-1231 on four scan pins). The sign-off configuration and the table changed
once more afterwards (the ring inputs, below), and ``signoff run --only timing`` was run again on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 engine
     - Rebuilt engine
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup, func SS
     - +42.3 ps
     - +43.2 ps (``in_data[179]``)
   * - Hold, worst corner and mode
     - +4.4 ps
     - +10.0 ps (``eg_data[218]``, shift FF)
   * - Hold buffers (tree, route, ECO)
     - 1,388, 2,175, 339
     - 1,722, 2,112, 22
   * - Static drop, sign-off and ``make check-ir-engine``
     - 0.425%
     - 0.484% (limit 0.5%), at ``clkbuf_4_6_0_core_clk_regs``
   * - Power on the workload
     - 68.9 mW
     - 68.9 mW

The drop moved closer to its limit, to 3.39 mV of the 3.5 mV allowed, with the clock buffers placed anew. It is now the
engine's thinnest figure.

Flat timing of the rebuilt engine in the release 1.0 top, with the derived table, failed on one group:

.. code-block:: text

   flat: func SS group ring_in        u_engine2  early      115.0      98.0     -17.0  u_engine2/ring_in_valid  MISS
   flat: func FF group ring_in        u_engine2  early       55.0      51.2      -3.8  u_engine2/ring_in_valid  MISS

An engine's ``ring_in`` is driven by the ring output of the engine before it, so the top's figure there follows that
engine's own output delay, which the rebuild shortened. The ring inputs' earliest time was therefore put back to the
clean build's 35 ps at every corner (commit bde309c), which the engine alone meets with 29.1 ps at SS and 25.0 ps at
FF. With it, flat timing passes:

.. code-block:: text

   flat: func   FF          228.2        0.0        6.4        0.0     4464      0      0      5.8  PASS
   flat: func   SS           12.0        0.0       27.2        0.0     4464      0      0     12.5  PASS
   flat: shift  FF         6684.1        0.0        6.4        0.0     4464      0      0      5.8  PASS
   flat: shift  SS         6452.6        0.0       27.2        0.0     4464      0      0     11.9  PASS

Sign-off timing of the rebuilt engine with that table passes every item (setup +43.2 ps, hold +10.0 ps).

What was not run
----------------

The top has not been built on the rebuilt engine's views. The flat runs above put the rebuilt engine into the release 1.0
top, which was placed and repaired against the old engine's views, so its margins at FF (5.8 ps at ``eg_data[12]`` of
engine 0 in shift mode) are those of a mixed build. The TT column is halfway between SS and FF and is not timed flat. The
ring output and ring input budgets are not derived as one link budget between two engines, so a later engine build can
move the ring inputs' figure again.

Earliest times set again on the clean build at 2c74643
------------------------------------------------------

Flat timing of the clean build at 2c74643 (:doc:`signoff_2c74643`, ``build/checks/flat_timing/*_groups.txt``) found six
early boundary checks outside the table; the lowest flat figure of each group against its budget, over the four engines:

.. code-block:: text

   func  SS ring_rst_n     budget  90.0 flat  66.4 (u_engine0) margin -23.6
   func  SS ring_scan_in   budget  75.0 flat  73.0 (u_engine3) margin  -2.0
   func  FF ring_rst_n     budget  35.0 flat  28.0 (u_engine0) margin  -7.0
   func  FF in_credit      budget -45.0 flat -47.6 (u_engine3) margin  -2.6
   shift FF test           budget  95.0 flat  93.9 (u_engine3) margin  -1.1
   func  SS eg_credit      budget 160.0 flat 160.4 (u_engine0) margin   0.4
   func  SS test           budget 150.0 flat 150.2 (u_engine3) margin   0.2

Every earliest time that this build met by less than the table's margin (15 ps at SS, 10 ps at FF) was set again from
this build's lowest figure by the same rule, rounded outward to 5 ps, with TT halfway (commit 5b7aaf5); no earliest time
was raised and no latest time changed. The groups changed: ``ring_rst_n`` 90 / 60 / 35 to 50 / 30 / 15 ps in both
modes, ``ring_scan_in`` 75 / 55 / 35 to 55 / 40 / 25, ``scan_in`` to 75 / 50 / 30, ``test`` to 135 / 110 / 90 (func) and
135 / 105 / 80 (shift), ``core_rst_n`` to 80 / 55 / 35, ``eg_credit`` to 145 / 105 / 70 (func) and 145 / 105 / 65
(shift), ``in_credit`` (func) to -90 / -75 / -60, ``eg_beats`` (func) to -120 / -95 / -70, ``ring_out`` to
-35 / -25 / -15 and ``scan_out`` (func) to 20 / 15 / 15. The specification's table has the build's figures in a column
of their own.

Against the old table the engine alone had, at FF, 20.7 ps of hold on ``ring_rst_n``, 21.1 ps on ``scan_in[4]``,
26.7 ps on ``in_credit`` and 20.5 ps on the egress beats, so each lowered budget leaves it positive before its own hold
repair (0.7 ps on ``ring_rst_n``), which then repairs to its margin. Whether the engine and flat timing meet the new
table is measured by the next clean build.
