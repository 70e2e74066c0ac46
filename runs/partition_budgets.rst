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

ENGINE_REBUILD_RESULTS
