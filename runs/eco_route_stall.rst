The top's ECO route that stopped converging
============================================

The clean build at deef0c6 (:doc:`signoff_deef0c6`) was stopped in the top's ECO route, whose third attempt went from
3,439 violations to 120 by its tenth iteration and stayed at 119 to 120 for sixteen more. Its DRC report is written
only at the end, so the place of those violations was unknown.

Where the violations were
-------------------------

The third attempt was run again on the same database (``9_eco_placed.odb``, ``9_eco.guide`` and the two cleared pins
of that build) with ``-drc_report_iter_step 1``, on eight threads, and stopped after two iterations. It repeated the
stopped run's counts exactly (3,439 after iteration 0, 1,802 after iteration 1). Its report of iteration 1, read by
layer, place and source:

.. code-block:: text

   M6/V6/M7 markers      Short M6 96, Short M7 57, cut spacing V6 15, end-of-line keep-out 6, others 4
   y of the markers      66.1 to 66.8 um (70 markers), 70.08 to 70.14 um (99 markers), elsewhere 9
   sources               VDD 46, u_engine3 30, u_engine0 16, then in_data[...] and engine_eg_data[...] nets
   Short M7  in_data[338] in_data[340]   (63.552, 66.816) - (63.584, 193.131)
   Short M6  in_data[338] u_engine0      (63.541, 70.144) - (63.659, 70.176)
   Short M6  in_data[338] VDD            (63.541, 70.144) - (63.659, 70.161)

The near engines span y = 66.96 to 194.94 um. So the markers sit at their south edge, where the far engines' buses
climb to M7 out of the strip: an M7 short runs the whole engine length between two bus bits on one track, and the
M6 shorts are jogs into the engine's M6 obstruction and the VDD strap at y = 70.14 um. The nets are those that the
ECO laid again: of its 296 sized drivers, 269 drive ``in_data`` bits of the far engines. Over the near engines every
M7 track is taken by a bus bit, so a bit that the incremental global route sends down another column finds its track
held for 126 um, and the detailed router's windows are too small to shift a whole column of bus bits.

Cause in the estimate
---------------------

Before detailed routing, the global-route stage repairs slew on its estimate with a 20% margin, and left these
drivers alone. A global route run again on the same build's ``8_global_route.odb`` with the stage's corrected layer
capacitance gives, for the 274 engine input nets that the ECO sized, an estimate of 0.694 to 1.526 times the
extracted slew (median 0.939); the lowest ratios are the far engines' ``in_data`` bits, whose M7 wire couples to a
neighbour on each side along its whole length. With the kit's capacitance instead, the ratio was 0.565 to 1.34 for
those nets.

Fix (commit 2c74643)
--------------------

The global-route stage now sizes the drivers of every net into an engine input (clock nets excepted) by the ECO's
own rule, a size at a time, until the estimate is under 48% of the limit: the ECO's bar of 70% times the lowest
ratio, 0.69. The rule is in ``flow/dcu_top/slew_sizing.tcl``, which the ECO sources too. On the clean build at
2c74643 (:doc:`signoff_2c74643`) the stage read 1,140 nets into the engines' inputs and sized 684 cells in four
rounds (566, 123, 4 and 3 nets over the bar; the three left are NOR2x1 credit drivers, which have no larger cell
in the ladder). Its judge stayed where it was without the sizing (the first start of the same build at beb997d):
setup +10.2 ps at SS in both, hold at FF +10.0 ps against +6.9 ps.

The ECO route also writes its markers every fifth iteration now (commit beb997d), so a route that stalls shows where.

What is open
------------

- ``engine_eg_credit[1]`` (far engine 1's credit input) is driven by a NOR2x1 with an estimated 542 ps of slew at the
  engine's pin. The engine's pins carry no slew limit at the top, so neither repair nor sign-off flags it, and the
  ladder has no NOR2 sizes. Not changed.
