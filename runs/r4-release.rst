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

Release 1.2 against 1.3
-----------------------

The figures that release 1.3 set out to change, and those it had to hold,
are compared below. Power comes from ``scripts/power_parts.py`` on each
release's sign-off (``runs/pw1-power-1.2.rst``, ``runs/pw2-power-1.3.rst``),
cells from ``scripts/cell_classes.py`` (``runs/cell-classes-1.2.rst``,
``runs/cell-classes-1.3.rst``), arrivals from flat timing (each sink midway
between its early and late arrival), and the rest from sign-off of each
release run. Power figures that rest on the SRAMs' typical views and the
limits' estimates are marked (est.). Release 1.1 against 1.2 is compared in
``r3-release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 1.2 (R3)
     - 1.3 (R4)
     - Target
   * - Outline and pins
     - sized from the synthesized area
     - release 1.2's, as committed data, ``[frozen]`` passed
     - release 1.2's
   * - Spare cells, top and each engine
     - none
     - 420 and 70 (980 in all, 0.98%)
     - about 1%
   * - Placed cells, all levels, spares apart
     - 101,329
     - 100,080
     - 105,000 at most
   * - Top and each engine, placed cells, spares apart
     - 42,609 and 7,340
     - 41,584 and 7,312
     -
   * - Top, repair buffers and clock tree buffers
     - 6,501 and 1,243
     - 6,077 and 1,274
     -
   * - Buffers ending at the engines' broadcast pins
     - 3,072
     - 3,074 (open)
     - 3,072 at most
   * - Top, hold delay cells
     - 1,711
     - 1,058
     - 2,047 at most
   * - Top, hold delay cells at scan inputs
     - 165
     - 118
     - 500 at most
   * - Top, hold delay cells at SRAM write data and other SRAM pins
     - 366 and 13
     - 178 and 17
     - 560 and 57 at most
   * - Sign-off clock skew of the top, SS
     - 77.3 ps
     - 91.4 ps (open)
     - 70 ps at most
   * - Arrival spread over all core clock sinks, SS and FF
     - 70.4 and 61.7 ps
     - 88.6 and 60.1 ps (open)
     - 56.1 and 46.4 ps at most
   * - Earliest SRAM clock pin against the earliest register, SS and FF
     - before it
     - 11.3 and 8.5 ps before it (open)
     - not before it
   * - Mean arrival at the top's registers, SS and FF (sign-off)
     - 390.5 and 234.6 ps
     - 380.5 and 227.9 ps, an interface change (integration notes)
     - within 5 ps, or stated
   * - Top setup at SS and hold at FF, sign-off
     - +42.9 and +14.5 ps
     - +29.4 and +15.5 ps
     - positive
   * - Top setup at SS in flat timing, func and shift
     - +10.1 and +284.1 ps
     - +27.3 and +431.8 ps
     - +20 ps at least
   * - Top hold at FF in flat timing
     - +11.2 ps
     - +11.1 ps
     - +10 ps at least
   * - Setup into the engines, flat, SS
     - +54.9 ps
     - +71.5 ps
     - +19.4 ps at least
   * - Engine input budget, earliest broadcast arrival at FF
     - +62.3 ps against 40, 9.1 ps of room
     - +56.2 ps against 40, 2.6 ps of room
     - 40 ps at least
   * - Every engine's loop, flat, SS
     - +82.0 ps
     - +75.9 ps
     - +60 ps at least
   * - Block power at TT on the workload (est.)
     - 121.3 mW
     - 121.3 mW
     - 122.5 mW at most
   * - Logic, engines and the top's own cells
     - 38.8 mW
     - 38.7 mW
     - 39.2 mW at most
   * - Each engine
     - 3.73 mW
     - 3.73 mW
     - 3.77 mW at most
   * - Static IR drop, top and engine
     - 1.017% and 0.372%
     - 0.922% and 0.401%
     - 2.5% and 0.5%
   * - Top mutants caught, all and control
     - 86.7% and 90%, six survivors
     - 86.7% and 90%, the same six survivors
     - 85% and 70% at least
