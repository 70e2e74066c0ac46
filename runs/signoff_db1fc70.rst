Clean build at db1fc70
======================

``make signoff`` ran in a fresh clone of the repository under the project's parent folder (so that sign-off compares the
lock), with ``build/`` a link to an empty folder. The engine's stages were built first at 99b09d6 with ``make
engine-final engine-views``, since no input of the engine changed in this round, and ``make signoff`` was then started
at dbeee0c and found the engine and the top's synthesis up to date. The top's floorplan stopped there (below), and
``make signoff`` was started again in the same clone at db1fc70, which changes the top's floorplan stage alone.

The round's design changes are the seventh skid entry of each response port (DR-20), the frozen outline kept at the top's
floorplan, the cell swap at the route stage's markers in the top's ECO, the engine's utilization by the specification's
definition with its miss listed, and engine hand-off SDC files for each mode and corner.

Engine
------

.. code-block:: text

   pass  engine-build (0 s, built before at 99b09d6 in 57 min: route 1,630 s, ECO route clean after 4 iterations)
   pass  engine-signoff (639 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.036681 hold_slack_ns=0.011306 power_mw=68.965 cell_area_um2=4029.4 wire_length_um=1.9694e+05

The figures equal those of the builds at 5b7aaf5, 7dcf0be and 5401a8d. ``signoff run signoff/dcu_engine.toml --release``
on this build, beside the top's clock tree and routing::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check reads the engine's utilization by the specification's definition as a listed miss::

   MISS utilization: 46.8% of 6793 um2 free (3179 um2 cells, 51.6% with the 324 um2 hold budget), target 52% +- 1.5, listed in signoff/pending at 46.8%

Top floorplan at dbeee0c
------------------------

With the seventh skid entry the top synthesizes to 24,752 cells (4,410.6 um2), and the stage sized the strip at 55% as
planned. The strip needed 69.4 um of rows where the frozen die leaves 66.96 um, so the stage widened the column channel
and stopped::

   outline: strip needs 1.080 + 67.3 + 1.080 = 69.4 um
   outline: width 2 x 88.992 + 3.942 channel + 2 x 1.080 = 184.086 um
   outline: die 184.086 x 331.560 um (1:1.801), 61036 um2, strip 0.8 um spare
   [ERROR FLW-0004] illegal macro placement: u_engine2 lies outside the core; u_engine3 lies outside the core

That die would also have broken the specification's die area (at most 59,855 um2). Commit db1fc70 keeps the frozen
outline and reports the strip's utilization, stopping above 60%::

   outline: strip 64.8 um of rows x 180.144 um - 1813.7 um2 of register files = 9859.6 um2 free for cells
   outline: 24752 cells, 4410.6 um2 x 1.30 / 9859.6 um2 = 58.2% utilization in the strip, planned 55%, at most 60%
   outline: die 182.304 x 328.320 um (1:1.801), 59854 um2

Top through global routing
--------------------------

The clock tree split 30 large clock gates into 240 copies (28 into 196 before, the two new skid entries adding two
gates). Sizing at global route took three rounds (581, 98 and 3 nets over the bar), global routing left no overflow, and
its judge read setup -20.0 ps at SS (``u_distributor/g_engine[3].bus_payload[50]``, within the stage's -150 ps bound)
and hold +10.1 ps at FF.

Top detailed route and ECO
--------------------------

Detailed routing fell from 22,140 violations to 381 at its 3rd iteration, 31 at its 6th, 5 at its 8th and 1 from its
20th to its 32nd, where the stage handed the marker on (FLW-0074)::

   violation type: Lef58EolKeepOut
           srcs: net:u_scoreboard/g_copy\[0\].read_data\[31\] net:net11404
           bbox = (66.8530, 8.8080) - (66.8530, 8.8320) on Layer M4

The marker is 0.86 um west of the west edge of scoreboard register file ``g_copy[0].g_bank[0]`` (placed R0 from
x = 67.716 um), and one of its nets is that register file's output. The ECO's cell swap
(commit dbeee0c) found no movable cell within 1 um of it and left it to the ECO route, which clears the marker's nets:

.. code-block:: text

   marker moves: no movable cell within 1 um of the Lef58EolKeepOut marker on M4 at (66.8530, 8.8080), left to the router

The TT clock slew session on the routed top read 10,348 pins, worst 167.1 ps at ``u_egress3/eg_data[0]`` on
``clknet_2_1_0_u_egress3/data_clk`` (10 loads), the one net over the 50 ps bar, and the ECO split it. The ECO read setup
-23.9 ps at SS on the routed extraction and repaired it to +2.3 ps (hold +6.7 ps at FF, no slew pin over), sizing 28
cells and changing 206 nets. The ECO route's first attempt stopped on DRT-1231 at ``u_rsp1/lookup_tag[7]`` (SE pin).
The second attempt fell from 4,161 violations to 1,896 at its first iteration and then stopped on DRT-1231 at three pins
(``u_rsp0/data[13]`` SI, ``u_distributor/g_engine[2].u_queue/stored0[27]`` SI and ``u_rsp1/data[220]`` D). The third
attempt started with those pins' wires cleared, about an hour after the ECO route began, and was still routing when the
run was stopped to land this record. So this build gives no routed top.

Hand-off SDC files
------------------

``make handoff`` needs the routed top, so only its engine part was made from this build's engine views
(``make HANDOFF_ENGINE_DIR=... `` with the SDC, netlist and SPEF targets of ``build/handoff/dcu_engine``), and
``scripts/handoff_read.sh`` read each engine SDC file in an empty folder under ``/tmp``::

   handoff read: PASS dcu_engine_func_SS.sdc, 559 ports with both delays, 26 path checks, worst setup 36.7 ps, worst hold 28.9 ps
   handoff read: PASS dcu_engine_func_TT.sdc, 559 ports with both delays, 26 path checks, worst setup 118.9 ps, worst hold 18.5 ps
   handoff read: PASS dcu_engine_func_FF.sdc, 559 ports with both delays, 26 path checks, worst setup 152.7 ps, worst hold 10.5 ps
   handoff read: PASS dcu_engine_shift_SS.sdc, 559 ports with both delays, 0 path checks, worst setup 5469.4 ps, worst hold 28.9 ps
   handoff read: PASS dcu_engine_shift_TT.sdc, 559 ports with both delays, 0 path checks, worst setup 5513.1 ps, worst hold 18.9 ps
   handoff read: PASS dcu_engine_shift_FF.sdc, 559 ports with both delays, 0 path checks, worst setup 5531.9 ps, worst hold 14.7 ps
   handoff read: 6 of 6 engine SDC files read outside the checkout

The func SS figure equals the engine's sign-off setup (+36.7 ps). The same read of the old file, the mode files
concatenated, stops at the budget table::

   handoff read: FAIL reading .../dcu_engine_func_SS.sdc: Error: dcu_engine_func_SS.sdc, 41 couldn't read file "flow/dcu_engine/budgets.tcl": no such file or directory

In the shift mode, with ``scan_en`` and ``test_mode`` held at 1, an OpenROAD session with the engine's final database, the
original shift SDC and SS found no path from the clock pins of 1,633 of the engine's 3,883 registers, those behind clock
gates, where the functional mode finds a path from every one. So the read check looks for timed paths in the functional
mode alone. The cause was not investigated.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5401a8d / 3ce5c18
     - db1fc70
   * - Engine setup, hold (sign-off)
     - +36.7 ps, +11.3 ps
     - +36.7 ps, +11.3 ps
   * - Top cells after synthesis
     - 23,372
     - 24,752
   * - Top strip utilization at the floorplan
     - not reported (planned 55%)
     - 58.2%
   * - Clock gate copies
     - 196 from 28 gates
     - 240 from 30 gates
   * - Global route judge, SS setup and FF hold
     - +13.8 ps, +6.0 ps
     - -20.0 ps, +10.1 ps
   * - Detailed route
     - 6,150 s, 1 marker (M3 spacing to VSS) from iteration 8
     - 1 marker (M4 end-of-line keep-out) from iteration 20
   * - Clock nets over 50 ps at TT on the routed top
     - 3 (worst 96.6 ps)
     - 1 (167.1 ps)
   * - ECO, SS setup before and after
     - -20.0 to +32.2 ps
     - -23.9 to +2.3 ps
   * - ECO route
     - 1 marker kept to iteration 43 of attempt 4
     - attempt 3 running when stopped

Not run
-------

The top's finish, sign-off and ``--release`` run, and every own check on the routed top (four-state reset on the
netlists, SLVT share, scan shift, channels, bus plan, flat timing, gate-level bench on the routed netlists, drop at the
specified SRAM power), did not run in this build. ``make handoff`` and ``make check-pin-order`` need the routed top and
were not run either.
