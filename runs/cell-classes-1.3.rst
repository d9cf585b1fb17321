Placed cells by class, layout T30
=================================

The layout of release 1.3, T30 (commit a0be99f), holds 100,080 placed cells
over all levels with the spare cells apart: 41,584 in the top and 7,312 in
each of its eight engines. The spares and their tie cells add 420 in the top
and 70 in each engine, 980 in all (0.98%), for 101,060. Release 1.2's layout
T23 held 101,329 (``cell-classes-1.2.rst``). The tables were written by
``scripts/cell_classes.py --stage finish --trace-rows 40`` on the T30 build,
and both levels ended with ``cell_classes ...: PASS``. Other holds no cell.

The spare cells change the engine's timing views, which synthesis of the
top reads, so the top was synthesized again: 28,477 cells against 28,535 in
T23.

Against release 1.2
-------------------

The placed cells at finish of the two layouts are compared below.

===================================  =======  =======  =======  =======
Placed logic at finish               T23 top  T30 top  T23 eng  T30 eng
===================================  =======  =======  =======  =======
Synthesized, as mapped or scan twin   17,255   17,755    5,681    5,702
Synthesized, resized by repair        10,888   10,066      361      340
Port buffers                             940      938    1,037    1,037
Broadcast repeaters                    3,072    3,074        0        0
Clock tree buffers                     1,243    1,274       68       52
Cloned clock gates, enable buffers       385      399        0        0
Repair buffers                         6,501    6,077      178      162
Logic rebuilt by repair                  222      543        0        0
Hold delay cells                       1,711    1,058       10       14
Hold guard cells                           2        2        0        0
Scan lockup latches                      390      398        5        5
Placed cells, spares apart            42,609   41,584    7,340    7,312
Spare cells, with their tie cells          0      420        0       70
Placed cells with spares              42,609   42,004    7,340    7,382
===================================  =======  =======  =======  =======

The sinks and sources of the top's hold delay cells at finish are given
below, from the script's trace.

::

   T30 hold delay cells at finish, 1058: by sink u_table_in D 512, SRAM wd_in 178, u_fold D 138, scan input 118, logic 69, scan lockup D 7, scan_pipe_in_q D 6, SRAM raddr_in 6, SRAM addr_in 6, u_quot D 6, SRAM ce_in 4, u_coord D 2, scan_pipe_out_q D 2, SRAM we_in 1, u_ahb D 1, port scan_out 1, u_fabric_rst_sync D 1
   T30 hold delay cells at finish, 1058: by source port table_tdata 508, logic 325, u_fold QN 109, u_quot QN 36, u_ahb QN 25, u_coord QN 20, u_bank QN 11, u_table_in QN 8, port scan_in 6, u_seq QN 3, port table_tvalid 2, port table_tlast 2, engine scan_out 2, u_wback QN 1

The hold delay cells at SRAM pins are 178 at write data and 17 at other pins
(read addresses 6, addresses 6, chip enables 4, a write enable 1), against
366 and 13 in T23 and 556 and 61 in release 1.1. Those at scan inputs are
118 (165 in T23). The broadcast repeaters are two more than T23's 3,072:
the route stage split two hops of the broadcast chains whose slew on the
global routes was over its bound (288.3 and 298.5 ps).
