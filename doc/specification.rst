Okanagan-DCU specification
==========================

Okanagan-DCU is the compressed-read response unpacker of a four-port CXL memory-expansion controller. The controller keeps
most 64-byte lines compressed in DRAM. Two response ports from the memory fabric deliver lines raw or compressed, a tag
scoreboard tells which host port and order slot each line belongs to, a distributor steers the line to that port's engine,
and the engine expands it, checks its CRC and returns completions in request order on a credited 256-bit egress port. The
ports, line format, registers and partner rules are given in :doc:`interface`.

The design is implemented in ASAP7 at 1.125 GHz as one engine partition placed four times under a top level.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Memories
   * - ``dcu_engine``
     - Hardened partition, instances ``u_engine0`` to ``u_engine3``: input FIFO, decoder, reorder buffer, egress, ring node
     - 4 x ``fakeregfile_64x64`` (input FIFO), 4 x ``fakeregfile_128x64`` (reorder buffer)
   * - ``dcu_top``
     - Response ports, scoreboard, skids, distributor, egress stations, reset control, ring node
     - 4 x ``fakeregfile_128x64`` (scoreboard)

The engine's ports are given below. Its response, egress, credit and ring ports are registered at the partition edge, and
every port but the clocks is timed against the partition budgets.

.. list-table:: Ports of ``dcu_engine``
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``ring_clk``
     - In
     - The top's clocks, through its clock trees
   * - ``core_rst_n``, ``ring_rst_n``
     - In
     - Active low and synchronous to their clocks. The engine registers each once more.
   * - ``scan_en``, ``test_mode``
     - In
     - As at the top
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - In, out
     - Scan chains 0 to 3 (``core_clk``) and 4 (``ring_clk``) of the engine
   * - ``in_valid``
     - In
     - One beat in each cycle in which it is high
   * - ``in_data[255:0]``
     - In
     - The beat's data, as on ``rsp0_data`` and ``rsp1_data``
   * - ``in_last``
     - In
     - High on a line's last beat
   * - ``in_raw``
     - In
     - High on both beats of a raw line
   * - ``in_slot[5:0]``
     - In
     - The line's order slot, on every beat
   * - ``in_poison``
     - In
     - High on the closing beat of a line that the top closed after a framing error. The line's first beat is
       followed by a closing beat of zero data with ``in_last`` and ``in_poison`` (and ``in_raw`` for a raw line), and
       the line completes poisoned, counted as a format error.
   * - ``in_credit``
     - Out
     - One input FIFO credit returned for each cycle in which it is high, as a beat leaves the input FIFO. The top holds
       64 credits after a core reset.
   * - ``eg_valid``, ``eg_last``, ``eg_poison``, ``eg_data[255:0]``
     - Out
     - A completion beat, as on ``egN_*`` of the top
   * - ``eg_credit``
     - In
     - An egress credit, as on ``egN_credit`` of the top
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - In
     - Ring flits from the previous node, with no ready. A request with a hop count of 0 is answered by this engine's node.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - Out
     - Ring flits to the next node

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 0.8888 ns (1.125 GHz)
     - 10 ns
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns

Two modes are signed off: ``func``, and ``shift`` with ``scan_en`` and ``test_mode`` high. Capture uses the functional
clocks and is not a separate mode. The uncertainty is 27 ps for setup and 8 ps for hold in both modes. Timing is signed off at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner. The SRAM views are typical only, so their
instances carry a 10% derate, and every figure that rests on them is an estimate.

Every flip-flop has a synchronous reset, because the kit's scan flip-flops have no asynchronous one. Each reset pin is
synchronized once at the top (three flip-flops for ``core_clk``, two for ``ring_clk``), ORed with ``test_mode``, and
distributed through a pipeline of fixed depth. The engines register their reset pins once more, and the top's own logic
takes a tap one stage deeper than the engines' copies, so every part of a domain leaves reset on the same edge.

Data flow
---------

.. code-block:: text

   rsp0/rsp1 pins -> pin register -> lookup register (tag digits decoded)
     -> scoreboard lookup (SRAM copy per port, bank by tag[0]), never stalls
     -> skid per port {beat, host_port, order_slot}
     -> distributor: staging queue per engine (2 writes, 1 read a cycle), 64 FIFO credits per engine
     -> engine: pin register -> input FIFO (64 beats, 4 x 64x64, and a 64 x 9 sideband register file)
     -> decoder (W words a cycle) and CRC-32
     -> reorder buffer (64 lines x 512 bits, 4 x 128x64, row = {slot, half}) -> in-order release
     -> egress register -> top egress station -> eg0..eg3 pins

The scoreboard keeps ``{host_port, order_slot}`` for each of the 256 tags in four 128x64 two-port SRAMs. Copy p serves
response port p and bank b holds the tags with ``tag[0]`` = b. The even allocation port writes bank 0 of both copies and the
odd port bank 1, so each SRAM has one writer and one reader. The 256 valid bits are flip-flops. The lookup runs at fixed
stages right after the lookup register and never stalls, so a tag is released a fixed number of cycles after its first beat
is accepted. The skid behind the lookup holds every beat that can be in flight when ``rsp_ready`` falls.

The decoder reads one beat, or two for a two-beat line, computes each word's nibble offset from the codes and expands W
words a cycle into one reorder-buffer row (W = 8) or half a row under the write mask (W = 4). The CRC is updated with the W
expanded words each cycle. A line is marked complete, with its poison bit, once its last row is written and its CRC compared.
The release logic reads the two rows of the head slot when it is complete and two egress credits are held.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` through the top's node, engines 0 to 3, and back to the top's exit register.
A request carries a hop count that each node decrements, so the engines need no identity pins. Core-domain registers are
reached through a four-phase request and acknowledge handshake with two-stage synchronizers in both directions.

Decode width and size
---------------------

The decode width W must divide 16, so it is 8 or 4. It was chosen from the first synthesis of the engine (ORFS synthesis at
the slow corner, hierarchical, run ``trial_synthesis`` in ``runs/``), as the width that brings the engine nearest its planned
22,000 cells.

.. list-table::
   :header-rows: 1

   * - W
     - Engine cells
     - Distance from 22,000
     - Throughput
   * - 8
     - 24,624
     - 2,624
     - 2 lines a cycle
   * - 4
     - 18,363
     - 3,637
     - 1 line a cycle

W is therefore 8 (parameter ``DECODE_WIDTH`` of ``dcu_engine``). The decoder is the largest unit of the engine. The top
synthesizes to 22,650 cells with the engines as black boxes, against a plan of 14,000. Most of it is the two skids and the
four staging queues, which hold full 256-bit beats.

Planned and measured sizes
--------------------------

Cells are counted after ORFS synthesis at the slow corner, without the register files, and at the top without the engines.
The top's RTL changed after the trial synthesis, so the clean build's count (run ``release_signoff``) is that of the frozen
RTL. Both counts agree with the synthesis reports of that build, which give 24,632 cells with the engine's 8 register files
and 22,339 with the top's 4 register files and 4 engines.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Trial synthesis
     - Clean build, synthesized
     - Clean build, routed
   * - ``dcu_engine``, W = 8
     - 22,000
     - 24,624
     - 24,624
     - 29,277
   * - ``dcu_top``
     - 14,000
     - 22,650
     - 22,331
     - 35,625

The engine is 12% over its plan, and its decoder with the CRC takes 16,539 of its cells. The top's RTL has changed since
the clean build: the pin registers of the response and allocation ports (DR-19), the skid's hold of a two-beat line until
its end is in (DR-18) and the seventh skid entry (DR-20). At the current RTL the top synthesizes to 24,752 cells, 77% over
its plan. By module of that netlist (``make top-synth``), clock gates counted with their module, its cells are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Largest registers
   * - Skids, 2
     - 8,304
     - 3,900
     - seven 256-bit beats a port (3,584)
   * - Staging queues, 4
     - 4,936
     - 2,132
     - two 265-bit entries an engine (2,120)
   * - Distributor, without its queues
     - 2,404
     - 1,104
     - the 265-bit bus register of each engine (1,060), FIFO credits (28)
   * - Scoreboard, without its register files
     - 2,618
     - 364
     - 256 valid bits, with their set, clear and lookup selection
   * - Egress stations, 4
     - 2,104
     - 1,044
     - a 256-bit egress register each (1,024)
   * - Response ports, 2
     - 2,684
     - 1,192
     - the 256-bit pin register and lookup register of each port (1,024), tag digits
   * - Ring node and register bridge
     - 1,146
     - 262
     - held request and answer words
   * - Counters
     - 469
     - 64
     - four 16-bit counters
   * - Reset control and top level
     - 87
     - 38
     - synchronizers and reset pipeline
   * - Total
     - 24,752
     - 10,100
     -

The skids, staging queues, distributor, egress stations and response ports hold whole beats, 34 of them in 9,372
flip-flops, and take 20,432 cells (83% of the top). Their depths follow from this specification: seven beats a response
port for the five beats in flight behind its pins when ``rsp_ready`` falls, the head beat and a first beat held for its
second, two entries an engine for the distributor's two writes a cycle, and one register at every stage of the data flow
above. The skids and queues alone take 13,240 cells, more than the top's excess of 10,752 cells over its plan.

The plan is corrected to the measured counts, rounded up: 25,000 cells for the engine at W = 8 and 25,000 for the top
after synthesis, and 29,500 and 39,000 once routed. The routed counts add the port, hold and repair buffers and the clock
trees, 19% at the engine and about 60% at the top, where most of them are hold delay cells. The cell settings of
sign-off's limits (44,000 for the engine and 28,000 for the top) stay at twice the first plan, and both synthesized counts
are below them.

Floorplan
---------

The die is a 1:1.8 rectangle whose short south edge carries every port. The engines stand in two columns of two above a strip
of top-level logic. Engine 0 is south-west and engine 1 north-west. Engines 2 (north-east) and 3 (south-east) are mirrored
about the vertical axis, so every engine has its egress pins on the outer side. The near engines (0 and 3) drive the outer
egress groups and the far engines (1 and 2) the inner ones. The far engines' buses leave their south edges in the channel
between the rows and run on M7 over the near engines, which route only up to M6, so no engine needs a feedthrough. The strip
holds the response ports, skids and scoreboard SRAMs near the centre, the distributor above them and the egress stations at the
foot of each column. The buses are listed in :doc:`bus_plan`.

Inside the engine, the reorder-buffer SRAMs stand in a stack of two by two at the outer (west) side of the core, mirrored so
that their pins face the logic, and the input-FIFO SRAMs likewise at the inner (east) side. The decoder and CRC sit above and
between them. Every signal pin is on the south edge on M5: egress on the outer half, input on the inner half, and clocks,
resets, test and ring pins in the middle.

Engine outline
~~~~~~~~~~~~~~

Utilization is standard-cell area over the core area less the SRAMs and their keep-outs. The keep-out is 2 um round each SRAM
and 5 um on its pin edge, where the hold buffers of its inputs must fit (about five BUFx2 for each of the 888 switching SRAM
inputs). The floorplan stage derives the outline from the synthesized netlist and its budgeted hold buffers at 52%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area after synthesis
     - 3,179.0 um2 (24,624 cells)
   * - Hold buffers budgeted
     - 323.7 um2
   * - Area free for cells, (3,179.0 + 323.7) / 0.52
     - 6,735.9 um2
   * - SRAM area
     - 2,059.9 um2
   * - Keep-out area
     - 1,990.4 um2
   * - Core
     - 10,786.2 um2, 87.264 x 123.660 um
   * - Engine outline (die)
     - 88.992 x 127.980 um

The aspect of the engine follows from the top's die, which holds two rows of engines over the strip.

Because the hold buffers are counted with the cells, the frozen outline starts at 3,179.0 / 6,735.9 um2 = 47.2%
utilization, which misses the specification's 52%. The outline stays frozen, and the miss is listed in ``signoff/pending``
and in the README's target table.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Margin
     - 1.08 um on every side
   * - Channel between the columns
     - 2.16 um (at most 12 um)
   * - Channel between the rows
     - 4.32 um, room for the far engines' pins to turn up to M7
   * - Width, 2 x 88.992 + 2.16 + 2 x 1.08
     - 182.304 um
   * - Height, 1.8 x width on the row grid
     - 328.320 um
   * - Strip, 328.320 - 2 x 127.980 - 4.32 - 1.08
     - 66.96 um, 64.8 um of rows
   * - Die area
     - 59,854 um2

The strip was planned for the top's cell area times 1.3 for scan flip-flops, port buffers and repair, at 55% of its rows,
plus the scoreboard SRAMs. The frozen outline was derived from 3,976 um2 of cells after synthesis. At the current RTL the
top has 4,410.6 um2 (24,752 cells), which fills the strip's 9,859.6 um2 free for cells to 58.2% by the same rule. The
floorplan stage keeps the outline and stops above 60%. The 1,685 ports share the south edge on M3, M5 and M7, because one layer at two
tracks a pin would leave only 5% spare.

Power
-----

The engine has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps over everything and an
M8 and M9 mesh, joined to the engines' M6 pins from M7. The SRAMs alone draw 92 mW (3 mW for each 128x64 and 2 mW for each
64x64), about 1.5 W/mm2 before any logic. The static IR-drop limit of 3% is shared as 0.5% inside the engine and 2.5% in the
top grid, because the drops of the two levels add.

The top is fed from package bumps on a 20 um checkerboard centred on the die, VDD and VSS alternating, so each rail has a
bump every 40 um along both axes. Each bump has a 16 um pad, which leaves 4 um between neighbouring pads. A pad lands on
every M9 strap of its rail beneath it, and it is modelled as source points along each such strap over the pad's whole
length, one every strap width (1.6 um). M9 is thin (0.4 ohm a square), so feeding a strap at a few points under the pad
would add a drop in the strap that the pad itself does not have. The points are listed in ``flow/dcu_top/power_sources.toml``, which the top's
grid stage writes.

Note that ``signoff`` draws each register file's Liberty power in its drop analysis (about 6.2 mW on the workload), which is
already above the figures here, so nothing is added to it. ``make check-ir`` repeats the analysis with the register files at
the figures above and the logic at the power of the level's sign-off run.

Inside the engine, the register files' supply rails run on M4 across their whole width and are picked up by M5 straps that
reach the M6 straps. The drop at a file is set by how far its current runs along its own rails to a strap, so it is the
same at all four FIFO files. The 64x64 file has 18 rails a net against the 128x64's 45, so its straps stand every 1.35 um
and the 128x64's every 2.7 um. A pitch of 0.9 um over the FIFO files left too few M5 tracks for the input nets that cross
the lower files.

Clocks and test
---------------

``core_clk`` enters at the south centre. The top's tree balances the engines' clock pins, allowing for the insertion delay
in their timing views, against the top's own flip-flops, so every picosecond of the engine's insertion delay is delay that
the top adds to its own flip-flops. SRAM clock pins hang on the register tree. Clock gates, SRAMs and synchronizers are
instantiated through the wrappers ``dcu_clock_gate`` (ICGx1), ``dcu_sram_2p`` and ``dcu_sync``. At both levels, a clock gate
with more than 40 flip-flops is split before the tree is built into copies of ICGx4 with the same inputs, one for each group
of at most 40 of its flip-flops by location, each placed at the middle of its group.

Clock slew is bounded at 60 ps at every register's clock pin at TT. The flow's stages time SS and FF, so the top's
post-route ECO is preceded by a session that times the routed top at TT alone on its extraction
(``flow/dcu_top/clock_slew.tcl``). Each clock net with a register or clock gate pin over 50 ps is split by the ECO
(``flow/dcu_top/clock_split.tcl``): its driver, a clock gate copy or a tree buffer, is copied with the same inputs, the
loads are cut in two groups at their widest gap along the longer side of their box, the copy takes one group and stands
at its middle, and the driver moves to the middle of the other. The same session reports the final database at TT.

Full scan is inserted in the flow. Flip-flops are swapped to scan flip-flops after the floorplan and stitched after
placement, in chains of one clock domain each: four ``core_clk`` chains and one ``ring_clk`` chain at each level, every
chain on its own top-level pins. Within a chain the flip-flops are kept together by the clock gate that clocks them and
ordered by location within it, so that a shift path launches and captures on one branch of the tree. The kit's scan flip-flop has only an inverted output, so a chain with an odd number of
flip-flops inverts. Clock gates take ``scan_en`` on their test-enable pin. In shift mode ``test_mode`` holds the resets
inactive. No chain ends on a synchronizer's first stage.

Partition budgets
-----------------

Every engine port meets a flip-flop at the engine's pin, and the top meets it with a flip-flop of its own, so a path
across the boundary runs from one level's register to the other's. The engine's constraints give each group of ports the
time that the top may use outside the engine, as an input or output delay counted from the mean clock arrival at the
engine's registers. The latest time bounds setup and the earliest bounds hold: an input arrives between the two, and an
output must hold its old value until the earliest time and settle by the latest. A negative earliest time on an output
means that the top captures it after the engine's mean clock edge, so the engine must hold the output that much longer.

The budgets come from the routed top of release 1.0 (``runs/release_1_0.rst``), timed flat with its four engines in both
modes at SS and FF. For each group, the routed figure is the latest and the earliest time that the top used at the engine's
boundary cells, over the near engines (0 and 3) and the far ones (1 and 2). The latest time is the latest figure of either
corner plus 10% of the period, and it stands at every corner, since setup binds at SS. The earliest time is given for each
corner, because the top's clock tree and wires scale with the corner and the engine's own hold paths scale with them. At SS
it is the SS figure less 15 ps, at FF the FF figure less 10 ps, and at TT halfway between the two, since flat timing runs at
SS and FF only. All are rounded outward to 5 ps. The 10% leaves the top room to change its routing and repair, and the
earliest margin covers the engine's port registers moving against its mean arrival and the 4 to 6 ps by which flat timing
reads hold worse than the engine alone.

The routed top of the clean build at 2c74643 (``runs/signoff_2c74643.rst``) used less than some of these earliest times:
flat timing found ``ring_rst_n`` of engine 0 at 66.4 ps at SS and 28.0 ps at FF against 90 and 35, ``scan_in[4]`` of
engines 0 and 3, ``scan_en`` of engine 3 in shift mode and ``in_credit`` of engine 3 at FF outside their budgets by 0.4 to
7.0 ps. Each earliest time that this build met by less than the margin above (15 ps at SS, 10 ps at FF) is set again from
this build's figure by the same rule, and TT again halfway; the column "Routed earliest at 2c74643" gives the figures. No
earliest time is raised and no latest time is changed, so that the engine keeps the hold margin that the release 1.0
layouts asked for as well. The engine alone had 20.7 ps of hold at FF on ``ring_rst_n`` against its old budget, so the
lowered budget of 15 ps leaves it 0.7 ps before the engine's hold repair, which then repairs it to its margin.

The ring inputs are the exception. Each engine's ``ring_in`` comes from the ring output of the engine before it (engine
0's from the top's node), so the earliest time at that pin rests on the other engine's output delay and moves with the
engine's own build: the rebuilt engine gave 98.0 ps at SS and 51.2 ps at FF at engine 2, where the release engine gave
131.4 ps and 67.8 ps at the worst engine. Their earliest time therefore stays at the clean build's 35 ps at every corner,
which the engine meets with at least 25 ps to spare.

Note that the top captures the near engines' egress beats and credit up to 104.5 ps after the engine's mean clock edge at
SS and 48.7 ps at FF. A single earliest time for both corners would have asked the engine for 45 ps more hold at FF than
the top needs there.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Mode
     - Earliest SS / TT / FF (ps)
     - Routed earliest SS / FF (ps)
     - Routed earliest at 2c74643 SS / FF (ps)
     - Latest (ps)
     - Routed latest (ps)
   * - in beats (input, ``core_clk``)
     - ``in_valid``, ``in_raw``, ``in_last``, ``in_poison``, ``in_data[*]``, ``in_slot[*]``
     - func
     - 75 / 45 / 20
     - 93.6 / 33.3 (near)
     - 96.0 / 48.5 (near)
     - 595
     - 501.2 (far, SS)
   * -
     -
     - shift
     - 75 / 50 / 25
     - 93.6 / 38.0 (near)
     - 95.9 / 39.2 (near)
     - 1505
     - 501.2 (far, SS)
   * - in credit (output, ``core_clk``)
     - ``in_credit``
     - func
     - -90 / -75 / -60
     - -72.5 / -32.7 (near)
     - -70.8 / -47.6 (near)
     - 230
     - 136.7 (near, SS)
   * -
     -
     - shift
     - -90 / -70 / -50
     - -72.5 / -37.4 (near)
     - -70.7 / -38.3 (near)
     - 1140
     - 136.7 (near, SS)
   * - eg beats (output, ``core_clk``)
     - ``eg_valid``, ``eg_last``, ``eg_poison``, ``eg_data[*]``
     - func
     - -120 / -95 / -70
     - -104.5 / -48.7 (near)
     - -104.8 / -58.0 (near)
     - 390
     - 297.9 (far, SS)
   * -
     -
     - shift
     - -120 / -95 / -65
     - -104.5 / -53.4 (near)
     - -104.7 / -48.7 (near)
     - 1300
     - 297.9 (far, SS)
   * - eg credit (input, ``core_clk``)
     - ``eg_credit``
     - func
     - 145 / 105 / 70
     - 177.4 / 83.8 (near)
     - 160.4 / 86.1 (near)
     - 555
     - 465.0 (far, SS)
   * -
     -
     - shift
     - 145 / 105 / 65
     - 177.4 / 88.4 (near)
     - 160.3 / 76.8 (near)
     - 1465
     - 465.0 (far, SS)
   * - core rst n (input, ``core_clk``)
     - ``core_rst_n``
     - func
     - 80 / 55 / 35
     - 107.2 / 47.5 (near)
     - 98.6 / 54.7 (near)
     - 440
     - 347.3 (far, SS)
   * -
     -
     - shift
     - 80 / 55 / 35
     - 107.2 / 52.2 (near)
     - 98.4 / 45.4 (near)
     - 1350
     - 347.3 (far, SS)
   * - ring in (input, ``ring_clk``)
     - ``ring_in_valid``, ``ring_in_data[*]``
     - func
     - 35 / 35 / 35
     - 131.4 / 67.8 (near)
     - 83.1 / 47.0 (near)
     - 880
     - 379.7 (far, SS)
   * -
     -
     - shift
     - 35 / 35 / 35
     - 131.4 / 67.8 (near)
     - 83.1 / 47.0 (near)
     - 1380
     - 379.7 (far, SS)
   * - ring out (output, ``ring_clk``)
     - ``ring_out_valid``, ``ring_out_data[*]``
     - func
     - -35 / -25 / -15
     - -8.7 / -2.1 (near)
     - -15.3 / -3.7 (near / far)
     - 680
     - 175.6 (near, SS)
   * -
     -
     - shift
     - -35 / -25 / -15
     - -8.7 / -2.1 (near)
     - -15.3 / -3.7 (near / far)
     - 1180
     - 175.6 (near, SS)
   * - ring rst n (input, ``ring_clk``)
     - ``ring_rst_n``
     - func
     - 50 / 30 / 15
     - 106.3 / 48.3 (near)
     - 66.4 / 28.0 (near)
     - 785
     - 280.3 (far, SS)
   * -
     -
     - shift
     - 50 / 30 / 15
     - 106.3 / 48.3 (near)
     - 66.4 / 28.0 (near)
     - 1285
     - 280.3 (far, SS)
   * - scan in (input, ``core_clk``)
     - ``scan_in[0]`` to ``scan_in[3]``
     - func
     - 75 / 50 / 30
     - 100.9 / 41.1 (near)
     - 93.0 / 49.5 (near)
     - 605
     - 512.1 (far, SS)
   * -
     -
     - shift
     - 75 / 50 / 30
     - 100.9 / 45.8 (near)
     - 92.9 / 40.2 (near)
     - 4335
     - 3334.4 (far, SS)
   * - scan out (output, ``core_clk``)
     - ``scan_out[0]`` to ``scan_out[3]``
     - func
     - 20 / 15 / 15
     - 35.9 / 36.6 (near)
     - 44.3 / 28.5 (near)
     - 395
     - 305.1 (far, SS)
   * -
     -
     - shift
     - 20 / 20 / 20
     - 35.9 / 31.9 (near)
     - 44.4 / 37.8 (near)
     - 4130
     - 3127.4 (far, SS)
   * - ring scan in (input, ``ring_clk``)
     - ``scan_in[4]``
     - func
     - 55 / 40 / 25
     - 92.9 / 48.9 (near)
     - 73.0 / 37.5 (near)
     - 2730
     - 2230.0 (far, SS)
   * -
     -
     - shift
     - 55 / 40 / 25
     - 92.9 / 48.9 (near)
     - 73.0 / 37.5 (near)
     - 4230
     - 3230.0 (far, SS)
   * - ring scan out (output, ``ring_clk``)
     - ``scan_out[4]``
     - func
     - 50 / 40 / 35
     - 66.1 / 45.2 (near)
     - 87.2 / 56.3 (near)
     - 2635
     - 2131.7 (far, SS)
   * -
     -
     - shift
     - 50 / 40 / 35
     - 66.1 / 45.2 (near)
     - 87.2 / 56.3 (near)
     - 4135
     - 3131.7 (far, SS)
   * - test (input, ``core_clk``)
     - ``scan_en``, ``test_mode``
     - func
     - 135 / 110 / 90
     - 166.4 / 103.2 (near)
     - 150.2 / 103.2 (near)
     - 565
     - 473.5 (far, SS)
   * -
     -
     - shift
     - 135 / 105 / 80
     - 166.4 / 107.9 (near)
     - 150.1 / 93.9 (near)
     - 1475
     - 473.5 (far, SS)

The table is kept in ``flow/dcu_engine/budgets.tcl``, which both of the engine's SDC files read, and its figures stand again
in ``signoff/dcu_engine.toml``, with the largest earliest time of the three corners. Sign-off reads the SDC once for each
corner and names the corner in ``SIGNOFF_CORNER``, so each corner gets its own earliest time. The flow times SS and FF in one
session and takes the FF earliest time, at which the engine's own hold is shortest. Both modes hold the test pins, so their
figures were taken with the hold lifted, and in shift mode from the top's functional delay at its pin. They switch only at
the shift clock, and the engine's flow therefore does not time their setup at ``core_clk``, only their hold.

Flat timing (``make check-flat-timing``) reports, for every group and every engine, the budget, the flat figure and the
margin between them, at SS and FF in both modes, and fails on any negative margin. It also times the engine alone against
the same table and fails where the engine misses it. You can check a changed table before it is committed by setting
``FLAT_BUDGETS`` to its path.

Latency and throughput
----------------------

The latency target is 22 cycles from the edge at which a one-beat compressed line is accepted at the response pins to the
edge at which its first beat is seen at the egress pins, with the engine idle and the slot at the head. The budget by unit
is below. The testbench measures 19 cycles for every engine (run ``bench_rtl`` in ``runs/``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Edges
   * - Pin register, lookup register, scoreboard lookup, skid, engine bus register, engine pin register
     - 6
   * - Input FIFO, from the pin register to the head
     - 3
   * - Decoder, from the FIFO head to completion
     - 5
   * - Reorder buffer, from completion to the engine's egress register
     - 4
   * - Top egress station
     - 1

Each engine returns a one-beat line every 16/W = 2 cycles, so the block sustains W/4 = 2 lines a cycle. The throughput run of
the testbench (one-beat lines, host ports interleaved evenly, 16 credits on every egress port) measures 2,000 lines in 1,000
cycles. The egress credit loop takes eight cycles, so an egress port runs at one beat a cycle only when the host has granted
at least 8 credits. The minimum grant assumes a credit driven in the cycle in which its beat is on the pins. A host that
returns it a cycle later needs one more. The testbench finds that minimum in its ``credits`` run.

Verification
------------

The reference model (``model/dcu_model.py``) compresses and expands lines, computes the CRC-32 and gives the completions of
the whole block in request order. It writes the test lines in ``tests/cases/``. The self-checking testbench drives ``dcu_top``
from the interface specification alone, in twelve runs under Verilator. The ordering rules of the scoreboard, reorder buffer and
credits are model-checked with Murphi (``make model``, see ``formal/README.rst``).

The message model covers allocation, response beats, completions, FIFO and egress credits, and a core or ring reset alone
with the partners' duties. The pipeline model follows every table from the lookup to the egress one edge at a time, with the
stalls and bypasses of this specification. Both check ownership of tags and slots, the data and order of completions, and
freedom from deadlock, at the smallest sizes at which requests collide (two tags, two host ports, two slots). The models
found that the fabric's reset duty must also cover the remaining beat of a line open at the reset, which the interface now
states. They also found two rules that the RTL now follows: an unexpected line is dropped whole, with its second beat
(DR-15), and the ring side keeps its request low for four ring cycles before a new register access (DR-16, checked by an
assertion in every testbench run, not proved).

The checks that ``signoff`` does not make are the project's own short scripts, each of which has been seen to fail on a
damaged input.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - What it holds
   * - Four-state reset
     - ``scripts/check_x_reset.sh``
     - No control output is unknown after reset, in Icarus, on the RTL or on netlists (the ``scan_out`` chain ends of a
       scanned netlist are data and are left out)
   * - SLVT share
     - ``scripts/slvt_share.py``
     - At most 28% of a level's cells are SLVT
   * - Scan shift
     - ``scripts/scan_shift.sh``
     - A pattern shifts through every chain in exactly its length, with the expected inversion
   * - Flat timing
     - ``scripts/flat_timing.sh``
     - Setup and hold of the whole design at SS and FF in both modes, and the engine's port budgets against the arrivals
       at its pins
   * - Channels and utilization
     - ``scripts/check_channels.tcl``
     - Engine placement, mirroring, channels of at most 12 um, the die's aspect and the engine's utilization against
       52% or its listed miss
   * - Bus plan
     - ``scripts/check_bus_plan.tcl``
     - Pins, stations, feedthroughs and routed layers against ``flow/dcu_top/bus_plan.json``
   * - Static IR drop
     - ``scripts/ir_drop.tcl``
     - The drop on each rail at the specified SRAM power, against 0.5% in the engine and 2.5% in the top grid
   * - Floorplan and scan targets
     - ``scripts/check_floorplan.tcl``
     - The placed engine's utilization, keep-outs, pin sides, SRAM orientation, chains and routing layers

The scan shift check covers both levels. It traces every chain of the engine and top databases through buffers and
inverters, and at the top it requires chain 5 + 5k + j to run from ``scan_in[5 + 5k + j]`` through pin j of
``u_engine<k>`` to the ``scan_out`` of the same index. The netlists written from both databases are then shifted in Icarus,
with the engine's netlist in all four places. Every chain must give its first known bit after exactly its traced length,
with the traced polarity, and no unknown bit after that. The kit's flip-flop models are copied with 10 ps from clock to
output, because without any delay a flip-flop deeper in the clock tree takes its neighbour's new bit on the same edge. You
run it with ``make check-scan``, which reads ``SCAN_DATABASE`` and ``SCAN_TOP_DATABASE`` (``build/dcu_top/final.odb``
unless set) and fails when either is missing. Set ``SCAN_TOP_DATABASE`` empty to check the engine alone.

The drop check runs PDNSim on the routed database of a level without its Liberty views. Every logic cell draws the power that
the level's ``signoff`` run reported on its workload, every register file the figure given under Power, and each engine at
the top the sum of its own cells and register files counted the same way. The engine is fed over its M6 supply pins and the
top at its bumps. You run it with ``make check-ir`` once both levels have been signed off.

RTL freeze
----------

The RTL is frozen. Both levels have been taken from it through clock trees, routing and GDS, and ``signoff`` has run whole
on each (see ``runs/index.rst``). From here on an RTL change needs a reason from a report, a review or a failing test, and
that reason is given in its commit and in :doc:`design_review`.

The frozen outline follows from the engine outline above (47.2% utilization, see *Engine outline*) with the channels and
strip above:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Engine outline
     - 88.992 x 127.980 um (11,389 um2)
   * - Die width
     - 182.304 um
   * - Die height
     - 328.320 um
   * - Die area
     - 59,854 um2 (0.0599 mm2)

Release 1.0
-----------

Release 1.0 is commit b75ef06. It was built from a clean checkout by ``make signoff`` and is not signed off: the engine
gives SIGNOFF PASS, also under the release bars, and the top gives SIGNOFF OPEN with four pins over the slew limit at
SS (worst 0.369 ns). The bus plan check fails on five of its thirty items and flat timing on the engine's early port
budgets, while flat setup and hold pass. ``runs/release_1_0.rst`` records the run and what stays open.
