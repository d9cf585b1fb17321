T10 make signoff from an empty build folder
===========================================

``make signoff`` ran at commit 7723f49 in a fresh checkout whose build folder
was empty: it rebuilt both levels from synthesis to GDS and views, wrote the
hand-off views, ran the sign-off command in full on the engine and then on
the top (eight jobs), and then the project's own checks. The top's DEF came
out identical byte for byte to layout T9's (``t5-top-closure.rst``), and the
engine's to run E3's.

.. image:: top_routed.png

Steps of ``make signoff`` (``scripts/signoff.sh``)::

   PASS  engine_build  47 s
   PASS  top_build  916 s
   PASS  handoff  6 s
   PASS  engine_signoff  457 s
   FAIL  top_signoff  3353 s
   PASS  engine_floorplan  3 s
   FAIL  top_floorplan  8 s
   PASS  engine_scan_shift  67 s
   PASS  top_scan_shift  368 s
   FAIL  fourstate_rtl  0 s
   PASS  fourstate_netlist  5 s
   PASS  area  5 s
   PASS  flat_timing  575 s
   PASS  ir_budget  1 s
   PASS  equiv_engine  14 s
   FAIL  equiv_top  706 s
   failed: top_signoff top_floorplan fourstate_rtl equiv_top
   12 passed, 4 failed

Engine, whole run (SIGNOFF PASS, the figures of its recorded run E3)::

   figures: bench_latency_cycles=134 bench_interval_cycles=128 synth_cells=6053 die_area_um2=1966.6 core_area_um2=1751.3 cell_area_um2=1234.8 wire_length_um=32900 power_mw=3.7712 period_ns=0.83333 setup_slack_ns=0.046032 hold_slack_ns=0.009584 timed_endpoints=8392 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mqb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, whole run: every check passes but ``record``, since the project had no
recorded run of the top yet::

   PASS  crossings    8 of 8 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 559 s
   PASS  slack        36 of 36 items passed, 570 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  routing      5 of 5 items passed, 1543 s
   PASS  exceptions   3 of 3 items passed, 1704 s
   PASS  clocks       16 of 16 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 2743 s
   PASS  drc          3 of 3 items passed, 3344 s
           note: the deck ran on 179 of the die's 891 windows; --seed draws others
           note: 164981 markers lie in 15 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mqb: run once with --record, and commit it
   SIGNOFF FAIL mqb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Top figures of that run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func / shift)
     - +6.0 ps / +325.3 ps
   * - Hold slack, FF (func and shift)
     - +12.7 ps
   * - Clock slew at TT, latency at SS, skew
     - 31.1 ps, 409.4 ps, 128.0 ps
   * - Port registers' skew from the mean
     - 37.2 ps (41.7 ps allowed)
   * - Static IR drop
     - 2.115% (14.8 mV), share 2.5%
   * - Power (workload)
     - 168.8 mW, 161.7 mW of it the SRAMs' and engines' stated power
   * - DRC
     - 0 judged markers on 179 of 891 windows
   * - Router checker
     - 0 markers
   * - Placed cells, top
     - 45,660 (plus 8 engines of 8,372: 112,636 over all levels)
   * - Coverage, lines and branches
     - 100% and 99.5%
   * - Mutants killed, all and control
     - 86.7% and 85.0%
   * - Wire length
     - 1,600,545 um on M2 to M7

The top's ``top_floorplan`` step failed because the floorplan and scan check
did not yet know the engine chains' port registers; commit 8da0081 mended it,
and it passes on the same layout. ``fourstate_rtl`` failed for want of the
kit's cell models, which the RTL now instantiates; commit e562d06 mended it,
and the RTL run then passes. ``equiv_top`` proves the final netlist, which
stays undecided (338 registers unknown beside the tree's cloned clock gates),
as ``signoff/pending`` lists; CI proves the placed netlist. A whole
``make signoff`` at the last commit, with all its steps passing, has not been
run: it takes about two and a half hours.

Mutant survivors of the top's run, each left open without a better test
this session: ``u_quot.second_data[255]`` stuck at 0 (bit 255 of a field
element below 2^254 is always 0, so no test can see it); ``mult_load``
inverted in an engine's multiplier enable during reset; an engine clock
gate's clock inverted at two other gates' clock pins; ``beat`` stuck at 0 in
the table input's discard count; ``rst_n`` stuck at 0 in the bank's read
gate enable; and ``operand_waiting & ~prime`` stuck at 0 in an engine's
operand flag. The engine's own run leaves two, both on ``~rst_n`` in its
clock gate enables.

Flat timing of both final netlists with their SPEF (``summary.txt``), in ps::

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   SS            3.8        0.0       13.6        0.0
   func   TT           92.7        0.0       13.7        0.0
   func   FF          133.3        0.0        7.5        0.0
   shift  SS          312.6        0.0       18.2        0.0
   shift  TT          469.0        0.0       16.2        0.0
   shift  FF          558.8        0.0        8.2        0.0

and every engine's worst loop path at SS is +67.1 ps
(``u_loop.digit[0]`` to ``u_loop.quotient[1]``), with no exception on it.
The area script gives 112,636 placed cells over all levels and an SLVT share
of 4.60% (limit 28%); the IR budget script 2.115% for the top and 0.268% for
the engine, 2.383% of the 3.0% budget; the scan shift simulation 37 of 37
chains of the top and 3 of 3 of the engine; the four-state run on both final
netlists leaves no control output unknown after reset.

Global routing of T9 ended with no gcell edge short of tracks; 434 tracks on
410 edges lie above the capacity that the layer adjustments leave, all
within the free tracks.

T11, a recording run of the top (``--record``) on the same layout in the
main build folder, passed 28 checks and failed ``levels``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mqb_engine: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The engine had been rebuilt there after its own whole run, and the merge
writes a new GDS file each time, so no engine run had judged that file; the
power check then also counted the engine by its Liberty alone (138.7 mW
against 168.8). Its figures were not committed.

T12, at commit ccf550f in one build folder whose layouts equal T10's: the
engine's whole run, then the top's whole run with ``--record``::

   SIGNOFF PASS mqb_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2826 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_quotients_per_130=8.133 bench_folds_per_130=8.132 synth_cells=28397 die_area_um2=84675 core_area_um2=82164 cell_area_um2=6971 wire_length_um=1.6005e+06 power_mw=168.82 period_ns=0.83333 setup_slack_ns=0.005974 hold_slack_ns=0.0127 timed_endpoints=61832 exceptions=29 excepted_endpoints=1093 max_delays_ns=7.5
   SIGNOFF PASS mqb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
