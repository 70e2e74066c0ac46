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

The other causes tried did not shorten the tree. In the clean build 84% of the clock wire lies on M2 and M3, because the
leaf nets are routed as signals, but estimating clock wires at M2 and M3 raised the tree's estimate to 347 ps and put the
port registers 41 ps off the mean at global route, against 12 ps at M5, so the estimate stays at M5. BUFx16f and BUFx24 gave 319 ps against 318 ps with BUFx12, and moving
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
the tree stage put hold buffers on 768 scan inputs (1,050 buffers) against the clean build's 1,508 (2,094). The routed
engine passes ``make check-scan`` (``SCAN_DATABASE=build/dcu_engine/final.odb``, no top) with the same five chains of 920,
921, 921, 921 and 192 flops.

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

The whole sign-off of the routed engine (``make engine-signoff``, with ``--record``) took 30 min 34 s and gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 655 s
         fail slew/func/FF: 13 pins over; worst u_decoder/place2235/A 0.3234 ns (at most 0.32), u_decoder/_19081_/A1 0.3229 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 660 s
         fail output_hold/func/FF: -0.00208 ns (at least 0), eg_data[252]$_DFF_P_/QN to eg_data[252]; 8 of 274 endpoints miss, by 0.007917 ns in all
         fail hold/shift/SS: -0.003041 ns (at least 0), in_data[209] to in_data_q[209]$_DFF_P_/D; 87 of 8723 endpoints miss, by 0.1581 ns in all
   FAIL  ir           2 of 3 items passed, 1422 s
         fail pending/*: nothing fails under the pending row dcu_engine:ir: remove the row
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  mutants      2 of 2 items passed, 1824 s
   SIGNOFF FAIL dcu_engine (not signed off): 24 passed; failed: ir, slack, electrical

The drop now passes (0.423% on VDD at a clock buffer of the free tree, 0.38% at the FIFO's files), so its pending row
went, and the three new misses stand in ``signoff/pending``. The egress outputs miss hold at FF by 2.1 ps because repair
held the ports to their budget exactly, and extraction took 2 ps. The input beats miss hold in shift mode by 3.0 ps
because the shift budget lets them arrive at 30 ps where the functional one gives 40 ps, and the flow repairs against the
functional constraints alone. Both want the ports repaired to the earlier of the two modes' times with a few picoseconds
left. The slew misses are 3 ps over, at FF only. With the rows updated, ``signoff run signoff/dcu_engine.toml --only
slack,electrical,ir`` gave OPEN on slack and electrical and PASS on the drop. Setup, equivalence with the split clock gates, the clocks' port skew, the
port budgets in the SDC, LVS, DRC on sign-off's sample and the bench on both netlists pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build (:doc:`release_signoff`)
     - This pass
   * - ``core_clk`` insertion delay, SS (mean, spread)
     - 288.9 ps, 258.8 to 312.4 ps
     - 225.3 ps, 208.6 to 240.4 ps
   * - ``core_clk`` insertion delay, FF
     - 170.2 ps, 153.1 to 191.0 ps
     - 133.9 ps, 120.7 to 145.4 ps
   * - ``ring_clk`` insertion delay, SS
     - 76.1 ps, 74.4 to 77.7 ps
     - 77.8 ps, 75.4 to 80.8 ps
   * - ``ring_clk`` insertion delay, FF
     - 44.7 ps, 42.7 to 46.4 ps
     - 46.2 ps, 43.7 to 49.1 ps
   * - Clock skew, port registers off the mean (sign-off)
     - 53.5 ps, 30.0 ps
     - 31.9 ps, 10.4 ps
   * - Hold cells, all and on scan paths
     - 4,094 BUFx2, 2,154 (on 1,551 scan inputs)
     - 3,563 HB4xp67, 2,888 (on 2,856 scan inputs)
   * - Setup WNS, func SS (sign-off)
     - +15.8 ps
     - +44.9 ps at ``eg_data[255]``, +49.7 ps between registers
   * - Hold WNS, FF (sign-off)
     - +2.4 ps
     - -2.1 ps at the egress outputs, +9.2 ps otherwise (``in_data[209]``)
   * - Hold WNS, shift SS (sign-off)
     - +27.3 ps
     - -3.0 ps at ``in_data[209]``
   * - Static drop (sign-off)
     - 0.773% with the register files' added power, 0.586% without it
     - 0.423% (VDD), 0.420% (VSS)
   * - Slew pins over 0.32 ns
     - none
     - 13 at FF
   * - Cells placed, utilization
     - 29,277, 55.9%
     - 28,816, 56.6%
   * - Signal wire, power on the workload (TT)
     - 201,721 um, 68.7 mW without the added register file power
     - 195,435 um, 68.8 mW

The insertion delays are the finish stage's extracted figures at the registers. Hold cells are counted in the final
database, a scan path's being those between a flop's output and the next flop's scan input. Delay cells stand for two to
three BUFx2 each, so the totals are not alike. The tree stage left 748 scan inputs with hold cells, and routing's 20 ps
margin then put them on 1,670 of the 2,460 shift paths within one leaf, whose hold lay between 15 and 20 ps. The engine's
sign-off at the new limits was run on the clean build's engine with ``--only power,ir`` (0.586% on VSS, 0.555% on VDD).

Five builds of the tree and routing stages came before this one, each stopped on what its own reports showed:

.. list-table::
   :header-rows: 1

   * - Build
     - Stopped at
     - Reason
   * - Hold margin 20 ps at the tree, BUFx2
     - global route
     - 5,342 hold buffers, 57 ps of setup lost in legalization, -360 ps at the egress outputs
   * - Margin 15 ps, gates fed from 67 um clusters
     - global route
     - egress flops 41 ps late, -366 ps at the egress outputs
   * - Gates clustered within 20 um, tree locked, BUFx2
     - global route after repair
     - 176 congested cells in the egress corner (FLW-0042)
   * - Delay cells, ports repaired with the margin
     - detailed routing
     - -24 ps of setup at the egress outputs at global route
   * - Ports repaired to their budget alone (kept)
     - routed, 0 DRC markers
     -

Detailed routing took 1 h 42 min on six threads (11.7 GB), with 8,870, 1,264, 853, 59, 6, 6 and 0 violations by
iteration, and the finish stage extracted +37.8 ps of setup at SS and +2.1 ps of hold at FF.

The engine's own checks on this build pass: the flow's damaged-input cases (11 of 11), the floorplan and scan targets on
the placed engine (7 of 7), the early sign-off of the placed engine (placement, constrained, exceptions and sdc), the SLVT
share (17.3%) and ``make check-ir-engine`` at the specified register-file power (0.423%, at the same clock buffer). The
views were written with ``make engine-views`` in 214 s.

What was not run
----------------

The top was not built on the new engine, so neither flat timing of the new engine nor the top's sign-off and levels
check has run with it. The top's tree was balanced to the old insertion delay and must be built again. Flat timing ran on
the clean build only. DRC covered sign-off's 36 of the engine's 117 windows. The three misses above have no fix in this
pass.
