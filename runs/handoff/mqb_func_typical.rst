Hand-off timing, mode func at TT
================================

This is an excerpt of ``build/handoff/timing/mqb_func_typical.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit c70e2c5 (run R2), from the release layout,
layout T19. That layout equals layout T18 (commit 6a0ac3e) but for one
broadcast hop that the route stage splits with a buffer
(``broadcast_mult_b3_74_chain1_912``), and its engine equals that of T18 byte
for byte. The excerpt will be regenerated with every hand-off. The
constraints were ``mqb_func_typical.sdc``, whose port delays count from a mean
core_clk arrival of 260.2 ps early and 299.3 ps late (9717 registers) and a mean
fabric_clk arrival of 116.5 ps early and 133.3 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk             97.0        0.0        0       17.0        0.0        0
   fabric_clk          944.8        0.0        0       30.1        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          258.4        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup     97.0  table_tdata[38]                          u_table_in.pin_data[38]$_DFF_P_/D
   table input   in          hold      33.7  table_tdata[87]                          u_table_in.pin_data[87]$_DFF_P_/D
   table input   out         setup    135.0  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   table input   out         hold      73.0  u_core_rst_sync.stage[1]$_DFF_P_/QN      table_tready
   write-back    out         setup    202.6  u_core_rst_sync.stage[1]$_DFF_P_/QN      wback_tvalid
   write-back    out         hold      77.0  u_wback.wback_tdata[216]$_DFF_P_/QN      wback_tdata[216]
   write-back    in          setup    255.9  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold      54.1  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    229.6  u_core_rst_sync.stage[1]$_DFF_P_/QN      quot_tvalid
   quotients     out         hold      59.9  u_quot.head_data[8]$_DFF_P_/QN           quot_tdata[8]
   quotients     in          setup    142.1  quot_tready                              u_quot.gen_q[0].u_sram.u_sram/ce_in
   quotients     in          hold      41.8  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup    961.7  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      49.0  ahb_hsize[0]                             u_ahb.size_q[0]$_DFF_P_/D
   AHB-Lite      out         setup    944.8  u_ahb.hrdata_q[0]$_SDFFE_PP0P_/QN        ahb_hrdata[0]
   AHB-Lite      out         hold     112.7  u_ahb.irq_q$_SDFF_PP0_/QN                irq
   scan          in          setup    128.0  scan_in[11]                              u_table_in.pin_valid$_DFF_P_/SI
   scan          in          hold      28.1  scan_in[28]                              scan_pipe_in_q[15]$_DFF_P_/D
   scan          out         setup    186.7  u_bank.b_reading[3]$_SDFF_PP0_/QN        scan_out[11]
   scan          out         hold      62.9  scan_pipe_out_q[8]$_DFF_P_/QN            scan_out[21]
   reset pins    in          setup    258.4  core_rst_n                               u_core_rst_sync.stage[0]$_DFF_P_/D
   reset pins    in          hold         -  no path
   crossings     fabric-core setup    476.1  u_ahb.job_levels_q[0]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path
   crossings     core-fabric setup    544.5  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path
   engine ports  in          setup    269.0  u_fold.op_a[112]$_DFF_P_/QN              gen_engine[0].u_engine/u_loop.operand[112]$_DFF_P_/D
   engine ports  in          hold      54.6  u_coord.mult_b3[86]$_DFF_P_/QN           gen_engine[3].u_engine/u_loop.multiple_three[86]$_DFF_P_/D
   engine ports  out         setup    330.6  gen_engine[1].u_engine/res_valid$_SDFF_PP0_/QN u_fold.res_ready[2]$_SDFF_PP0_/D
   engine ports  out         hold      46.7  gen_engine[5].u_engine/u_loop.multiple_three[33]$_DFF_P_/QN scan_pipe_out_q[15]$_DFF_P_/D
