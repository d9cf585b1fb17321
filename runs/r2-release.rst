R2 Release 1.1: make release from a clean checkout
==================================================

``make release`` ran from a fresh clone of commit c70e2c5 with an empty build
folder, as for release 1.0 (``r1-release.rst``): it rebuilt both levels, wrote
the hand-off views, ran the sign-off command's whole runs of the engine and
then of the top with its release bars (``--release``) in the same build
folder, and then the project's own checks, one step after another
(``scripts/signoff.sh``). Its figures were compared with
``runs/signoff.csv``, which holds the recording run of layout T18 (commit
6a0ac3e, recorded with ``--record`` at both levels).

The release layout, called T19, equals T18 but for the route stage's split
of kept nets over the slew limit on the global routes (commit 5a63780),
which put one buffer on the chain hop ``broadcast_mult_b3_74_chain1_912``.
T18's sign-off had passed every check of the engine and 29 of the top's, and
failed the top's slew on two other hops of the broadcast chains (348 and
328 ps at SS against 320 ps). The engine's finished DEF equals T18's byte
for byte (MD5 ``3181e7bd...``), and the top's finished DEF equals that of
the same commit built in a scratch folder before the release (MD5
``f5707440...``), on which sign-off's parasitics, electrical and slack
checks had passed.

The steps, with their results and seconds, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Result
     - Seconds
   * - ``engine_build``
     - PASS
     - 65
   * - ``top_build``
     - PASS
     - 705
   * - ``handoff``
     - PASS
     - 759
   * - ``engine_signoff``
     - PASS
     - 440
   * - ``top_signoff``
     - PASS
     - 3666
   * - ``engine_floorplan``
     - PASS
     - 6
   * - ``top_floorplan``
     - PASS
     - 12
   * - ``engine_scan_shift``
     - PASS
     - 76
   * - ``top_scan_shift``
     - PASS
     - 324
   * - ``fourstate_rtl``
     - PASS
     - 0
   * - ``fourstate_netlist``
     - PASS
     - 5
   * - ``area``
     - PASS
     - 4
   * - ``flat_timing``
     - PASS
     - 623
   * - ``ir_budget``
     - PASS
     - 0
   * - ``equiv_engine``
     - PASS
     - 11
   * - ``equiv_top``
     - PASS
     - 185

The run ended with ``16 passed, 0 failed`` after 6881 s in all. The sign-off command's verdicts were ``SIGNOFF PASS mqb_engine`` and ``SIGNOFF PASS mqb``, whose record checks passed (16 of 16 items at the engine, 17 of 17 items at the top).

Figures
-------

The main figures of the top in R2 are given below beside those of the
recording run of T18 and of release R1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - R1
     - T18 (record)
     - R2
   * - Setup slack at SS, ps
     - +22.7
     - +23.0
     - +23.1
   * - Hold slack at FF, ps
     - +13.4
     - +13.5
     - +13.4
   * - Clock skew at SS, ps
     - 110.6
     - 61.2
     - 67.6
   * - Port skew at SS, ps
     - 37.7
     - 19.2
     - 21.5
   * - Mean clock arrival at SS, ps
     - 396.0
     - 375.7
     - 378.6
   * - Clock slew at TT, ps
     - 26.0
     - 29.8
     - 30.1
   * - Cell area, um2
     - 7349.3
     - 7340.2
     - 7348.7
   * - Placed cells of the top
     - 50651
     - 41328
     - 41448
   * - Wire length, um
     - 1565443
     - 1598024
     - 1597543
   * - Static IR drop, %
     - 2.115
     - 2.134
     - 2.134
   * - Power at TT on the workload, mW
     - 168.8
     - 171.9
     - 171.9
   * - Quotients per 130 cycles
     - 8.133
     - 8.133
     - 8.133

The engine's sign-off in R2 gave setup +45.4 ps at SS, hold +10.5 ps at
FF, static IR drop 0.374% and 3.90 mW, equal to T18's, whose layout it
shares.

Not checked
-----------

Sign-off's DRC of the top judges sampled windows, as in R1; only its default
draw ran. The recording run is of T18 and not of T19, so that T19's figures
were compared with T18's by the record check, within its 2%.
