R6 Release 1.4: make release from a clean checkout
==================================================

``make release FLOW_THREADS=8`` ran from a fresh clone of commit f547624
with an empty build folder, as run R5 did at commit 0244342: it rebuilt
release 1.3's layout, made the register port repair on it (layout T31),
wrote the hand-off views from the repaired top, ran the sign-off command's
whole runs of the engine and then of the repaired top with the release bars
(``--release``) in the same build folder, and then the project's own
checks, one step after another (``scripts/signoff.sh``). It differs from
R5 only in the gated-clock check's own time precision, which the four-state
run needed (``r5-release.rst``). All 18 steps passed in 4,316 s.

The finished DEFs equal layout T30's at both levels (top MD5
``9fcf127a...``, engine ``2c5797d8...``) and layout T31's for the repaired
top (``dbc6f463...``), and the 29 hand-off files have the sizes of R5's.
The sign-off runs ended as below, with their record checks against
``runs/signoff.csv``.

::

  SIGNOFF PASS mqb_engine: 30 passed; not applicable: macros, antenna, rebuilt, levels
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mqb_eco: 32 passed; not applicable: antenna, rebuilt

The repaired top's figures: setup +28.9 ps at SS and hold +15.9 ps at FF,
clock skew 91.4 ps (open, as in release 1.3), port skew 40.8 ps, clock slew
29.5 ps, power 121.33 mW (est.), static IR drop 0.922%, mutants 86.7% and
90%, and 35 nets rerouted with no cell added, removed, resized or moved.
The engine's: +64.7 ps and +10.0 ps, 3.73 mW, 0.401%. Flat timing of the
hand-off gave +27.2 ps of setup at SS and +11.1 ps of hold at FF in
``func``, and every engine's loop +75.9 ps or more.

The steps, with their results and seconds, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Result
     - Seconds
   * - ``engine_build``
     - PASS
     - 28
   * - ``top_build``
     - PASS
     - 223
   * - ``repair_build``
     - PASS
     - 55
   * - ``handoff``
     - PASS
     - 247
   * - ``engine_signoff``
     - PASS
     - 310
   * - ``top_signoff``
     - PASS
     - 2,741
   * - ``engine_floorplan``
     - PASS
     - 2
   * - ``top_floorplan``
     - PASS
     - 8
   * - ``engine_scan_shift``
     - PASS
     - 47
   * - ``top_scan_shift``
     - PASS
     - 236
   * - ``fourstate_rtl``
     - PASS
     - 1
   * - ``register_port_bench``
     - PASS
     - 58
   * - ``fourstate_netlist``
     - PASS
     - 3
   * - ``area``
     - PASS
     - 2
   * - ``flat_timing``
     - PASS
     - 233
   * - ``ir_budget``
     - PASS
     - 0
   * - ``equiv_engine``
     - PASS
     - 6
   * - ``equiv_top``
     - PASS
     - 115
