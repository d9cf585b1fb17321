T24 to T30 The core clock tree at its cause
===========================================

Release 1.2 (layout T23) left the core clock's arrival spread over all sinks
at 70.4 ps at SS and 61.7 ps at FF in flat timing, against 56.1 and 46.4 ps
in release 1.1, and the top's sign-off skew at 77.3 ps against at most 70.
These layouts looked for the cause and tried three ways of fixing it. T24 to
T28 were built on release 1.2's synthesized netlist from commit 0cff23c with
the changes that ``t24-tree-attempts.patch`` holds at T27's settings, and T29
and T30 on the netlist of release 1.3 (commit a0be99f), whose
engine views carry the spare cells. None of T24 to T29 is the release layout.

Figures below are the top's own registers and SRAM clock pins at SS on the
route stage's extraction, with the engines as views (``spread`` is the
latest register less the earliest). They read 2 to 4 ps wider than flat
timing's ``top_registers`` rows. Hold delay cells are counted by the endpoint
that each chain of them drives.

Cause in layout T23
-------------------

Two changes of release 1.2 reached the whole core tree:

- The SRAM gates are kept cells, and the place stage gives every input that
  reaches a kept cell a buffer of its own. The core and fabric clock ports
  then took a BUFx12f, and the tree was built behind it, 15 ps later at
  every sink (the mean shift that the integration notes of release 1.2
  state as an interface change).
- The cts stage moved each SRAM gate up to two tree levels. A gate then
  hung from a level-3 or level-4 buffer over a long wire to its place
  beside the macro, and every register below that buffer came later.
  In T23 the latest registers (``u_wback.wback_tdata``, 457.4 ps) sat below
  ``clkbuf_4_5__f``, which also drove the gate of bank B's third macro 86 um
  away (Manhattan), and
  the earliest SRAM pin (379.2 ps) stood 7 ps before the earliest register.

On the same netlist and placement, with the gates left where the tree
builder balanced them and no buffer on the clock ports (T24), the
registers' spread at the tree stage came back from 73.8 ps to 56.6 ps on the
placement's estimate, against 55.1 ps in release 1.1.

Attempts
--------

The table lists each layout's tree, its routed setup and the figures that
decide it. Release 1.1 (R2) and 1.2 (T23) are given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 10 10 10 10 10

   * - Layout
     - Tree
     - Setup, route, ps
     - Spread, ps
     - SRAM pins, ps
     - Hold cells
     - SRAM write data
     - Table input
   * - R2
     - release 1.1, macro pins on the register tree, no SRAM gates
     -
     - 57.7
     - 384.6 to 428.5
     - 2,049
     - 552
     - 562
   * - T23
     - release 1.2, gates moved up to two levels, 10 ps before the earliest
       driving register, clock port buffered
     - +12.6
     - 71.2
     - 379.2 to 444.8
     - 1,713
     - 359
     - 401
   * - T24
     - no move, no clock port buffer; the gated or leaf branches of every
       register that drives an SRAM delayed to 10 ps after its macro pin,
       within the latest register
     - +1.0
     - 70.1 (61.6 without the delayed branches)
     - 413.3 to 459.8
     - 2,696
     - 664
     - 868
   * - T25
     - as T24, only the gated branches of bank B's and the quotient
       buffer's writers, 8 ps inside the latest register
     - +10.4
     - 69.5
     - 410.9 to 457.7
     - 2,504
     - 682
     - 785
   * - T26
     - as T25, the routed tree evened again against 30 ps of skew
     - +4.8
     - 57.9
     - 456.8 to 493.7
     - 2,493
     - 673
     - 788
   * - T27
     - as T26, routed hold margin 12 ps in place of 18
     - +4.8
     - 57.9
     - 456.8 to 493.7
     - 2,333
     - 653
     - 766
   * - T28
     - release 1.2's tree, routed evening, setup margins 10 and 25 ps
     - +4.8
     - 83.7
     - 352.5 to 425.5
     - 2,580
     - 437
     - 732
   * - T29
     - release 1.3's netlist, the tree of T26
     - +18.2
     - 83.5
     - 355.5 to 399.8
     - 1,988
     - 347
     - 706
   * - T30
     - release 1.3's netlist, release 1.2's tree
     - +25.6
     - 84.9
     - 352.1 to 407.3
     - 1,060
     - 168
     - 476

Without the moves, each macro pin is balanced through its own gate and comes
10 to 25 ps after the registers that drive it. Bank B's first two macros
stood within 11 ps of the clock's latest registers, so no delay of their writers' gated
branches could bring the writers after the pins without widening the
spread, and the write data took 653 to 682 hold delay cells, over release
1.1's 560. The whole top took 2,333 to 2,696 hold delay cells, over the 2,047
that the top may hold, most of them at the table input, whose registers
stood 37 ps after the port budget's reference register at FF in T24. The
routed evening (T26) narrowed the spread to 57.9 ps, but it moved every sink
44 ps later and left setup at +4.8 ps on the route stage's extraction.

On release 1.3's netlist the same tree (T29) spread 83.5 ps. The earliest
registers were the scan pipeline's (``scan_pipe_in_q``, 338.1 ps), on a leaf
of their own near the south edge, and the latest the bank B read data registers
behind a clock repeater that repair had put between a copied gate and its
leaves (421.6 ps). Release 1.2's tree on that netlist (T30) spread 84.9 ps,
between the same scan pipeline leaf (364.8 ps) and the write-back data
registers (449.7 ps). The body of the registers lay within 53 to 64 ps (1st
to 99th percentile) in both, so the spread is set by a few branches whose
place in the tree follows the netlist and placement.

Decision
--------

Release 1.3 keeps release 1.2's tree (T30), which holds the top's hold delay
cells at 1,060 and flat setup at +27.3 ps at SS. The skew, the arrival
spread and the SRAM pins that lead the registers stay in
``signoff/pending`` with T30's figures. Three methods missed them: moving
the gates (T23), delaying the writers' branches without moves (T24 to T27,
T29), and evening the routed tree (T26 to T28). Not tried: delaying the
early outlier leaves (the scan pipeline's) and taking the clock repeaters
off the late branches, which would narrow the spread without touching the
SRAM pins.
