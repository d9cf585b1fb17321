PW3 Power of release 1.4 against release 1.3
============================================

Release run R5 (commit 0244342, layout T31) gives the block 121.327 mW
(est.) at TT on the bench's workload, against 121.325 mW in release 1.3's
layout T30 (record PW2). The tables below were written by
``scripts/power_parts.py`` on R5's sign-off folders of the repaired top and
of the engine, with release 1.3's synthesized netlist of the top, from
which the repaired layout's cells come (the repaired RTL's own netlist
names its cells anew), and the engine's (``--labels R4 R5``); it ended with
``power_parts: PASS``. R4's sign-off folders were not kept, so no column of
release 1.3 is printed beside them, and PW2's figures are quoted instead.
The SRAMs have typical views alone and the limits add an estimate to each,
so every SRAM figure and the block's total are estimates, marked (est.).

The parts are given below in mW, with PW2's total beside each.

=============================  ========  =========  =======  =====  =======  =======
Part                           Internal  Switching  Leakage  Clock  Total    R4
=============================  ========  =========  =======  =====  =======  =======
SRAM views, 15 (est.)             0.628      0.020    1.933      -    2.581    2.581
SRAM estimates, ``macro_mw``          -          -        -      -   80.000   80.000
Engines, 8 own runs              19.338     10.408    0.074  4.222   29.821   29.821
Top's own cells                   4.289      4.498    0.138  3.857    8.926    8.924
Block (est.)                     24.255     14.927    2.146  8.080  121.327  121.325
=============================  ========  =========  =======  =====  =======  =======

The logic, the top's own cells and the eight engines, takes 38.747 mW
(38.745 mW in R4) against at most 39.2 mW, and each engine 3.728 mW, the
same engine as release 1.3's. The eleven spares that the repair uses sit
in the class of spare cells, whose 420 cells with their tie cells take
0.001 mW; the rest of the top's classes are release 1.3's.
