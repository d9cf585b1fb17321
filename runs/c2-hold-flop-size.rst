C2 The slower flop size for hold
================================

After the clock tree of run C1 the top's arrival spread had halved, but its
hold delay cells at scan inputs had not moved (6,197 against 6,187 in R1).
Each scan link of layout A was traced from its scan input back through its
delay cells to the flop that drives it, and sorted by how the two flops
share the clock tree:

==============================  ======  ================
Link                            Links   Hold delay cells
==============================  ======  ================
Both flops on one leaf buffer    6,225             3,532
Leaves under one parent          2,547             1,392
Leaves under one clock gate        312               101
Branches of two clock gates        769             1,162
==============================  ======  ================

More than half of the cells sat between two flops on one leaf, where the
clock reaches both within 0.4 ps. Such a link held by 16 to 26 ps at the
fast corner on the extracted wires, under the routed hold margin of 18 ps.
One example, ``u_ahb.size_q[2]`` to ``u_ahb.address_q[4]``::

   30.2  u_ahb.size_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   clock to output
    8.0  clock uncertainty
    5.2  library hold time
   16.9  slack without the delay cell, against a margin of 18

The slack is the flop's clock-to-output less the uncertainty and the hold
time, so no order of the chain can raise it. The kit's SDFHx3 has the same
function and pins, and takes 6.5 ps longer than SDFHx1 from clock to output
at 1.44 fF at FF (39.1 against 32.6 ps at 20 ps of input slew).

Fix
---

After the tree, the cts stage gives every SDFHx1 whose output holds by less
than ``hold_launch_below`` (20 ps) and whose setup slack is at least
``hold_launch_setup`` (60 ps at the top, 90 ps in the engine, whose loop
must keep 60 ps) the size SDFHx3, and keeps it from later sizing (commits
57be842 and 1aa21d3). Since run EB1 a flop changes only where its loads'
pins take at most 4 fF, because above about 6 fF SDFHx3 is the faster of
the two (review finding C-4).

Figures
-------

Counts are ``scripts/cell_classes.py`` at finish, slacks the flow's finish
report (setup at SS, hold at FF), in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout A (C1)
     - Layout C (C2)
     - Engine, C2
   * - Flops changed
     - 0
     - 6,939
     - 1,394
   * - Hold delay cells
     - 9,125
     - 4,004
     - 975 (1,047 in R1)
   * - Hold delay cells at scan inputs
     - 6,197
     - 1,716
     - 119 (250 in R1)
   * - Placed cells
     - 50,534
     - 45,038
     - 8,296 (8,369 in R1)
   * - Setup at SS, flow
     - +6.4
     - +9.6
     - +56.9
   * - Hold at FF, flow
     - +18.0
     - +18.0
     - +11.4

Each changed flop is 0.029 um2 larger. The cell area and power of layout C
were not read; the area and the block's power at TT of the final layout are
in run R2.
