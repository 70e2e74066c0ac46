The top's ECO reading setup 31 ps better than sign-off
======================================================

The clean build at 2c74643 (:doc:`signoff_2c74643`) missed setup at the top by 15.1 ps at SS on two endpoints, on a
path that its ECO had read at +16.5 ps after repair. This record finds where the ECO's view and the routed one part,
and gives the fix (commit 5b7aaf5). The runs below read that build's databases again; none of them is part of a build.

The two views of the path
-------------------------

The finish stage's own report (``final_setup.rpt``, read from ``final.spef``) gives the same -15.1 ps as sign-off, so the
gap is not in the extraction. A session that loads ``9_eco_placed.odb`` with ``9_route.spef``, as the ECO does, and the
same path in the finished database:

.. code-block:: text

                                           ECO's view           finished, final.spef
   u_skid0/place8542/Y  BUFx10  cap       102.2 fF   71.8 ps     53.3 fF   71.8 ps
   u_skid0/load_slew11413/Y  BUFx16f      36.2 fF   78.7 ps     49.4 fF   76.4 ps
   u_skid0/place8540/Y  BUFx6f            57.9 fF   37.3 ps     57.8 fF   94.4 ps
   place8333/Y          BUFx3             28.1 fF   34.7 ps     28.0 fF   38.0 ps
   slack                                  +39.0 ps               -15.1 ps

``load_slew11413`` is a buffer that the ECO's ``repair_design`` put into ``u_skid0/net8542`` (65 loads). In the ECO's
session the parasitics came only from the extraction of the routed database, so the old net kept its whole extracted
wire (30.3 fF) with half its loads gone, and the new net ``u_skid0/net11413`` had no wire at all (the tool warns
"no estimated parasitics. Using wire load models"). Routed, the new net has 13.3 fF of wire and 4.7 kOhm over 134
segments, and its wire delay to ``place8540``'s input, which the report counts in that cell's line, is about 29 ps.

An estimate for the changed nets
--------------------------------

The ECO now estimates every net from placement first and then reads the extraction over it (commit 5b7aaf5), so that
the resizer estimates again each net that it changes or adds. Run on the same ``9_route.odb`` (the probe prints each
net's capacitance at each step):

.. code-block:: text

   u_skid0/net8542   wire  estimated 25.31 fF, extracted 30.34 fF, after repair_design 13.42 fF (estimated again)
   net8333           wire  estimated 13.15 fF, extracted 23.77 fF, after repair_design 23.77 fF (unchanged net)
   u_skid0/net11413  wire  new net, 11.89 fF estimated
   timing: routed          SS setup WNS -12.8 ps     (as before: unchanged nets keep their extraction)
   timing: after repair    SS setup WNS +10.1 ps     at u_distributor/g_engine[1].bus_payload[235]

The repair made the same changes as in the build (7 buffers in 8 nets, 25 cells sized, 43 nets changed). The estimate
is still short of the routed wire: it reads the path at +10.1 ps where the routed database gives -15.1 ps, and on the
unchanged nets it reads 15 to 45% less wire capacitance than the extraction. Setup is therefore repaired with a margin:

.. code-block:: text

   -setup_margin 30   20 endpoints, 10 cells resized (3 up, 7 to a faster Vt), 3 buffers, SS setup +30.3 ps,
                      hold +24.4 ps SS / +5.8 ps FF, 65 nets changed, 0 slew pins over
   -setup_margin 40   66 endpoints, stalled at +29.2 ps at bus_payload[235] from the 33rd pass, then stopped with
                      GRT-0703 (no segment connects to the pin position) in the incremental global route

So the ECO repairs to 30 ps. Whether the routed result then meets sign-off is measured by the next clean build, not here.

What is open
------------

- The margin covers the estimate's shortfall on this path (25 ps), with 5 ps left. A net that the ECO changes and the
  router lays much longer than its estimate can still miss; only a second extraction after the ECO route would show it,
  and the flow has no second round.
- The path itself: its launch register's clock arrives 71 ps after the capture register's (476.5 against 405.1 ps at
  SS, 24.4 ps of it given back as reconvergence), and ``place8333``, a BUFx3, drives 28 fF into an AO222x2 of each
  distributor queue. Neither is changed.
