W1 Sustained workload
=====================

The top bench's workload run folds the 2\ :sup:`13` case of
``tests/cases/workload`` in 13 levels, with the table stream valid in every
cycle and both output streams always ready. Level 0 reads the table stream and
writes its 4,096 fold elements back, level 1 reads them from the stream into
bank A, levels 2 to 11 alternate between the banks and level 12 gives the
evaluation. The figures below were first taken in run W1, ``signoff run
signoff/mqb.toml --only design,bench,coverage -j 4`` at commit 694e474, and
the release run R1 (``make release`` at commit 1360cdb) gave every one of
them again in its whole run of the top. Both ran every bench run in
Verilator on the RTL and passed. The lines are in the run's
``bench/run.test=workload.log``, which ended after 133,738 core cycles with
0 errors in R1.

Levels
------

A level's rate is 130 (n - 1) over the cycles from its first to its last
element, as the Pyay-MQB Specification, section 4.3, defines it. The levels
of at least 96 outputs, which the specification judges, are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs
     - Source
     - Destination
     - Quotient cycles
     - Quotients per 130
     - Fold cycles
     - Folds per 130
   * - 0
     - 4,096
     - table stream
     - write-back stream
     - 65,458
     - 8.133
     - 65,464
     - 8.132
   * - 1
     - 2,048
     - table stream
     - bank A
     - 32,690
     - 8.140
     - 32,695
     - 8.139
   * - 2
     - 1,024
     - bank A
     - bank B
     - 16,294
     - 8.162
     - 16,297
     - 8.160
   * - 3
     - 512
     - bank B
     - bank A
     - 8,102
     - 8.199
     - 8,105
     - 8.196
   * - 4
     - 256
     - bank A
     - bank B
     - 4,006
     - 8.275
     - 4,009
     - 8.269
   * - 5
     - 128
     - bank B
     - bank A
     - 1,958
     - 8.432
     - 1,961
     - 8.419

Levels 6 to 12 (64 outputs down to the evaluation) are printed as well and
marked as not judged. Level 0 is the worst level for both figures::

   NOTE worst quotient level 0, worst fold level 0, bank levels with 149 cycles of fold path
   FIGURE quotients_per_130 8.133
   FIGURE folds_per_130 8.132

They lie 1.7% and 1.6% above the specification's goal of 8.0 at 8 engines.
Sign-off read them as ``bench_quotients_per_130`` and ``bench_folds_per_130``,
equal to the values recorded in ``runs/signoff.csv``.

Fold elements of bank levels
----------------------------

Quotients and write-back fold elements are timed at their ports. The fold
elements of levels 1 to 5 go from bank to bank and never reach a port. The
fold unit's assertion ``bank_write |-> $past(bank_issue, ISSUE_TO_FOLD)``
holds every bank write at a fixed distance after its operand's issue, and it
is evaluated in every bench run, in Verilator as in the simulator. The bank
writes of a level therefore span exactly its issues. The next level issues
its first operand a fixed time after the last bank write, and each level's
first operand meets free engines, so its quotient leaves a fixed time after
the issue. The bench thus takes a bank level's write span as the distance
between its first quotient and the next level's, less 149 cycles (138 from
issue to bank write and 11 from the last write to the next issue,
Pyay-MQB Specification, section 6).

A separate simulation that watched the fold unit's bank write strobe inside
the design, kept out of the project, gave the same spans for levels 2 to 5 and
32,696 cycles for level 1, one more than the bench's figure, since the first
issue of a stream level lies one cycle further from its first quotient. At
three decimals the rate is the same.

Per level, the bank fold rate lies up to 0.15% below the quotient rate
(8.419 against 8.432 on level 5), because a level's last operand waits for
its engine three cycles longer than its first. The specification's remark
that the quotient figure bounds the fold rate of bank levels holds for the
worst level but not level by level, so ``folds_per_130`` now takes the bank
levels as well as the write-back level.

Netlists and power
------------------

Sign-off runs the bench on the RTL in Verilator for its bench, coverage and
mutants checks. Its gatesim check runs every bench run, the workload among
them, on the synthesized netlist and on the final netlist, from three random
start states and from all ones, with the kit's cell models and no delays. Its
power check takes the workload run's activity on the final netlist with its
parasitics, in mode func at the typical corner. W1 ran neither check, since
its build folder holds no netlist. In the release run R1, on the final
netlists of the release layout (the layout of run T17), both passed, with
the items below in its report::

   gatesim  synth/test=workload  passes from seed1, seed2, seed3, ones
   gatesim  final/test=workload  passes from seed1, seed2, seed3, ones
   power    annotated            100 % (at least 95), of 190072 pins
   power    total                168.8 mW on the run test=workload, mode func, corner TT

The share of annotated pins is that of the same run's power check, which
read 190,072 pins on the release layout (180,451 on the layout of run T12).
The power figure is an estimate, because the SRAMs count only with their
Liberty and stated power.
