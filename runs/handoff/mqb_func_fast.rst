Hand-off timing, mode func at FF
================================

This is an excerpt of ``build/handoff/timing/mqb_func_fast.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit c70e2c5 (run R2), from the release layout,
layout T19. That layout equals layout T18 (commit 6a0ac3e) but for one
broadcast hop that the route stage splits with a buffer
(``broadcast_mult_b3_74_chain1_912``), and its engine equals that of T18 byte
for byte. The excerpt will be regenerated with every hand-off. The
constraints were ``mqb_func_fast.sdc``, whose port delays count from a mean
core_clk arrival of 207.8 ps early and 238.9 ps late (9717 registers) and a mean
fabric_clk arrival of 93.7 ps early and 107.2 ps late (432 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            134.6        0.0        0       10.6        0.0        0
   fabric_clk         1001.1        0.0        0       18.4        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          288.1        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup    134.6  table_tdata[38]                          u_table_in.pin_data[38]$_DFF_P_/D
   table input   in          hold      23.7  table_tdata[131]                         u_table_in.pin_data[131]$_DFF_P_/D
   table input   out         setup    159.5  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   table input   out         hold      53.4  u_core_rst_sync.stage[1]$_DFF_P_/QN      table_tready
   write-back    out         setup    244.2  u_core_rst_sync.stage[1]$_DFF_P_/QN      wback_tvalid
   write-back    out         hold      57.6  u_wback.wback_tdata[216]$_DFF_P_/QN      wback_tdata[216]
   write-back    in          setup    289.6  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold      43.8  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    267.8  u_core_rst_sync.stage[1]$_DFF_P_/QN      quot_tvalid
   quotients     out         hold      40.8  u_quot.head_data[8]$_DFF_P_/QN           quot_tdata[8]
   quotients     in          setup    205.7  quot_tready                              u_quot.gen_q[0].u_sram.u_sram/ce_in
   quotients     in          hold      32.4  quot_tready                              u_quot.head_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   1008.0  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      34.9  ahb_hwdata[25]                           u_ahb.write_data_q[25]$_DFF_P_/D
   AHB-Lite      out         setup   1001.1  u_ahb.hrdata_q[7]$_SDFFE_PP0P_/QN        ahb_hrdata[7]
   AHB-Lite      out         hold      84.5  u_ahb.irq_q$_SDFF_PP0_/QN                irq
   scan          in          setup    160.3  scan_in[11]                              u_table_in.pin_valid$_DFF_P_/SI
   scan          in          hold      24.7  scan_in[28]                              scan_pipe_in_q[15]$_DFF_P_/D
   scan          out         setup    216.0  u_bank.b_reading[3]$_SDFF_PP0_/QN        scan_out[11]
   scan          out         hold      43.9  scan_pipe_out_q[8]$_DFF_P_/QN            scan_out[21]
   reset pins    in          setup    288.1  core_rst_n                               u_core_rst_sync.stage[0]$_DFF_P_/D
   reset pins    in          hold         -  no path
   crossings     fabric-core setup    567.8  u_ahb.job_levels_q[1]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path
   crossings     core-fabric setup    618.1  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path
   engine ports  in          setup    367.6  u_fold.op_a[112]$_DFF_P_/QN              gen_engine[0].u_engine/u_loop.operand[112]$_DFF_P_/D
   engine ports  in          hold      38.6  u_coord.mult_b3[79]$_DFF_P_/QN           gen_engine[2].u_engine/u_loop.multiple_three[79]$_DFF_P_/D
   engine ports  out         setup    429.9  gen_engine[1].u_engine/op_ready$_SDFF_PP0_/QN u_fold.op_valid[3]$_SDFF_PP0_/D
   engine ports  out         hold      33.4  gen_engine[5].u_engine/u_loop.multiple_three[33]$_DFF_P_/QN scan_pipe_out_q[15]$_DFF_P_/D
