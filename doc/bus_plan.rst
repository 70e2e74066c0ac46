Top-level bus plan
==================

The top level of Okanagan-DCU holds four copies of the engine partition in two columns of two, above a strip of its own
logic. Every one of the 1,685 ports leaves the die on its short south edge. Beats enter on the two response ports in the
middle of that edge, pass the scoreboard lookup and the skids in the strip, and are spread by the distributor to the
four engines above. Completions come back down from each engine to its egress station at the foot of its column and
leave on the outer groups of pins. The plan is kept as data in ``flow/dcu_top/bus_plan.json``, which the floorplan and
pin scripts read and which the routing scripts will read.

Floorplan
---------

Engine 0 stands south-west and engine 1 north-west. Engines 2 (north-east) and 3 (south-east) are mirrored about the
vertical axis (MY), so every engine has its egress pins on the outer side of the die. The near engines (0 and 3) drive the
outer egress groups and the far engines (1 and 2) the inner ones. Standard-cell rows exist only in the strip, so the
channels between the engines carry wires alone.

The die is derived from the engine's outline, the channels and the strip. Its width follows from the two columns, and
the 1:1.8 ratio then sets the height. Whatever height the engines, the row channel and the margin leave is the strip.
The outline is frozen, so the strip takes whatever utilization its cells need, and the floorplan stage stops above 60%.
The floorplan stage prints the derivation (lines beginning with ``outline:``) in every build.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Engine outline
     - 88.992 x 127.980 um
     - the engine's abstract
   * - Margin
     - 1.08 um
     - four rows, on every side
   * - Column channel
     - 2.136 um
     - 2.16 um asked, then the east column is moved onto the M5 tracks
   * - Row channel
     - 4.32 um
     - room for the far engines' pins to turn up to M7
   * - Die width
     - 182.304 um
     - 2 x 88.992 + 2.16 + 2 x 1.08
   * - Die height
     - 328.320 um
     - 1.8 x width, on the row grid
   * - Die area
     - 59,854 um2
     -
   * - Strip
     - 66.960 um
     - 328.320 - 2 x 127.980 - 4.32 - 1.08
   * - Strip needed
     - 64.4 um
     - cells (3,976 um2) x 1.3 / 0.55 plus the register files with their keep-outs, over the 180.144 um strip width,
       plus margin and engine keep-out

The factor of 1.3 covers scan flip-flops, port buffers and repair, measured from the synthesized netlist to the placed
one. The 0.55 is the target share of the row area, and the first placements used 49%.

The four scoreboard register files (``fakeregfile_128x64``, 8.36 x 33.6 um) stand in one row at the centre of the strip,
4.32 um above the south edge so that the pin-access band stays free. Copy 0 serves response port 0 and has its pins facing
west (R0), copy 1 has them facing east (MY). The two copies stand back to back with 4.32 um between them, and 5.4 um stays
free on each pin edge for the hold buffers of their inputs.

Pins
----

The pins are placed in groups from west to east. A group that follows an engine takes the order of that engine's pins
along the edge, so the mirrored engines' groups run in descending bit order.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Follows
   * - ``eg0``
     - ``eg0_data``, ``eg0_valid``, ``eg0_last``, ``eg0_poison``, ``eg0_credit``
     - 260
     - ``u_engine0``
   * - ``eg1``
     - ``eg1_*``
     - 260
     - ``u_engine1``
   * - ``rsp0``
     - ``rsp0_data``, ``rsp0_tag``, ``rsp0_raw``, ``rsp0_valid``, ``rsp0_ready``
     - 267
     -
   * - ``control``
     - engine 0 and 1 scan, ``alloc_even_*``, ``ring_in_*``, top scan, clocks, resets, ``scan_en``, ``test_mode``,
       ``ring_out_*``, ``alloc_odd_*``, engine 2 and 3 scan
     - 111
     -
   * - ``rsp1``
     - ``rsp1_*``, in the reverse of ``rsp0``'s order
     - 267
     -
   * - ``eg2``
     - ``eg2_*``
     - 260
     - ``u_engine2``
   * - ``eg3``
     - ``eg3_*``
     - 260
     - ``u_engine3``

``core_clk`` falls at the middle of the ``control`` group, which is the middle of the edge. The pins fill slots spread
evenly between the margins, one every 0.107 um, and the slots cycle through M3, M5 and M7, so each layer carries a pin
every third slot. A slot that lands on an M5 or M7 supply strap moves to the next layer, which is why M3 carries more than
a third. A pin always keeps the tracks on either side of it free.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Average spacing
     - Closest spacing
   * - M3
     - 585
     - 8.6 tracks
     - 3 tracks
   * - M5
     - 551
     - 6.8 tracks
     - 4 tracks
   * - M7
     - 549
     - 5.1 tracks
     - 2 tracks

Buses
-----

Every bus runs from a register to a register. None has a repeater along its route and none passes through an engine.
Two stations are not plain registers. The egress station drives the engine's ``eg_credit`` through one AND gate of two
of its own registers, the credit pin register and the registered allocation ready (DR-19), so that the credit loop keeps
its length. These pins stand in the bus's ``gated`` list in ``bus_plan.json``. The flow splits the egress stations' large
clock gates into copies at the top level, and ``eg_valid`` reaches their enables. A clock gate counts as a register of the
station whose registers it alone clocks, because its latch holds the enable at the clock edge.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - From
     - To
     - Route
   * - ``rsp0``, ``rsp1``
     - 267 each
     - response pins
     - pin register, lookup stage and skid of the port
     - strip, M2 to M7
   * - ``alloc``
     - 36
     - allocation pins
     - scoreboard pin register
     - strip, M2 to M7
   * - ``engine0_in``, ``engine3_in``
     - 266 each
     - distributor bus register
     - near engine's pin flops
     - strip, M2 to M7
   * - ``engine1_in``, ``engine2_in``
     - 266 each
     - distributor bus register
     - far engine's pin flops
     - M7 over the near engine of the same column, ``engine1_in`` partly over engine 3
   * - ``engine0_eg``, ``engine3_eg``
     - 260 each
     - near engine's egress register
     - egress station, then the outer pin group
     - strip, M2 to M7
   * - ``engine1_eg``, ``engine2_eg``
     - 260 each
     - far engine's egress register
     - egress station, then the inner pin group
     - M7 over the near engine of the same column
   * - ``ring``
     - 45
     - ``ring_in`` pins
     - ``ring_out`` pins
     - top node, engines 0 to 3, exit register
   * - engine control
     - 52
     - clock, reset, scan and test pins, reset distribution
     - every engine
     - strip, and M7 over the near engines

A far engine's buses leave its south edge into the row channel, step up to M7 there and run straight down over the near
engine into the strip. The near engines route only up to M6, so their abstract blocks M1 to M6 over their cores and leaves
M7 free. The top's own M7 supply straps take about 12% of the tracks over an engine, which leaves about 1,220 tracks for
the 551 nets that cross each near engine (in and egress buses, control and one ring link).

The abstract obstructs M1 to M6 only as far as the engine's own shapes reach, which stops 2.137 um short of its north
edge. This turn band is free to the top's router on every layer, and the far engines' buses use it together with the row
channel to turn from their M5 pins to free M7 tracks. The row channel alone is not enough: with the band closed by routing
blockages, global routes of the clean build's tree ended with overflow after all 50 congestion iterations, beside the near
engines' outer edges, where the M7 straps leave the fewest tracks. So a far engine's bus may use M2 to M6 in the
turn band (``turn_band_um`` in ``bus_plan.json``) and only M7 over the rest of the near engine.

The strip buses use M7 as well as M2 to M6. A third of their pins stand on M7, and the four register files, whose
obstructions cover M1 to M4, stand over the response pins, so M5 and M7 are the only vertical layers there. M7 also
carries the distributor's long wires across the strip. With the global router given no M7 capacity in the strip outside
the pin band, the register files and the top 6.48 um, the setup TNS at global route grew from -6.9 ns to -28.1 ns, most
of it on the distributor's buses, so M7 stays open in the strip.

In the first placements, repair added a buffer on 130 to 200 of the far engines' 520 egress nets where they enter the
strip, because the engine's output drivers see about 140 um of wire. These buffers sit in the strip at the end of the
route.

The placer puts some of the distributor's engine-1 drivers in the east half of the strip (22 of the 266 nets in the
release 1.0 build). Those nets run up on M7 over engine 3 and turn west in the row channel, which is as short as the
planned route over engine 0, so the plan lets ``engine1_in`` run partly over ``u_engine3``. With them, 573 nets cross
engine 3 on about 1,220 free M7 tracks.

``make check-bus-plan`` holds the routed top to these layers and stations, and ``make check-bus-plan-faults`` shows it
failing on two damaged copies of the routed top (a credit gate fed from another station, and a register of another
station on an egress clock gate).

Power
-----

The strip has the usual M1 and M2 rails and M5 and M6 straps. M7 straps run over the whole core, engines included, and
M8 and M9 form a mesh above them. Each engine's supply pins are its own M6 straps, which the top reaches from its M7 straps
through a macro grid that only adds vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (each rail)
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um (rows)
     - strip
   * - M5
     - 0.12 um
     - 5.4 um, and 2.7 um over the register files
     - strip
   * - M6
     - 0.288 um
     - 5.4 um
     - strip
   * - M7
     - 0.544 um
     - 10.8 um, VDD and VSS 5.4 um apart
     - whole core
   * - M8, M9
     - 1.6 um
     - 5.4 um, VDD and VSS 2.7 um apart
     - whole core

The via arrays between M6 and M7 use a cut pitch of 0.078 um, and those between M8 and M9 0.114 um, because the default
arrays break the rule deck's cut spacing.

M8 and M9 carry no signals, so their straps stand twice as dense as M7's. The spacing of 1.1 um between a VDD and a VSS
strap keeps the rule deck's 1 um for wide metal.

The supply bumps stand on a 20 um checkerboard centred on the die, so each rail has a bump every 40 um along both axes.
Each bump is a 16 um pad that lands on every M9 strap of its rail beneath it along the whole pad. It is modelled as ten
squares of the strap's width (1.6 um) side by side along each such strap. These squares are the block pins of ``VDD``
and ``VSS`` and also the sign-off tool's supply sources, listed in ``flow/dcu_top/power_sources.toml``, which the grid
stage writes (``make top-sources`` copies it into the repository).

Working with the plan
---------------------

You build the top with the make targets below. Each stage reads the database of the stage before it from
``build/dcu_top`` and writes its own. Scan swap and stitching are the engine flow's scripts, run on the top.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``top-views``
     - ``views/dcu_engine.lef`` and ``views/dcu_engine_SS.lib``, ``_TT.lib`` and ``_FF.lib``, one session a corner
   * - ``top-macros``
     - ``1_macro_place.odb``: die, engines, register files, rows and tap cells
   * - ``top-pdn``
     - ``2_pdn.odb`` and ``power_sources.toml``
   * - ``top-pins``
     - ``3_scan_swap.odb`` and ``3_pins.odb``
   * - ``top-global-place``
     - ``4_global_place.odb``
   * - ``top-place``
     - ``5_scan_stitch.odb``, ``6_detail_place.odb`` and ``reports/place_timing.rpt``
   * - ``top-sources``
     - copies ``power_sources.toml`` into ``flow/dcu_top``

To change the pin order or an engine's slot, you edit ``bus_plan.json``. A port range is written in the order you want
its bits on the edge (``rsp0_data[0:255]`` runs west to east from bit 0), and every port must be in exactly one group.
The channel widths, margins and strip factors are set at the top of ``flow/dcu_top/floorplan.tcl``.

The engine views are written with the engine's clocks propagated. The timing model takes the clock pin's delay to the
registers as insertion delay, and the top takes that delay off every output arc while its own clocks are ideal. Written
with ideal clocks, a placed engine's outputs were modelled as arriving 600 ps before the clock, which hid every path out
of the engines.
