BR1 Planned repeaters on the engines' broadcast buses
=====================================================

In run R1 the operand bus ``op_a`` and the multiple buses ``mult_b`` and
``mult_b3`` were buffered by the repair inside timing-driven placement.
``scripts/cell_classes.py`` traced 5,151 repair buffers at finish to the
engines' pins of these buses (``op_a`` 1,971, ``mult_b3`` 1,591, ``mult_b``
1,589), up to 13 on the way to one bit. The buffers were mostly small cells
with slews of 110 to 140 ps at the slow corner, and the worst engine input
path, from ``u_coord.mult_b3[130]`` into ``u_loop.multiple_three``, met setup
by only 19.5 ps at SS on the finish stage's extraction, since the multiple
registers are clocked behind their clock gate about 190 ps after the
engines.

Plan
----

``flow/mqb/broadcast.tcl``, sourced by the place stage after the clock gates
and before placement for timing, finds every engine pin of the buses named
in ``broadcast_buses``. A bit's eight pins stand in four pairs, one pin on
each side of the spine at the same offset in each engine column. Each pair
gets one repeater between its two pins, and the four repeaters of a bit form
a chain along the spine from the end nearer the source (the east end for all
three buses), so that each drives its pair and the next repeater. Each
chain takes one of eight bands of the spine's height, so that the wires of
neighbouring bits spread over it. The repeaters are sized against
``broadcast_max_slew`` on the placement estimates, placed on free sites,
fixed, and set dont_touch with their output nets. The first repeater's input
net, which also reaches the triple adder or the quotient buffer, stays free.
``cell_classes.py`` counts the repeaters (``broadcast_*``) as their own
class.

Three earlier plans were tried on the same commit and dropped:

- One repeater at the centre of each half and a trunk midway: the wires ran
  back over each half and from the coordinate unit at the east end, and
  global routing failed in the spine (11,370 tracks over, 121 edges short).
- An entry, a relay and one repeater at the far half, each half's four pins
  on one net: global routing passed (48 tracks over), but after routing 86
  pins stood over the slew limit, at up to 425 ps. Nets that global routing
  put on M2 and M3 reached up to 3.6 times their estimated slew, and larger
  cells did not mend them.
- The same with the nets freed after the place stage: the clock tree stage's
  setup repair, which resizes and rebuffers across the design, then put
  1,007 buffers back on the chains.

With all chains in the middle of the spine, the path from ``scan_en`` to
the engines' scan enable missed setup by 86 ps after the clock tree, which
the bands mended.

Results
-------

The figures below compare run R1 with this layout, built by ``make mqb`` at
commit 047bc01 on the engine of R1. Timing is the flow's own
(``build/mqb/reports/STAGE/timing.rpt``, and at finish on its extraction),
and the engine inputs were timed on the finish SPEF with the engine's
Liberty view.

===============================================  ============  ============
Figure                                           R1            BR1
===============================================  ============  ============
Buffers ending at broadcast pins (trace)         5,151         3,093
Of them planned repeaters                        0             3,072
Buffers and inverters, sources to engine pins    5,954         3,914
Placed cells of the top, place                   38,978        37,329
Placed cells of the top, cts                     42,631        41,020
Placed cells of the top, finish                  50,651        48,483
Repair buffers, finish                           10,924        5,791
Hold delay cells, finish                         9,956         9,500
Cell area of the top, finish (um2)               7,349.3       7,421.1
SLVT share of the top, finish                    10.79%        3.19%
Setup WNS at SS, cts                             +0.8          +4.8
Setup WNS at SS, finish                          +11.0         +10.9
Hold WNS at FF, finish                           +15.2         +18.0
Setup into ``op_a`` pins, SS, finish             +54.4         +87.8
Setup into ``mult_b`` pins, SS, finish           +37.0         +75.4
Setup into ``mult_b3`` pins, SS, finish          +19.5         +74.2
Hold at the three buses' pins, FF, finish        +46.5         +89.3
Global route overflow, route stage               245, 5 short  38, 0 short
Slew, capacitance and fanout misses, finish      0             0
Router markers                                   0             0
===============================================  ============  ============

Every bit has exactly four planned repeaters. The trace also counts 21
repair buffers on ``mult_b`` source nets, ahead of the chains, which drive
no engine pin: the source nets also feed the triple adder in the
coordinate unit. On all three buses 78 repair buffers stand between the
sources and the chains (``mult_b`` 74, ``op_a`` 4). The buffers and
inverters on the source-to-engine paths include the 768 inverters that
synthesis puts behind the source registers, in both runs. The top's cell
area grows by 72 um2 (1%), since most repeaters are BUFx8 or BUFx12 cells.

Not checked
-----------

The sign-off command, the flat timing across the hierarchy and the
equivalence check were not run on this layout. The hold delay cells are
compared at one run each; most of them serve scan paths and the SRAMs'
write data, which this change does not touch. The engine was not rebuilt,
and its views are those of R1.
