PW1 Power of release 1.2 against release 1.1
============================================

The recording runs of layout T23 at both levels (commit 33da1ab, run in the
build of commit 52c479b) give the block 121.3 mW (est.) at TT on the bench's
workload, against 171.9 mW in release run R2 (record PW0). The tables below
were written by ``scripts/power_parts.py`` with the arguments of record PW0
and the two recording runs' sign-off folders in place of R2's; it ended with
``power_parts: PASS``. The SRAMs have typical views alone and the limits add
an estimate to each, so every SRAM figure and the block's total are
estimates, marked (est.).

1. Block
--------

The parts are given below in mW, each beside release 1.1's.

=============================  ========  =========  =======  =====  =======  =======
Part                           Internal  Switching  Leakage  Clock  Total    R2
=============================  ========  =========  =======  =====  =======  =======
SRAM views, 15 (est.)             0.628      0.020    1.933      -    2.581   51.495
SRAM estimates, ``macro_mw``          -          -        -      -   80.000   80.000
Engines, 8 own runs              19.313     10.465    0.074  4.267   29.852   31.190
Top's own cells                   4.273      4.476    0.153  3.840    8.903    9.243
Block (est.)                     24.214     14.961    2.161  8.106  121.336  171.928
=============================  ========  =========  =======  =====  =======  =======

The logic, the top's own cells and the eight engines, takes 38.76 mW
(40.43 mW in R2), and each engine 3.732 mW (3.899 mW).

2. SRAMs
--------

Each macro now sees a clock edge only in a cycle that reads or writes it, in
reset and in scan shift. The clock-pin power is derived from the views'
1.345 pJ per edge and the edges that reach each pin on the workload, as in
record PW0. By kind the SRAMs take the power below, 82.581 mW in all, of
which 80 mW is the limits' estimate and 1.933 mW the views' leakage.

======================  =====  =============  ===============  =========  =========
Kind                    Count  View each, mW  Clock-pin share  Total, mW  R2, mW
======================  =====  =============  ===============  =========  =========
``fakeram7_256x256``       12          0.148            11.9%     73.778    112.332
``fakeram7_64x256``         2          0.334            59.5%      6.669     12.729
``fakeregfile_128x64``      1          0.135             4.0%      2.135      6.434
======================  =====  =============  ===============  =========  =========

The quotient buffer's macros take 0.199 mW each on their clock pins, since
each is written or read for every quotient. A bank macro takes 0.014 to
0.034 mW. This saving rests on the kit's views, whose clock pin charges the
same energy on every edge whatever ``ce_in`` is: a real macro's idle clock
power is its vendor's figure.

3. The logic by cause
---------------------

Record PW0 split the logic's rise from release 1.0 to 1.1 (+3.09 mW) by
cause. Each cause, its figure against R1 in PW0 and in T23, its budget for
release 1.2 and what was tried are given below in mW. The gate copies'
figure in T23 is PW0's less the ungated tree's fall from R2 (0.35 mW).

==============================  ======  ======  =====================================================  =======
Cause                           PW0     Budget  Tried                                                  T23
==============================  ======  ======  =====================================================  =======
Slower flops in the engines     +1.37   0       The engine keeps the faster size (flow/mqb_engine)     0
Gate copies, ungated tree       +1.98   +1.98   Gates sized down after the tree (T20), left out        +1.6
Lockup latches                  +0.06   +0.06   None                                                   +0.06
Broadcast repeaters             -0.02   0       None                                                   -0.02
Slower flops at the top         +0.05   +0.05   None                                                   +0.005
==============================  ======  ======  =====================================================  =======

- Slower flops in the engines. With no flop made SDFHx3, each engine takes
  3.732 mW against 3.899 mW, 1.34 mW over the eight. Its setup at SS rose
  from +45.4 to +52.3 ps and its hold at FF from +10.5 to +11.0 ps, with
  10 hold delay cells against 49 and 122 port buffers made delay cells
  against 67. The engine's sign-off of T23 passed.
- Gate copies and the ungated tree. Sizing the 262 gates that allow it down
  to the smallest LVT size within 30 ps of output slew would save 0.87 mW
  by the Liberty's figures. Built, it widened the core tree's skew estimate
  from 83.3 to 90.9 ps, and to 118.0 ps with the tree built again around the
  new sizes (record T20), against a skew that is already over its target.
  It was left out. The ungated tree fell from 3.27 to 2.92 mW on its own.
- Lockup latches. The 390 latches of the top take 0.036 mW with their
  clock pins' share of the tree, and the engines' 40 take 0.024 mW. A latch only where a crossing's shift hold needs one
  would save at most that, and was not tried.
- Broadcast repeaters. Their toggles are real: ``op_a`` changes once an
  element (a median of 4,094.5 toggles a bit on the workload), and
  ``mult_b`` and ``mult_b3`` at most 13 times. They take 0.30 mW, about
  what R1's repair buffers on the same buses took, and were left as they
  are.
- Slower flops at the top. The 1,497 flops of the top made SDFHx3 take
  0.005 mW more than SDFHx1 would; they hold the scan inputs' hold cells
  to 165 and were left as they are.

4. What was not run
-------------------

No power figure here comes from a run with cell delays, so glitch power is
left out, as sign-off notes. The gate sizes' saving is the Liberty's figure,
not a sign-off run. The figures of each engine copy are the engine's own
run, not the copies' activity at the top.
