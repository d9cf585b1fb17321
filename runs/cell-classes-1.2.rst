Placed cells by class, layout T23
=================================

The layout of release 1.2, T23 (commit 33da1ab), holds 101,329 placed cells
over all levels: 42,609 in the top and 7,340 in each of its eight engines,
against 100,480 in release run R2 (``cell-classes-1.1.rst``, whose T18
counts R2's layout T19 repeats but for one broadcast hop). The tables were
written by ``scripts/cell_classes.py --stage finish`` on the T23 build and
on R2's build, and both ended with ``cell_classes ...: PASS``. Other holds
no cell. The 16 SRAM clock gates count as resized by repair, since the flow
gives them ICGx5.

Against release 1.1
-------------------

The placed cells at finish of the two layouts are compared below.

===================================  =======  =======  =======  =======
Placed logic at finish                R2 top  T23 top   R2 eng  T23 eng
===================================  =======  =======  =======  =======
Synthesized, as mapped or scan twin   17,036   17,255    4,514    5,681
Synthesized, resized by repair         9,895   10,888    1,528      361
Port buffers                             933      940    1,037    1,037
Broadcast repeaters                    3,073    3,072        0        0
Clock tree buffers                     1,271    1,243       68       68
Cloned clock gates, enable buffers       390      385        0        0
Repair buffers                         5,441    6,501      178      178
Logic rebuilt by repair                  967      222        0        0
Hold delay cells                       2,047    1,711       49       10
Hold guard cells                           2        2        0        0
Scan lockup latches                      393      390        5        5
Placed cells                          41,448   42,609    7,379    7,340
===================================  =======  =======  =======  =======

Over all levels the hold delay cells fell from 2,439 to 1,791, and in the
engine the flops that had changed size for hold (resized by repair) are
back in their synthesized size. The sinks and sources of the top's hold
delay cells at finish are given below, from the script's trace.

::

   T23 hold delay cells at finish, 1711: by sink u_table_in D 459, u_fold D 431, SRAM wd_in 366, scan input 165, logic 90, u_quot D 70, u_coord D 68, scan_pipe_in_q D 20
   T23 hold delay cells at finish, 1711: by source logic 973, port table_tdata 452, u_fold QN 155, u_coord QN 24, port scan_in 21, u_table_in QN 19, u_ahb QN 17, u_bank QN 15
   R2 Hold delay cells at finish, 2047: by sink u_table_in D 596, SRAM wd_in 556, logic 336, u_fold D 296, scan input 128, u_coord D 39, scan_pipe_in_q D 25, SRAM addr_in 21
   R2 Hold delay cells at finish, 2047: by source logic 867, port table_tdata 590, u_bank QN 208, u_fold QN 208, u_quot QN 98, port scan_in 25, u_ahb QN 24, u_table_in QN 12

By the script's whole trace, the hold delay cells at SRAM pins are 366 at
write data and 13 at other pins in T23 (addresses 6, write enables 3, chip
enables 3, the register file's read address 1), against 556 and 61 in R2.
