==================
Pyay-MQB Interface
==================

.. sectnum::

Pyay-MQB takes multilinear tables from HBM on a table stream, sends folded
tables back to HBM on a write-back stream and sends quotient coefficients to its
MSM cluster on a quotient stream. The three streams run on the core clock. Jobs
are set up and started through an AHB-Lite register port on the fabric clock.
This document gives what is seen at the ports and registers. The arithmetic,
the level plan, the clocks and the timing budgets are in the Pyay-MQB
Specification.

Ports
=====

The block has the ports below. Every input goes straight to a flip-flop and
every output comes straight from one. The only exception is the reset gating of
``table_tready``, ``wback_tvalid`` and ``quot_tvalid`` (section 6.1).

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, which is also the HBM3 channel clock
   * - ``fabric_clk``
     - in
     - 1
     -
     - Register port clock
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous
   * - ``fabric_rst_n``
     - in
     - 1
     - none
     - Fabric reset, active low, asynchronous
   * - ``table_tdata``
     - in
     - 256
     - core
     - Table element
   * - ``table_tvalid``
     - in
     - 1
     - core
     - Table beat valid
   * - ``table_tlast``
     - in
     - 1
     - core
     - Last beat of a level
   * - ``table_tready``
     - out
     - 1
     - core
     - Table beat ready, registered
   * - ``wback_tdata``
     - out
     - 256
     - core
     - Folded element
   * - ``wback_tvalid``
     - out
     - 1
     - core
     - Write-back beat valid
   * - ``wback_tlast``
     - out
     - 1
     - core
     - Last beat of a level
   * - ``wback_tready``
     - in
     - 1
     - core
     - Write-back beat ready
   * - ``quot_tdata``
     - out
     - 256
     - core
     - Quotient coefficient
   * - ``quot_tvalid``
     - out
     - 1
     - core
     - Quotient beat valid
   * - ``quot_tlast``
     - out
     - 1
     - core
     - Last beat of a level
   * - ``quot_tready``
     - in
     - 1
     - core
     - Quotient beat ready
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
   * - ``ahb_haddr``
     - in
     - 32
     - fabric
     - Address, bits 11:2 decoded
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size, only 2 (32 bits) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Bus ready, from the bus multiplexer
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - Response, 0 for OKAY and 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data
   * - ``irq``
     - out
     - 1
     - fabric
     - Job-end interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     - none
     - Bypasses the reset synchronizers, low in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - by chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - by chain
     - Scan chain outputs

The scan chains, their bit order on ``scan_in`` and ``scan_out`` and the value
of ``SCAN_CHAINS`` are given in the Pyay-MQB Specification, section 10.

Streams
=======

Transfers
---------

The three streams follow AXI4-Stream without TKEEP, TSTRB, TID, TDEST or
TUSER. A beat moves at a rising edge of ``core_clk`` at which its ``tvalid``
and ``tready`` are both high. Bit *i* of an element is carried on bit *i* of
``tdata``, and every element is in Montgomery form.

``table_tready`` comes from a flip-flop and does not depend on
``table_tvalid`` in the same cycle. It is never high in two cycles running,
so the table input takes at most one beat every other cycle. It is low
whenever the block has no room
for a beat or no level is reading the stream, except during a discard
(section 4.3). Once ``wback_tvalid`` or ``quot_tvalid`` is high, it stays high
and ``tdata`` and ``tlast`` hold until the beat is taken. While an output
stream's ``tvalid`` is low, its ``tdata`` carries no beat and may change in
any cycle, during a core reset too. Either output stream can have idle cycles between beats. The
block accepts ``wback_tready`` and ``quot_tready`` low for any number of cycles.
The quotient buffer reads its SRAMs on the room that its own registers show,
not on ``quot_tready``, so the quotient stream carries at most two beats in
three cycles, far above the rate that the engines give it.

Stream order and TLAST
----------------------

A job of ``LEVELS`` = *L* levels folds a table of 2\ :sup:`L` elements. Level
*k* (*k* = 0 first) has *N* = 2\ :sup:`L-k` input elements, which form *N*/2
pairs, and *N*/2 outputs. Which levels read the table stream and which levels
write back is set by the level plan of the Pyay-MQB Specification, section 5.
The beats of one level on each stream are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Stream
     - Beats of one level, in order
     - TLAST
   * - Table
     - T[0], T[N/2], T[1], T[N/2+1], ..., T[N/2-1], T[N-1], the lower
       element of each pair before its upper element
     - On T[N-1] and on no other beat
   * - Quotient
     - Q[0], Q[1], ..., Q[N/2-1], on every level, the last level included
     - On Q[N/2-1]
   * - Write-back
     - F[0], F[1], ..., F[N/2-1], on levels that write back
     - On F[N/2-1]

Levels follow each other in order on every stream, and a job sends
2\ :sup:`L` - 1 quotient coefficients in all. The block takes the first table
beat of a level that follows a write-back level only after the last write-back
beat of that earlier level has been taken. The values Q and F are defined in
the Pyay-MQB Specification, section 1.

Register port
=============

Transfers and responses
-----------------------

A transfer is an address phase with ``ahb_hsel`` = 1, ``ahb_htrans[1]`` = 1
(NONSEQ or SEQ) and ``ahb_hready`` = 1 at a rising edge of ``fabric_clk``.
IDLE and BUSY with ``ahb_hsel`` = 1 get a zero-wait OKAY. Bits 31:12 and 1:0
of ``ahb_haddr`` are ignored, since ``ahb_hsel`` selects the block and only
word transfers are served.

* Every transfer has one wait state, in which ``ahb_hreadyout`` is low and
  ``ahb_hresp`` is 0.
* An OKAY transfer then ends with ``ahb_hreadyout`` high. A read returns
  the value that the register holds just before the edge that ends its wait
  state, so it sees every write whose data phase has ended. A write takes
  effect at the edge that ends its data phase.
* A refused transfer gets a two-cycle ERROR response after its wait state,
  first ``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then ``ahb_hreadyout``
  = 1 with ``ahb_hresp`` = 1. It changes nothing.
* Whether a transfer is refused for the fabric reset depends on the edge
  that takes its address phase, as section 6.1 gives. Every other reason for
  refusal is judged from the state just before the edge that ends its wait
  state.

Section 4.4 lists the transfers that get ERROR.

Register map
------------

The registers are listed below. Offsets not listed read 0 and ignore writes,
with OKAY. Writes to read-only registers and fields are ignored, with OKAY.
Reset values are those after a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 13 12 11 16 48

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D5101 followed by ``ENGINES`` (0x4D510108 at the planned count)
     - [31:16] 0x4D51, [15:8] version 0x01, [7:0] ``ENGINES``
   * - 0x004
     - CTRL
     - WO
     - 0x00000000
     - [0] START, write 1 to start a job. Reads 0.
   * - 0x008
     - CONFIG
     - RW
     - 0x00000000
     - [5:0] LEVELS, valid from 1 to 32. [12:8] COORD_BASE. Other bits read 0.
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x00000000, with BUSY read as 1 during the refill of section 6.3
     - [0] BUSY (RO). [1] DONE. [8] ERR_TLAST. [9] ERR_ELEMENT.
       [10] ERR_COORD. [11] ERR_LEVELS. [12] ERR_RESET. Bits 1 and 8 to 12
       are sticky and cleared by writing 1. Other bits read 0.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [0] DONE interrupt enable. Other bits read 0.
   * - 0x020 to 0x03C
     - EVAL0 to EVAL7
     - RO
     - 0x00000000
     - Evaluation, EVAL0 holding bits 31:0 and EVAL7 bits 255:224
   * - 0x400 to 0x7FC
     - COORD
     - WO
     - not reset
     - Word *w* (0 to 7) of coordinate *j* (0 to 31) at 0x400 + 32 *j* +
       4 *w*, with *w* = 0 the low 32 bits. Reads 0.

BUSY is high while a job runs as the fabric sees it, from the START that
begins it until its end is reported. It is also high while the fabric's copy of
the core's busy state says busy (section 6.3).

Jobs
----

A job is started by writing 1 to CTRL.START. The outcome depends on the state
at that write, as below. When the second and third rows both apply, both error
bits are set.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State at the START write
     - Outcome
   * - BUSY is set
     - ERROR response. Nothing changes.
   * - LEVELS is outside 1 to 32
     - No job. ERR_LEVELS and DONE are set.
   * - The fabric sees the core in reset (section 6.2)
     - No job. ERR_RESET and DONE are set.
   * - Otherwise
     - DONE is cleared, BUSY is set and the job starts with the LEVELS and
       COORD_BASE written. Error bits are not cleared.

At the end of a job, DONE is set, the job's ERR_TLAST, ERR_ELEMENT and
ERR_COORD are ORed into STATUS, EVAL0 to EVAL7 are loaded and BUSY falls, all at
one fabric edge. EVAL then holds the job's evaluation. After a job that ended
with ERR_TLAST, ERR_ELEMENT or ERR_COORD, the value loaded into EVAL is
undefined. A job ended by a core reset (section 6.2) sets ERR_RESET and DONE,
and no other error bit, and leaves EVAL unchanged. EVAL changes only at the
end of a job and at a fabric reset, so it is stable from DONE until the next
START.

Coordinates
-----------

A coordinate is a field element in Montgomery form, written as eight words
into COORD. Level *k* of a job uses coordinate (COORD_BASE + *k*) mod 32. The
coordinates are kept through a core reset, and through a fabric reset, and are
undefined after power-up until written.

Interrupt
---------

``irq`` is DONE AND IRQ_ENABLE, registered, so it follows either bit one
fabric cycle later. It stays high until DONE is cleared, by writing 1 to it or
by a START, or until IRQ_ENABLE is cleared.

Errors
======

Elements and coordinates not below p
------------------------------------

A table element that is not below p sets ERR_ELEMENT. A coordinate that is
not below p sets ERR_COORD when a level reads it, so coordinates that no level
uses are not checked. Both bits are recorded in the core and reach STATUS at
the job's end. The job runs on to its end, and its quotients, folded elements
and evaluation are undefined. Beats that the table input discards (section 4.3)
are not checked.

Level count
-----------

A START with LEVELS of 0 or of 33 to 63 starts no job and sets ERR_LEVELS and
DONE (section 3.3).

TLAST that does not match the count
-----------------------------------

A level's last table beat is the upper element of its last pair. A TLAST on
any other beat is early, and a last beat without TLAST is late. Either one sets
ERR_TLAST and aborts the job as follows.

1. The pair that holds the beat is not issued, and no later pair is issued.
2. The pairs already issued finish, and their quotients and folded elements are
   sent in order on their streams, without TLAST.
3. The quotient stream then gets one closing beat with ``quot_tdata`` = 0 and
   ``quot_tlast`` = 1. On a level that writes back, the write-back stream gets
   one closing beat with ``wback_tdata`` = 0 and ``wback_tlast`` = 1 as well.
4. The job ends (section 3.3), with ERR_TLAST set.

The two cases differ in what the table input does next. After an early TLAST
it takes no more beats for the aborted job, and the next beat belongs to the
next job. After a late TLAST it discards beats up to and including the next
beat with TLAST before it takes any beat for a later job. During that discard
``table_tready`` is raised every other cycle, whether or not a job runs. A job started during the
discard takes its first beat after the discarded TLAST beat. A core reset ends
the discard.

Refused transfers
-----------------

The following transfers get an ERROR response and change nothing:

* a transfer with ``ahb_hsize`` other than 2
* a write to CTRL, CONFIG or COORD while BUSY is set, which includes a write
  that directly follows a START
* every transfer whose address phase is taken from the second fabric edge
  that samples ``fabric_rst_n`` low up to and including the second edge
  after the pin rises (section 6.1)

Reads of every register, and writes to STATUS and IRQ_ENABLE, are served
whether or not BUSY is set.

Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
register, memory or resource. Where the order is free, both outcomes are
correct and a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A write and a read of the same quotient buffer macro in one cycle
     - The write goes first and the read waits one cycle. ``quot_tvalid`` can
       then be low for a cycle. The order of quotients does not change.
   * - A read and a write of the same bank macro
     - They never meet. A level reads one bank and writes the other, and it
       starts only after the previous level's last folded element is written.
   * - A COORD write and the core's coordinate read
     - They never meet, since COORD writes are refused while BUSY is set.
   * - A write to CONFIG, CTRL or COORD while a job runs
     - ERROR. The job and its coordinates are unchanged.
   * - A write to CONFIG or COORD while the core is in reset and no job runs
     - OKAY, and the write takes effect. The coordinate store keeps it through
       the core reset.
   * - A write to CONFIG, CTRL or COORD while the core is in reset and a job
       was running when the reset came
     - ERROR while BUSY is still set. BUSY falls when the fabric ends the job
       with ERR_RESET (section 6.2), and writes are served from then on.
   * - A START while ``core_rst_n`` is low
     - No job runs. ERR_RESET and DONE are set, either at once or when the
       fabric sees the reset and ends the job. The order is free.
   * - A START in the fabric cycles just after ``core_rst_n`` rises
     - Refused with ERR_RESET and DONE, or taken. The order is free until the
       fabric sees the core out of reset (section 6.5). Later STARTs are
       taken.
   * - A write of 1 to a STATUS bit at the edge at which the block sets it
     - The bit stays set.
   * - A START and DONE
     - A START that starts a job clears DONE. A refused START sets DONE.
   * - A write to CONFIG followed by a START
     - The job uses the CONFIG written, since writes take effect in order.
   * - A write to CONFIG, CTRL or COORD directly after a START that started a
       job
     - ERROR, since BUSY is set when its wait state ends.
   * - A fabric reset just after a START took effect
     - The job's LEVELS and COORD_BASE are held in a copy that the fabric reset
       does not clear, so the core copies them intact. The reset can withdraw
       the request after one fabric cycle, and the core takes it while the
       core clock is at least twice as fast as the fabric clock, as at the
       functional clocks. The job then runs and is reported as in section
       6.3. A slower core clock can miss the request, and then no job runs
       and BUSY and DONE read 0 after the refill.
   * - A transfer in flight when ``fabric_rst_n`` falls
     - Decided by the edge that takes its address phase (section 6.1). Up to
       and including the first edge that samples the pin low, the transfer
       gets OKAY and takes effect before the reset. A read returns the
       register's value from before the reset. From the next edge up to and
       including the second edge after the pin rises, every transfer gets
       ERROR.
   * - A read of EVAL while a job runs
     - The value of the last job end, or 0 after a fabric reset.
   * - A read of EVAL or STATUS at the edge that ends a job
     - The value from before that edge, by the read rule of section 3.1.
   * - A write to IRQ_ENABLE at the edge that sets DONE
     - ``irq`` follows both one fabric cycle later.
   * - A core reset in the cycles after a job's end, before the fabric has
       taken that end
     - Either the normal end is reported (DONE, the job's error bits and
       EVAL), or the end is reported with ERR_RESET and EVAL unchanged. The
       order is free. The core's evaluation and error bits are not reset, so
       a normal end never reports a torn value.
   * - A core reset during the start handshake
     - The job never starts twice. The core starts a job only on a rise of
       the request that it sees after its own reset has ended. The job ends
       with ERR_RESET.
   * - A fabric reset during a job
     - The job runs on. Its end is reported normally if it comes after the
       fabric's busy copy has refilled (section 6.3), and is lost otherwise.
   * - A TLAST error and a stalled quotient stream
     - The closing beat follows the quotients already buffered, in order.
   * - A table element not below p on a beat with a wrong TLAST
     - Both ERR_ELEMENT and ERR_TLAST are set.

Resets
======

Assertion and release
---------------------

Each reset pin passes through a two-stage synchronizer on its own clock, for
both assertion and release. Edges are counted from the first edge of that
clock that samples the pin at its new level. A pin that changes within the
setup and hold window of an edge can be taken at that edge or the next. The
internal reset of a domain becomes active at the second edge after the pin
falls and inactive at the second edge after the pin rises.

On the core side, transfers on the three streams at the first and second
edges after ``core_rst_n`` falls complete at the ports and are then discarded.
A table beat taken at these edges is dropped. A write-back or quotient beat
taken there by the partner is the last beat of its stream, without TLAST. From
the second edge, ``table_tready``, ``wback_tvalid`` and ``quot_tvalid`` are
low, so no transfer completes at any later edge. They stay low until the
internal reset ends. Inputs are ignored meanwhile.

On the fabric side, the fabric registers are cleared at the third edge
after ``fabric_rst_n`` falls. The request is withdrawn at that edge too,
unless a START taken at the first edge sets it there, and the request and
the coordinate store's write enable are held in reset from the fourth edge.
The outcome of a transfer around the reset
depends on the edge that takes its address phase, counted in the same way,
as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Address phase taken
     - Outcome
   * - Before the first edge, or at it
     - OKAY, and the transfer takes effect before the reset. A COORD write
       reaches the coordinate store, which the reset keeps. A write to
       CONFIG, STATUS or IRQ_ENABLE lands and is then cleared by the reset.
       A START raises the request, which the reset withdraws after one
       fabric cycle or more (section 5). A read returns the register's value
       from before the reset.
   * - From the second edge up to and including the second edge after the
       pin rises
     - ERROR, and nothing changes

The flip-flops that give the ERROR response are outside the reset.
``ahb_hreadyout`` is high whenever no transfer is addressed, and ``irq`` is
low from the third edge.

With ``test_mode`` = 1 the synchronizers are bypassed, and each internal
reset follows its pin.

Core reset alone
----------------

A core reset abandons the running job. The outputs of the streams drop as
given in section 6.1. Everything held for the job is lost, including the
quotients in the quotient buffer, the banks and the engines' operands. A
discard of table beats (section 4.3) ends. The coordinate store, and the
core's evaluation and error bits, are not reset.

The fabric sees the core's reset state through a synchronizer. While it sees
the reset, a START is refused with ERR_RESET and DONE (section 3.3), and a job
that was running ends with ERR_RESET and DONE and leaves EVAL unchanged.

The fabric judges a job's end one fabric cycle after it sees the acknowledge
fall, from the reset state that it sees in that later cycle, and BUSY stays 1
until then. The reset state leaves the core one core cycle before the
acknowledge can fall, so by that later cycle it has passed its own
synchronizer, whatever the delays of the two crossings and the skew of their
flip-flops. A job that is still running when the core reset comes is
therefore never reported as a normal end.

After the reset, no level reads the table stream and ``table_tready`` is low
until a job starts.

Fabric reset alone
------------------

A fabric reset leaves the core and its job untouched. CONFIG, STATUS,
IRQ_ENABLE and EVAL become 0, and ``irq`` falls. The request that started the
running job is withdrawn, which the core ignores once the job has started.

The fabric's copies of the core's busy state and reset state are reset to
busy and to in reset. For three fabric cycles after the internal reset ends,
BUSY reads 1 and writes to CTRL, CONFIG and COORD get ERROR. Both copies then
show the core's real state, and no job end is taken from that refill. A job
that ends after the refill is reported normally, with DONE, its error bits and
EVAL. A job that ends during the reset or the refill is not reported, and
afterwards BUSY and DONE read 0.

A job that runs on through a fabric reset and is then abandoned by a core
reset ends with ERR_RESET and DONE when the fabric sees the core reset after
the refill, and EVAL stays 0. If it is abandoned during the fabric reset or
the refill, it is not reported, as any job that ends then.

Both resets
-----------

This section covers a core reset and a fabric reset whose low pulses
overlap, in either order and by any amount. Together they act as each one
alone. The abandoned job is not reported, because the fabric's record of it is
reset too, so STATUS reads 0 apart from BUSY during the refill. A START is
taken only once the busy copy has refilled and the fabric sees the core out of
reset. Resets whose pulses do not overlap act one after the other, as sections
6.2 and 6.3 give.

First cycles after a reset
--------------------------

The table below gives the outcome of an access in the first cycles after a
reset ends. On the fabric side, the first transfer that is answered normally
is the one whose address phase is taken at the third fabric edge after
``fabric_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Access
     - Outcome
   * - Core
     - A table beat offered in the first core cycle after the internal reset
       ends
     - Not taken. ``table_tready`` is low until a job reads the stream.
   * - Core
     - ``wback_tready`` or ``quot_tready`` high in that cycle
     - No beat, since no output is valid.
   * - Core
     - A START whose data phase ends at the first or second fabric edge after
       ``core_rst_n`` rises
     - Refused with ERR_RESET and DONE, since the fabric still sees the reset.
   * - Core
     - A START whose data phase ends at the third or fourth such edge
     - Refused or taken. The order is free.
   * - Core
     - A START whose data phase ends at the fifth such edge or later
     - Taken. At the functional clocks the fabric sees the release within
       one core synchronizer (3 core cycles at most) and one fabric
       synchronizer (3 fabric cycles at most).
   * - Fabric
     - A read of STATUS in the first cycle
     - BUSY = 1, every other bit 0.
   * - Fabric
     - A write to CTRL, CONFIG or COORD whose wait state ends in the first
       three cycles
     - ERROR. Nothing changes.
   * - Fabric
     - A write to STATUS or IRQ_ENABLE in the first cycle
     - OKAY, and it takes effect.
   * - Fabric
     - A read of EVAL or CONFIG in the first cycle
     - Both read 0.

Minimum lengths
---------------

``core_rst_n`` must be low for at least 16 core cycles, and never for less
than 5 fabric cycles. ``fabric_rst_n`` must be low for at least 8 fabric
cycles. Both figures are derived below for the functional clocks. Each
synchronizer is counted at its worst phase, as one cycle for the pin to be
taken plus one cycle for each stage.

The core reset must clear the core, and the fabric must see it and withdraw
the job's request before the core leaves reset, so that the core comes out of
reset with a clean start handshake. The steps below are in series.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Pin taken by the core synchronizer
     - 1
   * - Two synchronizer stages, after which the internal reset is active
     - 2
   * - Reset state taken by the fabric synchronizer (1 fabric cycle)
     - 3
   * - Two fabric synchronizer stages (2 fabric cycles)
     - 6
   * - Fabric drops the job's request (1 fabric cycle)
     - 3
   * - Less the internal reset's delay at release, at least one core cycle
     - -1
   * - Need
     - 14

The core's own clearing fits inside these steps. After the internal reset is
active, the engine's reset input register, the clock gates and one reset edge
at every register take 3 core cycles. The clock gates pass the clock during
reset because their enables are forced on. The minimum of 16 core cycles
(13.3 ns) leaves 2 cycles of margin.

The fabric also needs the reset state for 5 fabric cycles of its own, which
cover capture, the two stages, the cycle in which it sees the acknowledge
fall and the next cycle, in which it judges the job's end (section 6.2).
That need binds only when the fabric period is longer than 3.2 core periods,
which is not the case at the functional clocks, where 5 fabric cycles are
12.5 ns.

The fabric reset must clear the fabric, bring the ERROR-response flip-flops,
which are outside the reset, to a known state from any start state, and let a
START that took effect just before the internal reset reach the core and be
acknowledged before the busy copy refills.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Fabric cycles
   * - Pin taken by the fabric synchronizer
     - 1
   * - Two synchronizer stages, after which the internal reset is active
     - 2
   * - One reset edge at every fabric register, and at the request and the
       coordinate write enable one edge later, within the next step
     - 1
   * - ERROR-response flip-flops known from any start state
     - 2
   * - Request of a START that took effect just before the internal reset
       reaches the core, and the acknowledge reaches the fabric's busy
       synchronizer (4 core cycles)
     - 2
   * - Minimum
     - 8

The last two steps overlap in part with the earlier ones. Their sum is taken
as the minimum, and the overlap is left as margin. The request step counts 4
core cycles as 2 fabric cycles, which holds while the core clock is at least
twice as fast as the fabric clock, so the 8 fabric cycles hold at every such
ratio. The request of such a START is high for one fabric cycle only, so a
slower core clock can miss it whatever the length of the reset (section 5).
