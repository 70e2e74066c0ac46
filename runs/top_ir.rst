Top supply bumps and mesh
=========================

The clean build's top dropped 3.97% on VDD and 3.49% on VSS in sign-off's analysis, against the specification's 2.5%, at
the far engines' supply pins (see :doc:`release_signoff`). That analysis drew each engine's own run's 88.7 mW and 9.2 mW
from each scoreboard register file, because the sign-off limits then added the specified figures to each file's Liberty
power. The limits now add nothing, so the engine's own power analysis was run again on the clean build's engine under
them:

.. code-block:: text

   signoff run signoff/dcu_engine.toml --only power,lvs --out build/signoff/dcu_engine
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  power        4 of 4 items passed, 314 s
   figures: power_mw=68.717

Two things in the top's grid were changed, both in the grid stage (``flow/dcu_top/pdn.tcl``):

* Each bump's 16 um pad fed every M9 strap of its rail beneath it at three points, 5.4 um apart, each a 1.6 um square.
  It now feeds each such strap along the pad's whole length, with ten squares side by side. The grid stage writes these
  points as the block pins and into ``power_sources.toml`` (1,730 on VDD and 1,800 on VSS, against 246 and 291).
* The M8 and M9 straps stood at a 10.8 um pitch for each rail. Neither layer carries a signal, so they now stand at
  5.4 um, VDD and VSS 2.7 um apart, with the same 1.6 um width.

The M7 straps were left as they are, 0.544 um at 10.8 um, because the far engines' buses need the tracks between them
over the near engines.

How it was judged
-----------------

No top was built with the new grid. The new mesh was grafted into a copy of the clean build's routed top: the M8 and M9
straps and the V7 and V8 arrays were taken out and those of a grid stage run with the new ``pdn.tcl`` on the clean
build's
``1_macro_place.odb`` put in. The M1 to M7 grid of both is the same, and a graft of the unchanged grid gave exactly the
clean build's figures.

The project's own analysis (``scripts/ir_drop.tcl``, register files at the specified power and every other cell at the
clean build's sign-off power, 38.9 mW an engine) on each variant:

.. list-table::
   :header-rows: 1

   * - Top
     - Sources
     - VDD
     - VSS
   * - Clean build
     - three points a strap
     - 1.723% at ``u_engine1``
     - 1.581%
   * - Clean build
     - whole pad
     - 1.609%
     - 1.464%
   * - New mesh
     - whole pad
     - 1.366% at ``u_engine1``
     - 1.254% at ``u_engine3``

A variant with one more row and column of bumps, which fit on the die, gave 1.381% and 1.230%: the field moves by half a
pitch, and the far engines gain nothing from it, so the bump field was left as it was.

Sign-off
--------

``signoff run signoff/dcu_top.toml --only power,ir`` ran three times on copies in ``build/``, each with the engine's power
run above beside it (68.72 mW an engine) and the register files at their Liberty power. The top drew 325.4 mW in each,
on the clean build's workload activity.

.. list-table::
   :header-rows: 1

   * - Top
     - Sources
     - VDD
     - VSS
     - Run
   * - Clean build, as signed off (old limits, 417.4 mW)
     - three points a strap
     - 3.97% at ``u_engine1``
     - 3.49% at ``u_engine2``
     - :doc:`release_signoff`
   * - Clean build
     - three points a strap
     - 3.076% at ``u_engine1``
     - 2.706% at ``u_engine2``
     - ``ir_before``
   * - Clean build
     - whole pad
     - 2.860% at ``u_engine1``
     - 2.576% at ``u_engine2``
     - ``ir_pad``
   * - New mesh, grafted
     - whole pad
     - 2.425% at ``u_engine1``
     - 2.244% at ``u_engine3``
     - ``ir_try``

.. code-block:: text

   PASS  power        4 of 4 items passed, 254 s
           note: each dcu_engine counts with the 68.72 mW of its own run
   FAIL  ir           2 of 3 items passed, 533 s
           fail pending/*: nothing fails under the pending row dcu_top:ir: remove the row
   drop/VDD: 2.4247 % (at most 2.5), 17 mV at u_engine1 (44.356, 261.067)
   drop/VSS: 2.244 % (at most 2.5), 15.7 mV at u_engine3 (137.972, 128.415)

With both changes the drop meets the specification's 2.5% on the grafted top, by 0.08 points on VDD. The row
``dcu_top:ir`` stays in ``signoff/pending`` until a top built with the new grid stage is signed off.

An engine run under the new limits must stand beside the top's for the top to count the engines. A run of the power
check alone records no GDS, and the top then took the engines at no power at all (50.5 mW in total), so the engine's run
was made with ``--only power,lvs``.

What was not run
----------------

No top was rebuilt from the new grid stage, so routing, DRC and the grid check were not run on the new mesh. Its straps
keep the rule deck's widths and spacings (1.6 um wide, 1.1 um apart, under the 2 um maximum), and the V8 arrays keep the
cut pitch of the old grid. The engine's whole sign-off run was not repeated under the new limits, only its power and
LVS.
