FM1 Formal proofs of engine mutants 0 and 100
==============================================

Engine mutants 0 and 100 survive the sign-off mutants check. Run M1
(``mutant-survivors.rst``, lemma E) argued in prose that both are equivalent
at the interface: from any reset of at least two edges, ``op_ready``,
``res_valid`` and ``scan_out`` equal the design's at every edge, and
``res_data`` does whenever ``res_valid`` is high. Run FM1 proves this
unbounded for both mutants by k-induction on a miter, with the open formal
tools. It also shows the proof failing on mutant 17, which is not
equivalent, and finds the one-edge reset fault that M1 found by reasoning.
The RTL is unchanged.

1. Miter
--------

The miter holds the unmutated engine and a mutated copy, with every input
shared and ``scan_en`` tied to 0. The runner copies the engine's RTL, applies
the mutant's patch to the copy and gives the copy's modules a suffix, so that
both elaborate in one design. The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``tests/formal``
     - Content
   * - ``mutant_0.patch``, ``mutant_100.patch``, ``mutant_17.patch``
     - The mutations, each marked in its first lines as deliberate
   * - ``engine_miter.sv``
     - Both copies, reset assumptions, assertions and helper invariants
   * - ``engine_clock.sv``
     - Core clock and cycle-stable inputs at the top of the proof
   * - ``engine_mutants.sby``, ``engine_miter.f``
     - Tasks, solvers and sources
   * - ``run.sh``
     - Runner behind ``make formal-mutants``
   * - ``check_trace.py``
     - Products of a counterexample against the Python model

The mutants are those of the sign-off draw:

* 0: ``flag_enable = handoff | ~post_idle | rst_n``, so the post stage's
  flags load in every cycle outside reset and in none during it.
* 100: ``loop_enable = loop_active | ~1'b1``, so the loop registers stop
  during reset.
* 17 (control): ``multiple_enable = mult_load | 1'b0``, so B and 3B keep
  their value through a reset.

2. Clock gates
--------------

``mqb_clock_gate`` instantiates the kit's integrated gate, whose model
(``tb/models``, the one that the benches use) is a latch that is transparent
while the clock is low, ANDed with the clock. A proof with one step per cycle
would clock every register on every step and lose the gates, so the proof
runs with ``multiclock on``. The core clock is a register that toggles at
every solver step, the latch and the gated registers are modelled by Yosys's
``clk2fflogic`` as written, and the inputs change only at the rising edge.
One clock cycle is therefore two solver steps.

3. Assumptions
--------------

The proofs assume only the reset:

* ``rst_n`` is low at the first two rising edges of the run.
* After that, a reset that starts lasts at least two edges.

The top gives the engine the core reset through its synchronizer, for the
core reset's minimum length of 16 core cycles (Pyay-MQB Interface, Resets,
Minimum lengths), so two edges is far below what the block ever gives. The
start state of both copies is free and independent. No rule of the engine's
port table on its neighbour was needed (operands held, ``mult_load`` only
while the engine is empty, B below p), so the proofs hold for any input
sequence.

4. Assertions
-------------

After the opening reset, the miter asserts at every step that ``op_ready``,
``res_valid`` and ``scan_out`` are equal, and ``res_data`` whenever
``res_valid`` is high. Induction closes at a depth of four steps with the
helper invariants below. Each is an assertion of the same run, proved with
the outputs and assumed by none.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Helper
     - Holds
   * - Control state at reset values
     - Whenever the last edge sampled ``rst_n`` low
   * - All ten control registers equal
     - From the opening reset on
   * - Post stage one-hot, ``post_idle`` its complement, no step while
       ``res_valid``, ``loop_first`` only with ``loop_active``
     - From the opening reset on
   * - B and 3B equal
     - From the opening reset on
   * - Operand equal
     - While ``operand_waiting`` or ``loop_active``
   * - Digit and quotient digit equal
     - While ``loop_active``
   * - Loop sum, carry and kept carry equal
     - While ``loop_active`` after iteration 0, or ``loop_done``
   * - Result register equal
     - In post steps 0 to 2 and while ``res_valid``
   * - Chunk carry, ones and subtract flags equal
     - In post steps 0 to 2
   * - Design's subtract flag set only in step 2, or just after a reset's
       first edge
     - Always, for the design and mutant 100
   * - Mutant 0's subtract flag set only in step 2, or just after any reset
       edge
     - Always, for mutant 0

The last two are lemma E's subtract argument. The design can leave the flag
set at a reset's first edge, and its second edge clears it. Mutant 0 keeps
it through the reset and clears it at the first edge after. Both are clear
whenever a handoff can come.

5. Results
----------

``make formal-mutants`` at commit 5646e10 ran the tasks below with its
default of four jobs in 8 minutes 27 seconds. A run with one job
(``FORMAL_JOBS=1``, commit d3f8f30) passed the three proof tasks and then stalled, with no
solver running, after the mutant 17 proof stopped at its failed base case.
It was stopped after 19 minutes, and the runner counted the two tasks left
as errors, so that run failed. The runner now takes at least two jobs.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - Task
     - Engine
     - Result
     - Alone
   * - ``mutant_0``
     - smtbmc yices, prove
     - PASS, k-induction
     - 4 min 47 s
   * - ``mutant_100``
     - smtbmc yices, prove
     - PASS, k-induction
     - 3 min 53 s
   * - ``mutant_17``
     - smtbmc yices, prove
     - FAIL as expected, step 3
     - 5 s
   * - ``mutant_17_bmc``
     - abc bmc3, 320 steps
     - FAIL as expected, step 273
     - 4 min 2 s
   * - ``product_cover``
     - smtbmc yices, cover
     - PASS, both covers reached
     - 3 min 56 s

The times in the last column are of the same tasks run on their own, on
the same proof files before the final commits. The runner's result lines
were::

   sby: 506 s for mutant_0 mutant_100 mutant_17 mutant_17_bmc product_cover
   PASS mutant_0: PASS as expected
   PASS mutant_100: PASS as expected
   PASS mutant_17: FAIL as expected
   PASS mutant_17_bmc: FAIL as expected
   PASS product_cover: PASS as expected
   5 passed, 0 failed

The widest sum in the miter has 33 bits (the post stage's chunks), so the
project's rule that proofs covering 64-bit sums run on Z3 does not apply.
The same proofs were run once on Z3 as a cross-check, with the results
below. They are slower and are not part of the make target
(``tests/formal/run.sh mutant_0_z3 mutant_100_z3`` runs them).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Task
     - Result
     - Time
   * - ``mutant_0_z3``
     - PASS, k-induction
     - 13 min 16 s (miter of commit c174e07)
   * - ``mutant_100_z3``
     - PASS, k-induction
     - 38 min 39 s (miter before commit a1840df, without its cover)

Both miters elaborate to the same proof as the final one, whose later
changes touch only the search tasks. With the first time-out of 20
minutes, Z3 had not finished ``mutant_100``, and that run counted as a
failure.

``product_cover`` shows that the assumptions leave whole products
reachable: from an all-ones start state, with one operand and coordinate
both below p, ``loop_done`` is reached at step 265 and ``res_valid`` of both
copies at step 273. A vacuous set of assumptions would have passed the
proofs as well, which this rules out. One such case was met while the miter
was written: an all-ones start state for the input history made the
stability assumption contradict the fixed data, and a search passed with no
trace. The start state of the search tasks is now set inside the miter
only, and the cover runs with it.

6. Control: mutant 17
---------------------

The same miter on mutant 17 fails both ways. The proof's base case fails at
step 3, the edge that ends the opening reset, on the helper that B and 3B are
equal (``engine_miter.sv`` lines 208 and 209). The search with the helpers
left out, from an all-ones start state with fixed data, fails on the output
assertion itself at step 273, where the first product becomes valid.
``check_trace.py`` compares both copies with the model::

   step 273: res_valid rises
     A         0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593efffffff
     B         0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593effffffe
     model     0x22bf3b034e3cbe594043c7ef154f7f73e5f1f16a52f8aa0ca261d4f8b22697d2
     reference 0x22bf3b034e3cbe594043c7ef154f7f73e5f1f16a52f8aa0ca261d4f8b22697d2 right
     mutant    0x12a72de8a6daf33964280fabd41ca0968531810437f9bbd688570ac163b69b31 WRONG

The mutant multiplies by the B that it held before the reset, as the
benches found in run M1.

7. Reset of one edge
--------------------

Task ``one_edge_mutant_0`` allows resets of one edge, the opening one
included, and compares the design with mutant 0 with the helpers left out,
fixed data and a free start state. It found a counterexample at step 271
in 6 minutes (abc bmc3). The power-up state had ``post_step`` at 3'b011,
so step 1 was active at the single reset edge, and the design's subtract
flag was set by that edge and held until the first capture, which added the
stale chunk carries. Mutant 0 cleared the flag at the first edge after the
reset and gave the right product::

   step 271: res_valid rises
     A         0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593efffffff
     B         0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593effffffe
     model     0x22bf3b034e3cbe594043c7ef154f7f73e5f1f16a52f8aa0ca261d4f8b22697d2
     reference 0x22bf3b044e3cbe594043c7ef154f7f74e5f1f16a52f8aa0ca261d4f8b22697d2 WRONG
     mutant    0x22bf3b034e3cbe594043c7ef154f7f73e5f1f16a52f8aa0ca261d4f8b22697d2 right

This confirms the weakness that run M1 found by reasoning: a reset of one
edge in step 1 leaves a wrong product, and the design needs the two edges
that the proofs assume. The top never gives a reset that short. The
mid-product case (a one-edge reset during step 1 of a running product,
about 545 steps) was searched from an all-ones start state to step 543 and
stopped at the 30-minute time-out without an answer, so it stays unchecked
by the tool. The RTL is unchanged.

8. Not checked
--------------

* Scan: ``scan_en`` is tied to 0, and ``scan_out`` is a constant in the RTL.
* Resets of one edge are outside the proofs (section 7), and the one-edge
  search in a running product did not finish.
* The proofs are on the RTL with the kit gate's simulation model. The
  netlists are covered by the equivalence checks of the flow.
* ``res_data`` while ``res_valid`` is low differs, as M1 found, and is not
  asserted.

9. Commands and tools
---------------------

The proofs run with ``make formal-mutants``, which calls
``tests/formal/run.sh`` and writes to ``build/formal``. The runner takes
task names as arguments (for example ``mutant_0_z3 mutant_100_z3`` or
``one_edge_mutant_0``) and ``FORMAL_JOBS`` for the number of jobs. The tools
were SBY v0.68, Yosys 0.69+post with its built-in ``read_slang``, Yices
2.7.0, Z3 4.13.3 and the ABC of that Yosys.
