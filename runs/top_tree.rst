Top clock tree on the closed engine
===================================

The top was built again from its floorplan on the engine of :doc:`engine_closure` (views written from that engine's
``final.odb`` before its ECO), with the routing work of :doc:`top_slew`, :doc:`top_eco_stage`, :doc:`top_bus_layers`
and :doc:`top_ir` merged, and the RTL of DR-18 and DR-19. Every stage ran from ``make``, the placement stages on four
and six threads and the clock tree and global routing on eight. Three changes followed from what the stages showed.

Placement
---------

The engine's new ``scan_en`` budget leaves its pin a setup check of over 1 ns, and the top's placement stage, unlike its
later stages, did not drop the test pins' setup. Placement then saw its worst paths at the four engines' ``scan_en`` pins
and repair worked on them:

.. code-block:: text

   timing: setup at SS, 5% OCV, ideal clocks: WNS -1386.7 ps, TNS -5495.9 ps
     -1386.7  0      2      scan_en                                              u_engine2/scan_en

With ``drop_test_pin_setup`` in both placement steps the placed top has +18.2 ps at SS with ideal clocks, and the port
band holds 4,307 cells at a mean of 7.9 um from their pins, as in :doc:`top_band`.

Far engines
-----------

The top's tree balanced the far engines to the latest of the top's flops and the near engines, and left them late.
With the engine's shorter tree the far engines stood 45 and 66 ps behind that target. Every branch is now levelled to
the latest one, which put the top's flops at 450 ps at SS, as in :doc:`top_band`. Levelling is done on the mean of the
SS and FF arrivals, and the far engines' clock crosses the near engine on an unbuffered M7 wire whose delay scales
less with the corner than the buffers' do, so they remain 30 ps early at SS and 20 ps late at FF.

Clock gates
-----------

The first global route on this tree read -248.6 ps of hold at SS before any repair, at ``u_egress3/eg_data[0]`` (SI).
A probe on the same database with the kit's layer values showed the cause in the capture clock:

.. code-block:: text

     2   13.5   26.0   59.2  293.5 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_L)
     1   12.1  189.4  111.2  404.7 ^ u_egress3/u_data_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2    4.4   22.4   64.9  469.5 ^ clkbuf_0_u_egress3/data_clk/Y (BUFx12_ASAP7_75t_L)
     ...
    11   42.7   36.0   41.3  546.4 ^ clkbuf_leaf_14_u_egress3/data_clk/Y (BUFx12_ASAP7_75t_L)
               212.7   70.0  616.5 ^ u_egress3/eg_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The egress station's ICGx1 stood at x = 117.9 um, between its feeding leaf (77.9 um) and the root of its own tree
(161.5 um), and drove 44 um of wire. The distributor's bus gates had the opposite effect, their branches arriving 58 ps
before the free registers that feed them. The top's 28 large gates (skids, egress stations and distributor queues, 256
to 265 flops each) are now split over their flops as the engine's are, with the engine's procedure moved into
``flow/scripts/clock_gates.tcl``: one ICGx4 copy for every 40 flops, cut by location and placed at the middle of its
flops, 196 copies in all, and the tree that feeds the gates groups them within 20 um.

Scan order
----------

The shared stitching script keeps each clock gate's flops together within a chain. In the top the six entries of a skid
interleave bit by bit, so a chain swept each skid six times, and the scan wire grew from 13.7 mm in
:doc:`release_signoff` to 33.9 mm. With the gates split at the tree, the top's chains now keep together the groups of
at most 40 flops that one copy will drive, cut by location as the tree stage cuts them (``SCAN_GATE_CLUSTER=40``, set
for the top only). This did not shorten the wire (36.7 mm), but fewer shift paths cross between copies, and the tree's
hold repair put in 1,006 cells instead of 1,521. The engine keeps whole gates, as built in :doc:`engine_closure`.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`top_band` (engine of the clean build)
     - Far engines levelled
     - Gates split
     - Chains by gate copy
   * - ``core_clk`` top flops, SS mean and spread (ps)
     - 448
     - 450.7, 418.6 to 480.1
     - 434.4, 423.4 to 463.7
     - 434.4, 423.4 to 463.7
   * - Engines off the top's flops at SS, FF (ps)
     - far engines 31 and 49 late
     - -34.0 to -7.5, +7.2 to +21.0
     - -31.6 to -9.2, +5.3 to +20.2
     - -31.6 to -9.2, +5.3 to +20.2
   * - Hold cells inserted at the tree
     - 6,838
     - 1,595
     - 1,521
     - 1,006
   * - Scan wire, chains in order (mm)
     - not measured
     - 33.9
     - 33.9
     - 36.7
   * - First global route, before repair, SS setup and hold (ps)
     - not recorded
     - -294.2, -248.6
     - not run
     - -248.7, -5.5
   * - First global route, FF hold (ps)
     - not recorded
     - -225.3
     - not run
     - -43.5

The global-route figures are on the estimate with the corrected layer capacitance of :doc:`top_slew`. The worst setup
path at global route runs from ``u_skid1/read_index[1]`` through the skid's read multiplexer (fanouts of 28 to 34 at
120 to 133 ps of slew) and the distributor queue's AO222 into ``u_distributor/g_engine[3].bus_payload[49]``, whose
register stands under the engine's pins.

The first global route needed 28 congestion iterations with whole gates and 33 with the split ones, where
:doc:`top_band` needed 13, and both reached no overflow (36.5% of M2 to M7 in use, M3 at 46.4% and M5 at 42.3%). The routing resources on M2 to M6 are 2.6% below those of the clean build's top; the cause was not found.

Repair at global route
----------------------

The stage's slew repair, with the corrected estimate and its 20% margin, inserted 453 buffers in 301 nets. The design
was legalized and routed again, and this second global route needed all 50 of its congestion iterations to reach no
overflow (36.8% of M2 to M7 in use). Timing on it was far worse than before the repair:

.. code-block:: text

   [INFO RSZ-0034] Found 363 slew violations.
   [INFO RSZ-0038] Inserted 453 buffers in 301 nets.
   timing: after repair_design      SS setup WNS  -403.2 ps TNS  -78561.6 ps, hold WNS   -59.2 ps TNS  -1008.8 ps
   timing: after repair_design      FF setup WNS   -28.2 ps TNS     -36.5 ps, hold WNS   -65.9 ps TNS  -2175.9 ps
   [INFO RSZ-0094] Found 1301 endpoints with setup violations.

Setup repair then brought the worst register path to -36.7 ps (``u_scoreboard/valid[75]``) within 475 iterations, and
was still working when this record was written, with the enable of a clock gate copy (``clock_gate_copy_62/ENA``, -83.3
ps) now the worst. The enables of the split gates reach every copy of their gate, up to 8 of them, so their wires are
longer than the single gate's.

So the top at global route is limited by congestion: each route takes 30 to 50 congestion iterations, and the detours
that the second one takes after slew repair cost more than the repair gained. The next step is to find where the demand
sits (congestion map of the first route, the scan wire in the skids, the band's pin density) before routing in detail.

What was not run
----------------

The global-route stage's setup repair, hold repair, third route and judgement had not ended when this record was
written, so the stage's figures after repair are not known, and the top was not routed in detail, extracted or signed off on this tree. The views
used here are the engine's before its ECO (:doc:`engine_eco_stage`). The chain order's effect on the congestion was not
measured apart from the other changes.
