M1 Mutant survivors of the whole sign-off runs
==============================================

The whole sign-off runs T10 and T12, on the RTL and benches of commit ccf550f,
drew the same mutants and left seven survivors at the top and four at the
engine. Each was judged against the Pyay-MQB Interface and Specification. Where
a behaviour that they state shows the mutant, the benches got a test for it.
Where none can, the survivor is equivalent, with the argument below: either
equivalent outright, or equivalent at the interface, where the mutant's
outputs equal the design's at every edge at which the Interface defines
them. Of the eleven, two are killed, four are equivalent (one of them at the
top only) and five are equivalent at the interface, and none is open. The RTL and the draw are unchanged.

To tell these apart, every output of the unmutated design and of each
surviving mutant was compared in every cycle over every bench run, on the
mutated netlist of run T12 and from the all-ones start state that the mutants
check uses. This comparison is a local script, not part of the project.

Survivors
---------

The survivors are listed below with the sign-off command's own names for
them.

.. list-table::
   :header-rows: 1
   :widths: 7 5 30 10 48

   * - Level
     - No.
     - Mutant
     - Outcome
     - Test or argument
   * - ``mqb``
     - 92
     - ``rtl/mqb_table_in.sv:101: u_table_in.beat stuck at 0 in 'beat &
       pin_last', in the logic of u_table_in.discard_room``
     - killed
     - Ready rises again two cycles after the discarded TLAST beat, with no
       level reading the stream. The bench now fails ``table_tready`` from the
       last beat of a job or discard until the next START (commit 1be89cb).
       Caught by ``test=errors`` on both seeds: ``table_tready high with no job
       or discard running``.
   * - ``mqb_engine``
     - 17
     - ``rtl/mqb_engine.sv:134: '~rst_n' stuck at 0, in the logic of
       multiple_enable``
     - killed
     - Every clock gate passes the clock during reset, so the B and 3B
       registers load ``mult_b`` and ``mult_b3`` in each reset cycle. The reset
       run now holds another batch's B and 3B through a reset and runs that
       batch with no ``mult_load`` (commit b65d970). Caught by
       ``test=reset,seed=3``: ``operand 775 product 291c73d0..., expected
       30644e72...``.
   * - ``mqb``
     - 98
     - ``rtl/mqb_engine.sv:69: 'operand_waiting & ~prime' stuck at 0 in 'take
       | (operand_waiting & ~prime)', in the logic of
       gen_engine[5].u_engine.operand_waiting_next``
     - equivalent
     - From every reset the engine keeps two invariants. (a) With
       ``op_ready`` high, ``operand_waiting`` is low and the loop is idle or in
       iteration 126 or 127. (b) With ``operand_waiting`` high, the loop is
       idle or in iteration 127. Reset clears all three flags, and
       ``op_ready_next`` is formed from exactly the terms of (a). A take needs
       ``op_ready``, so by (a) it sets ``operand_waiting`` for a cycle in which
       the loop is idle or in iteration 127, since 126 steps to 127 and 127
       ends the loop. By (b) a set ``operand_waiting`` primes at once, so
       ``prime`` equals ``operand_waiting`` and the mutated term is 0 in every
       state reached after a reset. No output differed.
   * - ``mqb_engine``
     - 99
     - ``rtl/mqb_engine.sv:67: last_iteration stuck at 1 in '~loop_active |
       last_iteration', in the logic of u_loop.prime``
     - equivalent
     - The mutant's ``prime`` is ``operand_waiting`` alone, which by invariant
       (b) of mutant 98 is the design's ``prime`` in every state reached after
       a reset. No output differed.
   * - ``mqb``
     - 10
     - ``rtl/mqb_quot.sv:168: u_quot.second_data[255] stuck at 0 (Yosys's
       $dff, pin Q, bit 255 of 256)``
     - equivalent
     - Every quotient is below p < 2\ :sup:`254`, so bit 255 of every buffer
       entry is 0, and a closing beat carries 0. Only an element not below p
       can give a quotient with bit 255 set, and the Pyay-MQB Interface,
       section 4.1, leaves that job's quotients undefined. The only difference
       seen was at power-up, before the first reset acted.
   * - ``mqb``
     - 22
     - ``rtl/mqb_engine.sv:134: gen_engine[0].u_engine.mult_load inverted in
       'mult_load | ~rst_n', in the logic of
       gen_engine[5].u_engine.multiple_enable``
     - equivalent at the top
     - Engine 5 loads B and 3B in every cycle but the ``mult_load`` pulse.
       ``mult_b`` and ``mult_b3`` change only in the coordinate unit's steps 1
       to 5 after a level start, when every engine is empty (the fold unit
       asserts it), or in reset, where the enable is forced on either way.
       After the pulse both hold until the next level start. Engine 5's 3B is
       stale only up to the cycle after the pulse, and the first operand can
       be taken in the second cycle after it, since the coordinate unit's
       ready and ``op_valid`` are both registered. No output differed.
   * - ``mqb``
     - 23
     - ``rtl/mqb_clock_gate.sv:13: gen_engine[0].u_engine.u_flag_gate.clk
       inverted at pin CLK of gen_engine[7].u_engine.u_result_gate.u_gate``
     - equivalent at the interface
     - Engine 7's result register loads in the second half of each enabled
       cycle, with the value that the design loads at the cycle's end, so
       from then to that end the post stage's adder reads the new value.
       Only the flags loaded at the end of step 0 read it there, and step 1
       uses none of them: its carries are enabled by step 0 or the subtract
       flag, and the subtract flag loaded in step 0 is 0 in both, since
       ``step[1]`` is low in step 0. Capture reads the loop, not the result,
       and the result holds through step 1 in both. Steps 0 and 2 therefore
       load the design's values, and ``res_valid`` rises on the same edge.
       Outside reset the fold unit reads the register only at a transfer,
       with ``res_valid`` high. In reset the difference reaches the fold
       unit's registers, whose gates are forced on, and ``wback_tdata`` with
       ``wback_tvalid`` low; lemma T below takes it no further.
   * - ``mqb``
     - 24
     - ``rtl/mqb_clock_gate.sv:13: gen_engine[0].u_engine.u_flag_gate.clk
       inverted at pin CLK of u_coord.gen_word[2].u_word_gate.u_gate``
     - equivalent at the interface
     - Coordinate word 2 loads in the second half of step 3, with the store
       data of that cycle, which the design loads at the end of it. Its
       readers are the range check and 3r in step 5 and the engines at
       ``mult_load`` in step 6, so every read sees the design's value.
       During a reset the word and, through ``mult_b``, the engines' B
       registers load in every cycle, so after a reset the engines' B and
       their working results differ. Every level reloads B and 3B at
       ``mult_load`` before its first operand, since issue waits for the
       coordinate unit's ready, which a reset clears, so products are the
       design's. The difference reaches ``wback_tdata`` during later
       resets with ``wback_tvalid`` low; lemma T below takes it no
       further.
   * - ``mqb``
     - 94
     - ``rtl/mqb_bank.sv:227: gen_engine[0].u_engine.rst_n stuck at 0 in
       '~rst_n', in the logic of u_bank.u_b_read_gate.enable``
     - equivalent at the interface
     - Bank B's read data register does not load in reset. Outside reset
       both load it at every edge at which a bank B read returns, the same
       edge that sets ``b_read_valid``, and the fold unit takes
       ``bank_read_data`` only with that valid. In reset the fold unit's
       input registers, whose gates are forced on, load the old read data,
       and the difference reaches ``wback_tdata`` with ``wback_tvalid``
       low; lemma T below takes it no further.
   * - ``mqb_engine``
     - 0
     - ``rtl/mqb_engine.sv:137: '~rst_n' inverted in 'handoff | ~post_idle |
       ~rst_n', in the logic of flag_enable``
     - equivalent at the interface
     - The post stage's flags load in every cycle outside reset and in none
       during it. Lemma E below: every flag that a product reads is loaded
       by the design and the mutant at the same edge from the same values,
       and the flags are loaded at every edge from the end of the reset on,
       well before the first handoff (a loop takes 128 cycles). The
       difference is confined to ``res_data`` while ``res_valid`` is low.
   * - ``mqb_engine``
     - 100
     - ``rtl/mqb_engine.sv:136: rst_n stuck at 1 in '~rst_n', in the logic of
       loop_enable``
     - equivalent at the interface
     - The loop registers stop during reset. A product's loop starts from
       zero, since iteration 0 reads zero sum and carry (``first``), and
       its digit and quotient registers are loaded at priming, so the loop
       gives the design's sum and carry at every handoff. The result
       register, loaded from the loop in every reset cycle, differs from the
       reset to the next capture, which overwrites it from the loop alone
       (lemma E), always with ``res_valid`` low.

Before and after
----------------

The caught counts of run T12 and of the runs at commit 694e474 are listed
below. Both draws are the same mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - T12, ccf550f
     - M1, 694e474
     - Bar
   * - ``mqb``
     - all
     - 26 of 30
     - 26 of 30 (86.7%)
     - 85%
   * - ``mqb``
     - control
     - 17 of 20
     - 18 of 20 (90.0%)
     - 70%
   * - ``mqb_engine``
     - all
     - 28 of 30
     - 29 of 30 (96.7%)
     - 85%
   * - ``mqb_engine``
     - control
     - 18 of 20
     - 18 of 20 (90.0%)
     - 70%

The top's figures come from ``signoff run signoff/mqb.toml --only mutants
--out build/so_mut_top -j 4``, the engine's from ``signoff run
signoff/mqb_engine.toml --only design,bench,coverage,mutants --out
build/so_engine -j 4``, both at commit 694e474. The top's design, bench and
coverage checks passed in run W1 (``runs/workload.rst``), with lines at 100%
and branches at 99.5% as before, and the engine's at 100% and 100%. The
benches also pass in the simulator.

Equivalence at the interface
----------------------------

Five survivors, 23, 24 and 94 at the top and 0 and 100 at the engine, change
only a data output while its valid is low, in or just after a reset:
``wback_tdata`` during a core reset, or the engine's ``res_data`` until its
next product. They are equivalent at the interface: at every edge at which
the Pyay-MQB Interface or the engine's port table defines an output, the
mutant's output equals the design's, from every reset of the length that
the Interface requires. The streams follow AXI4-Stream, whose data carry a
beat only while ``tvalid`` is high, and the engine's port table gives
``res_data`` as the product held while ``res_valid`` is high. The RTL says
so at the engine's post stage (its result register is also the working
register, so ``res_data`` changes while ``res_valid`` is low), and the
Interface now says it for the streams too. No test written from either
document can fail on these mutants; a test that did would have to predict
the working registers' contents cycle by cycle, which the design does not
promise. They are therefore listed as equivalent, with the two lemmas below,
and not as killed. They do differ from the design at the pins while the
valid is low, which is what the mutants check sees when it compares them.

Lemma T (top). Outside a core reset, ``wback_tdata`` is loaded only at an
edge with ``load`` or ``close``, at which ``wback_tvalid`` rises, and holds
until the beat is taken. A close loads 0. A load takes the modular adder's
result, whose registers load, outside reset, only at ``in_valid`` and at the
cycle after it, from the product register and the store's lower element.
The product register loads, outside reset, only at a transfer, from the
engine whose ``res_valid`` and ``res_ready`` are both high, and the held
pair, the difference stage and the store only from a taken table beat or a
returned bank read, and from each other with their valids. So
every value that reaches ``wback_tdata`` with ``wback_tvalid`` high was
loaded after the last reset from registers that the design and the mutant
hold alike: the engines' held products, the taken table beats and the bank
reads. The control registers are reset alike and read none of the mutated
data registers, except the range check, which reads ``mult_b`` only in
step 5 of a level start, after the four words have been reloaded. A
difference that a mutant leaves in a data register during a reset therefore
stays in registers that are reloaded before they next reach a port with its
valid high. The quotient stream's data are the operands that the issue
stage forms from the store, pushed into the quotient buffer at an issue, so
the same holds for ``quot_tdata``; none of the five mutants changed it in
any cycle.

Lemma E (engine). From a reset of at least two edges (the top holds the
engine's reset about as long as the core reset pin is low, at least 15 core
cycles by the Interface's minimum of 16), the design and mutants 0 and 100 load the same
values into the post stage at every handoff and in steps 0 to 2 after it:

* At capture the adder reads the loop's sum and carry, not the result.
  Carries into the chunks are enabled by step 0 or the subtract flag. Step 0
  is low at a capture, because ``post_idle`` is high only when the cycle
  before had no handoff. The subtract flag is 0 at every capture: the
  design loads it at the end of step 2 and in every reset cycle, each time
  with ``step[1]`` low once the reset has passed its first edge, and holds
  it from then to the next handoff; mutant 0 loads it at every edge outside
  reset, and ``step[1]`` is low in the cycle before any capture.
* Steps 0 and 1 read the flags loaded at the capture edge and at the end of
  step 0, and step 2 the flags of step 1. Both load the flags at each of
  these edges, from the same result.
* The loop starts each product from zero (``first`` selects zero sum and
  carry in iteration 0, and priming loads the digit and quotient
  registers), so its state before priming, which mutant 100 leaves
  unreset, is never read by a product.

So ``res_valid`` rises on the same edge with the same ``res_data`` in both,
and ``res_data`` holds until the product is taken, since no handoff can
come while ``res_valid`` is high. Between products, and from a reset to the
first capture, the result register holds working values that differ, with
``res_valid`` low.

Run FM1 (``formal-mutants.rst``, ``make formal-mutants``) proves lemma E for
mutants 0 and 100 by k-induction on a miter of the engine and each mutated
copy, from any start state and for any inputs, with resets of at least two
edges, and shows the same proof failing on mutant 17. Lemma T for the top's
three survivors rests on the argument above and the comparison of outputs
below; it has no machine proof.

Lemma E needs a reset of at least two edges. A single-edge reset of the
engine, which the top never gives, could leave the subtract flag set if it
came in step 1 of a product, and the design's next capture would then add
stale chunk carries. This is a weakness found by reasoning about the
survivors, and run FM1 found it again with the formal tools: a wrong product
after a reset of one edge in step 1, from a start state with the post stage
in step 1. It is listed in the integration notes. The same case in the middle
of a running product was searched to step 543 of about 545 and stopped at
its time-out without an answer.

Every output of the design and of each of the five mutants was also compared
in every cycle over every bench run (see the start of this record); no
output differed while its valid was high.

Stable or zero data while invalid was also checked as a promise that could
be added to the interface, which would let a test kill the five. A monitor
bound to the unmutated design counted every cycle of every bench run, in
Verilator on the mutated netlist of run T12 with no mutant selected, and in
the simulator on the RTL for the top's reset and errors runs and the
engine's four runs, both at commit 3b0662d. Its results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 8 42

   * - Property
     - Holds
     - Seen
   * - ``wback_tdata`` holds while ``wback_tvalid`` is low, outside reset
     - yes
     - no change in any run
   * - ``wback_tdata`` holds through a core reset
     - no
     - 432 to 436 changes in each reset run
   * - ``wback_tdata`` reads 0 during a core reset
     - no
     - 405 to 418 cycles not 0 in each reset run
   * - ``wback_tdata`` reads 0 from a core reset to the first beat
     - yes
     - 0 in every such cycle of every run
   * - ``res_data`` holds while ``res_valid`` is low
     - no
     - 280 to 1568 changes a run outside reset
   * - ``res_data`` reads 0 from a reset to the first product
     - no
     - not 0 after any reset in Verilator

The write-back data register's gate is forced on in reset, so it loads the
fold unit's working registers in every reset cycle and reads 0 only by the
end of the reset. Mutants 23, 24 and 94 differ from the design in the
seventh or eighth cycle of a core reset and match it again before
the reset ends, so the two properties that hold pass on them as well. The
engine's result register is also the post stage's working register, so
``res_data`` changes in every product before ``res_valid`` rises. Mutants 0
and 100 change only the value that it holds from a reset to the next
product. None of the properties is a promise that the design keeps and these
mutants break, so none was added. The monitor was a local file and was not
kept.

Each new check was seen to fail once on a bad input: the ready check on
mutant 92, the reset multiples on mutant 17, and the job started during a
discard on a local copy of the table input that took discarded beats as
the new job's, which gave wrong quotients from its first beat. That copy was
not kept.

Release 1.2 draw
----------------

The RTL of release 1.2 changed the mutants' draw. The recording run of
layout T23 and release run R3 left six survivors at the top, with the
sign-off command's names below. Survivor 98 is the mutant of the engine that
the table above already judges equivalent (``'operand_waiting & ~prime'``
stuck at 0), drawn again. The other five were judged by reasoning against
the specification alone: no output comparison was run for them, so none is
proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 7 48 45

   * - No.
     - Mutant
     - Judgement
   * - 10
     - ``u_quot.second_data[255]`` stuck at 0
     - Equivalent at the interface. Every quotient is a fully reduced
       element below p < 2\ :sup:`254`, so bit 255 is 0 in every beat.
   * - 23
     - ``mult_load`` inverted in engine 5's multiples gate enable
     - Changes power alone on the benches: engine 5's B and 3B registers
       load in every cycle but the one of ``mult_load``, and the broadcast
       buses hold the level's multiples for the whole level, so the
       registers take the same value one cycle later. A coordinate change
       in consecutive cycles, which no level makes, would show it.
   * - 24, 25
     - The clock inverted at the clock pin of one register clock gate
       (engine 7's result gate, the coordinate unit's word 2 gate)
     - Not shown by the benches: the gated registers then load at the
       falling edge, half a cycle early, from data that is stable over
       that half cycle on every bench run. No test of the released bench
       drives those registers' inputs within half a cycle of their load.
   * - 94
     - The reset term of bank B's read data gate stuck, so that it reads 1
     - Changes power alone: the gate is open in every cycle, and the read
       data register also loads in cycles without a returning read (zero,
       since the read selects mask the macros). The fold unit takes
       ``bank_read_data`` only with ``b_read_valid``, which rises at the
       edge that loads a returning read, so every value that it takes is
       the design's.

Checks of release 1.3
---------------------

The released bench is locked, and sign-off's mutants run on the RTL as
synthesis reads it, so no simulation check takes part in them. Survivors
23, 24, 25 and 94 therefore stay listed. Each now has a check of the
project's own in the top's RTL, under ``ifndef SYNTHESIS`` and active in
every run of the top's bench, and a planted fault that reproduces it,
declared in the top's sign-off configuration.

* The clock check (``mqb_clock_check``) lists the output of every clock
  gate of the top by hierarchical reference, 93 on ``core_clk`` and the
  coordinate store's write port on ``fabric_clk``, and stops the run when a
  gated clock rises in any time step in which its domain's clock at the
  top's ports does not. It compares with the port, not with the gate's own
  clock input, since a clock inverted at that input leaves the gate's
  output in step with the input.
* A probe bound to every ``mqb_clock_gate`` counts the gates, and the top
  stops the run when the count differs from the lists. The probe also
  stops it when a gate's output rises while its own clock input is low,
  which is how a clock inverted inside the gate, at the kit cell's pin,
  shows.
* The load check (``mqb_gate_load_check``) is the SRAM access check's rule
  for a register gate: the gate must pass an edge in every cycle in which
  its registers load, and outside reset and scan shift in no other. It
  watches each engine's multiples gate against ``mult_load`` and both
  banks' read data gates against a returning read.

Each fault was planted in a copy of the project, and the top's bench was run
there in Verilator (``signoff run signoff/mqb.toml --only bench``), where
all eleven runs failed with the check's message, and run test=small in the
simulator, which failed the same way. The simulator goes on after an error,
and there the bench itself still printed BENCH PASS, as it did on the
surviving mutants. The table below gives the first failing line of run
test=small in Verilator. The faults of survivors 23 and 24 change all eight
engines, since the engines share one RTL, where each mutant changes one.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 42

   * - Survivor
     - Fault
     - Patch
     - First failing line
   * - 23
     - ``multiple_enable_inverted``
     - Each engine's multiples gate enabled by ``~mult_load | ~rst_n``
     - ``register clock gate passed an edge without a load
       (mqb_tb.dut.gen_multiple_check[0].u_load_check)``
   * - 24
     - ``result_clock_inverted``
     - Each engine's result gate clocked by ``~core_clk``
     - ``gated clock rose without its port clock
       (mqb_tb.dut.gen_engine_check[0].u_clock_check.gen_clock[4])``
   * - 25
     - ``word_clock_inverted``
     - Coordinate word 2's gate clocked by ``~core_clk``
     - ``gated clock rose without its port clock
       (mqb_tb.dut.u_unit_clock_check.gen_clock[4])``
   * - 94
     - ``read_gate_open``
     - Bank B's read data gate enabled by 1
     - ``register clock gate passed an edge without a load
       (mqb_tb.dut.u_bank_b_read_check)``
   * - none
     - ``unlisted_clock_gate``
     - The write-back's TLAST register behind a gate of its own, not listed
     - ``95 clock gates, 94 of them checked (mqb_tb.dut)``

Three more bad inputs were run once in the simulator on local copies, which
were not kept: bank A's read data gate enabled by 1 (``register clock gate
passed an edge without a load (mqb_tb.dut.u_bank_a_read_check)``), the
coordinate store's write gate clocked by ``~fabric_clk`` (``gated clock
rose without its port clock
(mqb_tb.dut.u_fabric_clock_check.gen_clock[0])``), and the clock inverted at
the kit cell's pin inside every gate (``clock gate output rose while its
clock was low (mqb_tb.dut.u_table_in.u_element_gate.u_probe)``, beside the
clock check's line for every gate). Without a fault, the eleven runs of the
top's bench pass in Verilator and in the simulator, with the workload's
8.133 quotients and 8.132 fold elements per 130 cycles as before. The
quotient buffer's bench (``make quot-bench``, four seeds) and the
four-state reset run on the RTL (``tools/fourstate.py``) pass too.

The top's recording run of layout T30 (commit a0be99f) drew the same 30
mutants and left the same six survivors, 10, 23, 24, 25, 94 and 98, at
86.7% caught (26 of 30) and 90% of the control draw (18 of 20), since the
simulation checks stand under ``ifndef SYNTHESIS`` and the mutants' RTL is
that of release 1.2. Its faults check passed all 18 planted faults, the five
above among them. The load check's rule for an idle cycle was then made
stricter (design review R13-13), and ``signoff run signoff/mqb.toml --only
bench,faults`` at commit 654dc43 passed the bench and all 18 faults of that
commit.

SRAM gate mutants
-----------------

Run R3 drew two mutants of the SRAM clock gates. Both were caught by the
released bench's own checks of the quotient stream, since the access check
is a simulation check and not part of the mutants' runs. The table below
gives each with the run that caught it and its first failing line, from
``mutants/mutants.csv`` and the run logs of R3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 16 38

   * - No.
     - Mutant
     - Caught by
     - First failing line
   * - 11
     - ``u_quot.gen_q[1].u_sram.u_clock.u_gate.gclk`` stuck at 0 at the
       clock pin of quotient buffer macro 1, which is then never clocked
     - test=errors seed 1
     - ``quotient stream: beat 1 data ffff...ffff, expected
       16bc...8846``
   * - 14
     - ``ce`` inverted in ``ce | ~rst_n``, the gate enable of bank A
       macro 1
     - test=small
     - ``quotient stream: beat 2304 data 8ae0...13fe, expected
       151f...637b``

Mutants 22, 24 and 25 carry the name of an SRAM gate's clock input
(``u_bank.gen_a[0].u_sram.u_clock.u_gate.clk``), which is the name that
Yosys kept for the core clock net, but each changes a register clock gate.
Mutant 22, that clock stuck at 0 at engine 1's operand gate, was caught by
test=errors seed 1 (``quotient stream: beat 129 data 0987...ae00, expected
1883...be27``).
