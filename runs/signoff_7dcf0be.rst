Clean build at 7dcf0be
======================

``make signoff`` was started once, in a fresh clone of the repository at 7dcf0be under the project's parent folder (so
that sign-off compares the lock), with ``build/`` a link to an empty folder. 7dcf0be adds the TT clock slew session and
the ECO's clock net split (``flow/dcu_top/clock_slew.tcl``, ``flow/dcu_top/clock_split.tcl``) to the flow of 404459f;
no input of the engine changed.

Engine
------

.. code-block:: text

   pass  top-synth (79 s)
   pass  engine-build (2774 s)
   pass  engine-signoff (534 s) SIGNOFF PASS dcu_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.036681 hold_slack_ns=0.011306 power_mw=68.965 cell_area_um2=4029.4 wire_length_um=1.9694e+05
   report.json: ir_drop_pct=0.38957, clocks slew/func/TT 20.567 ps (at most 60), 0 of 3875 pins over

The engine's figures equal those of the build at 5b7aaf5 (:doc:`signoff_5b7aaf5`) to the last digit, so
``runs/signoff.csv`` was rewritten with the same values. The ECO put in 9 hold buffers at the inputs and 148 inside and
left setup +36.7 ps at SS and hold +10.0 ps at FF (sign-off: +11.3 ps). ``signoff run signoff/dcu_engine.toml --release``
on this build, beside the top's detailed route, gives::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's clock tree split its 28 large clock gates into 196 ICGx4 copies, as before. The global-route stage sized
drivers into the engines' inputs in four rounds (565, 125, 4 and 3 nets over the bar, 685 cells sized up) and its judge
read setup +8.4 ps at SS (``u_distributor/g_engine[2].credit_count[0]``) and hold +10.0 ps at FF; the build at
5b7aaf5 read 566, 125, 4 and 3 nets and +10.5 ps, so the two builds parted before detailed routing.

Detailed routing did not converge. Its violations fell from 20,461 and 4,979 to 23 at the 12th iteration and 3 at the
19th, then stayed at 3, 2 and 1 (one short on M4 from the 41st) up to at least the 53rd of its 64 iterations, at
three to four minutes an iteration, where the build at 5b7aaf5 reached none at its 9th. The route stage stops on any marker it
leaves (FLW-0072), so this build gives no routed top, and the top's ECO with the TT clock slew split, its finish, its
sign-off and the own checks on the routed top were not run. The run was stopped in the 53rd iteration,
still at one marker, about five hours after it started.

Commit 7347c97 changes the stage for the next build: the route stops after 32 iterations, is saved if it leaves at
most ten markers, and the ECO route clears the wires of the nets at those markers and routes them again from their
guides, as it does for a pin without access (DRT-1231), and stops on any marker it leaves. The clearing was run on the
engine's routed database with a report of 361 markers in the router's format (147 nets cleared), and it stops with
FLW-0094 on a report whose nets are not in the database. It has not yet run on a top.

Clock slew at TT before routing
-------------------------------

``flow/dcu_top/clock_slew.tcl`` was run by hand on a copy of this build's global-route database, with placement
estimates in place of an extraction (``CLOCK_SLEW_SPEF`` empty) and the engine's TT view written in a session of its
own::

   clock slew: 9777 pins, worst 76.3 ps at TT, 0 over 60 ps, 0 nets over the bar of 50.0 ps
   register and clock gate pins: 9777, over 40 ps: 1, over 50 ps: 0, over 60 ps: 0

The worst figures are buffer inputs of the ring clock tree, which the session does not count. No register or clock gate
pin is over 50 ps on the estimate, while sign-off of the 276e043 build read 90.7 ps on its extraction at one
distributor queue gate copy. The estimate therefore does not show the miss, which is why the split runs in the ECO on
the routed extraction. On the engine's clock tree database (placement estimates, bar 30 ps for the trial) the session
listed 9 nets and the split copied their drivers and legalized (``detailed_placement`` moved no cell more than 6.9 um);
a driver whose placement is fixed stays, and keeps the half of the loads nearer to it.

Own checks
----------

The bus plan check now fails on an item that it cannot check (commit 9fe4258). On this build's global-route database,
which has no signal wires, it gives ``bus plan: FAIL not checked, routed layers (the database has no signal wires)``
and ``17 passed, 1 failed`` with exit code 1; before, it passed with the item written as not checked.

What is open
------------

- The top of this build: not routed, so not signed off; its ``--release`` run not made; release 1.0 stays b75ef06.
- The TT clock slew split in the ECO (7dcf0be) and the route stage's marker hand-off (7347c97) have not run on a routed
  top.
- The cause of the 90.7 ps clock slew in the 276e043 build is still not read: the estimate shows no pin over 50 ps, so
  it comes from the routed wire of that gate copy's net.
