Hand-off timing, mode shift at SS
=================================

This is an excerpt of ``build/handoff/timing/mqb_shift_slow.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit f547624 (run R6), from the release layout,
layout T31: the top's finished DEF has MD5 ``dbc6f463...`` and the
engine's ``2c5797d8...``. The excerpt will be regenerated with every
hand-off. The constraints were ``mqb_shift_slow.sdc``, whose port
delays count from a mean core_clk arrival of 351.8 ps early and 406.9 ps
late (9717 registers) and a mean fabric_clk arrival of 162.6 ps early and
187.7 ps late (434 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            513.2        0.0        0       17.3        0.0        0
   fabric_clk         2077.6        0.0        0       43.8        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          431.8        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup   2733.9  table_tdata[99]                          u_table_in.pin_data[99]$_DFF_P_/D
   table input   in          hold      34.8  table_tdata[35]                          u_table_in.pin_data[35]$_DFF_P_/D
   table input   out         setup    697.1  core_rst_n                               table_tready
   table input   out         hold     147.4  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   write-back    out         setup    582.3  core_rst_n                               wback_tvalid
   write-back    out         hold     116.5  u_wback.wback_tdata[250]$_DFF_P_/QN      wback_tdata[250]
   write-back    in          setup   2679.8  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold     124.5  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    513.2  core_rst_n                               quot_tvalid
   quotients     out         hold      96.7  u_quot.head_data[210]$_DFF_P_/QN         quot_tdata[210]
   quotients     in          setup   2616.8  quot_tready                              clone_3_u_quot_u_second_gate_u_gate/ENA
   quotients     in          hold      35.7  quot_tready                              u_quot.second_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   2609.3  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      66.4  ahb_hwdata[31]                           u_ahb.write_data_q[31]$_DFF_P_/D
   AHB-Lite      out         setup   2610.1  u_ahb.hrdata_q[9]$_SDFFE_PP0P_/QN        ahb_hrdata[9]
   AHB-Lite      out         hold     188.9  u_ahb.hrdata_q[28]$_SDFFE_PP0P_/QN       ahb_hrdata[28]
   scan          in          setup   2687.0  scan_in[1]                               u_table_in.pin_data[199]$_DFF_P_/SI
   scan          in          hold      17.3  scan_in[23]                              scan_pipe_in_q[10]$_DFF_P_/D
   scan          out         setup   2702.5  scan_pipe_out_q[4]$_DFF_P_/QN            scan_out[17]
   scan          out         hold     103.2  scan_pipe_out_q[6]$_DFF_P_/QN            scan_out[19]
   reset pins    in          setup    513.2  core_rst_n                               quot_tvalid
   reset pins    in          hold      89.3  core_rst_n                               u_core_rst_sync.stage[0]$_DFF_P_/D
   crossings     fabric-core setup    431.8  u_ahb.job_levels_q[0]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path
   crossings     core-fabric setup    501.7  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path
   engine ports  in          setup   2197.5  core_rst_n                               gen_engine[2].u_engine/u_operand_gate.u_gate/ENA
   engine ports  in          hold      83.4  u_coord.mult_b3[255]$_DFF_P_/QN          gen_engine[2].u_engine/u_loop.multiple_three[255]$_DFF_P_/D
   engine ports  out         setup   4328.1  gen_engine[1].u_engine/op_ready$_SDFF_PP0_/QN u_fold.op_valid[0]$_SDFF_PP0_/D
   engine ports  out         hold      59.1  gen_engine[5].u_engine/u_post.ones_held[6]$_DFF_P_/QN scan_pipe_out_q[17]$_DFF_P_/D
