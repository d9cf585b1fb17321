==========================
Pyay-MQB Integration Notes
==========================

.. sectnum::

Pyay-MQB sits beside one MSM cluster. It reads multilinear tables from an
HBM3 channel, writes folded tables back to it, sends quotient coefficients to
the MSM cluster and is controlled by the fabric over AHB-Lite. These notes
give what the chip must provide to the block and what it can expect from it.
Ports, registers and reset behaviour are specified in the Pyay-MQB Interface.
Clocks, timing budgets and the floorplan are in the Pyay-MQB Specification.

Clocks
======

``core_clk`` must be the clock of the HBM3 channel that serves the block, the
same clock as the channel's stream ports, since the block has no rate
converter. ``fabric_clk`` is the fabric's AHB clock. The two clocks need no
phase or frequency relation. Their periods and uncertainties are given in the
Specification, section 8.1. In shift mode both pins carry the scan clock.

Both clocks must run while a reset is applied, because the reset
synchronizers and the minimum reset lengths count clock edges.

The block's clock insertion delay is given in its Liberty views. The chip's
tree must balance the block's clock pins against the registers of the HBM
controller, the MSM cluster and the fabric that face its ports, because the
port budgets count from the mean clock arrival at the block's registers.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. They can
be asserted and released in any order, alone or together, at any phase of
either clock. Their minimum lengths are given in the Interface, section 6.6,
and what each does in sections 6.2 to 6.4.

A core reset cuts the three streams without TLAST. The HBM controller's
stream ports and the MSM cluster's quotient input should therefore be reset
with the core, or be able to drop a partial level. A running job then ends
with ERR_RESET.

A fabric reset leaves a running job going. Its end is lost if it falls within
the fabric reset or in the few cycles after it (Interface, section 6.3), so
the fabric side should not be reset alone while a job runs. After a fabric
reset, software waits for STATUS.BUSY to read 0 before it writes CTRL, CONFIG
or COORD.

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
first part of a stall (Specification, section 4.2), and then the block stops
issuing and stalls the table stream. The MSM cluster must not make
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
job.

Interrupt
=========

``irq`` is an active-high level on the fabric clock, driven from a
flip-flop. It is high while DONE and IRQ_ENABLE are both set, and falls when
DONE is cleared by a write of 1 or by the next START, or when IRQ_ENABLE is
cleared. It should be taken as a level interrupt, and synchronized if the
interrupt controller runs on another clock.

Scan
====

The scan ports are ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.
The chains, their clock domains and their bits on the scan ports are listed
in the Specification, section 10.1. Each chain stays in one clock domain and
shifts on that domain's clock pin. Every stage of a chain inverts, so a chain
returns the pattern shifted in or its complement according to whether its
length is even or odd. Each engine chain has one plain port register at each
end, which does not invert, so it is two stages longer than the engine's own
chain. The chain lengths come with the hand-off views.

The block is timed in two modes, given in the Specification, section 10.2.
In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are
1 and both clocks run at the shift rate. ``test_mode`` = 1 bypasses the reset
synchronizers, so the tester drives the internal resets directly from the
reset pins. The scan ports' shift budgets are in the Specification, section
12.1.

Hand-off views
==============

The block is handed over at the engine count fixed after synthesis, with the
views below. The timing views and parasitics cover the slow corner (SS,
0.63 V, 100 C), the typical corner and the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the block, engines included, with the kit's SRAM macros
   * - LEF
     - Abstract of the block, with its pins on the edges given in the
       Specification, section 13.2, and its supply mesh on M8 and M9
   * - Liberty
     - Timing model of the block for each corner
   * - Netlist
     - Final Verilog netlist of the top and the engine, with scan
   * - SPEF
     - Parasitics of the final layout for each corner, for the top and the
       engine
   * - SDC
     - Constraints of the block for each mode, ``func`` and ``shift``
   * - Timing reports
     - Setup and hold for each corner and mode, and the worst loop path of
       each engine at the slow corner

Figures that rest on the kit's abstract SRAM models are estimates.
