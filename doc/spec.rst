======================
Pyay-MQB Specification
======================

.. sectnum::

Pyay-MQB is the multilinear quotient builder of the KZG proof accelerator.
The chip carries one builder beside each of its eight MSM clusters. The block
is built in ASAP7, with a core clock of 1.2 GHz and a register port on a
400 MHz fabric clock. Its ports and registers are specified in the Pyay-MQB
Interface.

Function
========

For a PST or Zeromorph opening of a multilinear table at a point, the block
folds the table one variable per level, most significant index bit first. A
table of 2\ :sup:`L` elements and a point of *L* coordinates give *L* levels.
At a level with *N* input elements, pair *i* is the lower element T[i] and the
upper element T[i+N/2], and level *k* uses coordinate r\ :sub:`k`. The
level produces

* the quotient coefficient Q[i] = (T[i+N/2] - T[i]) mod p, and
* the folded element F[i] = (T[i] + r\ :sub:`k` Q[i]) mod p,

for *i* from 0 to *N*/2 - 1. The folded table is the next level's input. After
*L* levels one element remains, the evaluation.

Arithmetic is in the BN254 scalar field. The modulus is ::

   p = 0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001
     = 21888242871839275222246405745257275088548364400416034343698204186575808495617

It has 254 bits, and p mod 4 = 1. Every element is in Montgomery form, x R
mod p with R = 2\ :sup:`256`, and is fully reduced (below p) at every port, in
every bank and in every register. Addition and subtraction are the same in
Montgomery form. The engines compute Q r R\ :sup:`-1` mod p, which for
operands in Montgomery form is the Montgomery form of the field product, so
the fold is exact in the field. Results are bit-exact against the Python
reference model in ``model/``.

Units
=====

The units are listed below with their RTL modules. Each module stands in its
own file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 9 49

   * - Unit
     - Module
     - Clock
     - Function
   * - Top level
     - ``mqb``
     - both
     - Instances, clock gates, reset synchronizers
   * - Table input
     - ``mqb_table_in``
     - core
     - AXI4-Stream slave with registered ready, pair assembly, TLAST check,
       discard
   * - Sequencer
     - ``mqb_seq``
     - core
     - Level count, source and destination of each level, start and end of a
       job
   * - Subtract-and-fold unit
     - ``mqb_fold``
     - core
     - Q = upper - lower mod p, issue to the engines, lower-element store,
       F = lower + product mod p, in-order retire
   * - Montgomery engine
     - ``mqb_engine``
     - core
     - Iterative radix-4 Montgomery product, ``ENGINES`` copies
   * - Coordinate unit
     - ``mqb_coord``
     - core
     - Reads the level's coordinate, forms 3r, loads r and 3r into the engines
   * - Bank control
     - ``mqb_bank``
     - core
     - Ping-pong between bank A and bank B, addressing, read multiplexer
   * - Write-back
     - ``mqb_wback``
     - core
     - AXI4-Stream master to HBM
   * - Quotient buffer
     - ``mqb_quot``
     - core
     - 128-entry FIFO in two SRAMs, AXI4-Stream master to the MSM cluster
   * - Register port
     - ``mqb_ahb``
     - fabric
     - AHB-Lite slave, control and status, coordinate store write port,
       crossings
   * - Wrappers
     - ``mqb_sram_256x256``, ``mqb_sram_64x256``, ``mqb_coord_store``,
       ``mqb_clock_gate``, ``mqb_sync``, ``mqb_reset_sync``
     -
     - Kit macros and cells, one module each
   * - Package
     - ``mqb_pkg``
     -
     - ``ENGINES``, ``ELEM_W``, p, scan chain counts

Montgomery engine
=================

Algorithm
---------

The engine computes P = A B 2\ :sup:`-256` mod p with A = Q[i] and B =
r\ :sub:`k`, both below p. A is taken two bits per cycle from its least
significant end. The multiples 0, B, 2B and 3B are held in the engine for the
whole level. B and 3B arrive with a one-cycle ``mult_load`` pulse, and 2B is a
shift of B. Each of the 128 iterations runs in one cycle.

::

   S = 0
   for i in 0 .. 127:
       a = A[2i+1 : 2i]
       q = -(S + a*B) mod 4
       S = (S + a*B + q*p) / 4
   P = S - p if S >= p else S

Because p = 1 mod 4, the sum S + a B + q p is a multiple of 4 exactly when
q = -(S + a B) mod 4, so the division is a shift by two bits. After 128
iterations S = A B 4\ :sup:`-128` = A B 2\ :sup:`-256` mod p.

Carry-save form and the kept carry
----------------------------------

S is held as a sum vector *s*, a carry vector *c* and one kept carry bit *k*,
with S = s + c + k. The quotient digit is taken from a two-bit addition of the
low bits of *s*, *c*, *k* and a B. A 4:2 compression of *s*, *c*, a B and q p,
with *k* entering at bit 0, gives new vectors *s'* and *c'* whose sum is a
multiple of 4. Their two low bits are not zero in general. They add up to 0
or 4, and the carry of that addition, 0 or 1, is stored as the next *k* and
added at bit 0 of the next iteration. Dropping it loses up to one unit per
iteration and corrupts the product.

Bound on the accumulator
------------------------

S stays below 2p. It starts at 0, and if S < 2p before an iteration, then with
a and q at most 3 and B < p,

   S + a B + q p < 2p + 3p + 3p = 8p,

so S < 8p / 4 = 2p after it. This needs B fully reduced, which every
coordinate is. The largest intermediate sum is below 8p < 2\ :sup:`257`, and
the datapath is 258 bits wide. 3B is below 3p < 2\ :sup:`256`, so
``mult_b3`` fits 256 bits. Since the final S is below 2p, one carry-propagate
addition of *s*, *c* and *k* and one conditional subtraction of p give a fully
reduced product.

Loop and timing
---------------

One iteration (digit select, two-bit low addition, quotient digit, multiple
select, 4:2 compression, register) is the longest path of the design and sets
the clock. It repeats in every engine. It is timed with no exception, and its
worst path is reported for each engine at the slow corner.

The carry-propagate addition and the final subtraction run in a
post-processing stage while the loop starts the next operand, so each engine
holds two operands in flight. With operands always offered and results always
taken, the engine takes its next operand at most 130 cycles after the previous
one, and its result is valid at most 134 cycles after its operand was taken.
That latency is the same for every operand. ``op_ready`` is registered, and
the fold unit presents the next operand before ``op_ready`` rises, so the
handshake adds no idle cycle. The top pulses ``mult_load`` only while every
engine is empty. The B and 3B registers are clock-gated by ``mult_load`` and
the loop registers are gated while the engine is idle.

Throughput
==========

Issue and retire
----------------

The subtract-and-fold unit loads each coefficient Q[i] into its operand
register, from which an engine takes it. An operand is issued in the cycle in
which an engine takes it (``op_valid`` and ``op_ready`` both high), and every
figure that names an issue counts from that cycle. Operands are issued to the
engines in round-robin order, and products are retired in the same order.

Q[i] is written into the quotient buffer in the cycle after the operand
register loads. The load can lead the issue by up to an engine interval,
while the operand waits for its engine, so the distance from a quotient to
its fold element at the ports is not fixed (134 to 204 cycles on the
write-back level of the workload run). The unit keeps T[i] in the
lower-element store, an in-order queue of 2 x ``ENGINES`` entries, because
every engine can hold two operands. On retire it adds the stored lower
element to the product, reduces the sum and sends F[i] to the write-back
stream or to the destination bank.

Sustained rate
--------------

The block sustains ``ENGINES`` fold elements and ``ENGINES`` quotient
coefficients every 130 cycles on every level of at least 96 output elements.
With *E* = ``ENGINES``, each engine takes an operand at most every 130 cycles
and the fold unit always has the next operand waiting, so the engines take *E*
operands every 130 cycles. Each issue gives one quotient and each retire one fold element. An
interval of 131 cycles would give 8 x 130 / 131 = 7.94 at 8 engines, which is
why the issue handshake must add no idle cycle.

Every other path has far more rate than this needs, as the table below shows
for *E* engines over 130 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Needed per 130 cycles
     - Available per 130 cycles
   * - Table stream, two beats a pair, ready every other cycle
     - 2\ *E* beats
     - 65 beats
   * - Source bank reads, two elements a pair
     - 2\ *E* elements
     - 130 to 260 elements
   * - Destination bank writes
     - *E*
     - 130
   * - Quotient buffer writes and reads
     - *E* of each
     - 130 writes, 65 to 87 reads
   * - Modular subtraction and addition
     - *E* of each
     - 130 of each, pipelined
   * - Quotient stream
     - *E* beats
     - 65 to 87 beats
   * - Write-back stream
     - *E* beats
     - 130 beats

At 8 engines the modular adders see one operation every 16 cycles, and every
13 cycles at 10 engines. They are pipelined for timing, so latency and not
rate limits them. The quotient buffer absorbs 128 quotients of back-pressure
from the MSM cluster, which is 16 rounds or about 2,080 cycles at 8 engines,
before the fold unit stops issuing. With ``quot_tready`` high the buffer
reads two entries in three cycles, 87 in 130 cycles, while no entry is
written, and one entry in two cycles, 65 in 130, while an entry is written
in every cycle, since a write takes its macro before a read. The buffer's
unit back-pressure run (``make quot-bench``, four seeds) measures both rates,
0.67 and 0.50 beats a cycle. It also holds ``quot_tready`` low for random
stretches of 100 to 4,000 cycles and checks that every quotient leaves once,
in order and with its TLAST.

Within a level of *n* quotients, write n - 1 = m E + j with 0 <= j < E. If
the engines run at an interval *I* and pairs arrive *d* cycles apart within a
round, the last quotient is accepted m I + j d cycles after the first. The
rate 130 (n - 1) / (m I + j d) is then at least 130 E / I whenever d <= I / E,
which holds with d of 2 cycles or less. At I = 130 the figure is exactly *E*
when j = 0, so any lost cycle shows.

Throughput figures
------------------

The testbench's workload run measures the rate and prints two lines, which
sign-off reads as the figures ``bench_quotients_per_130`` and
``bench_folds_per_130``. The specification's goal is 8.0 for both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Line
     - Definition
   * - ``FIGURE quotients_per_130 X``
     - For each level of at least 96 output elements, 130 (n - 1) /
       (t\ :sub:`n` - t\ :sub:`1`), where *n* is the level's quotient count and
       t\ :sub:`1` and t\ :sub:`n` are the core cycles in which its first and
       last quotients are accepted on the quotient stream. X is the least value
       over the run.
   * - ``FIGURE folds_per_130 X``
     - The same over fold elements accepted on the write-back stream, for each
       level that writes back

Smaller levels are left out, since their few rounds say little about the
sustained rate. The workload run folds a table of 2\ :sup:`13` elements, so
that one level writes back, and never stalls either output stream.

Fold elements of bank levels are not visible at the ports. On those levels the
retire path never waits, and an assertion in the fold unit checks that every
product is written into its bank exactly 138 cycles
after its operand was issued. The quotient figure therefore bounds the fold
rate of bank levels too.

Levels and data movement
========================

A level reads its pairs from the table stream or from a bank, and writes its
folded table to the write-back stream, to a bank or to the evaluation
register. The rules are given below for a level with *N* input elements.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Level
     - Source
     - Destination
   * - First level, or a level after one that wrote back, with more than
       2,048 outputs
     - Table stream
     - Write-back stream
   * - First level, or a level after one that wrote back, with 2 to 2,048
       outputs
     - Table stream
     - Bank A
   * - A level after one that wrote a bank, with 2 or more outputs
     - That bank
     - The other bank
   * - A level with one output
     - As above
     - Evaluation register

A 2\ :sup:`1` table therefore goes from the stream straight to the evaluation
register. In the workload's 2\ :sup:`13` table, level 0 writes 4,096 elements
back, level 1 reads them from the stream into bank A, levels 2 to 11 alternate
between the banks, and level 12 gives the evaluation.

A level starts only when the previous level's last fold element has been
written into its bank or taken on the write-back stream, so no read can meet a
pending write. At the start of each level the coordinate unit reads the
level's coordinate, forms 3r and pulses ``mult_load`` while every engine is
empty. Stream orders, TLAST rules and the handling of errors are given in the
Pyay-MQB Interface, sections 2 and 4.

Pipeline and latencies
======================

The figures below are fixed by the RTL and were read from its simulation,
with every stream ready. Each figure counts the core edges from the edge of
the first event to the first edge at which the second is seen. An issue is
defined in section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Core cycles
   * - Synchronized request in the core to ``table_tready`` high for level 0
     - 4
   * - Upper table beat taken to the operand's issue, engines free
     - 5
   * - Operand register load to its quotient valid on ``quot_tvalid``,
       buffer empty
     - 5
   * - Operand issue to its result valid at the engine (at most 134)
     - 134
   * - Operand issue to the next issue at one engine, back to back (at most
       130)
     - 128
   * - Operand issue to the bank write of its fold element (fixed)
     - 138
   * - Product retired to its beat valid on ``wback_tvalid``
     - 4
   * - Pipeline stages of each modular adder
     - 2
   * - Last bank write of a level to the first issue of the next level
     - 11
   * - Level start to ``mult_load``
     - 7
   * - Last output beat of a job, taken after its evaluation is written, to
       the fall of ``ack``
     - 3
   * - Evaluation written, every output beat taken, to the fall of ``ack``
     - 4
   * - Fall of ``ack`` to the fabric edge that sets DONE
     - 4th fabric edge

On a level read from the stream, the operand register loads 4 cycles after
the upper table beat is taken, so the level's first quotient is first seen
valid 9 core edges after that beat. Issues, operand register loads, engine
results, bank writes, level starts, ``mult_load`` and ``ack`` lie inside the
block. The rows of the engine's result and interval, the bank write, the
adder stages, the gap between levels and ``mult_load`` therefore show no
event at the ports.

The fabric edges after the fall of ``ack`` are counted from the first one
that samples it low. DONE is set at the fourth, 3 to 4 fabric cycles after
the fall, and EVAL loads and BUSY falls at the same edge. At the functional
clocks that is 3.7 to 4.7 fabric cycles after the job's last output beat
when that beat comes last, and 4.0 to 5.0 fabric cycles after the
evaluation is written otherwise. A STATUS read whose address phase is taken
at the edge that sets DONE is the first to return it, and it ends 5 to 6
fabric cycles after ``ack`` falls.

Memories
========

Every memory is an ASAP7 macro of the flow's platform behind a wrapper. Their
use and organization are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Use
     - Macro
     - Count
     - Organization
   * - Bank A
     - ``fakeram7_256x256``
     - 8
     - 2,048 elements, element *i* in macro i[10:8], word i[7:0]
   * - Bank B
     - ``fakeram7_256x256``
     - 4
     - 1,024 elements, element *i* in macro i[9:8], word i[7:0]
   * - Quotient buffer
     - ``fakeram7_64x256``
     - 2
     - 128 entries, entry *k* in macro k[0], word k[6:1]
   * - Coordinate store
     - ``fakeregfile_128x64``
     - 1
     - 128 words of 64 bits, coordinate *j* in words 4j to 4j+3, write port
       on the fabric clock, read port on the core clock

The single-port SRAMs are read and written in the same cycle only in
different macros. Within a level, one bank is read and the other written. The
quotient buffer gives a write priority over a read of the same macro in the
same cycle, and the read waits one cycle. Consecutive entries alternate
between its two macros. Read data is registered next to the macros before it
travels, and write data and addresses are driven from one register per bank.

Each macro takes its clock through its own clock gate (``mqb_sram_clock``),
and the coordinate store has one on each port, the write port's on the fabric
clock. A gate's enable is the ``ce`` that its macro samples at the edge the
gate passes, ORed with its clock domain's internal reset, and its test enable
is ``scan_en``. A macro therefore sees a clock edge in every cycle in which it
is read or written, in every cycle of its domain's reset, and in every cycle
of scan shift, and no edge otherwise. Every enable comes from registers of
its own domain, never from a port in the same cycle. The enables are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro
     - Clock gate enable
   * - Bank A macro *m*
     - ``a_select[m]``, registered one cycle ahead of the access
   * - Bank B macro *m*
     - ``b_select[m]``, registered one cycle ahead of the access
   * - Quotient buffer macro *m*
     - The write of entry *k* with k[0] = *m* from the write stage register,
       or a read of that macro issued on the buffer's registers
   * - Coordinate store, write port
     - The register port's store write enable register
   * - Coordinate store, read port
     - The coordinate unit's read step registers

The quotient buffer issues a read while its output registers and the read
in flight hold fewer than two entries. A pop in the same cycle is not
counted, so that no read waits on ``quot_tready``. With ``quot_tready``
held high the stream then delivers two beats in three cycles, and one in two
while an entry is written in every cycle.

An enable taken from the value that ``ce`` has one cycle later would lose
every bank write and the coordinate store's fourth word of each coordinate,
since those accesses come singly. In simulation each SRAM wrapper checks,
at every falling clock edge, that a cycle with ``ce`` high gave its macro a
rising edge (``mqb_sram_access_check``), and stops the run if not.

Store word 4j+i holds bits 64i+63 to 64i of coordinate *j*. A register write
of word *w* of a coordinate writes half (w mod 2) of store word 4j + (w div 2)
through the write mask. Writes are refused while a job runs, so a read never
meets a write.

Clocks and crossings
====================

Clocks
------

The block has two clocks, which are asynchronous to each other. The core clock
is the HBM3 channel clock, so the table and write-back streams need no rate
converter.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 14 18 18

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - 833.333 ps
     - 5 ns
     - 25 ps
     - 8 ps
     - Streams, engines, banks, quotient buffer, coordinate store read
   * - ``fabric_clk``
     - 2.5 ns
     - 5 ns
     - 75 ps
     - 8 ps
     - Register port, coordinate store write

Every clock gate is the kit's integrated clock gate behind
``mqb_clock_gate``. Its test enable is ``scan_en``, and its enable is forced
on during reset. The top's core clock tree balances the engines' own insertion
delay, read from their timing views, and the SRAM clock pins behind their
gates against the top's registers. Without that balance, each engine's 770
broadcast inputs would need hold buffers. Each SRAM's gate
(``ICGx5_ASAP7_75t_L``) is placed beside its macro's clock pin, fixed, and
drives that pin alone. The layout neither moves nor copies it. After the tree
is built, each SRAM gate is moved onto the tree net, up to two levels above
its own, that brings its macro's clock pin nearest to 10 ps before the
earliest register that drives the macro's inputs, or before the registers'
mean where that is earlier. Release 1.3 keeps this tree and its method, and
builds it again on the top's netlist of release 1.3. In layout T30 the core
clock's macro pins arrive at the slow corner from 48.6 ps before to 4.9 ps
after the registers' mean of 379.3 ps, and the write port of the coordinate
store 33.7 ps before the fabric registers' mean of 175.0 ps. Four macro pins
of the core clock come before its earliest register at each corner, which
the integration notes list as open. The means are 14.7 ps (core) and
25.8 ps (fabric) earlier than in release 1.2, a change of the interface
that the integration notes state.

A clock gate whose registers spread over more than 45 um, or number more
than 40, is copied in the layout, and each copy drives one part of its
registers from the part's centre. A 256-bit register of the fold store or
the banks thus stands behind eight gates, each with one level of leaf
buffers, so that every gated branch has the depth of the others. The copies
share the original's enable and test enable. After the tree is built it is
evened out against a bound of 30 ps on its skew.

In simulation the top checks every gated clock against its domain's clock at
the ports (``mqb_clock_check``). A gated clock may rise only in the time step
in which ``core_clk``, or ``fabric_clk`` for the coordinate store's write
port, rises. A probe bound to every ``mqb_clock_gate`` counts the gates, so
that a gate missing from the checked lists stops the run, and checks that
the gate's output rises only while its own clock is high. The engines'
multiples gates and the banks' read data gates change only power when they
pass an extra edge, so a second check (``mqb_gate_load_check``) requires
them to pass an edge exactly in the cycles in which their registers load
(``mult_load``, a returning bank read), outside reset and scan shift.

Crossings
---------

All signals between the domains follow the scheme below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - Request
     - fabric to core
     - Two-stage synchronizer
   * - Acknowledge, which is the core's busy state
     - core to fabric
     - Two-stage synchronizer that resets to busy
   * - Core reset state
     - core to fabric
     - Two-stage synchronizer that resets to in reset
   * - LEVELS and COORD_BASE
     - fabric to core
     - Copied at START into a register outside the fabric reset, held while
       the request is high, copied again when the core takes it
   * - Job error bits and evaluation
     - core to fabric
     - Held from the job's end until the next start, sampled two fabric
       cycles after the synchronized acknowledge falls
   * - Coordinate store
     - fabric writes, core reads
     - Writes refused while a job runs
   * - Reset pins
     - pin to each domain
     - Reset synchronizer of two plain flip-flops

A job starts through a four-phase handshake. At START the fabric copies
LEVELS and COORD_BASE into a register of its own and raises the request. That
copy is outside the fabric reset and changes only at the next START, so it is
stable whenever the core may read it.
The core starts a job on a rise of its synchronized request that it sees after
its own reset has ended, so it must have seen the request low since that
reset. It then copies LEVELS and COORD_BASE, clears its job error bits and
raises the acknowledge. The fabric drops the request when it sees the
acknowledge. The core holds the acknowledge until the job has ended and it has
seen the request low, so the fall of the acknowledge is the one synchronized
job-end signal. The fabric judges the job's end one cycle after its
synchronizer shows that fall. In that cycle it samples the core's error bits
and evaluation, which are stable, and keeps its own copy of the evaluation.
BUSY stays 1 until that cycle.

The core's internal reset is sent to the fabric as its reset state, through
a synchronizer of its own. It changes one core cycle before the acknowledge
can fall. Each of the two crossings is held to one core period, so the reset
state reaches its first stage before, or at about the time, the fall of the
acknowledge reaches its own. The skew between the two first stages, or a
sample in the setup window of one of them, can still put the reset state one
fabric edge behind. The fabric therefore judges the end from the reset state
that it sees one cycle after the fall, by which time the reset state has
passed its synchronizer. A job's end is never taken without the reset that
caused it, whatever the delays of the two crossings within that bound and
the skew of their flip-flops. This holds by construction.

Resets
======

Each domain has an active-low reset pin, ``core_rst_n`` and
``fabric_rst_n``. Each pin passes through ``mqb_reset_sync``, two plain
flip-flops on the domain's own clock, for both assertion and release. The
registered output is the synchronous reset of every other register of the
domain, since the kit's scan flip-flops have no reset pin. It also gates
``table_tready``, ``wback_tvalid`` and ``quot_tvalid`` as the AND of their
flip-flop and the inverted internal reset, so the port gating and the internal
reset start on the same edge. In test mode the synchronizer is bypassed by the
pin. The bypass is an AND-OR cell of the kit and its own inverter of
``test_mode``, instantiated in the RTL and kept by synthesis and layout; the
AND-OR cell's pin term is held at 0 when ``test_mode`` is 0. Left to synthesis, the multiplexer came out as a three-term OR-AND
whose redundant term passed the pin to the domain's registers in functional
mode as well, which the crossing check of the first whole sign-off run
reported.

Three groups of registers are outside the resets. The core's evaluation
register and job error bits are cleared when a job starts, so a core reset
after a job's end cannot change what the fabric samples. The fabric's copy of
LEVELS and COORD_BASE for the core changes only at a START, so a fabric reset
during the start handshake cannot change what the core copies. The flip-flops
that give the register port's ERROR response during the fabric reset clear
themselves.

What each reset does alone and together, the behaviour of the ports around
assertion and release, and the minimum length of each reset are given in the
Pyay-MQB Interface, section 6.

Test
====

Scan chains
-----------

Every flip-flop is a scan flip-flop except those of the reset synchronizers
and the engine chains' port registers. The spare flip-flops (section 13.3)
are scan flip-flops with their clocks tied, on no chain until a later
change puts them to use.
Chains never mix clock domains, and each holds at most about 1,200
flip-flops. The kit's scan flip-flop (``SDFHx1``) has only an inverting
output, so every flip-flop stage of a chain inverts. The chains are stitched
by location after placement and again after the clock tree. The flip-flops of
one clock gate's branch then follow each other, leaf by leaf of the tree, and
a lockup latch (``DLLx1``) stands wherever a chain passes from one branch to
another. The latch is open while its clock is low and takes the clock of the
flip-flop before it, so the next flip-flop receives the bit half a cycle
later, and a skew of less than half a cycle between the two branches needs no
hold delay. The latch does not invert and adds no shift cycle. No chain ends
on the first stage of a synchronizer. The chains and their bits on
``scan_in`` and ``scan_out`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - Chains
     - Clock
     - Count
     - Bits of ``scan_in`` and ``scan_out``
   * - Top level, fabric domain
     - fabric
     - 1
     - 0
   * - Top level, core domain
     - core
     - 12
     - 12 to 1
   * - Chain *j* of engine *k*
     - core
     - 3 per engine
     - 13 + 3k + j

``SCAN_CHAINS`` is 1 + 12 + 3 x ``ENGINES``, which is 37 at 8 engines. In the
RTL the top's own ``scan_out`` bits are tied to 0. Each engine chain has a
plain core-clock register between its ``scan_in`` bit and the engine, and
another between the engine and its ``scan_out`` bit, so an engine chain is
two stages longer than the engine's own chain. In functional mode the scan
ports have half the period like every other port, and an engine stands up to
150 um from the scan pins; without these registers the first whole sign-off
run missed by 17.5 ps on the engines' scan outputs, and the layout by
35.6 ps on their scan inputs. The first and last flip-flops of the top's own
chains are ungated core or fabric registers, since they sit on port paths,
whose registers must stand within 5% of the period of the mean clock arrival.
A scan shift simulation passes a pattern through every chain.

Modes
-----

The block is signed off in the two modes below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional periods (section 8.1)
   * - ``shift``
     - 1
     - 1
     - Both clocks at 200 MHz

Hierarchy and sign-off levels
=============================

The engine is a hardened partition, laid out once and placed ``ENGINES`` times
at the top. Its loop closes inside the block, so each copy has the same loop
timing, and the top stays small enough for one sign-off run. Each level has
its own sign-off configuration. Flat timing across both levels is run at every
corner by the project's own script. The levels and their cell counts are
given below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 26 20

   * - Level
     - Module
     - Cells, first synthesis (run S1)
     - Placed cells, layout T30, spares apart
     - Sign-off name
   * - Top
     - ``mqb``
     - 27,905 of its own
     - 41,584 of its own
     - ``mqb``
   * - Partition
     - ``mqb_engine``
     - 6,053 each
     - 7,312 each
     - ``mqb_engine``

The engine's ports are listed below. Every input goes straight to a
flip-flop and every output comes straight from one.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset synchronizer
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1, 1
     - Operand handshake, ``op_ready`` registered
   * - ``op_a``
     - in
     - 256
     - Operand A, the quotient coefficient
   * - ``mult_load``
     - in
     - 1
     - One-cycle pulse that loads B and 3B
   * - ``mult_b``, ``mult_b3``
     - in
     - 256, 256
     - B (below p) and 3B (not reduced)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result handshake, ``res_valid`` and ``res_data`` held until taken
   * - ``res_data``
     - out
     - 256
     - Product, below p, while ``res_valid`` is high; the post stage's
       working value otherwise
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - Scan, ``scan_out`` tied to 0 in the RTL

These are 1,037 signal pins besides the clock. They lie on the edge that faces
the spine, on M3, one on every second track, so the pin pitch is 0.072 um and
a top wire lands on each pin with a free track on either side. The track under
the centre of each of the engine's 22 M5 power straps (eleven pairs, 6.84 um
apart) carries the strap's via stack to the rails and takes no pin, and no pin
stands on the outermost track at either side edge. The 1,038 pins (the clock
included) and the 22 strap tracks therefore need 1,060 tracks, a die at least
76.39 um wide. The die is 76.464 um wide, a multiple of the top's 0.432 um
engine step and 0.594 um wider than the cells alone need, and four engines
fit side by side on each side of the spine with a 6.48 um gap in each row for
the fold datapath.

The clock pin ``core_clk`` lies on M4, one of the top's clock layers, in the
middle of the edge, so that the top's clock tree reaches it on its own layers
(a via from M5 onto the pin). Under the edge a band 0.972 um deep holds no
engine metal but the pins' own wires: M2 and M4 are blocked across it but for
a window at the clock pin, and M3 is blocked between the pin tracks. The
engine's abstract keeps its grown obstructions of M1 to M4 below the band,
where the top may route between them as before, leaves M2 and M4 in the band
to the top, and obstructs M3 in the band but for a pocket at each pin, so
every pin is open to the top's wire with at least one M3 spacing to the
nearest obstruction.

The engine count is the parameter ``ENGINES`` in ``mqb_pkg``, and the
architecture fixes it at 8. The plan's sizing rule accepts 4 to 10 engines
and takes the count that brings the design nearest the estimate of 80,000
cells. It is applied to the count of the first synthesis (run S1). At 8
engines that synthesis gave 27,905 cells of the top's own logic and 6,053 for
each engine, 76,329 in all, 4.6% under the estimate. Nine engines would give
about 83,000, 4% over it, because the lower-element store (2 x ``ENGINES``
entries) and the issue and retire logic grow with the count. The two
distances differ by about 400 cells, half a percent of the estimate, which
is well inside the accuracy of an estimate made before any synthesis. The
two counts therefore lie equally near it, and ``ENGINES`` stays at 8, which
sets the throughput goal of 8.0 per 130 cycles (section 4.3).

Nine engines were not synthesized. The figure is an estimate from the
per-level counts of run S1: nine engines of 6,053 cells, and the top's own
logic with the cells that one more engine adds to it. Those were counted in
the synthesized netlist of run T12, whose fold unit is that of run S1 (two
store entries with their share of the read select, one more input of the
product gather, and the issue and retire selects). The counts of the rule
are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 18 18

   * - Engines
     - Top's own logic
     - Engines' cells
     - All levels
     - Against 80,000
   * - 8, run S1
     - 27,905
     - 8 x 6,053
     - 76,329
     - 4.6% under
   * - 9, estimate
     - 27,905 + 925
     - 9 x 6,053
     - about 83,300
     - about 4.1% over

Port buffers, broadcast repeaters, repair and clock tree buffers, hold
cells and lockup latches then bring layout T30, the layout of release 1.3,
to 100,080 placed cells over all levels, 41,584 in the top and 7,312 in
each engine. The spare cells and their tie cells are counted apart: 420 in
the top and 70 in each engine, 980 in all (0.98%), for 101,060 placed
cells. The spares change the engine's timing views, which synthesis of the
top reads, so the top's netlist of release 1.3 was synthesized again and
holds 28,477 cells (28,535 in release 1.2). That measured figure replaces
the plan's estimate as the placed size of the design. Its growth from
synthesis is broken down by cell class in the run records.

Port budgets
============

Top level
---------

The specification's port budgets for the top are listed below. Budgets count
from the mean clock arrival at the registers, and every minimum is 0. Each
input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``table_*``
     - core
     - 540 ps
     - 540 ps
   * - ``wback_*``
     - core
     - 375 ps
     - 375 ps
   * - ``quot_*``
     - core
     - 335 ps
     - 335 ps
   * - ``ahb_*``
     - fabric
     - 1.25 ns
     - 1.25 ns
   * - Other ports, ``func`` mode
     - their clock
     - 50% of the period
     - 50% of the period
   * - Every port, ``shift`` mode
     - 
     - 2 ns
     - 2 ns

The HBM port sits at the far die edge, so the table input leaves 833 - 540 -
25 = 268 ps from the pin to its first flip-flop, about 255 ps after the 5%
derate. Its flip-flops are therefore placed at the west edge beside their
pins, and ``table_tready`` comes from a flip-flop there, gated only by the
reset. The MSM cluster abuts the block, which gives the quotient stream its
budget.

Engine
------

Every engine port faces a register of the top across the spine, so each
path is shared between the top and the engine. The engine's own budgets are
set so that both parts fit the 833 ps cycle with the 25 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Input delay
     - Output delay
     - Mode
   * - ``op_a``, ``mult_b``, ``mult_b3``
     - 40 to 500 ps
     -
     - ``func``
   * - ``op_valid``, ``mult_load``, ``rst_n``, ``res_ready``
     - 0 to 500 ps
     -
     - ``func``
   * - ``op_ready``, ``res_valid``, ``res_data``
     -
     - 0 to 500 ps
     - ``func``
   * - ``op_a``, ``mult_b``, ``mult_b3``
     - 40 ps to 2 ns
     -
     - ``shift``
   * - Every other port
     - 0 to 2 ns
     - 0 to 2 ns
     - ``shift``

The top's part of an input path is a flip-flop at the spine, about 100 um of
buffered wire to the farthest engine pin, and, for the broadcast buses
(``op_a``, ``mult_b``, ``mult_b3``), a buffer tree to every engine. In the
kit's slow LVT tables a scan flip-flop's clock-to-output is about 90 to 120
ps and a ``BUFx4`` stage about 40 to 55 ps, so three or four stages and the
wire come to about 250 to 400 ps with the 5% derate. A budget of 500 ps (60%
of the cycle) leaves the top at least 100 ps for skew between its registers
and the engines' and for hold buffers. The engine then has 833 - 500 - 25 =
308 ps from its pin to its first flip-flop, where it needs about 60 to 80 ps,
and the rest serves its own hold buffers. Outputs are the mirror case. The
engine needs about 140 ps from its clock to its pin, and the top needs about
230 to 290 ps for the wire, the selection of one engine's result and setup.
The 500 ps for the top and the 308 ps for the engine both hold margin. The engine's sign-off
configuration carries these budgets.

The broadcast inputs may change no earlier than 40 ps after the engine's
mean register arrival, in both modes. The top drives them through its
planned repeaters (section Placement), whose delay at the fast corner keeps
every bit later than that, so the engine needs little hold delay behind
these pins (none in layout T30, one in layout T23 and 45 in layout T18).
The figure is derived in the integration notes, and flat timing fails where
an arrival is earlier.

Floorplan
=========

Outline
-------

The outline is a 5:4 rectangle, sized once for 62% utilization.
Utilization is counted as the standard-cell area of all levels, each engine
copy included, plus the SRAM area, over the top's core area. The plan's area estimate,
made before synthesis, is given below. It takes about 0.2 um\ :sup:`2` per placed cell, a mix in which about
a fifth of the cells are scan flip-flops of 0.36 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Item
     - Count
     - Area each (um\ :sup:`2`)
     - Area (um\ :sup:`2`)
   * - ``fakeram7_256x256``, 33.25 x 84 um
     - 12
     - 2,793.0
     - 33,516.0
   * - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 2
     - 1,556.1
     - 3,112.2
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 1
     - 280.9
     - 280.9
   * - SRAMs
     - 15
     -
     - 36,909.1
   * - Standard cells, planned, 30,000 + 8 x 7,000
     - 86,000
     - 0.2
     - 17,200
   * - Total
     -
     -
     - 54,109

The core area is 54,109 / 0.62 = 87,273 um\ :sup:`2`. At 5:4 the width is
the square root of 87,273 x 5 / 4, which is 330.3 um, and the height is 264.2
um, so the outline starts at about 330 by 264 um. The SRAMs take 42% of it.
Each engine added or removed changes the core area by about 2,260
um\ :sup:`2`. The outline was fixed from the measured area at RTL freeze.

The first synthesis measured 5,497 um\ :sup:`2` of the top's own cells and
1,051 um\ :sup:`2` for each engine, both with scan flip-flops, so all levels
hold 13,905 um\ :sup:`2` of cells and 50,814 um\ :sup:`2` with the SRAMs.
At 62% that gives a core of 320.1 x 256.5 um, on the 0.27 um row grid, in a
die of 324.4 x 260.8 um, and the SRAMs take 45% of the core.

At RTL freeze (run T9) synthesis measured 5,545.5 um\ :sup:`2` of the
top's own cells and 1,050.8 um\ :sup:`2` for each engine, 50,861
um\ :sup:`2` with the SRAMs. At 62% that gave a core of 320.328 x
256.500 um in a die of 324.648 x 260.820 um. Until release 1.2 the
floorplan sized the core again from each build's synthesized cells, so
release 1.1 had a core one site (0.108 um) narrower, and the die that the
chip places changed between releases.

From release 1.3 the outline and every pin of both levels are fixed data,
taken from the finished layout of release 1.2 (layout T23, commit 52c479b).
``scripts/freeze_outline.py`` wrote them once into
``flow/mqb/fixed_outline.tcl`` and ``flow/mqb_engine/fixed_outline.tcl``,
whose headers say so, and each level's floorplan reads them
(``flow/fixed.tcl``). The floorplan draws the die and core as recorded and
every signal pin at its recorded edge, layer and rectangle, placed FIRM, and
it stops on a port that the data does not hold. The cell area no longer
sizes the outline. The fixed outlines are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Level
     - Die (um)
     - Core (um)
     - Signal pins
   * - Top
     - 324.648 x 260.820
     - 320.328 x 256.500, 2.16 inside the die
     - 964: 518 west (M4, M6), 259 east (M4, M6), 187 south (M5, M7)
   * - Engine
     - 76.464 x 25.920
     - 74.304 x 23.760, 1.08 inside the die
     - 1,038 on the north edge: 1,037 on M3 and ``core_clk`` on M4

A layout whose outline, pins or pin order differ from the data fails
sign-off. Its ``[frozen]`` check keeps the outline, the pins and their
order against a start that make writes from the same data on the unplaced
synthesized netlist (``build/LEVEL/frozen_start.def``). The supply pins follow the power
grid, which is unchanged.

Utilization is reported at the fixed core and is no longer a sizing input.
The figures of layout T30 are given below, by the project's area script.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells counted
     - Top, all levels
     - Engine core alone
   * - Synthesized, flip-flops as scan twins
     - 61.92%
     - 59.52%
   * - Placed at finish, spares included
     - 65.38%
     - 66.31%

Layout T30 holds 101,060 placed cells in 16,811.3 um\ :sup:`2` over all
levels, spares included (101,329 cells and 16,789 um\ :sup:`2` in layout
T23). The cells came out smaller than the estimate's 0.2 um\ :sup:`2`
(0.17 on average), so their area stayed 2% under the estimate's 17,200
um\ :sup:`2`.

Sign-off's own utilization figure at the top counts each engine by its
outline, so it reads several points higher and is not this target. The
project's script measures the target.

Placement
---------

Data enters and leaves at the west edge, flows along a central spine to the
engines above and below it, and quotients leave at the east edge. The sketch
below is the starting point, which the first placement confirms or reworks
with real block sizes.

::

                          north edge, no pins
      +-----------------------------------------------------+
      | A0 A1 | A2 A3 | A4 A5 | A6 A7        bank A         |
      | bank A read multiplexer and write drivers           |
      | E0      E1      E2      E3           engine row     |
   W  | IN WB   fold, sequencer, bank control, coordinates  |  E
      | E4      E5      E6      E7           engine row, MX |
      | bank B read multiplexer and write drivers           |
      | B0 B1 | B2 B3 | AHB, crossings, store    | Q0 Q1    |
      +-----------------------------------------------------+
                south edge: AHB, clocks, resets, scan

Bank A lies along the north edge and bank B along the south edge, in pairs
whose pin edges face a shared channel of about 20 um. The quotient buffer pair
needs the same channel, and so does bank B. Macros keep R0 or MY, so that their M4 pins stay
horizontal. The two bank rows take 2 x 84 = 168 um of the 264 um height,
which leaves under 100 um for the two engine rows, the spine and the bank
drivers. Four facing pairs of bank A need 4 x (2 x 33.25 + 20) = 346 um,
more than the core's width, so the channels are narrowed to (320.1 - 8 x
33.26) / 4 = 13.5 um, which still holds the pins of both macros on M4.

The table input and write-back pins are on the west edge, the quotient stream
on the east edge, and the register port, clocks, resets and scan on the south
edge. The north edge has no pins. Each engine's operand, multiple and result
pins face the spine, and the engine blocks are wide and flat because the
datapath is bit-sliced.

The broadcast buses ``op_a``, ``mult_b`` and ``mult_b3`` are buffered by
plan. A bit's eight engine pins stand in four pairs, one pin on each side of
the spine, and each pair gets one repeater between its two pins. The four
repeaters of a bit form a chain along the spine from its east end, nearer
every source, so that each drives its pair and the next repeater. The 3,072
repeaters are sized for 80 ps of slew at the slow corner, placed before
placement for timing, and kept with their nets from later repair. The
chains of neighbouring bits take different bands of the spine's height.

Signals route on M1 to M7, and M8 and M9 carry only power. The engine routes
its signals on M2 to M4, so that the top's wires can cross the engine rows on
M5, between the engine's own straps, and on M7, and run along them on M6. The
plan had the engine on M1 to M5, which left the top only M7 across the rows,
and its global route overflowed there (run T2).

Base layers and spare cells
---------------------------

Release 1.3 is the base that later changes made in metal alone reuse. Its
base layers are the cells, their places, M1 and the layers below M1. They
stay as the finished layout of release 1.3 has them, and the sign-off of a
later metal-only change judges that change against this layout with its
``[frozen]`` check. Such a change touches only the wiring above M1, the
VIA12 enclosures on M1 at the pins that it connects, and the connections of
the spare cells, and routes the nets whose connections it changes. The router may also re-lay the wires of a few neighbouring signal
nets, which the change's run record lists. The supply grid, the pins and
every clock net but the leaves that used spare flip-flops join stay as they
are. The clock tree's buffers and gates are base cells, so a spare
flip-flop joins the tree on a net that is already there.

A metal-only change can neither add nor resize a cell beyond the spares, so
the base keeps timing margin for it: flat setup at SS of at least +20 ps in
every mode and flat hold at FF of at least +10 ps. Layout T30 has +27.3 ps
(``func``) and +431.8 ps (``shift``) of setup at SS, and +11.1 ps of hold
at FF in both modes.

Both levels hold spare cells, about 1% of each level's placed cells, in
clusters that follow the data flow. The top has 420 in nine clusters: the
spine, the fold unit, the sequencer, the coordinate unit, the quotient
buffer, the stream ports, the register port and the controls of each bank.
Each engine has 70 in three clusters, near its operand, loop and result
registers. A cluster holds small gates (inverter, buffer, NAND2, NOR2, AOI,
OAI, and an AO22 with an inverter for the multiplexer that the kit lacks),
scan flip-flops, one clock gate and one lockup latch. The clusters beside
the SRAM controls and the port registers, and the engine's operand and
result clusters, also hold delay cells for hold fixes.

Every spare's name begins with ``spare_``. Its inputs are tied low by tie
cells of its own cluster, and its outputs are left open. The spare
flip-flops have their clocks tied and stay off the chains and the clock
tree. Each cluster names the tree net and the chain that a later change
joins, and that change stitches every spare flip-flop it uses into its
branch's chain, with a lockup latch where the chain passes between
branches. The chain, shift and constraint checks leave out exactly the
listed spares and fail on any other count. The integration notes give each
cluster's place and contents.

Register port repair
--------------------

The top as built is release 1.3's layout with one metal-only change to the
register port and its end of the job handshake. The change makes three
rules of the Pyay-MQB Interface hold (sections 6.1 and 6.2).

* A transfer is refused when the fabric's internal reset becomes active in
  its first data phase cycle, which is the case for an address phase taken
  at the second edge after ``fabric_rst_n`` falls.
* The request and the coordinate store's write enable enter reset one edge
  after the other fabric registers (``rst_held_q``). A START or a COORD
  write whose address phase is taken at the first edge then lands before
  the reset clears it.
* The fabric judges a job's end one cycle after its synchronizer shows the
  acknowledge fall (``end_seen_q``), so the core reset state is ahead of it
  by construction, as the section on crossings gives, and BUSY holds until
  then.

Release 1.3's RTL, benches and scripts stay as they are, so that make
rebuilds its layout. The change is held as patches and a script:
``eco/mqb_rtl.patch`` to the register port and the gated-clock check,
``eco/mqb_bench.patch`` to the top testbench, which gains the run
``reset_inflight`` on the cases of ``eco/cases``, and ``eco/mqb.tcl``, which
connects the spares on release 1.3's finished database. ``make mqb_eco``
applies the patches to copies in ``build/eco`` and builds the repaired top
in ``build/mqb_eco``, and ``signoff/mqb_eco.toml`` signs it off against
release 1.3's layout with its ``[frozen]`` check. The engine is not changed.

The change takes the eleven spares of the register port's cluster listed
below (``eco/mqb_spares_used.txt``). The two flip-flops join the fabric
clock's leaf net ``clknet_leaf_41_net4011``, the one of ``job_q``, rather
than the leaf nearest the cluster that the spare list names, so that they
share the clock arrival of the registers that they read and feed. They
stand on the chain of ``job_q``, between ``req_q`` and it.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Spare
     - Cell
     - Function
   * - ``spare_register_port_12``
     - NAND2x1
     - ``address_in_reset_q | ~rst_n``
   * - ``spare_register_port_4``
     - INVx2
     - its complement, into the accept gate
   * - ``spare_register_port_32``
     - SDFHx1
     - ``rst_held_q``
   * - ``spare_register_port_13``
     - NAND2x1
     - ``late_rst_n = rst_n | rst_held_q``, into the write enable's gate
   * - ``spare_register_port_5``
     - INVx2
     - its complement, into the request's gate
   * - ``spare_register_port_17``
     - NOR2x1
     - ``fill_q[2] & ack_last_q``
   * - ``spare_register_port_14``
     - NAND2x1
     - with ``~ack_sync``, the complement of ``end_seen``
   * - ``spare_register_port_2``
     - INVx2
     - ``end_seen``
   * - ``spare_register_port_30``
     - SDFHx1
     - ``end_seen_q``
   * - ``spare_register_port_0``
     - INVx2
     - ``end_seen_q`` into the normal and the aborted end's gates
   * - ``spare_register_port_10``
     - NAND2x1
     - ``job_q | end_seen_q``, into the busy gate

Power grid and IR drop
======================

The top's grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh
over the whole block. The engine has its own rails and M5 and M6 straps, with
its supply pins on M6, and the top joins them from above.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The top is allowed 2.5% and the engine 0.5%. The top's
analysis is fed at the chip's micro-bumps, 20 um pads on a 40 um grid with
VDD and VSS alternating in a checkerboard. Each rail's bump then serves 2 x 40
x 40 = 3,200 um\ :sup:`2`, which is about 5.8 mW at 1.8 W/mm\ :sup:`2`. Each
bump is modelled as feed points on the M9 straps under its pad, and M8 and M9
are sized for 2.5% at about 1.8 W/mm\ :sup:`2`. The SRAMs are counted at 6 mW
for each ``fakeram7_256x256``, 3 mW for each ``fakeram7_64x256`` and 2 mW for
the ``fakeregfile_128x64``, 80 mW in all. These are estimates, as are all
figures that rest on the kit's abstract SRAM models.

