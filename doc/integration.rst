Integration
===========

Okanagan-DCU is delivered as one hard block, ``dcu_top``, of 182.304 x 328.320 um. It holds four copies of the hardened
engine ``dcu_engine`` and the four scoreboard register files. Every one of its 1,685 signal pins is on the south edge, on
M3, M5 and M7, and its supplies are taken from M9. The ports, line format, registers and the partners' duties are given in
:doc:`Interface <interface>`. This page gives what you need to place the block in a chip and to time, feed and test it
there.

Figures on this page come from the clean build and its sign-off (run ``release_signoff`` in ``runs/``) unless another
source is named. The design is not signed off, and its open misses are listed at the end.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``. The engine's views are those that ``make
engine-views`` writes, and the top's are written by ``flow/dcu_top/views.tcl``. To collect them from another build, set
``HANDOFF_ENGINE_DIR`` and ``HANDOFF_TOP_DIR`` to its two level folders. That build is only read, so every file that the
target takes from it must already exist.

.. list-table::
   :header-rows: 1

   * - View
     - ``dcu_top/``
     - ``dcu_engine/``
   * - Layout
     - ``dcu_top.gds``, with the engine's layout merged in
     - ``dcu_engine.gds``
   * - Abstract
     - ``dcu_top.lef``
     - ``dcu_engine.lef``
   * - Timing model at SS, TT and FF
     - ``dcu_top_SS.lib``, ``dcu_top_TT.lib``, ``dcu_top_FF.lib``
     - ``dcu_engine_SS.lib``, ``dcu_engine_TT.lib``, ``dcu_engine_FF.lib``
   * - Netlist
     - ``dcu_top.v``, with the engines and register files as cells
     - ``dcu_engine.v``
   * - Parasitics at SS, TT and FF
     - ``dcu_top_SS.spef``, ``dcu_top_TT.spef``, ``dcu_top_FF.spef``
     - ``dcu_engine_SS.spef``, ``dcu_engine_TT.spef``, ``dcu_engine_FF.spef``
   * - Constraints of each mode
     - ``dcu_top_func.sdc``, ``dcu_top_shift.sdc``
     - ``dcu_engine_func_SS.sdc`` and the same for TT and FF, ``dcu_engine_shift_SS.sdc`` and the same for TT and FF

The folder also holds the pin order read from the same databases (``pin_order.csv``) and an MD5 sum of every file
(``manifest.md5``). On the clean build the target took 5 min 36 s on two threads, nearly all of it in the top's three view
sessions (103 to 115 s and 1.0 GB each).

Each Liberty file is written in a session that loads its own corner alone, because with several corners loaded every view
takes the slow corner's clock-to-output. The models are written without a driving cell on the clock pins, so that your
timing does not count that cell twice. You need the engine's views wherever you look inside the block. For flat timing or
a netlist of the whole block, link the top's netlist with the engine's in all four places and read each engine's SPEF under
its instance name. The kit has one extraction rule set, so the three SPEF files of a level hold the same parasitics.

The SDC files are those that sign-off times in each mode. The ``func`` file is the functional constraints followed by the
case analysis that holds ``scan_en`` and ``test_mode`` low. They count every port delay from the register whose clock
arrives nearest the mean arrival of its clock, through the procedure ``at_mean_arrival`` of the installed ``signoff``'s
``sdc.tcl``, which they source, so you need that file where you read them.

The engine's port budgets are written into its SDC files, one file for each mode and corner
(``scripts/handoff_sdc.tcl``). Each budget gives the earliest time at SS, TT and FF and one latest time, which binds at
every corner. A file takes the earliest time of the corner in its name, so read the file of the corner that you time. The
flow's own sessions read ``flow/dcu_engine/budgets.tcl`` from the repository root, and there the corner comes from
``SIGNOFF_CORNER`` or ``ENGINE_BUDGET_CORNER``, with the FF earliest time when neither is set. ``make handoff`` reads
each engine file in a session of its own in an empty folder outside the checkout (``scripts/handoff_read.sh``), with the
engine's netlist and SPEF of the same corner. It fails unless every port but the clocks has a minimum and a maximum delay
and, in the functional mode, a timed path from or to each port group.

In the ``shift`` mode OpenSTA (the ``sta`` and ``openroad`` sessions of the flow and of ``make handoff``) passes no
clock edge through a clock gate whose ``SE`` is held at 1, so it leaves the registers behind the engine's clock gates
untimed there. In the engine of the clean build at 22e13a0, 1,633 of its 3,875 registers have no timed path from their
clock pin in an OpenROAD session of the ``shift`` file, and the same 1,633 take their clock from a clock gate (counted on
its final database). The installed ``signoff`` times them in both modes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 888.8 ps
     - 10 ns
     - 27 ps, 8 ps
   * - ``ring_clk``
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 27 ps, 8 ps

Both clocks enter beside the centre of the south edge (``core_clk`` at x = 91.068 um, ``ring_clk`` at 91.152 um). The top's
tree balances the engines' clock pins, allowing for the engines' own insertion delay, against the top's registers. Every
crossing between the two clocks is synchronized inside the block, and the SDC bounds it to one ``core_clk`` period with no
hold check.

.. list-table:: Insertion delay in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the top's registers
     - Clock-tree path of the top's model, min to max
     - Mean arrival at an engine's registers, from its pin
     - Clock-tree path of the engine's model, min to max
   * - ``core_clk``
     - SS
     - 430.9
     - 85.0 to 479.1
     - 288.9
     - 223.6 to 287.5
   * - ``core_clk``
     - TT
     - 318.5
     - 68.3 to 359.9
     - 212.5
     - 170.4 to 220.7
   * - ``core_clk``
     - FF
     - 255.2
     - 58.4 to 292.5
     - 170.2
     - 139.5 to 183.4
   * - ``ring_clk``
     - SS
     - 192.5
     - 92.8 to 253.9
     - 76.1
     - 62.5 to 71.3
   * - ``ring_clk``
     - TT
     - 148.2
     - 76.1 to 208.0
     - 55.8
     - 46.6 to 53.5
   * - ``ring_clk``
     - FF
     - 123.9
     - 64.5 to 180.9
     - 44.7
     - 37.5 to 43.8

Sign-off gives the mean arrivals, at the top over its own 8,763 ``core_clk`` and 210 ``ring_clk`` registers, and at the
engine over its registers in the engine's own run. The clock-tree paths are the rising-edge ``min_clock_tree_path`` and
``max_clock_tree_path`` of the Liberty views written by ``make handoff`` from the same build. The port budgets below
count from the mean arrival, so clock the switch's registers on each port at the block's mean arrival. A switch register
clocked earlier or later moves the budget by the difference.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Hold low for at least
     - Out of reset when
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ``core_clk`` cycles
     - ``alloc_even_ready`` and ``alloc_odd_ready`` are high
   * - ``ring_rst_n``
     - ``ring_clk``
     - 3 ``ring_clk`` cycles
     - ``ring_in_ready`` is high

Both pins are asynchronous and active low. Each enters its own synchronizer (three flip-flops on ``core_clk``, two on
``ring_clk``) and a distribution pipeline of fixed depth, so every part of a domain enters and leaves reset on the same
edge. Every flip-flop has a synchronous reset, so the clock of a domain must run while its reset pin is low. The SDC gives
each pin one period of its clock to reach its synchronizer and no hold check.

Bring the block up in this order:

#. Start both clocks with both reset pins low and ``scan_en`` and ``test_mode`` low.
#. Hold the resets low for at least their minimum times.
#. Release them, in either order.
#. Wait for ``alloc_even_ready`` before the first allocation, response beat or egress credit, and for ``ring_in_ready``
   before the first ring flit.

Either domain may be reset alone later. A core reset alone loses every line in flight, and the fabric and the host then
have the duties given in the *Duties of the partners after a core reset* section of :doc:`Interface <interface>`.

Port budgets at the switch
--------------------------

The block was signed off against these external delays in the ``func`` mode. Each is measured from the block's mean clock
arrival. An input may arrive this long after the edge, and an output is taken this long before the next one. The minimum
is 0 for every port, so the switch must hold each input until the block's mean arrival. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Switch's share
     - Block's share (period less share and 27 ps)
   * - ``rsp*_valid``, ``rsp*_raw``, ``rsp*_data``, ``rsp*_tag`` in, ``rsp*_ready`` out
     - ``core_clk``
     - 445 ps
     - 416.8 ps
   * - ``alloc_*_valid``, ``alloc_*_data`` in, ``alloc_*_ready`` out
     - ``core_clk``
     - 320 ps
     - 541.8 ps
   * - ``eg*_valid``, ``eg*_data``, ``eg*_last``, ``eg*_poison`` out, ``eg*_credit`` in
     - ``core_clk``
     - 355 ps
     - 506.8 ps
   * - ``ring_in_valid``, ``ring_in_data`` in, ``ring_in_ready``, ``ring_out_*`` out
     - ``ring_clk``
     - 2 ns
     - 2.973 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of the ``core_clk`` chains
     - ``core_clk``
     - 177.8 ps (20% of the period)
     - 684.0 ps
   * - ``scan_in`` and ``scan_out`` of the ``ring_clk`` chains (indices 4, 9, 14, 19 and 24)
     - ``ring_clk``
     - 2 ns
     - 2.973 ns

In the ``shift`` mode the chains' ports have 3 ns of the 10 ns period, the functional ``core_clk`` ports 445 ps and the
ring ports 2 ns. Every functional output comes from a flip-flop and every functional input goes first into a flip-flop,
so these shares are the whole of the block's part of each path.

Pin order
---------

The pins run from west to east in seven groups: egress 0 and 1, response 0, then allocation, ring, clocks, resets and test
pins, then response 1 and egress 2 and 3. Each egress group follows the pins of its engine, so the groups of the mirrored
engines 2 and 3 run in descending bit order, and response 1 runs in the reverse of response 0's order.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - From x (um)
     - To x (um)
   * - ``eg0``
     - 260
     - 1.125
     - 28.812
   * - ``eg1``
     - 260
     - 28.944
     - 56.637
   * - ``rsp0``
     - 267
     - 56.748
     - 85.149
   * - Allocation, ring, clocks, resets, test and scan
     - 111
     - 85.260
     - 97.029
   * - ``rsp1``
     - 267
     - 97.116
     - 125.505
   * - ``eg2``
     - 260
     - 125.676
     - 153.360
   * - ``eg3``
     - 260
     - 153.477
     - 181.164

Every pin, with its direction, layer and coordinates, is listed in ``doc/pin_order.csv``, which ``scripts/pin_order.tcl``
(``make pin-order``) generates from the routed databases of the clean build. The pins fill slots 0.107 um apart that cycle
through M3, M5 and M7 (585, 551 and 549 pins). A pin that could not take the track nearest its slot, beside a supply strap
or another pin, moved by up to two tracks. So at 12 places two neighbouring pins on different layers stand in the reverse
of their slot order, at most 0.06 um apart. ``make check-pin-order`` reads the databases again and holds their order
against the specification's and against the committed table. The engine's 561 pins are in the same table, all on M5,
egress on the west half and input on the east half.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. You feed it at the package bumps, which stand on a
20 um checkerboard centred on the die, so each rail has a bump every 40 um along both axes (60 bumps a rail). Each bump's
16 um pad meets the M9 straps of its rail under it at three points a strap, 246 points for ``VDD`` and 291 for ``VSS``.
These are the source points of the drop analysis, listed in ``flow/dcu_top/power_sources.toml``, and each is a block pin
on M9.

Below the bumps the top has an M8 and M9 mesh and M7 straps over everything, which join the engines' M6 supply pins. Each
engine has its own M5 and M6 straps and M1 and M2 rails. A cell in an engine sees the drop of the top's grid down to the
engine's supply pins and, in series with it, the engine's own drop from those pins to the cell, so the two drops add. The
specification's limit of 3% of the supply (21 mV) is therefore shared as 2.5% (17.5 mV) in the top's grid and 0.5%
(3.5 mV) inside each engine. The top's own cells see the grid's drop alone.

.. list-table:: Static drop on the worst rail of each level, estimates
   :header-rows: 1

   * - Analysis
     - Engine (limit 0.5%)
     - Top grid (limit 2.5%)
     - Sum (limit 3%)
   * - Register files at the specification's 2 and 3 mW (``make check-ir``)
     - 0.471% (``VSS``)
     - 1.723% (``VDD``)
     - 2.19%
   * - Sign-off's, register files at their Liberty power plus 2 or 3 mW
     - 0.773% (``VSS``)
     - 3.97% (``VDD``)
     - 4.74%

The sums add the worst point of each level, so they bound the drop at any one cell. The block draws 417.4 mW on the
sign-off workload at TT, of which 391.6 mW is in the engines and register files (estimate).

Register ring
-------------

The ring reaches the counters of the top and of each engine over ``ring_in`` and ``ring_out`` on ``ring_clk``. Its
packets, hop counts, status codes and register maps are given in the *Register ring* section of
:doc:`Interface <interface>`. Keep to its rule of one request outstanding at a time.

Scan and test
-------------

Scan is full and each chain stays in one clock domain. Chains 0 to 3 of the top shift on ``core_clk`` and chain 4 on
``ring_clk``. Chain k of engine e (k = 0 to 4, on the same clocks) runs from ``scan_in[5 + 5e + k]`` to
``scan_out[5 + 5e + k]``. The kit's scan flip-flop has only an inverted output, so a chain of an odd number of flip-flops
inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Out
   * - 0
     - ``core_clk``
     - 2,190
     - true
   * - 1, 2, 3
     - ``core_clk``
     - 2,191 each
     - inverted
   * - 4
     - ``ring_clk``
     - 210
     - true
   * - 5, 10, 15, 20
     - ``core_clk``
     - 920 each
     - true
   * - 6 to 8, 11 to 13, 16 to 18, 21 to 23
     - ``core_clk``
     - 921 each
     - inverted
   * - 9, 14, 19, 24
     - ``ring_clk``
     - 192 each
     - true

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at the 10 ns shift period. ``test_mode`` holds both
resets inactive and the clock gates pass the clock while ``scan_en`` is high. The longest chain takes 2,191 shifts. Capture
uses the functional clocks with ``scan_en`` low and is not a mode of its own. The shift of every chain was simulated on the
routed netlists, with 65 of 65 bits right in each.

Estimates
---------

The register files have one typical view, which serves every corner under a 10% derate. So every timing figure of a path
that starts or ends at a register file, inside the engines and at the scoreboard, is an estimate, and so are the timing
views where they include such paths. The power and drop figures are estimates too, because the register files take most of
the power (69.8 of each engine's 88.7 mW on the workload) and their Liberty power is not the specification's figure.

Open misses
-----------

The block is not signed off. ``signoff/pending`` lists the misses below, of the latest clean build
(``runs/signoff_9fb3497.rst``), whose top gives SIGNOFF FAIL on slack alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Miss
   * - ``dcu_engine``
     - Starting utilization
     - 47.2% (46.8% with the keep-outs as placed) against 52%, because the frozen outline was derived with the budgeted
       hold buffers counted as cells (the specification's engine outline section)
   * - ``dcu_top``
     - Setup at SS
     - -15.4 ps, 32 of 21,668 endpoints (TNS -0.222 ns), the worst of them bus payload registers of the engine 3 queue.
       The worst path runs from ``u_skid0/read_index[1]`` through the skid-to-distributor net (97.2 ps to the ECO's buffer on
       it) and the queue's 40-load select net (144.3 ps) to ``u_distributor/g_engine[3].bus_payload[43]``, with 64 ps
       of clock skew against it. Three builds have missed it, this one by the least
   * - ``dcu_top``
     - Flat timing
     - The same setup miss, and early boundary checks outside the engine's budget by up to 18.0 ps at SS and 12.7 ps
       at FF, worst on ``u_engine3/ring_out_data[6]``

The engine of this build meets its sign-off (setup +36.7 ps, hold +11.3 ps, drop 0.390%), also under the release bars.
The top meets hold (+8.1 ps at FF), clock slew, port skew, slew, the drop (2.428%, estimate), DRC and LVS. Other
figures on this page cite the build named beside them, and some still come from earlier builds. Time the block flat with the engine's views before you sign off the
chip.
