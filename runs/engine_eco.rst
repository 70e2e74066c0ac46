Engine ECO on the earlier layout
================================

The engine routed in stages before the clean build missed sign-off in two places (see :doc:`engine_signoff`): setup by
3.0 ps at ``in_data[205]``, where the hold repair's 15 ps margin had left five hold buffers on the input, and slew by 14 ps
at ``_0864_/A``, an INVx1 at the end of a 71 um wire from the QN of ``in_data_q[211]``. An ECO script edited that routed
database (``9_route.odb``) for both and was signed off. The engine that ``make signoff`` then built from a clean checkout
has neither miss (see :doc:`release_signoff`), so the script was taken out of the flow again, and both rows left
``signoff/pending``. This record keeps what the ECO showed about routing a changed engine.

Edits
-----

* Every input bit within 10 ps of setup on the routed estimate loses one hold buffer, the one whose wires make the longest
  detour between its neighbours. Only ``in_data[205]`` qualifies, and ``hold2549`` (a 26.8 um detour) is removed.
* A BUFx4 (``eco_slew_buffer``) is placed at the flop's pin and takes both loads of net ``_0317_``.
* The new buffer alone is legalized, with every other cell locked. The changed nets lose their wires and are routed again
  by ``global_route -end_incremental`` and ``detailed_route``.

Routing
-------

The detailed router works out pin access for every cell again, not only for the changed nets, and its first pass leaves
violations all over the die. A first attempt was stopped in the second pass with 325 violations. Run to the end on four
threads, the router cleared them in its fourth pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 351.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 302.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 297.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 DRC markers after the ECO

It took 1 h 13 min and 11.2 GB on four threads, with other runs sharing the machine. A second run that cleared every
wire and routed the whole engine again on the kept guides had 8,886 violations after its first pass (32 min) and 5,034
at 70% of its second, and was stopped. An ECO that keeps the wires therefore costs about as much as the engine's whole
detailed routing (34 min on six threads), because pin access and the first pass cover the whole die.

Results
-------

The ECO database was finished and signed off whole in a separate checkout, without ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (routed engine)
     - After the ECO
   * - Setup WNS, func SS
     - -3.0 ps, ``in_data[205]``
     - +37.5 ps
   * - ``in_data_q[205]``, setup SS and hold FF (stage's extraction)
     - -3.0 ps at sign-off, hold not reported
     - +49.7 ps, +37.1 ps
   * - Hold WNS, FF
     - +6.7 ps
     - +6.7 ps
   * - Slew at ``_0864_/A``, SS
     - 334 ps
     - 45.5 ps, no pin over the limit
   * - Static drop, VSS and VDD
     - 0.773%, 0.734%
     - 0.773%, 0.734%
   * - Wire, vias
     - 201,559 um, 303,793
     - 201,563 um, 303,754

Sign-off passed the slack and electrical checks except for their rows in ``signoff/pending``, which it asked to have
removed (``nothing fails under the pending row``), and gave SIGNOFF FAIL for that reason and because ``runs/signoff.csv``
held the earlier setup figure (-3.0 ps against +37.5 ps). DRC (36 of 117 windows), LVS, equivalence, gatesim (20 of 20)
and the mutant bars pass. The drop is unchanged.

Outcome
-------

The clean build's engine differs from the one edited here (3,900.3 um2 of cells and 201,720 um of wire, against 3,900.6
um2 and 201,559 um), and its sign-off finds no setup or slew miss. The ECO named cells and nets of the earlier layout, so
it was not kept as a stage of the flow.
