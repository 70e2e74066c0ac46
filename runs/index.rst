Runs
====

Each row is a run that decided something. Its record gives the tool's own lines, the diagnosis and the fix. Slack is at the
slow corner (SS) with 5% OCV, the uncertainties and a 10% derate on the SRAMs, whose views are typical only, so every figure
that includes them is an estimate. Placement runs use ideal clocks and estimated wires, so hold, overflow and DRC are not
measured there.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`trial_synthesis`
     - engine, top
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - engine 3,179 um2 of cells (24,624), top 3,976 um2 (22,650)
   * - :doc:`engine_place` (first)
     - engine
     - detailed placement
     - -40.5
     - -28,695
     - not run
     - not run
     - not run
     - 88.992 x 127.980 um
   * - :doc:`engine_place` (final)
     - engine
     - detailed placement
     - +122.2
     - 0
     - not run
     - not run
     - not run
     - 88.992 x 127.980 um, 52.0% utilization
   * - :doc:`top_place` (first)
     - top
     - detailed placement
     - -40.7
     - -71.9
     - not run
     - not run
     - not run
     - 182.304 x 328.320 um
   * - :doc:`top_place` (final)
     - top
     - detailed placement
     - +2.7
     - 0
     - not run
     - not run
     - not run
     - 182.304 x 328.320 um, 48.6% of the strip's rows
   * - :doc:`bench_rtl`
     - top
     - testbench and mutants on the RTL
     -
     -
     -
     -
     -
     -
   * - :doc:`own_checks`
     - both
     - placement
     - +5.4 (flat, func SS)
     - 0
     - not judged
     - not run
     - not run
     -
   * - :doc:`engine_cts`, :doc:`engine_route`, :doc:`engine_finish`
     - engine
     - routed, GDS
     - +39.5
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 5,953 um2 of cells
   * - :doc:`engine_signoff`
     - engine
     - whole sign-off (FAIL: gatesim, ir, record)
     - +55.2
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 11,389 um2 die
   * - :doc:`engine_ir_grid`
     - engine
     - global route (stopped at 33 congested cells)
     - -18.6 (global route)
     - not judged
     - not judged
     - 33 cells
     - not run
     - register file grid at 0.9 um
   * - :doc:`engine_route` (second pass), :doc:`engine_signoff` (second layout and its third run)
     - engine
     - whole sign-off (OPEN: ir, slack, electrical)
     - -3.0
     - -3.0
     - +6.7 (FF)
     - 0
     - 0
     - 3,901 um2 of cells, 55.9% utilization
   * - :doc:`top_route`
     - top
     - global route, detailed routing started
     - -59.9 (global route)
     - -511.9
     - -24.7 (FF, global route)
     - 0
     - not run
     - 182.304 x 328.320 um
   * - :doc:`top_route` (detailed routing and finish)
     - top
     - routed, GDS
     - -64.9 (flow extraction)
     - -1,923.2
     - -22.7 (FF)
     - 0
     - 0 router markers
     - 6,084 um2 of cells, 35,187 cells
   * - :doc:`top_signoff`
     - top
     - whole sign-off (OPEN: ir, slack, clocks, electrical, levels)
     - -72.1
     - -2,036
     - -22.7 (FF)
     - 0
     - 0 judged markers
     - 59,854 um2 die
   * - :doc:`own_checks_routed`
     - both
     - routed engine and top
     - -57.0 (flat, func SS)
     - -1,755.3
     - -22.7 (flat, FF)
     - 0
     - 0
     -
   * - :doc:`engine_eco`
     - engine (earlier layout)
     - ECO, whole sign-off without ``--record`` (FAIL: two pending rows to remove, record; open: ir); not kept
     - +37.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,901 um2 of cells
   * - :doc:`top_eco`
     - top
     - ECO to legalization, not routed
     - +5.3 (estimate)
     - 0 (estimate)
     - +5.1 (FF, estimate)
     - not run
     - not run
     - 177 buffers, 79 hold buffers, 154 cells resized
   * - :doc:`release_signoff`
     - engine
     - ``make signoff`` from a clean checkout, whole sign-off (OPEN: ir)
     - +15.8
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 3,900 um2 of cells, 55.9% utilization
   * - :doc:`release_signoff`
     - top
     - ``make signoff`` from a clean checkout, whole sign-off (OPEN: ir, slack, clocks, electrical, levels)
     - -74.5
     - -4,164
     - -4.9 (FF)
     - 0
     - 0 judged markers
     - 6,122 um2 of cells, 35,625 cells
   * - :doc:`ir_new_limits`
     - engine, top
     - routed, drop only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - engine drop 0.586%, top 3.97%
   * - :doc:`top_band`
     - top
     - global route (new RTL, clean build's engine views)
     - -61.0
     - -183.5
     - -0.4 (FF)
     - 0
     - not run
     - 35,071 cells after the clock tree, 6,838 hold cells
   * - :doc:`engine_closure`
     - engine
     - rebuilt from synthesis with derived port budgets, split clock gates and the denser FIFO grid, whole sign-off
       (FAIL: hold, slew, stale drop row)
     - +44.9
     - 0
     - -3.0 (shift SS), -2.1 (FF)
     - 0
     - 0
     - 3,982 um2 of cells, 56.6% utilization
   * - :doc:`engine_eco_stage`
     - engine
     - post-route ECO as a stage on the closure build: hold, slew, routing of the changed nets, finish; sign-off's slack,
       electrical and clocks checks (pass, three rows removed)
     - +46.7
     - 0
     - +3.5 (shift SS), +4.2 (FF outputs)
     - not reported (incremental)
     - 0 router markers
     - 6,135 um2 design area, 324 cells added
   * - :doc:`top_slew`
     - top
     - global routing stage with the corrected estimate, from the clean build's tree; stopped at its hold bar
     - -93.0 (estimate)
     - -19,954 (estimate)
     - -67.3 (FF, estimate)
     - 0
     - not run
     - 864 slew buffers, 643 hold buffers, 73 slew pins left
   * - :doc:`top_bus_layers`
     - top
     - global route trials of blockages and M7 keep-outs, first route only
     - -193.5 to -183.1 (estimate, before repair)
     - -28,100 to -6,929 (estimate)
     - not judged
     - 36 and 567 with the engines' bands closed, 0 otherwise
     - not run
     -
   * - :doc:`top_eco_stage`
     - top
     - ECO stage on the clean build's routed top, to legalization
     - -12.2 (estimate)
     - -16.1 (estimate)
     - +5.1 (FF, estimate)
     - not run
     - not run
     - 261 buffers, 25 hold buffers, 342 cells resized
   * - :doc:`top_ir`
     - top
     - power and drop on a copy of the routed top with the new bumps and mesh
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - drop VDD 2.42%, VSS 2.24% at 325.4 mW
   * - :doc:`top_tree`
     - top
     - first global route, before repair (closed engine's views, gates split, branches levelled)
     - -248.7 (SS)
     - -27,656.8
     - -43.5 (FF)
     - 0
     - not run
     - 1,006 hold cells at the tree, 196 clock gate copies
   * - :doc:`top_groute`
     - top
     - global route after repair (engines routed as pads, M2 to M6 held back 10%)
     - +3.3 (SS; -105.0 before repair)
     - 0.0
     - +5.3 (FF)
     - 0 (8 iterations)
     - not run
     - 62 slew, 14 setup and 103 hold buffers at global route
   * - :doc:`top_groute` (detailed route)
     - top
     - detailed route of the global route above
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers, 0 antenna violations
     - 3 h 12 min on 14 threads
   * - :doc:`engine_rebuild`
     - engine, top
     - engine to whole sign-off (SIGNOFF PASS) on fourteen routing threads; top to global routing
     - engine +42.3 (sign-off); top +10.0 after repair at global route
     - 0.0
     - engine +4.4 (sign-off); top +6.3 at FF after repair
     - 0 at global route
     - engine 0 (ECO route clean on its second attempt)
     - engine 11,389 um2 of die
   * - :doc:`release_1_0`
     - engine, top
     - ``make signoff`` from a clean checkout, release 1.0 (b75ef06): engine SIGNOFF PASS, top SIGNOFF OPEN on four slew pins
     - engine +42.3, top +12.0 (sign-off)
     - 0.0
     - engine +4.4, top +6.4 (sign-off, FF)
     - 0
     - 0 markers after both levels' ECO routes; sign-off DRC passes
     - top 59,854 um2 of die, 5,657 um2 of cells
   * - :doc:`gatesim_netlists`
     - top with four engines
     - bench on the release 1.0 build's routed netlists (b75ef06): latency 19 cycles on every engine, 2000 lines per 1,000
       cycles, credits test passes
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - :doc:`partition_budgets`
     - engine, flat
     - engine rebuilt from synthesis on per-corner port budgets (bde309c table), SIGNOFF PASS; flat timing with the release
       1.0 top passes at SS and FF in both modes
     - engine +43.2 (sign-off); flat +12.0
     - 0.0
     - engine +10.0 (sign-off); flat +6.4 (FF)
     - 0
     - 0 markers after the engine's ECO route
     - engine 4,012 um2 of cells
   * - :doc:`top_slew_margin`
     - top
     - ECO, ECO route, finish and sign-off again on the release 1.0 routed top, drivers sized at 70% of the slew limit:
       SIGNOFF OPEN on one slew pin (0.322 ns, an engine output's net)
     - +12.0 (sign-off)
     - 0.0
     - +6.5 (sign-off, FF)
     - 0
     - 0 markers after the ECO route
     - top 5,662 um2 of cells
   * - :doc:`signoff_deef0c6`
     - engine, top
     - ``make signoff`` from a clean checkout at deef0c6, stopped in the top's ECO route (not converging, 120
       violations): engine SIGNOFF PASS, also with ``--release`` (29 passed); top not signed off
     - engine +43.2 (sign-off); top +21.2 (ECO, extracted)
     - 0.0
     - engine +10.0; top +6.4 (ECO, FF)
     - 0
     - engine 0 markers; top 120 violations left when stopped
     - engine 4,012 um2 of cells
   * - :doc:`engine_output_drive`
     - engine, top re-timed
     - engine with BUFx4 output buffers, from synthesis at four threads: SIGNOFF PASS; the re-run top timed with its
       views has no slew pin over (worst 288.8 ps)
     - engine +40.2 (sign-off)
     - 0.0
     - engine +10.3 (sign-off)
     - 0
     - 0 markers after the engine's ECO route
     - engine 4,021 um2 of cells
   * - :doc:`eco_route_stall`
     - top
     - re-run of the stalled ECO route's third attempt to its second iteration, with a DRC report per iteration, and a
       global route of the same build: the markers are shorts of re-laid far-engine bus bits on M7 and M6 at the near
       engines' south edge; their drivers are now sized at global routing
     - not timed
     - not timed
     - not timed
     - not read
     - 1,802 violations after iteration 1, 178 of them on M6 to M7
     - not read
   * - :doc:`signoff_2c74643`
     - engine, top
     - ``make signoff`` from a clean checkout at 2c74643 (started at beb997d, top rebuilt from global routing): engine
       SIGNOFF PASS, also with ``--release`` (29 passed); top SIGNOFF FAIL on setup alone once the slew row is removed
       (-15.1 ps, 2 endpoints, listed); flat timing fails on that path and six early budget checks
     - engine +40.2; top -15.1 (sign-off)
     - top -15.5
     - engine +10.3; top +5.6 (sign-off, FF)
     - 0
     - 0 markers at both levels
     - engine 4,021 um2, top 5,652 um2 of cells
   * - :doc:`top_eco_estimate`
     - top
     - the clean build at 2c74643's ECO session loaded again on its databases: the ECO read +39.0 ps on the path that
       sign-off read at -15.1 ps, as a new buffer's net had no wire; with a placement estimate under the extraction it
       reads +10.1 ps, and a 30 ps setup margin repairs 20 endpoints (commit 5b7aaf5)
     - +39.0 (ECO's view), +10.1 (estimated), +30.3 (margin 30)
     - 0
     - +5.8 (FF)
     - not read
     - not run
     - 65 nets changed
   * - :doc:`signoff_5b7aaf5`
     - engine, top
     - ``make signoff`` from a clean checkout, started at 5b7aaf5 and resumed at 276e043 (top from its ECO) after the
       ECO stopped with GRT-0703: engine SIGNOFF PASS, also with ``--release`` (29 passed); top SIGNOFF FAIL on clock
       slew at TT alone (6 pins, 90.7 ps); setup met; flat timing and the bus plan pass
     - engine +36.7; top +22.2 (sign-off)
     - 0
     - engine +11.3; top +5.8 (sign-off, FF)
     - 0
     - 0 markers at both levels
     - engine 4,029 um2, top 5,657 um2 of cells
   * - :doc:`signoff_7dcf0be`
     - engine, top
     - ``make signoff`` from a clean checkout at 7dcf0be: engine SIGNOFF PASS, also with ``--release`` (29 passed);
       the top's detailed route held one to three markers from its 19th iteration on and gave no routed top
     - engine +36.7 (sign-off); top +8.4 (global-route judge)
     - 0
     - engine +11.3 (sign-off); top +10.0 (global-route judge, FF)
     - 0 (top, global route)
     - engine 0; top 1 short on M4 from the 41st to at least the 53rd iteration
     - engine 4,029 um2 of cells
   * - :doc:`signoff_5401a8d`
     - engine, top
     - ``make signoff`` from a clean checkout at 5401a8d, the top's ECO and after at 3ce5c18: engine SIGNOFF PASS,
       also with ``--release`` (29 passed); the top's route and ECO route kept one M3 spacing marker against VSS by
       the south edge and gave no routed top
     - engine +36.7 (sign-off); top +32.2 (ECO estimate)
     - 0
     - engine +11.3 (sign-off); top +5.8 (ECO estimate, FF)
     - 0 (top, global route)
     - engine 0; top 1 (M3 spacing, ``u_rsp0/_0165_`` to VSS)
     - engine 4,029 um2 of cells
   * - :doc:`signoff_db1fc70`
     - engine, top
     - ``make signoff`` from a clean checkout at db1fc70 (seven skid entries, frozen top outline): engine SIGNOFF
       PASS, also with ``--release`` (29 passed); the top's route left one M4 marker by a scoreboard register file, and
       its ECO route was in its third attempt after two DRT-1231 stops when the run was stopped, so no routed top
     - engine +36.7 (sign-off); top +2.3 (ECO estimate)
     - 0
     - engine +11.3 (sign-off); top +6.7 (ECO estimate, FF)
     - 0 (top, global route)
     - engine 0; top 1 (M4 end-of-line keep-out, ``u_scoreboard/g_copy[0].read_data[31]``)
     - engine 4,029 um2 of cells; top 24,752 cells after synthesis, strip at 58.2%
   * - :doc:`signoff_22e13a0`
     - engine, top
     - ``make signoff`` from a clean checkout at 22e13a0 (RTL and flow of db1fc70): engine SIGNOFF PASS, also with
       ``--release`` (29 passed); top routed clean (ECO route clean at its third attempt after two DRT-1231 stops),
       SIGNOFF FAIL on slack, clocks and electrical, from two ECO-changed nets and one split clock net routed long
     - engine +36.7 (sign-off); top -130.8 (sign-off), -47.7 at global route, +17.5 (ECO estimate)
     - top -30,291.9 (sign-off, 978 endpoints)
     - engine +11.3 (sign-off); top -10.2 (sign-off, FF, ``scan_in[1]`` to ``u_egress3/eg_data[0]``)
     - 0 (top, global route)
     - 0 at both levels (sign-off)
     - engine 4,029 um2 of cells; top 6,027.8 um2 of cells, wire 549,021 um
   * - :doc:`top_eco_rework`
     - top
     - the top's ECO reworked and run again on the 22e13a0 build's routed database: at 99edc6a SIGNOFF FAIL on slack
       and electrical (clocks and hold now met); at 148a9dd the ECO route held 6 markers at two M7 guides over a
       supply strap (stopped); at b60f750 the ECO read +0.7 ps, its route not ended when recorded
     - top -81.4 (sign-off, 99edc6a), +0.7 (ECO estimate, b60f750)
     - top -6,378 (sign-off, 345 endpoints, 99edc6a)
     - top +8.1 (sign-off, FF, 99edc6a)
     - 0 (the 22e13a0 global route)
     - 0 (99edc6a, sign-off); 6 markers at the stop (148a9dd)
     - top 6,027.6 um2 of cells, wire 548,641 um (99edc6a)
   * - :doc:`signoff_9fb3497`
     - engine, top
     - ``make signoff`` from a clean checkout at 9fb3497 (RTL of db1fc70, top ECO of b60f750): engine SIGNOFF PASS, also
       with ``--release`` (29 passed); top routed clean (ECO route clean at its second attempt after one DRT-1231 stop),
       SIGNOFF FAIL on slack alone (32 endpoints, worst at the engine 3 queue); clocks, slew and hold met
     - engine +36.7 (sign-off); top -15.4 (sign-off), +5.1 at global route (register paths), -4.2 as routed, +17.6
       (ECO estimate)
     - top -222.1 (sign-off, 32 endpoints)
     - engine +11.3 (sign-off); top +8.1 (sign-off, FF)
     - 0 (top, global route)
     - 0 at both levels (sign-off); 1 marker handed from the top's detailed route to its ECO route
     - engine 4,029 um2 of cells; top 6,014.5 um2 of cells, wire 547,851 um
