Placed cells by class, release R1
=================================

The layout of release 1.0 (run R1, commit 1360cdb, the layout of T17) holds
117,603 placed cells over all levels: 50,651 in the top and 8,369 in each of
its eight engines. Its synthesized netlists hold 27,948 and 6,053. The
classes and the way they are counted are those of the T12 record
(``cell-classes.rst``). The tables were written by ``scripts/cell_classes.py``
from the R1 build, with these command lines::

   python3 scripts/cell_classes.py --level mqb_engine --build build --format rst
   python3 scripts/cell_classes.py --level mqb --build build --format rst

Both ended with ``cell_classes ...: PASS``, and Other holds no cell at any
stage.

Engine
------

The engine's cells by class are given below.

===================================  =====  =========  =====  =====  =====  ======
Placed logic                         synth  floorplan  place    cts  route  finish
===================================  =====  =========  =====  =====  =====  ======
Synthesized, as mapped or scan twin  6,053      6,053  5,668  5,657  5,657   5,657
Synthesized, resized by repair           0          0    374    373    373     373
Port buffers                             0          0  1,037  1,037  1,037   1,037
Clock tree buffers                       0          0      0     68     68      68
Cloned clock gates, enable buffers       0          0      0      0      0       0
Repair buffers                           0          0    178    177    177     177
Logic rebuilt by repair                  0          0      0     10     10      10
Hold delay cells                         0          0      0    897  1,047   1,047
Hold guard cells                         0          0      0      0      0       0
Other                                    0          0      0      0      0       0
Placed cells                         6,053      6,053  7,257  8,219  8,369   8,369
Synthesized cells removed                0          0     11     23     23      23
===================================  =====  =========  =====  =====  =====  ======

=================  =====  =========  =====  ===  =====  ======
No placed logic    synth  floorplan  place  cts  route  finish
=================  =====  =========  =====  ===  =====  ======
Taps and end caps      0        266    266  266    266     266
Fillers                0          0      0    0      0   4,539
Decaps                 0          0      0    0      0   3,424
SRAM macros            0          0      0    0      0       0
Engine copies          0          0      0    0      0       0
=================  =====  =========  =====  ===  =====  ======

The generator's trace of the added cells at finish was::

   Delay cells (HB*) by class at finish: Port buffers 553, Hold delay cells 1047
   Port buffers at finish, 1037: by sink u_loop D 512, logic 260, port res_data 256, scan input 3, port scan_out 3, scan enable 1, port res_valid 1, port op_ready 1
   Port buffers at finish, 1037: by source logic 258, port mult_b3 256, port mult_b 256, port op_a 256, port scan_in 3, u_loop QN 3, port mult_load 1, port op_valid 1
   Repair buffers at finish, 177: by sink logic 92, scan enable 85
   Repair buffers at finish, 177: by source port scan_en 85, logic 69, u_loop QN 10, post_idle QN 9, port rst_n 3, loop_first QN 1
   Hold delay cells at finish, 1047: by sink u_loop D 787, scan input 250, logic 7, scan enable 3
   Hold delay cells at finish, 1047: by source port mult_b 264, logic 263, port mult_b3 260, u_post QN 160, u_loop QN 80, port op_a 7, iteration QN 4, port scan_in 3

The engine grows by 2,316 cells (38%) from synthesis. The 1,047 hold delay
cells (897 from the cts stage, 150 from the route stage) and the 553 port
buffers that hold repair made delay cells give 1,600 cells for hold, 19% of
the engine. Of the hold delay cells, 787 end at the loop's registers and 524
are fed from the ``mult_b`` and ``mult_b3`` pins through their port buffers,
since those broadcast inputs may change at the mean clock arrival and go
straight to a flip-flop. Another 250 end at scan inputs on the engine's own
chains. The 177 repair buffers are the scan enable tree (85, from the
``scan_en`` pin) and slew and load repair on the logic (92).

Top
---

The top's cells by class are given below.

===================================  ======  =========  ======  ======  ======  ======
Placed logic                          synth  floorplan   place     cts   route  finish
===================================  ======  =========  ======  ======  ======  ======
Synthesized, as mapped or scan twin  27,948     27,948  23,598  22,917  22,014  22,014
Synthesized, resized by repair            0          0   3,791   4,412   5,297   5,297
Port buffers                              0          0     936     936     936     936
Clock tree buffers                        0          0       0   1,272   1,272   1,272
Cloned clock gates, enable buffers        0          0       0      13      13      13
Repair buffers                            0          0  10,548  10,512  10,924  10,924
Logic rebuilt by repair                   0          0     101     203     237     237
Hold delay cells                          0          0       2   2,364   9,956   9,956
Hold guard cells                          0          0       2       2       2       2
Other                                     0          0       0       0       0       0
Placed cells                         27,948     27,948  38,978  42,631  50,651  50,651
Synthesized cells removed                 0          0     559     619     637     637
===================================  ======  =========  ======  ======  ======  ======

=================  =====  =========  =====  =====  =====  ======
No placed logic    synth  floorplan  place    cts  route  finish
=================  =====  =========  =====  =====  =====  ======
Taps and end caps      0      7,408  7,408  7,408  7,408   7,408
Fillers                0          0      0      0      0  30,319
Decaps                 0          0      0      0      0  70,493
SRAM macros           15         15     15     15     15      15
Engine copies          8          8      8      8      8       8
=================  =====  =========  =====  =====  =====  ======

The generator's trace of the added cells at finish was::

   Delay cells (HB*) by class at finish: Port buffers 272, Repair buffers 23, Hold delay cells 9627, Hold guard cells 2
   Port buffers at finish, 936: by sink u_table_in D 258, port quot_tdata 256, port wback_tdata 256, u_ahb D 46, port scan_out 37, port ahb_hrdata 32, scan_pipe_in_q D 21, scan input 13
   Port buffers at finish, 936: by source logic 578, port table_tdata 256, port scan_in 34, port ahb_hwdata 32, port ahb_haddr 10, u_bank QN 5, port ahb_hsize 3, u_fold QN 3
   Repair buffers at finish, 10924: by sink logic 3409, engine op_a 1971, engine mult_b3 1591, engine mult_b 1589, u_bank D 784, scan enable 539, u_table_in D 342, SRAM wd_in 297
   Repair buffers at finish, 10924: by source logic 4651, u_coord QN 2264, u_fold QN 2122, u_table_in QN 618, u_bank QN 601, port scan_en 542, engine res_data 58, u_seq QN 18
   Hold delay cells at finish, 9956: by sink scan input 6187, SRAM wd_in 1087, u_fold D 1004, port quot_tdata 531, logic 507, u_table_in D 444, port scan_out 41, SRAM wdata_in 35
   Hold delay cells at finish, 9956: by source u_fold QN 4605, logic 2761, u_bank QN 756, u_quot QN 669, port table_tdata 440, u_wback QN 214, u_ahb QN 190, u_seq QN 168
   Hold guard cells at finish, 2: by sink u_core_rst_sync D 1, u_fabric_rst_sync D 1
   Hold guard cells at finish, 2: by source port core_rst_n 1, port fabric_rst_n 1

The top grows by 22,703 cells (81%) from synthesis. The largest class is now
the hold delay cells, 9,956, of which 7,592 were added in the route stage and
2,364 in the cts stage. With the 272 port buffers that hold repair made delay
cells they give 10,228 cells for hold, 20% of the top. Of the hold delay
cells, 6,187 end at scan inputs and 4,605 are fed from the fold unit's
registers. 1,122 end at the SRAMs' write data pins (``wd_in`` and
``wdata_in``), 1,004 at the fold unit's data pins, 531 on the quotient
outputs and 444 at the table input registers, whose minimum input delay is 0
from the mean clock arrival. Flat timing of the same build gives the top's
registers clock arrivals from 357.9 to 467.3 ps at SS (the clock arrival
table of ``make flat-timing``). A shift path from a register early in that
range to one late in it needs up to that difference in delay for hold.

The repair buffers come second, 10,924, of which 10,548 were added in the
place stage. 5,151 of them end at the engines' broadcast pins (``op_a``
1,971, ``mult_b3`` 1,591, ``mult_b`` 1,589), fed mostly from the coordinate
unit (2,264) and the fold unit (2,122). The scan enable tree takes 539, and
the bank registers, table input registers and SRAM write data 784, 342 and
297. The clock tree adds 1,272 buffers and 13 cloned gates with their enable
buffers. Repair removed 637 synthesized cells, rebuilt 237 cells of logic in
their place and resized 5,297 others.

Not checked
-----------

The trace names the sink and the source of each added cell, not the path it
was added for, so which scan hops between clock gate branches take the 6,187
hold delay cells at scan inputs was not measured. The counts were read from
the R1 build alone; no layout was run for this record.
