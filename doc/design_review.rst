======================
Pyay-MQB Design Review
======================

.. sectnum::

The plan of Pyay-MQB was reviewed before design work by reviewers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. Rows DR-1 to
DR-9 are its serious findings and rows M-1 to M-10 its minor ones. A second
review of the fixed plan gave cases A1 to A4, on resets, errors and the
crossings. Bench runs are named by their plusargs.

Findings
========

The table below gives each finding with its failing case, its severity, the
change made and the test or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - An engine could take its next operand before its previous product had
       returned, so that product was folded with the newer pair's lower
       element. Waiting for the product instead lengthened every engine's
       interval below the goal.
     - high
     - Each engine holds two operands in flight, and the lower-element store
       is an in-order queue of 2 x ``ENGINES`` entries.
     - bench run test=workload, bit-exact, with both throughput figures at
       the goal. Engine bench, with its interval and latency figures.
       Planted faults ``store_overwritten`` (caught by test=workload) and
       ``engine_one_in_flight`` (caught by the engine bench's interval).
   * - DR-2
     - The fold figure was taken only on write-back levels, while most large
       levels of the workload write a bank and show no fold element at a
       port.
     - medium
     - An assertion in the fold unit checks that on bank levels every product
       reaches its bank a fixed number of cycles after its issue, so the
       quotient figure bounds the fold rate there.
     - The assertion, active in every bench run. bench run test=workload,
       with its two FIGURE lines. Planted fault ``fold_rate``, caught by
       the quotient figure of test=workload.
   * - DR-3
     - On a very small table a level read a bank word before the previous
       level's last write had landed, and folded a stale value.
     - high
     - A level starts only when the previous level's last fold element has
       been written.
     - bench run test=small, on tables of 2, 4 and 4,096 elements, and bench
       run test=workload, both bit-exact. An assertion that no macro sees a
       read and a write in one cycle. Planted fault ``level_start``, caught
       by test=small.
   * - DR-4
     - A core reset during the start handshake, with the request still high,
       let the core start the same job again after the reset. It then paired
       the wrong beats and waited for ever.
     - high
     - The core starts a job only on a rise of the request seen after its own
       reset. The fabric refuses a start and ends a running job while it sees
       the core in reset, and the core reset's minimum length covers the
       fabric's synchronizer.
     - bench run test=reset_core, with the reset at its minimum length in each
       cycle of the start handshake. Planted fault ``restart_after_reset``,
       caught by test=reset_core.
   * - DR-5
     - A fabric reset during a long job cleared the busy flag. Software could
       then write the next job's coordinates, and the running job used them
       and ended with no error.
     - high
     - Coordinate and configuration writes are refused while the fabric's
       flag or the synchronized core busy is set, and that synchronizer resets
       to busy. The core copies the configuration when it takes the request.
     - bench run test=reset_fabric, with coordinate writes in the first cycle
       after the reset and a bit-exact result. Planted fault
       ``busy_after_fabric_reset``, caught by test=reset_fabric.
   * - DR-6
     - The reset was asserted through clocked stages, so the handshake outputs
       stayed active for two edges after the pin fell and the stream partners
       completed transfers during the reset.
     - high
     - Asynchronous assertion, with the synchronizer output gating the three
       handshake outputs. This fix is superseded by A1, which synchronizes the
       assertion and defines the transfers at the two edges after the fall as
       completed and discarded.
     - bench runs test=reset_core, test=reset_fabric and test=reset_both.
       Planted fault ``ready_in_reset``, caught by test=reset_core.
   * - DR-7
     - Done and error crossed on separate synchronizers, so a fabric edge
       between their arrivals could report done without its error.
     - medium
     - One synchronized job-end signal. Busy, error bits and the evaluation
       are held stable in the core and sampled only after it.
     - Sign-off crossings check. bench run test=errors, which ends jobs with
       an error at random phases of the fabric clock. Planted fault
       ``status_synchronizers``, caught by the crossings check. test=errors
       passes with it, since both synchronizers deliver on the same edge in
       simulation.
   * - DR-8
     - Utilization counted the engines' cells, while sign-off at the top counts
       their outlines and reads several points higher. The sketch's middle
       band was also too low for two engine rows, the spine and the bank
       drivers.
     - medium
     - The target stays the cell area of all levels plus the SRAM area over
       the top's core, measured by the project's script. Sign-off's figure is
       recorded but is not the target. The sketch is a starting point for the
       first placement.
     - The project's floorplan script in CI. The first placed floorplan, with
       its picture and congestion map.
   * - DR-9
     - With one feed point per micro-bump, the static drop under bank A came
       out above the specification's limit.
     - medium
     - Each bump is modelled as feed points on the M9 straps under its pad,
       and M8 and M9 are sized for the top's share of the drop.
     - Sign-off ir check at the top and at the engine.
   * - M-1
     - Without the carry out of the two low bits of the carry-save sum, random
       products were wrong.
     - low
     - The carry is kept in a flip-flop and added at bit 0 of the next
       iteration.
     - Engine bench, random products bit-exact.
   * - M-2
     - An idle cycle in the issue handshake lengthened every engine's interval
       and took the rate below the goal.
     - low
     - The fold unit presents the next operand before the registered
       ``op_ready`` rises.
     - Engine bench, interval figure. bench run test=workload, throughput
       figures.
   * - M-3
     - A table of two elements sent its single output to bank A.
     - low
     - A level with one output writes the evaluation register.
     - bench run test=small.
   * - M-4
     - TLAST, the level count and unreduced elements and coordinates were not
       checked.
     - low
     - TLAST is checked against the level's count, and a mismatch ends the job
       with an error bit. Level counts out of range are rejected. Elements and
       coordinates not below p set sticky error bits.
     - bench run test=errors.
   * - M-5
     - A core reset or a short next job could change the evaluation while
       software read it word by word.
     - low
     - The fabric keeps its own copy of the evaluation.
     - bench runs test=reset_core and test=small.
   * - M-6
     - The register port's behaviour during the fabric reset was not defined.
     - low
     - The port held ``ahb_hreadyout`` high and ignored transfers. This fix is
       superseded by A3.
     - bench run test=reset_fabric.
   * - M-7
     - The top's cell estimate left out the larger lower-element store and the
       SRAM hold buffers.
     - low
     - The top's estimate was raised to cover them.
     - Sign-off logic check against the specification's cell count.
   * - M-8
     - The engine pins and the quotient buffer's pin channel had no place in
       the floorplan.
     - low
     - Engine pins go on the spine edge, on M3 since the change below. The
       quotient buffer pair gets a pin channel like the banks.
     - The project's floorplan script in CI. Sign-off routing check.
   * - M-9
     - The top's clock tree could clock the engines and the SRAMs apart from
       the top's registers, so every broadcast input would need hold buffers.
     - low
     - The top's tree balances the engines' insertion delay and the SRAM clock
       pins against its registers.
     - Sign-off timing, hold at every corner. The project's flat timing
       script.
   * - M-10
     - At the largest engine counts the fold unit's adders see an operation
       more often than the plan's sketch assumed.
     - low
     - None needed. The adders are pipelined, so latency and not rate limits
       them.
     - bench run test=workload at the engine count set after synthesis.
   * - A1
     - With asynchronous assertion the gated handshake outputs followed the
       pin within a cycle, so a fall just before an edge could change
       ``table_tready`` or a ``tvalid`` inside the partner's setup window. The
       partner and the block could then disagree on whether a beat moved.
     - high
     - Assertion and release are both synchronized. The registered internal
       reset gates the three handshake outputs, so gating and internal reset
       start on the same edge. Transfers at the two edges after the fall
       complete and are discarded.
     - bench runs test=reset_core, test=reset_fabric and test=reset_both, with
       the reset in each cycle of a transfer. Sign-off timing of the port
       budgets. Planted fault ``reset_assertion``, caught by
       test=reset_core.
   * - A2
     - After a level whose last beat had no TLAST, the rest of the master's
       level stayed on the stream and was taken as the next job's data. The
       MSM cluster waited for a TLAST that never came.
     - high
     - After a late TLAST the table input discards beats up to and including
       the next TLAST, with ``table_tready`` raised every other cycle. Each output stream that the
       level uses gets a closing beat with TDATA 0 and TLAST 1.
     - bench run test=errors, with early and late TLAST and a job started
       during the discard. Planted fault ``missing_tlast``, caught by
       test=errors.
   * - A3
     - During the fabric reset the register port answered OKAY and dropped the
       transfer, so software took a lost START or coordinate write for a
       completed one.
     - medium
     - Every transfer addressed during the fabric's internal reset gets a
       two-cycle ERROR response from flip-flops outside that reset.
     - bench run test=reset_fabric, with transfers during the reset and in
       the first cycle after it. Planted fault ``transfer_in_reset``, caught
       by the register port's unit testbench. test=reset_fabric passes with
       it, because its only transfers inside the internal reset are
       coordinate writes, which the busy rule refuses as well.
   * - A4
     - A core reset just after a job's end cleared the core's evaluation and
       error bits before the fabric had sampled them, and the fabric reported
       a clean end with a wrong evaluation.
     - high
     - The core's evaluation register and job error bits are outside the core
       reset. They are cleared when a job starts and are stable from its end
       until the next start.
     - bench run test=reset_core, with the reset at each phase of a job's
       end. Sign-off crossings check. Planted fault
       ``evaluation_after_reset``, caught by test=reset_core.

Changes after the review
========================

The change L-1 below followed from a run and alters the plan. Its review
found the three faults L-1a to L-1c, each fixed in the layout scripts and
covered as the table gives, so L-1 is reviewed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - With the engine routing on M1 to M5, the top could cross the engine
       rows only on M7. The fold unit's four 256-bit buses to the north and the
       engines' products then overflowed the global route by 6,492 tracks.
     - high
     - The engine routes its signals on M2 to M4 with its pins on M3, which
       leaves M5 between its straps to the top.
     - Run T3, the top's global and detailed route. The project's floorplan
       script in CI, which holds each level to its signal layers.
   * - L-1a
     - The engine's abstract had one M3 obstruction over the top 19 nm of
       every one of its 1,038 pins, so a top wire that met a pin from the spine
       landed within M3 spacing of it: 84 of the 96 router markers after
       detailed routing, 80 after repair, in every layout T5 to T9. The other
       12 lay in the 14 nm between the obstructions of neighbouring SRAMs'
       backs.
     - high
     - The engine keeps a 0.972 um band under its pin edge free of its own
       metal but the pins' wires and the clock pin. Its abstract keeps the
       grown obstructions below the band, leaves M2 and M4 in the band to the
       top, and obstructs M3 there but for a pocket at each pin, one M3
       spacing wider than the pin's wire. The backs of neighbouring SRAMs stand at least
       0.072 um apart on the 0.108 um grid.
     - The flow's own router report with 0 markers at both levels, judged by
       the flow gate in CI, which fails on any marker (runs T14 to T17).
       Sign-off's routing and DRC checks on the top (run T17, with DRC seeds
       2 and 3 besides the default).
   * - L-1b
     - 1,040 pin slots at two M3 tracks (0.072 um) need 74.88 um, but the core
       was 73.71 um wide, so the slots were spread at 0.0709 um: 33 one-track
       gaps an engine, and 72 pins under the engine's own M5 strap columns.
     - low
     - Pins stand on every second M3 track across the die, the M5 strap pairs
       stand on those tracks, 6.84 um apart, and each strap takes the one
       under its centre. The die grows to 76.464 um, the least width on the
       top's 0.432 um engine step that holds 1,060 tracks. The top's outline
       counts the one gap that an engine row leaves, its strips shrink to a
       halo beside the table input region, and its die stays under the
       locked area with a 6.48 um gap in each row.
     - The engine's floorplan script, which stops on a strap off the pin
       tracks, and the project's floorplan check. Runs T13 to T17 (both
       levels).
   * - L-1c
     - With one pin layer the engine's clock pin was on M3, while the top
       routes clocks on M4 to M7, so the clock's last hop left its layers or
       dropped through the engine's own M4.
     - low
     - The clock pin is on M4, in a window of the pin band that only the
       clock's own via from M3 reaches, so the top's clock lands on it from
       M5 within its layers.
     - The last hop of each engine's clock net in the routed top (run T17,
       read in its DEF and recorded in its run record), and the project's
       floorplan check, which holds the clock pin to M4.

Release 1.1 change
==================

The change of release 1.1 (clock gate copies and an evened tree, the slower
flop size for hold, the chain order with lockup latches, the planned
broadcast repeaters and the engine's minimum input delay) was reviewed by a
reviewer who had no part in it, with the requirements, the specification,
the integration notes and the change's scripts and layouts. The review
looked at the two levels' budgets, shift against functional mode and the
corners. Its findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - The engine's sign-off port entries required every input's minimum
       input delay to be at most 0, so the 40 ps minimum of the broadcast
       buses would fail the engine's timing check.
     - high
     - The engine's entry for every port allows a minimum of 40 ps, and the
       inputs other than ``op_a``, ``mult_b`` and ``mult_b3`` keep 0 by a
       tighter entry of their own. The specification's engine budgets give
       the new minimum, and the top's budgets are unchanged.
     - Sign-off's timing check of the engine in run R2. Flat timing's
       budget check, which fails where an arrival is earlier (case
       ``flat_timing_late_budget`` of ``tests/own/run.sh``).
   * - C-2
     - ``op_valid`` and ``mult_load`` took the 40 ps minimum but are not on
       planned repeaters, and their earliest arrival at FF moved by 14 ps
       between two layouts, more than the margin allowed for it.
     - low
     - They keep a minimum of 0, and flat timing judges ``op_a``,
       ``mult_b`` and ``mult_b3`` alone.
     - Flat timing's budget table in every run from EB1 on.
   * - C-3
     - The margin's terms were named for the hold uncertainty and the
       copy's spread, which the engine's own analysis already holds. What
       neither level sees is the on-chip variation of the top's clock path
       to the engine pin, about 15 ps at FF less the shared path.
     - low
     - The derivation in the integration notes names that variation, and
       the 40 ps budget leaves room for it.
     - Flat timing's hold into the engines at FF (run EB1, run R2).
   * - C-4
     - SDFHx3 is the faster of the two flop sizes above about 6 fF (59.0
       against 85.5 ps at 23 fF), so the swap made 268 heavily loaded flops
       faster, against its purpose, and kept them so.
     - low
     - A flop changes size only where its loads' pins take 4 fF or less.
     - The cts stage's count of changed flops in each layout from EB1 on.
   * - C-5
     - The scan shift check accepted a lockup latch of either polarity. A
       latch open while its clock is high would pass the launched bit in the
       same cycle, which a zero-delay simulation cannot show.
     - low
     - The check fails a latch that is open while its clock is high.
     - Case ``scan_shift_latch_high`` of ``tests/own/run.sh`` (DHLx1 in
       place of DLLx1).
   * - C-6
     - Flat timing's budget reference took every register clock pin of a
       copy, latches included, while sign-off's mean takes flip-flops.
     - low
     - The reference takes the copy's flip-flops alone.
     - Flat timing's budget table.
   * - C-7
     - With the scan enable free in the flow, a latch-to-scan-input path
       gets half of the 833 ps cycle, and the latch stands beside the
       launching flop, up to 52.7 ps of wire from the next branch.
     - low
     - None. The path meets setup with +50.7 ps after repair, and in shift
       mode it has half of 5 ns.
     - The flow's setup reports of the cts, route and finish stages.
   * - C-8
     - The evened tree stays over its 30 ps bound, and the engines' registers
       came 20 to 40 ps before the top's mean at SS in the placed layout,
       which costs setup into the engines.
     - low
     - None in the tree. The setup into the engines is judged in flat
       timing, against the release's +19.4 ps.
     - Flat timing's into-engine setup column (run EB1, run R2).

Release 1.2 change
==================

Release 1.2 clocks each SRAM port through its own clock gate and issues the
quotient buffer's reads from its registers alone. The plan of the change was
reviewed first by one reviewer, with the requirements, the specification and
the power baseline of release 1.1 (findings R12-1 to R12-5). The built change
was then reviewed by another reviewer who had no part in it, with the RTL, the
layout scripts and a routed layout, working through ordinary operation, the
resets and mode changes, the two levels' budgets and the corners (findings
R12-6 to R12-10).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R12-1
     - A gate enabled by the value that ``ce`` takes in the next cycle
       passes no edge for a single access, and loses every bank write and
       the coordinate store's fourth word of each coordinate.
     - high
     - The enable is the ``ce`` that the macro samples at the edge the gate
       passes, ORed with the domain's internal reset.
     - The access check of the SRAM wrappers in every run of the top bench.
       Planted fault ``sram_gate_early``, which the check stops in every run.
   * - R12-2
     - The quotient buffer issued a read in the cycle of a pop, so the
       quotient macros' ``ce`` and gate enable followed ``quot_tready``
       from the port in the same cycle.
     - medium
     - A read issues on the entries that the output registers and the read
       in flight hold, without the pop. The stream then carries two beats
       in three cycles with ``quot_tready`` high.
     - The quotient buffer's back-pressure bench (``make quot-bench``, four
       seeds, stalls up to 6,809 cycles) and its planted fault
       ``quot_read_on_pop``. The top bench's rate of 8.133 per 130 cycles.
   * - R12-3
     - Left to the tree builder, an SRAM gate may be moved or copied, and its
       macro's clock pin no longer stands behind one gate beside it.
     - medium
     - Each gate is placed beside its macro's clock pin, fixed, kept from
       sizing, and drives the pin alone over a kept wire. The cts stage
       stops if a gate moved or drives any other pin.
     - The cts stage's checks in every layout from T20 on. Flat timing's
       table of SRAM clock arrivals (run R3).
   * - R12-4
     - Every engine copy counts at its own sign-off power, so any rise in
       the engine is paid eight times; release 1.1 took 3.90 mW an engine.
     - medium
     - The engine keeps the faster flop size (record PW1): 3.73 mW.
     - The engine's sign-off power in run R3.
   * - R12-5
     - The engine's 40 ps input budget had about 2.7 ps of room over its
       margin, and the change moves the clocks of the broadcast sources and
       of the engines.
     - medium
     - The room is reported after each layout that decides something.
     - Flat timing's budget table in runs T20, T21 and R3.
   * - R12-6
     - Balanced through each SRAM gate's own 56 ps at SS, the macro pins
       drew the core tree's mean arrival from 378.7 to 393.2 ps at SS and
       the fabric tree's from 167.7 to 197.0 ps, and the tree's evening no
       longer lowered the core skew (layout T20).
     - medium
     - Taken off the tree while it was built (layout T21), the gates left
       the registers later still, so the tree keeps balancing the pins
       through the gates, and each gate then moves up to two levels up the
       tree to bring its pin 10 ps before the earliest register that drives
       its macro (layout T23). The means stay 15.2 ps (core) and 33.0 ps
       (fabric) later at SS, which the integration notes state as an
       interface change, and the skew and arrival spread over their targets
       stand in ``signoff/pending``.
     - The cts stage's arrival lines and flat timing's arrival tables in
       runs T21 to T23 and R3. Sign-off's clock checks in run R3.
   * - R12-7
     - No check failed on a gate held open, which changes power alone. The
       access check looked only for missing edges, and the power check was
       already open under release 1.1's pending row.
     - medium
     - The access check also stops a run on a macro edge in a cycle without
       an access, outside reset and scan shift.
     - Planted fault ``sram_gate_open``, which the check stops in every run.
   * - R12-8
     - Every reader of SRAM data is qualified by a registered valid, so the
       reset term of the gate enable changes no output, and it clocks all 15
       macros through reset.
     - low
     - None. The term keeps each macro clocked through its domain's reset,
       as before the gates, and its reason is written at the gate.
     - The access check, which allows edges in reset. The four-state reset
       runs.
   * - R12-9
     - With the macro pins balanced late, the top's hold delay cells rose
       from 2,049 to 2,381 and those at the SRAM write data from 560 to 885.
     - low
     - The macro pins come before the registers that drive them: 366
       hold delay cells at the write data and 13 at other SRAM pins in
       layout T23.
     - The hold cell counts by class of runs T21 to T23 and R3.
   * - R12-10
     - Names of the review's findings, layouts and records were cited before
       their entries were written.
     - low
     - The entries, the layout records and the runs table were written with
       the change.
     - This table and the runs table.

Release 1.3 change
==================

Release 1.3 fixes the outline and pins of both levels as committed data,
adds spare cells at both levels, and gives mutant survivors 23, 24, 25 and 94
checks of their own. The plan of the change was reviewed first, with the
requirements, the specification and release 1.2's records (findings R13-1 to
R13-5). The built change at commit b2c5fbd was then reviewed by a reviewer
who had no part in it, with the RTL, the layout scripts, the lists and a
routed layout, working through ordinary operation, the resets and scan
shift, the spares' effect on the checks and budgets, and the fixed outline
(findings R13-6 to R13-16).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13-1
     - Spare flip-flops off the chains fail the chain and shift checks ("N
       scan flip-flops, M on chains"), and their tied clocks put unclocked
       pins into the constraints report, on which the flow gate stops.
     - high
     - Every spare is named ``spare_*`` and listed by the stage that placed
       it. The chain, shift and flow gate checks leave out exactly the
       listed spares and fail on any other count. Spare clocks are tied, and
       each cluster names the tree net and chain that a later change joins.
     - Own checks in ``tests/own/run.sh`` that fail on a spare taken off the
       list and on one unlisted flip-flop more. The flow gate and chain
       checks of layout T30. Sign-off's ``constrained`` check at both
       levels in the recording runs.
   * - R13-2
     - Survivors 23, 24, 25 and 94 cannot be killed outside the locked
       bench, and a check inside the clock gate passes 24 and 25.
     - medium
     - A simulation check at the top compares every gated clock with its
       domain's clock at the ports, a probe in every clock gate counts the
       gates, and a load check watches the gates of survivors 23 and 94.
       The four survivors stay listed.
     - Planted faults ``multiple_enable_inverted``,
       ``result_clock_inverted``, ``word_clock_inverted``,
       ``read_gate_open`` and ``unlisted_clock_gate``.
       ``mutant-survivors.rst``.
   * - R13-3
     - The clock targets cannot all hold while SRAM pins lead their
       registers.
     - medium
     - Three methods were built (``t24-clock-tree-cause.rst``). Without the
       gate moves the write data took 653 to 682 hold delay cells and the
       top 2,333 to 2,696, over its 2,047. Release 1.3 keeps release 1.2's
       tree, and the skew, the spread and the leading pins stay in
       ``signoff/pending``.
     - Layouts T24 to T30.
   * - R13-4
     - The spare mix could not make this design's likely fixes in metal
       alone.
     - medium
     - Each cluster holds small gates, a stand-in for a multiplexer
       (AO22x1 and an inverter), scan flip-flops, one clock gate, one
       lockup latch and, beside the SRAM controls and port registers,
       HB4xp67 delay cells.
     - The spare lists of layout T30 and the integration notes' tables.
       R13-9 and R13-10 list what the mix still lacks.
   * - R13-5
     - Flat setup at SS was +10.1 ps in release 1.2, and a metal-only change
       moves neighbouring wires.
     - medium
     - Kept: flat setup at SS of at least +20 ps in every mode and flat
       hold at FF of at least +10 ps.
     - Flat timing of layout T30 and of the release run.
   * - R13-6
     - A merge left a separator line in the top's sign-off configuration,
       so every sign-off run of the top stopped on a parse error.
     - high
     - The configuration was mended before the recording run.
     - ``signoff validate`` and the top's recording run.
   * - R13-7
     - Most clusters named a tree net behind a register clock gate, so a
       spare flip-flop clocked from it would load only when that gate
       opens, and no cluster named an ungated clock for its spare gate.
     - medium
     - Each cluster names the nearest leaf with no clock gate between it
       and the port, and lists the nearest gated branch apart.
     - The stage's spare lists and an own check that fails on an
       unlabelled gated net.
   * - R13-8
     - Once a spare is used, the spare checks have no way to record it and
       fail on the changed cluster.
     - medium
     - A committed list of used spares, which the stage and the three
       checks read, is described in the integration notes for the later
       change.
     - The integration notes' spare section.
   * - R13-9
     - The spare delay cells stand at the centres of the SRAM control
       registers, up to 135 um from bank A's write data registers and 85 to
       105 um from the table input's port registers.
     - medium
     - None in release 1.3, whose layout was recorded before the finding. A
       hold fix there costs about 200 um of wire, and the table input's
       setup at SS (+27.3 ps) limits it.
     - Listed in ``signoff/pending`` for the next base.
   * - R13-10
     - The engine's 70 spares lie between x 35.2 and 39.9 um of its 74.3 um
       core, and its loop and result clusters overlap, so a fix at the outer
       bits is about 36 um from any spare.
     - low
     - None in release 1.3, as for R13-9.
     - Listed in ``signoff/pending``.
   * - R13-11
     - The frozen check's start is written from the same data that the
       floorplan reads, so an edit of the data moves both.
     - low
     - None. The data are committed with their generator and checked
       against release 1.2's hand-off LEF (all pins to 1 nm). The
       metal-only change of release 1.4 is judged against release 1.3's
       finished layout, which does not come from the data.
     - ``[frozen]`` of both levels in the recording runs.
   * - R13-12
     - The engine level has no simulation clock or load checks, and its
       draw leaves the flag and loop gate enable survivors (0 and 100), of
       the class of 23 and 94.
     - low
     - None. Survivors 0 and 100 are proved equivalent at the engine's
       ports (``make formal-mutants``, run FM1), and the top's clock check
       covers the five gates of every engine copy.
     - ``formal-mutants.rst`` and planted fault ``result_clock_inverted``.
   * - R13-13
     - In test mode a reset or scan enable arriving in the low phase opens
       a gate for the next edge, which the load check took for an idle
       edge.
     - low
     - An idle cycle also needs reset and scan enable inactive at the
       rising edge.
     - The planted faults of R13-2, which still fail.
   * - R13-14
     - Several new check branches were never seen to fail.
     - low
     - One bad input each in ``tests/own/run.sh``.
     - ``tests/own/run.sh``.
   * - R13-15
     - The spare mix has no tie-high cell.
     - low
     - None. A spare inverter on the cluster's tie-low net gives a constant
       one.
     - The spare lists.
   * - R13-16
     - Figures in the settings comments did not match the build.
     - low
     - Restated from layout T30.
     - The settings of both levels.

Register port repair
====================

The register port repair changes release 1.3's top in metal alone
(specification, section on the repair). Findings R14-1 to R14-5 were made
on an earlier plan for a metal-only change at both levels, of which the
engine's part was not made; the three that apply to any metal-only change
are answered here. The built repair at commit 6d3df8c was then reviewed by a
reviewer who had no part in it, with the patches, the repair script, the
repaired copies, both finished layouts and the documents, working cases at
every edge around both resets, through the spares and the ``[frozen]``
table, and through the planted faults (findings RP-1 to RP-7).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14-1
     - A used spare in the base's list stops the base build, since every
       base stage checks the listed spares.
     - high
     - The base's lists stay empty. The repair has its own list, which only
       its stage reads.
     - ``make mqb`` rebuilds layout T30 byte for byte beside the repair.
   * - R14-2
     - Planted faults that patch ``rtl/`` act on the released files, not on
       the repaired copies, so the bench runs unfaulted RTL.
     - medium
     - ``make eco-sources`` writes every fault of ``tests/faults``, or its
       repaired version in ``eco/faults``, against the copies in
       ``build/eco``, and the unit bench script takes a sources folder.
     - Sign-off's ``faults`` check of ``signoff/mqb_eco.toml``.
   * - R14-3, R14-4
     - A one-edge engine reset in the subtraction step, and a reset gate at
       the subtract flag's D pin.
     - medium
     - None: the engine's part of that plan was not made, and the engine
       is release 1.3's.
     - Not applicable.
   * - R14-5
     - Keeping M1 in ``[frozen]`` may reject every new pin connection.
     - medium
     - The ``[frozen]`` table keeps the base layers as cells and places, the
       ports, pins, outline and clock tree, and names no layer.
     - ``[frozen]`` of the repair's sign-off.
   * - RP-1
     - Run ``reset_fabric`` seed 2 stopped in the coverage build on the
       gated-clock check of the coordinate store's write clock, whose block
       on the port clock's edges missed a fall at 80,444.449 ns and flagged
       the next rise, which came with its port clock.
     - high
     - The check compares each gated clock's rise with a copy of the port
       clock one picosecond late, which no order of the simulator's
       processes within a time step moves, under a time precision of the
       module's own, since the four-state run's coarser precision rounded
       the delay away in release run R5.
     - Sign-off's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on
       the repaired copy, the twelve runs under three simulator seeds in
       the plain and the coverage build, and the four-state run.
   * - RP-2
     - Fault ``transfer_in_reset`` was planted in release 1.3's RTL while
       its command ran the repaired copy, so it could not be caught.
     - medium
     - The fault patches the repaired copy.
     - Sign-off's ``faults`` check of ``signoff/mqb_eco.toml``.
   * - RP-3
     - A START at the first edge that gets OKAY but never raises the
       request passed every run, since ``reset_inflight`` took either
       outcome at each edge and held no START.
     - medium
     - ``reset_inflight`` holds each transfer to the outcome of its edge and
       runs a START at the first edge through the reset to DONE, checked
       against the model, and a START at the second edge that must start
       nothing.
     - Run ``reset_inflight``, and fault ``request_reset_early``, which it
       catches.
   * - RP-4
     - The end judged a cycle after the fall had no test that tells it from
       release 1.3's, since a simulation without delays has the reset state
       ahead of the fall anyway.
     - low
     - The register port's unit testbench drives the port's acknowledge and
       core reset state so that the fabric takes the fall one edge ahead of
       the reset state. The job must end with ERR_RESET and DONE alone.
     - Test ``reset_behind_end`` of ``tests/faults/register_port_bench.py``
       on the repaired copy, which fails on release 1.3's register port.
   * - RP-5
     - The Interface gave the request's reset edge as the fourth, though
       the internal reset withdraws it at the third unless a START taken at
       the first edge sets it there.
     - low
     - Section 6.1 says both.
     - The Interface.
   * - RP-6
     - The documents named a run record of the neighbour nets that the
       router re-lays, and none stood.
     - low
     - The record of layout T31 lists the five nets with their slacks
       before and after.
     - ``runs/t31-register-port-repair.rst``.
   * - RP-7
     - The ``[frozen]`` reason counted nine spares, a fault's comment named
       the wrong edge, and the spare table's leaf net of the register
       port's cluster is not the one that the repair's flip-flops join.
     - low
     - Corrected, and the specification says why the flip-flops take
       ``job_q``'s leaf.
     - ``signoff/mqb_eco.toml`` and the specification.
   * - RP-8
     - The repair script changed the pins of the normal end, busy and
       aborted end gates without checking what they carried, so on another
       base only the equivalence check would catch a wrong connection.
     - low
     - Each pin that the script moves is checked first against the net that
       it must carry, and the script stops otherwise.
     - ``eco/mqb.tcl``, which rebuilt layout T31 byte for byte.
