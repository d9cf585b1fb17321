==========================
Pyay-MQB Integration Notes
==========================

.. sectnum::

Pyay-MQB sits beside one MSM cluster. It reads multilinear tables from an
HBM3 channel, writes folded tables back to it, sends quotient coefficients to
the MSM cluster and is controlled by the fabric over AHB-Lite. It is one hard
block of 324.648 x 260.820 um that holds eight hardened Montgomery engines and
15 SRAM macros of the ASAP7 kit. These notes give what the chip must provide
to the block and what it can expect from it. Ports, registers and reset
behaviour are specified in the Pyay-MQB Interface. The arithmetic, timing
budgets and floorplan are derived in the Pyay-MQB Specification.

Figures of the layout name the run that made them. Release 1.4 is layout
T31, release 1.3's layout T30 with the register port repair made in metal
alone (Pyay-MQB Specification, section on the repair). Its cells, their
places, the outline, the pins and the clock tree are T30's. The figures
below that were read on T30 stand for these base layers, and the slacks
that the repair moves by a fraction of a picosecond are given for run R6 in
its record. The repair changes the port's behaviour around a fabric reset and at
the end of a job (Pyay-MQB Interface, sections 6.1 and 6.2). Layout T30 is
the layout of release 1.3, built at commit a0be99f. Release 1.2 is layout T23 (commit
33da1ab), which its release run R3 rebuilt byte for byte at commit 52c479b,
and release 1.1 is layout T19 (commit c70e2c5), built by its release run R2.
Release 1.3 keeps the function, the clocks, the limits and the port budgets
of release 1.2. Its outline and every pin of both levels are now fixed data
taken from release 1.2's layout (section 7), and both levels hold spare
cells, so that a later fix can be made in metal alone (sections 7.1 and 11).
The spares change the engine's timing views, so the top was synthesized
again (28,477 cells against 28,535) and its clock tree was built again on
that netlist by release 1.2's method. The clock arrivals moved with it,
and with them the mean arrival from which the port budgets count (section
1.2). Every figure of the layout below was read on layout T30, from its
build, its flat timing or the top's recording sign-off run of it, unless it
names another run. The hand-off files of section 12 are those of release
1.4, written by run R6.

Clocks
======

The block has two clocks, which need no phase relation to each other. A
START that takes effect just before a fabric reset is sure to reach the core
only while the core clock is at least twice as fast as the fabric clock,
since the reset can withdraw its request after one fabric cycle (Pyay-MQB
Interface, section 5). At the functional clocks that request lasts three
core cycles. The figures of the clocks are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 16 16 20

   * - Clock
     - Source on the chip
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
     - Domain
   * - ``core_clk``
     - HBM3 channel clock of the block's channel
     - 833.333 ps (1.2 GHz)
     - 5 ns
     - 25 ps, 8 ps
     - Streams, engines, banks, quotient buffer
   * - ``fabric_clk``
     - Fabric's AHB clock
     - 2.5 ns (400 MHz)
     - 5 ns
     - 75 ps, 8 ps
     - Register port, coordinate store writes

``core_clk`` must be the clock of the HBM3 channel's stream ports, since the
block has no rate converter. In shift mode both pins carry the scan clock.
Both clocks must run while a reset is applied, because the reset synchronizers
and the minimum reset lengths count clock edges. Timing is signed off at
SS 0.63 V 100 C with 5% on-chip variation on cells and wires, and hold also
at FF.

Insertion delay and mean arrival
--------------------------------

The port budgets of section 6 count from the mean clock arrival at the
block's registers, not from the clock pins. The chip's tree must therefore
clock the registers that face the block's ports at the block's mean
register arrival, within the uncertainty above. The insertion delay from
each clock pin to the block's registers is given below, read from the top's
Liberty views of layout T30 (``min_clock_tree_path`` and
``max_clock_tree_path``) at zero input slew. Each minimum is the smaller of
the rise and fall values and each maximum the larger, so that the range
covers both edges. Every minimum is that of the rising edge, which clocks
every register, but the core clock's at the slow corner, whose falling
edge is 1.2 ps earlier. The rising edge's maximum lies up to 16.4 ps below
the one listed. The mean arrival at the block's registers, from which the
port budgets count, is given beside them as flat timing of layout T30
measured it, each register midway between its early and late arrival, as
sign-off counts it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Minimum (ps)
     - Maximum (ps)
     - Mean at the registers (ps)
   * - ``core_clk``
     - slow
     - 287.5
     - 406.6
     - 379.3
   * - ``core_clk``
     - typical
     - 214.4
     - 309.1
     - 281.1
   * - ``core_clk``
     - fast
     - 172.7
     - 257.1
     - 226.1
   * - ``fabric_clk``
     - slow
     - 120.8
     - 155.4
     - 175.0
   * - ``fabric_clk``
     - typical
     - 91.9
     - 121.5
     - 129.4
   * - ``fabric_clk``
     - fast
     - 75.5
     - 101.8
     - 103.6

The hand-off's SDC gives the early and late mean of each clock and corner in
its header. The clock pins present 11.7 fF (``core_clk``) and 12.4 fF
(``fabric_clk``) at the slow corner (layout T30), against 11.4 fF and
10.4 fF in release 1.2 and 12.0 fF and 12.6 fF in release 1.1. The SRAMs'
clock pins are driven by their own gates inside the block (section 1.3) and
add no load to the chip's clock.

The top's recording sign-off run of layout T30 measured a core clock
latency of 380.5 ps at SS, a skew of 91.4 ps, and 40.8 ps between the port
registers and the mean arrival (41.7 ps allowed, on ``wback_tdata[209]``).
The fabric clock's port registers lie within 12.6 ps of its mean (125 ps
allowed). The clock slew at the register pins was 29.5 ps at TT (60 ps
allowed). The sign-off of release 1.2 (layout T23) measured 390.5 ps, a
skew of 77.3 ps, 33.1 ps at the port registers and a clock slew of
31.6 ps, and that of release 1.1 (run R2, layout T19) 378.6 ps, 67.6 ps,
21.5 ps and 30.1 ps. Sign-off's own mean of the core clock lies 1.2 ps
above that of flat timing at SS and 1.8 ps above it at FF on layout T30,
against 3.5 ps and 1.2 ps below it on layout T23. The hand-off's SDC takes
flat timing's means.

Mean arrival, a change of release 1.3
-------------------------------------

The mean arrival at the block's registers is part of the block's interface,
and it changes with release 1.3 by more than the 5 ps that a release may
move it without notice. The tree is built by release 1.2's method on the
top's netlist of release 1.3, and it reaches every group of its sinks
earlier than in release 1.2: the top's registers by 14.7 ps and the
engines' clock pins by 14.0 ps at the slow corner. The means of the last
three releases are given below in ps, each from flat timing of the
release's final layout, with the change from release 1.2. Sign-off's own
mean at the top's registers moved with them, from 390.5 to 380.5 ps at SS
and from 234.6 to 227.9 ps at FF (-10.0 and -6.7 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 18 16

   * - Clock
     - Corner
     - Release 1.1, layout T19
     - Release 1.2, layout T23
     - Release 1.3, layout T30
     - Change from 1.2
   * - ``core_clk``
     - slow
     - 378.8
     - 394.0
     - 379.3
     - -14.7
   * - ``core_clk``
     - typical
     - 279.7
     - 293.1
     - 281.1
     - -12.0
   * - ``core_clk``
     - fast
     - 223.4
     - 235.8
     - 226.1
     - -9.7
   * - ``fabric_clk``
     - slow
     - 167.8
     - 200.8
     - 175.0
     - -25.8
   * - ``fabric_clk``
     - typical
     - 124.9
     - 147.3
     - 129.4
     - -17.9
   * - ``fabric_clk``
     - fast
     - 100.5
     - 116.9
     - 103.6
     - -13.3

The port budgets of section 6 are unchanged, but they count from these
earlier means. The chip's tree must therefore clock the registers that face
the block's core clock ports 14.7 ps earlier at the slow corner and 9.7 ps
earlier at the fast corner than for release 1.2, and those that face the
register port, ``irq`` and scan bit 0 25.8 ps and 13.3 ps earlier. A chip
tree left as it was for release 1.2 loses that time from the setup of every
input, because the block's registers now capture before the old mean, and
from the hold of every output, because the block launches its outputs
earlier. The core clock's means of release 1.3 lie within 0.5 ps (slow) and
2.7 ps (fast) of those of release 1.1, so a chip tree built for release 1.1
fits its core clock within the 5 ps. The fabric clock's means lie 7.2 ps
(slow) and 3.1 ps (fast) after those of release 1.1.

SRAM clocks
-----------

Each SRAM port takes its clock through its own integrated clock gate
(``ICGx5_ASAP7_75t_L``). The 15 macros have 16 gates, since the coordinate
store has one on each port. The gate of the store's write port is on
``fabric_clk`` and every other on ``core_clk``. Each gate stands in the row
nearest to its macro's clock pin, as close to the pin as the row allows, is
fixed there and kept from sizing, and drives that pin alone over a wire of a
few microns. Its enable is the ``ce`` that the macro samples at the edge the
gate passes, ORed with the internal reset of the gate's clock domain, and
its test enable is ``scan_en``. Every enable comes from the block's own
registers (Pyay-MQB Specification, section 7). A macro is therefore clocked
in the cycles in which it is read or written, in every cycle of its domain's
reset and in every cycle of scan shift, and in no other cycle.

After the tree is built, each gate is moved onto a tree net up to two levels
above the one that the tree builder gave it. The net chosen is the one that
brings the macro's clock pin nearest to 10 ps before the earliest register
of its clock that drives the macro's inputs, or 10 ps before the registers'
mean where that is earlier. An early macro clock lets the launching
registers, rather than hold delay cells, cover the hold time at the macro's
input pins (section 13).

The clock arrival at each macro pin is given below in ps, midway between
its early and late arrival, from flat timing of layout T30 and of release
1.2's layout T23.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Clock pin
     - Clock
     - Slow, 1.2
     - Slow, 1.3
     - Fast, 1.2
     - Fast, 1.3
   * - Bank A macro 0
     - core
     - 414.5
     - 345.3
     - 232.7
     - 210.0
   * - Bank A macro 1
     - core
     - 414.6
     - 376.4
     - 232.9
     - 218.1
   * - Bank A macro 2
     - core
     - 419.7
     - 338.5
     - 237.8
     - 203.5
   * - Bank A macro 3
     - core
     - 419.7
     - 340.1
     - 237.9
     - 205.2
   * - Bank A macro 4
     - core
     - 373.0
     - 384.2
     - 216.9
     - 226.8
   * - Bank A macro 5
     - core
     - 373.5
     - 352.0
     - 217.4
     - 215.7
   * - Bank A macro 6
     - core
     - 405.0
     - 382.7
     - 231.1
     - 224.2
   * - Bank A macro 7
     - core
     - 403.4
     - 378.3
     - 229.6
     - 221.0
   * - Bank B macro 0
     - core
     - 357.5
     - 342.2
     - 201.4
     - 198.3
   * - Bank B macro 1
     - core
     - 358.2
     - 342.7
     - 202.2
     - 198.8
   * - Bank B macro 2
     - core
     - 361.5
     - 355.9
     - 207.2
     - 205.4
   * - Bank B macro 3
     - core
     - 362.0
     - 372.2
     - 217.9
     - 212.5
   * - Quotient buffer macro 0
     - core
     - 356.6
     - 330.7
     - 207.2
     - 190.8
   * - Quotient buffer macro 1
     - core
     - 359.6
     - 331.9
     - 212.2
     - 191.9
   * - Coordinate store, ``rclk``
     - core
     - 360.9
     - 346.7
     - 222.7
     - 212.6
   * - Coordinate store, ``wclk``
     - fabric
     - 152.3
     - 141.2
     - 85.0
     - 77.3

At the slow corner the core clock's macro pins now arrive from 48.6 ps
before to 4.9 ps after the registers' mean of 379.3 ps, against 37.5 ps
before to 25.7 ps after a mean of 394.0 ps in release 1.2. The quotient
buffer's macros lead the mean by 48.6 and 47.5 ps, bank A's macros 0, 2, 3
and 5, bank B's macros 0 to 2 and the store's read port by 23 to 41 ps, and
the store's write port leads the fabric clock's mean by 33.7 ps. Four macro pins come
before the earliest register of the core clock (342.0 ps at the slow
corner, 199.3 ps at the fast corner): the quotient buffer's two macros and
bank A's macros 2 and 3 at the slow corner, by up to 11.3 ps, and the
quotient buffer's two macros and bank B's macros 0 and 1 at the fast corner,
by up to 8.5 ps. The store's write port comes 20.2 ps (slow) and 15.4 ps
(fast) before the fabric clock's earliest register. Release 1.3 was to
bring no macro pin before the earliest register, which stays open (section
14). The top holds 178 hold delay cells at the SRAMs' write data and 17 at
their other pins, against 366 and 13 in release 1.2 and 556 and 61 in
release 1.1. These pins lie inside the block, so their arrivals change no
port budget.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. They can
be asserted and released in any order, alone or together, at any phase of
either clock. Each passes a two-stage synchronizer on its own clock, for
assertion and release. In functional mode the pins have no clocked budget.
The block bounds its own wire from each pin to its synchronizer to half of
that clock's period. Each reset must stay low for the minimum length below,
which the Interface derives in section 6.6.

.. list-table::
   :header-rows: 1
   :widths: 18 36 18 28

   * - Reset
     - Minimum low time
     - At the functional clocks
     - What it must cover
   * - ``core_rst_n``
     - 16 core cycles, and never less than 5 fabric cycles
     - 13.3 ns
     - The fabric sees the core reset, withdraws the job's request and
       judges the job's end
   * - ``fabric_rst_n``
     - 8 fabric cycles
     - 20 ns
     - The fabric clears, and a START just before the reset is acknowledged

What each reset does alone is summarized below. The Interface gives the full
behaviour in sections 6.1 to 6.5.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - The running job is abandoned and the fabric reports it with ERR_RESET
       and DONE. From the second core edge after the pin falls,
       ``table_tready``, ``wback_tvalid`` and ``quot_tvalid`` are low, so the
       three streams stop without TLAST. Buffered quotients, the banks and the
       engines' operands are lost. The coordinate store and the last
       evaluation are kept.
   * - ``fabric_rst_n``
     - The core and its job go on. CONFIG, STATUS, IRQ_ENABLE and EVAL read 0
       and ``irq`` falls. A transfer whose address phase is taken up to and
       including the first fabric edge that samples the pin low gets OKAY
       and takes effect before the reset, and the coordinate store keeps
       such a COORD write. Every transfer whose address phase is taken from
       the next edge up to and including the second edge after the pin
       rises gets ERROR. For three fabric cycles after the internal reset
       ends, BUSY reads 1 and writes to CTRL, CONFIG and COORD get ERROR. A
       job that ends during the reset or those cycles is not reported.

A core reset cuts the three streams without TLAST. The HBM controller's
stream ports and the MSM cluster's quotient input should therefore be reset
with the core, or be able to drop a partial level.

A fabric reset alone should not be applied while a job runs, since the job's
end can be lost. After a fabric reset, software waits for STATUS.BUSY to read
0 before it writes CTRL, CONFIG or COORD.

``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

Streams
=======

HBM side
--------

The HBM controller is the master of the table stream and the slave of the
write-back stream. It must know the level plan of the Specification, section
5, which tells which levels read the table stream and which write back. Every
such level is sent in the pair order of the Interface, section 2.2, with TLAST
on its last beat and on no other. A level that follows a write-back level
reads the folded table that the block has just written back, again in pair
order. The block takes the first beat of such a level only after it has sent
the last write-back beat of the level before, so the whole level is in HBM
before the controller has to read it.

``wback_tready`` must not depend on ``table_tready`` or on the progress of the
table stream. The block takes table beats only as fast as it can retire
products, so a controller that holds back the write-back until it has sent
more table beats deadlocks. ``table_tready`` can stay low for long stretches
while the quotient stream is stalled.

Elements sent to the block must be below p. A TLAST in the wrong place
aborts the job, and after a missing TLAST the block discards table beats up to
and including the next TLAST (Interface, section 4.3). The controller should
finish the level that it had started, and drop the closing beat on the
write-back stream, which carries 0 and TLAST.

MSM side
--------

The quotient stream carries each level's coefficients in index order, with
TLAST on each level's last coefficient, the last level's single coefficient
included. ``quot_tvalid`` can be low between beats. The MSM cluster can hold
``quot_tready`` low for as long as it needs. The quotient buffer absorbs the
first 128 quotients of a stall (Specification, section 4.2), and then the
block stops issuing and stalls the table stream. The MSM cluster must not make
``quot_tready`` wait for anything that itself waits on the block.

A level cut short by a TLAST error ends with a closing beat that carries 0
and TLAST. The MSM result of that job is void, which software learns from
STATUS.ERR_TLAST.

Programming a job
=================

A job is set up and run from the fabric in the steps below.

#. Wait until STATUS.BUSY reads 0.
#. Write the coordinates of the job into COORD, eight words each, in the
   slots that the job's levels use (Interface, section 3.4). Coordinates
   already in the store can be used again by the choice of COORD_BASE.
#. Write CONFIG with LEVELS and COORD_BASE.
#. Write 1 to any error bit of STATUS that is still set from an earlier job,
   and write IRQ_ENABLE if the interrupt is wanted.
#. Write 1 to CTRL.START. CTRL, CONFIG and COORD then refuse writes until
   the job has ended (Interface, section 4.4).
#. Let the HBM controller send the table stream and take the write-back
   stream while the MSM cluster takes the quotients.
#. Wait for ``irq``, or poll STATUS until DONE reads 1.
#. Read STATUS. If no error bit is set, read EVAL0 to EVAL7.
#. Write 1 to DONE to clear it, which also drops ``irq``.

An ERROR response to a write means that nothing changed. Software retries the
write once BUSY reads 0, or after a fabric reset once the reset has ended. A
START that reports DONE with ERR_LEVELS or ERR_RESET at once has started no
job. The ID register reads 0x4D510108, whose low byte is the engine count of
8.

Interrupt
=========

``irq`` is an active-high level on the fabric clock, driven from a
flip-flop. It is high while DONE and IRQ_ENABLE are both set, and falls when
DONE is cleared by a write of 1 or by the next START, or when IRQ_ENABLE is
cleared. It should be taken as a level interrupt, and synchronized if the
interrupt controller runs on another clock.

Port budgets
============

Each budget below is the share of the cycle that lies outside the block,
counted from the mean clock arrival at the block's registers. An input
budget is the latest arrival of the neighbour's data at the pin, and an
output budget is the time that the neighbour needs from the pin to its own
register. Every minimum is 0, so inputs may change from the mean arrival on,
and outputs change no earlier than it. The block was closed with a
``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on every port, so the chip
should buffer each port next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 42

   * - Ports
     - Clock
     - Budget, in and out
     - Left to the block
     - Neighbour and what the budget assumes of it
   * - ``table_*``
     - core
     - 540 ps
     - 268 ps
     - HBM controller at the far die edge. Its launch and the wire across the
       die take up to 540 ps, and its capture of ``table_tready`` has
       540 ps for wire and setup.
   * - ``wback_*``
     - core
     - 375 ps
     - 433 ps
     - HBM controller. Its capture of the write-back beats has 375 ps for
       wire and setup, and its ``wback_tready`` arrives within 375 ps.
   * - ``quot_*``
     - core
     - 335 ps
     - 473 ps
     - MSM cluster, which abuts the block's east edge.
   * - ``ahb_*``
     - fabric
     - 1.25 ns
     - 1.175 ns
     - Fabric interconnect and its bus multiplexer, registered on the
       fabric clock.
   * - ``irq``, ``scan_in``, ``scan_out``, func
     - their clock
     - half the period
     - half the period, less the uncertainty
     - Interrupt controller and tester. Scan bit 0 is on the fabric clock,
       the others on the core clock.
   * - Every port, shift
     - both at 5 ns
     - 2 ns
     - 2.975 ns core, 2.925 ns fabric
     - Tester, which drives the reset pins in step with their clocks.
   * - ``core_rst_n``, ``fabric_rst_n``, func
     - none
     - asynchronous
     -
     - Any driver. The pins enter their synchronizers only (section 2).

The time left to the block is the cycle less the budget and the setup
uncertainty. It holds the path from an input pin to its first flip-flop, or
from the clock to an output pin. For the table input it is 268 ps, which is
why those flip-flops stand at the west edge beside their pins.

Flat timing of layout T30 meets every budget. The worst slack of each
interface in ``func`` is given below in ps, setup at the slow corner and
hold at the fast corner, with release 1.2's (layout T23) beside it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, 1.3
     - Setup, 1.2
     - Hold, 1.3
     - Hold, 1.2
   * - Table input
     - +27.3
     - +44.1
     - +17.0
     - +18.3
   * - Write-back
     - +123.2
     - +120.5
     - +55.9
     - +51.5
   * - Quotients
     - +104.8
     - +116.2
     - +23.6
     - +18.0
   * - Register port
     - +859.5
     - +842.8
     - +34.5
     - +25.6
   * - Scan
     - +103.8
     - +114.2
     - +19.9
     - +19.5
   * - Reset pins
     - +190.4
     - +182.8
     -
     -

The table input holds the block's worst setup path at the slow corner.

Engine input budget
-------------------

The engine's own constraints give its broadcast inputs ``op_a``, ``mult_b``
and ``mult_b3`` a minimum input delay of 40 ps in both modes, counted from the
mean clock arrival at the engine's flip-flops, so that the engine needs little
hold delay behind them (none on layout T30, one on layout T23).
``op_valid`` and ``mult_load`` keep a minimum of 0. The budget may be at most
the earliest arrival that the top gives these pins, less a margin for the hold
uncertainty and for the on-chip variation of the top's clock path to the
engine's clock pin, which the engine's own analysis does not see. That
variation is about 10% of the pin's arrival at the fast corner, less the part
of the path that the launching flip-flop shares, whose variation cancels. What
is left above the budget is room for the top's tree to move between layouts.
The figures of layout T30 at FF are given below, from flat timing's engine
input table, its clock arrival table and its worst hold path into the engines,
with those of release 1.2 (layout T23) beside them.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Term
     - Release 1.2 (ps)
     - Release 1.3 (ps)
   * - Earliest arrival at ``op_a``, ``mult_b`` and ``mult_b3`` over the eight
       copies, from the mean early clock arrival at that copy's flip-flops
       (``mult_b3[44]`` of engine 2 in release 1.2, ``mult_b3[72]`` of
       engine 2 in release 1.3)
     - 62.3
     - 56.2
   * - Hold uncertainty
     - 8.0
     - 8.0
   * - On-chip variation of the top's clock path to the engine pin, 10% of
       the pins' mean arrival (138.2 ps and 133.5 ps)
     - 13.8
     - 13.4
   * - Earliest arrival less the margin
     - 40.5
     - 34.8
   * - Variation of the clock path that the launching flip-flop shares with
       the engine pin, which cancels (worst hold path into the engines)
     - 8.6
     - 7.8
   * - Earliest arrival less the margin, with the shared path
     - 49.1
     - 42.6
   * - Minimum input delay of the engine
     - 40.0
     - 40.0
   * - Room for the top's tree to move between layouts
     - 9.1
     - 2.6

On layout T30 the margin alone leaves 34.8 ps, 5.2 ps under the budget, so
the budget rests again on the shared part of the clock path, as it did in
release 1.1. With that part it leaves 2.6 ps for the tree to move (9.1 ps in
release 1.2, 2.7 ps in release 1.1). The earliest arrival fell by 6.1 ps
from release 1.2. On the worst path of each release, the top's register
that launches the bit is clocked 34.0 ps before the engine register that
takes it, against 26.4 ps in release 1.2. Flat timing's hold check into the
engines, which takes the shared part of each path, gives +35.5 ps at FF
(+43.2 ps in release 1.2), and setup into the engines at SS is +71.5 ps.
Flat timing fails where any of the 6,144 broadcast pins of the eight copies
arrives earlier than 40 ps after its copy's mean, and none does on layout
T30. The engine needs no hold delay cell behind these pins on layout T30.
The budget lies between the top and the engines. The top's own budgets above
are unchanged, and the chip sees no change at the block's ports from it.

Outline and layers
==================

The block's outline and utilization are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Value
     - Run
   * - Die
     - 324.648 x 260.820 um, 84,674.7 um\ :sup:`2`, within the
       84,675 um\ :sup:`2` fixed at RTL freeze
     - T30
   * - Core
     - 320.328 x 256.500 um, 2.16 um inside the die
     - T30
   * - Rows and site
     - 0.27 um rows of the kit's ``asap7sc7p5t`` site
     - T30
   * - Utilization target, cells of all levels and SRAMs over the core
     - 62%
     -
   * - Utilization with the synthesized cells (flip-flops as scan twins)
     - 61.92%
     - T30
   * - Utilization with the final cells (101,060 placed, spares included)
     - 65.38%
     - T30
   * - Engines
     - 8 copies in two rows across the middle, pin edges facing the spine
     - T30
   * - SRAMs
     - 12 ``fakeram7_256x256``, 2 ``fakeram7_64x256``, 1
       ``fakeregfile_128x64``
     - T30

The die and core are those of release 1.2 and of the RTL freeze (run T9).
From release 1.3 they, the engine's outline and every signal pin of both
levels are fixed data, taken once from release 1.2's finished layout, and
no longer follow the synthesized cells (Pyay-MQB Specification, section
13.1). A layout whose outline, pins or pin order differ from that data
fails sign-off, so the chip places every later release of this base with
the same abstract outline and pins. Release 1.1's die was 0.108 um
narrower. Utilization is reported at the fixed core. Sign-off's own
utilization figure counts each engine by its outline, so it reads several
points higher (73.5% on layout T30, 73.6% on layout T23) and is not the
target. The synthesized
and final figures were read with the project's area script on the
floorplan and final layouts of layout T30 (61.9% and 65.4% on layout T23).

The layers are used as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Use
     - Layers
   * - Signal routing, top
     - M2 to M7, clocks on M4 to M7
   * - Signal routing, engine
     - M2 to M4, so that the top's wires cross the engines on M5 between
       the engine's straps and on M7, and run along them on M6
   * - Power grid
     - M1 and M2 rails, M5 and M6 straps, M7 straps every 10 um, and an M8
       and M9 mesh over the whole block
   * - Pins
     - M4 and M6 on the west and east edges, M5 and M7 on the south edge,
       supplies on M9

The block's abstract obstructs M1 to M7 over most of the core, and M8 and M9
carry its mesh, so chip wires must route around the block.

Base layers and later changes
-----------------------------

Release 1.3 is the base for later changes made in metal alone, such as
release 1.4. Its base layers are the cells, their places, M1 and the layers
below M1. A later metal-only change keeps them as the finished layout of
release 1.3 has them, and its sign-off judges it against that layout. The
change touches only the wiring above M1, the VIA12 enclosures on M1 at the
pins that it connects and the connections of the spare cells (section 11),
and routes the nets whose connections it changes. The
router may also re-lay a few neighbouring signal nets, which the change's
run record lists, and it leaves the supply grid, the pins and every clock
net but the leaves that used spare flip-flops join as they are.
The outline, the pins and the supply straps stay, so the chip can take
such a change without a new floorplan. A fix then needs no new mask of the
base layers, but it has only the spares to work with, and it cannot resize
a cell. The base
therefore keeps timing margin for it: flat setup at SS of at least +20 ps
in every mode and flat hold at FF of at least +10 ps, which layout T30
holds with +27.3 ps and +11.1 ps.

Pins
====

Top
---

The top has 964 signal pins on three edges and none on the north edge. Each
interface takes one stretch of an edge, with bit 0 first (from the south on
the west and east edges, from the west on the south edge), then TVALID,
TLAST and TREADY, and consecutive pins alternate between the layers of the
stretch. The stretches follow the macros, as the table below gives them for
layout T30, from the first pin centre to the last in um from the die's
south-west corner. They are those of release 1.2, which the floorplan
reads as fixed data with every pin's layer and rectangle (section 7), and
those of release 1.1 but for the east edge, which stood 0.108 um further
west in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 10 24 34 8 10 14

   * - Edge
     - Interface
     - Ports, in order
     - Pins
     - Layers
     - Stretch (um)
   * - West
     - Write-back, beside bank B
     - ``wback_tdata[255:0]``, ``wback_tvalid``, ``wback_tlast``,
       ``wback_tready``
     - 259
     - M6
     - y 3.408 to 84.944
   * - West
     - Table input, below the spine
     - ``table_tdata[255:0]``, ``table_tvalid``, ``table_tlast``,
       ``table_tready``
     - 259
     - M4, M6
     - y 87.324 to 128.844
   * - East
     - Quotients, above the quotient buffer
     - ``quot_tdata[255:0]``, ``quot_tvalid``, ``quot_tlast``,
       ``quot_tready``
     - 259
     - M4, M6
     - y 50.124 to 96.588
   * - South
     - Clocks, resets, test, register port
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[36:0]``, ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``, ``irq``, ``scan_out[36:0]``
     - 187
     - M5, M7
     - x 163.404 to 240.972
   * - North
     - none
     -
     - 0
     -
     -

The quotient pins stand 0.18 um apart, about four M4 tracks. ``ahb_haddr``
bits 1:0 and 31:12 and ``ahb_htrans[0]`` are not read.

Engine
------

The engine's pins are placed by its floorplan script as follows. All signal
pins stand on the north edge, which faces the spine, on M3, and the clock pin
``core_clk`` in the middle of the same edge on M4. The lower engine row is
placed R0 and the upper row MX, so both rows face the spine. The pins take
every second M3 track (offset 0.009 um, pitch 0.072 um) across the die, but
the track under the centre of each M5 power strap and the outermost track at
either side edge, in the order bit 0 to 127, the controls, bit 128 to 255.
Each bit holds ``op_a``, ``mult_b``, ``mult_b3`` and ``res_data`` of that bit
on four neighbouring free tracks, from west to east. The controls are, in
order, ``op_valid``, ``op_ready``, ``mult_load``, ``rst_n``, ``scan_en``,
``scan_in[0]``, ``scan_in[1]``, ``core_clk``, ``scan_in[2]``, ``scan_out[0]``
to ``scan_out[2]``, ``res_valid`` and ``res_ready``. A band 0.972 um deep under
the edge holds no engine metal but the pins' own M3 wires and the clock pin,
so the top may route M2 and M4 across it, and the abstract leaves a pocket on
M3 at each pin one spacing wider than its wire.

The figures of that placement in layout T30 are given below. They are those of
release 1.0, since the engine's die, pins and supply straps did not change,
and from release 1.3 the engine's floorplan reads its outline and pins as
fixed data from release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Layout T30
   * - Engine die and core
     - 76.464 x 25.920 um, core 74.304 x 23.760 um
   * - Signal pins
     - 1,037 on M3, each 0.018 x 0.038 um at the north edge
   * - Clock pin
     - ``core_clk`` on M4, 0.120 x 0.120 um, its top 0.024 um under the north
       edge, on the engine's M4 track at y 25.836 um
   * - Pin pitch
     - 0.072 um, every second M3 track
   * - Tracks of the edge
     - 1,060, of which 22 lie under M5 straps and 1,038 hold pins
   * - Pins along the edge
     - x 0.081 to 76.329 um (centres)
   * - Supply pins
     - VDD and VSS on M6, five straps each, 0.288 um wide, 5.4 um pitch,
       x 1.08 to 75.384 um

The engine's own ports are budgeted at 0 to 500 ps in and out in func and
2 ns in shift, with the same driver and load as the top, and the broadcast
inputs ``op_a``, ``mult_b`` and ``mult_b3`` at a minimum of 40 ps in both
modes (section 6.1).

Power
=====

Supply pins and bumps
---------------------

The block's supply pins are its M9 mesh straps. VDD and VSS each have 32
straps, 1.6 um wide and 10 um apart, run north to south over the whole core,
with VSS centred at x = 2.5 + 10k um and VDD 5 um further (layout T30, as in
releases 1.1 and 1.2). M8 straps of the same size run east to west beneath them.

The IR analysis takes the chip's micro-bumps as 20 um pads on a 40 um grid,
the first centred at (20, 20) um from the die's south-west corner, with VDD
and VSS alternating in a checkerboard and VDD at that first bump. Over the
die that gives 8 columns and 7 rows, 28 bumps of each net. Each pad covers two
straps of its net and is modelled as five feed points on each of them, 4 um
apart. The north row's pads reach past the straps' ends and keep two points
on each strap, which gives 256 points a net. The chip's bumps must follow this
pattern, or the IR drop of section 9.2 no longer holds.

IR drop and power
-----------------

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The shares and the drops measured by sign-off are given
below, for layout T30 from the recording runs of both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Level
     - Share
     - Release 1.3, layout T30
     - Release 1.2, layout T23
   * - Top
     - 2.5%
     - 0.922% (6.5 mV)
     - 1.017% (7.1 mV)
   * - Engine
     - 0.5%
     - 0.401% (2.8 mV)
     - 0.372% (2.6 mV)
   * - Both, added
     - 3.0%
     - 1.323%
     - 1.389%

Each figure is the worse rail. The top's worst drop lies on VDD at engine 4,
the engine's at its clock root. In release 1.1 (layout T18) the top took
2.134% (14.9 mV) and both levels 2.508%.

Sign-off counts each SRAM with the power of its typical Liberty view on the
workload, and adds 6 mW for each ``fakeram7_256x256``, 3 mW for each
``fakeram7_64x256`` and 2 mW for the ``fakeregfile_128x64``, 80 mW in all.
These powers are estimates (sections 9.3 and 13). Each engine counts with
the power of its own sign-off run. The block's power at TT on the bench's
workload is given below in mW by part, from the instance table of the top's
recording run, against release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.2, layout T23
     - Release 1.3, layout T30
     - Release 1.3 target
   * - SRAM estimates of the limits
     - 80.000
     - 80.000
     -
   * - SRAM typical views, 15
     - 2.581
     - 2.581
     -
   * - Engines, eight at their own run's power
     - 29.852 (3.732 each)
     - 29.821 (3.728 each)
     - 3.77 each at most
   * - The top's own cells, spares included
     - 8.903
     - 8.924
     -
   * - Logic, engines and the top's own cells
     - 38.755
     - 38.745
     - 39.2 at most
   * - Block (est.)
     - 121.336
     - 121.325
     - 122.5 at most

The top's 420 spare cells take 0.4 uW, their leakage, since their inputs are
tied. The SRAMs take 82.6 mW of the block's 121.3 mW, as in release 1.2.

SRAM power
----------

The block's power rests on the kit's SRAM views. They charge their clock
pin 1.345 pJ on every rising and every falling edge, whatever ``ce_in`` is,
0.013 pJ on each toggle of another input, and leak 128.9 uW at every size.
In release 1.1 every macro saw every edge of its clock, and 96% of the
views' 51.5 mW on the workload was charged on their clock pins, while a
bank macro is accessed on fewer than 1% of the cycles. Release 1.2 passes a
macro's clock only in the cycles in which it is accessed, in reset and in
scan shift (section 1.3). The views' power on the same workload is given
below in mW. Release 1.3 gives each view the same power as release 1.2 to
the microwatt (layout T30).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Macro
     - Count
     - Release 1.1, each
     - Releases 1.2 and 1.3, each
     - Releases 1.2 and 1.3, all
   * - ``fakeram7_256x256``
     - 12
     - 3.361
     - 0.148
     - 1.778
   * - ``fakeram7_64x256``
     - 2
     - 3.365
     - 0.334
     - 0.669
   * - ``fakeregfile_128x64``
     - 1
     - 4.434
     - 0.135
     - 0.135
   * - All views
     - 15
     -
     -
     - 2.581, against 51.495

Of the 2.581 mW, 1.933 mW is the views' leakage, and the quotient buffer's
macros, which are written and read for every quotient, take 0.40 mW on their
clock pins. The saving of release 1.2, from 51.5 mW to 2.6 mW, rests on those
views, in which an idle edge costs as much as an access. The idle clock power
of a real macro is a figure of its vendor, and where a real macro draws little
on an idle edge, the gates save less than the views show. The SRAM power and
the block's power are therefore estimates. The 80 mW that sign-off adds for
the macros does not depend on their activity and is the same in every release.

Scan and test
=============

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[36:0]`` and
``scan_out[36:0]``, all on the south edge. Each chain stays in one clock
domain and shifts on that domain's clock pin. Every flip-flop stage of a chain
inverts, since the kit's scan flip-flop has only an inverting output. Each
engine chain has one plain port register at each end, and a lockup latch
stands wherever a chain passes from one clock gate's branch to another. Port
registers and latches do not invert, and a latch adds no shift cycle. A chain
therefore returns the pattern shifted in when its count of scan flip-flops is
even, and its complement when that count is odd. Chains 1 and 3 of layout T30
are the exceptions. An inverter that repair placed between the last
flip-flop and ``scan_out[1]``, and another before ``scan_out[3]``, makes
chain 1 return the complement of an even count and chain 3 the pattern of
an odd count. The chains of layout T30 are given below, as the clock tree
stage stitched them and as they were traced through its final DEF. The
latches of the top's core chains are listed in the order of the bits.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 12 18 18

   * - Chains
     - Clock
     - Bits of ``scan_in`` and ``scan_out``
     - Length
     - Lockup latches
     - Output
   * - Top, fabric domain
     - fabric
     - 0
     - 430
     - 0
     - as shifted in
   * - Top, core domain
     - core
     - 1
     - 782
     - 6
     - complement
   * - Top, core domain
     - core
     - 2, 4, 5, 7, 8, 10, 11
     - 806
     - 28, 28, 27, 27, 27, 48, 79
     - as shifted in
   * - Top, core domain
     - core
     - 3
     - 807
     - 27
     - as shifted in
   * - Top, core domain
     - core
     - 6, 9, 12
     - 807
     - 27, 27, 47
     - complement
   * - Chain 0 of engine *k*
     - core
     - 13 + 3k
     - 525
     - 1
     - complement
   * - Chain 1 of engine *k*
     - core
     - 14 + 3k
     - 526
     - 1
     - as shifted in
   * - Chain 2 of engine *k*
     - core
     - 15 + 3k
     - 526
     - 3
     - as shifted in

The chains hold 10,082 scan flip-flops and 398 lockup latches at the top
(390 in release 1.2), and 1,571 scan flip-flops and 5 lockup latches in each
engine, as in release 1.2. In release 1.2 chain 3 returned the complement.
The reset synchronizers and the 48 engine chain port registers are plain
flip-flops. The spare cells add 45 scan flip-flops and 9 lockup latches at
the top and 9 and 3 in each engine, which stay off the chains (section 11).

The block is timed in the two modes below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks and ports
   * - ``func``
     - 0
     - 0
     - Functional periods, budgets of section 6
   * - ``shift``
     - 1
     - 1
     - Both clocks at 200 MHz, 2 ns on every port

``test_mode`` = 1 bypasses the reset synchronizers, so the tester drives the
internal resets directly from the reset pins. ``scan_en`` is also the test
enable of every clock gate. The scan shift simulation passed a pattern
through all 37 chains of the top and the 3 chains of the engine on layout
T23. On layout T30 the chains were traced through the final DEF, and the
simulation was not run on it.

Spare cells
===========

Both levels hold spare cells, so that a later functional fix can be made in
metal alone. They are about 1% of each level's placed cells, in clusters
that follow the data flow: nine in the top and three in each engine. Each
cluster stands at the centre of the cells of the unit that it serves, found
in the placed design. Every spare's name begins with ``spare_``. Its inputs
are tied low by tie cells of its own cluster and its outputs are left
without a net. The spare flip-flops have their clocks tied too, and are on
no scan chain and no branch of the clock tree.

Every cluster holds the same mix of small gates, scan flip-flops (SDFHx1),
one clock gate (ICGx2) and one lockup latch (DLLx1). The kit has no
multiplexer, so an AO22x1 with a spare inverter on its select forms one.
The top's clusters beside the SRAM controls and the port registers also
hold six hold delay cells (HB4xp67), and the engine's operand and result
clusters two each. A fix that uses a spare flip-flop that must load in
every cycle takes its clock from the ungated leaf net that its cluster
names, a net with no clock gate between it and the clock port, and so does
the CLK pin of the spare clock gate. A flop that may load only when one of
the unit's gates opens can take the gated branch that the cluster also
names, with that gate. The flop is stitched into the cluster's chain in the
order of its net's branch, with a lockup latch where the chain passes
between branches. The chain, shift and constraint checks of the
flow leave out exactly the free spare flip-flops and latches of the list
that each stage writes beside its layout (``build/LEVEL/STAGE.spares``),
and each stage stops where a free spare was removed, resized or connected,
or where the list names a gated net as ungated or without its label.

The base's lists ``flow/LEVEL/spares_used.txt`` stay empty, so that make
still rebuilds release 1.3. A metal-only change records each spare that it
uses in a list of its own, one name a line, which only its own stage reads
(``eco/mqb_spares_used.txt`` for the register port repair). That stage
marks each spare free or used in the spare list that it writes. A used
spare must have no open input and at least one input off the spare tie
cells, every output must drive a net, its clock pin must reach a clock
port, and a used flip-flop must stand on a chain. The chain, shift and
constraint checks take a used flip-flop as a register of the level, so it
must be stitched and clocked like any other. Free and used spares together
must still equal each cluster's mix, so a spare that is removed or swapped
rather than used stops the stage. Release 1.3 lists no used spare.

The tables below are generated by ``scripts/spare_table.py`` from the spare
lists of the layout of release 1.3, built at commit a0be99f through finish
at both levels, and written from its finished databases. A place is the
centre of the cluster's cells. The ungated leaf net is that of the clock
pin nearest the place on a leaf of the cluster's clock with no gate above
it, which can be a clock gate's own CLK pin. The chain is that of the
nearest of the unit's own registers, and the gated branch that of the
nearest of them behind a clock gate. The spine's cluster, which stands
among broadcast repeaters, takes the nearest register of any unit.

.. Generated by scripts/spare_table.py from build/mqb/finish.spares

The top's 420 spare cells stand in 9 clusters, as its finish stage lists them.
Every cluster holds the mix of 3 AO22x1, 2 AOI21x1, 2 AOI22x1, 4 BUFx2, 6
INVx2, 5 NAND2x1, 4 NOR2x1, 2 OAI21x1, 2 OAI22x1, 5 SDFHx1, 1 ICGx2, 1 DLLx1,
5 TIELOx1. The clusters, with their further cells, are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 8 18 8 20

   * - Cluster
     - Place (x, y um)
     - Cells
     - Clock
     - Ungated leaf net
     - Chain
     - Gated branch (gated only)
   * - ``spine``
     - 164.5, 129.3
     - 42: the mix
     - ``core_clk``
     - ``clknet_leaf_207_net4009``
     - ``scan_in[1]``
     - ``clknet_clone_2_u_fold_u_product_gate_u_gate`` behind ``clone_2_u_fold_u_product_gate_u_gate``
   * - ``fold``
     - 208.2, 47.2
     - 42: the mix
     - ``core_clk``
     - ``clknet_leaf_128_net4009``
     - ``scan_in[8]``
     - ``clknet_leaf_0_clone_107_u_fold_gen_store_2__u_entry_gate_u_gate_gclk`` behind ``clone_107_u_fold_gen_store_2__u_entry_gate_u_gate``
   * - ``sequencer``
     - 172.0, 80.7
     - 42: the mix
     - ``core_clk``
     - ``clknet_leaf_120_net4009``
     - ``scan_in[9]``
     - ``clknet_leaf_3_clone_102_u_seq_u_eval_gate_u_gate_gclk`` behind ``clone_102_u_seq_u_eval_gate_u_gate``
   * - ``coordinate``
     - 275.5, 129.8
     - 49: the mix, 6 HB4xp67, 1 TIELOx1
     - ``core_clk``
     - ``clknet_leaf_64_net4009``
     - ``scan_in[11]``
     - ``clknet_leaf_1_clone_107_u_coord_u_triple_gate_u_gate_gclk`` behind ``clone_107_u_coord_u_triple_gate_u_gate``
   * - ``quotients``
     - 294.1, 58.6
     - 49: the mix, 6 HB4xp67, 1 TIELOx1
     - ``core_clk``
     - ``clknet_leaf_166_net4009``
     - ``scan_in[11]``
     - ``clknet_clone_3_clone_101_u_quot_u_second_gate_u_gate`` behind ``clone_3_clone_101_u_quot_u_second_gate_u_gate``
   * - ``stream_ports``
     - 80.7, 88.5
     - 49: the mix, 6 HB4xp67, 1 TIELOx1
     - ``core_clk``
     - ``clknet_leaf_101_net4009``
     - ``scan_in[2]``
     - ``clknet_leaf_3_clone_109_u_wback_u_data_gate_u_gate_gclk`` behind ``clone_109_u_wback_u_data_gate_u_gate``
   * - ``register_port``
     - 174.4, 56.4
     - 49: the mix, 6 HB4xp67, 1 TIELOx1
     - ``fabric_clk``
     - ``clknet_leaf_1_net4011``
     - ``scan_in[0]``
     - none
   * - ``bank_a``
     - 143.2, 170.0
     - 49: the mix, 6 HB4xp67, 1 TIELOx1
     - ``core_clk``
     - ``clknet_leaf_113_net4009``
     - ``scan_in[1]``
     - none
   * - ``bank_b``
     - 153.4, 88.5
     - 49: the mix, 6 HB4xp67, 1 TIELOx1
     - ``core_clk``
     - ``clknet_leaf_27_net4009``
     - ``scan_in[1]``
     - none

.. Generated by scripts/spare_table.py from build/mqb_engine/finish.spares

The engine's 70 spare cells stand in 3 clusters, as its finish stage lists
them. Every cluster holds the mix of 2 AO22x1, 1 AOI21x1, 2 BUFx2, 3 INVx2, 3
NAND2x1, 2 NOR2x1, 1 OAI21x1, 3 SDFHx1, 1 ICGx2, 1 DLLx1, 3 TIELOx1. The
clusters, with their further cells, are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 8 18 8 20

   * - Cluster
     - Place (x, y um)
     - Cells
     - Clock
     - Ungated leaf net
     - Chain
     - Gated branch (gated only)
   * - ``operand``
     - 37.6, 19.4
     - 24: the mix, 2 HB4xp67
     - ``core_clk``
     - ``clknet_leaf_2_core_clk``
     - ``scan_in[1]``
     - ``clknet_leaf_5__01574_`` behind ``u_multiple_gate.u_gate``
   * - ``loop``
     - 37.2, 8.1
     - 22: the mix
     - ``core_clk``
     - ``clknet_leaf_2_core_clk``
     - ``scan_in[0]``
     - ``clknet_leaf_8__01573_`` behind ``u_loop_gate.u_gate``
   * - ``result``
     - 38.0, 8.0
     - 24: the mix, 2 HB4xp67
     - ``core_clk``
     - ``clknet_leaf_2_core_clk``
     - ``scan_in[1]``
     - ``clknet_leaf_4__01572_`` behind ``u_result_gate.u_gate``

Hand-off views
==============

The views below are written by ``make handoff`` into ``build/handoff`` from
the final layouts of both levels, at the engine count of 8. The timing views
and parasitics cover the slow corner (SS, 0.63 V, 100 C), the typical corner
and the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - View
     - Content
     - How it is made
   * - GDS
     - Layout of the top with the engines' layouts merged in
     - The top's final DEF streamed with the kit's cell layouts, and the
       engine's own final GDS merged into its eight instances. The kit's
       SRAM macros have no layout, so their cells are empty.
   * - LEF
     - Abstracts of the top and of the engine
     - Written from each level's final database, with the signal pins, the
       supply straps as pins (M9 at the top, M6 in the engine) and the
       obstructions of each layer
   * - Liberty
     - Timing models of the top at slow, typical and fast
     - Written from the top's final database and its parasitics, each corner
       in a session of its own with that corner alone loaded, so that no
       corner's clock-to-output leaks into another's, and from the
       functional constraints without their driving cell. The engine's own
       views, which the top's timing reads, are written the same way.
   * - Netlists
     - Final Verilog of the top and of the engine
     - Written from each level's final database, with scan ports kept and
       taps, fillers and decaps left out
   * - SPEF
     - Parasitics of each level for each corner
     - Extracted from each level's final layout for the slow, typical and
       fast corners. The kit has one set of extraction rules, so the three
       files carry the same nominal RC, which each file's header and the
       hand-off's notes state.
   * - SDC
     - Constraints of the top for ``func`` and ``shift`` at each corner
     - One standalone file for each mode and corner, which reads no other
       file: the port delays are numbers from the mean clock arrival at the
       top's own registers at that corner, and each exception keeps its
       reason
   * - Timing reports
     - Setup and hold of each mode at each corner, and each engine's worst
       loop path at the slow corner
     - Flat timing of both levels from their final netlists and parasitics
   * - Manifest
     - Every file of the hand-off with its checksum, and the commit it was
       built from
     - Written last by the same target

The target fails when any view cannot be written or checked. In
``make release`` from a clean checkout at commit f547624 (run R6) it wrote
the hand-off in 247 s from the release layout, layout T31. The 29 files that
its manifest lists are given below with their sizes, 733,583,412 bytes in all.
The manifest itself, which also gives each file's SHA-256, is written
beside them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File
     - Size (bytes)
   * - ``README.txt``
     - 4,544
   * - ``loop_report.txt``
     - 9,982
   * - ``mqb.gds``
     - 125,957,052
   * - ``mqb.lef``
     - 1,661,301
   * - ``mqb.v``
     - 6,361,314
   * - ``mqb_engine.lef``
     - 279,195
   * - ``mqb_engine.v``
     - 872,753
   * - ``mqb_engine_fast.spef``
     - 7,187,656
   * - ``mqb_engine_slow.spef``
     - 7,187,656
   * - ``mqb_engine_typical.spef``
     - 7,187,659
   * - ``mqb_fast.lib``
     - 2,412,880
   * - ``mqb_fast.spef``
     - 189,650,492
   * - ``mqb_func_fast.sdc``
     - 11,323
   * - ``mqb_func_slow.sdc``
     - 11,351
   * - ``mqb_func_typical.sdc``
     - 11,357
   * - ``mqb_shift_fast.sdc``
     - 10,101
   * - ``mqb_shift_slow.sdc``
     - 10,113
   * - ``mqb_shift_typical.sdc``
     - 10,116
   * - ``mqb_slow.lib``
     - 2,471,718
   * - ``mqb_slow.spef``
     - 189,650,492
   * - ``mqb_typical.lib``
     - 2,456,490
   * - ``mqb_typical.spef``
     - 189,650,495
   * - ``timing/mqb_func_fast.rpt``
     - 79,154
   * - ``timing/mqb_func_slow.rpt``
     - 79,026
   * - ``timing/mqb_func_typical.rpt``
     - 79,041
   * - ``timing/mqb_shift_fast.rpt``
     - 85,186
   * - ``timing/mqb_shift_slow.rpt``
     - 85,245
   * - ``timing/mqb_shift_typical.rpt``
     - 85,225
   * - ``timing/summary.txt``
     - 24,495

In ``func`` their flat timing gave a setup slack of +27.2 ps at SS, on the
table input, and a hold slack of +11.1 ps at FF, inside an engine, and every
engine's worst loop path at SS has +75.9 ps or more with no timing exception
on it (run R6, layout T31). The worst setup and hold slack of each mode and
corner in run R6, from the summary of the timing reports, is given below in
ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - +27.2
     - +17.3
   * - ``func``
     - typical
     - +99.1
     - +18.5
   * - ``func``
     - fast
     - +139.3
     - +11.1
   * - ``shift``
     - slow
     - +431.8
     - +17.3
   * - ``shift``
     - typical
     - +551.9
     - +18.5
   * - ``shift``
     - fast
     - +620.4
     - +11.1

Sign-off, which times the engines by their views with its own extraction,
gave +28.9 ps at SS, on the table input, and +15.9 ps at FF in the top's
recording run of layout T31, which release runs R5 and R6 repeat.

Estimates on the SRAM models
============================

The kit's SRAM macros (``fakeram7_256x256``, ``fakeram7_64x256`` and
``fakeregfile_128x64``) come with one typical Liberty view and an abstract LEF,
and no layout. The constraints use the typical view at every corner with 10%
on its delays. The figures below rest on these models and are estimates.

- Setup and hold at every SRAM pin, and of every path through an SRAM, at
  every corner, and thus the slacks of section 12 where such a path is the
  worst.
- The 178 hold delay cells at the SRAMs' write data pins and 17 at their
  other pins, of the top's 1,058 (layout T30, against 366, 13 and 1,711 on
  layout T23), whose number follows from the modelled hold times and from
  the macros' clock arrivals of section 1.3.
- The size of the SRAM clock gates, ``ICGx5_ASAP7_75t_L``, chosen to drive
  the views' clock pin of 25 fF within the tree's slew.
- The IR drop of section 9.2, which adds the SRAM powers of 6, 3 and 2 mW to
  those of the typical views, and the SRAM and block powers of sections 9.2
  and 9.3, 82.6 mW of the block's 121.3 mW on layout T30.
- DRC and LVS inside and between the SRAMs, which the GDS cannot show. The
  chip must merge the real SRAM layouts in place of the empty cells.

Open items
==========

The items below are open at release 1.4 (layout T31, release 1.3's layout
T30 with the register port repair in metal), each with its best figure.
Those that a check measures stand in ``signoff/pending`` with the same
figure. The items of the base layers are those of release 1.3, since a
metal-only change cannot reach them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Clock skew
     - The top's sign-off clock skew at SS is 91.4 ps against at most 70 ps
       (77.3 ps in release 1.2, 67.6 ps in release 1.1). Release 1.3 keeps
       release 1.2's tree, which holds the top's hold delay cells at 1,058
       and flat setup at +27.3 ps. Three other ways were built and missed
       (layouts T24 to T29): the SRAM gates left where the tree builder
       balanced them with the SRAM writers' branches delayed, which took
       653 to 682 hold delay cells at the write data and 2,333 to 2,696 in
       the top (at most 2,047), and the routed tree evened again, which left
       setup at +4.8 ps on the route stage's extraction. Not tried: delaying
       the early outlier leaves and taking the clock repeaters off the late
       branches.
   * - Arrival spread
     - Over all core clock sinks in flat timing, 88.6 ps at SS and 60.1 ps
       at FF, against no wider than 56.1 and 46.4 ps (70.4 and 61.7 ps in
       release 1.2). The top's registers alone spread 77.3 ps at SS (67.4 ps
       in release 1.2). A few branches set it: on the route stage's figures
       the earliest registers are the scan pipeline's, on a leaf of their
       own near the south edge, and the latest the write-back data
       registers, while the body of the registers lies much closer. The
       cause is that of the clock skew.
   * - SRAM clock pins before the earliest register
     - Four core macro pins at each corner come before the core clock's
       earliest register, by up to 11.3 ps at SS (the quotient buffer and
       bank A's macros 2 and 3) and 8.5 ps at FF (the quotient buffer and
       bank B's macros 0 and 1), and the coordinate store's write port 20.2
       and 15.4 ps before the fabric clock's earliest register (section
       1.3). The target of release 1.3 was none. The early pins keep the
       hold delay cells at the SRAM pins at 178 and 17, within release
       1.1's 560 and 57.
   * - Spare delay cells far from the write data
     - The spare delay cells stand at the centres of the SRAM control
       registers, up to 135 um from bank A's write data registers and 85 to
       105 um from the table input's port registers (Pyay-MQB Design Review,
       finding R13-9). A hold fix at those registers would need about
       200 um of wire, which the table input's +27.3 ps of setup at SS
       limits. It is left to the next base.
   * - Engine spares in one band
     - The engine's 70 spares lie between x 35.2 and 39.9 um of its
       74.3 um core, and its loop and result clusters overlap, so a fix at
       the outer bits is about 36 um from any spare (finding R13-10). It is
       left to the next base.
   * - Mutant survivors
     - The top's recording run of layout T31 leaves the survivors of release
       1.2's draw: 10, 23, 24, 25, 94 and 99 (98 in the draw of release 1.3,
       whose RTL has fewer expressions in the register port). Survivor 10 is
       equivalent at the interface and 99 equivalent. Survivors 23 and 94 change only
       power on the locked bench, and 24 and 25 load a register half a cycle
       early from data that is stable on every bench run. Each of the four
       now has a simulation check of the top (the clock check and the gate
       load check) and a planted fault that the check fails, but sign-off's
       mutants run without simulation-only checks, so the four stay listed.
       The engine's survivors 0 and 100 are proved equivalent at its ports
       (run FM1), and 99 is equivalent.
   * - Engine reset of one edge
     - The engine's post stage needs a reset of at least two edges: one
       edge in step 1 of a product could leave its subtract flag set, and
       the next product would add stale chunk carries. The top holds the
       engine's reset for at least 15 core cycles, so this cannot happen
       in the block (runs M1 and FM1).
   * - Hand-off SDC and SPEF
     - The hand-off's SDC and SPEF files are read by the project's flat
       timing alone. Sign-off times the committed SDC with its own
       extraction.
   * - DRC coverage
     - Sign-off's DRC of the top judges 179 of the die's 891 windows of
       10 um. The default draw and seeds 2 to 6 found no judged marker in
       445 distinct windows of release 1.0's layout. The other windows
       were not checked by it.
   * - Neighbour nets of the repair
     - The router re-laid the wires of five signal nets beside the register
       port repair, whose worst paths moved by 0.2 ps at most (run record
       of layout T31). A later change should expect the same.
   * - SRAM models
     - The figures of section 13 rest on the kit's typical-only SRAM views
       and the limits' SRAM powers, and are estimates.
