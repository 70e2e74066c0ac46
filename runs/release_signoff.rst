Clean build and sign-off
========================

``make signoff`` was run in a fresh clone of the repository at commit dafed39, with ``build/`` empty. It synthesized
both levels, took the engine to GDS and its views, signed the engine off, took the top to GDS with the engine's views and
GDS, signed the top off, and ran the own checks. Steps without a dependency ran side by side (the top's synthesis beside
the engine's build, the engine's sign-off beside the top's build, the own checks beside the top's sign-off). Other runs
shared the machine during the engine's routing.

While the top was being built, the clone was moved forward to commit a012217 before the engine's second sign-off, and to
f2fc5e4 before the top's sign-off. The tool scripts that the build steps read did not change between these commits, and
the make files changed only in thread counts and an ECO target that no step used: the top's clock tree and global routing now name the fourteen threads they
ran on here, and the top's sign-off takes twelve. So every database, netlist and view comes from the flow as committed
at dafed39. The later commits brought the sign-off configuration and the checks that ran after them: the engine's two
pending rows removed, the second bench of design rules, the testbench's exact CRC error count, flat timing counted from the top's own registers, and the top's
misses in ``signoff/pending``. For the last, the script was held after the top's finish stage until the rows matched
the finish stage's extraction, and then let go on. That extraction's slew count (491 pins at SS) came within 15 pins of
sign-off's, its port registers stayed within the bar as at sign-off, and a short STA session outside the flow found the
one clock pin over 60 ps at TT that sign-off found.

Engine
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (Yosys through ORFS)
     - about 3 min
     -
   * - Floorplan to detailed placement, with scan
     - 7 min
     - 0.8 GB
   * - Clock tree
     - 4 min 28 s
     - 1.0 GB
   * - Global and detailed routing (six threads, machine shared)
     - 1 h 33 min
     - 11.0 GB
   * - Finish and the three views
     - 5 min 38 s
     - 1.7 GB

The engine built this way differs from the one routed in stages before (3,900.3 um2 of cells against 3,900.6, 201,721 um
of wire against 201,559), and it has neither of that layout's two misses. Its first sign-off gave SIGNOFF FAIL because
``signoff/pending`` still listed them (``nothing fails under the pending row``). With the rows removed the run gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        36 of 36 items passed, 238 s
   OPEN  ir           0 of 2 items passed, 740 s
         fail drop/VDD: 0.73357 % (at most 0.5), 5.14 mV at u_in_fifo/g_bank[3].u_sram/g_64.u_macro (83.938, 57.12)
         fail drop/VSS: 0.77343 % (at most 0.5), 5.41 mV at u_in_fifo/g_bank[3].u_sram/g_64.u_macro (83.938, 57.12)
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1141 s
   SIGNOFF OPEN dcu_engine (not signed off): 25 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func SS
     - +15.8 ps
   * - Hold WNS, FF
     - +2.4 ps
   * - Port registers off the mean, clock skew, clock slew
     - 30.0 ps, 53.5 ps, 29.8 ps
   * - Static drop (VSS, VDD)
     - 0.773%, 0.734% (listed)
   * - Power on the workload (TT)
     - 88.7 mW, of which 69.8 mW in the register files (estimate)
   * - Cells placed, utilization
     - 29,277, 55.9%
   * - Signal wire, vias
     - 201,721 um, 304,135
   * - Mutants
     - 27 of 30, 18 of 20 in control

DRC ran on 36 of the die's 117 windows, signoff's sample.

Top
---

.. image:: release_top.png
   :width: 180
   :alt: The clean build's routed top, four engines over the strip, M7 wires blended in

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis, beside the engine's build
     - 2 min 55 s
     -
   * - Engine views, floorplan to detailed placement, with scan
     - 10 min
     - 0.9 GB
   * - Clock tree (fourteen threads)
     - 22 min 33 s
     - 1.3 GB
   * - Global routing and repair (fourteen threads)
     - 29 min 42 s
     - 1.9 GB
   * - Detailed routing (fourteen threads)
     - 1 h 28 min 52 s
     - 20.9 GB
   * - Finish and GDS
     - 2 min 51 s
     - 2.1 GB

The clock tree and global routing took fourteen threads because make passed the route target's thread count to the
stages it needed. The flow now sets that count for those stages explicitly, so a build stage by stage repeats this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (estimate)
     - Finish stage (extracted)
   * - Setup WNS, SS
     - -81.3 ps (registers alone -22.1 ps)
     - -82.8 ps
   * - Hold WNS, FF
     - -4.7 ps
     - -4.9 ps
   * - Slew pins over 0.32 ns, SS
     - not reported
     - 491
   * - Port registers off the mean, ``core_clk`` SS
     - 26.0 ps after the tree
     - 42.3 ps (bar 44.4 ps)
   * - Signal wire, vias
     -
     - 555,372 um (150,497 um on M7), 428,034
   * - Detailed routing
     -
     - 0 DRC markers, 0 antenna violations

The worst setup paths are again the tag digit registers (``u_rsp0/lookup_upper[11]``, -82.8 ps).

The top's sign-off ran on twelve threads in 32 min 26 s:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 197 s
         fail slew/func/SS: 476 pins over; worst u_distributor/_2116_/Y 0.5387 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 201 s
         fail setup/func/SS: -0.074544 ns (at least 0), rsp0_tag[6] to u_rsp0/lookup_upper[11]$_SDFF_PN0_/D; 248 of 19202 endpoints miss, by 4.164 ns in all
         fail hold/func/FF: -0.004854 ns (at least 0), u_distributor/g_engine[1].u_queue/stored0[181]$_DFF_P_/QN to u_distributor/g_engine[1].bus_payload[181]$_DFF_P_/D; 17 of 19197 endpoints miss, by 0.02768 ns in all
   OPEN  ir           0 of 2 items passed, 747 s
         fail drop/VDD: 3.9711 % (at most 2.5), 27.8 mV at u_engine1 (44.356, 261.067)
         fail drop/VSS: 3.4931 % (at most 2.5), 24.5 mV at u_engine2 (137.972, 260.715)
   OPEN  clocks       14 of 16 items passed, 990 s
         fail slew/func/TT: 70.291 ps (at most 60), u_reset/engine_ring_rst_n[1]$_DFF_P_/CLK; 1 of 8973 pins over
   PASS  drc          3 of 3 items passed, 1934 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN dcu_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout (:doc:`top_signoff`)
     - Clean build
   * - Setup WNS, func SS
     - -72.1 ps, 103 endpoints, -2.036 ns
     - -74.5 ps, 248 endpoints, -4.164 ns
   * - Setup WNS, func TT and FF
     - +83.0 ps, +160.6 ps
     - +58.1 ps, +134.7 ps
   * - Hold WNS, FF
     - -22.7 ps, 52 endpoints
     - -4.9 ps, 17 endpoints
   * - Slew pins over 0.32 ns, SS, TT, FF
     - 522, 104, 68
     - 476, 113, 90
   * - Port registers off the mean, clock slew
     - 60.0 ps (one over 44.4 ps), 76.8 ps
     - within the bar, 70.3 ps
   * - Static drop, VDD and VSS
     - 3.97%, 3.49%
     - 3.97%, 3.49%
   * - Cells placed, cell area
     - 35,187, 6,083.9 um2
     - 35,625, 6,121.9 um2
   * - Signal wire, vias
     - 549,811 um, 419,659
     - 555,373 um, 428,034
   * - Power on the workload (TT)
     - 417.2 mW
     - 417.4 mW, of which 391.6 mW in the engines and register files (estimate)

Placement, grid, crossings, equivalence, the testbench on RTL and on the routed netlist (gatesim, 20 of 20, latency 18
cycles for every engine and 2,000 lines per 1,000 cycles), coverage, mutants (30 of 30, 18 of 20 in control), routing,
LVS and DRC pass. DRC ran on 126 of the die's 627 windows, signoff's sample, with 94,503 markers in 17 rules that stock
blocks break too, which it does not judge. The levels item is open because the engine's own run is OPEN.

The setup misses are the tag digit registers, as before. Hold now misses at the distributor's bus registers for engine 1
(-4.9 ps, 17 endpoints). One ring-clock register's clock pin has 70.3 ps of slew at TT.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, RTL and both routed netlists
     - pass, 337 samples with no unknown control output
   * - SLVT share
     - pass, engine 17.1%, top 14.4%
   * - Scan shift through every chain
     - pass, five chains of the engine and 25 of the top with its four engines, 65 of 65 bits right in each
   * - Channels, outline and the engine's utilization
     - pass, 2.136 um and 4.320 um, die 1:1.8009, 52.0%
   * - Bus plan against the routed top
     - FAIL, 19 of 30 items pass (listed)
   * - Flat timing, both modes at SS and FF
     - FAIL, setup -74.5 ps at SS and hold -4.9 ps at FF as at sign-off, 359 boundary checks at SS outside the engine's
       budget, worst -59.4 ps (listed)
   * - Static drop at the specified register-file power
     - pass, engine VSS 0.471% (limit 0.5%), top VDD 1.723% (limit 2.5%), at the logic power of each level's sign-off run

Flat timing now counts the top's port delays from the top's own registers, as sign-off does (mean 430.9 ps at SS over
8,763 registers, against 403.7 ps over every register, the engines' included), and its setup and hold figures equal
sign-off's. The boundary checks compare the engines' outputs in the flat design with the times that the engine's own
constraints assumed. At 359 of them at SS the top needs an output later than the engine promises, by up to 59.4 ps
(``u_engine2/eg_data[255]``). Flat hold at FF also misses inside two engines, at the reorder buffer's register files
(``u_engine2/u_rob/g_bank[2]``, -2.8 ps, and ``u_engine1``, -2.5 ps), where the engine's own sign-off has +2.4 ps.

The bus plan fails as on the earlier layout. The far engines' buses turn on M2 to M6 up to 1.9 um inside the near engines'
north edges, and the strip buses use M7 near their pins.

Summary of the run
------------------

.. code-block:: text

   pass  top-synth (175 s)
   pass  engine-build (6766 s)
   FAIL  engine-signoff (1340 s) SIGNOFF FAIL dcu_engine (not signed off): 23 passed; failed: slack, electrical; open: ir
   pass  top-build (9644 s)
   pass  x-reset (2 s)
   pass  x-reset-netlist (58 s)
   pass  slvt (9 s)
   pass  scan (352 s)
   pass  channels (3 s)
   FAIL  bus-plan (51 s)
   FAIL  flat-timing (755 s)
   pass  top-signoff (1946 s) SIGNOFF OPEN dcu_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels
   pass  ir (206 s)

The engine's second sign-off (SIGNOFF OPEN, 1,141 s) ran by hand with ``make engine-signoff`` between the two. The whole
run took 5 h 8 min, from 07:05 to 12:13 with the hold before the top's sign-off. ``make signoff`` ends with a failure
while the bus plan and flat timing checks fail.

What was not run
----------------

The lock check was not applicable in the clone, which has no lock folder beside it. DRC covered 126 of the top's 627
windows and 36 of the engine's 117. No ECO ran on either level of this build.
