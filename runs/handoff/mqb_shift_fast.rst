Hand-off timing, mode shift at FF
=================================

This is an excerpt of ``build/handoff/timing/mqb_shift_fast.rpt``, which
``scripts/flat_timing.tcl`` wrote in the hand-off step of ``make release``
from a clean checkout at commit f547624 (run R6), from the release layout,
layout T31: the top's finished DEF has MD5 ``dbc6f463...`` and the
engine's ``2c5797d8...``. The excerpt will be regenerated with every
hand-off. The constraints were ``mqb_shift_fast.sdc``, whose port
delays count from a mean core_clk arrival of 210.0 ps early and 242.1 ps
late (9717 registers) and a mean fabric_clk arrival of 96.5 ps early and
110.9 ps late (434 registers).

The slack of each path group and the worst interface path on each side,
in ps, are given below.

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk            675.2        0.0        0       11.1        0.0        0
   fabric_clk         2455.5        0.0        0       16.3        0.0        0
   asynchronous            -        0.0        0          -        0.0        0
   path delay          620.4        0.0        0          -        0.0        0
   gated clock             -        0.0        0          -        0.0        0

   interface     paths       side     slack  startpoint                               endpoint
   table input   in          setup   2846.0  table_tdata[104]                         u_table_in.pin_data[104]$_DFF_P_/D
   table input   in          hold      17.0  table_tdata[231]                         u_table_in.pin_data[231]$_DFF_P_/D
   table input   out         setup    809.9  core_rst_n                               table_tready
   table input   out         hold      81.5  u_table_in.ready_q$_SDFF_PP0_/QN         table_tready
   write-back    out         setup    731.8  core_rst_n                               wback_tvalid
   write-back    out         hold      55.9  u_wback.wback_tdata[250]$_DFF_P_/QN      wback_tdata[250]
   write-back    in          setup   2791.6  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   write-back    in          hold      67.9  wback_tready                             u_wback.valid_q$_SDFF_PP0_/D
   quotients     out         setup    675.2  core_rst_n                               quot_tvalid
   quotients     out         hold      42.6  u_quot.head_data[210]$_DFF_P_/QN         quot_tdata[210]
   quotients     in          setup   2772.8  quot_tready                              clone_3_u_quot_u_second_gate_u_gate/ENA
   quotients     in          hold      23.6  quot_tready                              u_quot.second_valid$_SDFF_PP0_/D
   AHB-Lite      in          setup   2745.9  ahb_hready                               u_ahb.hreadyout_q$_DFF_P_/D
   AHB-Lite      in          hold      34.6  ahb_hwdata[31]                           u_ahb.write_data_q[31]$_DFF_P_/D
   AHB-Lite      out         setup   2760.5  u_ahb.hrdata_q[9]$_SDFFE_PP0P_/QN        ahb_hrdata[9]
   AHB-Lite      out         hold      97.8  u_ahb.irq_q$_SDFF_PP0_/QN                irq
   scan          in          setup   2778.4  scan_in[2]                               u_table_in.pin_data[141]$_DFF_P_/SI
   scan          in          hold      19.9  scan_in[35]                              scan_pipe_in_q[22]$_DFF_P_/D
   scan          out         setup   2803.1  scan_pipe_out_q[4]$_DFF_P_/QN            scan_out[17]
   scan          out         hold      43.3  scan_pipe_out_q[6]$_DFF_P_/QN            scan_out[19]
   reset pins    in          setup    675.2  core_rst_n                               quot_tvalid
   reset pins    in          hold      49.6  fabric_rst_n                             u_fabric_rst_sync.stage[0]$_DFF_P_/D
   crossings     fabric-core setup    620.4  u_ahb.job_levels_q[0]$_DFFE_PP_/QN       u_seq.level_log[4]$_SDFFE_PP0P_/D
   crossings     fabric-core hold         -  no path
   crossings     core-fabric setup    651.7  u_seq.job_errors[2]$_DFF_P_/QN           u_ahb.error_q[2]$_SDFF_PP0_/D
   crossings     core-fabric hold         -  no path
   engine ports  in          setup   2505.3  core_rst_n                               gen_engine[2].u_engine/u_operand_gate.u_gate/ENA
   engine ports  in          hold      35.5  u_coord.mult_b3[72]$_DFF_P_/QN           gen_engine[2].u_engine/u_loop.multiple_three[72]$_DFF_P_/D
   engine ports  out         setup   4594.5  gen_engine[1].u_engine/op_ready$_SDFF_PP0_/QN u_fold.op_valid[0]$_SDFF_PP0_/D
   engine ports  out         hold      27.1  gen_engine[7].u_engine/u_loop.multiple_three[140]$_DFF_P_/QN scan_pipe_out_q[22]$_DFF_P_/D
