R4 Release 1.3: make release from a clean checkout
==================================================

``make release FLOW_THREADS=8`` ran from a fresh clone of commit 30c3359
with an empty build folder, as for releases 1.0 to 1.2 (``r1-release.rst``
to ``r3-release.rst``): it rebuilt both levels, wrote the hand-off views, ran
the sign-off command's whole runs of the engine and then of the top with its
release bars (``--release``) in the same build folder, and then the
project's own checks, one step after another (``scripts/signoff.sh``). Its
figures were compared with ``runs/signoff.csv``, which holds the recording
runs of layout T30 at both levels (``--record``).

The release layout is T30 itself. The finished DEFs of both levels equal
those of the recording runs byte for byte (MD5 ``9fcf127a...`` for the top
and ``2c5797d8...`` for the engine), with the same thread count. The top's
recording run had passed 28 checks and failed macros, DRC and LVS: its GDS
was merged in a build folder copied from another checkout, with the engine's
LEF named at a stale path, and the clock gate probe named the top's scope.
LVS passed on that layout's GDS merged again, and commit 43c5db7 mends the
probe, which no layout reads.

The steps, with their results and seconds, are given below. The whole run
took 6,450 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Result
     - Seconds
   * - ``engine_build``
     - PASS
     - 52
   * - ``top_build``
     - PASS
     - 493
   * - ``handoff``
     - PASS
     - 441
   * - ``engine_signoff``
     - PASS
     - 476
   * - ``top_signoff``
     - PASS
     - 3930
   * - ``engine_floorplan``
     - PASS
     - 5
   * - ``top_floorplan``
     - PASS
     - 15
   * - ``engine_scan_shift``
     - PASS
     - 71
   * - ``top_scan_shift``
     - PASS
     - 341
   * - ``fourstate_rtl``
     - PASS
     - 1
   * - ``fourstate_netlist``
     - PASS
     - 6
   * - ``area``
     - PASS
     - 3
   * - ``flat_timing``
     - PASS
     - 386
   * - ``ir_budget``
     - PASS
     - 0
   * - ``equiv_engine``
     - PASS
     - 13
   * - ``equiv_top``
     - PASS
     - 217

The sign-off runs ended as follows::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mqb_engine: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  faults       18 of 18 items passed, 375 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mqb: 32 passed; not applicable: antenna, rebuilt

The frozen check of both levels found 0 changes of pins, pin order and
outline against release 1.2's data. The main figures of the two runs are
given below, against release run R3.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R3
     - R4
   * - Block power at TT on the workload (est.)
     - 121.3 mW
     - 121.3 mW
   * - Engine power, each
     - 3.732 mW
     - 3.728 mW
   * - Top setup at SS and hold at FF
     - +42.9 and +14.5 ps
     - +29.4 and +15.5 ps
   * - Engine setup at SS and hold at FF
     - +52.3 and +11.0 ps
     - +64.7 and +10.0 ps
   * - Top clock latency, skew and port skew at SS
     - 390.5, 77.3 and 33.1 ps
     - 380.5, 91.4 and 40.8 ps
   * - Static IR drop, top and engine
     - 1.017% and 0.372%
     - 0.922% and 0.401%
   * - Die
     - 84,674.7 um2
     - 84,674.7 um2
   * - Placed cells, top and engine
     - 42,609 and 7,340
     - 42,004 and 7,382, spares included

Flat timing in the release gives every engine's loop +75.9 ps or more at SS
with no exception on it, top setup +27.3 ps at SS and hold +11.1 ps at FF in
mode func, setup into the engines +71.5 ps at SS, and the engines' broadcast
inputs at least +56.2 ps after the copies' mean register arrival at FF
against the 40 ps budget. The skew of 91.4 ps, over the release's target of
70 ps, the arrival spread over all core sinks and the SRAM clock pins that
come before the earliest register stand open in ``signoff/pending``;
sign-off judges none of them.

What was not run: the release does not run CI, which ran on a fresh clone of
commit 4fb3a53, a later commit that changes records and documents alone,
with an empty HOME beside the release: 16 passed, 0 failed in 2,388 s.
