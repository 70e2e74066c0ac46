Engine output drive
===================

The top's last slew pin (:doc:`top_slew_margin`) is the strip end of a far engine's egress net, ``wire12605/A`` at
0.322 ns against 0.32 ns at SS, on ``engine_eg_data[421]``, driven by ``u_engine1/eg_data[165]`` across engine 0. Read
again on the re-run top (``final.odb`` and ``final.spef`` of that run, SS):

.. code-block:: text

   40.293  270.430  507.522  637.676 ^ u_engine1/eg_data[165] (dcu_engine)
          322.142   64.958  702.634 ^ wire12605/A (BUFx2_ASAP7_75t_L)

The net has one load, the input of a BUFx2 (0.44 to 0.61 fF): its 40.3 fF are wire, 135 um of M7 over engine 0 between
the far engine's bus neighbours, where the top can place no buffer. The driver is the engine's own output buffer, and
all 274 of the engine's outputs had the BUFx2 that ``buffer_ports`` inserts by default. The top's ECO of the clean build
(:doc:`signoff_deef0c6`) counted 212 nets from the engines' outputs above its 224 ps bar, none of which it can size.

Diagnosis
---------

The engine's Liberty view gives each output the output buffer's own table against the net's capacitance. At SS, for
``eg_data[165]``:

.. list-table::
   :header-rows: 1

   * - Output buffer
     - Delay at 5 fF
     - Delay at 40.3 fF
     - Slew at 5 fF
     - Slew at 40.3 fF
   * - BUFx2 (views of :doc:`signoff_deef0c6`)
     - 449.2 ps
     - 539.3 ps
     - 34.5 ps
     - 236.8 ps
   * - BUFx4 (trial below)
     - 449.6 ps
     - 496.4 ps
     - 24.4 ps
     - 124.3 ps

At FF the slew at 40.3 fF is 109.6 ps with the BUFx2 and 59.0 ps with the BUFx4, and the delay at 5 fF is the same
(241.3 and 240.9 ps), so a near engine's short egress nets keep their timing and a far engine's arrive 43 ps (SS) and
20 ps (FF) sooner.

The earlier attempt (16dc72e, 1da087e, taken out in 5713abd) set 45 fF on every output in the engine's SDC. Under
that load the flow's repair rebuilt the drivers inside the engine, and sign-off's drop rose to 0.85% at two new
buffers in the pin rows (``place848``, ``place850``). Sign-off's own power run loads every engine output with 5 fF
(its ``ports.sdc``), whatever the SDC says.

Fix
---

``flow/scripts/global_place.tcl`` buffers the inputs as before and the outputs with ``BUFx4_ASAP7_75t_L``
(``buffer_ports -outputs -buffer_cell``). The SDC keeps its 5 fF loads, so repair sees the same paths as before.

Trial
-----

The engine was built from synthesis to its views and sign-off with the change, in a clone of the repository with an
empty build folder, at four threads in every stage (``NUM_CORES=4 BACKEND_THREADS=4``, where the flow runs six in the
backend and fourteen in detailed routing) and at the lowest priority beside the build of :doc:`signoff_deef0c6`, in
172 min of wall time. Results at other thread counts differ in their detail.

After placement 269 outputs have a BUFx4; the five scan outputs keep the BUFx2 of the scan stitching. The ECO route
was clean on its first attempt.

.. code-block:: text

   timing: after hold repair        SS setup WNS    42.1 ps TNS       0.0 ps, hold WNS    26.1 ps TNS      0.0 ps
   timing: after hold repair        FF setup WNS   153.8 ps TNS       0.0 ps, hold WNS    10.0 ps TNS      0.0 ps
   slew: 0 pins over the limit after the repair, see build/dcu_engine/reports/eco_slew_after.rpt
   ir 0.37629 % (at most 0.5), 2.63 mV at u_in_fifo/g_bank[3].u_sram/g_64.u_macro (83.938, 57.12)
   ir 0.38714 % (at most 0.5), 2.71 mV at clkbuf_0_egress_clk (4.59, 4.86)
   SIGNOFF PASS dcu_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(The lock check is not applicable only because the clone's parent folder holds no lock; the limits are the
committed ones.)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - BUFx2 outputs (:doc:`signoff_deef0c6`)
     - BUFx4 outputs (trial)
   * - Setup, func SS
     - +43.2 ps
     - +40.2 ps
   * - Hold
     - +10.0 ps
     - +10.3 ps
   * - Drop
     - 0.484%
     - 0.387%
   * - Power
     - 68.88 mW
     - 68.92 mW
   * - Cell area
     - 4,012.3 um2
     - 4,021.1 um2

The drop is lower with the change, because the layout moved (the worst spot was a clock leaf at (26.4, 86.7) um and is
now the clock root at the south-west corner), not because the output buffers draw less.

Top re-timed with the new views
-------------------------------

The re-run top of :doc:`top_slew_margin` (its ``final.odb`` and ``final.spef``, placed and routed for the BUFx2 views)
was timed again at SS with the trial's engine views in place of its own, in one OpenROAD session each (the script
read every load pin of the 1,096 nets that the four engines drive):

.. code-block:: text

   own views:   probe: 1096 engine output nets, worst load slew 322.1 ps at wire12605/A from u_engine1/eg_data[165], 170 above 224 ps
                wire12605/A                           320.000  322.142   -2.142 (VIOLATED)
   trial views: probe: 1096 engine output nets, worst load slew 288.8 ps at wire12575/A from u_engine1/scan_out[2], 1 above 224 ps

With the trial's views no pin is over the limit. The one net left above the ECO's 224 ps bar is a scan output, which
keeps its BUFx2. The session stopped at its setup and hold reports (a flag that this OpenSTA does not take), so setup
and hold with the faster far-engine outputs were not read.

What is open
------------

The top has not been built with this engine: its slew, hold and the flat budgets with the faster far-engine outputs
are measured only by the re-timing above, on a top that was placed and routed for the old views.
