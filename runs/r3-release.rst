R3 Release 1.2: make release from a clean checkout
==================================================

``make release FLOW_THREADS=8`` ran from a fresh clone of commit 52c479b with
an empty build folder, as for releases 1.0 and 1.1 (``r1-release.rst``,
``r2-release.rst``): it rebuilt both levels, wrote the hand-off views, ran
the sign-off command's whole runs of the engine and then of the top with its
release bars (``--release``) in the same build folder, and then the
project's own checks, one step after another (``scripts/signoff.sh``). Its
figures were compared with ``runs/signoff.csv``, which holds the recording
runs of layout T23 at both levels (``--record``).

The release layout is T23 itself. The finished DEFs of both levels equal
those of the recording runs byte for byte (MD5 ``cf1f7491...`` for the top
and ``b543efed...`` for the engine), with the same thread count. The top's
recording run had passed 29 checks and failed ``faults`` alone, where the
register port's unit bench could not build without the SRAM gate modules;
commit 52c479b adds them to its file list, which no layout reads.

The steps, with their results and seconds, are given below. The whole run
took 5,327 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Result
     - Seconds
   * - ``engine_build``
     - PASS
     - 45
   * - ``top_build``
     - PASS
     - 463
   * - ``handoff``
     - PASS
     - 383
   * - ``engine_signoff``
     - PASS
     - 356
   * - ``top_signoff``
     - PASS
     - 3179
   * - ``engine_floorplan``
     - PASS
     - 5
   * - ``top_floorplan``
     - PASS
     - 15
   * - ``engine_scan_shift``
     - PASS
     - 64
   * - ``top_scan_shift``
     - PASS
     - 281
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
     - 323
   * - ``ir_budget``
     - PASS
     - 0
   * - ``equiv_engine``
     - PASS
     - 10
   * - ``equiv_top``
     - PASS
     - 193

The sign-off runs ended as follows::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mqb_engine: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  faults       13 of 13 items passed, 251 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mqb: 31 passed; not applicable: frozen, antenna, rebuilt

The main figures of the two runs are given below, against release run R2.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R2
     - R3
   * - Block power at TT on the workload (est.)
     - 171.9 mW
     - 121.3 mW
   * - Engine power, each
     - 3.899 mW
     - 3.732 mW
   * - Top setup at SS and hold at FF
     - +23.1 and +13.4 ps
     - +42.9 and +14.5 ps
   * - Engine setup at SS and hold at FF
     - +45.4 and +10.5 ps
     - +52.3 and +11.0 ps
   * - Top clock latency, skew and port skew at SS
     - 378.6, 67.6 and 21.5 ps
     - 390.5, 77.3 and 33.1 ps
   * - Static IR drop, top and engine
     - 2.134% and 0.374%
     - 1.017% and 0.372%
   * - Die
     - 84,646.5 um2
     - 84,674.7 um2
   * - Placed cells, top and engine
     - 41,448 and 7,379
     - 42,609 and 7,340

Flat timing in the release gives every engine's loop +82.0 ps at SS with no
exception on it, top setup +10.1 ps at SS and hold +11.2 ps at FF in mode
func, setup into the engines +54.9 ps at SS, and the engines' broadcast
inputs at least +62.3 ps after the copies' mean register arrival at FF
against the 40 ps budget. The skew of 77.3 ps, over the release's target of
70 ps, and the arrival spread over all core sinks stand open in
``signoff/pending``; sign-off judges neither.

What was not run: the release does not run CI, which ran on a fresh clone of
commit f95c89c, a later commit that changes records alone, with an empty
HOME beside the release: 16 passed, 0 failed in 1,697 s.
