R1 Release 1.0: make release from a clean checkout
==================================================

``make release`` ran from a fresh clone of commit 1360cdb with an empty build
folder. It is ``make signoff`` with the sign-off command's release bars
(``signoff run ... --release``): it rebuilt both levels, wrote the hand-off
views, ran the command's whole runs of the engine and then of the top in the
same build folder, so that the engine's run judged the GDS that the top
merges, and then the project's own checks, one step after another
(``scripts/signoff.sh``). The finished DEF of each level has the same MD5 as
in the build of run T17 (top ``66099b9f...``, engine ``d91d579d...``), so the
release layout is that of T17.

The first attempt also passed ``--record``, and the command refused both runs
at once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``. ``make release`` now passes
``--release`` alone, and ``runs/signoff.csv`` keeps the figures of the
recording run of T17, which R1's record checks matched (17 of 17 items at the
top, 16 of 16 at the engine). A trial of the engine's release run on the
build of T17 had passed before, at commit 085f509.

The steps, with their results and seconds, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Result
     - Seconds
   * - ``engine_build``
     - PASS
     - 36
   * - ``top_build``
     - PASS
     - 522
   * - ``handoff``
     - PASS
     - 646
   * - ``engine_signoff``
     - PASS
     - 375
   * - ``top_signoff``
     - PASS
     - 3342
   * - ``engine_floorplan``
     - PASS
     - 5
   * - ``top_floorplan``
     - PASS
     - 14
   * - ``engine_scan_shift``
     - PASS
     - 77
   * - ``top_scan_shift``
     - PASS
     - 396
   * - ``fourstate_rtl``
     - PASS
     - 1
   * - ``fourstate_netlist``
     - PASS
     - 6
   * - ``area``
     - PASS
     - 5
   * - ``flat_timing``
     - PASS
     - 689
   * - ``ir_budget``
     - PASS
     - 0
   * - ``equiv_engine``
     - PASS
     - 13
   * - ``equiv_top``
     - PASS
     - 52

The run ended with ``16 passed, 0 failed`` after 6180 s in all. Both
reports carry ``"release": true`` and no check left unrun. The verdicts
were::

   SIGNOFF PASS mqb_engine: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS mqb: 31 passed; not applicable: frozen, antenna, rebuilt

The figure lines of the two runs were::

   mqb_engine: bench_latency_cycles=134 bench_interval_cycles=128 synth_cells=6053 die_area_um2=1981.9 core_area_um2=1765.5 cell_area_um2=1241.8 wire_length_um=33186 power_mw=3.7589 period_ns=0.83333 setup_slack_ns=0.052181 hold_slack_ns=0.009011 timed_endpoints=8392 exceptions=1 excepted_endpoints=0
   mqb: bench_quotients_per_130=8.133 bench_folds_per_130=8.132 synth_cells=27948 die_area_um2=84647 core_area_um2=82136 cell_area_um2=7349.3 wire_length_um=1.5654e+06 power_mw=168.83 period_ns=0.83333 setup_slack_ns=0.022666 hold_slack_ns=0.013369 timed_endpoints=61824 exceptions=29 excepted_endpoints=1093 max_delays_ns=7.5

Figures
-------

The main figures of the release, from the two reports and the steps' logs,
are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Top
     - Engine
   * - Setup slack at SS, func (ps)
     - +22.7
     - +52.2
   * - Hold slack at FF, func (ps)
     - +13.4
     - +9.0
   * - Fabric clock, setup at SS and hold at FF (ps)
     - +832.8, +17.7
     -
   * - Clock latency and skew at SS (ps)
     - 396.0, 110.6
     - 132.4, 13.9
   * - Port skew at SS, clock slew at TT (ps)
     - 37.7, 26.0
     - 7.5, 25.8
   * - Static IR drop (% of the supply)
     - 2.115
     - 0.381
   * - Power on the workload at TT (mW)
     - 168.8
     - 3.76
   * - Placed cells
     - 50,651
     - 8,369
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Planted faults caught
     - 11 of 11
     - 1 of 1

The project's own steps gave 117,603 placed cells over all levels with an
SLVT share of 4.78% and 65.98% utilization of the core by cells and SRAMs,
2.496% of IR drop for the two levels added (budget 3.0%), flat timing in
func of +14.0 ps setup at SS and +9.2 ps hold at FF with every engine's worst
loop path at +73.7 ps and no exception on it, 37 of 37 top chains and 3 of 3
engine chains shifting, and both final netlists proved equal to the RTL.

The top's DRC judged the default draw of 179 of the die's 891 windows with
no judged marker. The hand-off step wrote the 29 files of ``build/handoff``
listed in the README. Its timing reports and loop report equal those of
``make signoff`` at commit 33198c3 byte for byte.
