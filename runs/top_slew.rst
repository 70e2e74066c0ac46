Top slew, estimate against extraction
=====================================

Sign-off found 476 pins over the 0.32 ns slew limit at SS on the clean build's routed top, worst
``u_distributor/_2116_/Y`` at 0.539 ns (see :doc:`release_signoff`). The repair before detailed routing had found 52 slew
misses on global-route parasitics. A timing session with the flow's SDC (without the functional mode's case analysis)
finds 491 on the sign-off SPEF.

Comparison
----------

The clean build's ``8_global_route.odb`` was routed globally again with the stage's layers and adjustments (559 s on
four threads), estimated with ``estimate_parasitics -global_routing -spef_file``, and compared net by net with the SPEF
that sign-off extracted from ``final.odb``. The per-layer lengths of each net came from the global route and the
detailed route of ``9_route.odb``. The scratch scripts are not part of the flow.

.. note::

   ``estimate_parasitics -global_routing`` on a database read back from disk builds each net from the stored guides as
   disconnected pieces, and the timer then sees about 17 ps of slew on a 200 um net. Every estimate below comes from a
   session that routed the design itself, as the flow's stage does.

On the fresh global route the estimate flags 104 pins, 50 of them among the 491. Over the whole top it is close: 97,477
fF of wire capacitance against 103,022 fF extracted, and 21,580 kohm of resistance against 19,058 kohm. The global and
detailed routes put the same length on each layer within 1%, except M2 (the detailed router moves about a third of it to
M4). The misses come from capacitance per micron:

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
over the 12,471 nets with more than 5 um of route. Resistance fitted the same way agreed within the noise of the fit,
and in total the estimate is 12% high.

The misses sit on one kind of net. Of the 491 pins, 273 drive the far engines' input buses, 164 receive the far engines'
egress buses where they enter the strip, 53 are in the strip and one is a scan input. A far engine's bus runs about 190
um on M7 over the near engine, in a dense bundle, and 70% of its extracted capacitance is coupling to its neighbours
(87% on the worst nets, against 60% on the strip's nets). The violating nets have 1.40 times the estimated capacitance,
and their resistance is within 5%.

Correction
----------

The global routing stage (``flow/dcu_top/route.tcl``) now sets the fitted capacitance on M3 to M7 and leaves M2 and
every resistance at the kit's figures, which estimate high. With the corrected capacitance the estimate flags 305 pins,
193 of them among the 491. The rest stay under the limit because the worst bundles couple more than the average M7 net:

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
was stopped, and with M7 also closed in the strip it took 12, where the tree without them needs 9 to 12. The stations
were left out, and the repair at the margin buffers these nets where it needs to.

Global route with the changes
-----------------------------

The changed stage ran on a copy of the clean build's ``7_cts.odb`` on four threads, in 6,950 s and 2.1 GB (the clean
build's stage took 29 min 42 s on fourteen). It ran to its judgement and stopped there, on hold:

.. code-block:: text

   timing: at global route          SS setup WNS  -193.5 ps TNS   -6929.2 ps, hold WNS    -2.2 ps TNS     -2.2 ps
   [INFO RSZ-0034] Found 1001 slew violations.
   [INFO RSZ-0039] Resized 523 instances.
   [INFO RSZ-0038] Inserted 864 buffers in 612 nets.
   timing: after repair_design      SS setup WNS  -112.0 ps TNS  -16932.1 ps, hold WNS   -10.5 ps TNS    -16.0 ps
   [INFO RSZ-0094] Found 813 endpoints with setup violations.
   [INFO RSZ-0046] Found 641 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 643 hold buffers.
   slew: 73 pins over the limit on global-route parasitics
   judge: SS setup -93.0 ps at u_distributor/g_engine[3].bus_payload[46]$_DFF_P_/D
   judge: FF hold -67.3 ps at ring_out_data[1]$_DFF_P_/SI
   [ERROR FLW-0070] register paths after global routing: hold at FF is -67.282555 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build's stage (kit estimate)
     - Changed stage (corrected estimate)
   * - Slew misses the repair found (with its margin)
     - 52
     - 1,001
   * - Slew pins over 0.32 ns after the stage, by its own estimate
     - 0 seen (491 once extracted)
     - 73
   * - Buffers inserted by slew repair, hold buffers
     - 34, 1
     - 864, 643
   * - Setup at SS after timing repair, WNS and TNS
     - -81.3 ps, -1.5 ns
     - -93.0 ps, -20.0 ns
   * - Hold WNS at FF after timing repair
     - -4.7 ps
     - -67.3 ps (bar -60 ps)
   * - Stage time
     - 29 min 42 s, fourteen threads
     - 1 h 56 min, four threads (``repair_design`` about 45 min)

The 73 pins left include the inputs of two ring clock leaf buffers (``clkbuf_leaf_19_ring_clk/A`` at 480 ps, against 254
ps extracted on the clean build), which the repair leaves to the tree, and the far engines' egress nets. The ring clock
leaf is also why the stage stopped: ``ring_out_data[1]`` is clocked 153.6 ps after the ring clock's mean, and its scan
input misses hold by 67.3 ps. The 864 slew buffers and 643 hold buffers were legalized among the tree's cells, which is
the likely reason the leaf's input net grew. The setup TNS grew tenfold on the corrected estimate, mostly on the
distributor's buses. So the stage as changed does not yet pass its own bar, and ``make signoff`` stops there until the
ring clock leaves are repaired or the margin is lowered. Neither was tried.

What was not run
----------------

The changed stage was not taken through detailed routing, so its slew was not extracted. The margin and the fit rest on
one layout, the clean build's. No smaller margin was tried, for lack of time (each run of the stage took about two hours
on four threads).
