Placed cells by class, layout T18
=================================

The layout of run T18 (commit 6a0ac3e), which release 1.1 rebuilds, holds
100,360 placed cells over all levels: 41,328 in the top and 7,379 in each of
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
Synthesized, as mapped or scan twin   22,014   17,040    5,657    4,514
Synthesized, resized by repair         5,297    9,889      373    1,528
Port buffers                             936      933    1,037    1,037
Broadcast repeaters                        0    3,072        0        0
Clock tree buffers                     1,272    1,271       68       68
Cloned clock gates, enable buffers        13      390        0        0
Repair buffers                        10,924    5,445      177      178
Logic rebuilt by repair                  237      968       10        0
Hold delay cells                       9,956    1,925    1,047       49
Hold guard cells                           2        2        0        0
Scan lockup latches                        0      393        0        5
Placed cells                          50,651   41,328    8,369    7,379
===================================  =======  =======  =======  =======

Over all levels the hold delay cells fell from 18,332 to 2,317 and the
repair buffers from 12,340 to 6,869, and 3,072 planned repeaters and 433
lockup latches came in. The figures of the job against R1 are given below.

================================================  =======  =======
Figure                                            R1       T18
================================================  =======  =======
Top hold delay cells                                9,956    1,925
Of them at scan inputs                              6,187      154
At SRAM write data (``wd_in``, ``wdata_in``)        1,122      540
At other SRAM pins                                     66       54
Engine hold delay cells fed from the broadcasts       531       45
Engine port buffers made delay cells                  553       67
Engine hold delay cells at its scan inputs            250        3
Buffers ending at the engines' broadcast pins       5,151    3,072
Placed cells over all levels                      117,603  100,360
================================================  =======  =======

The broadcasts are ``op_a``, ``mult_b`` and ``mult_b3``. All 3,072 buffers
at their pins are the planned repeaters, and no repair buffer ends there.
The R1 figures at the SRAM pins were counted with the same script on the R1
build.

Engine
------

The engine's cells by class are given below.

===================================  =====  =========  =====  =====  =====  ======
Placed logic                         synth  floorplan  place    cts  route  finish
===================================  =====  =========  =====  =====  =====  ======
Synthesized, as mapped or scan twin  6,053      6,053  5,668  4,514  4,514   4,514
Synthesized, resized by repair           0          0    374  1,528  1,528   1,528
Port buffers                             0          0  1,037  1,037  1,037   1,037
Broadcast repeaters                      0          0      0      0      0       0
Clock tree buffers                       0          0      0     68     68      68
Cloned clock gates, enable buffers       0          0      0      0      0       0
Repair buffers                           0          0    178    178    178     178
Logic rebuilt by repair                  0          0      0      0      0       0
Hold delay cells                         0          0      0      3     49      49
Hold guard cells                         0          0      0      0      0       0
Scan lockup latches                      0          0      0      5      5       5
Other                                    0          0      0      0      0       0
Placed cells                         6,053      6,053  7,257  7,333  7,379   7,379
Synthesized cells removed                0          0     11     11     11      11
===================================  =====  =========  =====  =====  =====  ======

=================  =====  =========  =====  ===  =====  ======
No placed logic    synth  floorplan  place  cts  route  finish
=================  =====  =========  =====  ===  =====  ======
Taps and end caps      0        266    266  266    266     266
Fillers                0          0      0    0      0   3,908
Decaps                 0          0      0    0      0   3,449
SRAM macros            0          0      0    0      0       0
Engine copies          0          0      0    0      0       0
=================  =====  =========  =====  ===  =====  ======

Delay cells (HB*) by class at finish: Port buffers 67, Hold delay cells 48

Port buffers at finish, 1037: by sink u_loop D 512, logic 260, port res_data 256, scan input 3, port scan_out 3, scan enable 1, port res_valid 1, port op_ready 1
Port buffers at finish, 1037: by source logic 258, port mult_b3 256, port mult_b 256, port op_a 256, port scan_in 3, u_loop QN 2, port mult_load 1, port op_valid 1
Repair buffers at finish, 178: by sink logic 93, scan enable 85
Repair buffers at finish, 178: by source port scan_en 85, logic 70, u_loop QN 10, post_idle QN 9, port rst_n 3, loop_first QN 1
Hold delay cells at finish, 49: by sink u_loop D 45, scan input 3, scan enable 1
Hold delay cells at finish, 49: by source port mult_b 23, port mult_b3 22, port scan_in 3, port scan_en 1

Top
---

The top's cells by class are given below.

===================================  ======  =========  ======  ======  ======  ======
Placed logic                          synth  floorplan   place     cts   route  finish
===================================  ======  =========  ======  ======  ======  ======
Synthesized, as mapped or scan twin  27,915     27,915  23,536  17,019  17,040  17,040
Synthesized, resized by repair            0          0   3,831   9,931   9,889   9,889
Port buffers                              0          0     933     933     933     933
Broadcast repeaters                       0          0   3,072   3,072   3,072   3,072
Clock tree buffers                        0          0       0   1,271   1,271   1,271
Cloned clock gates, enable buffers        0          0     245     390     390     390
Repair buffers                            0          0   5,571   5,313   5,445   5,445
Logic rebuilt by repair                   0          0     316     950     968     968
Hold delay cells                          0          0       2   1,143   1,925   1,925
Hold guard cells                          0          0       2       2       2       2
Scan lockup latches                       0          0       0     393     393     393
Other                                     0          0       0       0       0       0
Placed cells                         27,915     27,915  37,508  40,417  41,328  41,328
Synthesized cells removed                 0          0     548     965     986     986
===================================  ======  =========  ======  ======  ======  ======

=================  =====  =========  =====  =====  =====  ======
No placed logic    synth  floorplan  place    cts  route  finish
=================  =====  =========  =====  =====  =====  ======
Taps and end caps      0      7,408  7,408  7,408  7,408   7,408
Fillers                0          0      0      0      0  25,648
Decaps                 0          0      0      0      0  69,122
SRAM macros           15         15     15     15     15      15
Engine copies          8          8      8      8      8       8
=================  =====  =========  =====  =====  =====  ======

Delay cells (HB*) by class at finish: Port buffers 13, Repair buffers 7, Hold delay cells 1865, Hold guard cells 2

Port buffers at finish, 933: by sink u_table_in D 258, port quot_tdata 256, port wback_tdata 256, u_ahb D 46, port scan_out 37, port ahb_hrdata 32, scan_pipe_in_q D 21, scan input 10
Port buffers at finish, 933: by source logic 575, port table_tdata 256, port ahb_hwdata 32, port scan_in 31, port ahb_haddr 10, u_fold QN 7, port ahb_hsize 3, u_wback QN 2
Broadcast repeaters at finish, 3072: by sink engine mult_b3 1024, engine mult_b 1024, engine op_a 1024
Broadcast repeaters at finish, 3072: by source logic 3072
Repair buffers at finish, 5445: by sink logic 3560, u_bank D 527, scan enable 465, u_table_in D 328, SRAM wd_in 315, u_fold D 106, clock gate ENA 32, scan input 14
Repair buffers at finish, 5445: by source logic 2467, u_fold QN 716, u_table_in QN 673, u_bank QN 654, port scan_en 472, engine res_data 331, u_seq QN 49, u_coord QN 33
Hold delay cells at finish, 1925: by sink SRAM wd_in 536, u_table_in D 517, logic 327, u_fold D 261, scan input 154, u_coord D 38, scan_pipe_in_q D 24, SRAM addr_in 19
Hold delay cells at finish, 1925: by source logic 809, port table_tdata 512, u_fold QN 205, u_bank QN 204, u_quot QN 118, port scan_in 24, u_ahb QN 22, u_table_in QN 16
Hold guard cells at finish, 2: by sink u_core_rst_sync D 1, u_fabric_rst_sync D 1
Hold guard cells at finish, 2: by source port core_rst_n 1, port fabric_rst_n 1
