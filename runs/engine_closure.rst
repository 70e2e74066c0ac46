Engine closure pass
===================

The engine was built again from synthesis (``make engine-route``, ``make engine-final``, ``make engine-views``, six threads
for every OpenROAD stage) with five changes: port budgets derived from the routed top, hold and setup margins aimed at the
flat design, a shorter clock tree, scan chains ordered by clock gate, and a denser strap grid over the FIFO's register
files. The RTL, the outline (88.992 x 127.980 um) and the synthesized netlist (24,624 cells) did not change. The clean
build of :doc:`release_signoff` is the reference throughout, and its engine was also signed off again under the
specification's new limits, which add nothing to the register files' Liberty power.

Port budgets
------------

The engine's constraints gave every port 60% of the period outside, and flat timing of the clean build found 359 boundary
checks at SS where the top used more than that, up to 59.4 ps at ``u_engine2/eg_data[255]``. Each port group now has its
own budget, taken from the same flat run at the near and far engines with 10% of the period added to the latest time and
15 ps taken off the earliest (see the specification's partition budgets section). The table sits in
``flow/dcu_engine/budgets.tcl``, which both SDC files read, and ``signoff/dcu_engine.toml`` states it again.

Flat timing now reports each group's budget, flat figure and margin for every engine, and times the engine alone against
the same table. On the clean build with a copy of the table whose egress latest time was cut from 480 to 300 ps, it
failed as it should:

.. code-block:: text

   flat: func SS group eg_beats       u_engine1  late       300.0     383.0     -83.0  u_engine1/eg_data[58]  MISS
   flat: func SS group eg_beats       u_engine2  late       300.0     388.9     -88.9  u_engine2/eg_valid  MISS
   flat: FAIL func SS, setup, boundary budgets, group margins (eg_beats late in u_engine1, eg_beats late in u_engine2), engine alone outside its budget at in_beats, eg_beats

With the committed table, every group of the clean build keeps at least 15.6 ps at every engine, corner and mode, as the
derivation requires. The check still fails there, on the top's own setup (-74.5 ps) and hold (-4.9 ps), and because the
old engine misses its new budget: the input beats by 100.5 ps of setup at SS (five hold buffers on ``in_data[205]`` where
the earliest time is now 40 ps), the egress beats by up to 41.6 ps of hold at FF and the ring outputs by 20.4 ps.

Two of the groups needed more than a table. The routed top delivers ``scan_en`` 441 to 463 ps after the engine's mean
clock at SS, so its derived budget (555 ps) leaves too little of a ``core_clk`` period for the engine's own tree to every
flop. Both modes hold the test pins, which switch only at the shift clock, so the engine's flow now drops their setup at
every stage as the top's already did, and flat timing judges only their hold in the functional mode. The egress outputs
must now hold 75 ps after the mean clock at FF, while their latest time is 480 ps at SS. Every picosecond of FF hold that
repair added there cost two to three at SS, so repair holds the ports to their budget alone (which carries its own
15 ps), and the repair margin below applies inside the engine.

Clock tree
----------

The engine's insertion delay was set by its four large clock gates. The tree builder treats each gate as a macro sink,
so the gate of the reorder buffer's write rows reached its 271 flops through the macro tree (three buffers), the gate and
three levels of its own, and every other branch was padded to match: four delay buffers (105 ps at SS) led into the free
register tree. Splitting each large gate into ICGx4 copies over groups of at most 40 of its flops, each copy at the middle
of its group, took the padding away. The tree that feeds the gates then clusters them within 20 um, since its default of
67 um left nets of up to 60 um into the gates, routed on M2 and M3 as leaves, and at global route the egress flops came
41 ps late. The tree is legalized before repair and its 719 cells locked, so that the hold buffers cannot push it apart.

The other causes tried did not shorten the tree. Clock wires are routed 70% on M2 and M3 (the leaves) and the trunks on
M4 and M5, but estimating them at M2 and M3 raised the tree's estimate to 347 ps and put the port registers 41 ps off the
mean at global route, so the estimate stays at M5. BUFx16f and BUFx24 gave 319 ps against 318 ps with BUFx12, and moving
the gates to the middle of their flops gave 320 ps. Each of these was built on the clean build's placement and judged
after the tree:

.. list-table::
   :header-rows: 1

   * - Tree (clean build's placement, before repair)
     - ``core_clk`` SS mean (ps)
     - Spread (ps)
     - Delay buffers
   * - As built before
     - 318.1
     - 296.5 to 334.9
     - 12
   * - Clock wires estimated at M2 and M3
     - 346.8
     - 306.1 to 366.4
     - 14
   * - BUFx16f and BUFx24
     - 318.9
     - 294.4 to 332.0
     - 10
   * - Gates moved to the middle of their flops
     - 319.6
     - 291.4 to 356.1
     - 12
   * - Large gates split, 40 flops a copy, ICGx4
     - 267.5
     - 237.5 to 283.9
     - 4
   * - Same, gates clustered within 20 um (this build's placement)
     - 246.1
     - 230.1 to 259.3
     - 3

Scan order
----------

``flow/scripts/scan_stitch.tcl`` still cuts each domain into strips and sweeps them by location, and now keeps the flops
of each clock gate together within a chain, in the order of their mean place along the sweep. The chains change gate 2 to
4 times each, and 66 times in the chain over the FIFO's 64 row gates, and grow from 6.1 to 9.3 mm in all. Shift paths
whose two flops share a leaf went from 1,861 to 2,460 of 3,870. At the clean build's hold margin of 15 ps with BUFx2 alone,
the tree stage put hold buffers on 768 scan inputs (1,050 buffers) against the clean build's 1,508 (2,094). The engine
passes ``make check-scan`` with the same five chains (920, 921, 921, 921 and 192 flops).

Hold and setup margins
----------------------

The clean build's thinnest hold paths after extraction were the reorder buffer's register file inputs (+2.4 ps at FF),
which read 10 ps below their global-route estimate, and flat timing reads them 4 to 6 ps worse again. Scan paths between
flops of one leaf have 15 to 20 ps of hold at FF and hardly move. So the register files' clock pins get 10 ps more hold
uncertainty during repair, and the tree keeps its margin of 15 ps, since 20 ps put buffers on most of those scan paths
(5,342 hold buffers) and legalizing them cost 57 ps of setup. Routing repairs hold with 20 ps and setup with 30 ps on its
own parasitics, and the tree stage setup with 40 ps. Repair may use the kit's delay cells: with BUFx2 alone the hold
buffers of the egress outputs crowded the egress corner, and global routing after repair left 176 congested cells
between x = 0 and 14 um and y = 0 and 15 um.

Static IR drop
--------------

The drop was the same at all four FIFO register files, so it is set by each file's own M4 rails and the M5 straps above
them. The FIFO's files now have straps every 1.35 um and the reorder buffer's every 2.7 um as before. On the clean build's
placement, global routing with the new grid had no overflow, and ``scripts/ir_drop.tcl`` at the Liberty power moved the
worst FIFO file from 4.10 to 2.69 mV (VSS), leaving a clock buffer of the free tree at 3.41 mV (0.487%) the worst point.

Results
-------

@@RESULTS@@

What was not run
----------------

@@NOTRUN@@
