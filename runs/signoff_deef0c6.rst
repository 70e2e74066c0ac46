Clean build at deef0c6 (incomplete)
===================================

``make signoff`` was run in a fresh clone of the repository at commit deef0c6 with ``build/`` empty. It built the
engine and signed it off, and took the top through detailed routing and its ECO. The top's ECO route had not finished
when the run was stopped, so the top has no sign-off, no own check ran, and no level is signed off at one commit by
this run. A trial engine build (:doc:`engine_output_drive`, four threads, lowest priority) shared the machine until
the top's ECO stage.

Engine
------

.. code-block:: text

   pass  top-synth (80 s)
   pass  engine-build (3972 s)
   pass  engine-signoff (631 s) SIGNOFF PASS dcu_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.043209 hold_slack_ns=0.009966 power_mw=68.877 cell_area_um2=4012.3 wire_length_um=1.9589e+05
   ir 0.48386 % (at most 0.5), 3.39 mV at clkbuf_leaf_13_core_clk_regs (26.352, 86.67)

The figures are those of the rebuild of :doc:`partition_budgets` (same flow inputs), so the engine repeats exactly at
its thread counts. The ECO route took three attempts (two stopped on DRT-1231 at scan pins), 11, 11 and 13 min. The
lock check is not applicable because the clone's parent folder holds no lock. ``signoff run signoff/dcu_engine.toml
--release`` on the same build, from a checkout of aea7f22 (flow inputs as deef0c6; ``runs/signoff.csv`` holds this
build's engine figures), gives::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 923 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcu_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Floorplan to detailed placement, with scan
     - 3 min 44 s
     - 1.2 GB
   * - Clock tree
     - 9 min 36 s
     - 1.3 GB
   * - Global route and repair
     - 3 min 25 s
     - 2.0 GB
   * - Detailed route (fourteen threads, beside the trial engine on four)
     - 1 h 35 min 32 s
     - 22.9 GB
   * - Extraction, ECO repair
     - 33 s, 71 s
     - 2.5 GB
   * - ECO route, attempts 1 and 2 (stopped on DRT-1231)
     - 13 min 16 s, 32 min 0 s
     - 23.3 GB
   * - ECO route, attempt 3
     - stopped after 2 h 34 min, in its 26th iteration
     - 25.4 GB

The detailed route passed with 0 DRC markers and 0 antenna violations (violations 20,012, 4,317, 3,628, 369, 67, 25,
24, 24, 0). After repair on the extracted wires the ECO read setup +21.2 ps at SS and hold +6.4 ps at FF, sized the
drivers of 296 nets over 224 ps, and found 212 engine output nets over that bar that it cannot size; it changed 760
nets. The third ECO route attempt went from 3,439 violations to 120 by its tenth iteration and then stayed at 119 to
120 for sixteen iterations (release 1.0's third attempt reached 0 in 69 min). Its violations were not read, since the
route's report is written only at the end.

What is open
------------

- The top's ECO route at this flow did not converge in the time it had; the cause of the 120 remaining violations is
  unknown.
- Top sign-off, bus plan, flat timing, gate-level with engine netlists, scan shift, four-state reset, SLVT share, channels
  and the drop at the specified power were not run on this build.
