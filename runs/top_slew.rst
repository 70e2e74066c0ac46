Top slew, estimate against extraction
=====================================

Sign-off found 476 pins over the 0.32 ns slew limit at SS on the clean build's routed top, worst
``u_distributor/_2116_/Y`` at 0.539 ns (see :doc:`release_signoff`). The repair before detailed routing had seen 52 slew
misses on global-route parasitics and left none that it could see. The same session with the sign-off SPEF read in
place of the estimate finds 491 (the flow's SDC, without the functional mode's case analysis).

Comparison
----------

The clean build's ``8_global_route.odb`` was routed globally again with the stage's layers and adjustments (559 s on
four threads), estimated with ``estimate_parasitics -global_routing -spef_file``, and compared net by net with the SPEF
that sign-off extracted from ``final.odb``. The per-layer lengths of each net came from the global route and the detailed
route of ``9_route.odb``. The scratch scripts are not part of the flow.

.. note::

   ``estimate_parasitics -global_routing`` on a database read back from disk builds each net from the stored guides as
   disconnected pieces, and the timer then sees about 17 ps of slew on a 200 um net. Every estimate below comes from a
   session that routed the design itself, as the flow's stage does.

Over the whole top the estimate is close: 97,477 fF of wire capacitance against 103,022 fF extracted, and 21,580 kohm
of resistance against 19,058 kohm. The global and detailed routes put the same length on each layer within 1%, except
M2 (the detailed router moves about a third of it to M4). The misses come from capacitance per micron:

.. list-table::
   :header-rows: 1

   * - Layer
     - Estimate (fF/um)
     - Extraction on global-route length (fF/um)
     - Ratio
   * - M2
     - 0.185
     - 0.146
     - 0.79
   * - M3
     - 0.154
     - 0.181
     - 1.17
   * - M4
     - 0.189
     - 0.205
     - 1.08
   * - M5
     - 0.172
     - 0.189
     - 1.10
   * - M6
     - 0.176
     - 0.209
     - 1.18
   * - M7
     - 0.147
     - 0.183
     - 1.25

The extraction column is a least-squares fit of each net's extracted capacitance on its global-route length by layer,
over the 12,471 nets with more than 5 um of route. Resistance fitted the same way agreed within the noise of the fit, and
in total the estimate is 12% high.

The misses sit on one kind of net. Of the 491 pins, 273 drive the far engines' input buses, 164 receive the far engines'
egress buses where they enter the strip, and 53 are in the strip. A far engine's bus runs about 190 um on M7 over the
near engine, in a bundle at the minimum pitch, and 70% of its extracted capacitance is coupling to its neighbours (87% on
the worst nets, against 60% on the strip's nets). The violating nets have 1.40 times the estimated capacitance, and
their resistance is within 5%.

Correction
----------

The global routing stage (``flow/dcu_top/route.tcl``) now sets the fitted capacitance on M3 to M7 and leaves M2 and every
resistance at the kit's figures, which estimate high. With the corrected capacitance the estimate flags 305 pins, 193 of
them among the 491. The rest stay under the limit because the worst bundles couple more than the average M7 net:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin
     - Capacitance, estimate / corrected / extracted (fF)
     - Slew, estimate / corrected / extracted (ps)
   * - ``in_data[292]``
     - ``u_distributor/_2116_/Y``
     - 42.6 / 50.0 / 63.5
     - 367 / 429 / 539
   * - ``in_data[347]``
     - ``u_distributor/_2061_/Y``
     - 28.4 / 35.4 / 62.4
     - 249 / 305 / 532
   * - ``in_data[759]``
     - ``u_distributor/_1641_/Y``
     - 29.1 / 36.0 / 54.9
     - 268 / 323 / 490
   * - ``engine_eg_data[314]``
     - ``wire11643/A``
     - 24.7 / 28.5 / 32.5
     - 270 / 304 / 453
   * - ``engine_eg_data[305]``
     - ``place11075/A``
     - 28.9 / 34.6 / 48.2
     - 243 / 287 / 447
   * - ``u_rsp0/_172_``
     - ``_45_/A``
     - 27.8 / 30.9 / 31.4
     - 405 / 447 / 447
   * - ``u_rsp0/_403_``
     - ``u_rsp0/_924_/C``
     - 13.3 / 14.8 / 29.8
     - 114 / 122 / 334

On the corrected estimate the extracted misses stand at a median of 0.77 of their extracted slew (0.69 before the
correction). A slew margin of 30% in ``repair_design`` covers 463 of the 491 (35% would cover 481), so the stage repairs
with 30%. The egress nets are left to the engine's output drivers: the repeater that ends each one already stands where
the bus enters the strip.

A station on each far engine input was tried as well: a BUFx4 in the top rows of the strip under its engine pin, placed
before the first global route, so that the distributor's register drives the strip and the station the 132 um over the
near engine. With the 532 stations alone the first global route had not converged after 26 congestion iterations when it
was stopped, and with M7 also closed in the strip it took 12, where the tree without them needs 9 to 12. The stations were
left out, and the repair at the margin buffers these nets where it needs to.

Global route with the changes
-----------------------------

RESULTS_GR

What was not run
----------------

The changed stage was not taken through detailed routing, so its slew was not extracted. The margin and the fit rest on one
layout, the clean build's.
