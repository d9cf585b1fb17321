PW2 Power of release 1.3 against release 1.2
============================================

The recording runs of layout T30 at both levels (commit a0be99f) give the
block 121.3 mW (est.) at TT on the bench's workload, the same as release
1.2's layout T23 (record PW1). The tables below were written by
``scripts/power_parts.py`` with the arguments of record PW0, T30's sign-off
folders and synthesized netlists in place of R2's and R3's in place of R1's
(``--labels R3 T30``); it ended with ``power_parts: PASS``. The SRAMs have
typical views alone and the limits add an estimate to each, so every SRAM
figure and the block's total are estimates, marked (est.).

1. Block
--------

The parts are given below in mW, each beside release 1.2's.

=============================  ========  =========  =======  =====  =======  =======
Part                           Internal  Switching  Leakage  Clock  Total    R3
=============================  ========  =========  =======  =====  =======  =======
SRAM views, 15 (est.)             0.628      0.020    1.933      -    2.581    2.581
SRAM estimates, ``macro_mw``          -          -        -      -   80.000   80.000
Engines, 8 own runs              19.338     10.408    0.074  4.222   29.821   29.852
Top's own cells                   4.288      4.497    0.138  3.856    8.924    8.903
Block (est.)                     24.254     14.925    2.146  8.079  121.325  121.336
=============================  ========  =========  =======  =====  =======  =======

The logic, the top's own cells and the eight engines, takes 38.745 mW
(38.755 mW in R3) against at most 39.2 mW, and each engine 3.728 mW
(3.732 mW) against at most 3.77 mW. The block's 121.325 mW is within its
122.5 mW.

2. The top's cells by class
---------------------------

The classes of ``scripts/cell_classes.py`` take the power below in mW. The
spare cells and their tie cells switch nothing, and their leakage rounds to
0.000 mW at TT at both levels.

===================================  ======  =====  ========  ======
Class                                 cells  total  total R3  change
===================================  ======  =====  ========  ======
Synthesized, as mapped or scan twin  17,755  1.401     1.234   0.167
Synthesized, resized by repair       10,066  1.803     1.993  -0.190
Port buffers                            938  0.196     0.187   0.009
Broadcast repeaters                   3,074  0.296     0.298  -0.002
Clock tree buffers                    1,274  3.132     3.152  -0.020
Cloned clock gates, enable buffers      399  0.592     0.570   0.021
Repair buffers                        6,077  1.387     1.362   0.025
Logic rebuilt by repair                 543  0.031     0.013   0.018
Hold delay cells                      1,058  0.057     0.064  -0.008
Scan lockup latches                     398  0.029     0.029  -0.000
Spare cells, with their tie cells       420  0.000     0.000   0.000
Placed logic                         42,004  8.924     8.903   0.021
===================================  ======  =====  ========  ======

The top was synthesized again, since the engine's views changed with its
spares, so its synthesized and resized cells moved between the two classes.
Each engine's classes changed by at most 0.007 mW. The script's tables of
the clock gates (400 gates and 62 enable buffers, 1.812 mW with the CLK pins
on their nets, 1.793 in R3), the ungated tree (2.907 mW, 2.918), the lockup
latches and the broadcast buffers are in its output, which this record does
not repeat.
