Placed cells by class, layout T18
=================================

The layout of run T18 (commit 6e174ef), which release 1.1 rebuilds, holds
101,207 placed cells over all levels: 42,167 in the top and 7,380 in each of
its eight engines, against 117,603 in release R1 (``cell-classes-r1.rst``).
The tables were written by ``scripts/cell_classes.py`` from the T18 build,
with the command lines of the R1 record. Both ended with ``cell_classes
...: PASS``, and Other holds no cell at any stage. Flops that changed size
for hold (run C2) count as resized by repair.

Against release R1
------------------

The placed cells at finish of the two layouts are compared below.

===================================  =======  =======  =======  =======
Placed logic at finish               R1 top   T18 top  R1 eng   T18 eng
===================================  =======  =======  =======  =======
Synthesized, as mapped or scan twin   22,014   16,763    5,657    4,509
Synthesized, resized by repair         5,297   10,596      373    1,533
Port buffers                             936      936    1,037    1,037
Broadcast repeaters                        0    3,072        0        0
Clock tree buffers                     1,272    1,232       68       68
Cloned clock gates, enable buffers        13      391        0        0
Repair buffers                        10,924    5,471      177      178
Logic rebuilt by repair                  237      358       10        0
Hold delay cells                       9,956    2,953    1,047       50
Hold guard cells                           2        2        0        0
Scan lockup latches                        0      393        0        5
Placed cells                          50,651   42,167    8,369    7,380
===================================  =======  =======  =======  =======

Over all levels the hold delay cells fell from 18,332 to 3,353 and the
repair buffers from 12,340 to 6,895, and 3,072 planned repeaters and 433
lockup latches came in. The figures of the job against R1 are given below.

================================================  =======  =======
Figure                                            R1       T18
================================================  =======  =======
Top hold delay cells                                9,956    2,953
Of them at scan inputs                              6,187      142
At SRAM write data (``wd_in``, ``wdata_in``)        1,122      692
At other SRAM pins                                     66       41
Engine hold delay cells fed from the broadcasts       531       44
Engine port buffers made delay cells                  553       63
Engine hold delay cells at its scan inputs            250        3
Buffers ending at the engines' broadcast pins       5,151    3,072
Placed cells over all levels                      117,603  101,207
================================================  =======  =======

The broadcasts are ``op_a``, ``mult_b`` and ``mult_b3``. All 3,072 buffers
at their pins are the planned repeaters, and no repair buffer ends there. The R1 figures at
the SRAM pins were counted with the same script on the R1 build.

Engine
------

The engine's cells by class are given below.

===================================  =====  =========  =====  =====  =====  ======
Placed logic                         synth  floorplan  place    cts  route  finish
===================================  =====  =========  =====  =====  =====  ======
Synthesized, as mapped or scan twin  6,053      6,053  5,668  4,514  4,509   4,509
Synthesized, resized by repair           0          0    374  1,528  1,533   1,533
Port buffers                             0          0  1,037  1,037  1,037   1,037
Broadcast repeaters                      0          0      0      0      0       0
Clock tree buffers                       0          0      0     68     68      68
Cloned clock gates, enable buffers       0          0      0      0      0       0
Repair buffers                           0          0    178    178    178     178
Logic rebuilt by repair                  0          0      0      0      0       0
Hold delay cells                         0          0      0      3     50      50
Hold guard cells                         0          0      0      0      0       0
Scan lockup latches                      0          0      0      5      5       5
Other                                    0          0      0      0      0       0
Placed cells                         6,053      6,053  7,257  7,333  7,380   7,380
Synthesized cells removed                0          0     11     11     11      11
===================================  =====  =========  =====  =====  =====  ======

=================  =====  =========  =====  ===  =====  ======
No placed logic    synth  floorplan  place  cts  route  finish
=================  =====  =========  =====  ===  =====  ======
Taps and end caps      0        266    266  266    266     266
Fillers                0          0      0    0      0   3,884
Decaps                 0          0      0    0      0   3,444
SRAM macros            0          0      0    0      0       0
Engine copies          0          0      0    0      0       0
=================  =====  =========  =====  ===  =====  ======

Delay cells (HB*) by class at finish: Port buffers 63, Hold delay cells 50

Port buffers at finish, 1037: by sink u_loop D 512, logic 260, port res_data 256, scan input 3, port scan_out 3, scan enable 1, port res_valid 1, port op_ready 1
Port buffers at finish, 1037: by source logic 258, port mult_b3 256, port mult_b 256, port op_a 256, port scan_in 3, u_loop QN 2, port mult_load 1, port op_valid 1
Repair buffers at finish, 178: by sink logic 93, scan enable 85
Repair buffers at finish, 178: by source port scan_en 85, logic 70, u_loop QN 10, post_idle QN 9, port rst_n 3, loop_first QN 1
Hold delay cells at finish, 50: by sink u_loop D 44, scan input 3, scan enable 3
Hold delay cells at finish, 50: by source port mult_b 23, port mult_b3 21, port scan_in 3, port scan_en 3

Top
---

The top's cells by class are given below.

===================================  ======  =========  ======  ======  ======  ======
Placed logic                          synth  floorplan   place     cts   route  finish
===================================  ======  =========  ======  ======  ======  ======
Synthesized, as mapped or scan twin  27,886     27,886  23,533  17,422  16,763  16,763
Synthesized, resized by repair            0          0   4,098   9,937  10,596  10,596
Port buffers                              0          0     936     936     936     936
Broadcast repeaters                       0          0   3,072   3,072   3,072   3,072
Clock tree buffers                        0          0       0   1,232   1,232   1,232
Cloned clock gates, enable buffers        0          0     244     391     391     391
Repair buffers                            0          0   5,653   5,333   5,471   5,471
Logic rebuilt by repair                   0          0       0     358     358     358
Hold delay cells                          0          0       4   1,434   2,953   2,953
Hold guard cells                          0          0       2       2       2       2
Scan lockup latches                       0          0       0     393     393     393
Other                                     0          0       0       0       0       0
Placed cells                         27,886     27,886  37,542  40,510  42,167  42,167
Synthesized cells removed                 0          0     255     527     527     527
===================================  ======  =========  ======  ======  ======  ======

=================  =====  =========  =====  =====  =====  ======
No placed logic    synth  floorplan  place    cts  route  finish
=================  =====  =========  =====  =====  =====  ======
Taps and end caps      0      7,408  7,408  7,408  7,408   7,408
Fillers                0          0      0      0      0  25,945
Decaps                 0          0      0      0      0  68,873
SRAM macros           15         15     15     15     15      15
Engine copies          8          8      8      8      8       8
=================  =====  =========  =====  =====  =====  ======

Delay cells (HB*) by class at finish: Port buffers 269, Repair buffers 3, Hold delay cells 2900, Hold guard cells 2

Port buffers at finish, 936: by sink u_table_in D 258, port quot_tdata 256, port wback_tdata 256, u_ahb D 46, port scan_out 37, port ahb_hrdata 32, scan_pipe_in_q D 22, scan input 12
Port buffers at finish, 936: by source logic 576, port table_tdata 256, port scan_in 34, port ahb_hwdata 32, port ahb_haddr 10, u_fold QN 7, port ahb_hsize 3, u_bank QN 2
Broadcast repeaters at finish, 3072: by sink engine mult_b3 1024, engine mult_b 1024, engine op_a 1024
Broadcast repeaters at finish, 3072: by source logic 3072
Repair buffers at finish, 5471: by sink logic 3323, u_bank D 790, scan enable 473, SRAM wd_in 343, u_table_in D 319, u_fold D 94, clock gate ENA 32, SRAM addr_in 17
Repair buffers at finish, 5471: by source logic 2847, u_fold QN 753, u_bank QN 622, u_table_in QN 569, port scan_en 479, engine res_data 97, u_seq QN 35, u_coord QN 29
Hold delay cells at finish, 2953: by sink u_fold D 862, SRAM wd_in 692, logic 500, u_table_in D 348, port quot_tdata 313, scan input 142, scan_pipe_in_q D 26, SRAM raddr_in 18
Hold delay cells at finish, 2953: by source logic 1907, u_bank QN 359, port table_tdata 343, u_fold QN 252, port scan_in 27, u_table_in QN 16, u_ahb QN 13, u_quot QN 9
Hold guard cells at finish, 2: by sink u_core_rst_sync D 1, u_fabric_rst_sync D 1
Hold guard cells at finish, 2: by source port core_rst_n 1, port fabric_rst_n 1
