Placed cells by class, layout T12
=================================

The layout of run T12 (commit ccf550f) holds 112,636 placed cells over all
levels: 45,660 in the top and 8,372 in each of its eight engines. Its
synthesized netlists hold 28,397 and 6,053. The tables below give, for each
level, the cells of each class at every stage from synthesis to the final
layout. They were written by ``scripts/cell_classes.py`` from the build of
run T12 (each level's ``synth.v`` and its floorplan, place, cts, route and
finish DEFs), with these command lines::

   python3 scripts/cell_classes.py --level mqb_engine --format rst
   python3 scripts/cell_classes.py --level mqb --format rst

Placed cells are counted as the project's area script counts them: every
component except taps, end caps, fillers, decaps, SRAM macros and engine
copies. The totals at finish equal the area script's on the same layout, and
those at place and cts equal the flow's own cell reports less the 23 blocks.
Every component lands in exactly one class, and Other holds none at any
stage.

Classes
-------

Each class is recognized by the instance names and masters that the flow
gives, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Class
     - Instances
     - Step that adds or changes them
   * - Synthesized, as mapped or scan twin
     - Names of the synthesized netlist, with their master or its scan twin
       (``SDFHxN`` for ``DFFHQNxN``)
     - Synthesis, and the scan swap of the floorplan stage
   * - Synthesized, resized by repair
     - The same names with another size or Vt
     - Slew, setup and hold repair of the place, cts and route stages
   * - Port buffers
     - ``input*``, ``output*``, and ``input_PORT`` on inputs that reach a
       kept cell
     - Port buffering in the place stage, and the top's ``port_buffer``
   * - Clock tree buffers
     - ``clkbuf*``, and ``wire*`` that drive a clock net
     - Clock tree build and clock net repair in the cts stage
   * - Cloned clock gates, enable buffers
     - ``clone*`` of ICG masters, ``clkgate_enable*``
     - The tree builder's copies of the top's clock gates
       (``clock_gates_free``)
   * - Repair buffers
     - ``rebuffer*``, ``load_slew*``, and ``wire*`` on data nets
     - The repair inside timing-driven placement, slew, load and fanout
       repair, and setup repair
   * - Logic rebuilt by repair
     - ``remap*``
     - Setup repair, which rebuilds cones of logic and removes synthesized
       cells
   * - Hold delay cells
     - ``hold*``
     - Hold repair in the cts and route stages, with ``delay_cells`` freed
   * - Hold guard cells
     - ``hold_guard*``
     - The top's ``hold_guard_cells``, before the reset synchronizers'
       first stages
   * - Scan lockup latches
     - ``scan_lockup*`` of ``DLL*`` masters
     - The chain order of the cts stage (``scan_lockup_cell``), added after
       layout T12, so its tables below hold none

Engine
------

The engine's cells by class are given below.

===================================  =====  =========  =====  =====  =====  ======
Placed logic                         synth  floorplan  place    cts  route  finish
===================================  =====  =========  =====  =====  =====  ======
Synthesized, as mapped or scan twin  6,053      6,053  5,650  5,692  5,692   5,692
Synthesized, resized by repair           0          0    369    323    323     323
Port buffers                             0          0  1,037  1,037  1,037   1,037
Clock tree buffers                       0          0      0     63     63      63
Cloned clock gates, enable buffers       0          0      0      0      0       0
Repair buffers                           0          0    159    159    159     159
Logic rebuilt by repair                  0          0     19     22     22      22
Hold delay cells                         0          0      0    938  1,076   1,076
Hold guard cells                         0          0      0      0      0       0
Other                                    0          0      0      0      0       0
Placed cells                         6,053      6,053  7,234  8,234  8,372   8,372
Synthesized cells removed                0          0     34     38     38      38
===================================  =====  =========  =====  =====  =====  ======

=================  =====  =========  =====  ===  =====  ======
No placed logic    synth  floorplan  place  cts  route  finish
=================  =====  =========  =====  ===  =====  ======
Taps and end caps      0        266    266  266    266     266
Fillers                0          0      0    0      0   4,621
Decaps                 0          0      0    0      0   3,346
SRAM macros            0          0      0    0      0       0
Engine copies          0          0      0    0      0       0
=================  =====  =========  =====  ===  =====  ======

From synthesis to the final layout the engine grows by 2,319 cells (38%).
The largest class of growth is the hold delay cells, 1,076, and hold repair
also turned 443 of the 1,037 port buffers into delay cells, so 1,519 of the
8,372 placed cells (18%) are there for hold. The main cause is the 770
broadcast inputs (``op_a``, ``mult_b``, ``mult_b3``, ``op_valid`` and
``mult_load``). Each may change at the mean clock arrival (its minimum input
delay is 0), each goes straight to a flip-flop, and at the fast corner each
needs about 25 ps of hold that no logic gives it. The port buffers come second, one on each of the 1,037 signal pins.
The generator traces every added cell at finish to the pins that it serves
(under the kind of most of them) and to the pin that drives it::

   Port buffers at finish, 1037: by sink u_loop D 512, logic 260, port res_data 256, scan input 3, port scan_out 3, scan enable 1, port res_valid 1, port op_ready 1
   Port buffers at finish, 1037: by source logic 258, port mult_b3 256, port mult_b 256, port op_a 256, port scan_in 3, u_loop QN 3, port mult_load 1, port op_valid 1
   Repair buffers at finish, 159: by sink logic 89, scan enable 70
   Repair buffers at finish, 159: by source port scan_en 70, logic 53, post_idle QN 15, loop_first QN 12, u_loop QN 6, port rst_n 3
   Hold delay cells at finish, 1076: by sink u_loop D 759, scan input 276, logic 38, scan enable 3
   Hold delay cells at finish, 1076: by source port mult_b 259, port mult_b3 257, logic 243, u_post QN 141, u_loop QN 124, port op_a 38, port scan_in 4, iteration QN 4

Of the hold delay cells, 759 end at the loop's registers, and 554 are fed
from the ``mult_b``, ``mult_b3`` and ``op_a`` pins through their port
buffers. Another 276 end at scan inputs, on the shift paths of the engine's
own chains.

Top
---

The top's cells by class are given below.

===================================  ======  =========  ======  ======  ======  ======
Placed logic                          synth  floorplan   place     cts   route  finish
===================================  ======  =========  ======  ======  ======  ======
Synthesized, as mapped or scan twin  28,397     28,397  23,170  23,637  23,092  23,092
Synthesized, resized by repair            0          0   4,552   4,015   4,552   4,552
Port buffers                              0          0     935     935     935     935
Clock tree buffers                        0          0       0   1,232   1,232   1,232
Cloned clock gates, enable buffers        0          0       0      17      17      17
Repair buffers                            0          0  10,307  10,269  10,937  10,937
Logic rebuilt by repair                   0          0     203     283     293     293
Hold delay cells                          0          0       2   1,665   4,600   4,600
Hold guard cells                          0          0       2       2       2       2
Other                                     0          0       0       0       0       0
Placed cells                         28,397     28,397  39,171  42,055  45,660  45,660
Synthesized cells removed                 0          0     675     745     753     753
===================================  ======  =========  ======  ======  ======  ======

=================  =====  =========  =====  =====  =====  ======
No placed logic    synth  floorplan  place    cts  route  finish
=================  =====  =========  =====  =====  =====  ======
Taps and end caps      0      7,824  7,824  7,824  7,824   7,824
Fillers                0          0      0      0      0  28,894
Decaps                 0          0      0      0      0  71,194
SRAM macros           15         15     15     15     15      15
Engine copies          8          8      8      8      8       8
=================  =====  =========  =====  =====  =====  ======

From synthesis to the final layout the top grows by 17,263 cells (61%).
The largest class of growth is the repair buffers, 10,937, of which 10,307
were added in the place stage. Most came from the repair inside
timing-driven placement, since the stage's log counts only 914 buffers from
the slew and load repair, and setup repair removed 148 more than it added.
The cause is the broadcast buses. ``op_a`` from the fold unit and ``mult_b``
and ``mult_b3`` from the coordinate unit reach all eight engines across the
spine, and 4,892 repair buffers end at those engine pins. The rest
serve wide selects and gathers in the logic (3,857), the bank registers
(575), the SRAMs' write data (568), the table input registers (371) and the
scan enable tree (306), which the top's ``repair_case_ports`` and
``flow_free_ports`` give repair::

   Port buffers at finish, 935: by sink u_table_in D 258, port quot_tdata 256, port wback_tdata 256, u_ahb D 46, port scan_out 37, port ahb_hrdata 32, scan_pipe_in_q D 21, scan input 12
   Port buffers at finish, 935: by source logic 573, port table_tdata 256, port scan_in 33, port ahb_hwdata 32, port ahb_haddr 10, u_fold QN 6, u_bank QN 4, port ahb_hsize 3
   Repair buffers at finish, 10937: by sink logic 3857, engine op_a 1846, engine mult_b3 1553, engine mult_b 1493, u_bank D 575, SRAM wd_in 568, u_table_in D 371, scan enable 306
   Repair buffers at finish, 10937: by source logic 4391, u_coord QN 2310, u_fold QN 2243, u_table_in QN 781, u_bank QN 684, port scan_en 306, engine res_data 121, u_seq QN 39
   Hold delay cells at finish, 4600: by sink scan input 2448, SRAM wd_in 744, u_table_in D 524, u_fold D 462, logic 186, port quot_tdata 58, u_ahb D 37, u_quot D 33
   Hold delay cells at finish, 4600: by source u_fold QN 1806, logic 1219, port table_tdata 521, u_bank QN 309, u_quot QN 275, u_ahb QN 136, u_seq QN 87, u_wback QN 75
   Hold guard cells at finish, 2: by sink u_core_rst_sync D 1, u_fabric_rst_sync D 1
   Hold guard cells at finish, 2: by source port core_rst_n 1, port fabric_rst_n 1

The hold delay cells come second, 4,600, of which 2,935 were added in the
route stage, by the repair on the global routes and by the rounds on the
routed and extracted wires, which keep 18 ps of hold in hand
(``routed_hold_margin``). Of them, 2,448 end at scan inputs, where a chain
passes between clock gate branches that the tree reaches up to 160 ps apart.
744 end at the SRAMs' write data pins, which need hold margin at every
corner, and 524 at the table input registers, whose input budget starts at
0 ps from the mean clock arrival. The clock tree adds 1,232 buffers and 17
cloned gates with their enable buffers, and the ports 935 buffers, 433 of
them made delay cells by hold repair. Repair removed 753 synthesized cells,
rebuilt 293 cells of logic in their place and resized 4,552 others.

Not checked
-----------

The synthesis column is the T12 netlist of the frozen RTL, 28,397 cells at
the top. The first synthesis (run S1, commit 1731095) gave 27,905, and its
netlist was not rebuilt here. Combinational cells carry no module name, so
added cells that end at logic are not split by unit. The counts were read
from the T12 build alone; no layout was run for this record.
