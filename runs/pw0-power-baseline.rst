PW0 Power baseline of release 1.1
=================================

The block takes 171.9 mW (est.) at TT on the bench's workload in the
sign-off of release run R2 (commit c70e2c5, layout T19), against 168.8 mW
in release run R1 (commit 1360cdb). The workload runs 111.4 us, 133,738
core cycles in mode ``func``, and every one of the top's 172,708 cell pins
is annotated from it. This record splits that power by part and by cell
class, and splits the logic's rise from R1 by cause. No layout was built
and no sign-off was run for it: the figures are read from the sign-off
folders of the two release runs by ``scripts/power_parts.py``, whose tables
are quoted below::

   scripts/power_parts.py R2/signoff/mqb R2/signoff/mqb_engine \
       --synth R2/mqb/synth.v --engine-synth R2/mqb_engine/synth.v \
       --before R1/signoff/mqb R1/signoff/mqb_engine \
       --before-synth R1/mqb/synth.v --before-engine-synth R1/mqb_engine/synth.v \
       --labels R1 R2

R1 and R2 stand for the build folders of the two release runs. The R2
build that was read holds no engine netlist from synthesis, so R1's was
given for both, since both sign-off runs record the same SHA-256 for it
(``7adf6cef...``).

The SRAMs have typical Liberty views alone (0.7 V, 25 C) and the limits add
an estimate to each instance, so every SRAM figure and the block's total are
estimates (Pyay-MQB Integration Notes, section 12). They are marked (est.)
below.

1. Block
--------

Sign-off counts each SRAM with its view's power on the workload plus the
limits' ``[power] macro_mw``, and each engine copy with the power of the
engine's own sign-off run. The report's internal, switching and leakage
figures cover the top's cells and the SRAM views alone. The parts are given
below in mW.

=============================  ========  =========  =======  =====  ===========
Part                           Internal  Switching  Leakage  Clock  Total
=============================  ========  =========  =======  =====  ===========
SRAM views, 15 (est.)            49.527      0.035    1.933      -  51.495
SRAM estimates, ``macro_mw``          -          -        -      -  80.000
Engines, 8 own runs              20.703     10.402    0.085  4.242  31.190
Top's own cells                   4.470      4.654    0.119  4.232  9.243
Block (est.)                     74.700     15.090    2.137  8.474  171.928
=============================  ========  =========  =======  =====  ===========

Clock is the power of the clock network cells (tree buffers and clock gates)
of each run, and holds no SRAM pin. The logic, the top's own cells and the
eight engines, takes 40.43 mW (37.34 mW in R1). Of the top's clock tree
switching, 0.22 mW charges the SRAMs' clock pins at the views' 25 fF, which
is an estimate.

2. SRAMs
--------

The views give the per-edge energy on the clock pins alone: 1.345 pJ on
each rising and each falling edge of ``clk`` (``rclk`` and ``wclk`` in the
register file), with no condition on ``ce_in``, 0.013 pJ on each toggle of
the other inputs, and a leakage of 128.9 uW for every size. Sign-off's
instance table does not separate the pins, so the clock-pin power below is
derived as the energy times the clock pin's toggle rate on the workload
(2.401 G edges/s on the core clock, 0.800 G on the fabric clock), and the
other pins take the rest of the internal power. All figures are in mW and
are estimates.

===================================  ===========  ======  =========  =======  =====  ========  =====
Instance                             Clock pins   Other   Switching  Leakage  View   Estimate  Total
===================================  ===========  ======  =========  =======  =====  ========  =====
``u_bank.gen_a[0]`` (256x256)              3.229   0.001      0.005    0.129  3.364     6.000  9.364
``u_bank.gen_a[1]`` (256x256)              3.229   0.001      0.006    0.129  3.365     6.000  9.365
``u_bank.gen_a[2]`` (256x256)              3.229   0.001      0.002    0.129  3.361     6.000  9.361
``u_bank.gen_a[3]`` (256x256)              3.229   0.001      0.002    0.129  3.361     6.000  9.361
``u_bank.gen_a[4]`` (256x256)              3.229   0.001      0.001    0.129  3.360     6.000  9.360
``u_bank.gen_a[5]`` (256x256)              3.229   0.001      0.001    0.129  3.360     6.000  9.360
``u_bank.gen_a[6]`` (256x256)              3.229   0.001      0.001    0.129  3.360     6.000  9.360
``u_bank.gen_a[7]`` (256x256)              3.229   0.001      0.001    0.129  3.360     6.000  9.360
``u_bank.gen_b[0]`` (256x256)              3.229   0.001      0.004    0.129  3.363     6.000  9.363
``u_bank.gen_b[1]`` (256x256)              3.229   0.000      0.002    0.129  3.361     6.000  9.361
``u_bank.gen_b[2]`` (256x256)              3.229   0.000      0.001    0.129  3.359     6.000  9.359
``u_bank.gen_b[3]`` (256x256)              3.229   0.000      0.001    0.129  3.359     6.000  9.359
``u_quot.gen_q[0]`` (64x256)               3.229   0.002      0.006    0.129  3.366     3.000  6.366
``u_quot.gen_q[1]`` (64x256)               3.229   0.002      0.003    0.129  3.363     3.000  6.363
``u_coord_store`` (128x64)                 4.305   0.000      0.000    0.129  4.434     2.000  6.434
===================================  ===========  ======  =========  =======  =====  ========  =====

By kind, the SRAMs take the power below, 131.495 mW in all.

======================  =====  ============  ================  ==============  ==========
Kind                    Count  View each     Clock-pin share   Estimate each   Total
======================  =====  ============  ================  ==============  ==========
``fakeram7_256x256``       12  3.361 mW      96.1%             6.000 mW        112.332 mW
``fakeram7_64x256``         2  3.365 mW      96.0%             3.000 mW        12.729 mW
``fakeregfile_128x64``      1  4.434 mW      97.1%             2.000 mW        6.434 mW
======================  =====  ============  ================  ==============  ==========

3. Engines
----------

Sign-off counts each of the eight copies ``gen_engine[0].u_engine`` to
``gen_engine[7].u_engine`` with the engine's own run, so each takes the
same: 2.588 mW internal, 1.300 mW switching, 0.011 mW leakage, 3.899 mW in
all, of which 0.530 mW is clock power (3.759 mW in R1).

4. Top and engine by class
--------------------------

The classes are those of ``scripts/cell_classes.py`` on the final layouts.
The top's own cells in R2 are given below in mW, with R1's totals.

===================================  ======  ========  =========  =======  =====  =====  ======
Class                                 Cells  Internal  Switching  Leakage  Total  R1     Change
===================================  ======  ========  =========  =======  =====  =====  ======
Synthesized, as mapped or scan twin  17,036     0.914      0.396    0.024  1.335  2.019  -0.684
Synthesized, resized by repair        9,895     1.511      0.353    0.040  1.905  1.138  +0.766
Port buffers                            933     0.060      0.094    0.003  0.157  0.142  +0.016
Broadcast repeaters                   3,073     0.076      0.209    0.008  0.293  0.000  +0.293
Clock tree buffers                    1,271     1.162      2.393    0.003  3.558  2.159  +1.398
Cloned clock gates, enable buffers      390     0.531      0.049    0.021  0.600  0.008  +0.593
Repair buffers                        5,441     0.132      1.079    0.014  1.225  1.628  -0.402
Logic rebuilt by repair                 967     0.019      0.033    0.003  0.054  0.015  +0.039
Hold delay cells                      2,047     0.041      0.044    0.001  0.086  0.158  -0.072
Hold guard cells                          2     0.000      0.000    0.000  0.000  0.000   0.000
Scan lockup latches                     393     0.025      0.003    0.000  0.029  0.000  +0.029
Placed logic                         41,448     4.470      4.654    0.119  9.243  7.267  +1.976
===================================  ======  ========  =========  =======  =====  =====  ======

In the engine, the classes that changed are given below in mW.

===================================  =====  =====  =====  ======
Class                                Cells  R2     R1     Change
===================================  =====  =====  =====  ======
Synthesized, as mapped or scan twin  4,514  1.698  3.000  -1.302
Synthesized, resized by repair       1,528  1.524  0.052  +1.473
Hold delay cells                        49  0.000  0.029  -0.029
Scan lockup latches                      5  0.002  0.000  +0.002
Placed logic                         7,379  3.899  3.759  +0.140
===================================  =====  =====  =====  ======

5. The logic's rise by cause
----------------------------

The logic rose by 3.09 mW, 1.98 mW in the top and 0.14 mW in each engine.
The causes are given below with their figures. A clock pin's share is the
switching power that its Liberty capacitance adds to the net that drives it.

==============================================  =========  ===============================
Cause                                           R1 to R2   Parts
==============================================  =========  ===============================
Clock gate copies and the ungated tree (top)    +1.984 mW  gates +0.593, tree +1.391
Slower flop size, eight engines                 +1.367 mW  1,180 flops each, +0.145 uW each
Slower flop size, top                           +0.053 mW  5,670 flops, +0.009 uW each
Lockup latches, top and eight engines           +0.062 mW  own 0.049, clock pins 0.013
Planned broadcast repeaters                     -0.016 mW  +0.293 own, -0.309 replaced
Other classes, top                              -0.081 mW  repair -0.093, hold -0.072
Other classes, eight engines                    -0.275 mW  hold cells -0.232
Logic                                           +3.094 mW
==============================================  =========  ===============================

**Clock gate copies.** The top has 370 clock gates and 58 enable buffers (43
and 8 in R1): the 38 gates of synthesis, 245 copies made at placement and 87
made by the tree builder. Their own power rose from 0.087 to 0.680 mW, and
the ungated tree, which now reaches every copy, from 187 buffers and 1.817
mW to 245 buffers and 3.271 mW. Of the tree's rise, 0.956 mW charges the
gates' clock pins (0.154 to 1.110 mW), because 254 gates are
``ICGx8DC_ASAP7_75t_SL``, whose clock pin takes 6.39 fF against 2.27 fF for
``ICGx2_ASAP7_75t_L``. Synthesis gives every gate ``ICGx2_ASAP7_75t_L``, and
the layout after placement still has 283 of them. The cts stage, after the
tree was built, sized 254 up to ``ICGx8DC_ASAP7_75t_SL`` and 15 to
``ICGx2_ASAP7_75t_SL``. Its log does not tell whether the tree evening or
the setup repair behind it did so. The SLVT gates also count in the SLVT
share. Their loads are light: 3.5 to 23.4 fF (median 10.9 fF, wire from the
TT parasitics and the loads' pins) and 5.9 sinks on average. The Liberty,
at 20 ps of input slew, gives the energies and times below.

========================  =======  =======  =====================  =====================
Master                        CLK  Enabled  Delay at 5.5/11/23 fF   Slew at 5.5/11/23 fF
========================  =======  =======  =====================  =====================
``ICGx2_ASAP7_75t_L``     2.27 fF  1.76 fJ  22.0 / 31.3 / 51.1 ps  23.6 / 43.7 / 88.2 ps
``ICGx3_ASAP7_75t_L``     2.27 fF  2.00 fJ  21.2 / 27.6 / 40.9 ps  17.8 / 31.1 / 60.5 ps
``ICGx4_ASAP7_75t_L``     2.27 fF  2.23 fJ  21.3 / 26.4 / 36.6 ps  15.0 / 24.9 / 46.8 ps
``ICGx5_ASAP7_75t_L``     2.27 fF  2.47 fJ  22.2 / 26.5 / 35.0 ps  14.0 / 22.0 / 39.7 ps
``ICGx8DC_ASAP7_75t_L``   6.17 fF  5.16 fJ  14.9 / 17.6 / 22.9 ps   9.0 / 13.8 / 24.6 ps
``ICGx8DC_ASAP7_75t_SL``  6.39 fF  6.15 fJ  12.2 / 14.5 / 19.2 ps   8.3 / 12.6 / 22.1 ps
========================  =======  =======  =====================  =====================

Enabled is the energy of one enabled clock cycle at 11 fF, both rails. Each
gate given the least-energy master whose output slew stays at most 30 ps
(the tree's worst clock slew at TT in R2 is 30.1 ps) would save 0.924 mW:
0.332 mW of the gates' internal power (scaled by the energy ratio),
0.570 mW on their clock pins and 0.022 mW of leakage. That takes 63 gates
to ``ICGx2``, 54 to ``ICGx3``, 66 to ``ICGx4``, 51 to ``ICGx5``, the 20
heaviest to ``ICGx8DC`` in LVT, and the 15 SLVT ``ICGx2`` to LVT. Each
smaller gate adds 4 to 14 ps to its branch.

**Slower flop size.** The cts stage makes an ``SDFHx1`` whose output holds
by less than 20 ps an ``SDFHx3`` (record C2), 1,180 of each engine's 1,571
flops, and 5,670 top flops that were ``SDFHx1`` in R1. The same flop takes
0.145 uW more in the engine and 0.009 uW more in the top, where most flops
are gated. The Liberty gives the reason: at 1.44 fF the ``SDFHx3`` takes
2.16 fJ for each output toggle against 1.19 fJ, and 52 against 44 ps from
clock to output at TT. The swap saved each engine 998 hold delay cells,
whose power was 0.029 mW.

To see what the swap still buys on the routed engine, its final layout was
timed at FF with the R2 sign-off run's parasitics and constraints, the
1,180 flops were set back to ``SDFHx1`` in memory, and the hold slack at each
flop's output was read in both modes. Before the change the worst hold was
+10.46 ps, as sign-off reports. With every flop back, shift mode limits all
of them, the worst flop holds by +9.77 ps, the median by 17.2 ps against
22.4 ps, and 1,178 of the 1,180 hold by at least 10.46 ps, so the engine's
worst hold does not move. These flops take at most 4 fF (the swap's rule),
where ``SDFHx1`` is the faster size, so no setup path gets slower.

**Lockup latches.** The 393 ``DLLx1`` latches of the top (``scan_lockup*``)
take 0.029 mW and add 0.007 mW on their clock pins, and the five of each
engine 0.0032 mW. Most are clocked from gated branches (12 from the ungated
clock), and their D input follows the previous flop of the chain in
functional mode too.

**Planned broadcast repeaters.** The 3,073 repeaters take 0.293 mW: 0.286 mW
on ``op_a`` (0.076 internal, 0.208 switching, 0.002 leakage) and 0.007 mW,
almost all leakage, on ``mult_b`` and ``mult_b3``. The buffers on the same
buses in R1, 5,348 cells of repair, took 0.309 mW, so the buses take
0.016 mW less than in R1. Their activity is the design's own. The workload
computes 8,191 products in 13 levels. ``op_a`` changes once an element, so
each bit toggles about 4,096 times, and the repeaters toggle a median
4,094.5 times (at most 4,218). ``mult_b`` and ``mult_b3`` change once a
level, and their repeaters toggle a median 7 times (at most 13). Every count
is a whole number and no pin went unannotated, since the activity comes
from a simulation without cell delays. These are real toggles, with no
glitch and no default activity among them. The glitch power that such a
simulation leaves out is not in these figures.

6. Budgets and recovery
-----------------------

The budgets below are what each cause may keep against R1 once the
recovery in its row is taken, in mW. The recoveries are proposals whose
savings are expected, not yet built.

==========================  ======  ========  ======  ===============================================
Cause                       Rise    Recovery  Budget  Recovery at no cost
==========================  ======  ========  ======  ===============================================
Gate copies and tree        +1.984  -0.924    +1.060  Each gate at the least-energy master that keeps
                                                      its slew within 30 ps, set before the tree is
                                                      evened and kept from the later sizing
Slower flops, engines       +1.367  -1.365    +0.002  Return each swapped flop to ``SDFHx1`` where the
                                                      routed hold at FF stays at the level's worst
                                                      (1,178 of 1,180 in each engine)
Slower flops, top           +0.053  0.000     +0.053  None proposed, 0.009 uW a flop
Lockup latches              +0.062  up to     +0.062  A latch only at a crossing whose shift hold
                                    -0.062            fails without one
Broadcast repeaters         -0.016  0.000     -0.016  None: ``op_a``'s toggles are its data
Other classes               -0.356  0.000     -0.356
Logic                       +3.094  -2.289    +0.805
==========================  ======  ========  ======  ===============================================

With both recoveries the block would take about 169.6 mW (est.), 0.8 mW
above R1. The rest is the ungated tree's reach to the gate copies (wire and
buffer power), which bought the fall in clock skew from 110.6 to 67.6 ps
and most of the fall in hold delay cells. No change found here recovers it
at no cost.

The gates' sizes must be set before the tree is evened and kept from later
sizing, as the slower flops are, since each smaller gate adds 4 to 14 ps to
its branch. A layout run must confirm setup, the skew, the port skew and the
registers' mean clock arrival, which may move later by as much.
The flops can return to ``SDFHx1`` after routing, or by a rule on the
routed hold slack, and the same run must confirm the hold cell count.

7. Checks
---------

``scripts/power_parts.py`` fails where a file, a figure or an instance is
missing, where a line does not parse, where the power table and the layout
differ, and where the parts do not add up to sign-off's figures within
0.01 mW. On R2 it ended with ``power_parts: PASS``: the block's parts add
up to 171.928 mW, and the instance table's internal, switching and leakage
sums equal the report's. On a copy of R2's top folder (``cut``) whose
instance table was cut within a line it failed as it must::

   FAIL cut/power/instances.tsv:57188: unparsed line: FILLER_474_277	DECAPx
   power_parts: FAIL

Cut after a whole line, it failed on the 86,412 instances that the layout
holds and the table does not. With ``clock_power_mw`` taken out of a copy of
the report it failed with ``figure clock_power_mw is missing``, and with no
engine folder with ``.../report.json is missing``.

8. Not checked
--------------

No layout was built with the proposals, so their savings, and their effect
on timing, skew, hold cells and scan, are expected. The flops' hold was
checked on the routed engine alone, not at the top, not across the engine's
ports in flat timing, and not with a re-route. The crossings that need a
lockup latch were not traced. The SRAM views' clock energy, leakage and
pin capacitances, and the limits' ``macro_mw``, are estimates.
